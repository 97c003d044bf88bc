// Request ports and beat buffer

module mtr_ingress import mtr_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic running_next,
  input  logic freeze,
  output logic empty,
  input  logic tick_lsb,

  input  logic [PORTS-1:0] request_valid,
  input  logic [PORTS-1:0][INDEX_BITS-1:0] request_index,
  input  logic [PORTS-1:0][LENGTH_BITS-1:0] request_length,
  input  logic [PORTS-1:0][SEQ_BITS-1:0] request_seq,
  output logic request_ready,

  output logic ready_registered,
  output logic [PORTS-1:0] allocate,
  output logic [PORTS-1:0][SEQ_BITS-1:0] allocate_seq,
  input  logic [PORTS-1:0][TAG_BITS-1:0] allocate_tag,
  input  logic [PORTS-1:0] reorder_room,

  output logic head_valid,
  output logic [PORTS-1:0] head_request_valid,
  output logic [PORTS-1:0][INDEX_BITS-1:0] head_index,
  output logic [PORTS-1:0][LENGTH_BITS-1:0] head_length,
  output logic [PORTS-1:0][TAG_BITS-1:0] head_tag,
  output logic head_tick_lsb,
  input  logic head_pop
);

  logic ready;
  logic capture_ready;
  logic [PORTS-1:0] capture_valid;
  logic [PORTS-1:0][INDEX_BITS-1:0] capture_index;
  logic [PORTS-1:0][LENGTH_BITS-1:0] capture_length;
  logic [PORTS-1:0][SEQ_BITS-1:0] capture_seq;
  logic capture_tick_lsb;
  logic capture_beat;

  logic [1:0][PORTS-1:0] entry_valid;
  logic [1:0][PORTS-1:0][INDEX_BITS-1:0] entry_index;
  logic [1:0][PORTS-1:0][LENGTH_BITS-1:0] entry_length;
  logic [1:0][PORTS-1:0][TAG_BITS-1:0] entry_tag;
  logic [1:0] entry_tick_lsb;
  logic [1:0] count;
  logic read_pointer;
  logic write_pointer;
  logic from_capture;
  logic push;
  logic pop_entry;
  logic [2:0] beats_after_pop;
  logic fifo_room;

  // Port registers, loaded every cycle straight from the pins
  always_ff @(posedge clk) begin
    capture_valid <= request_valid;
    capture_index <= request_index;
    capture_length <= request_length;
    capture_seq <= request_seq;
    capture_tick_lsb <= tick_lsb;
  end

  // Remember whether the edge accepted
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_ready <= 1'b0;
    end else begin
      capture_ready <= ready;
    end
  end

  assign capture_beat = capture_ready & (|capture_valid);

  // Allocate reorder entries in acceptance order
  assign allocate = capture_valid & {PORTS{capture_ready}};
  assign allocate_seq = capture_seq;

  // Select the head: stored beat first, else the port registers
  assign from_capture = count == 2'd0;
  assign head_valid = ~rst & (~from_capture | capture_beat);

  always_comb begin
    if (from_capture) begin
      head_request_valid = capture_valid & {PORTS{capture_ready}};
      head_index = capture_index;
      head_length = capture_length;
      head_tag = allocate_tag;
      head_tick_lsb = capture_tick_lsb;
    end else begin
      head_request_valid = entry_valid[read_pointer];
      head_index = entry_index[read_pointer];
      head_length = entry_length[read_pointer];
      head_tag = entry_tag[read_pointer];
      head_tick_lsb = entry_tick_lsb[read_pointer];
    end
  end

  // Store a beat that dispatch did not take
  assign push = capture_beat & ~(from_capture & head_pop);
  assign pop_entry = head_pop & ~from_capture;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_valid[write_pointer] <= capture_valid;
      entry_index[write_pointer] <= capture_index;
      entry_length[write_pointer] <= capture_length;
      entry_tag[write_pointer] <= allocate_tag;
      entry_tick_lsb[write_pointer] <= capture_tick_lsb;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop_entry};
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop_entry) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // Ready for the next cycle. A beat may arrive at this edge whenever ready
  // is high, so it is counted before the pins are seen.
  assign beats_after_pop = {1'b0, count} + {2'b0, capture_beat} - {2'b0, head_pop};
  assign fifo_room = beats_after_pop + {2'b0, ready} <= 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= running_next & ~freeze & fifo_room & (&reorder_room);
    end
  end

  // Nothing accepted, stored or in the port registers
  assign empty = ~ready & ~capture_beat & (count == 2'd0);

  // Drop ready as soon as the core reset is asserted
  assign request_ready = ready & ~rst;
  assign ready_registered = ready;

endmodule
