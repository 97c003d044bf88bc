// Rate-meter array

module mtr import mtr_pkg::*; #(
  parameter int QUEUE_DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic req0_valid,
  output logic req0_ready,
  input  logic [9:0] req0_index,
  input  logic [13:0] req0_length,
  input  logic [4:0] req0_seq,
  input  logic req1_valid,
  output logic req1_ready,
  input  logic [9:0] req1_index,
  input  logic [13:0] req1_length,
  input  logic [4:0] req1_seq,
  input  logic req2_valid,
  output logic req2_ready,
  input  logic [9:0] req2_index,
  input  logic [13:0] req2_length,
  input  logic [4:0] req2_seq,
  input  logic req3_valid,
  output logic req3_ready,
  input  logic [9:0] req3_index,
  input  logic [13:0] req3_length,
  input  logic [4:0] req3_seq,
  output logic rsp0_valid,
  output logic rsp0_conform,
  output logic [4:0] rsp0_seq,
  output logic rsp1_valid,
  output logic rsp1_conform,
  output logic [4:0] rsp1_seq,
  output logic rsp2_valid,
  output logic rsp2_conform,
  output logic [4:0] rsp2_seq,
  output logic rsp3_valid,
  output logic rsp3_conform,
  output logic [4:0] rsp3_seq,
  input  logic hdr_in_valid,
  input  logic [511:0] hdr_in_data,
  output logic hdr_out_valid,
  output logic [511:0] hdr_out_data,
  input  logic ring_in_valid,
  input  logic [84:0] ring_in_data,
  output logic ring_out_valid,
  output logic [84:0] ring_out_data,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic core_reset;
  logic ring_reset;
  logic core_reset_in_ring;
  logic ring_reset_in_core;
  logic core_reset_seen_in_ring;
  logic ring_reset_seen_in_core;

  logic running_next;
  logic core_running;
  logic [TICK_BITS-1:0] tick;
  logic tick_advance;
  logic sweep_allowed;

  logic [PORTS-1:0] request_valid;
  logic [PORTS-1:0][INDEX_BITS-1:0] request_index;
  logic [PORTS-1:0][LENGTH_BITS-1:0] request_length;
  logic [PORTS-1:0][SEQ_BITS-1:0] request_seq;
  logic request_ready;
  logic ready_registered;
  logic [PORTS-1:0] allocate;
  logic [PORTS-1:0][SEQ_BITS-1:0] allocate_seq;
  logic [PORTS-1:0][TAG_BITS-1:0] allocate_tag;
  logic [PORTS-1:0] reorder_room;

  logic head_valid;
  logic [PORTS-1:0] head_request_valid;
  logic [PORTS-1:0][INDEX_BITS-1:0] head_index;
  logic [PORTS-1:0][LENGTH_BITS-1:0] head_length;
  logic [PORTS-1:0][TAG_BITS-1:0] head_tag;
  logic head_tick_lsb;
  logic head_pop;

  logic [BANKS-1:0][2:0] queue_free;
  logic [BANKS-1:0][PORTS-1:0] group_write;
  group_t [BANKS-1:0][PORTS-1:0] group_in;
  logic [BANKS-1:0] clear_done;
  logic [BANKS-1:0][3:0] profile_index;
  profile_t [BANKS-1:0] profile;
  window_clock_t [BANKS-1:0] window_clock;
  logic [BANKS-1:0] bank_idle;
  logic [BANKS-1:0] bank_request;
  logic bank_write;
  logic [ADDR_BITS-1:0] bank_addr;
  logic [WORD_BITS-1:0] bank_write_data;
  logic [BANKS-1:0] bank_done;
  logic [BANKS-1:0][WORD_BITS-1:0] bank_read_data;
  logic [BANKS-1:0][PORTS-1:0] result_valid;
  logic [BANKS-1:0][PORTS-1:0][TAG_BITS-1:0] result_tag;
  logic [BANKS-1:0][PORTS-1:0] result_conform;
  logic hold;
  logic freeze;
  logic ingress_empty;

  logic [PORTS-1:0] response_valid;
  logic [PORTS-1:0] response_conform;
  logic [PORTS-1:0][SEQ_BITS-1:0] response_seq;

  logic [3:0] ring_profile_index;
  logic profile_write;
  profile_t profile_write_data;
  logic profile_write_valid;
  profile_t profile_read_data;

  logic ring_request;
  logic ring_request_in_core;
  logic ring_write;
  logic ring_space;
  logic [INDEX_BITS-1:0] ring_index;
  logic [WORD_BITS-1:0] ring_data;
  logic core_acknowledge;
  logic core_acknowledge_in_ring;
  logic [1:0] core_status;
  logic [WORD_BITS-1:0] core_read_data;
  logic core_running_in_ring;

  // Resets, each into its own domain and into the other
  mtr_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_out(core_reset)
  );

  mtr_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .reset_in_n(ring_rst_n),
    .reset_out(ring_reset)
  );

  mtr_reset_sync u_core_reset_to_ring (
    .clk(ring_clk),
    .reset_in_n(rst_n),
    .reset_out(core_reset_in_ring)
  );

  mtr_reset_sync u_ring_reset_to_core (
    .clk(clk),
    .reset_in_n(ring_rst_n),
    .reset_out(ring_reset_in_core)
  );

  // Other domain's reset
  // The copies above assert asynchronously, so that a short pulse is caught. Two more flops of the receiving
  // clock let every running register of that domain see the reset at the same edge.
  mtr_sync u_core_reset_in_ring_sync (
    .clk(ring_clk),
    .data_in(core_reset_in_ring),
    .data_out(core_reset_seen_in_ring)
  );

  mtr_sync u_ring_reset_in_core_sync (
    .clk(clk),
    .data_in(ring_reset_in_core),
    .data_out(ring_reset_seen_in_core)
  );

  // Handshake levels
  mtr_sync u_request_sync (
    .clk(clk),
    .data_in(ring_request),
    .data_out(ring_request_in_core)
  );

  mtr_sync u_acknowledge_sync (
    .clk(ring_clk),
    .data_in(core_acknowledge),
    .data_out(core_acknowledge_in_ring)
  );

  mtr_sync u_running_sync (
    .clk(ring_clk),
    .data_in(core_running),
    .data_out(core_running_in_ring)
  );

  // Request and response ports
  assign request_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign request_index = {req3_index, req2_index, req1_index, req0_index};
  assign request_length = {req3_length, req2_length, req1_length, req0_length};
  assign request_seq = {req3_seq, req2_seq, req1_seq, req0_seq};
  assign req0_ready = request_ready;
  assign req1_ready = request_ready;
  assign req2_ready = request_ready;
  assign req3_ready = request_ready;

  assign rsp0_valid = response_valid[0];
  assign rsp0_conform = response_conform[0];
  assign rsp0_seq = response_seq[0];
  assign rsp1_valid = response_valid[1];
  assign rsp1_conform = response_conform[1];
  assign rsp1_seq = response_seq[1];
  assign rsp2_valid = response_valid[2];
  assign rsp2_conform = response_conform[2];
  assign rsp2_seq = response_seq[2];
  assign rsp3_valid = response_valid[3];
  assign rsp3_conform = response_conform[3];
  assign rsp3_seq = response_seq[3];

  // Scan chains are stitched after placement
  assign scan_out = '0;

  mtr_timebase u_timebase (
    .clk(clk),
    .rst(core_reset),
    .clear_done(&clear_done),
    .running_next(running_next),
    .core_running(core_running),
    .tick(tick),
    .tick_advance(tick_advance),
    .sweep_allowed(sweep_allowed)
  );

  mtr_ingress u_ingress (
    .clk(clk),
    .rst(core_reset),
    .running_next(running_next),
    .freeze(freeze),
    .empty(ingress_empty),
    .tick_lsb(tick[0]),
    .request_valid(request_valid),
    .request_index(request_index),
    .request_length(request_length),
    .request_seq(request_seq),
    .request_ready(request_ready),
    .ready_registered(ready_registered),
    .allocate(allocate),
    .allocate_seq(allocate_seq),
    .allocate_tag(allocate_tag),
    .reorder_room(reorder_room),
    .head_valid(head_valid),
    .head_request_valid(head_request_valid),
    .head_index(head_index),
    .head_length(head_length),
    .head_tag(head_tag),
    .head_tick_lsb(head_tick_lsb),
    .head_pop(head_pop)
  );

  mtr_dispatch u_dispatch (
    .clk(clk),
    .rst(core_reset),
    .head_valid(head_valid),
    .head_request_valid(head_request_valid),
    .head_index(head_index),
    .head_length(head_length),
    .head_tag(head_tag),
    .head_tick_lsb(head_tick_lsb),
    .head_pop(head_pop),
    .queue_free(queue_free),
    .group_write(group_write),
    .group_in(group_in)
  );

  // Banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    mtr_bank #(
      .BANK(b),
      .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_bank (
      .clk(clk),
      .rst(core_reset),
      .scan_en(scan_en),
      .group_write(group_write[b]),
      .group_in(group_in[b]),
      .queue_free(queue_free[b]),
      .tick(tick),
      .tick_advance(tick_advance),
      .sweep_allowed(sweep_allowed),
      .core_running(core_running),
      .clear_done(clear_done[b]),
      .profile_index(profile_index[b]),
      .profile(profile[b]),
      .window_clock(window_clock[b]),
      .hold(hold),
      .idle(bank_idle[b]),
      .ring_request(bank_request[b]),
      .ring_write(bank_write),
      .ring_addr(bank_addr),
      .ring_write_data(bank_write_data),
      .ring_done(bank_done[b]),
      .ring_read_data(bank_read_data[b]),
      .result_valid(result_valid[b]),
      .result_tag(result_tag[b]),
      .result_conform(result_conform[b])
    );
  end

  // Reorder buffers, lane p of every bank
  for (genvar p = 0; p < PORTS; p++) begin : g_rob
    logic [BANKS-1:0] lane_valid;
    logic [BANKS-1:0][TAG_BITS-1:0] lane_tag;
    logic [BANKS-1:0] lane_conform;

    for (genvar b = 0; b < BANKS; b++) begin : g_lane
      assign lane_valid[b] = result_valid[b][p];
      assign lane_tag[b] = result_tag[b][p];
      assign lane_conform[b] = result_conform[b][p];
    end

    mtr_rob u_rob (
      .clk(clk),
      .rst(core_reset),
      .allocate(allocate[p]),
      .allocate_seq(allocate_seq[p]),
      .allocate_tag(allocate_tag[p]),
      .ready(ready_registered),
      .room(reorder_room[p]),
      .result_valid(lane_valid),
      .result_tag(lane_tag),
      .result_conform(lane_conform),
      .response_valid(response_valid[p]),
      .response_conform(response_conform[p]),
      .response_seq(response_seq[p])
    );
  end

  mtr_profiles u_profiles (
    .clk(clk),
    .rst(core_reset),
    .tick_advance(tick_advance),
    .read_index(profile_index),
    .read_profile(profile),
    .read_clock(window_clock),
    .ring_index(ring_profile_index),
    .write_enable(profile_write),
    .write_data(profile_write_data),
    .write_valid(profile_write_valid),
    .ring_read_data(profile_read_data)
  );

  mtr_header_pipe u_header (
    .clk(clk),
    .rst(core_reset),
    .in_valid(hdr_in_valid),
    .in_data(hdr_in_data),
    .out_valid(hdr_out_valid),
    .out_data(hdr_out_data)
  );

  // Register ring
  mtr_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .core_reset(core_reset_seen_in_ring),
    .core_running(core_running_in_ring),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .access_request(ring_request),
    .access_write(ring_write),
    .access_space(ring_space),
    .access_index(ring_index),
    .access_data(ring_data),
    .access_acknowledge(core_acknowledge_in_ring),
    .access_status(core_status),
    .access_read_data(core_read_data)
  );

  mtr_ring_access #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_ring_access (
    .clk(clk),
    .rst(core_reset),
    .ring_reset(ring_reset_seen_in_core),
    .core_running(core_running),
    .tick(tick),
    .tick_advance(tick_advance),
    .access_request(ring_request_in_core),
    .access_write(ring_write),
    .access_space(ring_space),
    .access_index(ring_index),
    .access_data(ring_data),
    .access_acknowledge(core_acknowledge),
    .access_status(core_status),
    .access_read_data(core_read_data),
    .freeze(freeze),
    .ingress_empty(ingress_empty),
    .queue_free(queue_free),
    .hold(hold),
    .bank_idle(bank_idle),
    .bank_request(bank_request),
    .bank_write(bank_write),
    .bank_addr(bank_addr),
    .bank_write_data(bank_write_data),
    .bank_done(bank_done),
    .bank_read_data(bank_read_data),
    .profile_index(ring_profile_index),
    .profile_write(profile_write),
    .profile_write_data(profile_write_data),
    .profile_write_valid(profile_write_valid),
    .profile_read_data(profile_read_data)
  );

endmodule
