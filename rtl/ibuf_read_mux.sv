// Bank read mux and egress registers.
module ibuf_read_mux
  import ibuf_pkg::*;
#(
  parameter int PRIOS = 4,
  localparam int PW = (PRIOS <= 2) ? 1 : (PRIOS <= 4) ? 2 : 3
) (
  input  logic                         clk_deq,
  input  logic                         rst,

  // D3 ISSUE
  input  logic                         issue_valid,
  input  logic [BANK_W-1:0]            issue_bank,
  input  logic                         issue_sop,
  input  logic                         issue_eop,
  input  logic [BYTES_W-1:0]           issue_bytes,
  input  logic [PORT_W-1:0]            issue_port,
  input  logic [PW-1:0]                issue_prio,
  input  logic                         issue_mark,

  // D4 READ DATA
  input  logic [BANKS-1:0][DATA_W-1:0] bank_read_data,

  // EGRESS
  output logic                         tx_valid,
  output logic [DATA_W-1:0]            tx_data,
  output logic [BYTES_W-1:0]           tx_bytes,
  output logic                         tx_sop,
  output logic                         tx_eop,
  output logic [PORT_W-1:0]            tx_port,
  output logic [PW-1:0]                tx_prio,
  output logic                         tx_ce,
  output logic                         egress_busy
);

endmodule
