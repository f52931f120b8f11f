// Ingress FIFO storage on six 32x46 register file macros.
module ibuf_fifo_ram (
  input  logic         write_clk,
  input  logic         write_enable,
  input  logic [4:0]   write_address,
  input  logic [275:0] write_data,
  input  logic         read_clk,
  input  logic         read_enable,
  input  logic [4:0]   read_address,
  output logic [275:0] read_data
);

  for (genvar m = 0; m < 6; m++) begin : g_macro
    fakeregfile_32x46 u_ram (
      .wclk      (write_clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data[46*m +: 46]),
      .wmask_in  ({46{1'b1}}),
      .rclk      (read_clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data[46*m +: 46])
    );
  end

endmodule
