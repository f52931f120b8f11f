// One 256x256 cell buffer bank.
module ibuf_bank_ram
  import ibuf_pkg::*;
(
  input  logic              clk,
  input  logic              enable,
  input  logic              write_enable,
  input  logic [ROW_W-1:0]  address,
  input  logic [DATA_W-1:0] write_data,
  output logic [DATA_W-1:0] read_data
);

  fakeram7_256x256 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
