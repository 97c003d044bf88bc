// Meter bank

module mtr_bank import mtr_pkg::*; #(
  parameter int BANK = 0,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [PORTS-1:0] group_write,
  input  group_t [PORTS-1:0] group_in,
  output logic [2:0] queue_free,
  input  logic [TICK_BITS-1:0] tick,
  input  logic tick_advance,
  input  logic sweep_allowed,
  input  logic core_running,
  output logic clear_done,
  output logic [3:0] profile_index,
  input  profile_t profile,
  input  window_clock_t window_clock,
  input  logic hold,
  output logic idle,
  input  logic ring_request,
  input  logic ring_write,
  input  logic [ADDR_BITS-1:0] ring_addr,
  input  logic [WORD_BITS-1:0] ring_write_data,
  output logic ring_done,
  output logic [WORD_BITS-1:0] ring_read_data,
  output logic [PORTS-1:0] result_valid,
  output logic [PORTS-1:0][TAG_BITS-1:0] result_tag,
  output logic [PORTS-1:0] result_conform
);

  localparam int REFRESH_PATIENCE = 32;

  logic pipe_clk;
  logic gate_enable;
  logic start_allowed;
  logic head_issue;
  logic refresh_issue;
  logic ring_start;
  logic update_busy;
  logic pipe_empty;
  logic b1_valid;
  group_t b1_group;

  // Meter clear

  logic [ADDR_BITS-1:0] clear_addr;

  // Zero every word after reset, one per cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_addr <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_addr <= clear_addr + 1'b1;
      clear_done <= &clear_addr;
    end
  end

  // Group queue

  group_t queue_entry [QUEUE_DEPTH];
  logic [2:0] queue_count;
  logic [2:0] queue_kept;
  logic [2:0] write_count;
  logic [PORTS-1:0][2:0] lane_slot;

  assign queue_free = 3'(QUEUE_DEPTH) - queue_count + 3'(head_issue);
  assign queue_kept = queue_count - 3'(head_issue);

  // Place each written lane behind the ones before it
  always_comb begin
    write_count = '0;
    for (int lane = 0; lane < PORTS; lane++) begin
      lane_slot[lane] = queue_kept + write_count;
      write_count = write_count + 3'(group_write[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_kept + write_count;
    end
  end

  // Shift on a pop, then load the written lanes
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (head_issue && (slot + 1 < QUEUE_DEPTH)) begin
        queue_entry[slot] <= queue_entry[(slot + 1) % QUEUE_DEPTH];
      end
      for (int lane = 0; lane < PORTS; lane++) begin
        if (group_write[lane] && (lane_slot[lane] == 3'(slot))) begin
          queue_entry[slot] <= group_in[lane];
        end
      end
    end
  end

  // Refresh schedule

  logic refresh_pending;
  logic [5:0] refresh_wait;
  logic [ADDR_BITS-1:0] refresh_addr;
  logic refresh_due;
  group_t refresh_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_pending <= 1'b0;
      refresh_wait <= '0;
      refresh_addr <= '0;
    end else if (refresh_issue) begin
      refresh_pending <= 1'b0;
      refresh_wait <= '0;
      refresh_addr <= refresh_addr + 1'b1;
    end else if (tick_advance && core_running && !refresh_pending) begin
      refresh_pending <= 1'b1;
      refresh_wait <= '0;
    end else if (refresh_pending && !refresh_wait[5]) begin
      refresh_wait <= refresh_wait + 1'b1;
    end
  end

  // Go ahead of the queue once the refresh has waited long enough
  assign refresh_due = refresh_pending && sweep_allowed && ((queue_count == '0) || (refresh_wait >= 6'(REFRESH_PATIENCE)));

  // Evaluate the refresh at the previous tick
  always_comb begin
    refresh_group = '0;
    refresh_group.addr = refresh_addr;
    refresh_group.tick_lsb = !tick[0];
  end

  // B0 stage

  logic head_blocked;
  logic refresh_blocked;
  group_t b0_group;

  assign start_allowed = clear_done && !ring_request;

  // Hold back a group whose meter is in B1, because its write would land too late to forward
  assign head_blocked = b1_valid && (b1_group.addr == queue_entry[0].addr);
  assign refresh_blocked = b1_valid && (b1_group.addr == refresh_addr);

  assign refresh_issue = start_allowed && !hold && refresh_due && !refresh_blocked;
  assign head_issue = start_allowed && !(refresh_due && !hold) && (queue_count != '0) && !head_blocked;
  assign b0_group = refresh_issue ? refresh_group : queue_entry[0];

  // B1 stage

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      b1_valid <= 1'b0;
    end else begin
      b1_valid <= head_issue || refresh_issue;
    end
  end

  always_ff @(posedge pipe_clk) begin
    b1_group <= b0_group;
  end

  // Ring access

  logic ring_finish;

  // Start only on an empty pipe, and answer in the next cycle
  assign ring_start = ring_request && !ring_finish && clear_done && pipe_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_finish <= 1'b0;
    end else begin
      ring_finish <= ring_start;
    end
  end

  assign ring_done = ring_finish;

  // Meter SRAM

  logic read_enable;
  logic [ADDR_BITS-1:0] read_addr;
  logic [WORD_BITS-1:0] read_data;
  logic write_enable;
  logic [ADDR_BITS-1:0] write_addr;
  logic [WORD_BITS-1:0] write_data;
  logic update_write_valid;
  logic [ADDR_BITS-1:0] update_write_addr;
  logic [WORD_BITS-1:0] update_write_data;

  assign read_enable = head_issue || refresh_issue || (ring_start && !ring_write);
  assign read_addr = ring_start ? ring_addr : b0_group.addr;

  always_comb begin
    if (!clear_done) begin
      write_enable = 1'b1;
      write_addr = clear_addr;
      write_data = '0;
    end else if (ring_start) begin
      write_enable = ring_write;
      write_addr = ring_addr;
      write_data = ring_write_data;
    end else begin
      write_enable = update_write_valid;
      write_addr = update_write_addr;
      write_data = update_write_data;
    end
  end

  mtr_sram_2p u_sram (
    .clk(clk),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .write_data(write_data)
  );

  assign ring_read_data = read_data;

  // Profile of a same-edge read
  // The macro defines no read data when a write to the same word shares the edge. The reading group is then at
  // distance 6 from the writing one and is always forwarded from the history, so of its read it uses only the
  // profile number, which is taken from the word being written.
  logic collision;
  logic [3:0] collision_profile;
  logic [WORD_BITS-1:0] update_read_data;

  always_ff @(posedge clk) begin
    if (read_enable) begin
      collision <= write_enable && (write_addr == read_addr);
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable && write_enable && (write_addr == read_addr)) begin
      collision_profile <= write_data[WORD_PROFILE_LSB +: 4];
    end
  end

  always_comb begin
    update_read_data = read_data;
    if (collision) begin
      update_read_data[WORD_PROFILE_LSB +: 4] = collision_profile;
    end
  end

  // B2 to W stages

  mtr_meter_update u_update (
    .clk(pipe_clk),
    .rst(rst),
    .tick(tick),
    .b1_valid(b1_valid),
    .b1_group(b1_group),
    .read_data(update_read_data),
    .profile_index(profile_index),
    .profile(profile),
    .window_clock(window_clock),
    .write_valid(update_write_valid),
    .write_addr(update_write_addr),
    .write_data(update_write_data),
    .busy(update_busy),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_conform(result_conform)
  );

  assign pipe_empty = !b1_valid && !update_busy;
  assign idle = pipe_empty && (queue_count == '0);

  // Pipe clock gate

  // Keep the gate open while anything is queued, in flight, remembered or resetting
  assign gate_enable = rst || !clear_done || (queue_count != '0) || refresh_pending || ring_request || ring_finish || !pipe_empty;

  mtr_clock_gate u_pipe_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(pipe_clk)
  );

endmodule
