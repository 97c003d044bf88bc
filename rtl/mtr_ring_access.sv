// Ring access, core side

module mtr_ring_access import mtr_pkg::*; #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic ring_reset,
  input  logic core_running,
  input  logic [TICK_BITS-1:0] tick,
  input  logic tick_advance,

  input  logic access_request,
  input  logic access_write,
  input  logic access_space,
  input  logic [INDEX_BITS-1:0] access_index,
  input  logic [WORD_BITS-1:0] access_data,
  output logic access_acknowledge,
  output logic [1:0] access_status,
  output logic [WORD_BITS-1:0] access_read_data,

  output logic freeze,
  input  logic ingress_empty,
  input  logic [BANKS-1:0][2:0] queue_free,
  output logic hold,
  input  logic [BANKS-1:0] bank_idle,
  output logic [BANKS-1:0] bank_request,
  output logic bank_write,
  output logic [ADDR_BITS-1:0] bank_addr,
  output logic [WORD_BITS-1:0] bank_write_data,
  input  logic [BANKS-1:0] bank_done,
  input  logic [BANKS-1:0][WORD_BITS-1:0] bank_read_data,

  output logic [3:0] profile_index,
  output logic profile_write,
  output profile_t profile_write_data,
  input  logic profile_write_valid,
  input  profile_t profile_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    PROFILE,
    DRAIN,
    HOLD,
    WRITE,
    METER,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic request_live;
  logic stale;
  logic abandoned;
  logic write;
  logic [INDEX_BITS-1:0] index;
  logic [WORD_BITS-1:0] data;
  logic [2:0] bank;
  logic queues_empty;
  logic write_ready;
  logic meter_done;
  logic performing;
  logic finish;
  logic [TICK_BITS-1:0] write_tick;
  logic acknowledge;
  logic answer_load;
  logic [1:0] answer_status;
  logic [WORD_BITS-1:0] answer_data;

  // Mask the request level from a ring reset until the level has been seen low
  // The node drops its request at its first ring edge in reset, but that edge
  // can come later than the end of a short reset as seen here. Without the mask
  // the request from before the reset would be taken again and performed twice.
  logic request_masked;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_masked <= 1'b0;
    end else if (ring_reset) begin
      request_masked <= 1'b1;
    end else if (!access_request) begin
      request_masked <= 1'b0;
    end
  end

  assign request_live = access_request & ~ring_reset & ~request_masked;

  // Copy the held flit when the access starts
  always_ff @(posedge clk) begin
    if (state == IDLE && request_live) begin
      write <= access_write;
      index <= access_index;
      data <= access_data;
    end
  end

  assign bank = index[2:0];
  assign bank_write = write;
  assign bank_addr = index[INDEX_BITS-1:3];
  assign bank_write_data = data;
  assign profile_index = index[3:0];
  assign profile_write_data = data[PROFILE_BITS-1:0];

  // Every queue has drained once none holds a group after this cycle
  always_comb begin
    queues_empty = ingress_empty;
    for (int b = 0; b < BANKS; b++) begin
      if (queue_free[b] != 3'(QUEUE_DEPTH)) begin
        queues_empty = 1'b0;
      end
    end
  end

  // Finish a profile write once every bank pipe is empty under hold
  assign write_ready = state == WRITE && (&bank_idle);
  assign profile_write = write_ready & ~rst;
  assign meter_done = state == METER && (|(bank_done & bank_request));
  assign performing = state == DRAIN || state == HOLD || state == WRITE || state == METER;
  assign finish = write_ready | meter_done;

  // Report the tick from which the new window phase counts
  assign write_tick = tick + {{(TICK_BITS - 1){1'b0}}, tick_advance};

  // Choose the answer of a finishing access
  always_comb begin
    answer_load = 1'b0;
    answer_status = STATUS_OK;
    answer_data = '0;
    case (state)
      IDLE: begin
        if (request_live && !stale && !access_space && access_index > 10'd15) begin
          answer_load = 1'b1;
          answer_status = STATUS_BAD;
        end
      end

      PROFILE: begin
        if (!write) begin
          answer_load = 1'b1;
          answer_data = {{(WORD_BITS - PROFILE_BITS){1'b0}}, profile_read_data};
        end else if (!profile_write_valid) begin
          answer_load = 1'b1;
          answer_status = STATUS_BAD;
        end
      end

      WRITE: begin
        answer_load = write_ready;
        answer_data = {{(WORD_BITS - TICK_BITS){1'b0}}, write_tick};
      end

      METER: begin
        answer_load = meter_done;
        answer_data = write ? '0 : bank_read_data[bank];
      end

      default: begin
        answer_load = 1'b0;
      end
    endcase
  end

  // Keep the answer through a core reset, because the ring side may be sampling it behind its synchronized
  // acknowledge. A stale request gets no new answer, since the ring side sees the reset no later than the
  // acknowledge and then answers "core in reset" itself.
  always_ff @(posedge clk) begin
    if (answer_load && !rst) begin
      access_status <= answer_status;
      access_read_data <= answer_data;
    end
  end

  // Raise the acknowledge a cycle after the answer, so that a reset that strikes the answer's edge can never
  // show an acknowledge with the previous answer
  always_ff @(posedge clk) begin
    if (rst) begin
      access_acknowledge <= 1'b0;
    end else begin
      access_acknowledge <= acknowledge;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      stale <= 1'b1;
      abandoned <= 1'b0;
      freeze <= 1'b0;
      hold <= 1'b0;
      bank_request <= '0;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (!request_live) begin
            // Perform no request before the clear has ended
            if (core_running) begin
              stale <= 1'b0;
            end
          end else if (stale) begin
            // A request level seen from a core reset until the core runs is answered, not performed
            acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end else if (!access_space && access_index > 10'd15) begin
            acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end else if (!access_space) begin
            state <= PROFILE;
          end else begin
            bank_request[access_index[2:0]] <= 1'b1;
            state <= METER;
          end
        end

        // Read at once, refuse a bad write, or stop requests for a good one
        PROFILE: begin
          if (!write) begin
            acknowledge <= request_live;
            state <= request_live ? ACKNOWLEDGE : IDLE;
          end else if (!profile_write_valid) begin
            acknowledge <= request_live;
            state <= request_live ? ACKNOWLEDGE : IDLE;
          end else begin
            freeze <= 1'b1;
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (queues_empty) begin
            hold <= 1'b1;
            state <= HOLD;
          end
        end

        // Give hold one cycle to stop the banks before idle is trusted
        HOLD: begin
          state <= WRITE;
        end

        WRITE: begin
          if (write_ready) begin
            freeze <= 1'b0;
            hold <= 1'b0;
          end
        end

        METER: begin
          if (meter_done) begin
            bank_request <= '0;
          end
        end

        ACKNOWLEDGE: begin
          if (!request_live) begin
            if (core_running) begin
              stale <= 1'b0;
            end
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // After a ring reset the access is finished but never acknowledged
      if (finish) begin
        if (abandoned || !request_live) begin
          state <= IDLE;
        end else begin
          acknowledge <= 1'b1;
          state <= ACKNOWLEDGE;
        end
      end else if (performing && !request_live) begin
        abandoned <= 1'b1;
      end
    end
  end

endmodule
