// Framing, admission and storage of cells from the ingress FIFO.
module ibuf_enqueue
  import ibuf_pkg::*;
#(
  parameter int PRIOS = 4
) (
  input  logic                      clk_qm,
  input  logic                      rst,
  input  logic                      mac_active,             // mac domain out of reset, at core_clk

  // E0 CELL
  input  logic                      cell_valid,
  input  logic [DATA_W-1:0]         cell_data,
  input  logic [BYTES_W-1:0]        cell_bytes,
  input  logic                      cell_sop,
  input  logic                      cell_eop,
  input  logic [PORT_W-1:0]         cell_port,
  input  logic [PRIO_W-1:0]         cell_prio,
  input  logic                      cell_ect,

  // AQM
  output logic                      sop_valid,              // E1
  output logic [QUEUE_W-1:0]        sop_queue,
  output logic                      sop_ect,
  input  logic                      decision_drop,          // E5
  input  logic                      decision_mark,

  // QUEUE STATE
  output logic [QUEUE_W-1:0]        arrival_queue,          // E5
  input  logic [CELL_W-1:0]         arrival_tail,
  input  pending_entry_t            arrival_pending,
  input  logic                      arrival_drained,
  output logic                      store_valid,
  output logic [CELL_W-1:0]         store_cell,
  output pending_entry_t            store_entry,
  output logic                      truncate_valid,
  output logic [QUEUE_W-1:0]        truncate_queue,
  output logic                      truncate_single,

  // BANKS
  output logic                      write_request,
  input  logic                      write_ok,
  input  logic [CELL_W-1:0]         write_cell,
  output logic [DATA_W-1:0]         write_data,

  // LINK MEMORY
  output logic [1:0]                link_write_enable,
  output logic [LINK_ADDRESS_W-1:0] link_write_address,
  output logic [LINK_WORD_W-1:0]    link_write_data,
  output logic [LINK_WORD_W-1:0]    link_write_mask,
  output logic                      tail_write_valid,       // bypass to the pointer chase
  output logic [CELL_W-1:0]         tail_write_cell,
  output link_entry_t               tail_write_entry,

  // COUNTER EVENTS
  output logic                      drop_valid,
  output logic [QUEUE_W-1:0]        drop_queue,
  output logic                      mark_valid,
  output logic [QUEUE_W-1:0]        mark_queue,
  output logic                      orphan_event,
  output logic                      truncate_event,

  // WAKE-UP
  input  logic                      queue_wake,
  input  logic                      any_free,
  output logic                      qm_wake,
  output logic                      cnt_wake,
  output logic                      allocate_wake,
  output logic                      arrival_wake
);

endmodule
