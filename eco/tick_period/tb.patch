--- a/tb/mtr_model.sv
+++ b/tb/mtr_model.sv
@@ -9,6 +9,9 @@
   localparam int WINDOW_TICKS_MAX = 32768;
   localparam int WINDOW_COUNT_MAX = 1048575;
   localparam int JOURNAL_DEPTH = 512;
+  localparam int PERIOD_INDEX = 16;
+  localparam int PERIOD_RESET = 64;
+  localparam int PERIOD_MIN = 64;
 
   // One applied request, kept for ring reads that race with traffic
   typedef struct {
@@ -26,6 +29,10 @@
     int unsigned window_phase [PROFILES];
     int unsigned tick;
     journal_entry_t journal [$];
+    bit [7:0] tick_period;
+    int unsigned period_first;
+    int unsigned length_from [$];
+    int length_cycles [$];
 
     function new();
       clear();
@@ -42,6 +49,10 @@
       end
       tick = 0;
       journal.delete();
+      tick_period = PERIOD_RESET;
+      period_first = 0;
+      length_from = '{0};
+      length_cycles = '{PERIOD_RESET};
     endfunction
 
     // Profile fields
@@ -100,6 +111,37 @@
       return int'((64'(window_phase[profile_number]) * 8) / second_value(profile[profile_number]));
     endfunction
 
+    // Tick period register
+    static function bit period_valid(bit [63:0] data);
+      return data[63:8] == 0 && data[7:0] >= PERIOD_MIN;
+    endfunction
+
+    // Length in cycles of a tick, from the period writes performed before it started
+    function int tick_cycles(int unsigned at_tick);
+      int cycles;
+      cycles = PERIOD_RESET;
+      foreach (length_from[i])
+        if (length_from[i] <= at_tick)
+          cycles = length_cycles[i];
+      return cycles;
+    endfunction
+
+    // Period write performed in the tick before first_tick
+    function void set_period(bit [7:0] value, int unsigned first_tick);
+      while (length_from.size() > 1 && length_from[length_from.size() - 1] >= first_tick) begin
+        void'(length_from.pop_back());
+        void'(length_cycles.pop_back());
+      end
+      while (length_from.size() > 1 && length_from[1] <= tick) begin
+        void'(length_from.pop_front());
+        void'(length_cycles.pop_front());
+      end
+      length_from.push_back(first_tick);
+      length_cycles.push_back(int'(value));
+      tick_period = value;
+      period_first = first_tick;
+    endfunction
+
     // Run the window clocks up to a tick
     function void advance(int unsigned to_tick);
       while (tick < to_tick) begin
@@ -208,6 +250,8 @@
     static function bit [1:0] write_status(bit space, int index, bit [63:0] data);
       if (space)
         return STATUS_OK;
+      if (index == PERIOD_INDEX)
+        return period_valid(data) ? STATUS_OK : STATUS_BAD;
       if (index >= PROFILES || !profile_valid(data[24:0]))
         return STATUS_BAD;
       return STATUS_OK;
@@ -245,6 +289,11 @@
     // Ring read of a profile, returns the status
     function bit [1:0] ring_read_profile(int index, output bit [63:0] data);
       data = '0;
+      if (index == PERIOD_INDEX) begin
+        data[7:0] = tick_period;
+        data[31:16] = period_first[15:0];
+        return STATUS_OK;
+      end
       if (index >= PROFILES)
         return STATUS_BAD;
       data[24:0] = profile[index];
--- a/tb/mtr_tb.sv
+++ b/tb/mtr_tb.sv
@@ -21,6 +21,8 @@
 
   localparam real RING_PERIOD_NS = 5.0;
   localparam int TICK_CYCLES = 64;
+  localparam int SENSOR_RATE = 100;
+  localparam int SENSOR_WORD = 121;
 
   // Requests on a profile being written are held back from the first reqP_ready-low cycle after the node
   // takes the write until this many cycles after the take. The ports do not show which gap holds the write,
@@ -32,6 +34,7 @@
     bit conform;
     bit free;
     longint accept_edge;
+    int unsigned tick;
     int index;
   } expected_t;
 
@@ -239,6 +242,18 @@
   longint ring_passed;
   longint ring_accesses;
   longint ring_in_place;
