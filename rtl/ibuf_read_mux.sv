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

  logic               d4_valid;
  logic [BANK_W-1:0]  d4_bank;
  logic               d4_sop;
  logic               d4_eop;
  logic [BYTES_W-1:0] d4_bytes;
  logic [PORT_W-1:0]  d4_port;
  logic [PW-1:0]      d4_prio;
  logic               d4_mark;

  // D4
  always_ff @(posedge clk_deq) begin
    if (rst) begin
      d4_valid <= 1'b0;
      d4_bank <= '0;
      d4_sop <= 1'b0;
      d4_eop <= 1'b0;
      d4_bytes <= '0;
      d4_port <= '0;
      d4_prio <= '0;
      d4_mark <= 1'b0;
    end else begin
      d4_valid <= issue_valid;
      d4_bank <= issue_bank;
      d4_sop <= issue_sop;
      d4_eop <= issue_eop;
      d4_bytes <= issue_bytes;
      d4_port <= issue_port;
      d4_prio <= issue_prio;
      d4_mark <= issue_mark;
    end
  end

  // EGRESS REGISTERS
  always_ff @(posedge clk_deq) begin
    if (rst) begin
      tx_valid <= 1'b0;
      tx_sop <= 1'b0;
      tx_eop <= 1'b0;
      tx_bytes <= '0;
      tx_port <= '0;
      tx_prio <= '0;
      tx_ce <= 1'b0;
    end else begin
      tx_valid <= d4_valid;
      tx_sop <= d4_valid && d4_sop;
      tx_eop <= d4_valid && d4_eop;
      tx_bytes <= d4_valid ? d4_bytes : '0;
      tx_port <= d4_valid ? d4_port : '0;
      tx_prio <= d4_valid ? d4_prio : '0;
      tx_ce <= d4_valid && d4_mark;
    end
  end

  always_ff @(posedge clk_deq) begin
    tx_data <= bank_read_data[d4_bank];
  end

  assign egress_busy = d4_valid || tx_valid;

endmodule
