// Random traffic through the queue manager, checked against a framing model and an always-open twin.
module qm_cluster_tb;
  timeunit 1ps;
  timeprecision 1ps;
  import ibuf_pkg::*;

  parameter int PRIOS = 4;
  localparam int QUEUES = 8 * PRIOS;
  localparam int PW = (PRIOS <= 2) ? 1 : (PRIOS <= 4) ? 2 : 3;
  localparam int PIPELINE_SLOTS = 24;

  typedef struct packed {
    logic [DATA_W-1:0]  data;
    logic [BYTES_W-1:0] bytes;
    logic               sop;
    logic               eop;
    logic [PORT_W-1:0]  port;
    logic [PRIO_W-1:0]  prio;
    logic               ect;
  } word_t;

  typedef struct {
    int          queue;
    int          port;
    int          prio;
    bit          mark;
    logic [DATA_W-1:0] cells[$];
    int          bytes;
  } packet_t;

  // SETTINGS
  int unsigned seed;
  int          cycles;
  int          load;                 // percent of cycles with an arrival
  int          errors;               // per mille of framing faults
  int          credit_rate;          // credits returned per eight cycles
  bit          mac_resets;
  bit          core_resets;
  bit          starve;
  bit          aqm_active;
  int          active_ports;         // traffic on ports below this
  bit          spread_quanta;        // quantum 8 << priority
  bit          fairness;             // per-queue limits keep every queue backlogged
  bit          short_packets;        // two to four cells
  int          queue_limit;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic mac_active = 1'b1;
  always #500 clk = !clk;

  // REGISTERS
  logic [QUEUES-1:0][THRESHOLD_W-1:0]   min_th;
  logic [QUEUES-1:0][THRESHOLD_W-1:0]   max_th;
  logic [QUEUES-1:0][PROBABILITY_W-1:0] max_p;
  logic [QUEUES-1:0][PROBABILITY_W-1:0] slope;
  logic [QUEUES-1:0][WEIGHT_W-1:0]      weight;
  logic [QUEUES-1:0][LENGTH_W-1:0]      limit;
  logic [QUEUES-1:0][QUANTUM_W-1:0]     quantum;
  logic [FREE_W-1:0]                    reserve;

  // TWO CLUSTERS
  // Both see the same cells. One runs with its regional gates driven by the wake-up terms, the other with every
  // gate open, and their outputs must agree in every cycle.
  logic [1:0]                              cell_valid;
  word_t [1:0]                             cell_word;
  logic [1:0]                              fifo_wake;
  logic [1:0]                              qm_enabled;
  logic                                    tx_credit;
  logic [1:0]                              tx_valid;
  logic [1:0][DATA_W-1:0]                  tx_data;
  logic [1:0][BYTES_W-1:0]                 tx_bytes;
  logic [1:0]                              tx_sop;
  logic [1:0]                              tx_eop;
  logic [1:0][PORT_W-1:0]                  tx_port;
  logic [1:0][PW-1:0]                      tx_prio;
  logic [1:0]                              tx_ce;
  logic [1:0][QUEUES-1:0][LENGTH_W-1:0]    queue_length;
  logic [1:0][FREE_W-1:0]                  free_cells;
  logic [1:0][CREDIT_W-1:0]                credits;
  logic [1:0]                              drop_valid;
  logic [1:0][QUEUE_W-1:0]                 drop_queue;
  logic [1:0]                              mark_valid;
  logic [1:0][QUEUE_W-1:0]                 mark_queue;
  logic [1:0]                              orphan_event;
  logic [1:0]                              truncate_event;
  logic [1:0]                              clk_cnt;

  for (genvar i = 0; i < 2; i++) begin : g_cluster
    qm_cluster #(.PRIOS(PRIOS), .GATES_OPEN(i == 1)) u_cluster (
      .clk            (clk),
      .rst            (rst),
      .mac_active     (mac_active),
      .cell_valid     (cell_valid[i]),
      .cell_data      (cell_word[i].data),
      .cell_bytes     (cell_word[i].bytes),
      .cell_sop       (cell_word[i].sop),
      .cell_eop       (cell_word[i].eop),
      .cell_port      (cell_word[i].port),
      .cell_prio      (cell_word[i].prio),
      .cell_ect       (cell_word[i].ect),
      .fifo_wake      (fifo_wake[i]),
      .qm_enabled     (qm_enabled[i]),
      .min_th         (min_th),
      .max_th         (max_th),
      .max_p          (max_p),
      .slope          (slope),
      .weight         (weight),
      .limit          (limit),
      .quantum        (quantum),
      .reserve        (reserve),
      .tx_credit      (tx_credit),
      .tx_valid       (tx_valid[i]),
      .tx_data        (tx_data[i]),
      .tx_bytes       (tx_bytes[i]),
      .tx_sop         (tx_sop[i]),
      .tx_eop         (tx_eop[i]),
      .tx_port        (tx_port[i]),
      .tx_prio        (tx_prio[i]),
      .tx_ce          (tx_ce[i]),
      .queue_length   (queue_length[i]),
      .free_cells     (free_cells[i]),
      .credits        (credits[i]),
      .drop_valid     (drop_valid[i]),
      .drop_queue     (drop_queue[i]),
      .mark_valid     (mark_valid[i]),
      .mark_queue     (mark_queue[i]),
      .orphan_event   (orphan_event[i]),
      .truncate_event (truncate_event[i]),
      .clk_cnt        (clk_cnt[i])
    );
  end

  // FAILURES
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("%0t ERROR %s", $time, message);
    end
  endfunction

  // CELL SOURCE
  // An arrival is chosen a cycle before it enters the FIFO, so the FIFO's wake-up can look one cycle ahead as the
  // synchroniser's first stage lets the real FIFO do.
  word_t fifo[2][$];
  word_t arrival;
  logic  arrival_valid;
  logic  arriving;

  int          open_packet[PORTS];
  int          open_length[PORTS];
  int          open_index[PORTS];
  int          open_prio[PORTS];
  bit          open_ect[PORTS];
  int          open_bytes[PORTS];
  int unsigned packet_number = 0;
  logic        traffic_on = 1'b0;
  logic        finishing = 1'b0;
  bit          open_port[PORTS];     // as the framing model sees the port

  function automatic logic [DATA_W-1:0] cell_pattern(int unsigned packet, int index);
    logic [DATA_W-1:0] pattern;
    for (int w = 0; w < DATA_W / 32; w++) begin
      pattern[w*32 +: 32] = (packet * 32'h9E37_79B9) ^ (index * 32'h85EB_CA6B) ^ (w * 32'hC2B2_AE35);
    end
    return pattern;
  endfunction

  function automatic int packet_length();
    int pick = $urandom_range(99);
    if (pick < 50 || short_packets) begin
      return $urandom_range(4, 2);
    end else if (pick < 80) begin
      return $urandom_range(20, 5);
    end
    return $urandom_range(64, 21);
  endfunction

  function automatic word_t next_cell(int port);
    word_t word;
    int fault = (errors > 0 && !finishing) ? $urandom_range(999) : 1000;
    word = '0;
    word.port = PORT_W'(port);
    if (open_packet[port] < 0 && finishing) begin
      word.eop = 1'b1;
      word.data = cell_pattern(32'hFFFF_FFFE, port);
      return word;
    end
    if (open_packet[port] < 0 && fault < errors / 2) begin
      word.sop = 1'b0;
      word.eop = $urandom_range(1);
      word.prio = PRIO_W'($urandom_range(PRIOS - 1));
      word.data = cell_pattern(32'hFFFF_FFFF, 0);
      return word;
    end
    if (open_packet[port] < 0 || fault < errors / 4) begin
      packet_number++;
      open_packet[port] = packet_number;
      open_length[port] = packet_length();
      if (fault < errors) begin
        open_length[port] = ($urandom_range(1) == 0) ? 1 : $urandom_range(70, 65);
      end
      open_index[port] = 0;
      open_prio[port] = $urandom_range(PRIOS - 1);
      open_ect[port] = $urandom_range(1);
      open_bytes[port] = $urandom_range(31);
    end
    word.sop = open_index[port] == 0;
    word.eop = open_index[port] == open_length[port] - 1;
    word.prio = PRIO_W'(open_prio[port]);
    word.ect = open_ect[port];
    word.bytes = word.eop ? BYTES_W'(open_bytes[port]) : BYTES_W'($urandom_range(31));
    word.data = cell_pattern(open_packet[port], open_index[port]);
    open_index[port]++;
    if (word.eop) begin
      open_packet[port] = -1;
    end
    return word;
  endfunction


  // While finishing, only open packets get cells. A port that the framing still holds open after its source has
  // closed, as after a first and last cell inside a packet, then gets a last cell of its own.
  function automatic int pick_port();
    int candidates[$];
    if (!finishing) begin
      return $urandom_range(active_ports - 1);
    end
    for (int p = 0; p < PORTS; p++) begin
      if (open_packet[p] >= 0) begin
        candidates.push_back(p);
      end
    end
    if (candidates.size() == 0 && fifo[0].size() == 0 && !arrival_valid && !cell_valid[0]) begin
      for (int p = 0; p < PORTS; p++) begin
        if (open_port[p]) begin
          candidates.push_back(p);
        end
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  function automatic bit anything_open();
    for (int p = 0; p < PORTS; p++) begin
      if (open_packet[p] >= 0 || open_port[p]) begin
        return 1'b1;
      end
    end
    return fifo[0].size() != 0 || arrival_valid || cell_valid[0];
  endfunction

  always @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (rst || !mac_active) begin
        cell_valid[i] <= 1'b0;
        fifo[i].delete();
      end else if (qm_enabled[i]) begin
        if (fifo[i].size() != 0) begin
          cell_valid[i] <= 1'b1;
          cell_word[i] <= fifo[i].pop_front();
        end else begin
          cell_valid[i] <= 1'b0;
        end
      end
      if (arrival_valid && mac_active && !rst) begin
        fifo[i].push_back(arrival);
      end
    end
    arrival_valid <= 1'b0;
    arriving = 1'b0;
    if (traffic_on && mac_active && !rst && $urandom_range(99) < load) begin
      automatic int port = pick_port();
      if (port >= 0) begin
        arrival <= next_cell(port);
        arrival_valid <= 1'b1;
        arriving = 1'b1;
      end
    end
    // The wake-up is registered with the FIFO's new fill, since a combinational read of a queue's size is not
    // followed by every simulator.
    for (int i = 0; i < 2; i++) begin
      fifo_wake[i] <= (fifo[i].size() != 0) || arriving;
    end
  end

  // CREDIT SOURCE
  // The pipeline model holds PIPELINE_SLOTS cells and returns a credit for each cell it passes on.
  int pipeline_cells = 0;
  int owed_credits = 0;
  int credit_phase = 0;

  always @(posedge clk) begin
    tx_credit <= 1'b0;
    if (rst) begin
      pipeline_cells = 0;
      owed_credits = PIPELINE_SLOTS;
      credit_phase = 0;
    end else begin
      if (tx_valid[0]) begin
        pipeline_cells++;
        if (pipeline_cells > PIPELINE_SLOTS) begin
          fail("a cell was sent without a credit");
        end
      end
      credit_phase = (credit_phase + 1) % 8;
      if (pipeline_cells > 0 && credit_phase < credit_rate) begin
        pipeline_cells--;
        owed_credits++;
      end
      if (owed_credits > 0 && $urandom_range(7) != 0) begin
        owed_credits--;
        tx_credit <= 1'b1;
      end
    end
  end

  // FRAMING MODEL
  // Cells are framed here in FIFO order, as E0 does, and the outcome at E5 is matched cell by cell. Only the AQM
  // decision and the lack of a free cell are taken from the design.
  typedef struct {
    bit     sop;
    bit     body;
    bit     eop;
    bit     over;
    bit     single;
    bit     reopen;
    bit     orphan;
    int     port;
    int     queue;
    int     prio;
    word_t  word;
  } framed_t;

  framed_t   framed[$];
  int        open_count[PORTS];
  int        open_queue[PORTS];
  bit        live[PORTS];
  bit        keep[PORTS];
  packet_t   building[PORTS];
  packet_t   expected[64][$];         // a power of two, as the two-state simulator lost entries of 24 queues
  int        expected_drops[QUEUES];
  int        expected_marks[QUEUES];
  int        expected_orphans;
  int        expected_truncations;
  int        seen_drops[QUEUES];
  int        seen_marks[QUEUES];
  int        seen_orphans;
  int        seen_truncations;
  int        stored_packets;
  int        sent_packets;

  // IDLE LATENCY
  // A packet completed while nothing else is stored or leaving, with credits held, must start on tx within eight
  // cycles of the edge that stored its last cell.
  int      latency_queue = -1;
  realtime latency_start;
  int      latency_worst = 0;
  int      latency_count = 0;
  int      quiet_cycles = 0;

  always @(posedge clk) begin
    quiet_cycles = tx_valid[0] ? 0 : quiet_cycles + 1;
  end

  // The buffer holds only the new packet and other ports' open packets. The new packet's last cell is counted at
  // this edge.
  function automatic bit block_idle();
    int held = 0;
    for (int q = 0; q < QUEUES; q++) begin
      if (expected[q].size() != 0) begin
        return 1'b0;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (live[p] && keep[p]) begin
        held += building[p].cells.size();
      end
    end
    return quiet_cycles > 8 && credits[0] != 0 && free_cells[0] == FREE_W'(CELLS - held + 1);
  endfunction

  task automatic reset_model();
    framed.delete();
    for (int p = 0; p < PORTS; p++) begin
      open_port[p] = 1'b0;
      open_count[p] = 0;
      live[p] = 1'b0;
      keep[p] = 1'b0;
      open_packet[p] = -1;
    end
    for (int q = 0; q < QUEUES; q++) begin
      expected[q].delete();
      expected_drops[q] = 0;
      expected_marks[q] = 0;
      seen_drops[q] = 0;
      seen_marks[q] = 0;
    end
    expected_orphans = 0;
    expected_truncations = 0;
    latency_queue = -1;
    seen_orphans = 0;
    seen_truncations = 0;
  endtask

  always @(posedge g_cluster[0].u_cluster.clk_qm) begin
    framed_t f;
    if (!rst && cell_valid[0]) begin
      f = '{default: 0};
      f.word = cell_word[0];
      f.port = cell_word[0].port;
      f.prio = cell_word[0].prio;
      f.single = cell_word[0].sop && cell_word[0].eop;
      f.sop = cell_word[0].sop && !cell_word[0].eop && !open_port[f.port];
      f.reopen = cell_word[0].sop && !cell_word[0].eop && open_port[f.port];
      f.orphan = !cell_word[0].sop && !open_port[f.port];
      f.body = !cell_word[0].sop && open_port[f.port];
      f.over = f.body && open_count[f.port] == PACKET_CELLS;
      f.eop = cell_word[0].eop;
      f.queue = cell_word[0].sop ? f.port * PRIOS + f.prio : open_queue[f.port];
      if (f.sop || f.reopen) begin
        open_port[f.port] = 1'b1;
        open_count[f.port] = 1;
        open_queue[f.port] = f.queue;
      end else if (f.body) begin
        if (open_count[f.port] <= PACKET_CELLS) begin
          open_count[f.port]++;
        end
        if (f.eop) begin
          open_port[f.port] = 1'b0;
        end
      end
      framed.push_back(f);
    end else if (!rst && g_cluster[0].u_cluster.u_enqueue.walk_step) begin
      open_port[g_cluster[0].u_cluster.u_enqueue.walk_port] = 1'b0;
    end
  end

  // E5 OUTCOME
  task automatic close_live(int port);
    if (live[port]) begin
      expected_truncations++;
      live[port] = 1'b0;
    end
  endtask

  always @(posedge g_cluster[0].u_cluster.clk_qm) begin
    framed_t f;
    bit drop;
    bit mark;
    bit ok;
    if (!rst && g_cluster[0].u_cluster.u_enqueue.e5.valid) begin
      drop = g_cluster[0].u_cluster.u_enqueue.decision_drop;
      mark = g_cluster[0].u_cluster.u_enqueue.decision_mark;
      ok = g_cluster[0].u_cluster.u_enqueue.write_ok;
      if (g_cluster[0].u_cluster.u_enqueue.e5.walk) begin
        if (mac_active && g_cluster[0].u_cluster.u_enqueue.mac_seen) begin
          fail("close walk while the mac domain is active");
        end
        close_live(g_cluster[0].u_cluster.u_enqueue.e5.port);
      end else if (framed.size() == 0) begin
        fail("E5 cell without a framed cell");
      end else begin
        f = framed.pop_front();
        if (g_cluster[0].u_cluster.u_enqueue.e5.port != f.port || (!f.orphan && g_cluster[0].u_cluster.u_enqueue.e5.queue != f.queue) ||
            g_cluster[0].u_cluster.u_enqueue.e5.sop != f.sop || g_cluster[0].u_cluster.u_enqueue.e5.body != f.body ||
            g_cluster[0].u_cluster.u_enqueue.e5.over != f.over || g_cluster[0].u_cluster.u_enqueue.e5.reopen != f.reopen ||
            g_cluster[0].u_cluster.u_enqueue.e5.single != f.single || g_cluster[0].u_cluster.u_enqueue.e5.orphan != f.orphan) begin
          fail($sformatf("framing of port %0d differs from the model", f.port));
        end
        if (f.single) begin
          expected_drops[f.queue]++;
        end else if (f.orphan) begin
          expected_orphans++;
        end else if (f.reopen) begin
          close_live(f.port);
          expected_drops[f.queue]++;
          live[f.port] = 1'b1;
          keep[f.port] = 1'b0;
        end else if (f.sop) begin
          if (drop) begin
            expected_drops[f.queue]++;
          end
          if (mark) begin
            expected_marks[f.queue]++;
          end
          live[f.port] = 1'b1;
          keep[f.port] = !drop;
          if (!drop && !ok) begin
            if (free_cells[0] != 0) begin
              fail("first cell starved with free cells left");
            end
            expected_truncations++;
            live[f.port] = 1'b0;
          end else if (!drop) begin
            building[f.port].queue = f.queue;
            building[f.port].port = f.port;
            building[f.port].prio = f.prio;
            building[f.port].mark = mark;
            building[f.port].cells.delete();
            building[f.port].cells.push_back(f.word.data);
          end
        end else if (f.body) begin
          if (f.over) begin
            close_live(f.port);
          end else if (live[f.port] && keep[f.port]) begin
            if (!ok) begin
              if (free_cells[0] != 0) begin
                fail("cell starved with free cells left");
              end
              close_live(f.port);
            end else begin
              building[f.port].cells.push_back(f.word.data);
              if (f.eop) begin
                if (block_idle() && latency_queue < 0) begin
                  latency_queue = building[f.port].queue;
                  latency_start = $time;
                end
                building[f.port].bytes = f.word.bytes;
                expected[building[f.port].queue].push_back(building[f.port]);
                stored_packets++;
                live[f.port] = 1'b0;
              end
            end
          end else if (f.eop) begin
            live[f.port] = 1'b0;
          end
        end
      end
    end
  end

  // COUNTER MODEL
  always @(posedge clk_cnt[0]) begin
    if (!rst) begin
      if (drop_valid[0]) begin
        seen_drops[drop_queue[0]]++;
      end
      if (mark_valid[0]) begin
        seen_marks[mark_queue[0]]++;
      end
      if (orphan_event[0]) begin
        seen_orphans++;
      end
      if (truncate_event[0]) begin
        seen_truncations++;
      end
    end
  end

  // EGRESS CHECK
  packet_t sending;
  bit      sending_valid = 1'b0;
  int      sending_index;

  always @(posedge clk) begin
    int q;
    if (rst) begin
      sending_valid = 1'b0;
    end else if (tx_valid[0]) begin
      q = int'(tx_port[0]) * PRIOS + int'(tx_prio[0]);
      if (tx_sop[0]) begin
        if (sending_valid) begin
          fail("first cell inside a packet");
        end
        if (expected[q].size() == 0) begin
          fail($sformatf("packet sent on queue %0d with none expected", q));
          sending_valid = 1'b0;
        end else begin
          sending = expected[q].pop_front();
          sending_valid = 1'b1;
          sending_index = 0;
        end
        if (q == latency_queue) begin
          automatic int latency = int'(($time - latency_start) / 1000);
          latency_count++;
          latency_worst = (latency > latency_worst) ? latency : latency_worst;
          if (latency > 8) begin
            fail($sformatf("first cell of queue %0d left %0d cycles after its last cell was stored", q, latency));
          end
          latency_queue = -1;
        end
      end else if (!sending_valid) begin
        fail("cell sent outside a packet");
      end
      if (sending_valid) begin
        if (q != sending.queue) begin
          fail("cell of another queue inside a packet");
        end
        if (sending_index >= sending.cells.size()) begin
          fail("packet sent longer than stored");
        end else if (tx_data[0] !== sending.cells[sending_index]) begin
          fail($sformatf("queue %0d cell %0d data differs", q, sending_index));
        end
        if (tx_ce[0] != sending.mark) begin
          fail("ECN mark differs");
        end
        if (tx_eop[0] != (sending_index == sending.cells.size() - 1)) begin
          fail($sformatf("queue %0d EOP at cell %0d of %0d", q, sending_index, sending.cells.size()));
        end
        if (tx_bytes[0] != (tx_eop[0] ? BYTES_W'(sending.bytes) : BYTES_W'(31))) begin
          fail("byte count differs");
        end
        sending_index++;
        if (tx_eop[0]) begin
          sending_valid = 1'b0;
          sent_packets++;
        end
      end
    end
  end

  // SHARES
  // Cells per queue and packets per port, counted over the second half of the traffic.
  bit window = 1'b0;
  int window_cells[QUEUES];
  int window_packets[PORTS];

  always @(posedge clk) begin
    if (window && tx_valid[0]) begin
      window_cells[int'(tx_port[0]) * PRIOS + int'(tx_prio[0])]++;
      if (tx_eop[0]) begin
        window_packets[tx_port[0]]++;
      end
    end
  end

  task automatic check_shares();
    for (int p = 0; p < active_ports; p++) begin
      int port_cells = 0;
      int quanta = 0;
      for (int k = 0; k < PRIOS; k++) begin
        port_cells += window_cells[p * PRIOS + k];
        quanta += quantum[p * PRIOS + k];
      end
      for (int k = 0; k < PRIOS; k++) begin
        real share = real'(window_cells[p * PRIOS + k]) / real'(port_cells);
        real target = real'(quantum[p * PRIOS + k]) / real'(quanta);
        $display("port %0d priority %0d: %0d cells, share %0.3f, quantum share %0.3f", p, k, window_cells[p * PRIOS + k], share, target);
        if (share < 0.9 * target || share > 1.1 * target) begin
          fail($sformatf("port %0d priority %0d share %0.3f against %0.3f", p, k, share, target));
        end
      end
    end
    if (active_ports > 1) begin
      int total = 0;
      for (int p = 0; p < active_ports; p++) begin
        total += window_packets[p];
      end
      for (int p = 0; p < active_ports; p++) begin
        $display("port %0d: %0d packets of %0d", p, window_packets[p], total);
        if (window_packets[p] * active_ports < total - PRIOS * active_ports || window_packets[p] * active_ports > total + PRIOS * active_ports) begin
          fail($sformatf("port %0d sent %0d packets of %0d", p, window_packets[p], total));
        end
      end
    end
  endtask

  // EGRESS RATE
  // Once complete packets have been stored for ten cycles, a cell is issued in every cycle that holds a credit.
  int backlog_age = 0;
  int backlog_cycles = 0;
  int backlog_sent = 0;
  bit rate_check;

  always @(posedge clk) begin
    int stored;
    stored = 0;
    for (int q = 0; q < QUEUES; q++) begin
      stored += expected[q].size();
    end
    backlog_age = (!rst && stored >= 4) ? backlog_age + 1 : 0;
    if (backlog_age > 10 && credits[0] != 0) begin
      backlog_cycles++;
      backlog_sent += g_cluster[0].u_cluster.issue_valid;
    end
  end

  // TWIN COMPARISON
  always @(negedge clk) begin
    if (!rst) begin
      if (tx_valid[0] != tx_valid[1] || (tx_valid[0] && (tx_data[0] !== tx_data[1] || tx_sop[0] != tx_sop[1] ||
          tx_eop[0] != tx_eop[1] || tx_bytes[0] != tx_bytes[1] || tx_port[0] != tx_port[1] || tx_prio[0] != tx_prio[1] ||
          tx_ce[0] != tx_ce[1]))) begin
        fail("egress of the gated cluster differs from the open one");
      end
      if (credits[0] != credits[1] || free_cells[0] != free_cells[1] || queue_length[0] != queue_length[1]) begin
        fail("status of the gated cluster differs from the open one");
      end
      if (drop_valid[0] != drop_valid[1] || mark_valid[0] != mark_valid[1] || orphan_event[0] != orphan_event[1] ||
          truncate_event[0] != truncate_event[1] || (drop_valid[0] && drop_queue[0] != drop_queue[1]) ||
          (mark_valid[0] && mark_queue[0] != mark_queue[1])) begin
        fail("counter events of the gated cluster differ from the open one");
      end
    end
  end

  // GRANTS
  // A grant lowers a packet count that must be above zero, and a count never wraps.
  for (genvar i = 0; i < 2; i++) begin : g_grants
    always @(posedge clk) begin
      if (!rst && g_cluster[i].u_cluster.grant_valid) begin
        if (g_cluster[i].u_cluster.u_queue_state.packets[g_cluster[i].u_cluster.grant_queue] == '0) begin
          fail($sformatf("grant to queue %0d without a complete packet", g_cluster[i].u_cluster.grant_queue));
        end
      end
    end
  end

  // CELL OWNERSHIP
  // Every allocated cell must be free before, and every released cell held before, in both clusters.
  bit owned[2][CELLS];

  for (genvar i = 0; i < 2; i++) begin : g_ownership
    always @(posedge clk) begin
      if (rst) begin
        for (int c = 0; c < CELLS; c++) begin
          owned[i][c] = 1'b0;
        end
      end else begin
        for (int b = 0; b < BANKS; b++) begin
          if (g_cluster[i].u_cluster.release_bank[b]) begin
            if (!g_cluster[i].u_cluster.bank_enabled[b] || !g_cluster[i].u_cluster.qm_enabled) begin
              fail("release while a gate is closed");
            end
            if (!owned[i][b * ROWS + g_cluster[i].u_cluster.release_row]) begin
              fail($sformatf("cell %0d freed twice", b * ROWS + g_cluster[i].u_cluster.release_row));
            end
            owned[i][b * ROWS + g_cluster[i].u_cluster.release_row] = 1'b0;
          end
        end
        for (int b = 0; b < BANKS; b++) begin
          if (g_cluster[i].u_cluster.allocate[b]) begin
            if (!g_cluster[i].u_cluster.bank_enabled[b] || !g_cluster[i].u_cluster.qm_enabled) begin
              fail("allocation while a gate is closed");
            end
            if (owned[i][b * ROWS + g_cluster[i].u_cluster.prefetch_row[b]]) begin
              fail($sformatf("cell %0d allocated twice", b * ROWS + g_cluster[i].u_cluster.prefetch_row[b]));
            end
            owned[i][b * ROWS + g_cluster[i].u_cluster.prefetch_row[b]] = 1'b1;
          end
        end
      end
    end
  end

  // CORNER CASES SEEN
  int seen_bypass = 0;
  int seen_pending = 0;
  int seen_drain_arrival = 0;
  int seen_next_packet = 0;
  int seen_resume = 0;
  int seen_read_wait = 0;
  int seen_starved = 0;
  int seen_discard_write = 0;
  int seen_single_truncate = 0;
  int seen_alloc_release = 0;
  int seen_direct_refill = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (g_cluster[0].u_cluster.u_dequeue.d2_valid && g_cluster[0].u_cluster.u_dequeue.d2_bypass) seen_bypass++;
      if (g_cluster[0].u_cluster.u_dequeue.d2_valid && !g_cluster[0].u_cluster.u_dequeue.d2_bypass && g_cluster[0].u_cluster.u_dequeue.at_tail) seen_pending++;
      if (g_cluster[0].u_cluster.drain_valid && g_cluster[0].u_cluster.store_valid && g_cluster[0].u_cluster.drain_queue == g_cluster[0].u_cluster.arrival_queue) seen_drain_arrival++;
      if (g_cluster[0].u_cluster.u_dequeue.start_packet && g_cluster[0].u_cluster.u_dequeue.d2_valid && g_cluster[0].u_cluster.u_dequeue.has_next &&
          g_cluster[0].u_cluster.u_dequeue.slot_queue == g_cluster[0].u_cluster.u_dequeue.packet_queue) seen_next_packet++;
      if (g_cluster[0].u_cluster.u_dequeue.launch && g_cluster[0].u_cluster.u_dequeue.resume_valid) seen_resume++;
      if (g_cluster[0].u_cluster.read_request && !g_cluster[0].u_cluster.read_grant) seen_read_wait++;
      if (g_cluster[0].u_cluster.u_enqueue.starved) seen_starved++;
      if (g_cluster[0].u_cluster.u_enqueue.discard_write) seen_discard_write++;
      if (g_cluster[0].u_cluster.truncate_valid && g_cluster[0].u_cluster.truncate_single) seen_single_truncate++;
      if (|(g_cluster[0].u_cluster.allocate & g_cluster[0].u_cluster.release_bank)) seen_alloc_release++;
      for (int b = 0; b < BANKS; b++) begin
        if (g_cluster[0].u_cluster.release_bank[b] && (g_cluster[0].u_cluster.allocate[b] || !g_cluster[0].u_cluster.prefetch_valid[b])) seen_direct_refill++;
      end
    end
  end

  // TIME-OUT
  // A design that stops passing cells would hold the drain loops forever, so the run ends as a failure instead.
  int elapsed = 0;

  always @(posedge clk) begin
    elapsed++;
    if (cycles > 0 && elapsed > cycles + 200000) begin
      fail("time-out while draining");
      $error("FAIL qm_cluster_tb");
      $finish;
    end
  end

  // SETUP
  task automatic configure();
    for (int q = 0; q < QUEUES; q++) begin
      quantum[q] = spread_quanta ? QUANTUM_W'(8 << (q % PRIOS)) : QUANTUM_W'($urandom_range(64, 4));
      limit[q] = LENGTH_W'(queue_limit);
      min_th[q] = THRESHOLD_W'(1024);
      max_th[q] = THRESHOLD_W'(1024);
      max_p[q] = '0;
      slope[q] = '0;
      weight[q] = WEIGHT_W'($urandom_range(9));
      if (aqm_active) begin
        limit[q] = LENGTH_W'($urandom_range(400, 40));
        min_th[q] = THRESHOLD_W'($urandom_range(30, 2));
        max_th[q] = min_th[q] + THRESHOLD_W'($urandom_range(80, 5));
        max_p[q] = PROBABILITY_W'($urandom_range(65535, 4000));
        slope[q] = PROBABILITY_W'($urandom_range(8000, 100));
        weight[q] = WEIGHT_W'($urandom_range(4));
      end
    end
    reserve = starve ? FREE_W'(0) : FREE_W'(512);
  endtask

  task automatic core_reset();
    rst = 1'b1;
    traffic_on = 1'b0;
    repeat (4) @(posedge clk);
    reset_model();
    #1;
    rst = 1'b0;
  endtask

  task automatic drain();
    int quiet = 0;
    finishing = 1'b1;
    while (anything_open()) begin
      @(posedge clk);
    end
    traffic_on = 1'b0;
    finishing = 1'b0;
    while (quiet < 200) begin
      @(posedge clk);
      if (tx_valid[0] || fifo[0].size() != 0 || cell_valid[0]) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  task automatic check_idle();
    for (int q = 0; q < QUEUES; q++) begin
      if (expected[q].size() != 0) begin
        fail($sformatf("queue %0d kept %0d expected packets", q, expected[q].size()));
      end
      if (queue_length[0][q] != 0) begin
        fail($sformatf("queue %0d length %0d when idle", q, queue_length[0][q]));
      end
      if (seen_drops[q] != expected_drops[q] || seen_marks[q] != expected_marks[q]) begin
        fail($sformatf("queue %0d drops %0d/%0d marks %0d/%0d", q, seen_drops[q], expected_drops[q], seen_marks[q], expected_marks[q]));
      end
    end
    if (free_cells[0] != FREE_W'(CELLS)) begin
      fail($sformatf("%0d free cells when idle", free_cells[0]));
    end
    for (int c = 0; c < CELLS; c++) begin
      if (owned[0][c] || owned[1][c]) begin
        fail($sformatf("cell %0d still held when idle", c));
      end
    end
    if (seen_orphans != expected_orphans || seen_truncations != expected_truncations) begin
      fail($sformatf("orphans %0d/%0d truncations %0d/%0d", seen_orphans, expected_orphans, seen_truncations, expected_truncations));
    end
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    if (!$value$plusargs("load=%d", load)) load = 90;
    if (!$value$plusargs("errors=%d", errors)) errors = 0;
    if (!$value$plusargs("credit_rate=%d", credit_rate)) credit_rate = 5;
    mac_resets = $test$plusargs("mac_resets");
    core_resets = $test$plusargs("core_resets");
    starve = $test$plusargs("starve");
    aqm_active = $test$plusargs("aqm");
    spread_quanta = $test$plusargs("spread_quanta");
    fairness = $test$plusargs("fairness");
    rate_check = $test$plusargs("rate");
    short_packets = $test$plusargs("short");
    if (!$value$plusargs("limit=%d", queue_limit)) queue_limit = 1024;
    if (!$value$plusargs("ports=%d", active_ports)) active_ports = PORTS;
    void'($urandom(seed));
    cell_valid = '0;
    arrival_valid = 1'b0;
    tx_credit = 1'b0;
    stored_packets = 0;
    sent_packets = 0;
    configure();
    reset_model();
    core_reset();
    traffic_on = 1'b1;
    for (int t = 0; t < cycles; t++) begin
      @(posedge clk);
      window = t >= cycles / 2;
      if (mac_resets && $urandom_range(2999) == 0) begin
        #1;
        mac_active = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          open_packet[p] = -1;
        end
        repeat (40) @(posedge clk);
        #1;
        mac_active = 1'b1;
      end
      if (core_resets && $urandom_range(9999) == 0) begin
        check_idle_partial();
        core_reset();
        traffic_on = 1'b1;
      end
    end
    window = 1'b0;
    if (fairness) begin
      check_shares();
    end
    drain();
    check_idle();
    $display("qm_cluster_tb seed %0d: %0d packets stored, %0d sent, %0d drops, %0d truncations, %0d failures",
             seed, stored_packets, sent_packets, sum(expected_drops), expected_truncations, failures);
    $display("idle latency: %0d packets, worst %0d cycles", latency_count, latency_worst);
    $display("issue while backlogged with a credit: %0d cells in %0d cycles", backlog_sent, backlog_cycles);
    if (rate_check && (backlog_cycles < 1000 || backlog_sent < backlog_cycles * 99 / 100)) begin
      fail($sformatf("%0d cells sent in %0d backlogged cycles", backlog_sent, backlog_cycles));
    end
    $display("corner cases: bypass %0d, pending %0d, drain with arrival %0d, next packet from EOP %0d, resume %0d, read wait %0d",
             seen_bypass, seen_pending, seen_drain_arrival, seen_next_packet, seen_resume, seen_read_wait);
    $display("corner cases: starved %0d, discard write %0d, single truncate %0d, allocate and release %0d, direct refill %0d",
             seen_starved, seen_discard_write, seen_single_truncate, seen_alloc_release, seen_direct_refill);
    if (failures != 0) begin
      $error("FAIL qm_cluster_tb");
    end else begin
      $display("PASS qm_cluster_tb");
    end
    $finish;
  end

  task automatic check_idle_partial();
    for (int q = 0; q < QUEUES; q++) begin
      if (seen_drops[q] > expected_drops[q] || seen_marks[q] > expected_marks[q]) begin
        fail($sformatf("queue %0d counted more events than the model", q));
      end
    end
  endtask

  function automatic int sum(int values[QUEUES]);
    int total = 0;
    for (int q = 0; q < QUEUES; q++) begin
      total += values[q];
    end
    return total;
  endfunction

endmodule