+  int unsigned tick_now;
+  longint tick_start_edge;
+  int tick_length;
+  longint tick_starts [$];
+  bit sensing;
+  int sensor [8];
+  int unsigned period_take_tick;
+  bit period_unknown;
+  bit [7:0] period_lost_value;
+  int unsigned period_lost_tick;
+  int period_resyncs;
+  bit period_intake_check;
 
   // Failure and progress reports
   function automatic void fail(string message);
@@ -256,11 +271,56 @@
   endfunction
 
   function automatic int current_tick();
-    return int'(core_edge / TICK_CYCLES);
+    return int'(tick_now);
   endfunction
 
   function automatic int tick_position();
-    return int'(core_edge % TICK_CYCLES);
+    return int'(core_edge - tick_start_edge);
+  endfunction
+
+  // Tick boundaries, from the tick lengths that the model holds
+  function automatic void start_ticks();
+    tick_now = 0;
+    tick_start_edge = 0;
+    tick_length = model.tick_cycles(0);
+    tick_starts = '{0};
+  endfunction
+
+  function automatic void follow_tick();
+    if (core_edge - tick_start_edge < tick_length)
+      return;
+    tick_now++;
+    tick_start_edge = core_edge;
+    tick_length = model.tick_cycles(tick_now);
+    tick_starts.push_back(core_edge);
+    if (tick_starts.size() > 16)
+      void'(tick_starts.pop_front());
+  endfunction
+
+  function automatic int previous_edge_tick();
+    return tick_position() == 0 ? current_tick() - 1 : current_tick();
+  endfunction
+
+  // Rebuild the boundaries from the start of a tick that got a new length after it had started
+  function automatic void resync_ticks(int unsigned first);
+    if (first > tick_now)
+      return;
+    if (tick_now - first >= tick_starts.size())
+      fail($sformatf("tick %0d is older than the boundaries kept (present tick %0d)", first, tick_now));
+    repeat (tick_now - first)
+      void'(tick_starts.pop_back());
+    tick_now = first;
+    tick_start_edge = tick_starts[tick_starts.size() - 1];
+    tick_length = model.tick_cycles(first);
+    while (core_edge - tick_start_edge >= tick_length) begin
+      tick_now++;
+      tick_start_edge += tick_length;
+      tick_starts.push_back(tick_start_edge);
+    end
+    if (tick_now < model.tick)
+      fail($sformatf("the tick period puts the present tick at %0d, behind tick %0d already passed", tick_now,
+                     model.tick));
+    model.advance(tick_now);
   endfunction
 
   // Clocks
@@ -352,9 +412,25 @@
     return -1;
   endfunction
 
+  // Requests of one tick's refill on meters of burst 0, so that only the first of each tick conforms. Half the
+  // sensors are hit at even edges and half at odd ones, on the last and first four cycles of every tick.
+  function automatic bit near_boundary();
+    return tick_position() < 4 || tick_position() >= tick_length - 4;
+  endfunction
+
+  function automatic beat_t sensor_beat();
+    beat_t value;
+    value = empty_beat();
+    for (int p = 0; p < 4; p++)
+      beat_add(value, p, sensor[(core_edge % 2) * 4 + p], SENSOR_RATE);
+    return value;
+  endfunction
+
   function automatic beat_t generate_beat();
     beat_t value;
     int index;
+    if (sensing && near_boundary())
+      return sensor_beat();
     value = empty_beat();
     for (int p = 0; p < 4; p++) begin
       index = -1;
@@ -440,6 +516,7 @@
       if (ready) begin
         core_ready = 1'b1;
         core_edge = 0;
+        start_ticks();
         progress_edge = 0;
         core_up_time = $realtime - period_ns / 2.0;
         $display("[%0.1f ns] core ready %0d cycles after rst_n rose", $realtime, release_cycles);
@@ -453,6 +530,7 @@
       end
     end else begin
       core_edge++;
+      follow_tick();
     end
 
     model.advance(current_tick());
@@ -466,13 +544,16 @@
     if (verbose && ready_last != ready)
       $display("reqP_ready %0d at edge %0d", ready, core_edge);
     ready_last = ready;
+    if (!ready && period_intake_check && ring_node_busy && ring_pending.kind == KIND_WRITE && !ring_pending.space
+        && ring_pending.index == PERIOD_INDEX)
+      fail($sformatf("reqP_ready low during a tick period write, edge %0d", core_edge));
 
     // Place a profile write in the ready-low gap that holds it
     if (ring_node_busy && profile_write_waiting && !ready)
       apply_profile_write();
     if (profile_freeze_open && ready) begin
       profile_freeze_open = 1'b0;
