// Header bus stages

module mtr_header_pipe import mtr_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  logic [HEADER_BITS-1:0] in_data,
  output logic out_valid,
  output logic [HEADER_BITS-1:0] out_data
);

  logic stage1_valid;
  logic [HEADER_BITS-1:0] stage1_data;
  logic stage2_valid;
  logic [HEADER_BITS-1:0] stage2_data;

  // Valid stages
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // Data stages
  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage1_data <= in_data;
    end
    if (stage1_valid) begin
      stage2_data <= stage1_data;
    end
  end

  // Drop valid as soon as the core reset is asserted
  assign out_valid = stage2_valid & ~rst;
  assign out_data = stage2_data;

endmodule
