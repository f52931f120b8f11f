// Regional clock gate enables, registered one cycle ahead of the edges they pass.
module ibuf_gate_ctrl
  import ibuf_pkg::*;
(
  input  logic             clk_core,

  // FORCED ON
  input  logic             rst_trunk,
  input  logic [BANKS-1:0] rst_bank,
  input  logic             rst_qm,
  input  logic             rst_deq,
  input  logic             rst_cnt,
  input  logic             mac_active,           // mac_rst_n high, at core_clk
  input  logic             clock_gate_off,

  // WAKE-UP
  input  logic [BANKS-1:0] bank_wake,
  input  logic             qm_wake,
  input  logic             fifo_wake,
  input  logic             deq_wake,
  input  logic             cnt_wake,
  input  logic             access_wake,
  input  logic             quantum_busy,

  // ENABLES
  output logic [BANKS-1:0] enable_bank,
  output logic             enable_qm,
  output logic             enable_deq,
  output logic             enable_cnt
);

  // A reset that reaches a region holds its gate open, so that every flop behind it takes the reset.
  logic             forced;
  logic [BANKS-1:0] enable_bank_q;
  logic             enable_qm_q;
  logic             enable_deq_q;
  logic             enable_cnt_q;

  assign forced = rst_trunk || clock_gate_off;

  always_ff @(posedge clk_core) begin
    enable_bank_q <= {BANKS{forced}} | rst_bank | bank_wake;
    enable_qm_q <= forced || rst_qm || !mac_active || qm_wake || fifo_wake || access_wake;
    enable_deq_q <= forced || rst_deq || deq_wake || access_wake || quantum_busy;
    enable_cnt_q <= forced || rst_cnt || cnt_wake || access_wake || quantum_busy;
  end

  assign enable_bank = enable_bank_q;
  assign enable_qm = enable_qm_q;
  assign enable_deq = enable_deq_q;
  assign enable_cnt = enable_cnt_q;

endmodule
