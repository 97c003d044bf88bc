// Group merge and bank dispatch

module mtr_dispatch import mtr_pkg::*; (
  input  logic clk,
  input  logic rst,

  input  logic head_valid,
  input  logic [PORTS-1:0] head_request_valid,
  input  logic [PORTS-1:0][INDEX_BITS-1:0] head_index,
  input  logic [PORTS-1:0][LENGTH_BITS-1:0] head_length,
  input  logic [PORTS-1:0][TAG_BITS-1:0] head_tag,
  input  logic head_tick_lsb,
  output logic head_pop,

  input  logic [BANKS-1:0][2:0] queue_free,
  output logic [BANKS-1:0][PORTS-1:0] group_write,
  output group_t [BANKS-1:0][PORTS-1:0] group_in
);

  logic [PORTS-1:0] leader;
  logic [PORTS-1:0][PORTS-1:0] members;
  logic [PORTS-1:0][2:0] bank;
  logic [PORTS-1:0] written;
  logic [PORTS-1:0] pending;
  logic [PORTS-1:0][1:0] rank;
  logic [PORTS-1:0][2:0] free;
  logic [PORTS-1:0] fits;

  // Merge requests to one meter under the lowest port
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      leader[p] = head_request_valid[p];
      for (int q = 0; q < p; q++) begin
        if (head_request_valid[q] && head_index[q] == head_index[p]) begin
          leader[p] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        members[p][q] = q >= p && head_request_valid[q] && head_index[q] == head_index[p];
      end
    end
  end

  // Rank each waiting group among those of its bank
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      bank[p] = head_index[p][2:0];
      pending[p] = head_valid & leader[p] & ~written[p];
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      rank[p] = 2'd0;
      for (int q = 0; q < p; q++) begin
        if (pending[q] && bank[q] == bank[p]) begin
          rank[p] = rank[p] + 2'd1;
        end
      end
    end
  end

  // Write the groups that have a free slot
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      free[p] = queue_free[bank[p]];
      fits[p] = pending[p] & ({1'b0, rank[p]} < free[p]);
    end
  end

  assign head_pop = head_valid & ((pending & ~fits) == '0);

  always_ff @(posedge clk) begin
    if (rst || head_pop) begin
      written <= '0;
    end else begin
      written <= written | fits;
    end
  end

  // Steer each group to its bank lane
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int lane = 0; lane < PORTS; lane++) begin
        group_write[b][lane] = 1'b0;
        group_in[b][lane].addr = '0;
        group_in[b][lane].request_valid = '0;
        group_in[b][lane].length = head_length;
        group_in[b][lane].tag = head_tag;
        group_in[b][lane].tick_lsb = head_tick_lsb;
        for (int p = lane; p < PORTS; p++) begin
          if (fits[p] && bank[p] == 3'(b) && rank[p] == 2'(lane)) begin
            group_write[b][lane] = 1'b1;
            group_in[b][lane].addr = head_index[p][INDEX_BITS-1:3];
            group_in[b][lane].request_valid = members[p];
          end
        end
      end
    end
  end

endmodule
