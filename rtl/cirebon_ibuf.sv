// Ingress buffer of one port group, from the MAC group's cell bus to the packet pipeline.
module cirebon_ibuf
  import ibuf_pkg::*;
#(
  parameter int PRIOS = 3,
  localparam int QUEUES = 8 * PRIOS,
  localparam int PW = (PRIOS <= 2) ? 1 : (PRIOS <= 4) ? 2 : 3
) (
  // SOUTH
  input  logic              core_clk,
  input  logic              mac_clk,
  input  logic              hclk,
  input  logic              scan_clk,
  input  logic              core_rst_n,
  input  logic              mac_rst_n,
  input  logic              hrst_n,
  input  logic              scan_mode,
  input  logic              scan_en,
  input  logic [15:0]       scan_in,
  output logic [15:0]       scan_out,

  // WEST
  input  logic              rx_valid,
  input  logic [255:0]      rx_data,
  input  logic [4:0]        rx_bytes,
  input  logic              rx_sop,
  input  logic              rx_eop,
  input  logic [2:0]        rx_port,
  input  logic [PW-1:0]     rx_prio,
  input  logic              rx_ect,
  output logic [QUEUES-1:0] pause_req,

  // EAST
  output logic              tx_valid,
  output logic [255:0]      tx_data,
  output logic [4:0]        tx_bytes,
  output logic              tx_sop,
  output logic              tx_eop,
  output logic [2:0]        tx_port,
  output logic [PW-1:0]     tx_prio,
  output logic              tx_ce,
  input  logic              tx_credit,

  // NORTH
  input  logic              ahb_hsel,
  input  logic [11:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [2:0]        ahb_hburst,
  input  logic [3:0]        ahb_hprot,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic              ahb_hreadyout,
  output logic              ahb_hresp,
  output logic [31:0]       ahb_hrdata
);

  // Scan chains are stitched into the layout, which then drives scan_out.
  assign scan_out = '0;

  // CLOCK ROOTS
  logic clk_core;
  logic clk_mac;
  logic clk_h;

  ibuf_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_core)
  );

  ibuf_clock_mux u_mac_clock_mux (
    .clk_func  (mac_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_mac)
  );

  ibuf_clock_mux u_hclk_clock_mux (
    .clk_func  (hclk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_h)
  );

  // RESETS
  // The core tree has one leaf flop for each unit, which keeps the fan-out of every leaf to one unit.
  localparam int RESET_FREE_MAP = 0;
  localparam int RESET_FIFO = 4;
  localparam int RESET_ENQUEUE = 5;
  localparam int RESET_AQM = 6;
  localparam int RESET_QUEUE_STATE = 7;
  localparam int RESET_BANK_CTRL = 8;
  localparam int RESET_PAUSE = 9;
  localparam int RESET_REGS_QM = 10;
  localparam int RESET_DEQUEUE = 11;
  localparam int RESET_READ_MUX = 12;
  localparam int RESET_REGS_DEQ = 13;
  localparam int RESET_COUNTERS = 14;
  localparam int RESET_BRIDGE = 15;
  localparam int RESET_LEAVES = 16;

  logic                    rst_core_trunk;
  logic [RESET_LEAVES-1:0] rst_core;
  logic                    rst_mac_trunk;
  logic                    rst_mac;

  ibuf_reset_sync #(
    .REGIONS (RESET_LEAVES)
  ) u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .rst_trunk  (rst_core_trunk),
    .rst_region (rst_core)
  );

  ibuf_reset_sync #(
    .REGIONS (1)
  ) u_mac_reset_sync (
    .clk        (clk_mac),
    .rst_n      (mac_rst_n),
    .rst_trunk  (rst_mac_trunk),
    .rst_region (rst_mac)
  );

  // ACTIVE FLAGS
  // Each domain sees another domain's reset port through its own synchroniser, so the edges counted from a release
  // do not depend on the phase between the clocks.
  logic core_active_mac;
  logic core_active_hclk;
  logic mac_active;
  logic hrst_n_core;

  ibuf_sync u_core_active_mac_sync (
    .clk (clk_mac),
    .d   (core_rst_n),
    .q   (core_active_mac)
  );

  ibuf_sync u_core_active_hclk_sync (
    .clk (clk_h),
    .d   (core_rst_n),
    .q   (core_active_hclk)
  );

  ibuf_sync u_mac_active_sync (
    .clk (clk_core),
    .d   (mac_rst_n),
    .q   (mac_active)
  );

  ibuf_sync u_hrst_sync (
    .clk (clk_core),
    .d   (hrst_n),
    .q   (hrst_n_core)
  );

  // REGIONAL CLOCK GATES
  logic [BANKS-1:0] enable_bank;
  logic             enable_qm;
  logic             enable_deq;
  logic             enable_cnt;
  logic [BANKS-1:0] clk_bank;
  logic             clk_qm;
  logic             clk_deq;
  logic             clk_cnt;

  ibuf_clock_gate u_cg_bank0 (
    .clk         (clk_core),
    .enable      (enable_bank[0]),
    .test_enable (scan_en),
    .clk_gated   (clk_bank[0])
  );

  ibuf_clock_gate u_cg_bank1 (
    .clk         (clk_core),
    .enable      (enable_bank[1]),
    .test_enable (scan_en),
    .clk_gated   (clk_bank[1])
  );

  ibuf_clock_gate u_cg_bank2 (
    .clk         (clk_core),
    .enable      (enable_bank[2]),
    .test_enable (scan_en),
    .clk_gated   (clk_bank[2])
  );

  ibuf_clock_gate u_cg_bank3 (
    .clk         (clk_core),
    .enable      (enable_bank[3]),
    .test_enable (scan_en),
    .clk_gated   (clk_bank[3])
  );

  ibuf_clock_gate u_cg_qm (
    .clk         (clk_core),
    .enable      (enable_qm),
    .test_enable (scan_en),
    .clk_gated   (clk_qm)
  );

  ibuf_clock_gate u_cg_deq (
    .clk         (clk_core),
    .enable      (enable_deq),
    .test_enable (scan_en),
    .clk_gated   (clk_deq)
  );

  ibuf_clock_gate u_cg_cnt (
    .clk         (clk_core),
    .enable      (enable_cnt),
    .test_enable (scan_en),
    .clk_gated   (clk_cnt)
  );

  // INGRESS FIFO
  logic                fifo_write_enable;
  logic [4:0]          fifo_write_address;
  logic [275:0]        fifo_write_data;
  logic                fifo_read_enable;
  logic [4:0]          fifo_read_address;
  logic [275:0]        fifo_read_data;
  logic                fifo_wake;
  logic                cell_valid;
  logic [DATA_W-1:0]   cell_data;
  logic [BYTES_W-1:0]  cell_bytes;
  logic                cell_sop;
  logic                cell_eop;
  logic [PORT_W-1:0]   cell_port;
  logic [PRIO_W-1:0]   cell_prio;
  logic                cell_ect;
  logic                clk_fifo_write;
  logic                clk_fifo_read;

  ibuf_ingress_fifo #(
    .PRIOS (PRIOS)
  ) u_ingress_fifo (
    .clk_mac            (clk_mac),
    .rst_mac_trunk      (rst_mac_trunk),
    .rst_mac            (rst_mac),
    .core_active_mac    (core_active_mac),
    .scan_en            (scan_en),
    .rx_valid           (rx_valid),
    .rx_data            (rx_data),
    .rx_bytes           (rx_bytes),
    .rx_sop             (rx_sop),
    .rx_eop             (rx_eop),
    .rx_port            (rx_port),
    .rx_prio            (rx_prio),
    .rx_ect             (rx_ect),
    .fifo_write_enable  (fifo_write_enable),
    .fifo_write_address (fifo_write_address),
    .fifo_write_data    (fifo_write_data),
    .clk_core           (clk_core),
    .rst                (rst_core[RESET_FIFO]),
    .mac_active         (mac_active),
    .fifo_read_enable   (fifo_read_enable),
    .fifo_read_address  (fifo_read_address),
    .fifo_read_data     (fifo_read_data),
    .fifo_wake          (fifo_wake),
    .cell_valid         (cell_valid),
    .cell_data          (cell_data),
    .cell_bytes         (cell_bytes),
    .cell_sop           (cell_sop),
    .cell_eop           (cell_eop),
    .cell_port          (cell_port),
    .cell_prio          (cell_prio),
    .cell_ect           (cell_ect)
  );

  ibuf_fifo_ram u_fifo_ram (
    .write_clk     (clk_fifo_write),
    .write_enable  (fifo_write_enable),
    .write_address (fifo_write_address),
    .write_data    (fifo_write_data),
    .read_clk      (clk_fifo_read),
    .read_enable   (fifo_read_enable),
    .read_address  (fifo_read_address),
    .read_data     (fifo_read_data)
  );

  // ENQUEUE AND AQM
  logic                        sop_valid;
  logic [QUEUE_W-1:0]          sop_queue;
  logic                        sop_ect;
  logic                        decision_drop;
  logic                        decision_mark;
  logic [AVERAGE_W-1:0]        average;
  logic [LENGTH_W-1:0]         length;
  logic                        average_write_valid;
  logic [QUEUE_W-1:0]          average_write_queue;
  logic [AVERAGE_W-1:0]        average_write_value;
  logic [QUEUE_W-1:0]          arrival_queue;
  logic [CELL_W-1:0]           arrival_tail;
  pending_entry_t              arrival_pending;
  logic                        arrival_drained;
  logic                        store_valid;
  logic [CELL_W-1:0]           store_cell;
  pending_entry_t              store_entry;
  logic                        truncate_valid;
  logic [QUEUE_W-1:0]          truncate_queue;
  logic [CELL_W-1:0]           truncate_first;
  logic [CELL_W-1:0]           truncate_prev_tail;
  logic [FIELD_W-1:0]          truncate_prev_field;
  logic [PACKET_COUNT_W-1:0]   truncate_cells;
  logic                        free_empty;
  logic [CELL_W-1:0]           free_tail;
  logic                        write_request;
  logic                        write_ok;
  logic [CELL_W-1:0]           write_cell;
  logic [DATA_W-1:0]           write_data;
  logic [1:0]                  link_write_enable;
  logic [LINK_ADDRESS_W-1:0]   link_write_address;
  logic [LINK_WORD_W-1:0]      link_write_data;
  logic [LINK_WORD_W-1:0]      link_write_mask;
  logic                        tail_write_valid;
  logic [CELL_W-1:0]           tail_write_cell;
  link_entry_t                 tail_write_entry;
  logic                        drop_valid;
  logic [QUEUE_W-1:0]          drop_queue;
  logic                        mark_valid;
  logic [QUEUE_W-1:0]          mark_queue;
  logic                        orphan_event;
  logic                        truncate_event;
  logic                        queue_wake;
  logic                        any_free;
  logic                        qm_wake;
  logic                        cnt_wake;
  logic                        allocate_wake;
  logic                        arrival_wake;

  ibuf_enqueue #(
    .PRIOS (PRIOS)
  ) u_enqueue (
    .clk_qm             (clk_qm),
    .clk_core           (clk_core),
    .rst                (rst_core[RESET_ENQUEUE]),
    .scan_en            (scan_en),
    .mac_active         (mac_active),
    .cell_valid         (cell_valid),
    .cell_data          (cell_data),
    .cell_bytes         (cell_bytes),
    .cell_sop           (cell_sop),
    .cell_eop           (cell_eop),
    .cell_port          (cell_port),
    .cell_prio          (cell_prio),
    .cell_ect           (cell_ect),
    .sop_valid          (sop_valid),
    .sop_queue          (sop_queue),
    .sop_ect            (sop_ect),
    .decision_drop      (decision_drop),
    .decision_mark      (decision_mark),
    .arrival_queue      (arrival_queue),
    .arrival_tail       (arrival_tail),
    .arrival_pending    (arrival_pending),
    .arrival_drained    (arrival_drained),
    .store_valid        (store_valid),
    .store_cell         (store_cell),
    .store_entry        (store_entry),
    .truncate_valid     (truncate_valid),
    .truncate_queue     (truncate_queue),
    .truncate_first     (truncate_first),
    .truncate_prev_tail (truncate_prev_tail),
    .truncate_prev_field (truncate_prev_field),
    .truncate_cells     (truncate_cells),
    .write_request      (write_request),
    .write_ok           (write_ok),
    .write_cell         (write_cell),
    .write_data         (write_data),
    .link_write_enable  (link_write_enable),
    .link_write_address (link_write_address),
    .link_write_data    (link_write_data),
    .link_write_mask    (link_write_mask),
    .tail_write_valid   (tail_write_valid),
    .tail_write_cell    (tail_write_cell),
    .tail_write_entry   (tail_write_entry),
    .free_empty         (free_empty),
    .free_tail          (free_tail),
    .drop_valid         (drop_valid),
    .drop_queue         (drop_queue),
    .mark_valid         (mark_valid),
    .mark_queue         (mark_queue),
    .orphan_event       (orphan_event),
    .truncate_event     (truncate_event),
    .queue_wake         (queue_wake),
    .any_free           (any_free),
    .qm_wake            (qm_wake),
    .cnt_wake           (cnt_wake),
    .allocate_wake      (allocate_wake),
    .arrival_wake       (arrival_wake)
  );

  logic [QUEUES-1:0][THRESHOLD_W-1:0]   min_th;
  logic [QUEUES-1:0][THRESHOLD_W-1:0]   max_th;
  logic [QUEUES-1:0][PROBABILITY_W-1:0] max_p;
  logic [QUEUES-1:0][PROBABILITY_W-1:0] slope;
  logic [QUEUES-1:0][WEIGHT_W-1:0]      weight;
  logic [QUEUES-1:0][LENGTH_W-1:0]      limit;
  logic [QUEUES-1:0][THRESHOLD_W-1:0]   xoff;
  logic [QUEUES-1:0][THRESHOLD_W-1:0]   xon;
  logic [QUEUES-1:0][QUANTUM_W-1:0]     quantum;
  logic                                 quantum_pending;
  logic                                 quantum_busy;
  logic [QUEUE_W-1:0]                   quantum_queue;
  logic [QUANTUM_W-1:0]                 quantum_old;
  logic [QUANTUM_W-1:0]                 quantum_new;
  logic                                 quantum_done;
  logic                                 clock_gate_off;
  logic                                 ecn_off;
  logic [FREE_W-1:0]                    reserve;
  logic [FREE_W-1:0]                    free_cells;

  ibuf_aqm #(
    .PRIOS (PRIOS)
  ) u_aqm (
    .clk_qm              (clk_qm),
    .rst                 (rst_core[RESET_AQM]),
    .scan_en             (scan_en),
    .sop_valid           (sop_valid),
    .sop_queue           (sop_queue),
    .sop_ect             (sop_ect),
    .average             (average),
    .length              (length),
    .average_write_valid (average_write_valid),
    .average_write_queue (average_write_queue),
    .average_write_value (average_write_value),
    .min_th              (min_th),
    .max_th              (max_th),
    .max_p               (max_p),
    .slope               (slope),
    .weight              (weight),
    .limit               (limit),
    .reserve             (reserve),
    .free_cells          (free_cells),
    .ecn_off             (ecn_off),
    .decision_drop       (decision_drop),
    .decision_mark       (decision_mark)
  );

  // QUEUE STATE
  logic                          grant_valid;
  logic [QUEUE_W-1:0]            grant_queue;
  logic [QUEUE_W-1:0]            head_queue;
  logic [CELL_W-1:0]             head;
  logic [CELL_W-1:0]             head_tail;
  logic [QUEUE_W-1:0]            chase_queue;
  logic [CELL_W-1:0]             chase_tail;
  pending_entry_t                chase_pending;
  logic                          head_write_valid;
  logic [QUEUE_W-1:0]            head_write_queue;
  logic [CELL_W-1:0]             head_write_cell;
  logic                          drain_valid;
  logic [QUEUE_W-1:0]            drain_queue;
  logic                          release_valid;
  logic [QUEUE_W-1:0]            release_queue;
  logic [QUEUES-1:0]             eligible;
  logic [QUEUES-1:0][LENGTH_W-1:0] queue_length;

  ibuf_queue_state #(
    .PRIOS (PRIOS)
  ) u_queue_state (
    .clk_qm              (clk_qm),
    .rst                 (rst_core[RESET_QUEUE_STATE]),
    .scan_en             (scan_en),
    .average_queue       (sop_queue),
    .average             (average),
    .length              (length),
    .average_write_valid (average_write_valid),
    .average_write_queue (average_write_queue),
    .average_write_value (average_write_value),
    .arrival_queue       (arrival_queue),
    .arrival_tail        (arrival_tail),
    .arrival_pending     (arrival_pending),
    .arrival_drained     (arrival_drained),
    .store_valid         (store_valid),
    .store_cell          (store_cell),
    .store_entry         (store_entry),
    .truncate_valid      (truncate_valid),
    .truncate_queue      (truncate_queue),
    .truncate_first      (truncate_first),
    .truncate_prev_tail  (truncate_prev_tail),
    .truncate_prev_field (truncate_prev_field),
    .truncate_cells      (truncate_cells),
    .grant_valid         (grant_valid),
    .grant_queue         (grant_queue),
    .head_queue          (head_queue),
    .head                (head),
    .head_tail           (head_tail),
    .chase_queue         (chase_queue),
    .chase_tail          (chase_tail),
    .chase_pending       (chase_pending),
    .head_write_valid    (head_write_valid),
    .head_write_queue    (head_write_queue),
    .head_write_cell     (head_write_cell),
    .drain_valid         (drain_valid),
    .drain_queue         (drain_queue),
    .release_valid       (release_valid),
    .release_queue       (release_queue),
    .eligible            (eligible),
    .queue_length        (queue_length)
  );

  // FREE MAPS AND BANK CONTROL
  logic                              read_request;
  logic [CELL_W-1:0]                 read_cell;
  logic                              read_grant;
  logic [BANKS-1:0]                  release_bank;
  logic [ROW_W-1:0]                  release_row;
  logic [BANKS-1:0]                  discard_bank;
  logic [ROW_W-1:0]                  discard_row;
  logic [BANKS-1:0]                  release_wake;
  logic [BANKS-1:0]                  allocate;
  logic [BANKS-1:0]                  prefetch_valid;
  logic [BANKS-1:0][ROW_W-1:0]       prefetch_row;
  logic [BANKS-1:0][BANK_FREE_W-1:0] free_count;
  logic [BANKS-1:0]                  refill_wake;
  logic [BANKS-1:0]                  bank_enable;
  logic [BANKS-1:0]                  bank_write_enable;
  logic [BANKS-1:0][ROW_W-1:0]       bank_address;
  logic [BANKS-1:0][DATA_W-1:0]      bank_read_data;
  logic [BANKS-1:0]                  bank_wake;
  logic [BANKS-1:0]                  clk_bank_macro;

  ibuf_free_map u_free_map0 (
    .clk_bank       (clk_bank[0]),
    .rst            (rst_core[RESET_FREE_MAP+0]),
    .allocate       (allocate[0]),
    .release_valid  (release_bank[0]),
    .release_row    (release_row),
    .discard_valid  (discard_bank[0]),
    .discard_row    (discard_row),
    .prefetch_valid (prefetch_valid[0]),
    .prefetch_row   (prefetch_row[0]),
    .free_count     (free_count[0]),
    .refill_wake    (refill_wake[0])
  );

  ibuf_free_map u_free_map1 (
    .clk_bank       (clk_bank[1]),
    .rst            (rst_core[RESET_FREE_MAP+1]),
    .allocate       (allocate[1]),
    .release_valid  (release_bank[1]),
    .release_row    (release_row),
    .discard_valid  (discard_bank[1]),
    .discard_row    (discard_row),
    .prefetch_valid (prefetch_valid[1]),
    .prefetch_row   (prefetch_row[1]),
    .free_count     (free_count[1]),
    .refill_wake    (refill_wake[1])
  );

  ibuf_free_map u_free_map2 (
    .clk_bank       (clk_bank[2]),
    .rst            (rst_core[RESET_FREE_MAP+2]),
    .allocate       (allocate[2]),
    .release_valid  (release_bank[2]),
    .release_row    (release_row),
    .discard_valid  (discard_bank[2]),
    .discard_row    (discard_row),
    .prefetch_valid (prefetch_valid[2]),
    .prefetch_row   (prefetch_row[2]),
    .free_count     (free_count[2]),
    .refill_wake    (refill_wake[2])
  );

  ibuf_free_map u_free_map3 (
    .clk_bank       (clk_bank[3]),
    .rst            (rst_core[RESET_FREE_MAP+3]),
    .allocate       (allocate[3]),
    .release_valid  (release_bank[3]),
    .release_row    (release_row),
    .discard_valid  (discard_bank[3]),
    .discard_row    (discard_row),
    .prefetch_valid (prefetch_valid[3]),
    .prefetch_row   (prefetch_row[3]),
    .free_count     (free_count[3]),
    .refill_wake    (refill_wake[3])
  );

  ibuf_bank_ctrl u_bank_ctrl (
    .clk_qm            (clk_qm),
    .rst               (rst_core[RESET_BANK_CTRL]),
    .write_request     (write_request),
    .write_ok          (write_ok),
    .write_cell        (write_cell),
    .read_request      (read_request),
    .read_cell         (read_cell),
    .read_grant        (read_grant),
    .prefetch_valid    (prefetch_valid),
    .prefetch_row      (prefetch_row),
    .free_count        (free_count),
    .allocate          (allocate),
    .free_cells        (free_cells),
    .any_free          (any_free),
    .bank_enable       (bank_enable),
    .bank_write_enable (bank_write_enable),
    .bank_address      (bank_address),
    .allocate_wake     (allocate_wake),
    .release_wake      (release_wake),
    .refill_wake       (refill_wake),
    .bank_wake         (bank_wake)
  );

  // CELL BUFFER
  ibuf_bank_ram u_bank_ram0 (
    .clk          (clk_bank_macro[0]),
    .enable       (bank_enable[0]),
    .write_enable (bank_write_enable[0]),
    .address      (bank_address[0]),
    .write_data   (write_data),
    .read_data    (bank_read_data[0])
  );

  ibuf_bank_ram u_bank_ram1 (
    .clk          (clk_bank_macro[1]),
    .enable       (bank_enable[1]),
    .write_enable (bank_write_enable[1]),
    .address      (bank_address[1]),
    .write_data   (write_data),
    .read_data    (bank_read_data[1])
  );

  ibuf_bank_ram u_bank_ram2 (
    .clk          (clk_bank_macro[2]),
    .enable       (bank_enable[2]),
    .write_enable (bank_write_enable[2]),
    .address      (bank_address[2]),
    .write_data   (write_data),
    .read_data    (bank_read_data[2])
  );

  ibuf_bank_ram u_bank_ram3 (
    .clk          (clk_bank_macro[3]),
    .enable       (bank_enable[3]),
    .write_enable (bank_write_enable[3]),
    .address      (bank_address[3]),
    .write_data   (write_data),
    .read_data    (bank_read_data[3])
  );

  // LINK MEMORY
  logic                           link_read_enable;
  logic [1:0][LINK_ADDRESS_W-1:0] link_read_address;
  logic [1:0][LINK_WORD_W-1:0]    link_read_data;
  logic [1:0]                     clk_link_write;
  logic                           clk_link_read;

  ibuf_link_ram u_link_ram0 (
    .write_clk     (clk_link_write[0]),
    .write_enable  (link_write_enable[0]),
    .write_address (link_write_address),
    .write_data    (link_write_data),
    .write_mask    (link_write_mask),
    .read_clk      (clk_link_read),
    .read_enable   (link_read_enable),
    .read_address  (link_read_address[0]),
    .read_data     (link_read_data[0])
  );

  ibuf_link_ram u_link_ram1 (
    .write_clk     (clk_link_write[1]),
    .write_enable  (link_write_enable[1]),
    .write_address (link_write_address),
    .write_data    (link_write_data),
    .write_mask    (link_write_mask),
    .read_clk      (clk_link_read),
    .read_enable   (link_read_enable),
    .read_address  (link_read_address[1]),
    .read_data     (link_read_data[1])
  );

  // DEQUEUE AND EGRESS
  logic [CREDIT_W-1:0] credits;
  logic                issue_valid;
  logic [BANK_W-1:0]   issue_bank;
  logic                issue_sop;
  logic                issue_eop;
  logic [BYTES_W-1:0]  issue_bytes;
  logic [PORT_W-1:0]   issue_port;
  logic [PW-1:0]       issue_prio;
  logic                issue_mark;
  logic                egress_busy;
  logic                deq_wake;

  ibuf_dequeue #(
    .PRIOS (PRIOS)
  ) u_dequeue (
    .clk_deq           (clk_deq),
    .clk_core          (clk_core),
    .rst               (rst_core[RESET_DEQUEUE]),
    .scan_en           (scan_en),
    .tx_credit         (tx_credit),
    .credits           (credits),
    .quantum           (quantum),
    .quantum_pending   (quantum_pending),
    .quantum_queue     (quantum_queue),
    .quantum_old       (quantum_old),
    .quantum_new       (quantum_new),
    .quantum_done      (quantum_done),
    .eligible          (eligible),
    .grant_valid       (grant_valid),
    .grant_queue       (grant_queue),
    .head_queue        (head_queue),
    .head              (head),
    .head_tail         (head_tail),
    .chase_queue       (chase_queue),
    .chase_tail        (chase_tail),
    .chase_pending     (chase_pending),
    .head_write_valid  (head_write_valid),
    .head_write_queue  (head_write_queue),
    .head_write_cell   (head_write_cell),
    .drain_valid       (drain_valid),
    .drain_queue       (drain_queue),
    .release_valid     (release_valid),
    .release_queue     (release_queue),
    .link_read_enable  (link_read_enable),
    .link_read_address (link_read_address),
    .link_read_data    (link_read_data),
    .tail_write_valid  (tail_write_valid),
    .tail_write_cell   (tail_write_cell),
    .tail_write_entry  (tail_write_entry),
    .truncate_valid    (truncate_valid),
    .truncate_first    (truncate_first),
    .truncate_tail     (arrival_tail),
    .free_empty        (free_empty),
    .free_tail         (free_tail),
    .read_request      (read_request),
    .read_cell         (read_cell),
    .read_grant        (read_grant),
    .release_bank      (release_bank),
    .release_row       (release_row),
    .discard_bank      (discard_bank),
    .discard_row       (discard_row),
    .issue_valid       (issue_valid),
    .issue_bank        (issue_bank),
    .issue_sop         (issue_sop),
    .issue_eop         (issue_eop),
    .issue_bytes       (issue_bytes),
    .issue_port        (issue_port),
    .issue_prio        (issue_prio),
    .issue_mark        (issue_mark),
    .arrival_wake      (arrival_wake),
    .egress_busy       (egress_busy),
    .deq_wake          (deq_wake),
    .queue_wake        (queue_wake),
    .release_wake      (release_wake)
  );

  ibuf_read_mux #(
    .PRIOS (PRIOS)
  ) u_read_mux (
    .clk_deq        (clk_deq),
    .rst            (rst_core[RESET_READ_MUX]),
    .issue_valid    (issue_valid),
    .issue_bank     (issue_bank),
    .issue_sop      (issue_sop),
    .issue_eop      (issue_eop),
    .issue_bytes    (issue_bytes),
    .issue_port     (issue_port),
    .issue_prio     (issue_prio),
    .issue_mark     (issue_mark),
    .bank_read_data (bank_read_data),
    .tx_valid       (tx_valid),
    .tx_data        (tx_data),
    .tx_bytes       (tx_bytes),
    .tx_sop         (tx_sop),
    .tx_eop         (tx_eop),
    .tx_port        (tx_port),
    .tx_prio        (tx_prio),
    .tx_ce          (tx_ce),
    .egress_busy    (egress_busy)
  );

  // PAUSE
  ibuf_pause #(
    .PRIOS (PRIOS)
  ) u_pause (
    .clk_core        (clk_core),
    .rst             (rst_core[RESET_PAUSE]),
    .queue_length    (queue_length),
    .xoff            (xoff),
    .xon             (xon),
    .clk_mac         (clk_mac),
    .rst_mac_trunk   (rst_mac_trunk),
    .rst_mac         (rst_mac),
    .core_active_mac (core_active_mac),
    .pause_req       (pause_req)
  );

  // REGISTERS AND COUNTERS
  // Both register blocks run on the counters' region, whose gate opens only for a register access, a counter event
  // or a reset. On the queue manager's and dequeue's regions they took an edge in every busy cycle.
  logic        access_valid;
  logic        access_write;
  logic [11:2] access_address;
  logic [31:0] access_data;
  logic [31:0] qm_read_data;
  logic [31:0] deq_read_data;
  logic [31:0] counter_read_data;
  logic        access_wake;
  logic        access_hold;

  ibuf_regs #(
    .PRIOS       (PRIOS),
    .QUANTUM_SET (1'b0)
  ) u_regs_qm (
    .clk             (clk_cnt),
    .rst             (rst_core[RESET_REGS_QM]),
    .scan_en         (scan_en),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .read_data       (qm_read_data),
    .clock_gate_off  (clock_gate_off),
    .ecn_off         (ecn_off),
    .reserve         (reserve),
    .min_th          (min_th),
    .max_th          (max_th),
    .max_p           (max_p),
    .slope           (slope),
    .weight          (weight),
    .limit           (limit),
    .xoff            (xoff),
    .xon             (xon),
    .quantum         (),
    .access_hold     (),
    .quantum_pending (),
    .quantum_busy    (),
    .quantum_queue   (),
    .quantum_old     (),
    .quantum_new     (),
    .quantum_done    (1'b0)
  );

  ibuf_regs #(
    .PRIOS       (PRIOS),
    .QUANTUM_SET (1'b1)
  ) u_regs_deq (
    .clk             (clk_deq),
    .rst             (rst_core[RESET_REGS_DEQ]),
    .scan_en         (scan_en),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .read_data       (deq_read_data),
    .clock_gate_off  (),
    .ecn_off         (),
    .reserve         (),
    .min_th          (),
    .max_th          (),
    .max_p           (),
    .slope           (),
    .weight          (),
    .limit           (),
    .xoff            (),
    .xon             (),
    .quantum         (quantum),
    .access_hold     (access_hold),
    .quantum_pending (quantum_pending),
    .quantum_busy    (quantum_busy),
    .quantum_queue   (quantum_queue),
    .quantum_old     (quantum_old),
    .quantum_new     (quantum_new),
    .quantum_done    (quantum_done)
  );

  ibuf_counters #(
    .PRIOS (PRIOS)
  ) u_counters (
    .clk_cnt        (clk_cnt),
    .rst            (rst_core[RESET_COUNTERS]),
    .scan_en        (scan_en),
    .drop_valid     (drop_valid),
    .drop_queue     (drop_queue),
    .mark_valid     (mark_valid),
    .mark_queue     (mark_queue),
    .orphan_event   (orphan_event),
    .truncate_event (truncate_event),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .read_data      (counter_read_data)
  );

  // AHB-LITE SLAVE AND BRIDGE
  logic        request;
  logic        request_write;
  logic [11:2] request_address;
  logic [31:0] request_data;
  logic        answer;
  logic [31:0] answer_data;

  ibuf_ahb_slave #(
    .PRIOS (PRIOS)
  ) u_ahb_slave (
    .clk_h            (clk_h),
    .hrst_n           (hrst_n),
    .core_active_hclk (core_active_hclk),
    .scan_en          (scan_en),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_privileged   (ahb_hprot[1]),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .answer           (answer),
    .answer_data      (answer_data)
  );

  ibuf_reg_bridge u_reg_bridge (
    .clk_h             (clk_h),
    .hrst_n            (hrst_n),
    .core_active_hclk  (core_active_hclk),
    .scan_en           (scan_en),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .answer            (answer),
    .answer_data       (answer_data),
    .clk_core          (clk_core),
    .rst               (rst_core[RESET_BRIDGE]),
    .hrst_n_core       (hrst_n_core),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_data       (access_data),
    .access_hold       (access_hold),
    .qm_read_data      (qm_read_data),
    .deq_read_data     (deq_read_data),
    .counter_read_data (counter_read_data),
    .free_cells        (free_cells),
    .credits           (credits),
    .access_wake       (access_wake)
  );

  // MACRO CLOCK GATES
  // Each macro port's clock is gated by its own access, and CONTROL.clock_gate_off holds every gate open. The FIFO's
  // write side runs on mac_clk, so it takes that bit through a synchroniser.
  logic clock_gate_off_mac;

  ibuf_sync u_clock_gate_off_mac_sync (
    .clk (clk_mac),
    .d   (clock_gate_off),
    .q   (clock_gate_off_mac)
  );

  ibuf_macro_clock_gate u_macro_gate_fifo_write (
    .clk         (clk_mac),
    .enable      (fifo_write_enable || clock_gate_off_mac),
    .test_enable (scan_en),
    .access      (fifo_write_enable),
    .clk_gated   (clk_fifo_write)
  );

  ibuf_macro_clock_gate u_macro_gate_fifo_read (
    .clk         (clk_core),
    .enable      (fifo_read_enable || clock_gate_off),
    .test_enable (scan_en),
    .access      (fifo_read_enable),
    .clk_gated   (clk_fifo_read)
  );

  ibuf_macro_clock_gate u_macro_gate_link_read (
    .clk         (clk_core),
    .enable      (link_read_enable || clock_gate_off),
    .test_enable (scan_en),
    .access      (link_read_enable),
    .clk_gated   (clk_link_read)
  );

  ibuf_macro_clock_gate u_macro_gate_link_write0 (
    .clk         (clk_core),
    .enable      (link_write_enable[0] || clock_gate_off),
    .test_enable (scan_en),
    .access      (link_write_enable[0]),
    .clk_gated   (clk_link_write[0])
  );

  ibuf_macro_clock_gate u_macro_gate_link_write1 (
    .clk         (clk_core),
    .enable      (link_write_enable[1] || clock_gate_off),
    .test_enable (scan_en),
    .access      (link_write_enable[1]),
    .clk_gated   (clk_link_write[1])
  );

  ibuf_macro_clock_gate u_macro_gate_bank0 (
    .clk         (clk_core),
    .enable      (bank_enable[0] || clock_gate_off),
    .test_enable (scan_en),
    .access      (bank_enable[0]),
    .clk_gated   (clk_bank_macro[0])
  );

  ibuf_macro_clock_gate u_macro_gate_bank1 (
    .clk         (clk_core),
    .enable      (bank_enable[1] || clock_gate_off),
    .test_enable (scan_en),
    .access      (bank_enable[1]),
    .clk_gated   (clk_bank_macro[1])
  );

  ibuf_macro_clock_gate u_macro_gate_bank2 (
    .clk         (clk_core),
    .enable      (bank_enable[2] || clock_gate_off),
    .test_enable (scan_en),
    .access      (bank_enable[2]),
    .clk_gated   (clk_bank_macro[2])
  );

  ibuf_macro_clock_gate u_macro_gate_bank3 (
    .clk         (clk_core),
    .enable      (bank_enable[3] || clock_gate_off),
    .test_enable (scan_en),
    .access      (bank_enable[3]),
    .clk_gated   (clk_bank_macro[3])
  );

  // GATE ENABLES
  ibuf_gate_ctrl u_gate_ctrl (
    .clk_core        (clk_core),
    .rst_trunk       (rst_core_trunk),
    .rst_bank        (rst_core[RESET_FREE_MAP +: BANKS]),
    .rst_qm          (rst_core[RESET_ENQUEUE]),
    .rst_deq         (rst_core[RESET_DEQUEUE]),
    .rst_cnt         (rst_core[RESET_COUNTERS]),
    .mac_active      (mac_active),
    .clock_gate_off  (clock_gate_off),
    .bank_wake       (bank_wake),
    .qm_wake         (qm_wake),
    .fifo_wake       (fifo_wake),
    .deq_wake        (deq_wake),
    .cnt_wake        (cnt_wake),
    .access_wake     (access_wake),
    .quantum_busy    (quantum_busy),
    .enable_bank     (enable_bank),
    .enable_qm       (enable_qm),
    .enable_deq      (enable_deq),
    .enable_cnt      (enable_cnt)
  );

endmodule
