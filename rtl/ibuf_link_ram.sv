// One 128x64 link memory macro, both ports on core_clk behind their own gates.
module ibuf_link_ram
  import ibuf_pkg::*;
(
  input  logic                      write_clk,
  input  logic                      write_enable,
  input  logic [LINK_ADDRESS_W-1:0] write_address,
  input  logic [LINK_WORD_W-1:0]    write_data,
  input  logic [LINK_WORD_W-1:0]    write_mask,
  input  logic                      read_clk,
  input  logic                      read_enable,
  input  logic [LINK_ADDRESS_W-1:0] read_address,
  output logic [LINK_WORD_W-1:0]    read_data
);

  fakeregfile_128x64 u_ram (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
