// Register file macro model

module fakeregfile_128x64 (
  input  logic rclk,
  input  logic wclk,
  input  logic ren_in,
  input  logic [6:0] raddr_in,
  output logic [63:0] rdata_out,
  input  logic wen_in,
  input  logic [6:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // Read port
  // The macro defines no read data when a write to the same address shares the edge. The model returns the old
  // word inverted then, so that any use of such a read shows up in simulation.
  always_ff @(posedge rclk) begin
    if (ren_in && wen_in && (raddr_in == waddr_in)) begin
      rdata_out <= ~memory[raddr_in];
    end else if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Write port, bits under the mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
