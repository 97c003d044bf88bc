// Meter array reference model

package mtr_model_pkg;

  import mtr_pkg::*;

  localparam int METERS = 1024;
  localparam int WINDOW_LIMIT_MAX = 1032192;
  localparam int WINDOW_TICKS_MAX = 32768;
  localparam int WINDOW_COUNT_MAX = 1048575;
  localparam int JOURNAL_DEPTH = 512;

  // One applied request, kept for ring reads that race with traffic
  typedef struct {
    int index;
    longint accept_edge;
    bit [63:0] old_word;
    bit [63:0] new_word;
  } journal_entry_t;

  class mtr_model;

    bit [63:0] word [METERS];
    bit [24:0] profile [PROFILES];
    bit [15:0] window_number [PROFILES];
    int unsigned window_phase [PROFILES];
    int unsigned tick;
    journal_entry_t journal [$];

    function new();
      clear();
    endfunction

    // Reset state
    function void clear();
      foreach (word[i])
        word[i] = '0;
      for (int p = 0; p < PROFILES; p++) begin
        profile[p] = '0;
        window_number[p] = '0;
        window_phase[p] = 0;
      end
      tick = 0;
      journal.delete();
    endfunction

    // Profile fields
    static function longint first_value(bit [24:0] value);
      return longint'(value[23:16]) << value[15:12];
    endfunction

    static function longint second_value(bit [24:0] value);
      return longint'(value[11:4]) << value[3:0];
    endfunction

    static function bit profile_valid(bit [24:0] value);
      if (!value[24])
        return 1'b1;
      if (value[11:4] == 0)
        return 1'b0;
      return second_value(value) <= WINDOW_TICKS_MAX && first_value(value) <= WINDOW_LIMIT_MAX;
    endfunction

    static function bit [24:0] make_profile(bit mode, int first_mantissa, int first_exponent,
                                            int second_mantissa, int second_exponent);
      bit [24:0] value;
      value[24] = mode;
      value[23:16] = first_mantissa[7:0];
      value[15:12] = first_exponent[3:0];
      value[11:4] = second_mantissa[7:0];
      value[3:0] = second_exponent[3:0];
      return value;
    endfunction

    static function bit [63:0] make_word(int profile_number, int previous, int stamp, int count);
      bit [63:0] value;
      value[63:60] = profile_number[3:0];
      value[59:40] = previous[19:0];
      value[39:24] = stamp[15:0];
      value[23:0] = count[23:0];
      return value;
    endfunction

    // Current window count of a stored word, which token-bucket mode or the ring may have left out of range
    static function longint window_current(bit [63:0] value);
      longint count;
      count = longint'(signed'(value[23:0]));
      if (count < 0)
        return 0;
      if (count > WINDOW_COUNT_MAX)
        return WINDOW_COUNT_MAX;
      return count;
    endfunction

    function bit window_mode(int profile_number);
      return profile[profile_number][24];
    endfunction

    function int eighths(int profile_number);
      return int'((64'(window_phase[profile_number]) * 8) / second_value(profile[profile_number]));
    endfunction

    // Run the window clocks up to a tick
    function void advance(int unsigned to_tick);
      while (tick < to_tick) begin
        tick++;
        for (int p = 0; p < PROFILES; p++) begin
          if (profile[p][24]) begin
            window_phase[p]++;
            if (window_phase[p] >= second_value(profile[p])) begin
              window_phase[p] = 0;
              window_number[p]++;
            end
          end
        end
      end
    endfunction

    // One request at the present tick, returns the conform bit
    function bit apply(int index, int length, longint accept_edge);
      bit [63:0] value;
      bit [24:0] settings;
      bit [15:0] stamp;
      bit [15:0] delta;
      bit [15:0] new_stamp;
      int profile_number;
      bit conform;

      value = word[index];
      profile_number = value[63:60];
      settings = profile[profile_number];
      stamp = value[39:24];

      if (!settings[24]) begin
        longint count;
        longint refilled;

        // Refill and debit
        delta = tick[15:0] - stamp;
        new_stamp = tick[15:0];
        if (delta >= 16'd32768) begin
          delta = 0;
          new_stamp = stamp;
        end
        count = longint'(signed'(value[23:0]));
        refilled = count + first_value(settings) * longint'(delta);
        if (refilled > second_value(settings))
          refilled = second_value(settings);
        conform = refilled >= 0;
        if (conform)
          refilled = refilled - length;
        value[23:0] = refilled[23:0];
        value[39:24] = new_stamp;
      end else begin
        longint current;
        longint previous;
        longint estimate;

        // Roll the window
        delta = window_number[profile_number] - stamp;
        new_stamp = window_number[profile_number];
        current = window_current(value);
        previous = longint'(value[59:40]);
        if (delta == 1) begin
          previous = current;
          current = 0;
        end else if (delta == 16'hFFFF) begin
          new_stamp = stamp;
        end else if (delta != 0) begin
          previous = 0;
          current = 0;
        end

        // Estimate and add
        estimate = current + (previous * (8 - eighths(profile_number))) / 8;
        conform = estimate < first_value(settings);
        if (conform)
          current = current + length;
        value[19:0] = current[19:0];
        value[23:20] = '0;
        value[59:40] = previous[19:0];
        value[39:24] = new_stamp;
      end

      journal.push_back('{index: index, accept_edge: accept_edge, old_word: word[index], new_word: value});
      if (journal.size() > JOURNAL_DEPTH)
        void'(journal.pop_front());
      word[index] = value;
      return conform;
    endfunction

    // Ring write, returns the status
    function bit [1:0] ring_write(bit space, int index, bit [63:0] data);
      if (!space) begin
        if (index >= PROFILES)
          return STATUS_BAD;
        if (!profile_valid(data[24:0]))
          return STATUS_BAD;
        profile[index] = data[24:0];
        window_phase[index] = 0;
        return STATUS_OK;
      end
      word[index] = data;
      return STATUS_OK;
    endfunction

    // Status of a ring write, without applying it
    static function bit [1:0] write_status(bit space, int index, bit [63:0] data);
      if (space)
        return STATUS_OK;
      if (index >= PROFILES || !profile_valid(data[24:0]))
        return STATUS_BAD;
      return STATUS_OK;
    endfunction

    // Move a window clock restart from the tick the write was applied at to the tick the block reports
    function bit restart_clock(int profile_number, int unsigned applied_tick, bit [15:0] old_number,
                               int unsigned old_phase, bit [24:0] old_profile, bit [15:0] restart_tick);
      bit [15:0] late;
      int unsigned restart;
      int unsigned elapsed;
      bit [15:0] number;
      longint window;

      late = restart_tick - applied_tick[15:0];
      restart = applied_tick + late;
      if (late >= 16'd64 || restart > tick)
        return 1'b0;

      // Old clock up to the restart, new clock after it
      number = old_number;
      if (old_profile[24])
        number = old_number + 16'((longint'(old_phase) + late) / second_value(old_profile));
      elapsed = tick - restart;
      window_phase[profile_number] = 0;
      if (profile[profile_number][24]) begin
        window = second_value(profile[profile_number]);
        number = number + 16'(elapsed / window);
        window_phase[profile_number] = int'(elapsed % window);
      end
      window_number[profile_number] = number;
      return 1'b1;
    endfunction

    // Ring read of a profile, returns the status
    function bit [1:0] ring_read_profile(int index, output bit [63:0] data);
      data = '0;
      if (index >= PROFILES)
        return STATUS_BAD;
      data[24:0] = profile[index];
      return STATUS_OK;
    endfunction

    // Meter states that a ring read may see, oldest first
    function void read_candidates(int index, longint from_edge, ref bit [63:0] states [$]);
      bit first = 1'b1;
      states.delete();
      foreach (journal[i]) begin
        if (journal[i].index == index && journal[i].accept_edge >= from_edge) begin
          if (first)
            states.push_back(journal[i].old_word);
          first = 1'b0;
          states.push_back(journal[i].new_word);
        end
      end
      if (first)
        states.push_back(word[index]);
    endfunction

    // Compare a ring read against a state, allowing for a refresh since
    function bit read_matches(bit [63:0] expected, bit [63:0] seen);
      bit [24:0] settings;
      bit [15:0] stamp;
      bit [15:0] step;
      bit [15:0] reach;
      int profile_number;

      if (seen == expected)
        return 1'b1;
      if (seen[63:60] != expected[63:60])
        return 1'b0;
      profile_number = expected[63:60];
      settings = profile[profile_number];
      stamp = expected[39:24];
      step = seen[39:24] - stamp;

      if (!settings[24]) begin
        longint count;
        longint refilled;

        // Token bucket refreshed at a later tick, or clamped in place
        if (seen[59:40] != expected[59:40])
          return 1'b0;
        count = longint'(signed'(expected[23:0]));
        reach = tick[15:0] - stamp;
        if (reach >= 16'd32768) begin
          refilled = count > second_value(settings) ? second_value(settings) : count;
          return step == 0 && seen[23:0] == refilled[23:0];
        end
        if (step == 0 || step > reach)
          return 1'b0;
        refilled = count + first_value(settings) * longint'(step);
        if (refilled > second_value(settings))
          refilled = second_value(settings);
        return seen[23:0] == refilled[23:0];
      end else begin
        bit [19:0] current;
        bit [19:0] previous;

        // Window refreshed at a later window number
        if (seen[23:20] != 0)
          return 1'b0;
        current = 20'(window_current(expected));
        reach = window_number[profile_number] - stamp;
        if (reach == 16'hFFFF)
          return step == 0 && seen[59:0] == {expected[59:24], 4'b0, current};
        if (step == 0)
          return seen[59:0] == {expected[59:24], 4'b0, current};
        if (step > reach)
          return 1'b0;
        previous = step == 1 ? current : 20'd0;
        return seen[59:40] == previous && seen[19:0] == 0;
      end
    endfunction

  endclass

endpackage
