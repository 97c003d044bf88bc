// Tick period patch logic

module mtr_tick_period_patch (
  input  logic clk,

  // Start registers, read at their inverted outputs
  input  logic core_reset_qn,
  input  logic ring_reset_qn,
  input  logic request_qn,
  input  logic request_masked_qn,
  input  logic core_running_qn,
  input  logic [5:0] prescaler_qn,
  input  logic [15:0] tick_qn,
  input  logic [2:0] state_qn,
  input  logic stale_qn,
  input  logic write_qn,
  input  logic index4_qn,
  input  logic [63:0] data_qn,
  input  logic space_qn,
  input  logic [9:0] access_index_qn,
  input  logic acknowledge_qn,
  input  logic freeze_qn,
  input  logic [1:0] status_qn,
  input  logic [63:0] read_data_qn,

  // Next states of the start logic
  input  logic [5:0] prescaler_next,
  input  logic [2:0] state_next,
  input  logic acknowledge_next,
  input  logic freeze_next,
  input  logic [1:0] status_next,
  input  logic [63:0] read_data_next,

  // Next states with the tick period
  output logic [5:0] prescaler_patched,
  output logic [2:0] state_patched,
  output logic acknowledge_patched,
  output logic freeze_patched,
  output logic [1:0] status_patched,
  output logic [63:0] read_data_patched
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] PROFILE = 3'd1;
  localparam logic [2:0] ACKNOWLEDGE = 3'd6;

  logic core_reset;
  logic request_live;
  logic core_running;
  logic [5:0] prescaler;
  logic [15:0] tick;
  logic [2:0] state;
  logic [63:0] data;
  logic [9:0] access_index;
  logic [15:0] next_tick;
  logic tick_advance;
  logic take_index;
  logic profile_period;
  logic period_access;
  logic period_valid;
  logic period_write;
  logic [7:0] next_period;
  logic [1:0] period_status;
  logic [63:0] period_answer;

  logic [7:0] period;
  logic [15:0] period_first_tick;
  logic [7:0] stretch;

  // Recover the register values
  assign core_reset = ~core_reset_qn;
  assign request_live = ~request_qn & ring_reset_qn & request_masked_qn;
  assign core_running = ~core_running_qn;
  assign prescaler = ~prescaler_qn;
  assign tick = ~tick_qn;
  assign state = ~state_qn;
  assign data = ~data_qn;
  assign access_index = ~access_index_qn;
  assign next_tick = tick + 16'd1;
  assign tick_advance = core_running & (prescaler == 6'd63);

  // Decode an access to index 16
  // Release 1.0 refuses index 16 in IDLE and never reaches PROFILE with it, so the start logic stays right in
  // every other case and only these two are overridden. The write itself ignores the core reset, as in the
  // timebase, where the reset wins over it for the period but not for the stretch loaded in that cycle.
  assign take_index = ~core_reset & (state == IDLE) & request_live & stale_qn & space_qn & (access_index == 10'd16);
  assign profile_period = (state == PROFILE) & ~index4_qn;
  assign period_access = ~core_reset & profile_period;
  assign period_valid = data[63:8] == '0 && data[7:6] != 2'b00;
  assign period_write = profile_period & ~write_qn & period_valid;

  // Answer an access to index 16
  assign period_status = (~write_qn & ~period_valid) ? 2'd3 : 2'd0;
  always_comb begin
    if (write_qn) begin
      period_answer = {32'd0, period_first_tick, 8'd0, period};
    end else if (period_valid) begin
      period_answer = {48'd0, next_tick};
    end else begin
      period_answer = '0;
    end
  end

  assign state_patched = take_index ? PROFILE : period_access ? (request_live ? ACKNOWLEDGE : IDLE) : state_next;
  assign acknowledge_patched = take_index ? ~acknowledge_qn : period_access ? request_live : acknowledge_next;
  assign freeze_patched = (take_index | period_access) ? ~freeze_qn : freeze_next;
  assign status_patched = take_index ? ~status_qn : period_access ? period_status : status_next;
  assign read_data_patched = take_index ? ~read_data_qn : period_access ? period_answer : read_data_next;

  // Hold the tick period
  always_ff @(posedge clk) begin
    if (core_reset) begin
      period <= 8'd64;
      period_first_tick <= '0;
    end else if (period_write) begin
      period <= data[7:0];
      period_first_tick <= next_tick;
    end
  end

  // Count the extra cycles of a tick
  assign next_period = period_write ? data[7:0] : period;

  always_ff @(posedge clk) begin
    if (!core_running) begin
      stretch <= '0;
    end else if (tick_advance) begin
      stretch <= next_period - 8'd64;
    end else if (stretch != 8'd0) begin
      stretch <= stretch - 8'd1;
    end
  end

  // Hold the prescaler during the extra cycles
  assign prescaler_patched = (core_running && stretch != 8'd0) ? prescaler : prescaler_next;

endmodule
