// Meter array testbench
`timescale 1ns/1ps

module mtr_tb;

  import mtr_pkg::*;
  import mtr_model_pkg::*;

  localparam int TRAFFIC_IDLE = 0;
  localparam int TRAFFIC_UNIFORM = 1;
  localparam int TRAFFIC_HOT = 2;
  localparam int TRAFFIC_ONE_BANK = 3;
  localparam int TRAFFIC_HOT_BANK = 4;

  localparam int LENGTH_MIXED = 0;
  localparam int LENGTH_SMALL = 1;

  localparam int VIEW_DOWN = 0;
  localparam int VIEW_UP = 1;
  localparam int VIEW_UNSURE = 2;

  localparam real RING_PERIOD_NS = 5.0;
  localparam int TICK_CYCLES = 64;

  // Requests on a profile being written are held back from the first reqP_ready-low cycle after the node
  // takes the write until this many cycles after the take. The ports do not show which gap holds the write,
  // so beats in that span could fall on either side of it.
  localparam int PROFILE_HOLD_CYCLES = 12;

  typedef struct {
    bit [4:0] seq;
    bit conform;
    bit free;
    longint accept_edge;
    int index;
  } expected_t;

  typedef struct {
    bit [3:0] valid;
    bit [3:0][9:0] index;
    bit [3:0][13:0] length;
    bit [3:0][4:0] seq;
  } beat_t;

  typedef struct packed {
    bit [1:0] kind;
    bit [5:0] hop;
    bit [1:0] status;
    bit space;
    bit [9:0] index;
    bit [63:0] data;
  } flit_t;

  typedef struct {
    bit valid;
    bit any_time;
    int id;
    flit_t flit;
  } ring_item_t;

  typedef struct {
    int id;
    bit lost;
    bit in_place;
    bit [1:0] status;
    bit [63:0] data;
  } ring_result_t;

  // Ports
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
  logic scan_en;
  logic [15:0] scan_in;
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  mtr_model model;
  string test_name;
  bit verbose;
  real period_ns;
  bit bench_done;
  bit clk_started;
  realtime last_clk_rise;
  bit ring_started;
  event cycle_done;
  event ring_event;

  bit core_ready;
  longint core_edge;
  int release_cycles;
  realtime core_up_time;
  realtime core_down_time;
  int core_resets;

  expected_t expected [4][$];
  int outstanding_meter [METERS];
  beat_t offer;
  beat_t script [$];
  longint accepted_total;
  longint responses_total;
  longint conform_total;
  longint progress_edge;
  int max_latency;
  int max_in_flight;
  longint ready_low_cycles;
  longint ready_falls;
  bit ready_last;
  longint first_beat_edge;
  int free_meter;
  bit free_seen [$];

  int traffic_mode;
  int traffic_load;
  int length_mode;
  int hot_share;
  int hot_list [$];
  int hot_bank;
  int hot_bank_meter;
  bit meter_blocked [METERS];

  int hdr_rate;
  int hdr_quiet;
  int hdr_pattern;
  bit hdr_stage_valid [2];
  bit [511:0] hdr_stage_data [2];
  bit hdr_stage_known [2];
  longint headers_checked;

  ring_item_t ring_tx [$];
  ring_result_t ring_results [$];
  int ring_next_id;
  int ring_noise;
  bit last_driven_valid;
  int last_driven_id;
  flit_t last_driven;
  int ring_release_edges;
  bit ring_edge_in_reset;
  int ring_edge_view;
  longint ring_edges;
  bit ring_node_busy;
  flit_t ring_pending;
  int ring_pending_id;
  bit [1:0] ring_pending_status;
  bit [63:0] ring_pending_data;
  bit [63:0] ring_candidates [$];
  bit ring_pending_core_reset;
  bit ring_pending_reset_only;
  bit ring_edge_core_down;
  realtime ring_rise_time;
  bit either_valid;
  bit either_space;
  int either_index;
  bit [63:0] either_data;
  bit either_seen;
  int profile_hold;
  longint profile_hold_until;
  longint profile_take_edge;
  longint profile_applied_edge;
  bit watch_meter [METERS];
  bit watch_conform [$];
  longint watch_edges [$];
  bit profile_write_waiting;
  bit profile_write_applied;
  int unsigned profile_applied_tick;
  bit [15:0] profile_old_number;
  int unsigned profile_old_phase;
  bit [24:0] profile_old_value;
  bit profile_freeze_open;
  int profile_unknown_tick;
  longint ring_busy_since;
  longint ring_passed;
  longint ring_accesses;
  longint ring_in_place;

  // Failure and progress reports
  function automatic void fail(string message);
    if (bench_done)
      return;
    bench_done = 1'b1;
    $display("[%0.1f ns] ERROR %s", $realtime, message);
    $display("BENCH FAIL %s", message);
    // End through $fatal, so that the simulator's exit status shows the failure
    $fatal(1, "run failed");
  endfunction

  function automatic void phase(string message);
    $display("[%0.1f ns] phase: %s", $realtime, message);
  endfunction

  function automatic int current_tick();
    return int'(core_edge / TICK_CYCLES);
  endfunction

  function automatic int tick_position();
    return int'(core_edge % TICK_CYCLES);
  endfunction

  // Clocks
  initial begin
    real high_ns;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1.37;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Random helpers
  function automatic bit [511:0] random_header();
    bit [511:0] value;
    for (int i = 0; i < 16; i++)
      value[i*32 +: 32] = $urandom;
    return value;
  endfunction

  function automatic int random_length();
    int roll;
    if (length_mode == LENGTH_SMALL)
      return $urandom_range(1200);
    roll = $urandom_range(99);
    if (roll < 35)
      return $urandom_range(127, 64);
    if (roll < 70)
      return $urandom_range(1518, 64);
    if (roll < 90)
      return 1518;
    return $urandom_range(16383);
  endfunction

  function automatic beat_t empty_beat();
    beat_t value;
    value.valid = '0;
    for (int p = 0; p < 4; p++) begin
      value.index[p] = $urandom;
      value.length[p] = $urandom;
      value.seq[p] = $urandom;
    end
    return value;
  endfunction

  function automatic void beat_add(ref beat_t value, input int port, input int index, input int length);
    value.valid[port] = 1'b1;
    value.index[port] = index;
    value.length[port] = length;
  endfunction

  function automatic bit meter_busy(int index);
    if (outstanding_meter[index] != 0)
      return 1'b1;
    for (int p = 0; p < 4; p++)
      if (offer.valid[p] && offer.index[p] == index)
        return 1'b1;
    foreach (script[i])
      for (int p = 0; p < 4; p++)
        if (script[i].valid[p] && script[i].index[p] == index)
          return 1'b1;
    return 1'b0;
  endfunction

  function automatic int pick_meter();
    int index;
    for (int attempt = 0; attempt < 16; attempt++) begin
      if (traffic_mode == TRAFFIC_HOT && hot_list.size() > 0 && $urandom_range(99) < hot_share)
        index = hot_list[$urandom_range(hot_list.size() - 1)];
      else
        index = $urandom_range(METERS - 1);
      if (!meter_blocked[index] && model.word[index][63:60] != profile_unknown_tick)
        return index;
    end
    return -1;
  endfunction

  function automatic beat_t generate_beat();
    beat_t value;
    int index;
    value = empty_beat();
    for (int p = 0; p < 4; p++) begin
      index = -1;
      case (traffic_mode)
        TRAFFIC_UNIFORM, TRAFFIC_HOT: begin
          if ($urandom_range(99) < traffic_load)
            index = pick_meter();
        end
        TRAFFIC_ONE_BANK: begin
          if ($urandom_range(99) < traffic_load)
            index = hot_bank + 8 * $urandom_range(127);
        end
        TRAFFIC_HOT_BANK: begin
          if (p == 0)
            index = hot_bank_meter;
          else if ($urandom_range(99) < traffic_load)
            index = (hot_bank_meter % 8 + $urandom_range(7, 1)) % 8 + 8 * $urandom_range(127);
        end
        default: index = -1;
      endcase
      if (index >= 0 && !meter_blocked[index])
        beat_add(value, p, index, random_length());
    end
    return value;
  endfunction

  // Core side, once per cycle at the falling edge
  always @(posedge clk) begin
    clk_started = 1'b1;
    last_clk_rise = $realtime;
  end

  always @(negedge clk)
    core_cycle();

  // Time from a moment to the next rising edge of clk
  function automatic realtime core_rise_after(realtime moment);
    realtime rise;
    rise = last_clk_rise;
    while (rise <= moment)
      rise += period_ns;
    return rise - moment;
  endfunction

  task automatic core_cycle();
    bit ready;
    if (bench_done || !clk_started)
      return;
    ready = req_ready[0];
    if (req_ready !== {4{ready}})
      fail($sformatf("reqP_ready differs between ports (%b)", req_ready));
    if (rst_n !== 1'b1)
      core_reset_cycle();
    else
      core_run_cycle(ready);
    header_cycle();
    -> cycle_done;
  endtask

  task automatic core_reset_cycle();
    beat_t junk;
    if (req_ready !== 4'b0)
      fail("reqP_ready high while rst_n is low");
    if (rsp_valid !== 4'b0)
      fail("rspP_valid high while rst_n is low");
    release_cycles = 0;

    // Offer junk, which must never be accepted
    junk = empty_beat();
    junk.valid = $urandom;
    drive_beat(junk);
  endtask

  task automatic core_run_cycle(bit ready);
    if (ready !== 1'b0 && ready !== 1'b1)
      fail("reqP_ready unknown after reset");

    // Find cycle 0 of tick 0
    if (!core_ready) begin
      release_cycles++;
      if (rsp_valid !== 4'b0)
        fail("response before any request was accepted");
      if (ready) begin
        core_ready = 1'b1;
        core_edge = 0;
        progress_edge = 0;
        core_up_time = $realtime - period_ns / 2.0;
        $display("[%0.1f ns] core ready %0d cycles after rst_n rose", $realtime, release_cycles);
      end else begin
        if (release_cycles > 2000)
          fail("reqP_ready still low 2000 cycles after reset");
        if (offer.valid == 0 && script.size() > 0)
          offer = script.pop_front();
        drive_beat(offer);
        return;
      end
    end else begin
      core_edge++;
    end

    model.advance(current_tick());
    check_responses();

    // Ready statistics
    if (!ready)
      ready_low_cycles++;
    if (ready_last && !ready)
      ready_falls++;
    if (verbose && ready_last != ready)
      $display("reqP_ready %0d at edge %0d", ready, core_edge);
    ready_last = ready;

    // Place a profile write in the ready-low gap that holds it
    if (ring_node_busy && profile_write_waiting && !ready)
      apply_profile_write();
    if (profile_freeze_open && ready) begin
      profile_freeze_open = 1'b0;
      if ((core_edge - 1) / TICK_CYCLES != profile_applied_tick) begin
        // Hold requests on this profile back until the response gives the tick of the write
        profile_unknown_tick = ring_pending.index;
        for (int p = 0; p < 4; p++)
          if (model.word[offer.index[p]][63:60] == profile_unknown_tick)
            offer.valid[p] = 1'b0;
      end
    end

    // Offer and accept
    if (offer.valid == 0) begin
      if (script.size() > 0)
        offer = script.pop_front();
      else
        offer = generate_beat();
    end
    if (profile_hold >= 0) begin
      if (core_edge > profile_hold_until)
        profile_hold = -1;
      else
        for (int p = 0; p < 4; p++)
          if (model.word[offer.index[p]][63:60] == profile_hold)
            offer.valid[p] = 1'b0;
    end
    drive_beat(offer);
    if (ready && offer.valid != 0)
      accept_beat();
  endtask

  task automatic drive_beat(beat_t value);
    req_valid = value.valid;
    req_index = value.index;
    req_length = value.length;
    req_seq = value.seq;
  endtask

  task automatic accept_beat();
    expected_t entry;
    int in_flight;
    if (first_beat_edge < 0)
      first_beat_edge = core_edge;
    for (int p = 0; p < 4; p++) begin
      if (offer.valid[p]) begin
        entry.seq = offer.seq[p];
        entry.index = offer.index[p];
        entry.accept_edge = core_edge;
        entry.conform = model.apply(offer.index[p], offer.length[p], core_edge);
        entry.free = offer.index[p] == free_meter;
        if (verbose)
          $display("accept edge %0d tick %0d port %0d meter %0d length %0d conform %0d word %h", core_edge,
                   current_tick(), p, entry.index, offer.length[p], entry.conform, model.word[entry.index]);
        expected[p].push_back(entry);
        if (watch_meter[entry.index]) begin
          watch_conform.push_back(entry.conform);
          watch_edges.push_back(core_edge);
        end
        outstanding_meter[entry.index]++;
        accepted_total++;
        if (ring_node_busy && ring_pending.kind == KIND_READ && ring_pending.space && ring_pending.index == entry.index)
          ring_candidates.push_back(model.word[entry.index]);
        in_flight = expected[p].size();
        if (in_flight > max_in_flight)
          max_in_flight = in_flight;
      end
    end
    offer.valid = '0;
  endtask

  task automatic check_responses();
    expected_t entry;
    bit waiting;
    for (int p = 0; p < 4; p++) begin
      if (rsp_valid[p] === 1'b1) begin
        if (expected[p].size() == 0)
          fail($sformatf("port %0d: response with seq %0d but no request outstanding, edge %0d", p, rsp_seq[p], core_edge));
        entry = expected[p].pop_front();
        if (entry.free) begin
          // Order against a ring write is free here, so only keep the bit
          if (rsp_conform[p] !== 1'b0 && rsp_conform[p] !== 1'b1)
            fail($sformatf("port %0d: rspP_conform unknown", p));
          free_seen.push_back(rsp_conform[p]);
          entry.conform = rsp_conform[p];
        end
        if (rsp_seq[p] !== entry.seq || rsp_conform[p] !== entry.conform)
          fail($sformatf("port %0d: meter %0d accepted at edge %0d (tick %0d): expected seq %0d conform %0d, seen seq %0d conform %b",
                         p, entry.index, entry.accept_edge, entry.accept_edge / TICK_CYCLES, entry.seq, entry.conform,
                         rsp_seq[p], rsp_conform[p]));
        if (core_edge - entry.accept_edge > max_latency)
          max_latency = int'(core_edge - entry.accept_edge);
        outstanding_meter[entry.index]--;
        responses_total++;
        conform_total += entry.conform;
        progress_edge = core_edge;
      end else if (rsp_valid[p] !== 1'b0) begin
        fail($sformatf("port %0d: rspP_valid unknown", p));
      end
    end

    // Watch for lost responses
    waiting = 1'b0;
    for (int p = 0; p < 4; p++)
      if (expected[p].size() > 0)
        waiting = 1'b1;
    if (!waiting)
      progress_edge = core_edge;
    else if (core_edge - progress_edge > 400)
      fail($sformatf("no response for 400 cycles with requests outstanding, edge %0d", core_edge));
  endtask

  // Header stages
  task automatic header_cycle();
    bit in_valid;
    bit [511:0] in_data;

    // Compare with the second stage
    if (hdr_out_valid !== hdr_stage_valid[1])
      fail($sformatf("hdr_out_valid %b, expected %b", hdr_out_valid, hdr_stage_valid[1]));
    if (hdr_stage_known[1] && hdr_out_data !== hdr_stage_data[1])
      fail($sformatf("hdr_out_data differs from the word sent two edges before (valid %b)", hdr_out_valid));
    if (hdr_out_valid)
      headers_checked++;

    // Choose the next word
    in_data = random_header();
    case (hdr_pattern)
      1: in_data = {16{32'hFFFF_FFFF}};
      2: in_data = '0;
      3: in_data = 512'b1 << (headers_checked % 512);
      default: ;
    endcase
    in_valid = $urandom_range(99) < hdr_rate;
    if (rst_n === 1'b1 && hdr_quiet > 0) begin
      in_valid = 1'b0;
      hdr_quiet--;
    end
    hdr_in_valid = in_valid;
    hdr_in_data = in_data;

    // Predict the stages after the next edge
    if (rst_n === 1'b1) begin
      if (hdr_stage_valid[0]) begin
        hdr_stage_data[1] = hdr_stage_data[0];
        hdr_stage_known[1] = hdr_stage_known[0];
      end
      hdr_stage_valid[1] = hdr_stage_valid[0];
      if (in_valid) begin
        hdr_stage_data[0] = in_data;
        hdr_stage_known[0] = 1'b1;
      end
      hdr_stage_valid[0] = in_valid;
    end else begin
      hdr_stage_valid[0] = 1'b0;
      hdr_stage_valid[1] = 1'b0;
      hdr_quiet = 4;
    end
  endtask

  // Core reset bookkeeping, at the moment rst_n falls
  function automatic void note_core_reset();
    core_ready = 1'b0;
    core_down_time = $realtime;
    core_resets++;
    for (int p = 0; p < 4; p++)
      expected[p].delete();
    foreach (outstanding_meter[i])
      outstanding_meter[i] = 0;
    offer.valid = '0;
    script.delete();
    model.clear();
    if (ring_node_busy)
      ring_pending_core_reset = 1'b1;
    profile_write_waiting = 1'b0;
    profile_freeze_open = 1'b0;
    profile_unknown_tick = -1;
    profile_hold = -1;
    hdr_stage_valid[0] = 1'b0;
    hdr_stage_valid[1] = 1'b0;
    hdr_stage_known[0] = 1'b0;
    hdr_stage_known[1] = 1'b0;
    hdr_quiet = 4;
  endfunction

  task automatic assert_core_reset();
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    note_core_reset();
    #0.01;
    if (req_ready !== 4'b0 || rsp_valid !== 4'b0 || hdr_out_valid !== 1'b0)
      fail("reqP_ready, rspP_valid or hdr_out_valid still high just after rst_n fell");
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
  endtask

  // How the ring node sees the core at a ring edge. The first three ring edges after reqP_ready first
  // rises may still see the core in reset, and the first two after rst_n falls may still see it running.
  function automatic int core_view(realtime now);
    if (core_resets > 0 && now - core_down_time <= 2 * RING_PERIOD_NS + 0.05)
      return VIEW_UNSURE;
    if (rst_n !== 1'b1)
      return VIEW_DOWN;
    if (!core_ready)
      return req_ready[0] === 1'b1 ? VIEW_UNSURE : VIEW_DOWN;
    if (now <= core_up_time + 3 * RING_PERIOD_NS)
      return VIEW_UNSURE;
    return VIEW_UP;
  endfunction

  // Ring side. A ring reset pulse between two edges counts as if it covered the first edge after it,
  // because the synchronizer asserts asynchronously.
  bit ring_reset_pulse;

  always @(negedge ring_rst_n)
    ring_reset_pulse = 1'b1;

  always @(posedge ring_clk) begin
    ring_started = 1'b1;
    if (ring_rst_n !== 1'b1)
      ring_release_edges = 0;
    else if (ring_reset_pulse)
      ring_release_edges = 1;
    else if (ring_release_edges < 1000)
      ring_release_edges++;
    ring_reset_pulse = 1'b0;
    ring_edge_in_reset = ring_rst_n !== 1'b1 || ring_release_edges <= 2;
    ring_edge_view = core_view($realtime);
    ring_edge_core_down = rst_n !== 1'b1 || (!core_ready && req_ready[0] !== 1'b1);
    ring_rise_time = $realtime;
    ring_edges++;
  end

  always @(negedge ring_clk)
    ring_cycle();

  function automatic flit_t random_passing_flit();
    flit_t value;
    value.kind = $urandom;
    value.hop = value.kind < 2 ? $urandom_range(63, 1) : $urandom;
    value.status = $urandom;
    value.space = $urandom;
    value.index = $urandom;
    value.data = {$urandom, $urandom};
    return value;
  endfunction

  function automatic flit_t in_place_answer(flit_t request, bit [1:0] status);
    flit_t value;
    value = request;
    value.kind = request.kind + 2'd2;
    value.hop = '0;
    value.status = status;
    value.data = '0;
    return value;
  endfunction

  function automatic string flit_text(flit_t value);
    return $sformatf("kind %0d hop %0d status %0d space %0d index %0d data %h",
                     value.kind, value.hop, value.status, value.space, value.index, value.data);
  endfunction

  function automatic void ring_deliver(int id, bit lost, bit in_place, bit [1:0] status, bit [63:0] data);
    ring_result_t result;
    if (id < 0)
      return;
    result.id = id;
    result.lost = lost;
    result.in_place = in_place;
    result.status = status;
    result.data = data;
    ring_results.push_back(result);
  endfunction

  function automatic longint oldest_outstanding_edge();
    longint oldest;
    oldest = core_edge;
    for (int p = 0; p < 4; p++)
      if (expected[p].size() > 0 && expected[p][0].accept_edge < oldest)
        oldest = expected[p][0].accept_edge;
    return oldest;
  endfunction

  // A profile write lands while reqP_ready is low, between two beats
  function automatic void apply_profile_write();
    int index;
    index = ring_pending.index;
    profile_applied_tick = model.tick;
    profile_old_number = model.window_number[index];
    profile_old_phase = model.window_phase[index];
    profile_old_value = model.profile[index];
    void'(model.ring_write(1'b0, index, ring_pending.data));
    if (verbose)
      $display("profile %0d write applied at edge %0d tick %0d, window number %0d phase %0d before", index,
               core_edge, profile_applied_tick, profile_old_number, profile_old_phase);
    profile_write_waiting = 1'b0;
    profile_write_applied = 1'b1;
    profile_freeze_open = 1'b1;
    profile_applied_edge = core_edge;
    profile_hold = index;
    profile_hold_until = profile_take_edge + PROFILE_HOLD_CYCLES;
  endfunction

  function automatic void ring_take(flit_t request, int id);
    ring_node_busy = 1'b1;
    ring_pending = request;
    ring_pending_id = id;
    ring_pending_core_reset = 1'b0;
    ring_pending_data = '0;
    ring_busy_since = ring_edges;
    ring_accesses++;
    ring_candidates.delete();
    profile_write_waiting = 1'b0;
    profile_write_applied = 1'b0;
    // A reset between the taking edge and now also strikes before the core side can start the access
    ring_pending_reset_only = ring_edge_core_down || core_down_time > ring_rise_time;
    if (ring_pending_reset_only) begin
      // Taken just after rst_n fell, so only "core in reset" can come back
      ring_pending_core_reset = 1'b1;
      ring_pending_status = STATUS_CORE_RESET;
    end else if (request.kind == KIND_WRITE && !request.space) begin
      ring_pending_status = mtr_model::write_status(request.space, request.index, request.data);
      profile_write_waiting = ring_pending_status == STATUS_OK;
      profile_take_edge = core_edge;
    end else if (request.kind == KIND_WRITE) begin
      ring_pending_status = model.ring_write(request.space, request.index, request.data);
    end else if (!request.space) begin
      ring_pending_status = model.ring_read_profile(request.index, ring_pending_data);
    end else begin
      ring_pending_status = STATUS_OK;
      model.read_candidates(request.index, oldest_outstanding_edge(), ring_candidates);
    end
  endfunction

  function automatic void ring_check_own(flit_t seen);
    bit matched;
    if (seen.kind != ring_pending.kind + 2'd2 || seen.hop != 0 || seen.space != ring_pending.space
        || seen.index != ring_pending.index)
      fail($sformatf("ring response does not match the access in progress: seen %s, request %s",
                     flit_text(seen), flit_text(ring_pending)));
    if (ring_pending_reset_only && seen.status != STATUS_CORE_RESET)
      fail($sformatf("access taken after rst_n fell answered with status %0d: %s", seen.status, flit_text(seen)));
    if (ring_pending_core_reset && seen.status == STATUS_CORE_RESET) begin
      // Completed by the core reset, data not specified
    end else begin
      if (seen.status != ring_pending_status)
        fail($sformatf("ring response status %0d, expected %0d: %s", seen.status, ring_pending_status,
                       flit_text(seen)));
      if (ring_pending.kind == KIND_WRITE && ring_pending.space && seen.data != 0)
        fail($sformatf("meter write response carries data other than 0: %s", flit_text(seen)));
      if (ring_pending.kind == KIND_WRITE && !ring_pending.space) begin
        if (seen.data[63:16] != 0)
          fail($sformatf("profile write response carries data above the tick: %s", flit_text(seen)));
        if (seen.status == STATUS_OK && !ring_pending_core_reset) begin
          if (!profile_write_applied)
            fail($sformatf("reqP_ready never fell during the write of profile %0d", ring_pending.index));
          if (verbose)
            $display("profile %0d write reported tick %0d at edge %0d", ring_pending.index, seen.data[15:0], core_edge);
          if (!model.restart_clock(ring_pending.index, profile_applied_tick, profile_old_number, profile_old_phase,
                                   profile_old_value, seen.data[15:0]))
            fail($sformatf("profile %0d write reports tick %0d, applied at tick %0d with the present tick %0d",
                           ring_pending.index, seen.data[15:0], profile_applied_tick, model.tick));
        end
      end
      if (ring_pending.kind == KIND_READ && seen.status == STATUS_OK) begin
        if (!ring_pending.space) begin
          if (either_valid && !either_space && either_index == ring_pending.index && seen.data == either_data)
            either_seen = 1'b1;
          else if (seen.data != ring_pending_data)
            fail($sformatf("ring read of profile %0d: expected %h, seen %h", ring_pending.index,
                           ring_pending_data, seen.data));
        end else begin
          matched = 1'b0;
          foreach (ring_candidates[i])
            if (model.read_matches(ring_candidates[i], seen.data))
              matched = 1'b1;
          if (!matched && either_valid && either_space && either_index == ring_pending.index
              && model.read_matches(either_data, seen.data)) begin
            matched = 1'b1;
            either_seen = 1'b1;
          end
          if (!matched)
            fail($sformatf("ring read of meter %0d at edge %0d: seen %h, expected %h (or one of %0d states)",
                           ring_pending.index, core_edge, seen.data,
                           ring_candidates[ring_candidates.size() - 1], ring_candidates.size()));
        end
      end
    end
    ring_node_busy = 1'b0;
    profile_freeze_open = 1'b0;
    profile_unknown_tick = -1;
    ring_deliver(ring_pending_id, 1'b0, 1'b0, seen.status, seen.data);
  endfunction

  function automatic void ring_drop_pending();
    if (ring_node_busy) begin
      ring_node_busy = 1'b0;
      profile_write_waiting = 1'b0;
      profile_freeze_open = 1'b0;
      profile_unknown_tick = -1;
      ring_deliver(ring_pending_id, 1'b1, 1'b0, 2'd0, '0);
    end
  endfunction

  task automatic ring_cycle();
    bit seen_valid;
    flit_t seen;
    flit_t passed;
    if (bench_done || !ring_started)
      return;
    seen_valid = ring_out_valid;
    seen = ring_out_data;
    if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1)
      fail("ring_out_valid unknown");

    if (ring_rst_n !== 1'b1 || ring_edge_in_reset || ring_reset_pulse) begin
      // Nothing taken or passed in reset
      if (seen_valid)
        fail("ring_out_valid high while the ring side is in reset");
      ring_drop_pending();
      if (last_driven_valid && last_driven.kind < 2 && last_driven.hop == 0)
        ring_deliver(last_driven_id, 1'b1, 1'b0, 2'd0, '0);
    end else if (last_driven_valid) begin
      if (last_driven.kind >= 2 || last_driven.hop != 0) begin
        // Passed on
        passed = last_driven;
        if (last_driven.kind < 2)
          passed.hop = last_driven.hop - 1'b1;
        if (!seen_valid || seen != passed)
          fail($sformatf("ring flit not passed on correctly: sent %s, expected %s, seen valid %b %s",
                         flit_text(last_driven), flit_text(passed), seen_valid, flit_text(seen)));
        ring_passed++;
      end else if (ring_node_busy) begin
        if (!seen_valid || seen != in_place_answer(last_driven, STATUS_BUSY))
          fail($sformatf("hop-0 request during an access not answered busy in place: sent %s, seen valid %b %s",
                         flit_text(last_driven), seen_valid, flit_text(seen)));
        ring_in_place++;
        ring_deliver(last_driven_id, 1'b0, 1'b1, STATUS_BUSY, '0);
      end else if (!seen_valid && ring_edge_view != VIEW_DOWN) begin
        ring_take(last_driven, last_driven_id);
      end else begin
        if (ring_edge_view == VIEW_UP)
          fail($sformatf("hop-0 request refused while the core is ready: sent %s, seen valid %b %s",
                         flit_text(last_driven), seen_valid, flit_text(seen)));
        if (!seen_valid || seen != in_place_answer(last_driven, STATUS_CORE_RESET))
          fail($sformatf("hop-0 request in core reset not answered in place: sent %s, seen valid %b %s",
                         flit_text(last_driven), seen_valid, flit_text(seen)));
        ring_in_place++;
        ring_deliver(last_driven_id, 1'b0, 1'b1, STATUS_CORE_RESET, '0);
      end
    end else if (seen_valid) begin
      if (!ring_node_busy)
        fail($sformatf("flit on ring_out with no access in progress: %s", flit_text(seen)));
      ring_check_own(seen);
    end
    if (ring_node_busy && ring_edges - ring_busy_since > 4000)
      fail("ring access without a response for 4000 ring cycles");

    ring_drive_next();
    -> ring_event;
  endtask

  task automatic ring_drive_next();
    ring_item_t item;
    bit open;
    open = ring_rst_n === 1'b1 && !ring_reset_pulse && ring_release_edges >= 2;
    item.valid = 1'b0;
    item.id = -1;
    item.flit = random_passing_flit();
    if (ring_tx.size() > 0 && (open || ring_tx[0].any_time))
      item = ring_tx.pop_front();
    else if (ring_noise > 0 && $urandom_range(99) < ring_noise)
      item.valid = 1'b1;
    ring_in_valid = item.valid;
    ring_in_data = item.flit;
    last_driven_valid = item.valid;
    last_driven = item.flit;
    last_driven_id = item.id;
  endtask

  // Ring master helpers
  function automatic int ring_send(bit [1:0] kind, bit [5:0] hop, bit space, int index, bit [63:0] data,
                                   bit any_time = 1'b0);
    ring_item_t item;
    item.valid = 1'b1;
    item.any_time = any_time;
    item.id = ring_next_id++;
    item.flit.kind = kind;
    item.flit.hop = hop;
    item.flit.status = $urandom;
    item.flit.space = space;
    item.flit.index = index;
    item.flit.data = data;
    ring_tx.push_back(item);
    return item.id;
  endfunction

  // Leave one ring slot empty, so the node can insert a response there
  function automatic void ring_gap();
    ring_item_t item;
    item.valid = 1'b0;
    item.any_time = 1'b0;
    item.id = -1;
    item.flit = random_passing_flit();
    ring_tx.push_back(item);
  endfunction

  task automatic ring_wait(int id, output ring_result_t result);
    bit found;
    found = 1'b0;
    while (!found) begin
      foreach (ring_results[i]) begin
        if (!found && ring_results[i].id == id) begin
          result = ring_results[i];
          ring_results.delete(i);
          found = 1'b1;
        end
      end
      if (!found)
        @(ring_event);
    end
  endtask

  task automatic ring_access(bit [1:0] kind, bit space, int index, bit [63:0] data, output ring_result_t result);
    int id;
    id = ring_send(kind, 6'd0, space, index, data);
    ring_wait(id, result);
  endtask

  // Access that must be performed, retried while the node still sees the core in reset
  task automatic ring_do(bit [1:0] kind, bit space, int index, bit [63:0] data, output ring_result_t result);
    int tries;
    tries = 0;
    forever begin
      ring_access(kind, space, index, data, result);
      if (result.lost)
        fail($sformatf("ring access to index %0d lost outside a ring reset", index));
      if (!(result.in_place && result.status == STATUS_CORE_RESET && core_ready))
        break;
      tries++;
      if (tries > 20)
        fail("ring node answers core in reset long after reqP_ready rose");
      repeat (2) @(ring_event);
    end
    if (result.in_place)
      fail($sformatf("ring access to index %0d answered in place with status %0d", index, result.status));
  endtask

  task automatic set_meter(int index, bit [63:0] value);
    ring_result_t result;
    ring_do(KIND_WRITE, 1'b1, index, value, result);
  endtask

  task automatic read_meter(int index);
    ring_result_t result;
    ring_do(KIND_READ, 1'b1, index, '0, result);
  endtask

  task automatic read_profile(int index);
    ring_result_t result;
    ring_do(KIND_READ, 1'b0, index, '0, result);
  endtask

  task automatic set_profile(int index, bit [24:0] value, bit [63:25] junk = '0);
    ring_result_t result;
    ring_do(KIND_WRITE, 1'b0, index, {junk, value}, result);
  endtask

  // Write a meter while traffic runs, holding traffic to it off until its responses are back
  task automatic set_meter_live(int index, bit [63:0] value);
    meter_blocked[index] = 1'b1;
    while (meter_busy(index))
      @(cycle_done);
    set_meter(index, value);
    meter_blocked[index] = 1'b0;
  endtask

  // Read a word that no request touches and check that the refresh reached it lately
  task automatic check_refreshed(int index);
    ring_result_t result;
    int profile_number;
    bit [15:0] behind;
    ring_do(KIND_READ, 1'b1, index, '0, result);
    profile_number = result.data[63:60];
    if (model.window_mode(profile_number))
      behind = model.window_number[profile_number] - result.data[39:24];
    else
      behind = model.tick[15:0] - result.data[39:24];
    if (behind > 130)
      fail($sformatf("meter %0d not refreshed for %0d ticks or windows: %h", index, behind, result.data));
  endtask

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_tick_position(int position);
    int limit;
    limit = 0;
    do begin
      @(cycle_done);
      limit++;
      if (limit > 100000)
        fail("tick position never reached");
    end while (!(core_ready && tick_position() == position));
  endtask

  task automatic wait_window_end(int profile_number, int position);
    int window;
    window = int'(mtr_model::second_value(model.profile[profile_number]));
    do
      wait_tick_position(position);
    while (model.window_phase[profile_number] != window - 1);
  endtask

  function automatic bit requests_outstanding();
    for (int p = 0; p < 4; p++)
      if (expected[p].size() > 0)
        return 1'b1;
    return offer.valid != 0 || script.size() > 0;
  endfunction

  task automatic drain();
    int count;
    traffic_mode = TRAFFIC_IDLE;
    count = 0;
    while (requests_outstanding()) begin
      @(cycle_done);
      count++;
      if (count > 5000)
        fail("requests still outstanding 5000 cycles after traffic stopped");
    end
  endtask

  task automatic wait_ring_idle();
    while (ring_tx.size() > 0 || ring_node_busy)
      @(ring_event);
  endtask

  // Start-up and finish
  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_down_time = $realtime;
    repeat (8) @(posedge clk);
    @(negedge ring_clk);
    #0.3;
    ring_rst_n = 1'b1;
    release_core_reset();
    while (!core_ready)
      @(cycle_done);
    while (ring_release_edges < 3)
      @(ring_event);
  endtask

  task automatic finish_pass();
    wait_ring_idle();
    drain();
    wait_cycles(20);
    if (ring_node_busy || ring_tx.size() > 0)
      fail("ring access still open at the end");
    $display("summary: %0d requests accepted, %0d responses checked (%0d conforming), largest latency %0d cycles",
             accepted_total, responses_total, conform_total, max_latency);
    $display("summary: %0d ring accesses, %0d answered in place, %0d flits passed on, %0d headers checked",
             ring_accesses, ring_in_place, ring_passed, headers_checked);
    $display("summary: reqP_ready low in %0d cycles (%0d falls), at most %0d requests in flight on one port, %0d core resets",
             ready_low_cycles, ready_falls, max_in_flight, core_resets);
    report_probes(1'b1);
    bench_done = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  // Profile and word helpers
  function automatic bit [24:0] token(int rate_mantissa, int rate_exponent, int burst_mantissa, int burst_exponent);
    return mtr_model::make_profile(1'b0, rate_mantissa, rate_exponent, burst_mantissa, burst_exponent);
  endfunction

  function automatic bit [24:0] window(int limit_mantissa, int limit_exponent, int window_mantissa,
                                       int window_exponent);
    return mtr_model::make_profile(1'b1, limit_mantissa, limit_exponent, window_mantissa, window_exponent);
  endfunction

  // Window profile of a number of ticks, with the limit rounded down to the encoding
  function automatic bit [24:0] window_near(int limit, int ticks);
    int exponent;
    exponent = 0;
    while ((limit >> exponent) > 255)
      exponent++;
    return window(limit >> exponent, exponent, ticks, 0);
  endfunction

  // A fresh word for a meter of a profile, stamped at the present
  function automatic bit [63:0] fresh_word(int profile_number, int count, int previous);
    if (model.window_mode(profile_number))
      return mtr_model::make_word(profile_number, previous, model.window_number[profile_number], count);
    return mtr_model::make_word(profile_number, previous, int'(model.tick), count);
  endfunction

  // A random but valid word for a meter of a profile
  function automatic bit [63:0] random_word(int profile_number);
    bit [24:0] settings;
    int limit;
    settings = model.profile[profile_number];
    if (settings[24]) begin
      limit = int'(mtr_model::first_value(settings));
      return mtr_model::make_word(profile_number, $urandom_range(limit), int'(model.window_number[profile_number]) - $urandom_range(2),
                                  $urandom_range(limit));
    end
    return mtr_model::make_word(profile_number, $urandom, int'(model.tick) - $urandom_range(50),
                                int'(mtr_model::second_value(settings)) - $urandom_range(4000));
  endfunction

  // Hits on up to four meters, spaced by a distance with idle beats between
  task automatic hot_burst(int meters [4], int distance, int hits, int layout);
    beat_t value;
    for (int k = 0; k < hits; k++) begin
      value = empty_beat();
      case ((k + layout) % 5)
        0: for (int p = 0; p < 4; p++)
             beat_add(value, p, meters[p], $urandom_range(1200));
        1: begin
          beat_add(value, 0, meters[0], $urandom_range(1200));
          beat_add(value, 1, meters[0], $urandom_range(1200));
          beat_add(value, 2, meters[1], $urandom_range(1200));
          beat_add(value, 3, meters[1], $urandom_range(1200));
        end
        2: for (int p = 0; p < 4; p++)
             beat_add(value, p, meters[0], $urandom_range(1200));
        3: begin
          beat_add(value, 0, meters[2], $urandom_range(1200));
          beat_add(value, 1, meters[2], $urandom_range(1200));
          beat_add(value, 2, meters[2], $urandom_range(1200));
          beat_add(value, 3, meters[3], $urandom_range(1200));
        end
        default: beat_add(value, k % 4, meters[k % 4], $urandom_range(1200));
      endcase
      script.push_back(value);
      for (int i = 1; i < distance; i++)
        script.push_back(empty_beat());
    end
    while (script.size() > 0)
      @(cycle_done);
  endtask

  // Tests
  task automatic test_workload();
    int chosen [$];
    int index;
    longint start_edge;
    longint start_accepted;
    longint figure;

    phase("profiles for the workload");
    set_profile(0, window(160, 4, 8, 0));
    set_profile(1, token(160, 1, 192, 6));
    set_profile(2, window(192, 1, 1, 0));
    set_profile(3, token(128, 1, 128, 5));
    set_profile(4, window(128, 4, 5, 0));
    set_profile(5, token(128, 2, 128, 8));
    set_profile(6, window(192, 6, 32, 0));

    phase("warm-up: uniform traffic on four ports while 160 meters get other profiles");
    hdr_rate = 50;
    ring_noise = 10;
    length_mode = LENGTH_MIXED;
    traffic_load = 100;
    traffic_mode = TRAFFIC_UNIFORM;
    while (chosen.size() < 160) begin
      index = $urandom_range(METERS - 1);
      if (!(index inside {chosen})) begin
        chosen.push_back(index);
        set_meter_live(index, random_word($urandom_range(6, 1)));
      end
    end
    wait_cycles(200);

    phase("measured window: 20000 cycles of uniform traffic (B3)");
    start_edge = core_edge;
    start_accepted = accepted_total;
    wait_cycles(20000);
    figure = (accepted_total - start_accepted) * 1000 / (core_edge - start_edge);
    $display("measured %0d updates in %0d cycles", accepted_total - start_accepted, core_edge - start_edge);
    $display("FIGURE updates_per_kcycle %0d", figure);

    phase("drain and read back");
    drain();
    ring_noise = 0;
    for (int i = 0; i < 16; i++)
      read_meter(chosen[i]);
    for (int p = 0; p < 8; p++)
      read_profile(p);
  endtask

  task automatic test_latency();
    beat_t value;
    int port;
    int index;

    phase("profiles and window meters");
    set_profile(0, token(64, 0, 128, 5));
    set_profile(1, window(188, 4, 4, 0));
    for (int i = 0; i < 32; i++)
      set_meter(i * 31 % METERS, fresh_word(1, 0, 0));

    phase("header bus patterns: ones, zeros, walking one, random");
    for (int pattern = 1; pattern <= 3; pattern++) begin
      hdr_pattern = pattern;
      hdr_rate = 60;
      wait_cycles(100);
    end
    hdr_pattern = 0;
    hdr_rate = 30;

    phase("single requests without contention (O5)");
    for (int i = 0; i < 96; i++) begin
      wait_cycles($urandom_range(20));
      value = empty_beat();
      port = i % 4;
      beat_add(value, port, $urandom_range(METERS - 1), random_length());
      if (i % 8 == 7) begin
        // Add one request per bank on every port, still without contention
        index = $urandom_range(127) * 8;
        for (int p = 0; p < 4; p++)
          beat_add(value, p, index + 2 * p, random_length());
      end
      script.push_back(value);
      drain();
    end
    $display("FIGURE idle_latency_cycles %0d", max_latency);
    if (max_latency > 14)
      fail($sformatf("idle latency %0d cycles over the limit of 14", max_latency));
  endtask

  task automatic test_hot();
    int hot [8];
    int profile_of [8];
    int meters [4];
    int target;
    int other;
    int window_banks [5] = '{1, 2, 3, 4, 7};
    int ticks;
    int index;

    phase("profiles: token buckets and windows of 1, 2, 3, 5, 8 and 24 ticks");
    set_profile(1, token(100, 0, 192, 4));
    set_profile(2, window(125, 3, 1, 0));
    set_profile(3, window(188, 3, 2, 0));
    set_profile(4, window(250, 4, 8, 0));
    set_profile(5, window(188, 4, 5, 0));
    set_profile(6, window(192, 6, 24, 0));
    set_profile(7, token(3, 0, 200, 2));
    set_profile(8, window(128, 4, 3, 0));
    for (int b = 0; b < 8; b++) begin
      hot[b] = b + 8 * ((37 * b + 11) % 128);
      profile_of[b] = b + 1;
      set_meter(hot[b], fresh_word(b + 1, 0, 0));
    end

    phase("hot meters at distances 1 to 8 within a tick, merges of 1 to 4 ports (O3)");
    for (int distance = 1; distance <= 8; distance++) begin
      for (int i = 0; i < 4; i++)
        meters[i] = hot[(distance % 2) * 4 + i];
      wait_tick_position(6);
      hot_burst(meters, distance, 8, distance);
    end

    phase("hot meters at distances 1 to 8 across a tick and a window roll (O1)");
    for (int distance = 1; distance <= 8; distance++) begin
      target = window_banks[distance % 5];
      other = target == 3 ? 4 : 3;
      meters = '{hot[target], hot[0], hot[6], hot[other]};
      wait_window_end(profile_of[target], (TICK_CYCLES - 4 * distance) % TICK_CYCLES);
      hot_burst(meters, distance, 8, distance + 2);
    end

    phase("long window (24 ticks) hit at distances 2 and 3 across its roll (O1)");
    meters = '{hot[5], hot[1], hot[0], hot[7]};
    wait_window_end(6, TICK_CYCLES - 10);
    hot_burst(meters, 2, 10, 0);
    hot_burst(meters, 3, 6, 3);

    phase("window meters over many ticks, every eighth of the window");
    hot_list.delete();
    foreach (window_banks[i])
      hot_list.push_back(hot[window_banks[i]]);
    hot_list.push_back(hot[5]);
    hot_share = 100;
    traffic_load = 3;
    length_mode = LENGTH_MIXED;
    traffic_mode = TRAFFIC_HOT;
    wait_cycles(3000);
    drain();

    phase("hot meters among uniform background traffic");
    hot_list.delete();
    for (int b = 0; b < 8; b++)
      hot_list.push_back(hot[b]);
    hot_share = 50;
    traffic_load = 70;
    length_mode = LENGTH_SMALL;
    traffic_mode = TRAFFIC_HOT;
    wait_cycles(2000);
    drain();

    phase("read back the hot meters");
    for (int b = 0; b < 8; b++)
      read_meter(hot[b]);

    // Each profile gets a window of 2 to 7 ticks in at least two of the first three rounds. A random
    // ring delay before each write varies the cycle in which the write lands.
    for (int round = 0; round < 4; round++) begin
      if (round < 3)
        phase($sformatf("every profile a window of 1 to 8 ticks (arrangement %0d), limits that the eighths decide", round));
      else
        phase("every profile a window of 9 to 39 ticks, limits that the eighths decide");
      drain();
      for (int p = 0; p < PROFILES; p++) begin
        ticks = round < 3 ? 1 + (p + 3 * round) % 8 : 9 + 2 * p;
        repeat ($urandom_range(3)) @(posedge ring_clk);
        set_profile(p, window_near(400 * ticks, ticks));
      end
      hot_list.delete();
      for (int p = 0; p < PROFILES; p++) begin
        for (int j = 0; j < 2; j++) begin
          index = p % 8 + 8 * (40 + p / 8 + 16 * j);
          set_meter(index, fresh_word(p, 0, 0));
          hot_list.push_back(index);
        end
      end
      hot_share = 100;
      traffic_load = 12;
      length_mode = LENGTH_SMALL;
      traffic_mode = TRAFFIC_HOT;
      wait_cycles((round < 3 ? 40 : 80) * TICK_CYCLES);
    end
    drain();
    for (int p = 0; p < PROFILES; p++)
      read_profile(p);
  endtask

  task automatic test_refresh();
    int hot [$];
    int index;
    int profile_number;
    int stamp;
    int count;
    int test_meter;
    int distances [6] = '{1, 200, 32590, 32770, 40000, 65535};
    int window_distances [5] = '{0, 1, 2, 100, 30000};
    int roll [PROFILES];
    int lowest;
    bit [63:0] value;
    beat_t beat;
    ring_result_t result;

    phase("every profile a window of one tick, two requests per meter in every window, until every window number passes 256");
    for (int p = 0; p < PROFILES; p++)
      set_profile(p, window(125, 3, 1, 0));
    for (int p = 0; p < PROFILES; p++) begin
      roll[p] = p + 8 * (5 * p + 1);
      set_meter(roll[p], fresh_word(p, 0, 0));
    end
    length_mode = LENGTH_SMALL;
    hdr_rate = 10;
    do begin
      wait_tick_position(8);
      for (int k = 0; k < PROFILES / 2; k++) begin
        beat = empty_beat();
        for (int q = 0; q < 4; q++)
          beat_add(beat, q, roll[2 * k + q / 2], 600 + $urandom_range(200));
        script.push_back(beat);
      end
      lowest = 65535;
      for (int p = 0; p < PROFILES; p++)
        if (model.window_number[p] < lowest)
          lowest = model.window_number[p];
    end while (lowest < 258);
    drain();

    phase("words that no request touched were refreshed within the last 130 ticks");
    for (int b = 0; b < 8; b++)
      check_refreshed(1016 + b);
    for (int p = 0; p < PROFILES; p++)
      read_meter(roll[p]);

    phase("profiles and 32 hot meters, four per bank, 32 addresses apart");
    set_profile(0, token(0, 0, 0, 0));
    set_profile(1, token(40, 0, 250, 3));
    set_profile(2, window(188, 4, 4, 0));
    set_profile(3, token(0, 0, 250, 4));
    set_profile(4, window(200, 2, 1, 0));
    set_profile(5, token(200, 0, 128, 6));
    set_profile(6, token(200, 0, 128, 6));
    set_profile(7, window(188, 4, 4, 0));
    for (int b = 0; b < 8; b++)
      for (int j = 0; j < 4; j++) begin
        index = b + 8 * ((5 * b + 3 + 32 * j) % 128);
        hot.push_back(index);
        set_meter(index, fresh_word(1 + (b + j) % 5, 0, 0));
      end

    phase("hot meters through a whole refresh pass, with ring reads of hot meters (O2)");
    hot_list = hot;
    hot_share = 100;
    traffic_load = 100;
    length_mode = LENGTH_SMALL;
    hdr_rate = 40;
    ring_noise = 15;
    traffic_mode = TRAFFIC_HOT;
    for (int i = 0; i < 17; i++) begin
      wait_cycles(250);
      read_meter(hot[$urandom_range(hot.size() - 1)]);
      if (i % 6 == 0)
        read_profile($urandom_range(7));
    end

    phase("ring write of a hot meter with another profile and an old stamp, then traffic at once (L4)");
    for (int i = 0; i < 8; i++) begin
      index = hot[i * 4 + 1];
      meter_blocked[index] = 1'b1;
      while (meter_busy(index))
        @(cycle_done);
      profile_number = 1 + (model.word[index][63:60] % 5);
      if (model.window_mode(profile_number))
        value = mtr_model::make_word(profile_number, 900, int'(model.window_number[profile_number]) - 1 - i % 3, 700);
      else
        value = mtr_model::make_word(profile_number, 0, int'(model.tick) - 300 * (i + 1), -2000 * i);
      set_meter(index, value);
      beat = empty_beat();
      beat_add(beat, 0, index, $urandom_range(1200));
      beat_add(beat, 1, index, $urandom_range(1200));
      script.push_back(beat);
      script.push_back(beat);
      meter_blocked[index] = 1'b0;
      wait_cycles(100);
    end

    phase("stamps set by ring writes: across the wrap, up to 32,590 ticks behind and ahead of the tick");
    for (int i = 0; i < 6; i++) begin
      test_meter = 3 + 8 * (2 * i + 1);
      wait_tick_position(2);
      stamp = int'(model.tick) - distances[i];
      count = distances[i] > 32767 ? -6553150 : 50 - 200 * distances[i];
      if (count < -8388608)
        count = -8388608;
      set_meter(test_meter, mtr_model::make_word(6, 0, stamp, count));
      beat = empty_beat();
      beat_add(beat, 2, test_meter, 40);
      beat_add(beat, 3, test_meter, 40);
      script.push_back(beat);
      while (meter_busy(test_meter))
        @(cycle_done);
      read_meter(test_meter);
    end
    for (int i = 0; i < 5; i++) begin
      test_meter = 4 + 8 * (2 * i + 1);
      wait_tick_position(2);
      stamp = int'(model.window_number[7]) - window_distances[i];
      set_meter(test_meter, mtr_model::make_word(7, 2000, stamp, 1500));
      beat = empty_beat();
      beat_add(beat, 0, test_meter, 100);
      beat_add(beat, 1, test_meter, 100);
      script.push_back(beat);
      while (meter_busy(test_meter))
        @(cycle_done);
      read_meter(test_meter);
    end

    phase("profile writes during traffic on their meters, reqP_ready falling around each write");
    traffic_load = 25;
    for (int i = 0; i < 4; i++) begin
      set_profile(2, window(150 + 20 * i, 4, 4 + i, 0));
      wait_cycles(100);
      set_profile(1, token(40 + 10 * i, 0, 250, 3));
      wait_cycles(100);
      read_profile(2);
    end
    traffic_load = 100;
    set_profile(9, token(77, 3, 99, 7));
    read_profile(9);
    wait_cycles(300);
  endtask

  task automatic test_ranges();
    beat_t beat;
    int id_first;
    int id_second;
    ring_result_t result;
    int big_list [4] = '{16, 17, 255, 1023};
    int ids [$];
    int taken;

    phase("token-bucket extremes: rate and burst of 255 << 15");
    set_profile(1, token(255, 15, 255, 15));
    set_profile(2, token(0, 15, 0, 15));
    set_profile(3, token(1, 0, 255, 15));
    set_meter(8, fresh_word(1, 0, 0));
    set_meter(17, mtr_model::make_word(1, 0, int'(model.tick) - 1, -8388608));
    set_meter(26, mtr_model::make_word(1, 0, int'(model.tick) - 32600, -8388608));
    set_meter(35, mtr_model::make_word(2, 0, int'(model.tick) - 5, 100));
    set_meter(44, mtr_model::make_word(3, 0, int'(model.tick) - 1000, -500));
    for (int k = 0; k < 40; k++) begin
      beat = empty_beat();
      for (int p = 0; p < 4; p++)
        beat_add(beat, p, 8 + 9 * ((k + p) % 5), 16383 - $urandom_range(3));
      script.push_back(beat);
      for (int i = 0; i < k % 3; i++)
        script.push_back(empty_beat());
      if (k % 10 == 9)
        wait_tick_position(TICK_CYCLES - 2);
    end
    drain();
    for (int i = 0; i < 5; i++)
      read_meter(8 + 9 * i);

    phase("window profile range ends, accepted and refused (O4, L5)");
    set_profile(4, window(252, 12, 1, 0));
    read_profile(4);
    set_profile(5, window(126, 13, 128, 8));
    read_profile(5);
    set_profile(5, window(253, 12, 4, 0));
    read_profile(5);
    set_profile(5, window(127, 13, 4, 0));
    read_profile(5);
    set_profile(5, window(255, 15, 4, 0));
    read_profile(5);
    set_profile(5, window(100, 0, 0, 3));
    read_profile(5);
    set_profile(5, window(100, 0, 129, 8));
    read_profile(5);
    set_profile(5, window(100, 0, 255, 15));
    read_profile(5);
    set_profile(6, window(100, 0, 1, 15));
    read_profile(6);
    set_profile(6, window(100, 0, 255, 7));
    read_profile(6);
    set_profile(7, window(0, 0, 1, 0));
    read_profile(7);
    set_profile(8, window(63, 14, 2, 0), 39'h55_AAAA_5555);
    read_profile(8);
    set_profile(9, window(200, 8, 1, 15));
    read_profile(9);

    phase("window of limit 1,032,192 filled with lengths of 16,383 across its rolls");
    set_meter(53, fresh_word(8, 0, 0));
    set_meter(62, fresh_word(4, 0, 0));
    set_meter(71, fresh_word(9, 0, 0));
    set_meter(80, fresh_word(7, 0, 0));
    for (int k = 0; k < 120; k++) begin
      beat = empty_beat();
      for (int p = 0; p < 4; p++)
        beat_add(beat, p, k % 4 == 3 ? 53 + 9 * $urandom_range(3) : 53, 16383 - $urandom_range(1));
      script.push_back(beat);
      script.push_back(empty_beat());
      script.push_back(empty_beat());
    end
    drain();
    read_meter(53);
    read_meter(62);
    read_meter(71);

    phase("bad address: profile index above 15");
    foreach (big_list[i]) begin
      ring_access(KIND_READ, 1'b0, big_list[i], '0, result);
      if (result.status != STATUS_BAD)
        fail($sformatf("profile read at index %0d gave status %0d", big_list[i], result.status));
      ring_access(KIND_WRITE, 1'b0, big_list[i], 64'h1_0101, result);
      if (result.status != STATUS_BAD)
        fail($sformatf("profile write at index %0d gave status %0d", big_list[i], result.status));
    end
    set_meter(1023, 64'h1234_5678_9ABC_DEF0);
    read_meter(1023);

    phase("ring busy: a second hop-0 request while one is in progress");
    for (int i = 0; i < 4; i++) begin
      id_first = ring_send(KIND_READ, 6'd0, i[0], 1 + i, '0);
      id_second = ring_send(i < 2 ? KIND_WRITE : KIND_READ, 6'd0, 1'b0, 2, {39'b0, token(9, 9, 9, 9)});
      ring_wait(id_second, result);
      if (!result.in_place || result.status != STATUS_BUSY)
        fail("second hop-0 request not answered busy");
      ring_wait(id_first, result);
      if (result.in_place || result.status != STATUS_OK)
        fail("first hop-0 request not completed");
    end
    read_profile(2);

    phase("every profile written with a value of its own and read back");
    for (int p = 0; p < PROFILES; p++)
      set_profile(p, token(3 + 16 * p, p, 250 - 9 * p, 15 - p));
    for (int p = 0; p < PROFILES; p++)
      read_profile(p);

    phase("hop-0 requests in every other slot, so one is taken while the last acknowledge is still high");
    ids.delete();
    for (int i = 0; i < 96; i++) begin
      case (i % 3)
        0: ids.push_back(ring_send(KIND_READ, 6'd0, 1'b0, i % PROFILES, '0));
        1: ids.push_back(ring_send(KIND_WRITE, 6'd0, 1'b1, 600 + i % 16,
                                   mtr_model::make_word(i % PROFILES, i, int'(model.tick), 1000 * i)));
        default: ids.push_back(ring_send(KIND_READ, 6'd0, 1'b1, 600 + (i + 7) % 16, '0));
      endcase
      ring_gap();
    end
    taken = 0;
    foreach (ids[i]) begin
      ring_wait(ids[i], result);
      if (result.lost || (result.in_place && result.status != STATUS_BUSY))
        fail($sformatf("back-to-back ring request %0d lost or answered with status %0d", i, result.status));
      if (!result.in_place)
        taken++;
    end
    $display("%0d of %0d back-to-back ring requests were performed", taken, ids.size());
    if (taken < 8)
      fail("too few back-to-back ring requests were performed");
    for (int i = 0; i < 16; i++)
      read_meter(600 + i);

    phase("flits for other nodes passed on, own responses wait for an empty slot");
    for (int hop = 0; hop < 64; hop++) begin
      void'(ring_send(KIND_READ, hop == 0 ? 6'd1 : hop[5:0], $urandom, $urandom, {$urandom, $urandom}));
      void'(ring_send(KIND_WRITE_RESPONSE, hop[5:0], $urandom, $urandom, {$urandom, $urandom}));
      void'(ring_send(KIND_READ_RESPONSE, hop[5:0], $urandom, $urandom, {$urandom, $urandom}));
      void'(ring_send(KIND_WRITE, 6'd63 - hop[5:0] + (hop == 63 ? 6'd1 : 6'd0), $urandom, $urandom, {$urandom, $urandom}));
    end
    wait_ring_idle();
    ring_noise = 90;
    for (int i = 0; i < 8; i++) begin
      read_meter(8 + 9 * i);
      read_profile(i);
    end
    ring_noise = 0;
  endtask

  task automatic test_core_reset();
    ring_result_t result;
    int id_read;
    int id_write;
    beat_t beat;
    int outcome_ok;
    int outcome_reset;
    int offsets [12] = '{0, 2, 4, 6, 8, 10, 13, 16, 20, 26, 34, 44};
    bit [63:0] marker;

    phase("traffic, header bus and ring before the reset");
    set_profile(1, token(100, 0, 192, 4));
    set_profile(2, window(188, 4, 4, 0));
    for (int i = 0; i < 16; i++)
      set_meter(5 + 64 * i, fresh_word(1 + i % 2, 0, 0));
    hdr_rate = 60;
    ring_noise = 20;
    length_mode = LENGTH_MIXED;
    traffic_load = 90;
    traffic_mode = TRAFFIC_UNIFORM;
    wait_cycles(500);
    read_meter(5);

    phase("core reset in mid-traffic: nothing accepted, outputs low, ring answers core in reset (L2, L6)");
    assert_core_reset();
    for (int i = 0; i < 3; i++) begin
      ring_access(KIND_READ, 1'b1, 5, '0, result);
      if (result.lost || result.status != STATUS_CORE_RESET)
        fail("ring read during core reset not answered core in reset");
      if (i == 0)
        $display("first ring read after rst_n fell: %s", result.in_place ? "answered in place" : "taken, then answered");
      ring_access(KIND_WRITE, 1'b0, 1, 64'h1234, result);
      if (!result.in_place || result.status != STATUS_CORE_RESET)
        fail("ring write during core reset not answered core in reset");
    end
    wait_cycles(10);

    phase("release: ring write and read during the clear (L1), request in the first ready cycle (L6)");
    beat = empty_beat();
    beat_add(beat, 0, 77, 300);
    beat_add(beat, 1, 77, 400);
    beat_add(beat, 2, 130, 500);
    beat_add(beat, 3, 131, 16383);
    traffic_mode = TRAFFIC_IDLE;
    first_beat_edge = -1;
    release_core_reset();
    script.push_back(beat);
    id_write = ring_send(KIND_WRITE, 6'd0, 1'b1, 77, 64'h7777_0000_0000_1234);
    ring_wait(id_write, result);
    if (!result.in_place || result.status != STATUS_CORE_RESET)
      fail("ring write in the first ring cycles after rst_n rose was not answered core in reset");
    wait_cycles(40);
    ring_access(KIND_READ, 1'b1, 77, '0, result);
    if (!result.in_place || result.status != STATUS_CORE_RESET)
      fail("ring read during the meter clear was not answered core in reset");
    while (!core_ready)
      @(cycle_done);
    wait_cycles(1);
    if (first_beat_edge != 0)
      fail($sformatf("request offered before reqP_ready rose was accepted at edge %0d, not 0", first_beat_edge));
    read_meter(77);
    read_meter(130);
    read_profile(1);
    set_meter(78, 64'h0000_0000_0100_0000);
    read_meter(78);
    set_profile(1, token(100, 0, 192, 4));

    phase("core reset pulses of 3 cycles during ring reads, at 0 to 44 cycles after the node took them (L3)");
    outcome_ok = 0;
    outcome_reset = 0;
    traffic_load = 60;
    traffic_mode = TRAFFIC_UNIFORM;
    foreach (offsets[i]) begin
      marker = mtr_model::make_word(1, 12345 + i, int'(model.tick), 1000 + i);
      set_meter_live(300 + i, marker);
      meter_blocked[300 + i] = 1'b1;
      id_read = ring_send(KIND_READ, 6'd0, i % 3 == 2 ? 1'b0 : 1'b1, i % 3 == 2 ? 1 : 300 + i, '0);
      while (!ring_node_busy)
        @(ring_event);
      wait_cycles(offsets[i]);
      assert_core_reset();
      wait_cycles(3);
      release_core_reset();
      ring_wait(id_read, result);
      if (result.status == STATUS_CORE_RESET)
        outcome_reset++;
      else
        outcome_ok++;
      meter_blocked[300 + i] = 1'b0;
      while (!core_ready)
        @(cycle_done);
      set_profile(1, token(100, 0, 192, 4));
      read_meter(77);
    end
    $display("reads completed ok %0d times and with core in reset %0d times", outcome_ok, outcome_reset);
    if (outcome_reset == 0)
      fail("no ring read completed with core in reset");

    phase("ring and traffic after the pulses");
    set_meter(99, fresh_word(1, 500, 0));
    read_meter(99);
    traffic_mode = TRAFFIC_UNIFORM;
    wait_cycles(500);
  endtask

  task automatic test_ring_reset();
    ring_result_t result;
    int lead;
    realtime gap;
    int id_read;
    int id_write;
    int runs;
    int conforming;
    beat_t beat;
    bit [63:0] marker;

    phase("traffic and ring before the ring reset");
    set_profile(1, token(100, 0, 192, 4));
    for (int i = 0; i < 8; i++)
      set_meter(40 + i, fresh_word(1, 0, 0));
    hdr_rate = 40;
    ring_noise = 30;
    traffic_load = 80;
    length_mode = LENGTH_MIXED;
    traffic_mode = TRAFFIC_UNIFORM;
    wait_cycles(300);

    for (int round = 0; round < 4; round++) begin
      case (round)
        0: phase("ring reset in mid-traffic with only passing flits on the ring (L2)");
        1: phase("ring reset one ring cycle after the node took a read (L2)");
        2: phase("ring reset three ring cycles after the node took a read (L2)");
        default: phase("ring reset during a write of the value already held (L2)");
      endcase
      if (round == 1 || round == 2 || round == 3) begin
        if (round == 3) begin
          meter_blocked[40] = 1'b1;
          while (meter_busy(40))
            @(cycle_done);
          id_read = ring_send(KIND_WRITE, 6'd0, 1'b1, 40, model.word[40]);
        end else begin
          id_read = ring_send(KIND_READ, 6'd0, 1'b1, 41, '0);
        end
        while (!ring_node_busy)
          @(ring_event);
        repeat (round == 2 ? 3 : 1) @(ring_event);
      end

      // Assert between edges, flits offered during the reset
      @(posedge ring_clk);
      #1.1;
      ring_rst_n = 1'b0;
      #0.01;
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid still high just after ring_rst_n fell");
      void'(ring_send(KIND_READ, 6'd0, 1'b1, 42, '0, 1'b1));
      void'(ring_send(KIND_WRITE, 6'd0, 1'b0, 3, 64'h1, 1'b1));
      void'(ring_send(KIND_READ, 6'd5, 1'b1, 42, '0, 1'b1));
      void'(ring_send(KIND_READ_RESPONSE, 6'd0, 1'b1, 42, '0, 1'b1));
      repeat (6) @(negedge ring_clk);
      if (round > 0) begin
        ring_wait(id_read, result);
        if (!result.lost)
          fail("access in progress survived the ring reset");
      end
      meter_blocked[40] = 1'b0;

      // Release and access in the first ring cycle after the reset ends
      #0.3;
      ring_rst_n = 1'b1;
      id_read = ring_send(KIND_READ, 6'd0, 1'b1, 43, '0);
      void'(ring_send(KIND_READ, 6'd7, 1'b1, 43, '0));
      ring_wait(id_read, result);
      if (result.lost || result.in_place || result.status != STATUS_OK)
        fail("ring read in the first ring cycle after the ring reset was not performed");
      read_profile(1);
      wait_cycles(200);
    end

    phase("short ring resets near the acknowledge of a meter write, requests on that meter throughout");
    ring_noise = 0;
    set_profile(2, token(0, 0, 255, 8));
    meter_blocked[45] = 1'b1;
    for (int trial = 0; trial < 30; trial++) begin
      if (trial == 10)
        phase("short ring resets between two ring edges, released up to two, then three, clk periods before the next one");
      while (meter_busy(45))
        @(cycle_done);
      set_meter(45, mtr_model::make_word(2, 0, int'(model.tick), -5000));

      // Queue requests that would conform four times after one write of 3000 tokens
      free_meter = 45;
      free_seen.delete();
      for (int i = 0; i < 64; i++) begin
        beat = empty_beat();
        beat_add(beat, i % 4, 45, 1000);
        script.push_back(beat);
      end
      id_write = ring_send(KIND_WRITE, 6'd0, 1'b1, 45, mtr_model::make_word(2, 0, int'(model.tick), 3000));
      while (!ring_node_busy)
        @(ring_event);

      if (trial < 10) begin
        // Pulse across a ring edge and release it before the next clk edge. The core side then sees the
        // reset end in the same cycle as the request fall, so it has no stale request to start again.
        repeat (1 + trial) @(posedge ring_clk);
        while (core_rise_after($realtime + RING_PERIOD_NS) < 0.25)
          @(posedge ring_clk);
        #(RING_PERIOD_NS - 1.0);
        ring_rst_n = 1'b0;
        #1.1;
        ring_rst_n = 1'b1;
      end else begin
        // Release 0.25 ns before a clk edge that lies up to two (then three) clk periods before the next
        // ring edge. The node drops the request only at that ring edge, so the core side must mask the
        // request level until the fall has crossed, or it starts the write again.
        lead = trial < 20 ? 2 : 3;
        repeat (1 + trial % 10) @(posedge ring_clk);
        forever begin
          gap = core_rise_after($realtime + RING_PERIOD_NS - lead * period_ns);
          if (gap > 0.15 && gap < period_ns - 0.15)
            break;
          @(posedge ring_clk);
        end
        #(RING_PERIOD_NS - lead * period_ns + gap - 1.25);
        ring_rst_n = 1'b0;
        #1.0;
        ring_rst_n = 1'b1;
      end
      id_read = ring_send(KIND_READ, 6'd0, 1'b1, 43, '0);
      ring_wait(id_write, result);
      ring_wait(id_read, result);
      if (result.lost || result.in_place || result.status != STATUS_OK)
        fail("ring read right after a short ring reset was not performed");

      // One write, wherever it fell, gives one run of at most four conforming requests
      while (script.size() > 0 || meter_busy(45))
        @(cycle_done);
      runs = 0;
      conforming = 0;
      foreach (free_seen[i]) begin
        if (free_seen[i] && (i == 0 || !free_seen[i - 1]))
          runs++;
        conforming += free_seen[i];
      end
      if (verbose)
        $display("trial %0d: %0d conforming requests in %0d runs", trial, conforming, runs);
      if (runs > 1 || conforming > 4)
        fail($sformatf("meter write applied more than once around a short ring reset in trial %0d: %0d conforming requests in %0d runs",
                       trial, conforming, runs));
      free_meter = -1;
    end
    set_meter(45, fresh_word(1, 0, 0));
    meter_blocked[45] = 1'b0;

    phase("short ring resets at 0.5 ns steps after the node took a profile read or a refused profile write");
    for (int step = 0; step < 24; step++) begin
      if (step % 2 == 0)
        id_read = ring_send(KIND_READ, 6'd0, 1'b0, step % PROFILES, '0);
      else
        id_read = ring_send(KIND_WRITE, 6'd0, 1'b0, 5, {39'b0, window(1, 0, 0, 0)});
      while (!ring_node_busy)
        @(ring_event);
      #(0.5 * (step / 2));
      ring_rst_n = 1'b0;
      #1.0;
      ring_rst_n = 1'b1;
      ring_wait(id_read, result);
      read_profile(step % PROFILES);
    end
  endtask

  task automatic test_backpressure();
    int hot [8];

    phase("profiles");
    set_profile(0, token(50, 0, 128, 5));
    set_profile(1, window(188, 4, 4, 0));
    for (int b = 0; b < 8; b++) begin
      hot[b] = b + 8 * (9 * b + 1);
      set_meter(hot[b], fresh_word(b % 2, 0, 0));
    end
    hdr_rate = 50;
    ring_noise = 10;
    length_mode = LENGTH_MIXED;

    phase("one hot bank: every port on bank 0, queue full and ready falling");
    hot_bank = 0;
    traffic_load = 100;
    traffic_mode = TRAFFIC_ONE_BANK;
    wait_cycles(1200);

    phase("every bank saturated in turn for 110 cycles, so its refresh is forced past a full queue");
    for (int b = 0; b < 8; b++) begin
      hot_bank = b;
      wait_cycles(110);
    end

    phase("one hot meter on port 0 every cycle, other ports on other banks");
    hot_bank_meter = hot[3];
    traffic_load = 100;
    traffic_mode = TRAFFIC_HOT_BANK;
    wait_cycles(1200);

    phase("eight hot meters on every port, responses lagging");
    hot_list.delete();
    for (int b = 0; b < 8; b++)
      hot_list.push_back(hot[b]);
    hot_share = 100;
    traffic_mode = TRAFFIC_HOT;
    wait_cycles(1200);

    phase("bursts into one bank behind long runs to the others");
    for (int round = 0; round < 40; round++) begin
      hot_bank = round % 8;
      traffic_load = 100;
      traffic_mode = TRAFFIC_ONE_BANK;
      wait_cycles(6);
      traffic_mode = TRAFFIC_UNIFORM;
      wait_cycles(30);
    end

    phase("one bank saturated for 24 ticks on 16 meters 8 addresses apart, refresh held back a whole tick");
    drain();
    set_profile(2, token(250, 2, 255, 15));
    set_profile(3, window(250, 4, 1, 0));
    hot_list.delete();
    for (int k = 0; k < 16; k++) begin
      hot_list.push_back(5 + 8 * (8 * k + 3));
      set_meter(hot_list[k], fresh_word(2 + k % 2, 0, 0));
    end
    hot_share = 100;
    traffic_load = 100;
    traffic_mode = TRAFFIC_HOT;
    wait_cycles(24 * TICK_CYCLES);

    phase("ring accesses to a hot bank during traffic");
    hot_bank = 2;
    traffic_mode = TRAFFIC_ONE_BANK;
    for (int i = 0; i < 6; i++)
      read_meter(2 + 8 * $urandom_range(127));
    read_profile(0);
  endtask

  task automatic test_collision();
    int hot [PROFILES];
    int partner [PROFILES];
    int far [PROFILES];
    beat_t beat;
    int meter;

    phase("sixteen profiles of their own rates and limits, token buckets on even numbers, windows on odd");
    for (int p = 0; p < PROFILES; p++) begin
      if (p % 2 == 0)
        set_profile(p, token(40 + 12 * p, 4, 16 + 3 * p, 10));
      else
        set_profile(p, window(64 + 11 * p, 8, 1 + p % 4, 0));
    end
    for (int p = 0; p < PROFILES; p++) begin
      hot[p] = p % 8 + 8 * (3 * p + 1);
      partner[p] = p % 8 + 8 * (3 * p + 2);
      far[p] = (p + 3) % 8 + 8 * (100 + p);
      set_meter(hot[p], fresh_word(p, 0, 0));
      set_meter(partner[p], fresh_word((p + 5) % PROFILES, 0, 0));
      set_meter(far[p], fresh_word((p + 9) % PROFILES, 0, 0));
    end
    hdr_rate = 30;

    for (int round = 0; round < 2; round++) begin
      length_mode = round == 0 ? LENGTH_MIXED : LENGTH_SMALL;
      phase($sformatf("one meter per profile hammered back to back, %s lengths", round == 0 ? "mixed" : "small"));
      for (int p = 0; p < PROFILES; p++) begin
        meter = hot[p];

        // Hammer on port 0 every beat
        for (int k = 0; k < 20; k++) begin
          beat = empty_beat();
          beat_add(beat, 0, meter, random_length() % 1600);
          script.push_back(beat);
        end

        // Hammer on all four ports every beat
        for (int k = 0; k < 12; k++) begin
          beat = empty_beat();
          for (int q = 0; q < 4; q++)
            beat_add(beat, q, meter, random_length() % 1600);
          script.push_back(beat);
        end

        // Share the bank with a second meter of another profile
        for (int k = 0; k < 12; k++) begin
          beat = empty_beat();
          beat_add(beat, 0, meter, random_length() % 1600);
          beat_add(beat, 1, meter, random_length() % 1600);
          beat_add(beat, 2, partner[p], random_length() % 1600);
          beat_add(beat, 3, k % 2 == 0 ? meter : partner[p], random_length() % 1600);
          script.push_back(beat);
        end

        // Hit it every second beat, then every third, with other banks between
        for (int k = 0; k < 24; k++) begin
          beat = empty_beat();
          if (k % 2 == 0)
            beat_add(beat, k % 4, meter, random_length() % 1600);
          else
            beat_add(beat, k % 4, far[p], random_length() % 1600);
          script.push_back(beat);
        end
        for (int k = 0; k < 30; k++) begin
          beat = empty_beat();
          if (k % 3 == 0) begin
            beat_add(beat, (k / 3) % 4, meter, random_length() % 1600);
            beat_add(beat, (k / 3 + 2) % 4, far[(p + 1) % PROFILES], random_length() % 1600);
          end else begin
            beat_add(beat, k % 4, far[(p + 1) % PROFILES], random_length() % 1600);
          end
          script.push_back(beat);
        end
        while (script.size() > 0)
          @(cycle_done);
      end
      drain();
    end

    phase("read back the hammered meters");
    for (int p = 0; p < PROFILES; p++)
      read_meter(hot[p]);
  endtask

  // Drop rst_n at once, wherever the clock edges are
  task automatic drop_core_reset();
    rst_n = 1'b0;
    note_core_reset();
    #0.01;
    if (req_ready !== 4'b0 || rsp_valid !== 4'b0 || hdr_out_valid !== 1'b0)
      fail("reqP_ready, rspP_valid or hdr_out_valid still high just after rst_n fell");
  endtask

  // Wait for the node to take a request, then return the time of the edge that took it
  task automatic wait_taken(int id, output realtime taken);
    while (!(ring_node_busy && ring_pending_id == id))
      @(ring_event);
    taken = ring_rise_time;
  endtask

  task automatic test_reset_cross();
    ring_result_t result;
    string kind_name [4] = '{"meter read", "meter write", "profile read", "profile write"};
    int outcome_ok [4];
    int outcome_reset [4];
    int outcome_lost [4];
    int performed [4];
    int late;
    int settled;
    int id;
    int meter;
    realtime taken;
    realtime fall;
    bit [63:0] marker;
    bit [63:0] old_word;
    bit [24:0] old_profile;
    bit [24:0] new_profile;

    phase("rst_n falls while a ring access waits for the core, 0.25 ns steps from the edge that took it");
    for (int kind = 0; kind < 4; kind++) begin
      outcome_ok[kind] = 0;
      outcome_reset[kind] = 0;
      late = 0;
      settled = 0;
      for (int step = 0; step < 400 && late < 8 && settled < 24; step++) begin
        meter = kind + 8 * (20 + step % 64);
        marker = mtr_model::make_word(1, 4000 + step, int'(model.tick), 7000 + step);
        set_profile(1, token(20 + step % 200, 2, 100 + step % 100, 6));
        if (kind == 0)
          set_meter(meter, marker);
        case (kind)
          0: id = ring_send(KIND_READ, 6'd0, 1'b1, meter, '0);
          1: id = ring_send(KIND_WRITE, 6'd0, 1'b1, meter, marker);
          2: id = ring_send(KIND_READ, 6'd0, 1'b0, 1, '0);
          default: id = ring_send(KIND_WRITE, 6'd0, 1'b0, 2, {39'b0, window(100 + step % 100, 4, 1 + step % 7, 0)});
        endcase
        wait_taken(id, taken);
        fall = taken + RING_PERIOD_NS / 2.0 + 0.1 + 0.25 * step;
        #(fall - $realtime);
        if (!ring_node_busy || ring_pending_id != id) begin
          // Stop once the answers keep arriving before the fall
          late++;
          ring_wait(id, result);
          continue;
        end
        late = 0;
        drop_core_reset();
        wait_cycles(2 + step % 3);
        release_core_reset();
        ring_wait(id, result);
        if (result.lost)
          fail($sformatf("%s lost when rst_n fell %0.2f ns after the take", kind_name[kind], fall - taken));
        if (result.status == STATUS_OK) begin
          outcome_ok[kind]++;
          settled++;
        end else begin
          outcome_reset[kind]++;
          settled = 0;
        end
        if (verbose)
          $display("%s, rst_n fell %0.2f ns after the take: status %0d", kind_name[kind], fall - taken, result.status);
        while (!core_ready)
          @(cycle_done);
      end
      $display("%s: %0d completed ok, %0d with core in reset", kind_name[kind], outcome_ok[kind], outcome_reset[kind]);
      if (outcome_reset[kind] == 0 || outcome_ok[kind] == 0)
        fail($sformatf("the sweep of the %s did not cross from core in reset to ok", kind_name[kind]));
    end

    phase("rst_n pulses from 2.1 ns before to 1.4 ns after the take of a ring access, every ring slot filled until the reset is over");
    for (int step = 0; step < 8; step++) begin
      meter = step % 2 + 8 * (100 + step);
      read_profile(1);

      // Send at a falling ring edge, so the node sees the request 7.5 ns later
      @(ring_event);
      ring_noise = 100;
      case (step % 4)
        0: id = ring_send(KIND_READ, 6'd0, 1'b1, meter, '0);
        1: id = ring_send(KIND_WRITE, 6'd0, 1'b1, meter, mtr_model::make_word(1, step, 0, 100 * step));
        2: id = ring_send(KIND_READ, 6'd0, 1'b0, 1, '0);
        default: id = ring_send(KIND_WRITE, 6'd0, 1'b0, 2, {39'b0, window(100, 4, 3, 0)});
      endcase
      fall = $realtime + 1.5 * RING_PERIOD_NS - 2.1 + 0.5 * step;
      #(fall - $realtime);
      drop_core_reset();
      wait_cycles(3);
      release_core_reset();

      // Open the slots only after the node has seen the reset end
      repeat (12) @(ring_event);
      ring_noise = 0;
      ring_wait(id, result);
      if (result.lost || result.status != STATUS_CORE_RESET)
        fail($sformatf("%s with rst_n falling %0.1f ns from the take and no free slot before the reset ended: lost %0d, status %0d",
                       kind_name[step % 4], 0.5 * step - 2.1, result.lost, result.status));
      while (!core_ready)
        @(cycle_done);
    end

    phase("rst_n pulses of 0.3 ns from 3 ns before to 3 ns after the take of a write, the ring empty or full, each write read back after the clear");
    for (int step = 0; step < 96; step++) begin
      meter = 8 * (110 + step % 16) + step % 8;
      read_profile(1);

      // Send at a falling ring edge, so the node sees the request 7.5 ns later
      @(ring_event);
      ring_noise = step % 2 == 0 ? 0 : 100;
      if (step % 4 < 2)
        id = ring_send(KIND_WRITE, 6'd0, 1'b1, meter, mtr_model::make_word(1, step, 0, 100 + step));
      else
        id = ring_send(KIND_WRITE, 6'd0, 1'b0, 2, {39'b0, window(100 + step, 4, 3, 0)});
      fall = $realtime + 1.5 * RING_PERIOD_NS - 3.0 + 0.25 * (step / 4);
      #(fall - $realtime);
      drop_core_reset();
      #0.3;
      rst_n = 1'b1;
      release_cycles = 0;

      // Open the slots only after the node has seen the reset end
      repeat (12) @(ring_event);
      ring_noise = 0;
      ring_wait(id, result);
      if (result.lost)
        fail($sformatf("%s lost at a 0.3 ns rst_n pulse %0.2f ns from the take", kind_name[1 + 2 * (step % 4 / 2)],
                       0.25 * (step / 4) - 3.0));
      while (!core_ready)
        @(cycle_done);

      // Check that the reset left the word and the profile at 0, whatever the answer
      if (step % 4 < 2)
        read_meter(meter);
      else
        read_profile(2);
    end

    phase("ring_rst_n falls while the core side performs an access, 0.25 ns steps, traffic running");
    set_profile(0, token(150, 0, 250, 4));
    set_profile(1, token(200, 4, 250, 6));
    set_profile(2, window(188, 4, 4, 0));
    set_profile(15, token(7, 1, 9, 2));
    for (int i = 0; i < 4; i++) begin
      meter_blocked[900 + i] = 1'b1;
      set_meter(900 + i, fresh_word(1 + i % 2, 0, 0));
    end
    for (int i = 0; i < 16; i++)
      set_meter(5 + 64 * i, fresh_word(1 + i % 2, 0, 0));
    hdr_rate = 30;
    length_mode = LENGTH_MIXED;
    traffic_load = 50;
    traffic_mode = TRAFFIC_UNIFORM;
    for (int kind = 0; kind < 4; kind++) begin
      outcome_lost[kind] = 0;
      performed[kind] = 0;
      outcome_ok[kind] = 0;
      outcome_reset[kind] = 0;
      late = 0;
      for (int step = 0; step < 400 && late < 8; step++) begin
        new_profile = token(7 + step % 100, 1, 9 + step % 50, 2);
        case (kind)
          0: id = ring_send(KIND_READ, 6'd0, 1'b1, 900, '0);
          1: begin
            // Either word may be left, so the read-back decides
            old_word = model.word[901];
            either_valid = 1'b1;
            either_space = 1'b1;
            either_index = 901;
            either_data = old_word;
            id = ring_send(KIND_WRITE, 6'd0, 1'b1, 901,
                           mtr_model::make_word(old_word[63:60] == 1 ? 2 : 1, step, int'(model.tick), 100 * step));
          end
          2: id = ring_send(KIND_READ, 6'd0, 1'b0, 15, '0);
          default: begin
            old_profile = model.profile[15];
            either_valid = 1'b1;
            either_space = 1'b0;
            either_index = 15;
            either_data = {39'b0, new_profile};
            id = ring_send(KIND_WRITE, 6'd0, 1'b0, 15, {39'b0, new_profile});
          end
        endcase
        wait_taken(id, taken);
        fall = taken + RING_PERIOD_NS / 2.0 + 0.1 + 0.25 * step;
        #(fall - $realtime);
        if (!ring_node_busy || ring_pending_id != id) begin
          late++;
          ring_wait(id, result);
        end else begin
          late = 0;
          ring_rst_n = 1'b0;
          #0.01;
          if (ring_out_valid !== 1'b0)
            fail("ring_out_valid still high just after ring_rst_n fell");
          #(step % 2 == 0 ? 0.8 : 7.3);
          ring_rst_n = 1'b1;
          ring_wait(id, result);
        end
        if (result.lost)
          outcome_lost[kind]++;
        else if (result.status == STATUS_OK)
          outcome_ok[kind]++;
        else
          fail($sformatf("%s answered with status %0d around a ring reset", kind_name[kind], result.status));

        // Check that the next request gets its own result, then learn what the write left
        while (ring_release_edges < 3)
          @(ring_event);
        read_meter(902 + step % 2);
        if (kind == 1) begin
          either_seen = 1'b0;
          read_meter(901);
          if (either_seen)
            model.word[901] = old_word;
          else
            performed[kind]++;
        end else if (kind == 3) begin
          // The model may have placed the write in a ready-low gap before the node lost it
          model.profile[15] = old_profile;
          either_seen = 1'b0;
          read_profile(15);
          if (either_seen) begin
            model.profile[15] = new_profile;
            performed[kind]++;
          end
        end
        either_valid = 1'b0;
      end
      $display("%s: %0d lost in a ring reset, %0d completed before it", kind_name[kind], outcome_lost[kind],
               outcome_ok[kind]);
      if (kind % 2 == 1)
        $display("%s: %0d of %0d performed, as the read-back shows", kind_name[kind], performed[kind],
                 outcome_lost[kind] + outcome_ok[kind]);
      if (outcome_lost[kind] == 0)
        fail($sformatf("no %s was lost in a ring reset", kind_name[kind]));
    end

    phase("ring and meters after the ring resets");
    for (int i = 0; i < 4; i++)
      meter_blocked[900 + i] = 1'b0;
    read_profile(1);
    read_profile(15);
    for (int i = 0; i < 4; i++)
      read_meter(900 + i);
    wait_cycles(300);
  endtask

  task automatic test_profile_drain();
    int meter_a;
    int meter_b;
    int filler [16];
    int backlog [8];
    int id;
    int between;
    int queued;
    bit [24:0] old_value;
    bit [24:0] new_value;
    beat_t beat;
    ring_result_t result;

    phase("profile 5 on a bank-0 and a bank-1 meter, bank 1 kept full by filler meters, rewritten as a window of limit 0");
    meter_a = 8 * 20;
    meter_b = 1 + 8 * 21;
    old_value = token(0, 0, 250, 8);
    new_value = window(0, 0, 1, 0);
    set_profile(1, token(200, 4, 250, 8));
    for (int k = 0; k < 16; k++) begin
      filler[k] = 1 + 8 * (40 + k);
      set_meter(filler[k], fresh_word(1, 0, 0));
    end
    hdr_rate = 30;
    watch_meter[meter_a] = 1'b1;

    between = 0;
    for (int round = 0; round < 12; round++) begin
      phase($sformatf("profile 5 write sent %0d cycles after six filler beats and the pair were offered", 10 + round));
      drain();
      set_profile(5, old_value);
      set_meter(meter_a, mtr_model::make_word(5, 0, int'(model.tick), 60000));
      set_meter(meter_b, mtr_model::make_word(5, 0, int'(model.tick), 60000));

      // Keep bank 1 full, send the write, and place one beat to each meter among the filler beats with the
      // bank-1 meter last in its bank
      for (int k = 0; k < 6; k++) begin
        beat = empty_beat();
        for (int q = 0; q < 4; q++)
          beat_add(beat, q, filler[(4 * k + q) % 16], $urandom_range(1500, 64));
        script.push_back(beat);
      end
      beat = empty_beat();
      beat_add(beat, 0, filler[round % 16], $urandom_range(1500, 64));
      beat_add(beat, 1, filler[(round + 7) % 16], $urandom_range(1500, 64));
      beat_add(beat, 2, meter_a, $urandom_range(1500, 64));
      beat_add(beat, 3, meter_b, $urandom_range(1500, 64));
      script.push_back(beat);
      watch_conform.delete();
      watch_edges.delete();
      wait_cycles(10 + round);
      id = ring_send(KIND_WRITE, 6'd0, 1'b0, 5, {39'b0, new_value});

      // Keep both meters busy every beat
      for (int k = 0; k < 40; k++) begin
        beat = empty_beat();
        beat_add(beat, 0, meter_a, $urandom_range(1500, 64));
        beat_add(beat, 1, meter_b, $urandom_range(1500, 64));
        beat_add(beat, 2, filler[k % 16], $urandom_range(1500, 64));
        beat_add(beat, 3, filler[(k + 5) % 16], $urandom_range(1500, 64));
        script.push_back(beat);
      end
      ring_wait(id, result);
      if (result.lost || result.in_place || result.status != STATUS_OK)
        fail("profile 5 write not performed");
      while (script.size() > 0)
        @(cycle_done);
      drain();
      if (watch_edges.size() > 0 && watch_edges[0] < profile_applied_edge && watch_edges[0] + 6 >= profile_applied_edge)
        between++;
      if (verbose)
        $display("round %0d: pair accepted at edge %0d, write taken at edge %0d and placed at edge %0d", round,
                 watch_edges.size() > 0 ? watch_edges[0] : -1, profile_take_edge, profile_applied_edge);
    end
    $display("%0d of 12 rounds accepted the pair at most 6 cycles before reqP_ready fell for the write", between);
    if (between == 0)
      fail("no round accepted the pair just before reqP_ready fell for the write");
    watch_meter[meter_a] = 1'b0;
    read_meter(meter_a);
    read_meter(meter_b);

    // Requests still queued in the saturated bank conform only if the write waits for that bank's queue
    old_value = token(200, 10, 255, 14);
    for (int bank = 0; bank < 8; bank++) begin
      phase($sformatf("profile 5 on eight bank-%0d meters, the bank saturated from four ports while the write arrives", bank));
      drain();
      set_profile(5, old_value);
      for (int k = 0; k < 8; k++) begin
        backlog[k] = bank + 8 * (64 + 8 * k);
        set_meter(backlog[k], mtr_model::make_word(5, 0, int'(model.tick), 255 << 14));
      end

      // Saturate the bank, then send the write while its queue and the beat buffer are full
      for (int k = 0; k < 40; k++) begin
        beat = empty_beat();
        for (int q = 0; q < 4; q++)
          beat_add(beat, q, backlog[(4 * k + q) % 8], $urandom_range(1500, 64));
        script.push_back(beat);
      end
      wait_cycles(40);
      id = ring_send(KIND_WRITE, 6'd0, 1'b0, 5, {39'b0, new_value});
      while (!(ring_node_busy && ring_pending_id == id && profile_write_applied))
        @(cycle_done);
      queued = 0;
      for (int k = 0; k < 8; k++)
        queued += outstanding_meter[backlog[k]];
      if (verbose)
        $display("bank %0d: %0d requests outstanding when reqP_ready fell for the write", bank, queued);
      if (queued < 8)
        fail($sformatf("only %0d requests on bank %0d outstanding when reqP_ready fell for the write", queued, bank));
      ring_wait(id, result);
      if (result.lost || result.in_place || result.status != STATUS_OK)
        fail("profile 5 write not performed");
      while (script.size() > 0)
        @(cycle_done);
    end
    drain();
    read_meter(backlog[0]);
  endtask

  task automatic wait_tick(int unsigned target);
    while (model.tick < target || tick_position() < 1)
      @(cycle_done);
  endtask

  task automatic test_window_rules();
    int mode_meters [4] = '{1016, 1017, 1018, 1019};
    int written [4] = '{1020, 1021, 1022, 1023};
    bit expected_bits [$];
    int idle_meters [24];
    int profile_number;
    int unsigned restart;
    beat_t beat;

    phase("token words overdrawn to -12,000 at tick 0 after a core reset (profile 0, burst 0)");
    assert_core_reset();
    wait_cycles(4);
    first_beat_edge = -1;
    release_core_reset();
    beat = empty_beat();
    for (int q = 0; q < 4; q++)
      beat_add(beat, q, mode_meters[q], 12000);
    script.push_back(beat);
    while (!core_ready)
      @(cycle_done);
    wait_cycles(2);
    if (first_beat_edge != 0)
      fail($sformatf("overdrawing beat accepted at edge %0d, not in tick 0", first_beat_edge));
    for (int q = 0; q < 4; q++)
      watch_meter[mode_meters[q]] = 1'b1;
    for (int q = 0; q < 4; q++)
      watch_meter[written[q]] = 1'b1;
    watch_conform.delete();

    phase("profile 0 rewritten as a window of limit 102,400; counts read limited to 0 to 1,048,575");
    set_profile(0, window(200, 9, 16, 0));
    if (model.window_number[0] != 0)
      fail("window number of profile 0 not 0 after its first window write");

    // Stamp equal to the window number
    beat = empty_beat();
    beat_add(beat, 0, mode_meters[0], 16383);
    beat_add(beat, 1, mode_meters[0], 16383);
    beat_add(beat, 2, mode_meters[3], 8080);
    script.push_back(beat);
    drain();
    expected_bits = '{1, 1, 1};

    // Stamp one window behind, early in the window
    while (model.window_number[0] != 1)
      @(cycle_done);
    wait_tick_position(2);
    beat = empty_beat();
    beat_add(beat, 0, mode_meters[1], 16383);
    beat_add(beat, 1, mode_meters[1], 16383);
    script.push_back(beat);
    drain();
    expected_bits.push_back(1);
    expected_bits.push_back(1);

    // Two windows behind
    while (model.window_number[0] != 2)
      @(cycle_done);
    wait_tick_position(2);
    beat = empty_beat();
    beat_add(beat, 0, mode_meters[2], 16383);
    script.push_back(beat);
    drain();
    expected_bits.push_back(1);

    phase("ring writes of counts out of range under the window profile");
    set_meter(written[0], mtr_model::make_word(0, 0, model.window_number[0], -12000));
    set_meter(written[1], mtr_model::make_word(0, 0, model.window_number[0], 'h10_0010));
    set_meter(written[2], mtr_model::make_word(0, 9000, int'(model.window_number[0]) - 1, -1));
    set_meter(written[3], mtr_model::make_word(0, 0, model.window_number[0], -8388608));
    beat = empty_beat();
    for (int q = 0; q < 4; q++)
      beat_add(beat, q, written[q], 2000);
    script.push_back(beat);
    drain();
    expected_bits.push_back(1);
    expected_bits.push_back(0);
    expected_bits.push_back(1);
    expected_bits.push_back(1);
    if (watch_conform != expected_bits)
      fail($sformatf("model conform bits %p differ from the count limit's outcome %p", watch_conform, expected_bits));
    for (int q = 0; q < 4; q++) begin
      watch_meter[mode_meters[q]] = 1'b0;
      watch_meter[written[q]] = 1'b0;
      read_meter(mode_meters[q]);
      read_meter(written[q]);
    end

    for (int round = 0; round < 2; round++) begin
      phase($sformatf("window of 40 ticks and limit 4,000 after idle windows, meters spread over the refresh pass (%0d)", round));
      profile_number = 3 + round;

      // Restart a window clock that has already run for a while
      set_profile(profile_number, window(250, 4, 40, 0));
      repeat (13 + 9 * round) begin
        wait_tick_position(10);
        wait_tick_position(5);
      end
      set_profile(profile_number, window(250, 4, 40, 0));
      restart = model.tick - model.window_phase[profile_number];
      for (int k = 0; k < 24; k++) begin
        idle_meters[k] = k % 8 + 8 * ((5 * k + 2 * round) % 128);
        set_meter(idle_meters[k], mtr_model::make_word(profile_number, 0, model.window_number[profile_number], 0));
        watch_meter[idle_meters[k]] = 1'b1;
      end
      watch_conform.delete();
      expected_bits.delete();

      // 8,000 bytes at tick 90 into the window that began at 80
      wait_tick(restart + 90);
      for (int k = 0; k < 6; k++) begin
        beat = empty_beat();
        for (int q = 0; q < 4; q++)
          beat_add(beat, q, idle_meters[4 * k + q], 8000);
        script.push_back(beat);
        for (int q = 0; q < 4; q++)
          expected_bits.push_back(1);
      end
      drain();

      // At tick 145 the estimate is 3,000, so 1,000 bytes conform and one more byte does not
      wait_tick(restart + 145);
      for (int k = 0; k < 12; k++) begin
        beat = empty_beat();
        beat_add(beat, 0, idle_meters[2 * k], 1000);
        beat_add(beat, 1, idle_meters[2 * k], 1);
        beat_add(beat, 2, idle_meters[2 * k + 1], 1000);
        beat_add(beat, 3, idle_meters[2 * k + 1], 1);
        script.push_back(beat);
        repeat (2) begin
          expected_bits.push_back(1);
          expected_bits.push_back(0);
        end
      end
      drain();
      if (watch_conform != expected_bits)
        fail($sformatf("model conform bits %p differ from the window example %p", watch_conform, expected_bits));
      for (int k = 0; k < 24; k++)
        watch_meter[idle_meters[k]] = 1'b0;
      for (int k = 0; k < 24; k += 5)
        read_meter(idle_meters[k]);
    end
  endtask

  // The run passes 65,536 ticks, over 4.2 million cycles. Run it with the time unit read as 1 ps, which keeps
  // the ratio of the clocks and ends it inside the watchdog.
  task automatic test_window_wrap();
    int pair [2][4];
    int limit [2][2];
    int quiet [8];
    int reads [$];
    bit [15:0] at [2];
    bit [15:0] last_number;
    bit [15:0] step;
    int unsigned windows;
    bit armed [2];
    bit fired [2];
    int crossings [2];
    bit running;
    beat_t beat;

    if (period_ns * 70000.0 * TICK_CYCLES > 400us)
      fail("70,000 ticks would outlast the watchdog, so the time unit must be read as 1 ps");

    // Start the window clock at tick 2,048, so that window numbers cross their boundaries halfway between
    // those of the tick
    phase("profile 2 a token bucket of 100 a tick and burst 4,000, then at tick 2,048 profile 1 a window of one tick and limit 1,000");
    set_profile(2, token(100, 0, 125, 5));
    wait_tick(2048);
    set_profile(1, window(250, 2, 1, 0));

    // Meter pairs by kind, token bucket first: a near pair hit 6 cycles apart across a boundary, so the
    // second hit is forwarded from the history, and a far pair hit a tick apart, so it reads the SRAM
    limit = '{'{4050, 4150}, '{999, 1000}};
    for (int m = 0; m < 4; m++) begin
      pair[0][m] = m + 8 * (32 + m);
      pair[1][m] = 4 + m + 8 * (36 + m);
      set_meter(pair[0][m], fresh_word(2, 0, 0));
      set_meter(pair[1][m], fresh_word(1, 0, 0));
    end
    hot_list.delete();
    for (int b = 0; b < 8; b++) begin
      hot_list.push_back(b + 8 * (50 + b));
      quiet[b] = b + 8 * (90 + b);
      set_meter(hot_list[b], fresh_word(1 + b % 2, 0, 0));
      set_meter(quiet[b], fresh_word(1 + b % 2, 0, 0));
    end

    phase("light traffic on eight meters, and meter pairs near their limits across every 4,096th tick and window");
    hdr_rate = 10;
    length_mode = LENGTH_SMALL;
    hot_share = 100;
    traffic_load = 2;
    traffic_mode = TRAFFIC_HOT;
    armed = '{1'b0, 1'b0};
    crossings = '{0, 0};
    windows = 0;
    last_number = model.window_number[1];
    running = 1'b1;

    fork
      // Hit the pairs early and late in each tick
      begin
        while (windows < 65536 + 256) begin
          wait_tick_position(2);
          at[0] = model.tick[15:0];
          at[1] = model.window_number[1];
          step = at[1] - last_number;
          windows += 32'(step);
          last_number = at[1];

          // Both pairs in the first tick or window after a boundary, the far pair in the last one before it
          for (int kind = 0; kind < 2; kind++) begin
            beat = empty_beat();
            fired[kind] = armed[kind] && at[kind] % 4096 == 0;
            if (fired[kind]) begin
              for (int m = 0; m < 4; m++)
                beat_add(beat, m, pair[kind][m], 10);
              armed[kind] = 1'b0;
            end
            if (at[kind] % 4096 == 4095) begin
              beat_add(beat, 2, pair[kind][2], limit[kind][0]);
              beat_add(beat, 3, pair[kind][3], limit[kind][1]);
            end
            if (beat.valid != 0)
              script.push_back(beat);
          end

          // Check that the pairs landed on both sides, then read them back
          wait_tick_position(TICK_CYCLES - 4);
          for (int kind = 0; kind < 2; kind++) begin
            if (!fired[kind])
              continue;
            for (int m = 0; m < 4; m++) begin
              if (kind == 0 && signed'(model.word[pair[0][m]][23:0]) != (m % 2 == 0 ? 40 : -50))
                fail($sformatf("meter %0d missed tick %0d: %h", pair[0][m], at[0], model.word[pair[0][m]]));
              if (kind == 1 && model.word[pair[1][m]][59:0] != (m % 2 == 0 ? {20'd999, at[1], 24'd10}
                                                                          : {20'd1000, at[1], 24'd0}))
                fail($sformatf("meter %0d missed window %0d: %h", pair[1][m], at[1], model.word[pair[1][m]]));
              reads.push_back(pair[kind][m]);
            end
            crossings[kind]++;
          end

          // The near pair at the end of the last tick or window before a boundary
          for (int kind = 0; kind < 2; kind++) begin
            if (at[kind] % 4096 != 4095)
              continue;
            if (kind == 0)
              phase($sformatf("tick %0d to %0d: meters %0d, %0d, %0d and %0d drained to -50 and -150", at[0],
                              16'(at[0] + 1), pair[0][0], pair[0][1], pair[0][2], pair[0][3]));
            else
              phase($sformatf("window %0d to %0d of profile 1: meters %0d, %0d, %0d and %0d filled to 999 and 1,000",
                              at[1], 16'(at[1] + 1), pair[1][0], pair[1][1], pair[1][2], pair[1][3]));
            beat = empty_beat();
            beat_add(beat, 0, pair[kind][0], limit[kind][0]);
            beat_add(beat, 1, pair[kind][1], limit[kind][1]);
            script.push_back(beat);
            armed[kind] = 1'b1;
          end
        end
        running = 1'b0;
      end

      // Read back over the ring while the traffic goes on
      begin
        while (running || reads.size() > 0) begin
          if (reads.size() > 0)
            read_meter(reads.pop_front());
          else
            @(cycle_done);
        end
      end
    join

    phase("drain, then read back the quiet meters, which only the refresh wrote since the wrap");
    drain();
    for (int b = 0; b < 8; b++)
      check_refreshed(quiet[b]);
    for (int b = 0; b < 8; b++)
      read_meter(hot_list[b]);
    read_profile(1);
    read_profile(2);
    $display("window wrap: %0d tick and %0d window boundaries crossed near the limits, up to tick %0d and %0d windows",
             crossings[0], crossings[1], model.tick, windows);
    if (crossings[0] != 16 || crossings[1] != 16)
      fail($sformatf("%0d tick and %0d window boundaries crossed, not 16 of each", crossings[0], crossings[1]));
  endtask

  // Views of the other domain's reset, which may change only at the receiving clock's rising edge
`ifdef MTR_RTL_PROBES
  longint core_reset_view_changes = 0;
  longint ring_reset_view_changes = 0;

  always @(dut.u_ring_node.core_reset) begin
    if (ring_started && $realtime != ring_rise_time)
      fail($sformatf("u_ring_node.core_reset changed to %b %0.3f ns after the last ring_clk edge",
                     dut.u_ring_node.core_reset, $realtime - ring_rise_time));
    core_reset_view_changes++;
  end

  always @(dut.u_ring_access.ring_reset) begin
    if (clk_started && $realtime != last_clk_rise)
      fail($sformatf("u_ring_access.ring_reset changed to %b %0.3f ns after the last clk edge",
                     dut.u_ring_access.ring_reset, $realtime - last_clk_rise));
    ring_reset_view_changes++;
  end

  function automatic void report_probes(bit at_end);
    if (at_end)
      $display("reset views: the ring node's core reset changed %0d times and the core side's ring reset %0d times, each at its own clock edge",
               core_reset_view_changes, ring_reset_view_changes);
    else
      $display("reset view assertions on u_ring_node.core_reset and u_ring_access.ring_reset are on");
  endfunction

  // Pipe clock gates, which may pass an edge only while their bank's pipe has work or scan_en is high
  longint gate_idle_edges [BANKS];
  longint gate_work_pulses [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_gate_probe
    logic work;
    logic test;

    initial begin
      gate_idle_edges[b] = 0;
      gate_work_pulses[b] = 0;
    end

    // Take the bank's state ahead of the edge, then the gated clock a quarter period later
    always @(posedge clk) begin
      work = dut.g_bank[b].u_bank.rst || !dut.g_bank[b].u_bank.clear_done || dut.g_bank[b].u_bank.queue_count != 0
             || dut.g_bank[b].u_bank.refresh_pending || dut.g_bank[b].u_bank.ring_request
             || dut.g_bank[b].u_bank.ring_finish || dut.g_bank[b].u_bank.b1_valid || dut.g_bank[b].u_bank.update_busy;
      test = scan_en;
      #(period_ns / 4.0);
      if (work === 1'b0 && test === 1'b0) begin
        gate_idle_edges[b]++;
        if (dut.g_bank[b].u_bank.pipe_clk !== 1'b0)
          fail($sformatf("bank %0d: pipe clock pulsed while its pipe was idle and scan_en low", b));
      end else if (work === 1'b1) begin
        if (dut.g_bank[b].u_bank.pipe_clk !== 1'b1)
          fail($sformatf("bank %0d: pipe clock stayed low while its pipe had work", b));
        gate_work_pulses[b]++;
      end
    end
  end

  final
    for (int b = 0; b < BANKS; b++)
      $display("clock gate: bank %0d: %0d idle edges without a pulse, %0d pulses with work", b, gate_idle_edges[b],
               gate_work_pulses[b]);
`else
  function automatic void report_probes(bit at_end);
    $display("note: reset view assertions on u_ring_node.core_reset and u_ring_access.ring_reset skipped, because they need the RTL hierarchy (define MTR_RTL_PROBES)");
  endfunction
`endif

  // Main sequence
  initial begin
    int seed;
    bench_done = 1'b0;
    clk_started = 1'b0;
    ring_started = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    req_valid = '0;
    req_index = '0;
    req_length = '0;
    req_seq = '0;
    hdr_in_valid = 1'b0;
    hdr_in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;

    model = new();
    core_ready = 1'b0;
    core_edge = 0;
    release_cycles = 0;
    core_up_time = 0;
    core_down_time = 0;
    core_resets = 0;
    foreach (outstanding_meter[i]) begin
      outstanding_meter[i] = 0;
      meter_blocked[i] = 1'b0;
    end
    offer = empty_beat();
    accepted_total = 0;
    responses_total = 0;
    conform_total = 0;
    progress_edge = 0;
    max_latency = 0;
    max_in_flight = 0;
    ready_low_cycles = 0;
    ready_falls = 0;
    ready_last = 1'b0;
    first_beat_edge = -1;
    free_meter = -1;
    last_clk_rise = 0;
    traffic_mode = TRAFFIC_IDLE;
    traffic_load = 0;
    length_mode = LENGTH_MIXED;
    hot_share = 0;
    hot_bank = 0;
    hot_bank_meter = 0;
    hdr_rate = 20;
    hdr_quiet = 4;
    hdr_pattern = 0;
    hdr_stage_valid = '{1'b0, 1'b0};
    hdr_stage_known = '{1'b0, 1'b0};
    hdr_stage_data = '{'0, '0};
    headers_checked = 0;
    ring_next_id = 0;
    ring_noise = 0;
    last_driven_valid = 1'b0;
    last_driven_id = -1;
    last_driven = '0;
    ring_release_edges = 0;
    ring_edge_in_reset = 1'b1;
    ring_reset_pulse = 1'b0;
    ring_edge_view = VIEW_DOWN;
    ring_edges = 0;
    ring_node_busy = 1'b0;
    ring_pending = '0;
    ring_pending_id = -1;
    ring_pending_status = '0;
    ring_pending_data = '0;
    ring_pending_core_reset = 1'b0;
    ring_pending_reset_only = 1'b0;
    ring_edge_core_down = 1'b1;
    ring_rise_time = 0;
    either_valid = 1'b0;
    either_space = 1'b0;
    either_index = -1;
    either_data = '0;
    either_seen = 1'b0;
    profile_hold = -1;
    profile_hold_until = 0;
    profile_take_edge = 0;
    profile_applied_edge = 0;
    foreach (watch_meter[i])
      watch_meter[i] = 1'b0;
    ring_busy_since = 0;
    profile_write_waiting = 1'b0;
    profile_write_applied = 1'b0;
    profile_freeze_open = 1'b0;
    profile_unknown_tick = -1;
    ring_passed = 0;
    ring_accesses = 0;
    ring_in_place = 0;

    seed = 1;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    report_probes(1'b0);

    start_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "hot": test_hot();
      "refresh": test_refresh();
      "ranges": test_ranges();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "backpressure": test_backpressure();
      "collision": test_collision();
      "reset_cross": test_reset_cross();
      "profile_drain": test_profile_drain();
      "window_rules": test_window_rules();
      "window_wrap": test_window_wrap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_pass();
  end

  // Watchdog
  initial begin
    #400us;
    fail("watchdog: the run did not finish in 400 us of simulated time");
  end

endmodule
