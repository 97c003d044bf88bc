--- a/rtl/mtr.sv
+++ b/rtl/mtr.sv
@@ -64,6 +64,10 @@
   logic [TICK_BITS-1:0] tick;
   logic tick_advance;
   logic sweep_allowed;
+  logic period_write;
+  logic [7:0] period_data;
+  logic [7:0] period;
+  logic [TICK_BITS-1:0] period_first_tick;
 
   logic [PORTS-1:0] request_valid;
   logic [PORTS-1:0][INDEX_BITS-1:0] request_index;
@@ -216,11 +220,15 @@
     .clk(clk),
     .rst(core_reset),
     .clear_done(&clear_done),
+    .period_write(period_write),
+    .period_data(period_data),
     .running_next(running_next),
     .core_running(core_running),
     .tick(tick),
     .tick_advance(tick_advance),
-    .sweep_allowed(sweep_allowed)
+    .sweep_allowed(sweep_allowed),
+    .period(period),
+    .period_first_tick(period_first_tick)
   );
 
   mtr_ingress u_ingress (
@@ -379,6 +387,10 @@
     .core_running(core_running),
     .tick(tick),
     .tick_advance(tick_advance),
+    .period_write(period_write),
+    .period_data(period_data),
+    .period(period),
+    .period_first_tick(period_first_tick),
     .access_request(ring_request_in_core),
     .access_write(ring_write),
     .access_space(ring_space),
--- a/rtl/mtr_ring_access.sv
+++ b/rtl/mtr_ring_access.sv
@@ -10,6 +10,11 @@
   input  logic [TICK_BITS-1:0] tick,
   input  logic tick_advance,
 
+  output logic period_write,
+  output logic [7:0] period_data,
+  input  logic [7:0] period,
+  input  logic [TICK_BITS-1:0] period_first_tick,
+
   input  logic access_request,
   input  logic access_write,
   input  logic access_space,
@@ -62,6 +67,9 @@
   logic performing;
   logic finish;
   logic [TICK_BITS-1:0] write_tick;
+  logic period_access;
+  logic period_valid;
+  logic bad_address;
   logic acknowledge;
   logic answer_load;
   logic [1:0] answer_status;
@@ -118,6 +126,14 @@
   assign performing = state == DRAIN || state == HOLD || state == WRITE || state == METER;
   assign finish = write_ready | meter_done;
 
+  // Decode the tick period register
+  // Index 16 of the profile space is the tick period, and every index above it is refused.
+  assign bad_address = !access_space && access_index > 10'd16;
+  assign period_access = index[4];
+  assign period_valid = data[WORD_BITS-1:8] == '0 && data[7:6] != 2'b00;
+  assign period_write = state == PROFILE && write && period_access && period_valid;
+  assign period_data = data[7:0];
+
   // Report the tick from which the new window phase counts
   assign write_tick = tick + {{(TICK_BITS - 1){1'b0}}, tick_advance};
 
@@ -128,14 +144,21 @@
     answer_data = '0;
     case (state)
       IDLE: begin
-        if (request_live && !stale && !access_space && access_index > 10'd15) begin
+        if (request_live && !stale && bad_address) begin
           answer_load = 1'b1;
           answer_status = STATUS_BAD;
         end
       end
 
       PROFILE: begin
-        if (!write) begin
+        if (period_access && !write) begin
+          answer_load = 1'b1;
+          answer_data = {{(WORD_BITS - 16 - TICK_BITS){1'b0}}, period_first_tick, 8'd0, period};
+        end else if (period_access) begin
+          answer_load = 1'b1;
+          answer_status = period_valid ? STATUS_OK : STATUS_BAD;
+          answer_data = period_valid ? {{(WORD_BITS - TICK_BITS){1'b0}}, tick + 1'b1} : '0;
+        end else if (!write) begin
           answer_load = 1'b1;
           answer_data = {{(WORD_BITS - PROFILE_BITS){1'b0}}, profile_read_data};
         end else if (!profile_write_valid) begin
@@ -202,7 +225,7 @@
             // A request level seen from a core reset until the core runs is answered, not performed
             acknowledge <= 1'b1;
             state <= ACKNOWLEDGE;
-          end else if (!access_space && access_index > 10'd15) begin
+          end else if (bad_address) begin
             acknowledge <= 1'b1;
             state <= ACKNOWLEDGE;
           end else if (!access_space) begin
@@ -213,9 +236,9 @@
           end
         end
 
-        // Read at once, refuse a bad write, or stop requests for a good one
+        // Read at once, write the tick period at once, refuse a bad write, or stop requests for a good one
         PROFILE: begin
-          if (!write) begin
+          if (!write || period_access) begin
             acknowledge <= request_live;
             state <= request_live ? ACKNOWLEDGE : IDLE;
           end else if (!profile_write_valid) begin
--- a/rtl/mtr_timebase.sv
+++ b/rtl/mtr_timebase.sv
@@ -4,14 +4,20 @@
   input  logic clk,
   input  logic rst,
   input  logic clear_done,
+  input  logic period_write,
+  input  logic [7:0] period_data,
   output logic running_next,
   output logic core_running,
   output logic [TICK_BITS-1:0] tick,
   output logic tick_advance,
-  output logic sweep_allowed
+  output logic sweep_allowed,
+  output logic [7:0] period,
+  output logic [TICK_BITS-1:0] period_first_tick
 );
 
   logic [5:0] prescaler;
+  logic [7:0] stretch;
+  logic [7:0] next_period;
 
   // Start once every bank is clear
   assign running_next = ~rst & clear_done;
@@ -20,11 +26,38 @@
     core_running <= running_next;
   end
 
+  // Hold the tick period
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      period <= 8'd64;
+      period_first_tick <= '0;
+    end else if (period_write) begin
+      period <= period_data;
+      period_first_tick <= tick + 1'b1;
+    end
+  end
+
+  // Take a period written in a tick's last cycle for the next tick
+  assign next_period = period_write ? period_data : period;
+
+  // Count the extra cycles of a tick
+  // A tick longer than 64 cycles holds the prescaler at 0 for its extra cycles, so that the decodes of a
+  // tick's last cycle and of the refresh window below keep their meaning at every period.
+  always_ff @(posedge clk) begin
+    if (!core_running) begin
+      stretch <= '0;
+    end else if (tick_advance) begin
+      stretch <= next_period - 8'd64;
+    end else if (stretch != 8'd0) begin
+      stretch <= stretch - 8'd1;
+    end
+  end
+
   // Count cycles within the tick
   always_ff @(posedge clk) begin
     if (!core_running) begin
       prescaler <= '0;
-    end else begin
+    end else if (stretch == 8'd0) begin
       prescaler <= prescaler + 6'd1;
     end
   end
