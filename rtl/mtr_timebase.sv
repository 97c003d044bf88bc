// Stamp counter

module mtr_timebase import mtr_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic clear_done,
  output logic running_next,
  output logic core_running,
  output logic [TICK_BITS-1:0] tick,
  output logic tick_advance,
  output logic sweep_allowed
);

  logic [5:0] prescaler;

  // Start once every bank is clear
  assign running_next = ~rst & clear_done;

  always_ff @(posedge clk) begin
    core_running <= running_next;
  end

  // Count cycles within the tick
  always_ff @(posedge clk) begin
    if (!core_running) begin
      prescaler <= '0;
    end else begin
      prescaler <= prescaler + 6'd1;
    end
  end

  assign tick_advance = core_running & (prescaler == 6'd63);
  assign sweep_allowed = prescaler[5:1] != 5'b11111;

  // Count ticks
  always_ff @(posedge clk) begin
    if (!core_running) begin
      tick <= '0;
    end else if (tick_advance) begin
      tick <= tick + 1'b1;
    end
  end

endmodule
