// Simulation model of the 32x46 two-port register file macro with a bit write mask.
module fakeregfile_32x46 (
  input             wclk,
  input             wen_in,
  input      [4:0]  waddr_in,
  input      [45:0] wdata_in,
  input      [45:0] wmask_in,
  input             rclk,
  input             ren_in,
  input      [4:0]  raddr_in,
  output reg [45:0] rdata_out
);

  reg [45:0] memory [0:31];

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
