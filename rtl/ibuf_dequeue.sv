// Scheduler, pointer chase, issue queue and credit counter.
module ibuf_dequeue
  import ibuf_pkg::*;
#(
  parameter int PRIOS = 4,
  localparam int QUEUES = 8 * PRIOS,
  localparam int PW = (PRIOS <= 2) ? 1 : (PRIOS <= 4) ? 2 : 3
) (
  input  logic                              clk_deq,
  input  logic                              clk_core,             // credit counter
  input  logic                              rst,

  // EGRESS CREDIT
  input  logic                              tx_credit,
  output logic [CREDIT_W-1:0]               credits,

  // REGISTERS
  input  logic [QUEUES-1:0][QUANTUM_W-1:0]  quantum,

  // QUEUE STATE
  input  logic [QUEUES-1:0]                 eligible,
  output logic                              grant_valid,
  output logic [QUEUE_W-1:0]                grant_queue,
  output logic [QUEUE_W-1:0]                head_queue,
  input  logic [CELL_W-1:0]                 head,
  output logic [QUEUE_W-1:0]                chase_queue,
  input  logic [CELL_W-1:0]                 chase_tail,
  input  pending_entry_t                    chase_pending,
  output logic                              head_write_valid,
  output logic [QUEUE_W-1:0]                head_write_queue,
  output logic [CELL_W-1:0]                 head_write_cell,
  output logic                              drain_valid,
  output logic [QUEUE_W-1:0]                drain_queue,
  output logic                              release_valid,
  output logic [QUEUE_W-1:0]                release_queue,

  // LINK MEMORY
  output logic                              link_read_enable,
  output logic [LINK_ADDRESS_W-1:0]         link_read_address,
  input  logic [1:0][LINK_WORD_W-1:0]       link_read_data,
  input  logic                              tail_write_valid,
  input  logic [CELL_W-1:0]                 tail_write_cell,
  input  link_entry_t                       tail_write_entry,

  // BANKS
  output logic                              read_request,
  output logic [CELL_W-1:0]                 read_cell,
  input  logic                              read_grant,
  output logic [BANKS-1:0]                  release_bank,
  output logic [ROW_W-1:0]                  release_row,

  // D3 ISSUE
  output logic                              issue_valid,
  output logic [BANK_W-1:0]                 issue_bank,
  output logic                              issue_sop,
  output logic                              issue_eop,
  output logic [BYTES_W-1:0]                issue_bytes,
  output logic [PORT_W-1:0]                 issue_port,
  output logic [PW-1:0]                     issue_prio,
  output logic                              issue_mark,

  // WAKE-UP
  input  logic                              arrival_wake,
  input  logic                              egress_busy,
  output logic                              deq_wake,
  output logic                              queue_wake,
  output logic [BANKS-1:0]                  release_wake
);

endmodule
