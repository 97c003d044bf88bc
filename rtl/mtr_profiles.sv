// Profile table and window clocks

module mtr_profiles import mtr_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic tick_advance,

  input  logic [BANKS-1:0][3:0] read_index,
  output profile_t [BANKS-1:0] read_profile,
  output window_clock_t [BANKS-1:0] read_clock,

  input  logic [3:0] ring_index,
  input  logic write_enable,
  input  profile_t write_data,
  output logic write_valid,
  output profile_t ring_read_data
);

  localparam int PHASE_BITS = TICK_BITS - 1;

  // Eighths of windows under eight ticks, (8 * phase) / window
  function automatic logic [2:0] short_eighths(input logic [2:0] window, input logic [2:0] phase);
    logic [5:0] key;
    key = {window, phase};
    case (key)
      6'o21: return 3'd4;
      6'o31: return 3'd2;
      6'o32: return 3'd5;
      6'o41: return 3'd2;
      6'o42: return 3'd4;
      6'o43: return 3'd6;
      6'o51: return 3'd1;
      6'o52: return 3'd3;
      6'o53: return 3'd4;
      6'o54: return 3'd6;
      6'o61: return 3'd1;
      6'o62: return 3'd2;
      6'o63: return 3'd4;
      6'o64: return 3'd5;
      6'o65: return 3'd6;
      6'o71: return 3'd1;
      6'o72: return 3'd2;
      6'o73: return 3'd3;
      6'o74: return 3'd4;
      6'o75: return 3'd5;
      6'o76: return 3'd6;
      default: return 3'd0;
    endcase
  endfunction

  profile_t [PROFILES-1:0] profile;
  window_clock_t [PROFILES-1:0] clock_state;
  logic [PROFILES-1:0][PHASE_BITS-1:0] phase;
  logic [PROFILES-1:0][PHASE_BITS-1:0] remainder;
  logic [PROFILES-1:0][TICK_BITS-1:0] window;
  logic [PROFILES-1:0][PHASE_BITS-1:0] window_last;
  logic [PROFILES-1:0] write_here;

  logic [22:0] write_window;
  logic [22:0] write_limit;

  // Check a window profile before it is written
  assign write_window = {15'd0, write_data.second_mantissa} << write_data.second_exponent;
  assign write_limit = {15'd0, write_data.first_mantissa} << write_data.first_exponent;
  assign write_valid = ~write_data.mode | (write_data.second_mantissa != 8'd0 && write_window <= 23'd32768 && write_limit <= 23'd1032192);

  always_comb begin
    for (int i = 0; i < PROFILES; i++) begin
      write_here[i] = write_enable & write_valid & (ring_index == 4'(i));
    end
  end

  // Store the profiles, with the window decoded once at the write
  always_ff @(posedge clk) begin
    for (int i = 0; i < PROFILES; i++) begin
      if (rst) begin
        profile[i] <= '0;
        window[i] <= '0;
        window_last[i] <= '0;
      end else if (write_here[i]) begin
        profile[i] <= write_data;
        window[i] <= write_window[TICK_BITS-1:0];
        window_last[i] <= PHASE_BITS'(write_window - 1'b1);
      end
    end
  end

  // Step every window clock at the tick
  for (genvar i = 0; i < PROFILES; i++) begin : g_clock
    logic [PHASE_BITS-1:0] phase_next;
    logic [TICK_BITS-1:0] remainder_step;
    logic last;
    logic wide;
    logic carry;
    logic [2:0] small_eighths;

    assign phase_next = phase[i] + 1'b1;
    assign last = phase[i] == window_last[i];
    assign wide = window[i][TICK_BITS-1:3] != '0;
    assign remainder_step = {1'b0, remainder[i]} + 16'd8;
    assign carry = remainder_step >= window[i];

    // Windows under eight ticks can pass several eighths in one tick
    assign small_eighths = short_eighths(window[i][2:0], phase_next[2:0]);

    always_ff @(posedge clk) begin
      if (rst) begin
        phase[i] <= '0;
        remainder[i] <= '0;
        clock_state[i] <= '0;
      end else begin
        if (tick_advance) begin
          clock_state[i].previous_number <= clock_state[i].number;
          clock_state[i].previous_eighths <= clock_state[i].eighths;
        end

        // A write restarts the phase and keeps the window number
        // A write at the edge that ends a window keeps the number that this edge gives, because the write
        // response reports the new tick.
        if (write_here[i]) begin
          phase[i] <= '0;
          remainder[i] <= '0;
          clock_state[i].eighths <= '0;
          if (tick_advance && profile[i].mode && last) begin
            clock_state[i].number <= clock_state[i].number + 1'b1;
          end
        end else if (tick_advance && profile[i].mode) begin
          if (last) begin
            phase[i] <= '0;
            remainder[i] <= '0;
            clock_state[i].eighths <= '0;
            clock_state[i].number <= clock_state[i].number + 1'b1;
          end else if (wide) begin
            phase[i] <= phase_next;
            if (carry) begin
              remainder[i] <= PHASE_BITS'(remainder_step - window[i]);
              clock_state[i].eighths <= clock_state[i].eighths + 1'b1;
            end else begin
              remainder[i] <= remainder_step[PHASE_BITS-1:0];
            end
          end else begin
            phase[i] <= phase_next;
            clock_state[i].eighths <= small_eighths;
          end
        end
      end
    end
  end

  // Bank lookups
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_profile[b] = profile[read_index[b]];
      read_clock[b] = clock_state[read_index[b]];
    end
  end

  // Ring read
  assign ring_read_data = profile[ring_index];

endmodule
