// Reorder buffer of one port

module mtr_rob import mtr_pkg::*; (
  input  logic clk,
  input  logic rst,

  input  logic allocate,
  input  logic [SEQ_BITS-1:0] allocate_seq,
  output logic [TAG_BITS-1:0] allocate_tag,
  input  logic ready,
  output logic room,

  input  logic [BANKS-1:0] result_valid,
  input  logic [BANKS-1:0][TAG_BITS-1:0] result_tag,
  input  logic [BANKS-1:0] result_conform,

  output logic response_valid,
  output logic response_conform,
  output logic [SEQ_BITS-1:0] response_seq
);

  localparam int ENTRIES = 1 << TAG_BITS;

  logic [TAG_BITS:0] allocate_count;
  logic [TAG_BITS:0] retire_count;
  logic [TAG_BITS:0] in_use;
  logic [ENTRIES-1:0][SEQ_BITS-1:0] entry_seq;
  logic [ENTRIES-1:0] entry_done;
  logic [ENTRIES-1:0] entry_conform;
  logic [BANKS-1:0] write_valid;
  logic [BANKS-1:0][TAG_BITS-1:0] write_tag;
  logic [BANKS-1:0] write_conform;
  logic [ENTRIES-1:0] finish;
  logic [ENTRIES-1:0] finish_conform;
  logic [TAG_BITS-1:0] head;
  logic retire;
  logic retired;

  // Count allocations and retirements
  assign allocate_tag = allocate_count[TAG_BITS-1:0];
  assign in_use = allocate_count - retire_count;

  // Room for one more request after this cycle and the next edge. Retirements
  // are not counted, to keep the ready path short.
  assign room = in_use + {{TAG_BITS{1'b0}}, allocate} + {{TAG_BITS{1'b0}}, ready} < (TAG_BITS + 1)'(ENTRIES);

  always_ff @(posedge clk) begin
    if (rst) begin
      allocate_count <= '0;
      retire_count <= '0;
    end else begin
      if (allocate) begin
        allocate_count <= allocate_count + 1'b1;
      end
      if (retire) begin
        retire_count <= retire_count + 1'b1;
      end
    end
  end

  // Register the bank results (R1)
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= '0;
    end else begin
      write_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_tag <= result_tag;
    write_conform <= result_conform;
  end

  // Decode the result writes by entry (R2)
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      finish[i] = 1'b0;
      finish_conform[i] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (write_valid[b] && write_tag[b] == TAG_BITS'(i)) begin
          finish[i] = 1'b1;
          finish_conform[i] = finish_conform[i] | write_conform[b];
        end
      end
    end
  end

  // Write the entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocate && allocate_tag == TAG_BITS'(i)) begin
        entry_seq[i] <= allocate_seq;
        entry_done[i] <= 1'b0;
      end else if (finish[i]) begin
        entry_done[i] <= 1'b1;
        entry_conform[i] <= finish_conform[i];
      end
    end
  end

  // Retire in request order
  assign head = retire_count[TAG_BITS-1:0];
  assign retire = (in_use != '0) & entry_done[head];

  always_ff @(posedge clk) begin
    if (rst) begin
      retired <= 1'b0;
      response_conform <= 1'b0;
      response_seq <= '0;
    end else begin
      retired <= retire;
      if (retire) begin
        response_conform <= entry_conform[head];
        response_seq <= entry_seq[head];
      end
    end
  end

  // Drop valid as soon as the core reset is asserted
  assign response_valid = retired & ~rst;

endmodule
