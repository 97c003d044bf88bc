// Meter update pipeline

module mtr_meter_update import mtr_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic [TICK_BITS-1:0] tick,
  input  logic b1_valid,
  input  group_t b1_group,
  input  logic [WORD_BITS-1:0] read_data,
  output logic [3:0] profile_index,
  input  profile_t profile,
  input  window_clock_t window_clock,
  output logic write_valid,
  output logic [ADDR_BITS-1:0] write_addr,
  output logic [WORD_BITS-1:0] write_data,
  output logic busy,
  output logic [PORTS-1:0] result_valid,
  output logic [PORTS-1:0][TAG_BITS-1:0] result_tag,
  output logic [PORTS-1:0] result_conform
);

  localparam int HISTORY = 5;
  localparam int COUNT_BITS = 24;
  localparam int CURRENT_BITS = 20;
  localparam int SUM_BITS = 16;
  localparam int RATE_BITS = 23;
  localparam int REFILL_BITS = 25;
  localparam int LEVEL_BITS = 26;
  localparam int SCALED_BITS = 24;
  localparam int MARGIN_BITS = 25;
  localparam int OFFSET_BITS = 18;

  // History of written words, slot 0 is the W stage
  logic [HISTORY-1:0] history_valid;
  logic [HISTORY-1:0][ADDR_BITS-1:0] history_addr;
  logic [HISTORY-1:0][COUNT_BITS-1:0] history_count;
  logic [HISTORY-1:0][CURRENT_BITS-1:0] history_previous;
  logic [HISTORY-1:0][TICK_BITS-1:0] history_stamp;
  logic [3:0] history_profile;

  // B1 stage

  logic [TICK_BITS-1:0] b1_tick;
  logic [TICK_BITS-1:0] b1_stamp_delta;
  logic [PORTS:0][SUM_BITS-1:0] b1_prefix;
  logic [SUM_BITS-1:0] b1_running_sum;

  // Rebuild the group's tick
  always_comb begin
    if (tick[0] == b1_group.tick_lsb) begin
      b1_tick = tick;
    end else begin
      b1_tick = tick - 1'b1;
    end
  end

  assign b1_stamp_delta = b1_tick - read_data[WORD_STAMP_LSB +: TICK_BITS];

  // Sum the lengths ahead of each port
  always_comb begin
    b1_running_sum = '0;
    for (int port = 0; port < PORTS; port++) begin
      b1_prefix[port] = b1_running_sum;
      if (b1_group.request_valid[port]) begin
        b1_running_sum = b1_running_sum + SUM_BITS'(b1_group.length[port]);
      end
    end
    b1_prefix[PORTS] = b1_running_sum;
  end

  // B2 stage

  logic b2_valid;
  logic [ADDR_BITS-1:0] b2_addr;
  logic [PORTS-1:0] b2_request_valid;
  logic [PORTS-1:0][TAG_BITS-1:0] b2_tag;
  logic [WORD_BITS-1:0] b2_word;
  logic [TICK_BITS-1:0] b2_tick;
  logic [TICK_BITS-1:0] b2_stamp_delta;
  logic [PORTS:1][SUM_BITS-1:0] b2_prefix;

  always_ff @(posedge clk) begin
    if (rst) begin
      b2_valid <= 1'b0;
    end else begin
      b2_valid <= b1_valid;
    end
  end

  always_ff @(posedge clk) begin
    b2_addr <= b1_group.addr;
    b2_request_valid <= b1_group.request_valid;
    b2_tag <= b1_group.tag;
    b2_word <= read_data;
    b2_tick <= b1_tick;
    b2_stamp_delta <= b1_stamp_delta;
    b2_prefix <= b1_prefix[PORTS:1];
  end

  logic [TICK_BITS-1:0] b2_stamp;
  logic [COUNT_BITS-1:0] b2_count;
  logic [CURRENT_BITS-1:0] b2_previous;
  logic b2_present;
  logic [TICK_BITS-1:0] b2_window;
  logic [2:0] b2_eighths;
  logic [TICK_BITS-1:0] b2_window_delta;
  logic [RATE_BITS-1:0] b2_rate;
  logic [RATE_BITS-1:0] b2_burst;
  logic [TICK_BITS-1:0] b2_reference;
  logic b2_ahead;
  logic [TICK_BITS-2:0] b2_refill_ticks;
  logic b2_window_ahead;
  logic b2_window_same;
  logic b2_window_next;
  logic [CURRENT_BITS-1:0] b2_current;
  logic [CURRENT_BITS-1:0] b2_rolled_current;
  logic [CURRENT_BITS-1:0] b2_rolled_previous;
  logic [COUNT_BITS-1:0] b2_read_level;
  logic [CURRENT_BITS-1:0] b2_read_previous;

  assign profile_index = b2_word[WORD_PROFILE_LSB +: 4];
  assign b2_stamp = b2_word[WORD_STAMP_LSB +: TICK_BITS];
  assign b2_count = b2_word[WORD_COUNT_LSB +: COUNT_BITS];
  assign b2_previous = b2_word[WORD_PREVIOUS_LSB +: CURRENT_BITS];

  // Pick the window clock of the group's tick
  assign b2_present = b2_tick[0] == tick[0];
  assign b2_window = b2_present ? window_clock.number : window_clock.previous_number;
  assign b2_eighths = b2_present ? window_clock.eighths : window_clock.previous_eighths;
  assign b2_window_delta = b2_window - b2_stamp;

  // Decode the profile
  assign b2_rate = RATE_BITS'(profile.first_mantissa) << profile.first_exponent;
  assign b2_burst = RATE_BITS'(profile.second_mantissa) << profile.second_exponent;

  // Stamp to write, or keep when it is ahead
  assign b2_reference = profile.mode ? b2_window : b2_tick;
  assign b2_ahead = profile.mode ? b2_window_ahead : b2_stamp_delta[TICK_BITS-1];
  assign b2_refill_ticks = b2_stamp_delta[TICK_BITS-1] ? '0 : b2_stamp_delta[TICK_BITS-2:0];

  // Limit the count to the window range, because a word written in token-bucket mode or by the ring can hold a
  // negative or larger count
  always_comb begin
    if (b2_count[COUNT_BITS-1]) begin
      b2_current = '0;
    end else if (|b2_count[COUNT_BITS-2:CURRENT_BITS]) begin
      b2_current = '1;
    end else begin
      b2_current = b2_count[CURRENT_BITS-1:0];
    end
  end

  // Roll the stored window; only a stamp one window ahead stands
  assign b2_window_ahead = &b2_window_delta;
  assign b2_window_same = b2_window_delta == '0;
  assign b2_window_next = b2_window_delta == TICK_BITS'(1);

  always_comb begin
    if (b2_window_same || b2_window_ahead) begin
      b2_rolled_current = b2_current;
      b2_rolled_previous = b2_previous;
    end else if (b2_window_next) begin
      b2_rolled_current = '0;
      b2_rolled_previous = b2_current;
    end else begin
      b2_rolled_current = '0;
      b2_rolled_previous = '0;
    end
  end

  // Keep the bucket's count or the rolled window
  assign b2_read_level = profile.mode ? COUNT_BITS'(b2_rolled_current) : b2_count;
  assign b2_read_previous = profile.mode ? b2_rolled_previous : b2_previous;

  // B3 stage

  logic b3_valid;
  logic [ADDR_BITS-1:0] b3_addr;
  logic [PORTS-1:0] b3_request_valid;
  logic [PORTS-1:0][TAG_BITS-1:0] b3_tag;
  logic [3:0] b3_profile;
  logic b3_mode;
  logic [7:0] b3_mantissa;
  logic [3:0] b3_exponent;
  logic [RATE_BITS-1:0] b3_rate;
  logic [RATE_BITS-1:0] b3_burst;
  logic [COUNT_BITS-1:0] b3_read_level;
  logic [CURRENT_BITS-1:0] b3_read_previous;
  logic [TICK_BITS-1:0] b3_stamp;
  logic [TICK_BITS-1:0] b3_reference;
  logic [3:0] b3_weight;
  logic [TICK_BITS-2:0] b3_refill_ticks;
  logic [PORTS:1][SUM_BITS-1:0] b3_prefix;

  always_ff @(posedge clk) begin
    if (rst) begin
      b3_valid <= 1'b0;
    end else begin
      b3_valid <= b2_valid;
    end
  end

  always_ff @(posedge clk) begin
    b3_addr <= b2_addr;
    b3_request_valid <= b2_request_valid;
    b3_tag <= b2_tag;
    b3_profile <= profile_index;
    b3_mode <= profile.mode;
    b3_mantissa <= profile.first_mantissa;
    b3_exponent <= profile.first_exponent;
    b3_rate <= b2_rate;
    b3_burst <= b2_burst;
    b3_read_level <= b2_read_level;
    b3_read_previous <= b2_read_previous;
    b3_stamp <= b2_ahead ? b2_stamp : b2_reference;
    b3_reference <= b2_reference;
    b3_weight <= 4'd8 - 4'(b2_eighths);
    b3_refill_ticks <= b2_refill_ticks;
    b3_prefix <= b2_prefix;
  end

  logic [RATE_BITS-1:0] b3_product;
  logic [RATE_BITS+14:0] b3_shifted;
  logic [REFILL_BITS-1:0] b3_refill;
  logic [HISTORY-1:0] b3_hit;
  logic [HISTORY-1:0] b3_select;
  logic b3_younger_hit;
  logic l2_valid;
  logic [ADDR_BITS-1:0] l2_addr;

  // Refill from the stored word, capped at 2^24 because any larger value saturates at burst
  assign b3_product = RATE_BITS'(b3_mantissa) * RATE_BITS'(b3_refill_ticks);
  assign b3_shifted = (RATE_BITS+15)'(b3_product) << b3_exponent;
  assign b3_refill = (|b3_shifted[RATE_BITS+14:COUNT_BITS]) ? REFILL_BITS'(1 << COUNT_BITS) : REFILL_BITS'(b3_shifted[COUNT_BITS-1:0]);

  // Match the history one cycle early, youngest first
  always_comb begin
    b3_hit[0] = l2_valid && (l2_addr == b3_addr);
    for (int slot = 1; slot < HISTORY; slot++) begin
      b3_hit[slot] = history_valid[slot - 1] && (history_addr[slot - 1] == b3_addr);
    end
  end

  always_comb begin
    b3_younger_hit = 1'b0;
    for (int slot = 0; slot < HISTORY; slot++) begin
      b3_select[slot] = b3_hit[slot] && !b3_younger_hit;
      b3_younger_hit = b3_younger_hit || b3_hit[slot];
    end
  end

  // L1 stage

  logic l1_valid;
  logic [ADDR_BITS-1:0] l1_addr;
  logic [PORTS-1:0] l1_request_valid;
  logic [PORTS-1:0][TAG_BITS-1:0] l1_tag;
  logic [3:0] l1_profile;
  logic l1_mode;
  logic [HISTORY-1:0] l1_select;
  logic [TICK_BITS-1:0] l1_reference;
  logic [TICK_BITS-1:0] l1_reference_one;
  logic [TICK_BITS-1:0] l1_reference_two;
  logic [RATE_BITS-1:0] l1_rate;
  logic [RATE_BITS-1:0] l1_burst;
  logic [REFILL_BITS-1:0] l1_refill;
  logic [COUNT_BITS-1:0] l1_read_level;
  logic [CURRENT_BITS-1:0] l1_read_previous;
  logic [TICK_BITS-1:0] l1_stamp;
  logic [3:0] l1_weight;
  logic [PORTS:1][SUM_BITS-1:0] l1_prefix;

  always_ff @(posedge clk) begin
    if (rst) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= b3_valid;
    end
  end

  always_ff @(posedge clk) begin
    l1_addr <= b3_addr;
    l1_request_valid <= b3_request_valid;
    l1_tag <= b3_tag;
    l1_profile <= b3_profile;
    l1_mode <= b3_mode;
    l1_select <= b3_select;
    l1_reference <= b3_reference;
    l1_reference_one <= b3_reference - TICK_BITS'(1);
    l1_reference_two <= b3_reference - TICK_BITS'(2);
    l1_rate <= b3_rate;
    l1_burst <= b3_burst;
    l1_refill <= b3_refill;
    l1_read_level <= b3_read_level;
    l1_read_previous <= b3_read_previous;
    l1_stamp <= b3_stamp;
    l1_weight <= b3_weight;
    l1_prefix <= b3_prefix;
  end

  logic l1_forward;
  logic [COUNT_BITS-1:0] l1_forward_count;
  logic [CURRENT_BITS-1:0] l1_forward_previous;
  logic [TICK_BITS-1:0] l1_forward_stamp;
  logic l1_equal_zero;
  logic l1_equal_one;
  logic l1_equal_two;
  logic [REFILL_BITS-1:0] l1_forward_refill;
  logic signed [LEVEL_BITS-1:0] l1_base;
  logic signed [LEVEL_BITS-1:0] l1_addend;
  logic signed [LEVEL_BITS-1:0] l1_sum;
  logic signed [LEVEL_BITS-1:0] l1_refilled;
  logic [CURRENT_BITS-1:0] l1_current;
  logic [CURRENT_BITS-1:0] l1_previous_window;
  logic [SCALED_BITS-1:0] l1_scaled;
  logic signed [LEVEL_BITS-1:0] l1_level;
  logic [TICK_BITS-1:0] l1_new_stamp;
  logic [CURRENT_BITS-1:0] l1_new_previous;
  logic [PORTS-1:0][MARGIN_BITS-1:0] l1_margin;
  logic [PORTS:1][OFFSET_BITS-1:0] l1_offset;

  // Window margins below the limit
  always_comb begin
    l1_margin[0] = MARGIN_BITS'(l1_rate);
    for (int port = 1; port < PORTS; port++) begin
      l1_margin[port] = MARGIN_BITS'(l1_rate) - MARGIN_BITS'(l1_prefix[port]);
    end
  end

  // Length offsets, subtracted for a bucket and added for a window
  always_comb begin
    for (int port = 1; port <= PORTS; port++) begin
      if (l1_mode) begin
        l1_offset[port] = OFFSET_BITS'(l1_prefix[port]);
      end else begin
        l1_offset[port] = -OFFSET_BITS'(l1_prefix[port]);
      end
    end
  end

  // Take the youngest matching history word
  always_comb begin
    l1_forward_count = '0;
    l1_forward_previous = '0;
    l1_forward_stamp = '0;
    for (int slot = 0; slot < HISTORY; slot++) begin
      l1_forward_count = l1_forward_count | (history_count[slot] & {COUNT_BITS{l1_select[slot]}});
      l1_forward_previous = l1_forward_previous | (history_previous[slot] & {CURRENT_BITS{l1_select[slot]}});
      l1_forward_stamp = l1_forward_stamp | (history_stamp[slot] & {TICK_BITS{l1_select[slot]}});
    end
  end

  assign l1_forward = |l1_select;

  // Ticks or windows since the forwarded word; anything else is ahead
  assign l1_equal_zero = l1_forward_stamp == l1_reference;
  assign l1_equal_one = l1_forward_stamp == l1_reference_one;
  assign l1_equal_two = l1_forward_stamp == l1_reference_two;

  // Refill the bucket and cap it at burst
  always_comb begin
    if (l1_equal_one) begin
      l1_forward_refill = REFILL_BITS'(l1_rate);
    end else if (l1_equal_two) begin
      l1_forward_refill = REFILL_BITS'({l1_rate, 1'b0});
    end else begin
      l1_forward_refill = '0;
    end
  end

  assign l1_base = l1_forward ? LEVEL_BITS'(signed'(l1_forward_count)) : LEVEL_BITS'(signed'(l1_read_level));
  assign l1_addend = l1_forward ? signed'(LEVEL_BITS'(l1_forward_refill)) : signed'(LEVEL_BITS'(l1_refill));
  assign l1_sum = l1_base + l1_addend;
  assign l1_refilled = (l1_sum > signed'(LEVEL_BITS'(l1_burst))) ? signed'(LEVEL_BITS'(l1_burst)) : l1_sum;

  // Roll the forwarded window
  always_comb begin
    if (!l1_forward) begin
      l1_current = l1_read_level[CURRENT_BITS-1:0];
      l1_previous_window = l1_read_previous;
    end else if (l1_equal_one) begin
      l1_current = '0;
      l1_previous_window = l1_forward_count[CURRENT_BITS-1:0];
    end else if (l1_equal_two) begin
      l1_current = '0;
      l1_previous_window = '0;
    end else begin
      l1_current = l1_forward_count[CURRENT_BITS-1:0];
      l1_previous_window = l1_forward_previous;
    end
  end

  // Estimate times eight, so the truncation needs no divide
  assign l1_scaled = {l1_current, 3'b000} + SCALED_BITS'(l1_previous_window) * SCALED_BITS'(l1_weight);

  assign l1_level = l1_mode ? signed'(LEVEL_BITS'(l1_current)) : l1_refilled;

  // Choose the stamp and previous count to write
  always_comb begin
    if (!l1_forward) begin
      l1_new_stamp = l1_stamp;
    end else if (l1_equal_zero || l1_equal_one || l1_equal_two) begin
      l1_new_stamp = l1_reference;
    end else begin
      l1_new_stamp = l1_forward_stamp;
    end
  end

  always_comb begin
    if (l1_mode) begin
      l1_new_previous = l1_previous_window;
    end else if (l1_forward) begin
      l1_new_previous = l1_forward_previous;
    end else begin
      l1_new_previous = l1_read_previous;
    end
  end

  // L2 stage

  logic [PORTS-1:0] l2_request_valid;
  logic [PORTS-1:0][TAG_BITS-1:0] l2_tag;
  logic [3:0] l2_profile;
  logic l2_mode;
  logic signed [LEVEL_BITS-1:0] l2_level;
  logic [SCALED_BITS-1:0] l2_scaled;
  logic [PORTS-1:0][MARGIN_BITS-1:0] l2_margin;
  logic [PORTS:1][OFFSET_BITS-1:0] l2_offset;
  logic [TICK_BITS-1:0] l2_stamp;
  logic [CURRENT_BITS-1:0] l2_previous;

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
    end
  end

  always_ff @(posedge clk) begin
    l2_addr <= l1_addr;
    l2_request_valid <= l1_request_valid;
    l2_tag <= l1_tag;
    l2_profile <= l1_profile;
    l2_mode <= l1_mode;
    l2_level <= l1_level;
    l2_scaled <= l1_scaled;
    l2_margin <= l1_margin;
    l2_offset <= l1_offset;
    l2_stamp <= l1_new_stamp;
    l2_previous <= l1_new_previous;
  end

  logic [PORTS:0][LEVEL_BITS-1:0] l2_candidate;
  logic [PORTS-1:0] l2_conform;
  logic [LEVEL_BITS-1:0] l2_new_count;
  logic [COUNT_BITS-1:0] l2_stored_count;

  // Count after each prefix of the group
  always_comb begin
    l2_candidate[0] = l2_level;
    for (int port = 1; port <= PORTS; port++) begin
      l2_candidate[port] = l2_level + LEVEL_BITS'(signed'(l2_offset[port]));
    end
  end

  // Decide every port at once
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      if (l2_mode) begin
        l2_conform[port] = signed'({4'b0000, l2_scaled}) < signed'({l2_margin[port], 3'b000});
      end else begin
        l2_conform[port] = !l2_candidate[port][LEVEL_BITS-1];
      end
    end
  end

  // Stop at the first port that fails
  always_comb begin
    if (!l2_conform[0]) begin
      l2_new_count = l2_candidate[0];
    end else if (!l2_conform[1]) begin
      l2_new_count = l2_candidate[1];
    end else if (!l2_conform[2]) begin
      l2_new_count = l2_candidate[2];
    end else if (!l2_conform[3]) begin
      l2_new_count = l2_candidate[3];
    end else begin
      l2_new_count = l2_candidate[4];
    end
  end

  assign l2_stored_count = l2_mode ? COUNT_BITS'(l2_new_count[CURRENT_BITS-1:0]) : l2_new_count[COUNT_BITS-1:0];

  // W stage and history

  always_ff @(posedge clk) begin
    if (rst) begin
      history_valid <= '0;
      result_valid <= '0;
    end else begin
      history_valid <= {history_valid[HISTORY-2:0], l2_valid};
      result_valid <= l2_request_valid & {PORTS{l2_valid}};
    end
  end

  always_ff @(posedge clk) begin
    history_addr <= {history_addr[HISTORY-2:0], l2_addr};
    history_count <= {history_count[HISTORY-2:0], l2_stored_count};
    history_previous <= {history_previous[HISTORY-2:0], l2_previous};
    history_stamp <= {history_stamp[HISTORY-2:0], l2_stamp};
    history_profile <= l2_profile;
    result_tag <= l2_tag;
    result_conform <= l2_conform;
  end

  assign write_valid = history_valid[0];
  assign write_addr = history_addr[0];
  assign write_data = {history_profile, history_previous[0], history_stamp[0], history_count[0]};

  assign busy = b2_valid || b3_valid || l1_valid || l2_valid || (|history_valid);

endmodule