-      if ((core_edge - 1) / TICK_CYCLES != profile_applied_tick) begin
+      if (previous_edge_tick() != profile_applied_tick) begin
         // Hold requests on this profile back until the response gives the tick of the write
         profile_unknown_tick = ring_pending.index;
         for (int p = 0; p < 4; p++)
@@ -518,6 +599,7 @@
         entry.seq = offer.seq[p];
         entry.index = offer.index[p];
         entry.accept_edge = core_edge;
+        entry.tick = model.tick;
         entry.conform = model.apply(offer.index[p], offer.length[p], core_edge);
         entry.free = offer.index[p] == free_meter;
         if (verbose)
@@ -557,7 +639,7 @@
         end
         if (rsp_seq[p] !== entry.seq || rsp_conform[p] !== entry.conform)
           fail($sformatf("port %0d: meter %0d accepted at edge %0d (tick %0d): expected seq %0d conform %0d, seen seq %0d conform %b",
-                         p, entry.index, entry.accept_edge, entry.accept_edge / TICK_CYCLES, entry.seq, entry.conform,
+                         p, entry.index, entry.accept_edge, entry.tick, entry.seq, entry.conform,
                          rsp_seq[p], rsp_conform[p]));
         if (core_edge - entry.accept_edge > max_latency)
           max_latency = int'(core_edge - entry.accept_edge);
@@ -641,6 +723,7 @@
     offer.valid = '0;
     script.delete();
     model.clear();
+    period_unknown = 1'b0;
     if (ring_node_busy)
       ring_pending_core_reset = 1'b1;
     profile_write_waiting = 1'b0;
@@ -794,6 +877,9 @@
       // Taken just after rst_n fell, so only "core in reset" can come back
       ring_pending_core_reset = 1'b1;
       ring_pending_status = STATUS_CORE_RESET;
+    end else if (request.kind == KIND_WRITE && !request.space && request.index == PERIOD_INDEX) begin
+      ring_pending_status = mtr_model::write_status(request.space, request.index, request.data);
+      period_take_tick = model.tick;
     end else if (request.kind == KIND_WRITE && !request.space) begin
       ring_pending_status = mtr_model::write_status(request.space, request.index, request.data);
       profile_write_waiting = ring_pending_status == STATUS_OK;
@@ -808,6 +894,43 @@
     end
   endfunction
 
+  // A period write answered with the first tick of the new length, which is the tick after the one that
+  // performed it
+  function automatic void take_period(bit [7:0] value, bit [63:0] data);
+    int unsigned first;
+    first = period_take_tick + 1 + 16'(data[15:0] - 16'(period_take_tick + 1));
+    if (data[63:16] != 0 || first > tick_now + 1 || first < tick_now
+        || (first == tick_now && tick_position() >= int'(value)))
+      fail($sformatf("tick period write answered %h, taken in tick %0d and answered in cycle %0d of tick %0d", data,
+                     period_take_tick, tick_position(), tick_now));
+    if (verbose)
+      $display("tick period %0d from tick %0d, taken in tick %0d, answered at edge %0d position %0d", value, first,
+               period_take_tick, core_edge, tick_position());
+    model.set_period(value, first);
+    if (first == tick_now)
+      tick_length = value;
+  endfunction
+
+  // Learn from a read whether a period write lost in a ring reset was performed, and follow its boundaries
+  function automatic void resync_period(bit [63:0] data);
+    bit [63:0] held;
+    int unsigned first;
+    period_unknown = 1'b0;
+    void'(model.ring_read_profile(PERIOD_INDEX, held));
+    if (data == held)
+      return;
+    first = period_lost_tick + 1 + 16'(data[31:16] - 16'(period_lost_tick + 1));
+    if (data[7:0] != period_lost_value || data[63:32] != 0 || data[15:8] != 0 || first > model.tick + 1)
+      fail($sformatf("tick period read %h after a ring reset, expected %h or period %0d from tick %0d to %0d", data,
+                     held, period_lost_value, period_lost_tick + 1, model.tick + 1));
+    if (verbose)
+      $display("tick period %0d from tick %0d found after the ring reset, present tick %0d", period_lost_value, first,
+               tick_now);
+    model.set_period(period_lost_value, first);
+    resync_ticks(first);
+    period_resyncs++;
+  endfunction
+
   function automatic void ring_check_own(flit_t seen);
     bit matched;
     if (seen.kind != ring_pending.kind + 2'd2 || seen.hop != 0 || seen.space != ring_pending.space
@@ -824,7 +947,10 @@
                        flit_text(seen)));
       if (ring_pending.kind == KIND_WRITE && ring_pending.space && seen.data != 0)
         fail($sformatf("meter write response carries data other than 0: %s", flit_text(seen)));
