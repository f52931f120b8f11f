// Framing, admission and storage of cells from the ingress FIFO.
module ibuf_enqueue
  import ibuf_pkg::*;
#(
  parameter int PRIOS = 4,
  localparam int COUNT_W = PACKET_COUNT_W
) (
  input  logic                      clk_qm,
  input  logic                      clk_core,               // mac_active sample
  input  logic                      rst,
  input  logic                      scan_en,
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
  output logic [CELL_W-1:0]         truncate_first,
  output logic [CELL_W-1:0]         truncate_prev_tail,     // queue tail before the packet
  output logic [FIELD_W-1:0]        truncate_prev_field,
  output logic [COUNT_W-1:0]        truncate_cells,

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
  input  logic                      free_empty,             // discard list
  input  logic [CELL_W-1:0]         free_tail,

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

  localparam int STAGES = 5;
  localparam logic [COUNT_W-1:0] COUNT_OVER = COUNT_W'(PACKET_CELLS + 1);
  localparam logic [3:0] WALK_DONE = 4'(PORTS);

  typedef struct packed {
    logic               valid;
    logic               sop;          // first cell on a closed port, decided by the AQM
    logic               body;         // later cell on an open port
    logic               eop;
    logic               over;         // 65th cell of a packet
    logic               single;       // first and last cell together
    logic               reopen;       // first cell on a port with an open packet
    logic               orphan;       // later cell on a closed port
    logic               walk;         // close of an open port during a mac reset
    logic [PORT_W-1:0]  port;
    logic [QUEUE_W-1:0] queue;
    logic               ect;
    logic [BYTES_W-1:0] bytes;
  } cell_t;

  // E0 PORT STATE
  logic [PORTS-1:0]                open;
  logic [PORTS-1:0][COUNT_W-1:0]   count;
  logic [PORTS-1:0][QUEUE_W-1:0]   open_queue;

  // E5 PORT STATE
  logic [PORTS-1:0]                live;         // packet not yet closed by EOP or truncation
  logic [PORTS-1:0]                keep;         // packet admitted
  logic [PORTS-1:0][CELL_W-1:0]    first_cell;
  logic [PORTS-1:0][QUEUE_W-1:0]   live_queue;
  logic [PORTS-1:0][CELL_W-1:0]    prev_tail;
  logic [PORTS-1:0][FIELD_W-1:0]   prev_field;
  logic [PORTS-1:0][COUNT_W-1:0]   stored;       // cells stored of the packet

  // PIPELINE
  cell_t [STAGES:1]                stage;
  logic [STAGES:1][DATA_W-1:0]     data;

  logic                            mac_seen;
  logic [3:0]                      walk_index;
  logic                            walk_step;
  logic [PORT_W-1:0]               walk_port;
  logic [QUEUE_W-1:0]              cell_queue;
  logic                            port_open;
  logic [COUNT_W-1:0]              port_count;
  cell_t                           framed;

  cell_t                           e5;
  logic                            e5_live;          // of the E5 cell's port, registered at E4
  logic                            e5_keep;
  logic [QUEUE_W-1:0]              e5_live_queue;
  logic [QUEUE_W-1:0]              e4_live_queue;
  logic [QUEUE_W-1:0]              e5_arrival_queue;
  logic [PORTS-1:0]                live_next;
  logic [PORTS-1:0]                keep_next;
  cell_t                           e4;
  logic [CELL_W-1:0]               e5_first_cell;
  logic                            sop_admit;
  logic                            body_store;
  logic                            starved;
  logic                            close_live;
  logic                            truncate;
  logic                            append_write;
  logic                            tail_write;
  link_entry_t                     append_entry;
  link_entry_t                     link_entry;
  logic [CELL_W-1:0]               link_cell;
  logic                            drop_next;
  logic                            mark_next;
  logic                            orphan_next;

  // MAC RESET WALK
  // mac_active is sampled on the ungated clock, so the walk starts on the same edge whether or not the gate was open.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      mac_seen <= 1'b1;
    end else begin
      mac_seen <= mac_active;
    end
  end

  assign walk_step = !mac_seen && !cell_valid && (walk_index != WALK_DONE);
  assign walk_port = walk_index[PORT_W-1:0];

  always_ff @(posedge clk_qm) begin
    if (rst || mac_seen || cell_valid) begin
      walk_index <= '0;
    end else if (walk_step) begin
      walk_index <= walk_index + 1'b1;
    end
  end

  // E0 FRAMING
  assign cell_queue = QUEUE_W'(cell_port) * QUEUE_W'(PRIOS) + QUEUE_W'(cell_prio);
  assign port_open = open[cell_port];
  assign port_count = count[cell_port];

  always_comb begin
    framed = '0;
    if (cell_valid) begin
      framed.valid = 1'b1;
      framed.single = cell_sop && cell_eop;
      framed.sop = cell_sop && !cell_eop && !port_open;
      framed.reopen = cell_sop && !cell_eop && port_open;
      framed.orphan = !cell_sop && !port_open;
      framed.body = !cell_sop && port_open;
      framed.over = !cell_sop && port_open && (port_count == COUNT_W'(PACKET_CELLS));
      framed.eop = cell_eop;
      framed.port = cell_port;
      framed.queue = cell_sop ? cell_queue : open_queue[cell_port];
      framed.ect = cell_ect;
      framed.bytes = cell_bytes;
    end else if (walk_step && open[walk_port]) begin
      framed.valid = 1'b1;
      framed.walk = 1'b1;
      framed.port = walk_port;
      framed.queue = open_queue[walk_port];
    end
  end

  always_ff @(posedge clk_qm) begin
    if (rst) begin
      open <= '0;
    end else if (cell_valid && cell_sop && !cell_eop) begin
      open[cell_port] <= 1'b1;
    end else if (cell_valid && !cell_sop && cell_eop) begin
      open[cell_port] <= 1'b0;
    end else if (walk_step) begin
      open[walk_port] <= 1'b0;
    end
  end

  // A first and last cell together leaves the port as it was.
  always_ff @(posedge clk_qm) begin
    if (cell_valid && cell_sop && !cell_eop) begin
      count[cell_port] <= COUNT_W'(1);
      open_queue[cell_port] <= cell_queue;
    end else if (cell_valid && !cell_sop && port_open && (port_count != COUNT_OVER)) begin
      count[cell_port] <= port_count + 1'b1;
    end
  end

  // E1 TO E5
  always_ff @(posedge clk_qm) begin
    if (rst) begin
      stage <= '0;
    end else begin
      stage[1] <= framed;
      for (int s = 2; s <= STAGES; s++) begin
        stage[s] <= stage[s-1];
      end
    end
  end

  always_ff @(posedge clk_qm) begin
    data[1] <= cell_data;
    for (int s = 2; s <= STAGES; s++) begin
      data[s] <= data[s-1];
    end
  end

  assign sop_valid = stage[1].valid && stage[1].sop;
  assign sop_queue = stage[1].queue;
  assign sop_ect = stage[1].ect;

  // E5 OUTCOME
  assign e4 = stage[STAGES-1];
  assign e5 = stage[STAGES];
  assign e5_first_cell = first_cell[e5.port];

  assign sop_admit = e5.valid && e5.sop && !decision_drop;
  assign body_store = e5.valid && e5.body && !e5.over && e5_live && e5_keep;
  assign write_request = sop_admit || body_store;
  assign store_valid = write_request && write_ok;
  assign starved = write_request && !write_ok;
  assign close_live = e5.valid && (e5.reopen || e5.walk || e5.over) && e5_live;
  assign truncate = close_live || starved;
  assign write_data = data[STAGES];

  always_comb begin
    live_next = live;
    keep_next = keep;
    if (rst) begin
      live_next = '0;
      keep_next = '0;
    end else if (e5.valid && e5.sop) begin
      live_next[e5.port] = !starved;
      keep_next[e5.port] = !decision_drop;
    end else if (e5.valid && e5.reopen) begin
      live_next[e5.port] = 1'b1;
      keep_next[e5.port] = 1'b0;
    end else if (e5.valid && (e5.walk || e5.over || (e5.body && e5.eop) || starved)) begin
      live_next[e5.port] = 1'b0;
    end
  end

  always_ff @(posedge clk_qm) begin
    live <= live_next;
    keep <= keep_next;
  end

  // The next cell's port state is picked at E4 from the state E5 is writing, which takes the port select off the
  // path from the store decision to the queue state.
  always_comb begin
    if (e5.valid && (e5.sop || e5.reopen) && (e5.port == e4.port)) begin
      e4_live_queue = e5.queue;
    end else begin
      e4_live_queue = live_queue[e4.port];
    end
  end

  // A reopening first cell is never stored, so its queue-state port serves the cut of the packet it truncates.
  always_ff @(posedge clk_qm) begin
    e5_live <= live_next[e4.port];
    e5_keep <= keep_next[e4.port];
    e5_live_queue <= e4_live_queue;
    e5_arrival_queue <= e4.reopen ? e4_live_queue : e4.queue;
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic clk_first_cell;

    ibuf_clock_gate u_reg_gate_first_cell (
      .clk         (clk_qm),
      .enable      (e5.valid && (e5.sop || e5.reopen) && e5.port == PORT_W'(p)),
      .test_enable (scan_en),
      .clk_gated   (clk_first_cell)
    );

    always_ff @(posedge clk_first_cell) begin
      first_cell[p] <= write_cell;
      live_queue[p] <= e5.queue;
    end

    // The queue's tail and its entry before the first cell, restored if the packet is truncated.
    logic clk_prev;

    ibuf_clock_gate u_reg_gate_prev (
      .clk         (clk_qm),
      .enable      (e5.valid && e5.sop && e5.port == PORT_W'(p)),
      .test_enable (scan_en),
      .clk_gated   (clk_prev)
    );

    always_ff @(posedge clk_prev) begin
      prev_tail[p] <= arrival_tail;
      prev_field[p] <= arrival_pending.field;
    end
  end

  // STORED CELLS
  always_ff @(posedge clk_qm) begin
    if (store_valid && e5.sop) begin
      stored[e5.port] <= COUNT_W'(1);
    end else if (store_valid) begin
      stored[e5.port] <= stored[e5.port] + 1'b1;
    end
  end

  // QUEUE STATE UPDATE
  assign arrival_queue = e5_arrival_queue;
  assign store_cell = write_cell;
  assign store_entry.eop = e5.eop;
  assign store_entry.field = e5.sop ? (FIELD_W'(decision_mark) << FLAG_MARK) : e5.bytes;

  // A starved first cell has nothing stored, so only an admitted packet with stored cells is cut from its queue.
  // No cell is stored in the cycle of a truncation, which leaves the link write port to the discard list.
  assign truncate_valid = (close_live && e5_keep) || (starved && body_store);
  assign truncate_queue = e5_live_queue;
  assign truncate_first = e5_first_cell;
  assign truncate_prev_tail = prev_tail[e5.port];
  assign truncate_prev_field = prev_field[e5.port];
  assign truncate_cells = stored[e5.port];

  // LINK WRITE
  // The tail entry of a drained queue belongs to a freed cell and is not written. A truncated packet is appended
  // to the discard list through the entry of the list's tail.
  assign tail_write = store_valid && !arrival_drained;
  assign append_write = truncate_valid && !free_empty;
  assign tail_write_valid = tail_write;
  assign tail_write_cell = arrival_tail;
  assign tail_write_entry = {arrival_pending.field, arrival_pending.eop, write_cell};
  assign append_entry = {FIELD_W'(0), 1'b0, e5_first_cell};

  assign link_cell = tail_write ? arrival_tail : free_tail;
  assign link_entry = tail_write ? tail_write_entry : append_entry;
  assign link_write_address = link_cell[CELL_W-2 -: LINK_ADDRESS_W];
  assign link_write_data = {LINK_LANES{link_entry}};

  always_comb begin
    link_write_enable = '0;
    link_write_mask = '0;
    if (tail_write || append_write) begin
      link_write_enable[link_cell[CELL_W-1]] = 1'b1;
      // A shift, not an indexed part-select: Yosys rewrites the part-select into a slice with a negative start,
      // which Verilator then reads as lane 0 for every lane.
      link_write_mask = LINK_WORD_W'({LINK_W{1'b1}}) << (link_cell[1:0] * LINK_W);
    end
  end

  // COUNTER EVENTS
  assign drop_next = e5.valid && (e5.single || e5.reopen || (e5.sop && decision_drop));
  assign mark_next = e5.valid && e5.sop && decision_mark;
  assign orphan_next = e5.valid && e5.orphan;

  always_ff @(posedge clk_qm) begin
    if (rst) begin
      drop_valid <= 1'b0;
      mark_valid <= 1'b0;
      orphan_event <= 1'b0;
      truncate_event <= 1'b0;
    end else begin
      drop_valid <= drop_next;
      mark_valid <= mark_next;
      orphan_event <= orphan_next;
      truncate_event <= truncate;
    end
  end

  always_ff @(posedge clk_qm) begin
    drop_queue <= e5.queue;
  end

  assign mark_queue = drop_queue;

  // WAKE-UP
  assign allocate_wake = stage[4].valid && (stage[4].sop || stage[4].body);
  assign arrival_wake = e5.valid || stage[STAGES-1].valid;
  assign cnt_wake = drop_next || mark_next || orphan_next || (e5.valid && (e5.reopen || e5.walk || e5.over)) || (write_request && !any_free);

  always_comb begin
    qm_wake = cell_valid || queue_wake || (mac_seen != mac_active);
    qm_wake = qm_wake || (!mac_seen && (walk_index != WALK_DONE)) || (mac_seen && (walk_index != '0));
    for (int s = 1; s <= STAGES; s++) begin
      qm_wake = qm_wake || stage[s].valid;
    end
  end

endmodule
