// Register ring node

module mtr_ring_node import mtr_pkg::*; (
  input  logic ring_clk,
  input  logic ring_reset,
  input  logic core_reset,
  input  logic core_running,

  input  logic ring_in_valid,
  input  logic [FLIT_BITS-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic [FLIT_BITS-1:0] ring_out_data,

  output logic access_request,
  output logic access_write,
  output logic access_space,
  output logic [INDEX_BITS-1:0] access_index,
  output logic [WORD_BITS-1:0] access_data,
  input  logic access_acknowledge,
  input  logic [1:0] access_status,
  input  logic [WORD_BITS-1:0] access_read_data
);

  logic [1:0] in_kind;
  logic [5:0] in_hops;
  logic in_space;
  logic [INDEX_BITS-1:0] in_index;
  logic in_request;
  logic for_node;
  logic busy;
  logic waiting;
  logic core_ready;
  logic take;
  logic finished;
  logic answered_by_reset;
  logic insert;
  logic [1:0] answer_status;
  logic [1:0] finish_status;
  logic [WORD_BITS-1:0] finish_data;
  logic out_valid;
  logic [FLIT_BITS-1:0] out_data;
  logic out_valid_next;
  logic [FLIT_BITS-1:0] out_data_next;

  // Decode the incoming flit
  assign in_kind = ring_in_data[84:83];
  assign in_hops = ring_in_data[82:77];
  assign in_space = ring_in_data[74];
  assign in_index = ring_in_data[73:64];
  assign in_request = ring_in_valid & ~in_kind[1];
  assign for_node = in_request & (in_hops == 6'd0);

  // Take a request for this node when idle and the core is ready. The
  // previous handshake may still be closing, so a taken flit waits for the
  // acknowledge to fall before the request level rises.
  assign busy = access_request | waiting;
  assign core_ready = core_running & ~core_reset;
  assign take = for_node & ~busy & core_ready;
  assign answer_status = busy ? STATUS_BUSY : STATUS_CORE_RESET;

  always_ff @(posedge ring_clk) begin
    if (take) begin
      access_write <= in_kind[0];
      access_space <= in_space;
      access_index <= in_index;
      access_data <= ring_in_data[WORD_BITS-1:0];
    end
  end

  // Finish on the acknowledge, or at once when the core is in reset
  assign finished = (access_request & access_acknowledge) | (busy & (core_reset | answered_by_reset));
  assign insert = finished & ~ring_in_valid;
  assign finish_status = (core_reset | answered_by_reset) ? STATUS_CORE_RESET : access_status;
  assign finish_data = (core_reset | answered_by_reset) ? '0 : access_read_data;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      waiting <= 1'b0;
      access_request <= 1'b0;
      answered_by_reset <= 1'b0;
    end else if (take) begin
      waiting <= access_acknowledge;
      access_request <= ~access_acknowledge;
      answered_by_reset <= 1'b0;
    end else if (insert) begin
      waiting <= 1'b0;
      access_request <= 1'b0;
      answered_by_reset <= 1'b0;
    end else begin
      // A node that has seen the core reset answers the waiting access itself and never raises its request
      if (waiting && !access_acknowledge && !core_reset && !answered_by_reset) begin
        waiting <= 1'b0;
        access_request <= 1'b1;
      end
      if (busy && core_reset) begin
        answered_by_reset <= 1'b1;
      end
    end
  end

  // Build the outgoing flit
  always_comb begin
    out_valid_next = 1'b0;
    out_data_next = ring_in_data;
    if (ring_in_valid) begin
      out_valid_next = ~take;
      if (for_node) begin
        out_data_next = {1'b1, in_kind[0], 6'd0, answer_status, in_space, in_index, 64'd0};
      end else if (in_request) begin
        out_data_next[82:77] = in_hops - 6'd1;
      end
    end else if (finished) begin
      out_valid_next = 1'b1;
      out_data_next = {1'b1, access_write, 6'd0, finish_status, access_space, access_index, finish_data};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
    end
  end

  always_ff @(posedge ring_clk) begin
    out_data <= out_data_next;
  end

  // Drop valid as soon as the ring reset is asserted
  assign ring_out_valid = out_valid & ~ring_reset;
  assign ring_out_data = out_data;

endmodule