-      if (ring_pending.kind == KIND_WRITE && !ring_pending.space) begin
+      if (ring_pending.kind == KIND_WRITE && !ring_pending.space && ring_pending.index == PERIOD_INDEX
+          && seen.status == STATUS_OK && !ring_pending_core_reset)
+        take_period(ring_pending.data[7:0], seen.data);
+      if (ring_pending.kind == KIND_WRITE && !ring_pending.space && ring_pending.index != PERIOD_INDEX) begin
         if (seen.data[63:16] != 0)
           fail($sformatf("profile write response carries data above the tick: %s", flit_text(seen)));
         if (seen.status == STATUS_OK && !ring_pending_core_reset) begin
@@ -840,7 +966,9 @@
       end
       if (ring_pending.kind == KIND_READ && seen.status == STATUS_OK) begin
         if (!ring_pending.space) begin
-          if (either_valid && !either_space && either_index == ring_pending.index && seen.data == either_data)
+          if (ring_pending.index == PERIOD_INDEX && period_unknown)
+            resync_period(seen.data);
+          else if (either_valid && !either_space && either_index == ring_pending.index && seen.data == either_data)
             either_seen = 1'b1;
           else if (seen.data != ring_pending_data)
             fail($sformatf("ring read of profile %0d: expected %h, seen %h", ring_pending.index,
@@ -870,6 +998,13 @@
 
   function automatic void ring_drop_pending();
     if (ring_node_busy) begin
+      if (ring_pending.kind == KIND_WRITE && !ring_pending.space && ring_pending.index == PERIOD_INDEX
+          && ring_pending_status == STATUS_OK && !ring_pending_core_reset) begin
+        // Performed or not, so a read of the period decides
+        period_unknown = 1'b1;
+        period_lost_value = ring_pending.data[7:0];
+        period_lost_tick = period_take_tick;
+      end
       ring_node_busy = 1'b0;
       profile_write_waiting = 1'b0;
       profile_freeze_open = 1'b0;
@@ -1042,6 +1177,49 @@
     ring_do(KIND_WRITE, 1'b0, index, {junk, value}, result);
   endtask
 
+  // Tick period writes and reads, checked against the model as they are answered
+  task automatic write_period(bit [63:0] value, output ring_result_t result);
+    ring_do(KIND_WRITE, 1'b0, PERIOD_INDEX, value, result);
+  endtask
+
+  task automatic set_period(int cycles);
+    ring_result_t result;
+    write_period(cycles, result);
+    if (result.status != STATUS_OK)
+      fail($sformatf("tick period %0d refused with status %0d", cycles, result.status));
+  endtask
+
+  task automatic read_period();
+    ring_result_t result;
+    ring_do(KIND_READ, 1'b0, PERIOD_INDEX, '0, result);
+  endtask
+
+  // Give eight meters, one a bank, the sensor profile and start hitting them around every boundary
+  task automatic start_sensing(int profile_number);
+    set_profile(profile_number, token(SENSOR_RATE, 0, 0, 0));
+    for (int b = 0; b < 8; b++) begin
+      sensor[b] = b + 8 * SENSOR_WORD;
+      meter_blocked[sensor[b]] = 1'b1;
+      while (meter_busy(sensor[b]))
+        @(cycle_done);
+      set_meter(sensor[b], mtr_model::make_word(profile_number, 0, int'(model.tick), 0));
+    end
+    sensing = 1'b1;
+  endtask
+
+  task automatic stop_sensing();
+    sensing = 1'b0;
+    for (int b = 0; b < 8; b++)
+      meter_blocked[sensor[b]] = 1'b0;
+  endtask
+
+  // Wait for a number of cycles before the end of a tick
+  task automatic wait_tick_end(int cycles);
+    do
+      @(cycle_done);
+    while (!(core_ready && tick_position() == tick_length - cycles));
+  endtask
+
   // Write a meter while traffic runs, holding traffic to it off until its responses are back
   task automatic set_meter_live(int index, bit [63:0] value);
     meter_blocked[index] = 1'b1;
@@ -1260,6 +1438,14 @@
     $display("measured %0d updates in %0d cycles", accepted_total - start_accepted, core_edge - start_edge);
     $display("FIGURE updates_per_kcycle %0d", figure);
 
+    phase("tick period 71, then 255, written in mid-traffic, sensors on every boundary");
+    start_sensing(14);
+    set_period(71);
+    wait_cycles(20 * 71);
+    set_period(255);
+    wait_cycles(12 * 255);
+    stop_sensing();
+
     phase("drain and read back");
     drain();
     ring_noise = 0;
@@ -1317,6 +1503,8 @@
     int other;
     int window_banks [5] = '{1, 2, 3, 4, 7};
     int ticks;
+    int landed [2];
+    int unsigned sent;
     int index;
 
     phase("profiles: token buckets and windows of 1, 2, 3, 5, 8 and 24 ticks");
@@ -1414,6 +1602,29 @@
     drain();
     for (int p = 0; p < PROFILES; p++)
       read_profile(p);
+
+    // The node takes each write a few cycles after it is sent, so the sweep moves the cycle that performs it
+    // across the last cycles of a tick and the first of the next
+    phase("tick period writes sent 17 to 1 cycles before the end of a tick, sensors on every boundary, reqP_ready held high");
+    start_sensing(14);
+    period_intake_check = 1'b1;
+    landed = '{0, 0};
+    for (int k = 0; k < 51; k++) begin
+      wait_tick_end(17 - k % 17);
+      sent = model.tick;
+      set_period(k % 2 == 0 ? 64 : 100 + k);
+      if (model.period_first == sent + 1)
+        landed[0]++;
+      else
+        landed[1]++;
+    end
+    wait_cycles(4 * tick_length);
+    $display("%0d tick period writes performed in the tick that sent them, %0d in the next", landed[0], landed[1]);
+    if (landed[0] == 0 || landed[1] == 0)
+      fail("the tick period writes did not straddle the end of a tick");
+    period_intake_check = 1'b0;
+    stop_sensing();
+    read_period();
   endtask
 
   task automatic test_refresh();
@@ -1485,6 +1696,7 @@
     hdr_rate = 40;
     ring_noise = 15;
     traffic_mode = TRAFFIC_HOT;
+    set_period(255);
     for (int i = 0; i < 17; i++) begin
       wait_cycles(250);
       read_meter(hot[$urandom_range(hot.size() - 1)]);
@@ -1557,6 +1769,18 @@
     set_profile(9, token(77, 3, 99, 7));
     read_profile(9);
     wait_cycles(300);
+
+    phase("light traffic for 131 ticks of 255 cycles, sensors on every boundary, then untouched words read back");
+    start_sensing(14);
+    traffic_load = 5;
+    wait_cycles(131 * 255);
+    drain();
+    stop_sensing();
+    for (int b = 0; b < 8; b++) begin
+      check_refreshed(800 + b);
+      check_refreshed(1016 + b);
+    end
+    read_period();
   endtask
 
   task automatic test_ranges();
@@ -1564,10 +1788,14 @@
     int id_first;
     int id_second;
     ring_result_t result;
-    int big_list [4] = '{16, 17, 255, 1023};
+    int big_list [4] = '{17, 32, 255, 1023};
+    bit [63:0] period_values [6] = '{63, 64, 255, 256, 320, 64'h100_0000_0050};
     int ids [$];
     int taken;
 
+    phase("tick period after the core reset: 64 from tick 0");
+    read_period();
+
     phase("token-bucket extremes: rate and burst of 255 << 15");
     set_profile(1, token(255, 15, 255, 15));
     set_profile(2, token(0, 15, 0, 15));
@@ -1637,7 +1865,7 @@
     read_meter(62);
     read_meter(71);
 
-    phase("bad address: profile index above 15");
+    phase("bad address: profile index above 16");
     foreach (big_list[i]) begin
       ring_access(KIND_READ, 1'b0, big_list[i], '0, result);
       if (result.status != STATUS_BAD)
@@ -1707,6 +1935,15 @@
       read_profile(i);
     end
     ring_noise = 0;
+
+    phase("tick period writes of 63, 64, 255, 256, 320 and 80 with bit 40 set, every bank idle, each read back");
+    drain();
+    period_intake_check = 1'b1;
+    foreach (period_values[i]) begin
+      write_period(period_values[i], result);
+      read_period();
+    end
+    period_intake_check = 1'b0;
   endtask
 
   task automatic test_core_reset();
@@ -1731,6 +1968,8 @@
     traffic_mode = TRAFFIC_UNIFORM;
     wait_cycles(500);
     read_meter(5);
+    set_period(255);
+    wait_cycles(300);
 
     phase("core reset in mid-traffic: nothing accepted, outputs low, ring answers core in reset (L2, L6)");
     assert_core_reset();
@@ -1764,6 +2003,9 @@
     ring_access(KIND_READ, 1'b1, 77, '0, result);
     if (!result.in_place || result.status != STATUS_CORE_RESET)
       fail("ring read during the meter clear was not answered core in reset");
+    ring_access(KIND_WRITE, 1'b0, PERIOD_INDEX, 64'd200, result);
+    if (!result.in_place || result.status != STATUS_CORE_RESET)
+      fail("tick period write during the meter clear was not answered core in reset");
     while (!core_ready)
       @(cycle_done);
     wait_cycles(1);
@@ -1772,6 +2014,10 @@
     read_meter(77);
     read_meter(130);
     read_profile(1);
+    read_period();
+    start_sensing(14);
+    wait_cycles(8 * TICK_CYCLES);
+    stop_sensing();
     set_meter(78, 64'h0000_0000_0100_0000);
     read_meter(78);
     set_profile(1, token(100, 0, 192, 4));
@@ -1822,6 +2068,9 @@
     int id_write;
     int runs;
     int conforming;
+    int resyncs;
+    int performed;
+    int dropped;
     beat_t beat;
     bit [63:0] marker;
 
@@ -1835,6 +2084,7 @@
     length_mode = LENGTH_MIXED;
     traffic_mode = TRAFFIC_UNIFORM;
     wait_cycles(300);
+    set_period(200);
 
     for (int round = 0; round < 4; round++) begin
       case (round)
@@ -1885,6 +2135,7 @@
       if (result.lost || result.in_place || result.status != STATUS_OK)
         fail("ring read in the first ring cycle after the ring reset was not performed");
       read_profile(1);
+      read_period();
       wait_cycles(200);
     end
 
@@ -1979,6 +2230,39 @@
       ring_wait(id_read, result);
       read_profile(step % PROFILES);
     end
+
+    // No request may be accepted while the period is unknown, so the sensors pause until the read
+    phase("ring resets at 0.5 ns steps after the node took a tick period write, the period read back, sensors after it");
+    drain();
+    start_sensing(14);
+    performed = 0;
+    dropped = 0;
+    for (int step = 0; step < 24; step++) begin
+      set_period(200);
+      sensing = 1'b0;
+      id_write = ring_send(KIND_WRITE, 6'd0, 1'b0, PERIOD_INDEX, 64 + step % 8);
+      while (!ring_node_busy)
+        @(ring_event);
+      #(0.5 * step);
+      ring_rst_n = 1'b0;
+      #1.0;
+      ring_rst_n = 1'b1;
+      ring_wait(id_write, result);
+      resyncs = period_resyncs;
+      while (ring_release_edges < 3)
+        @(ring_event);
+      read_period();
+      if (result.lost && period_resyncs > resyncs)
+        performed++;
+      else if (result.lost)
+        dropped++;
+      sensing = 1'b1;
+      wait_cycles(3 * tick_length);
+    end
+    stop_sensing();
+    $display("tick period writes lost in a ring reset: %0d performed, %0d not", performed, dropped);
+    if (performed == 0 || dropped == 0)
+      fail("the ring resets did not leave both outcomes of a tick period write");
   endtask
 
   task automatic test_backpressure();
@@ -2941,6 +3225,14 @@
     ring_passed = 0;
     ring_accesses = 0;
     ring_in_place = 0;
+    start_ticks();
+    sensing = 1'b0;
+    period_take_tick = 0;
+    period_unknown = 1'b0;
+    period_lost_value = '0;
+    period_lost_tick = 0;
+    period_resyncs = 0;
+    period_intake_check = 1'b0;
 
     seed = 1;
     period_ns = 1.111;
