// Four-state run after reset
`timescale 1ns/1ps

module four_state_tb;

  import mtr_pkg::*;

  localparam real CLK_PERIOD_NS = 1.111;
  localparam real RING_PERIOD_NS = 5.0;
  localparam int MIN_RESPONSES = 200;
  localparam int MIN_RING_DONE = 4;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic [3:0] req_valid;
  logic [3:0] req_ready;
  logic [3:0][9:0] req_index;
  logic [3:0][13:0] req_length;
  logic [3:0][4:0] req_seq;
  logic [3:0] rsp_valid;
  logic [3:0] rsp_conform;
  logic [3:0][4:0] rsp_seq;
  logic hdr_in_valid;
  logic [511:0] hdr_in_data;
  logic hdr_out_valid;
  logic [511:0] hdr_out_data;
  logic ring_in_valid;
  logic [84:0] ring_in_data;
  logic ring_out_valid;
  logic [84:0] ring_out_data;
  logic [15:0] scan_out;

  mtr dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .req0_valid(req_valid[0]),
    .req0_ready(req_ready[0]),
    .req0_index(req_index[0]),
    .req0_length(req_length[0]),
    .req0_seq(req_seq[0]),
    .req1_valid(req_valid[1]),
    .req1_ready(req_ready[1]),
    .req1_index(req_index[1]),
    .req1_length(req_length[1]),
    .req1_seq(req_seq[1]),
    .req2_valid(req_valid[2]),
    .req2_ready(req_ready[2]),
    .req2_index(req_index[2]),
    .req2_length(req_length[2]),
    .req2_seq(req_seq[2]),
    .req3_valid(req_valid[3]),
    .req3_ready(req_ready[3]),
    .req3_index(req_index[3]),
    .req3_length(req_length[3]),
    .req3_seq(req_seq[3]),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_conform(rsp_conform[0]),
    .rsp0_seq(rsp_seq[0]),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_conform(rsp_conform[1]),
    .rsp1_seq(rsp_seq[1]),
    .rsp2_valid(rsp_valid[2]),
    .rsp2_conform(rsp_conform[2]),
    .rsp2_seq(rsp_seq[2]),
    .rsp3_valid(rsp_valid[3]),
    .rsp3_conform(rsp_conform[3]),
    .rsp3_seq(rsp_seq[3]),
    .hdr_in_valid(hdr_in_valid),
    .hdr_in_data(hdr_in_data),
    .hdr_out_valid(hdr_out_valid),
    .hdr_out_data(hdr_out_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #1.37;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Unknowns at the outputs
  int unknowns;
  int core_samples;
  int ring_samples;
  int responses;
  int conforming;
  int ring_flits;

  function automatic void unknown(string what);
    unknowns++;
    if (unknowns <= 20)
      $display("[%0.3f ns] four_state: %s is unknown", $realtime, what);
  endfunction

  // Sample mid-cycle once a clock edge has seen the reset
  bit core_armed;
  bit ring_armed;

  always @(posedge clk)
    core_armed <= 1'b1;

  always @(posedge ring_clk)
    ring_armed <= 1'b1;

  always @(negedge clk iff core_armed) begin
    core_samples++;
    for (int p = 0; p < 4; p++) begin
      if ($isunknown(req_ready[p]))
        unknown($sformatf("req%0d_ready", p));
      if ($isunknown(rsp_valid[p])) begin
        unknown($sformatf("rsp%0d_valid", p));
      end else if (rsp_valid[p]) begin
        responses++;
        conforming += rsp_conform[p] === 1'b1;
        if ($isunknown(rsp_conform[p]))
          unknown($sformatf("rsp%0d_conform of a response", p));
        if ($isunknown(rsp_seq[p]))
          unknown($sformatf("rsp%0d_seq of a response", p));
      end
    end
    if ($isunknown(hdr_out_valid))
      unknown("hdr_out_valid");
  end

  always @(negedge ring_clk iff ring_armed) begin
    ring_samples++;
    if ($isunknown(ring_out_valid)) begin
      unknown("ring_out_valid");
    end else if (ring_out_valid) begin
      ring_flits++;
      if ($isunknown(ring_out_data))
        unknown($sformatf("ring_out_data of a flit (%h)", ring_out_data));
    end
  end

  // Request and header traffic, changed at the falling edge
  bit traffic_on;
  int request_share;

  always @(negedge clk) begin
    for (int p = 0; p < 4; p++) begin
      req_valid[p] <= traffic_on && $urandom_range(99) < request_share;
      req_index[p] <= $urandom_range(63);
      req_length[p] <= $urandom_range(1600, 40);
      req_seq[p] <= $urandom;
    end
    hdr_in_valid <= $urandom_range(1);
    for (int i = 0; i < 16; i++)
      hdr_in_data[i*32 +: 32] <= $urandom;
  end

  // Ring master, one access at a time
  int ring_done;
  int ring_refused;

  task automatic ring_send(bit [1:0] kind, bit [5:0] hops, bit space, int index, bit [63:0] data);
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {kind, hops, 2'd0, space, 10'(index), data};
    fork
      begin
        @(negedge ring_clk);
        ring_in_valid <= 1'b0;
        ring_in_data <= {$urandom, $urandom, $urandom};
      end
    join_none
  endtask

  // Send a hop-0 request and wait for its response; return its status
  task automatic ring_access(bit [1:0] kind, bit space, int index, bit [63:0] data, output logic [1:0] status);
    int waited;
    ring_send(kind, 6'd0, space, index, data);
    waited = 0;
    forever begin
      @(posedge ring_clk);
      #0.1;
      if (ring_out_valid === 1'b1 && ring_out_data[84:83] === {1'b1, kind[0]} &&
          ring_out_data[74:64] === {space, 10'(index)}) begin
        status = ring_out_data[76:75];
        break;
      end
      waited++;
      if (waited > 100 || ring_rst_n !== 1'b1) begin
        status = 2'bxx;
        break;
      end
    end
    phase($sformatf("ring %0s of %0s %0d: status %b", kind[0] ? "write" : "read", space ? "meter" : "profile",
                    index, status));
    if (status === STATUS_OK)
      ring_done++;
    else
      ring_refused++;
  endtask

  // Retry until the access is performed
  task automatic ring_do(bit [1:0] kind, bit space, int index, bit [63:0] data);
    logic [1:0] status;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_access(kind, space, index, data, status);
      if (status === STATUS_OK)
        return;
      repeat (4) @(negedge ring_clk);
    end
    $display("[%0.3f ns] four_state: ring access to index %0d never performed", $realtime, index);
  endtask

  task automatic ring_work();
    logic [1:0] status;
    ring_do(KIND_WRITE, 1'b0, 0, 64'({1'b0, 8'd200, 4'd2, 8'd250, 4'd4}));
    ring_send(KIND_READ, 6'd3, 1'b1, 7, '0);
    @(negedge ring_clk);
    ring_do(KIND_WRITE, 1'b1, 9, {4'd1, 20'd0, 16'd0, 24'd1000});
    ring_do(KIND_READ, 1'b1, 9, '0);
    ring_send(KIND_WRITE_RESPONSE, 6'd0, 1'b0, 3, '0);
    @(negedge ring_clk);
    ring_do(KIND_READ, 1'b0, 0, '0);
    ring_access(KIND_READ, 1'b0, 20, '0, status);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (req_ready[0] !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        $display("[%0.3f ns] four_state: reqP_ready still low 2000 cycles after reset", $realtime);
        break;
      end
    end
  endtask

  task automatic phase(string message);
    $display("[%0.3f ns] four_state: %s", $realtime, message);
  endtask

  initial begin
    logic [1:0] status;

    // Both resets from the first instant
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    traffic_on = 1'b0;
    request_share = 70;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    req_valid = '0;
    req_index = '0;
    req_length = '0;
    req_seq = '0;
    hdr_in_valid = 1'b0;
    hdr_in_data = '0;
    phase("both resets asserted");
    repeat (20) @(negedge clk);

    // Release the ring, then the core, with an access at once
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    phase("ring reset released");
    @(negedge clk);
    rst_n = 1'b1;
    phase("core reset released");
    traffic_on = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_access(KIND_WRITE, 1'b1, 9, 64'd5, status);
    ring_access(KIND_READ, 1'b1, 9, '0, status);
    wait_ready();
    phase("core ready");

    // Traffic with ring accesses
    fork
      ring_work();
      repeat (600) @(negedge clk);
    join
    phase("first traffic run done");

    // Core reset in mid-traffic
    @(negedge clk);
    #(CLK_PERIOD_NS * 0.3);
    rst_n = 1'b0;
    phase("core reset asserted in traffic");
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    phase("core ready again");
    repeat (200) @(negedge clk);

    // Ring reset in mid-access
    fork
      ring_access(KIND_READ, 1'b1, 9, '0, status);
      begin
        repeat (2) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        phase("ring reset asserted during an access");
        repeat (5) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (2) @(posedge ring_clk);
      end
    join
    ring_do(KIND_READ, 1'b1, 9, '0);
    phase("ring access after the ring reset done");

    // Drain
    traffic_on = 1'b0;
    repeat (100) @(negedge clk);

    $display("four_state: %0d core samples, %0d ring samples, %0d responses (%0d conforming)", core_samples,
             ring_samples, responses, conforming);
    $display("four_state: %0d ring flits, %0d ring accesses performed, %0d refused", ring_flits, ring_done,
             ring_refused);
    if (unknowns > 0)
      $fatal(1, "four_state: %0d unknown output samples after reset", unknowns);
    if (responses < MIN_RESPONSES || ring_done < MIN_RING_DONE)
      $fatal(1, "four_state: too little traffic to judge (%0d responses, %0d ring accesses performed)",
             responses, ring_done);
    $display("four_state: no control output unknown after reset");
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "four_state: the run did not finish in 100 us");
  end

endmodule
