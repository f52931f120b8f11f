// Queue manager units with their memories and regional clock gates, as the top connects them.
module qm_cluster
  import ibuf_pkg::*;
#(
  parameter int PRIOS = 4,
  parameter bit GATES_OPEN = 1'b0,
  localparam int QUEUES = 8 * PRIOS,
  localparam int PW = (PRIOS <= 2) ? 1 : (PRIOS <= 4) ? 2 : 3
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 mac_active,

  // E0 CELL
  input  logic                                 cell_valid,
  input  logic [DATA_W-1:0]                    cell_data,
  input  logic [BYTES_W-1:0]                   cell_bytes,
  input  logic                                 cell_sop,
  input  logic                                 cell_eop,
  input  logic [PORT_W-1:0]                    cell_port,
  input  logic [PRIO_W-1:0]                    cell_prio,
  input  logic                                 cell_ect,
  input  logic                                 fifo_wake,
  output logic                                 qm_enabled,

  // REGISTERS
  input  logic [QUEUES-1:0][THRESHOLD_W-1:0]   min_th,
  input  logic [QUEUES-1:0][THRESHOLD_W-1:0]   max_th,
  input  logic [QUEUES-1:0][PROBABILITY_W-1:0] max_p,
  input  logic [QUEUES-1:0][PROBABILITY_W-1:0] slope,
  input  logic [QUEUES-1:0][WEIGHT_W-1:0]      weight,
  input  logic [QUEUES-1:0][LENGTH_W-1:0]      limit,
  input  logic [QUEUES-1:0][QUANTUM_W-1:0]     quantum,
  input  logic [FREE_W-1:0]                    reserve,

  // EGRESS
  input  logic                                 tx_credit,
  output logic                                 tx_valid,
  output logic [DATA_W-1:0]                    tx_data,
  output logic [BYTES_W-1:0]                   tx_bytes,
  output logic                                 tx_sop,
  output logic                                 tx_eop,
  output logic [PORT_W-1:0]                    tx_port,
  output logic [PW-1:0]                        tx_prio,
  output logic                                 tx_ce,

  // STATUS AND EVENTS
  output logic [QUEUES-1:0][LENGTH_W-1:0]      queue_length,
  output logic [FREE_W-1:0]                    free_cells,
  output logic [CREDIT_W-1:0]                  credits,
  output logic                                 drop_valid,
  output logic [QUEUE_W-1:0]                   drop_queue,
  output logic                                 mark_valid,
  output logic [QUEUE_W-1:0]                   mark_queue,
  output logic                                 orphan_event,
  output logic                                 truncate_event,
  output logic                                 clk_cnt
);

  logic clk_qm;
  logic clk_deq;
  logic [BANKS-1:0] clk_bank;
  logic qm_wake;
  logic deq_wake;
  logic cnt_wake;
  logic [BANKS-1:0] bank_wake;
  logic deq_enabled;
  logic cnt_enabled;
  logic [BANKS-1:0] bank_enabled;

  logic sop_valid;
  logic [QUEUE_W-1:0] sop_queue;
  logic sop_ect;
  logic decision_drop;
  logic decision_mark;
  logic [AVERAGE_W-1:0] average;
  logic [LENGTH_W-1:0] length;
  logic average_write_valid;
  logic [QUEUE_W-1:0] average_write_queue;
  logic [AVERAGE_W-1:0] average_write_value;
  logic [QUEUE_W-1:0] arrival_queue;
  logic [CELL_W-1:0] arrival_tail;
  pending_entry_t arrival_pending;
  logic arrival_drained;
  logic store_valid;
  logic [CELL_W-1:0] store_cell;
  pending_entry_t store_entry;
  logic truncate_valid;
  logic [QUEUE_W-1:0] truncate_queue;
  logic truncate_single;
  logic write_request;
  logic write_ok;
  logic [CELL_W-1:0] write_cell;
  logic [DATA_W-1:0] write_data;
  logic [1:0] link_write_enable;
  logic [LINK_ADDRESS_W-1:0] link_write_address;
  logic [LINK_WORD_W-1:0] link_write_data;
  logic [LINK_WORD_W-1:0] link_write_mask;
  logic tail_write_valid;
  logic [CELL_W-1:0] tail_write_cell;
  link_entry_t tail_write_entry;
  logic queue_wake;
  logic any_free;
  logic allocate_wake;
  logic arrival_wake;
  logic [QUEUES-1:0] eligible;
  logic grant_valid;
  logic [QUEUE_W-1:0] grant_queue;
  logic [QUEUE_W-1:0] head_queue;
  logic [CELL_W-1:0] head;
  logic [CELL_W-1:0] head_tail;
  logic [QUEUE_W-1:0] chase_queue;
  logic [CELL_W-1:0] chase_tail;
  pending_entry_t chase_pending;
  logic head_write_valid;
  logic [QUEUE_W-1:0] head_write_queue;
  logic [CELL_W-1:0] head_write_cell;
  logic drain_valid;
  logic [QUEUE_W-1:0] drain_queue;
  logic release_valid;
  logic [QUEUE_W-1:0] release_queue;
  logic link_read_enable;
  logic [LINK_ADDRESS_W-1:0] link_read_address;
  logic [1:0][LINK_WORD_W-1:0] link_read_data;
  logic read_request;
  logic [CELL_W-1:0] read_cell;
  logic read_grant;
  logic [BANKS-1:0] release_bank;
  logic [ROW_W-1:0] release_row;
  logic issue_valid;
  logic [BANK_W-1:0] issue_bank;
  logic issue_sop;
  logic issue_eop;
  logic [BYTES_W-1:0] issue_bytes;
  logic [PORT_W-1:0] issue_port;
  logic [PW-1:0] issue_prio;
  logic issue_mark;
  logic egress_busy;
  logic [BANKS-1:0] release_wake;
  logic [BANKS-1:0] prefetch_valid;
  logic [BANKS-1:0][ROW_W-1:0] prefetch_row;
  logic [BANKS-1:0][BANK_FREE_W-1:0] free_count;
  logic [BANKS-1:0] refill_wake;
  logic [BANKS-1:0] allocate;
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write_enable;
  logic [BANKS-1:0][ROW_W-1:0] bank_address;
  logic [BANKS-1:0][DATA_W-1:0] bank_read_data;

  // CLOCK GATES
  // The reset holds every gate open, as the gate controller does.
  test_clock_gate u_cg_qm (.clk(clk), .wake(qm_wake || fifo_wake), .force_open(GATES_OPEN || rst), .enable_latched(qm_enabled), .gated_clk(clk_qm));
  test_clock_gate u_cg_deq (.clk(clk), .wake(deq_wake), .force_open(GATES_OPEN || rst), .enable_latched(deq_enabled), .gated_clk(clk_deq));
  test_clock_gate u_cg_cnt (.clk(clk), .wake(cnt_wake), .force_open(GATES_OPEN || rst), .enable_latched(cnt_enabled), .gated_clk(clk_cnt));

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    test_clock_gate u_cg_bank (.clk(clk), .wake(bank_wake[b]), .force_open(GATES_OPEN || rst), .enable_latched(bank_enabled[b]), .gated_clk(clk_bank[b]));

    ibuf_free_map u_free_map (
      .clk_bank       (clk_bank[b]),
      .rst            (rst),
      .allocate       (allocate[b]),
      .release_valid  (release_bank[b]),
      .release_row    (release_row),
      .prefetch_valid (prefetch_valid[b]),
      .prefetch_row   (prefetch_row[b]),
      .free_count     (free_count[b]),
      .refill_wake    (refill_wake[b])
    );

    ibuf_bank_ram u_bank_ram (
      .clk          (clk),
      .enable       (bank_enable[b]),
      .write_enable (bank_write_enable[b]),
      .address      (bank_address[b]),
      .write_data   (write_data),
      .read_data    (bank_read_data[b])
    );
  end

  for (genvar m = 0; m < 2; m++) begin : g_link
    ibuf_link_ram u_link_ram (
      .clk           (clk),
      .write_enable  (link_write_enable[m]),
      .write_address (link_write_address),
      .write_data    (link_write_data),
      .write_mask    (link_write_mask),
      .read_enable   (link_read_enable),
      .read_address  (link_read_address),
      .read_data     (link_read_data[m])
    );
  end

  // SCAN OFF
  logic scan_en;

  assign scan_en = 1'b0;

  ibuf_enqueue #(.PRIOS(PRIOS)) u_enqueue (.clk_qm(clk_qm), .clk_core(clk), .*);

  ibuf_aqm #(.PRIOS(PRIOS)) u_aqm (.clk_qm(clk_qm), .free_cells(free_cells), .*);

  ibuf_queue_state #(.PRIOS(PRIOS)) u_queue_state (
    .clk_qm       (clk_qm),
    .average_queue(sop_queue),
    .*
  );

  ibuf_dequeue #(.PRIOS(PRIOS)) u_dequeue (.clk_deq(clk_deq), .clk_core(clk), .*);

  ibuf_read_mux #(.PRIOS(PRIOS)) u_read_mux (.clk_deq(clk_deq), .*);

  ibuf_bank_ctrl u_bank_ctrl (.*);

endmodule
