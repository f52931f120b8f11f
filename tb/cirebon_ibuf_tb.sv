// Self-checking testbench of the ingress buffer against its reference model.
module cirebon_ibuf_tb;

  import ibuf_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SCAN_CHAINS = 16;
  localparam real LINE_GBPS = 25.0;
  localparam int WIRE_OVERHEAD = 20;       // preamble and gap, bytes

  // CLOCKS AND RESETS
  logic core_clk = 0;
  logic mac_clk = 0;
  logic hclk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic mac_rst_n = 0;
  logic hrst_n = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  // WEST
  logic rx_valid = 0;
  logic rx_sop = 0;
  logic rx_eop = 0;
  logic rx_ect = 0;
  logic [255:0] rx_data = '0;
  logic [4:0] rx_bytes = '0;
  logic [2:0] rx_port = '0;
  logic [PW-1:0] rx_prio = '0;
  wire [QUEUES-1:0] pause_req;

  // EAST
  wire tx_valid;
  wire tx_sop;
  wire tx_eop;
  wire tx_ce;
  wire [255:0] tx_data;
  wire [4:0] tx_bytes;
  wire [2:0] tx_port;
  wire [PW-1:0] tx_prio;
  logic tx_credit = 0;

  // NORTH
  logic ahb_hsel = 0;
  logic ahb_hwrite = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic [2:0] ahb_hsize = '0;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic bus_stall = 0;                     // another slave holds the bus in a wait state

  assign ahb_hready = ahb_hreadyout & !bus_stall;

  cirebon_ibuf dut (
    .core_clk(core_clk),
    .mac_clk(mac_clk),
    .hclk(hclk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .mac_rst_n(mac_rst_n),
    .hrst_n(hrst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rx_valid(rx_valid),
    .rx_sop(rx_sop),
    .rx_eop(rx_eop),
    .rx_ect(rx_ect),
    .rx_data(rx_data),
    .rx_bytes(rx_bytes),
    .rx_port(rx_port),
    .rx_prio(rx_prio),
    .pause_req(pause_req),
    .tx_valid(tx_valid),
    .tx_sop(tx_sop),
    .tx_eop(tx_eop),
    .tx_ce(tx_ce),
    .tx_data(tx_data),
    .tx_bytes(tx_bytes),
    .tx_port(tx_port),
    .tx_prio(tx_prio),
    .tx_credit(tx_credit),
    .ahb_hsel(ahb_hsel),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hready(ahb_hready),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  real mac_ps = 1066.7;                    // 937.5 MHz
  real hclk_ps = 2500.0;
  real scan_ps = 10000.0;
  realtime core_period = 1.0;
  realtime mac_period = 1.0667;
  realtime hclk_period = 2.5;
  realtime watchdog_ns = 60000.0;

  ibuf_model model;
  ibuf_random random;

  // EDGE COUNTS
  longint core_edge = 0;
  int mac_edge = 0;
  longint hclk_edge = 0;

  // CLOCK GRID
  localparam int CORE = 0;
  localparam int MAC = 1;
  localparam int HCLK = 2;
  localparam int SCAN = 3;
  localparam int CLOCKS = 4;
  localparam int RATIO_LIMIT = 64;         // largest denominator of a period ratio
  localparam real RATIO_TOLERANCE = 1.0e-4;
  localparam real SEPARATION_CAP_PS = 100.0;
  localparam real CHECK_SPAN_PS = 200.0e6;

  string clock_name[CLOCKS] = '{"core_clk", "mac_clk", "hclk", "scan_clk"};
  real clock_ps[CLOCKS];
  real clock_offset_ps[CLOCKS];
  longint clock_half[CLOCKS];              // half period in grid steps
  real grid_ps;
  real repeat_ps;                          // every edge falls on the same picosecond again after this
  longint least_ps[CLOCKS][CLOCKS];
  bit clocks_set = 0;

  function automatic longint gcd(longint a, longint b);
    while (b != 0) begin
      longint r;
      r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  function automatic longint lcm(longint a, longint b);
    return a / gcd(a, b) * b;
  endfunction

  function automatic longint edge_ps(int clock, longint n);
    return longint'(clock_offset_ps[clock] + n * clock_ps[clock] / 2.0);
  endfunction

  // Each period is held at an exact ratio p/q to core_clk's, found within 0.01% of the period asked for. Every half
  // period is then a whole number of grid steps, and two clocks' edges differ by multiples of their common step plus
  // the difference of their offsets.
  function automatic bit clock_ratios();
    longint numerator[CLOCKS];
    longint denominator[CLOCKS];
    longint steps;
    numerator[CORE] = 1;
    denominator[CORE] = 1;
    for (int i = 1; i < CLOCKS; i++) begin
      bit found;
      found = 0;
      for (int q = 1; q <= RATIO_LIMIT && !found; q++) begin
        longint p;
        real error;
        p = longint'(clock_ps[i] / clock_ps[CORE] * q);
        error = p * clock_ps[CORE] / q - clock_ps[i];
        if (p > 0 && error <= RATIO_TOLERANCE * clock_ps[i] && -error <= RATIO_TOLERANCE * clock_ps[i]) begin
          numerator[i] = p;
          denominator[i] = q;
          clock_ps[i] = p * clock_ps[CORE] / q;
          found = 1;
        end
      end
      if (!found) begin
        fail($sformatf("%s at %0.3f ps has no ratio to core_clk at %0.3f ps with a denominator up to %0d",
                       clock_name[i], clock_ps[i], clock_ps[CORE], RATIO_LIMIT));
        return 0;
      end
    end
    steps = 1;
    for (int i = 1; i < CLOCKS; i++)
      steps = lcm(steps, denominator[i]);
    grid_ps = clock_ps[CORE] / (2.0 * steps);
    for (int i = 0; i < CLOCKS; i++)
      clock_half[i] = numerator[i] * (steps / denominator[i]);
    return 1;
  endfunction

  // Offsets are whole half steps. Each clock in turn takes a position that keeps its edges from those of the clocks
  // already placed by half their common step, or by 100 ps where that step is wider, and the seed picks among the
  // positions that do so.
  function automatic void clock_offsets(ibuf_random phase_random);
    longint position[CLOCKS];
    position[CORE] = 0;
    clock_offset_ps[CORE] = 0.0;
    for (int i = 1; i < CLOCKS; i++) begin
      longint candidates[$];
      real best;
      best = -1.0;
      for (longint c = 0; c < 4 * clock_half[i]; c++) begin
        real score;
        score = 1.0;
        for (int j = 0; j < i; j++) begin
          longint lattice;
          longint d;
          real separation;
          real target;
          lattice = 2 * gcd(clock_half[i], clock_half[j]);
          d = (c - position[j]) % lattice;
          if (d < 0)
            d += lattice;
          separation = ((d < lattice - d) ? d : lattice - d) * grid_ps / 2.0;
          target = lattice * grid_ps / 4.0;
          if (target > SEPARATION_CAP_PS)
            target = SEPARATION_CAP_PS;
          if (separation / target < score)
            score = separation / target;
        end
        if (score > best + 1.0e-9) begin
          best = score;
          candidates = {c};
        end else if (score > best - 1.0e-9) begin
          candidates.push_back(c);
        end
      end
      position[i] = candidates[phase_random.range(0, candidates.size() - 1)];
      clock_offset_ps[i] = position[i] * grid_ps / 2.0;
    end
  endfunction

  // Least distance between the rounded edges of each pair, over one repeat of the grid or 200 us.
  function automatic void clock_separations();
    longint span;
    longint steps;
    real period_steps;
    steps = 1;
    for (int i = 0; i < CLOCKS; i++)
      steps = lcm(steps, 2 * clock_half[i]);
    period_steps = steps * grid_ps;
    repeat_ps = 0.0;
    for (int k = 1; k <= 1000 && repeat_ps == 0.0; k++) begin
      real total;
      longint whole;
      total = k * period_steps;
      whole = longint'(total);
      if (total - whole < 1.0e-6 && whole - total < 1.0e-6)
        repeat_ps = whole;
    end
    span = longint'((repeat_ps > 0.0 && repeat_ps < CHECK_SPAN_PS) ? repeat_ps : CHECK_SPAN_PS);
    for (int i = 0; i < CLOCKS; i++)
      for (int j = i + 1; j < CLOCKS; j++) begin
        longint n;
        longint m;
        longint least;
        n = 1;
        m = 1;
        least = span;
        while (edge_ps(i, n) <= span + longint'(clock_ps[i]) && edge_ps(j, m) <= span + longint'(clock_ps[j])) begin
          longint a;
          longint b;
          a = edge_ps(i, n);
          b = edge_ps(j, m);
          if (a - b < least && b - a < least)
            least = (a > b) ? a - b : b - a;
          if (a < b)
            n++;
          else
            m++;
        end
        least_ps[i][j] = least;
        least_ps[j][i] = least;
      end
  endfunction

  initial begin
    ibuf_random phase_random;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("mac_ps=%f", mac_ps));
    void'($value$plusargs("hclk_ps=%f", hclk_ps));
    void'($value$plusargs("scan_ps=%f", scan_ps));
    random = new(seed);
    phase_random = new(seed + 7919);
    clock_ps = '{1000.0 * period_ns, mac_ps, hclk_ps, scan_ps};
    model = new(period_ns, mac_ps / 1000.0);
    if (!clock_ratios())
      $finish;
    clock_offsets(phase_random);
    clock_separations();
    core_period = clock_ps[CORE] / 1000.0;
    mac_period = clock_ps[MAC] / 1000.0;
    hclk_period = clock_ps[HCLK] / 1000.0;
    model.core_period = core_period;
    model.mac_period = mac_period;
    clocks_set = 1;
  end

  // CLOCK GENERATORS
  // The simulator returns 0 for $realtime times a constant, so the time is copied to a variable first.
  task automatic wait_until_ps(longint target);
    realtime now;
    now = $realtime;
    #(real'(target - longint'(now * 1000.0)) * 0.001);
  endtask

  // Edge n of each clock lies at offset + n * period / 2, rounded to the picosecond, so no rounding accumulates and
  // each period keeps its mean.
  initial begin
    wait (clocks_set);
    for (longint n = 1; ; n++) begin
      wait_until_ps(edge_ps(CORE, n));
      if (n % 2 == 1) begin
        core_edge++;
        core_clk = 1;
      end else begin
        core_clk = 0;
      end
    end
  end

  initial begin
    wait (clocks_set);
    for (longint n = 1; ; n++) begin
      wait_until_ps(edge_ps(MAC, n));
      if (n % 2 == 1) begin
        mac_edge++;
        mac_clk = 1;
      end else begin
        mac_clk = 0;
      end
    end
  end

  initial begin
    wait (clocks_set);
    for (longint n = 1; ; n++) begin
      wait_until_ps(edge_ps(HCLK, n));
      if (n % 2 == 1) begin
        hclk_edge++;
        hclk = 1;
      end else begin
        hclk = 0;
      end
    end
  end

  // scan_clk runs as on a tester; with scan_mode low the clock muxes must ignore it.
  initial begin
    wait (clocks_set);
    for (longint n = 1; ; n++) begin
      wait_until_ps(edge_ps(SCAN, n));
      scan_clk = (n % 2 == 1);
    end
  end

  // FAILURE REPORTING
  function automatic void fail(string text);
    model.fail(text);
  endfunction

  // WATCHDOG
  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    $finish;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // RX DRIVER
  // ---------------------------------------------------------------------------------------------------------------

  typedef struct {
    bit valid;
    bit sop;
    bit eop;
    bit ect;
    bit [4:0] bytes;
    int port;
    int prio;
    bit [255:0] data;
    int at_edge;                           // sampled no earlier than this mac edge, 0 for any
    realtime ready;                        // line-rate release time
  } rx_cell_t;

  rx_cell_t rx_script[$];
  rx_cell_t port_cells[PORTS][$];
  int rx_sampled = 0;
  realtime last_cell_time[QUEUES];
  realtime last_any_cell_time = -1000.0;
  int sampled_length[QUEUES];             // cells of admitted packets by the bench's own count, for pause
  bit traffic_on = 0;
  realtime port_next_start[PORTS];
  int port_packets[PORTS];
  int traffic_cells_min = 3;
  int traffic_cells_max = 3;
  int traffic_prio_mode = 0;              // 0 rotate, 1 random, 2 port modulo PRIOS
  int traffic_ect_percent = 50;
  int traffic_bytes_fixed = 31;           // -1 for random last-cell bytes

  function automatic rx_cell_t idle_cell();
    rx_cell_t word;
    word.valid = 0;
    word.sop = 0;
    word.eop = 0;
    word.ect = 0;
    word.bytes = 0;
    word.port = 0;
    word.prio = 0;
    word.data = '0;
    word.at_edge = 0;
    word.ready = 0;
    return word;
  endfunction

  function automatic int new_id();
    int id;
    id = model.next_id;
    model.next_id++;
    return id;
  endfunction

  // Cells of one packet; fields that the block must ignore carry random values.
  rx_cell_t packet_cells[$];

  function automatic void build_packet(int id, int port, int prio, int count, bit ect, int last_bytes);
    packet_cells = {};
    for (int i = 0; i < count; i++) begin
      rx_cell_t word;
      word = idle_cell();
      word.valid = 1;
      word.sop = (i == 0);
      word.eop = (i == count - 1);
      word.ect = (i == 0) ? ect : random.chance(50);
      word.bytes = (i == count - 1) ? last_bytes[4:0] : random.next();
      word.port = port;
      word.prio = prio;
      word.data = cell_data(id, i);
      packet_cells.push_back(word);
    end
  endfunction

  function automatic int script_packet(int port, int prio, int count, bit ect, int last_bytes);
    rx_cell_t cells[$];
    int id;
    id = new_id();
    build_packet(id, port, prio, count, ect, last_bytes);
    cells = packet_cells;
    foreach (cells[i])
      rx_script.push_back(cells[i]);
    return id;
  endfunction

  function automatic void script_idle(int cycles);
    for (int i = 0; i < cycles; i++)
      rx_script.push_back(idle_cell());
  endfunction

  function automatic void script_body(int port, int prio, bit eop);
    rx_cell_t word;
    word = idle_cell();
    word.valid = 1;
    word.eop = eop;
    word.port = port;
    word.prio = prio;
    word.bytes = random.next();
    word.data = cell_data(0, 0) ^ {224'h0, random.next()};
    rx_script.push_back(word);
  endfunction

  task automatic script_wait();
    while (rx_script.size() > 0)
      @(posedge mac_clk);
    @(posedge mac_clk);
  endtask

  // Line-rate schedule of one port: cells become ready as the MAC completes them.
  function automatic void traffic_extend(int port, realtime horizon);
    while (port_next_start[port] < horizon) begin
      rx_cell_t cells[$];
      int count;
      int prio;
      int last_bytes;
      int bytes;
      realtime start;
      count = random.range(traffic_cells_min, traffic_cells_max);
      case (traffic_prio_mode)
        0: prio = port_packets[port] % PRIOS;
        1: prio = random.range(0, PRIOS - 1);
        default: prio = port % PRIOS;
      endcase
      last_bytes = (traffic_bytes_fixed >= 0) ? traffic_bytes_fixed : random.range(0, 31);
      build_packet(new_id(), port, prio, count, random.chance(traffic_ect_percent), last_bytes);
      cells = packet_cells;
      bytes = 32 * (count - 1) + last_bytes + 1;
      start = port_next_start[port];
      foreach (cells[i]) begin
        cells[i].ready = start + 8.0 * ((i == count - 1) ? bytes : 32 * (i + 1)) / LINE_GBPS;
        port_cells[port].push_back(cells[i]);
      end
      port_next_start[port] = start + 8.0 * (bytes + WIRE_OVERHEAD) / LINE_GBPS;
      port_packets[port]++;
    end
  endfunction

  task automatic traffic_start();
    for (int p = 0; p < PORTS; p++) begin
      port_next_start[p] = $realtime + random.range(0, 1000) * 0.001 * 8.0 *
                           (32 * traffic_cells_max + WIRE_OVERHEAD) / LINE_GBPS;
      port_cells[p] = {};
    end
    traffic_on = 1;
  endtask

  // Stops new packets; the ones already begun are finished.
  task automatic traffic_stop();
    traffic_on = 0;
    for (int p = 0; p < PORTS; p++)
      while (port_cells[p].size() > 0)
        @(posedge mac_clk);
    @(posedge mac_clk);
  endtask

  function automatic rx_cell_t next_rx_cell();
    rx_cell_t word;
    int best;
    if (rx_script.size() > 0) begin
      if (rx_script[0].at_edge == 0 || rx_script[0].at_edge <= mac_edge + 1)
        return rx_script.pop_front();
      return idle_cell();
    end
    if (traffic_on)
      for (int p = 0; p < PORTS; p++)
        traffic_extend(p, $realtime + 40.0);
    best = -1;
    for (int p = 0; p < PORTS; p++)
      if (port_cells[p].size() > 0 && port_cells[p][0].ready <= $realtime)
        if (best < 0 || port_cells[p][0].ready < port_cells[best][0].ready)
          best = p;
    if (best < 0)
      return idle_cell();
    return port_cells[best].pop_front();
  endfunction

  // Samples what the block samples at this edge, then drives the next cell at the falling edge.
  initial begin
    for (int q = 0; q < QUEUES; q++) begin
      last_cell_time[q] = -1000.0;
      sampled_length[q] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      port_next_start[p] = 0;
      port_packets[p] = 0;
    end
    forever begin
      rx_cell_t word;
      @(posedge mac_clk);
      if (rx_valid === 1'b1) begin
        int q;
        q = rx_port * PRIOS + ((rx_prio >= PRIOS) ? PRIOS - 1 : rx_prio);
        model.rx_sample(mac_edge, rx_sop, rx_eop, rx_port, rx_prio, rx_ect, rx_bytes, rx_data);
        rx_sampled++;
        last_cell_time[q] = $realtime;
        last_any_cell_time = $realtime;
        sampled_length[q]++;
        pause_event(q, 40.0 * core_period);
      end
      word = next_rx_cell();
      @(negedge mac_clk);
      rx_valid = word.valid;
      rx_sop = word.sop;
      rx_eop = word.eop;
      rx_ect = word.ect;
      rx_bytes = word.bytes;
      rx_port = word.port[2:0];
      rx_prio = word.prio[PW-1:0];
      rx_data = word.data;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // PACKET PIPELINE MODEL AND TX MONITOR
  // ---------------------------------------------------------------------------------------------------------------

  int pipe_size = 32;                     // receive buffer of the pipeline, in cells
  int pipe_occupancy = 0;
  int pipe_pending = 0;                   // credits owed to the block
  int pipe_drain_num = 5;
  int pipe_drain_den = 8;
  int pipe_drain_acc = 0;
  bit pipe_hold = 0;                      // withhold every credit
  bit pipe_drain_off = 0;                 // the pipeline stops taking cells out
  longint pipe_start_edge = -1;           // first edge that may drive a credit after a core reset
  longint credits_returned = 0;
  longint cells_sent = 0;
  longint drained = 0;
  bit core_down = 1;                      // core_rst_n low, as driven
  longint core_down_edge = 0;
  bit started = 0;                        // the first release has happened

  // egress packet in progress
  ibuf_packet tx_packet = null;
  int tx_index = 0;
  bit tx_ce_first = 0;
  longint last_send_edge = 0;
  realtime send_times[$];

  // trace of outputs for the gating comparison
  bit trace_on = 0;
  int trace_id_base = 0;
  int trace_id = 0;
  int trace_index = 0;
  longint trace_tx[$];
  longint trace_pause[$];

  // scheduler observation
  bit dwrr_on = 0;

  // cycle of the next credit, as the block samples it
  bit credit_watch = 0;
  realtime credit_seen_time = 0;

  // Packet numbers differ between the two passes, so cells are named by their order in the pattern.
  function automatic longint tx_signature();
    bit [63:0] sum;
    if (tx_valid !== 1'b1)
      return 0;
    if (tx_sop === 1'b1) begin
      trace_id = tx_data[31:0];
      trace_index = 0;
    end
    sum = mix64({32'h0, 7'h0, tx_sop, tx_eop, tx_ce, tx_bytes, tx_port, 6'(tx_prio), 8'h1});
    sum = mix64(sum ^ {32'(trace_id - trace_id_base), 32'(trace_index)});
    trace_index++;
    return sum;
  endfunction

  function automatic void check_tx_cell();
    bit [255:0] expected;
    bit [255:0] mask;
    int last;
    if (tx_sop === 1'b1) begin
      if (tx_packet != null)
        fail($sformatf("tx SOP of packet %0d inside packet %0d after %0d of its %0d cells", tx_data[31:0],
                       tx_packet.id, tx_index, tx_packet.cells()));
      tx_packet = model.egress_start(tx_data, tx_port, tx_prio, tx_ce);
      tx_index = 0;
      tx_ce_first = tx_ce;
      if (tx_packet == null)
        return;
      if (dwrr_on)
        dwrr_observe(tx_packet);
    end else if (tx_packet == null) begin
      fail($sformatf("tx cell without SOP outside a packet (data 0x%08h)", tx_data[31:0]));
      return;
    end
    last = tx_packet.cells() - 1;
    if (tx_index > last) begin
      fail($sformatf("packet %0d sends cell %0d, it has %0d cells", tx_packet.id, tx_index, tx_packet.cells()));
      tx_packet = null;
      return;
    end
    expected = cell_data(tx_packet.id, tx_index);
    mask = (tx_index == last) ? byte_mask(tx_packet.last_bytes) : '1;
    if (((tx_data ^ expected) & mask) != 0)
      fail($sformatf("packet %0d cell %0d data differs: got %064h, expected %064h", tx_packet.id, tx_index,
                     tx_data & mask, expected & mask));
    if (tx_eop !== (tx_index == last))
      fail($sformatf("packet %0d cell %0d of %0d has tx_eop %b", tx_packet.id, tx_index, last + 1, tx_eop));
    if (tx_bytes !== ((tx_index == last) ? tx_packet.last_bytes : 5'd31))
      fail($sformatf("packet %0d cell %0d has tx_bytes %0d, expected %0d", tx_packet.id, tx_index, tx_bytes,
                     (tx_index == last) ? tx_packet.last_bytes : 31));
    if (tx_port !== tx_packet.port[2:0] || tx_prio !== tx_packet.prio[PW-1:0])
      fail($sformatf("packet %0d cell %0d has port %0d prio %0d, expected %0d and %0d", tx_packet.id, tx_index,
                     tx_port, tx_prio, tx_packet.port, tx_packet.prio));
    if (tx_ce !== tx_ce_first)
      fail($sformatf("packet %0d changes tx_ce at cell %0d", tx_packet.id, tx_index));
    model.egress_cell(tx_packet, tx_index);
    sampled_length[tx_packet.queue]--;
    pause_departure(tx_packet.queue);
    tx_index++;
    if (tx_index > last)
      tx_packet = null;
  endfunction

  initial begin
    forever begin
      bit drain;
      bit credit;
      @(posedge core_clk);
      model.cycle = core_edge;
      model.advance($realtime);
      if (core_edge % 64 == 0)
        model.prune($realtime);

      if (credit_watch && tx_credit === 1'b1) begin
        credit_seen_time = $realtime;
        credit_watch = 0;
      end

      if (trace_on) begin
        trace_tx.push_back(tx_signature());
      end

      // tx_valid falls within 3 cycles of a core reset and stays low until credits return
      if (core_down) begin
        if (started && core_edge > core_down_edge + 3 && tx_valid !== 1'b0)
          fail($sformatf("tx_valid is %b %0d cycles into a core reset", tx_valid, core_edge - core_down_edge));
        tx_packet = null;
      end else if (tx_valid === 1'b1) begin
        cells_sent++;
        pipe_occupancy++;
        if (pipe_occupancy > pipe_size)
          fail($sformatf("cell sent without a credit: pipeline holds %0d cells of %0d", pipe_occupancy, pipe_size));
        send_times.push_back($realtime);
        last_send_edge = core_edge;
        check_tx_cell();
      end else if (tx_valid !== 1'b0) begin
        fail($sformatf("tx_valid is %b", tx_valid));
      end

      // pipeline drain and credit return
      drain = 0;
      if (!core_down && !pipe_drain_off) begin
        pipe_drain_acc += pipe_drain_num;
        if (pipe_drain_acc >= pipe_drain_den) begin
          pipe_drain_acc -= pipe_drain_den;
          drain = 1;
        end
      end
      if (drain && pipe_occupancy > 0) begin
        pipe_occupancy--;
        pipe_pending++;
        drained++;
      end
      credit = 0;
      if (!core_down && !pipe_hold && pipe_pending > 0 && core_edge >= pipe_start_edge) begin
        credit = 1;
        pipe_pending--;
        credits_returned++;
        pause_credit();
      end
      @(negedge core_clk);
      tx_credit = credit && !core_down;
    end
  end

  // Credits the block holds by the pipeline's account.
  function automatic int block_credits();
    return pipe_size - pipe_occupancy - pipe_pending;
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // PAUSE CHECK
  // ---------------------------------------------------------------------------------------------------------------

  int pause_mode = 0;                     // 0 must stay low, 1 follows the bench's lengths, 2 unchecked
  bit pause_state[QUEUES];
  realtime pause_settle[QUEUES];
  realtime pause_quiet_until = 0;         // after a release, until both domains are up
  realtime pause_grace_until = 0;         // after an assertion, while it reaches the outputs
  bit mac_down = 1;

  function automatic void pause_event(int q, realtime window);
    if (pause_settle[q] < $realtime + window)
      pause_settle[q] = $realtime + window;
  endfunction

  function automatic void pause_credit();
    for (int q = 0; q < QUEUES; q++)
      pause_event(q, 2.0 * core_period);
  endfunction

  // The length falls before the cell shows on tx; the output follows within 6 core plus 3 mac cycles.
  function automatic void pause_departure(int q);
    pause_event(q, 6.0 * core_period + 4.0 * mac_period);
  endfunction

  function automatic bit pause_expected(int q);
    int xoff;
    int xon;
    xoff = model.shadow_queue[q][REG_PAUSE][10:0];
    xon = model.shadow_queue[q][REG_PAUSE][26:16];
    if (sampled_length[q] >= xoff)
      pause_state[q] = 1;
    else if (sampled_length[q] < xon)
      pause_state[q] = 0;
    return pause_state[q];
  endfunction

  initial begin
    for (int q = 0; q < QUEUES; q++) begin
      pause_state[q] = 0;
      pause_settle[q] = 0;
    end
    forever begin
      @(posedge mac_clk);
      if (trace_on)
        trace_pause.push_back(longint'(pause_req));
      if (!started)
        continue;
      if (core_down || mac_down || $realtime < pause_quiet_until) begin
        if ((core_down || mac_down) && $realtime > pause_grace_until && pause_req !== '0)
          fail($sformatf("pause_req is %h while a reset is active", pause_req));
        for (int q = 0; q < QUEUES; q++)
          pause_state[q] = 0;
        continue;
      end
      if (pause_mode == 0 && pause_req !== '0)
        fail($sformatf("pause_req is %h with no queue at its xoff level", pause_req));
      if (pause_mode == 1)
        for (int q = 0; q < QUEUES; q++) begin
          bit expected;
          expected = pause_expected(q);
          if ($realtime > pause_settle[q] && pause_req[q] !== expected)
            fail($sformatf("pause_req[%0d] is %b, queue length %0d with xoff %0d and xon %0d", q, pause_req[q],
                           sampled_length[q], model.shadow_queue[q][REG_PAUSE][10:0],
                           model.shadow_queue[q][REG_PAUSE][26:16]));
        end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // RESETS
  // ---------------------------------------------------------------------------------------------------------------

  realtime core_assert_times[$];
  realtime core_release_times[$];
  longint core_release_hclk[$];           // hclk edge count at each core release
  bit hclk_down = 1;

  task automatic core_reset_assert();
    core_rst_n = 0;
    core_down = 1;
    core_down_edge = core_edge;
    core_assert_times.push_back($realtime);
    pause_grace_until = $realtime + 4.0 * mac_period + 2.0 * core_period;
    model.core_reset_assert();
    pipe_occupancy = 0;
    pipe_pending = 0;
    pipe_drain_acc = 0;
    tx_credit = 0;
    tx_packet = null;
  endtask

  // Releases between two core_clk edges. Credits run from the 5th edge, rx from the 12th mac edge.
  task automatic core_reset_release();
    @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    core_down = 0;
    started = 1;
    core_release_times.push_back($realtime);
    core_release_hclk.push_back(hclk_edge);
    pipe_start_edge = core_edge + 4;
    pipe_pending = pipe_size;
    model.core_reset_release(mac_edge + 12);
    pause_quiet_until = $realtime + 4.0 * core_period + 6.0 * mac_period;
  endtask

  task automatic mac_reset_assert();
    mac_rst_n = 0;
    mac_down = 1;
    pause_grace_until = $realtime + 2.0 * mac_period;
    model.mac_reset_assert();
  endtask

  task automatic mac_reset_release();
    @(posedge mac_clk);
    @(negedge mac_clk);
    mac_rst_n = 1;
    mac_down = 0;
    model.mac_reset_release(mac_edge + 16);
    pause_quiet_until = $realtime + 4.0 * core_period + 6.0 * mac_period;
  endtask

  task automatic hrst_assert();
    @(negedge hclk);
    hrst_n = 0;
    hclk_down = 1;
  endtask

  task automatic hrst_release();
    @(negedge hclk);
    hrst_n = 1;
    hclk_down = 0;
  endtask

  task automatic reset_all(realtime length);
    fork
      core_reset_assert();
      mac_reset_assert();
    join
    hrst_n = 0;
    hclk_down = 1;
    #(length);
    fork
      core_reset_release();
      mac_reset_release();
      hrst_release();
    join
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // AHB-LITE MASTER
  // ---------------------------------------------------------------------------------------------------------------

  localparam bit [1:0] IDLE = 2'b00;
  localparam bit [1:0] BUSY = 2'b01;
  localparam bit [1:0] NONSEQ = 2'b10;
  localparam bit [1:0] SEQ = 2'b11;

  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] wdata;
    bit [2:0] size;
    bit [1:0] trans;
    bit [2:0] burst;
    bit user;                              // ahb_hprot[1] low; otherwise writes are privileged
    bit [3:0] prot;                        // as driven in the address phase
    int stall;                             // cycles of another slave's wait state over the address phase
    bit [31:0] rdata;
    bit error;
    bit abandoned;
    int waits;
    realtime address_time;                 // edge that took the address phase
    longint address_edge;
    realtime end_time;
  } ahb_transfer_t;

  ahb_transfer_t ahb_list[$];
  ahb_transfer_t ahb_done[$];
  int ahb_wait_min = 1000;
  int ahb_wait_max = 0;

  function automatic ahb_transfer_t ahb_new(bit write, int address, bit [31:0] wdata);
    ahb_transfer_t t;
    t.write = write;
    t.address = address[11:0];
    t.wdata = wdata;
    t.size = 3'd2;
    t.trans = NONSEQ;
    t.burst = 3'd0;
    t.user = 0;
    t.prot = 0;
    t.stall = 0;
    t.rdata = 0;
    t.error = 0;
    t.abandoned = 0;
    t.waits = 0;
    t.address_time = 0;
    t.address_edge = 0;
    t.end_time = 0;
    return t;
  endfunction

  task automatic ahb_drive_address(ahb_transfer_t t);
    ahb_hsel = 1;
    ahb_haddr = t.address;
    ahb_htrans = t.trans;
    ahb_hwrite = t.write;
    ahb_hsize = t.size;
    ahb_hburst = t.burst;
    ahb_hprot = random.next();
    if (t.user)
      ahb_hprot[PROT_PRIVILEGED] = 0;
    else if (t.write)
      ahb_hprot[PROT_PRIVILEGED] = 1;
  endtask

  task automatic ahb_drive_idle();
    ahb_hsel = 0;
    ahb_htrans = IDLE;
    ahb_hwrite = 0;
    ahb_haddr = random.next();
    ahb_hsize = random.next();
    ahb_hburst = random.next();
  endtask

  // Runs the transfers of ahb_list as a pipelined master; results go to ahb_done. Outputs change at the falling
  // edge of hclk. With ahb_start_now the first address is driven at once, for a transfer just after hrst_n rises.
  bit ahb_start_now = 0;

  task automatic ahb_execute();
    int next;
    int active;
    int stall_left;
    bit error_first;
    ahb_transfer_t current;
    ahb_done = {};
    next = 0;
    active = -1;
    error_first = 0;
    if (ahb_list.size() == 0)
      return;
    if (!ahb_start_now)
      @(negedge hclk);
    ahb_start_now = 0;
    ahb_drive_address(ahb_list[0]);
    ahb_list[0].prot = ahb_hprot;
    stall_left = ahb_list[0].stall;
    bus_stall = (stall_left > 0);
    forever begin
      bit ready;
      bit accepted;
      bit finished;
      @(posedge hclk);
      if (hclk_down) begin
        if (active >= 0) begin
          current.abandoned = 1;
          ahb_done.push_back(current);
        end
        for (int i = next; i < ahb_list.size(); i++) begin
          ahb_transfer_t t;
          t = ahb_list[i];
          t.abandoned = 1;
          ahb_done.push_back(t);
        end
        @(negedge hclk);
        ahb_drive_idle();
        bus_stall = 0;
        ahb_list = {};
        return;
      end
      ready = (ahb_hready === 1'b1);
      accepted = 0;

      // data phase of the active transfer
      if (active >= 0) begin
        if (ahb_hresp === 1'b1) begin
          if (ahb_hreadyout === 1'b0) begin
            if (error_first)
              fail($sformatf("AHB 0x%03h: ERROR response holds hreadyout low for more than one cycle",
                             current.address));
            error_first = 1;
          end else begin
            if (!error_first)
              fail($sformatf("AHB 0x%03h: ERROR response without its first cycle", current.address));
            current.error = 1;
          end
        end else if (ahb_hreadyout === 1'b1) begin
          if (error_first)
            fail($sformatf("AHB 0x%03h: ERROR response ends with hresp low", current.address));
          current.rdata = ahb_hrdata;
          if (!current.write && ^ahb_hrdata === 1'bx)
            fail($sformatf("AHB 0x%03h: read data has unknown bits", current.address));
        end else if (ahb_hreadyout === 1'b0) begin
          current.waits++;
          if (current.waits > 64) begin
            fail($sformatf("AHB 0x%03h: no response after 64 hclk cycles", current.address));
            @(negedge hclk);
            ahb_drive_idle();
            bus_stall = 0;
            ahb_list = {};
            return;
          end
        end else begin
          fail($sformatf("AHB 0x%03h: hreadyout is %b", current.address, ahb_hreadyout));
        end
        if (ahb_hreadyout === 1'b1) begin
          current.end_time = $realtime;
          ahb_done.push_back(current);
          active = -1;
          error_first = 0;
        end
      end else if (ahb_hreadyout !== 1'b1) begin
        fail($sformatf("AHB hreadyout is %b with no transfer in its data phase", ahb_hreadyout));
      end

      // address phase
      if (ready && next < ahb_list.size()) begin
        current = ahb_list[next];
        current.address_time = $realtime;
        current.address_edge = hclk_edge;
        active = next;
        next++;
        accepted = 1;
      end
      finished = (next >= ahb_list.size() && active < 0);
      if (!ready && stall_left > 0)
        stall_left--;

      @(negedge hclk);
      if (accepted) begin
        ahb_hwdata = current.write ? current.wdata : random.next();
        if (next < ahb_list.size()) begin
          ahb_drive_address(ahb_list[next]);
          ahb_list[next].prot = ahb_hprot;
          stall_left = ahb_list[next].stall;
        end else begin
          ahb_drive_idle();
          stall_left = 0;
        end
      end
      bus_stall = (stall_left > 0);
      if (finished) begin
        ahb_list = {};
        return;
      end
    end
  endtask

  // REGISTER MAP CHECKS
  typedef enum int {MAP_NONE, MAP_RW_GLOBAL, MAP_RO, MAP_COUNTER, MAP_RW_QUEUE} map_kind_t;

  function automatic map_kind_t map_kind(int address, output int counter, output int queue, output int index);
    counter = -1;
    queue = -1;
    index = -1;
    if (address == ADDR_CONTROL || address == ADDR_RESERVE)
      return MAP_RW_GLOBAL;
    if (address == ADDR_FREE_CELLS || address == ADDR_CREDITS)
      return MAP_RO;
    if (address == ADDR_ORPHANS) begin
      counter = COUNT_ORPHANS;
      return MAP_COUNTER;
    end
    if (address == ADDR_TRUNCATED) begin
      counter = COUNT_TRUNCATED;
      return MAP_COUNTER;
    end
    if (address >= ADDR_DROP && address < ADDR_DROP + 4 * QUEUES) begin
      counter = (address - ADDR_DROP) / 4;
      return MAP_COUNTER;
    end
    if (address >= ADDR_MARK && address < ADDR_MARK + 4 * QUEUES) begin
      counter = QUEUES + (address - ADDR_MARK) / 4;
      return MAP_COUNTER;
    end
    if (address >= ADDR_QUEUE && address < ADDR_QUEUE + 32 * QUEUES && (address % 32) < 28) begin
      queue = (address - ADDR_QUEUE) / 32;
      index = (address % 32) / 4;
      return MAP_RW_QUEUE;
    end
    return MAP_NONE;
  endfunction

  // 0 must complete, 1 must end with ERROR, 2 either, by the state of the core domain.
  function automatic int core_answer(ahb_transfer_t t);
    int last;
    realtime assert_time;
    last = -1;
    foreach (core_assert_times[i])
      if (core_assert_times[i] <= t.end_time)
        last = i;
    if (last < 0)
      return 0;
    assert_time = core_assert_times[last];
    // an answer that reached the slave before the fall did (two hclk edges) completes
    if (assert_time >= t.end_time - 3.0 * hclk_period)
      return 2;
    if (assert_time >= t.address_time - hclk_period)
      return 1;
    if (last >= core_release_times.size() || core_release_times[last] >= t.address_time)
      return 1;
    if (t.address_edge < core_release_hclk[last] + 6)
      return 2;
    return 0;
  endfunction

  // Checks one finished transfer against the register model and applies its effects.
  function automatic void ahb_check(ahb_transfer_t t);
    map_kind_t kind;
    int counter;
    int queue;
    int index;
    int answer;
    bit refused;
    bit expect_error;
    bit [31:0] expected;
    if (t.abandoned)
      return;
    if (t.trans == IDLE || t.trans == BUSY) begin
      if (t.error || t.waits != 0)
        fail($sformatf("AHB %s transfer got %0d waits and error %b, expected a zero-wait OKAY",
                       (t.trans == IDLE) ? "IDLE" : "BUSY", t.waits, t.error));
      return;
    end
    kind = map_kind(t.address, counter, queue, index);
    answer = core_answer(t);
    refused = write_refused(t.write, t.prot);
    expect_error = (t.size != 3'd2) || (t.address[1:0] != 0) || (kind == MAP_NONE) ||
                   (t.write && (kind == MAP_RO || kind == MAP_COUNTER)) || refused;
    if (answer == 1)
      expect_error = 1;
    // A refused write never reaches the core, so a core reset around it leaves no doubt about its ERROR.
    if ((answer != 2 || refused) && t.error != expect_error) begin
      fail($sformatf("AHB %s %s 0x%03h size %0d: got %s, expected %s", t.prot[PROT_PRIVILEGED] ? "privileged" : "user",
                     t.write ? "write" : "read", t.address, t.size, t.error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
      return;
    end
    if (t.error)
      return;
    if (t.waits < ahb_wait_min)
      ahb_wait_min = t.waits;
    if (t.waits > ahb_wait_max)
      ahb_wait_max = t.waits;
    // at least 4 cycles low and at most 12 in the data phase, whichever the answer's 4 to 12 cycles count
    if (t.waits < 4 || t.waits > 11) begin
      fail($sformatf("AHB %s 0x%03h held hreadyout low for %0d cycles, the answer takes 4 to 12 hclk cycles",
                     t.write ? "write" : "read", t.address, t.waits));
    end
    if (t.write) begin
      if (kind == MAP_RW_GLOBAL)
        model.global_write(t.address, t.wdata, t.address_time, t.end_time);
      else if (kind == MAP_RW_QUEUE)
        model.queue_write(queue, index, t.wdata, t.address_time, t.end_time);
      return;
    end
    case (kind)
      MAP_RW_GLOBAL: begin
        expected = model.shadow_global[t.address / 4];
        if (t.rdata !== expected)
          fail($sformatf("AHB read 0x%03h returned 0x%08h, expected 0x%08h", t.address, t.rdata, expected));
      end
      MAP_RW_QUEUE: begin
        expected = model.shadow_queue[queue][index];
        if (t.rdata !== expected) begin
          if (model.shadow_unsure_queue[queue][index] && t.rdata === model.shadow_old_queue[queue][index])
            model.queue_write(queue, index, t.rdata, t.address_time, t.end_time);
          else
            fail($sformatf("AHB read 0x%03h (queue %0d register %0d) returned 0x%08h, expected 0x%08h", t.address,
                           queue, index, t.rdata, expected));
        end
        model.shadow_unsure_queue[queue][index] = 0;
      end
      MAP_COUNTER: model.read_sum[counter] += t.rdata;
      default: ;
    endcase
  endfunction

  task automatic ahb_run();
    ahb_execute();
    foreach (ahb_done[i])
      ahb_check(ahb_done[i]);
  endtask

  task automatic reg_write(int address, bit [31:0] value);
    ahb_list = {ahb_new(1, address, value)};
    ahb_run();
  endtask

  task automatic reg_read(int address, output bit [31:0] value);
    ahb_list = {ahb_new(0, address, 0)};
    ahb_run();
    value = (ahb_done.size() > 0) ? ahb_done[0].rdata : 32'hDEAD_BEEF;
  endtask

  task automatic queue_write(int q, int index, bit [31:0] value);
    reg_write(ADDR_QUEUE + 32 * q + 4 * index, value);
  endtask

  task automatic expect_register(int address, bit [31:0] expected, string name);
    bit [31:0] value;
    reg_read(address, value);
    if (ahb_done.size() > 0 && !ahb_done[0].error && value !== expected)
      fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
  endtask

  // USER-MODE ACCESSES
  function automatic ahb_transfer_t user_new(bit write, int address, bit [31:0] wdata);
    ahb_transfer_t t;
    t = ahb_new(write, address, wdata);
    t.user = 1;
    return t;
  endfunction

  // The write must have been taken, not abandoned, and ended with the whole two-cycle ERROR response.
  function automatic void expect_refused(int index, string name);
    if (index >= ahb_done.size() || ahb_done[index].abandoned || !ahb_done[index].error)
      fail($sformatf("user write to %s did not end with ERROR", name));
  endfunction

  task automatic user_write(int address, bit [31:0] value, string name);
    ahb_list = {user_new(1, address, value)};
    ahb_run();
    expect_refused(0, name);
  endtask

  task automatic user_read(int address, bit [31:0] expected, string name);
    ahb_list = {user_new(0, address, 0)};
    ahb_run();
    if (ahb_done.size() != 1 || ahb_done[0].abandoned || ahb_done[0].error)
      fail($sformatf("user read of %s did not complete", name));
    else if (ahb_done[0].rdata !== expected)
      fail($sformatf("user read of %s returned 0x%08h, expected 0x%08h", name, ahb_done[0].rdata, expected));
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // COMMON STEPS
  // ---------------------------------------------------------------------------------------------------------------

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ns(realtime length);
    #(length);
  endtask

  // Lets the pipeline take every cell and waits until each admitted packet has left.
  task automatic drain(realtime limit);
    realtime start;
    start = $realtime;
    pipe_hold = 0;
    pipe_drain_off = 0;
    pipe_drain_num = 1;
    pipe_drain_den = 1;
    wait_ns(model.delay_ns + 20.0);
    forever begin
      core_cycles(16);
      model.advance($realtime);
      if (model.owed() == 0 && tx_packet == null && core_edge > last_send_edge + 40 && model.pending.size() == 0)
        break;
      if ($realtime - start > limit) begin
        fail($sformatf("egress still owes %0d packets %0.0f ns after traffic stopped", model.owed(), limit));
        model.report_owed();
        break;
      end
    end
  endtask

  // Reads every counter, compares the totals with the model, and checks the buffer is free again.
  task automatic final_checks();
    bit [31:0] value;
    model.settle();
    for (int c = 0; c < COUNTERS; c++)
      reg_read(model.counter_address(c), value);
    model.check_counters();
    expect_register(ADDR_FREE_CELLS, CELLS, "FREE_CELLS after the drain");
    expect_register(ADDR_CREDITS, block_credits(), "CREDITS after the drain");
  endtask

  task automatic finish_test();
    traffic_stop();
    script_wait();
    drain(20000.0);
    final_checks();
    $display("test %s: %0d cells sampled, %0d packets sent, %0d cells sent, %0d credits returned", test_name,
             rx_sampled, model.sent_count(), cells_sent, credits_returned);
    $display("packets: %s", model.outcome_summary());
    if (model.failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", model.failures, test_name);
    end
    $finish;
  endtask

  // Waits until no cell of queue q (or of any queue) was sampled in the last 17 mac cycles.
  task automatic space_for(int q, bit any);
    forever begin
      realtime last;
      last = any ? last_any_cell_time : last_cell_time[q];
      if (rx_script.size() == 0 && $realtime - last >= 17.0 * mac_period)
        break;
      @(posedge mac_clk);
    end
  endtask

  // Free-cell bounds now, counting every cell the model has not yet processed as stored.
  function automatic bit near_reserve(int margin);
    int free_low;
    int free_high;
    int reserve;
    int unprocessed;
    model.buffer_bounds($realtime, free_low, free_high);
    unprocessed = 0;
    foreach (model.pending[i])
      if (model.pending[i].kind == EVENT_CELL)
        unprocessed++;
    reserve = model.shadow_global[1];
    return (free_low - unprocessed - margin < reserve) && (free_high + margin >= reserve);
  endfunction

  // The pipeline stops taking cells and the block spends the credits it holds on packets of one queue.
  task automatic use_up_credits(int port, int prio);
    int credits;
    int start_count;
    pipe_drain_off = 1;
    pipe_hold = 0;
    while (pipe_pending > 0)
      core_cycles(1);
    core_cycles(8);
    credits = block_credits();
    start_count = cells_sent;
    while (credits >= 2) begin
      int count;
      count = (credits == 3) ? 3 : 2;
      void'(script_packet(port, prio, count, 0, 31));
      credits -= count;
    end
    script_wait();
    wait_ns(model.delay_ns + 30.0);
    if (block_credits() != 0)
      fail($sformatf("block still holds %0d credits after %0d cells", block_credits(), cells_sent - start_count));
  endtask

  task automatic give_credits(int count);
    pipe_size += count;
    pipe_pending += count;
  endtask

  // The pipeline hands back count of the cells it holds, one credit a cycle.
  task automatic return_credits(int count);
    pipe_occupancy -= count;
    pipe_pending += count;
  endtask

  function automatic int cycles_between(realtime from, realtime to);
    return int'((to - from) / core_period);
  endfunction

  // The first count cells of a packet whose last cell never comes.
  function automatic int script_open_packet(int port, int prio, int count);
    rx_cell_t cells[$];
    int id;
    id = new_id();
    build_packet(id, port, prio, count + 1, 0, 31);
    cells = packet_cells;
    for (int i = 0; i < count; i++)
      rx_script.push_back(cells[i]);
    return id;
  endfunction

  typedef enum int {CLOSED_BY_CELL, CLOSED_BY_SOP, CLOSED_BY_RESET} closure_t;

  // Packets of every queue that may hold a truncated packet, so that the model takes its cells as gone once they
  // have left.
  function automatic void script_followers(bit every_port);
    for (int p = 0; p < (every_port ? PORTS : 1); p++)
      void'(script_packet(p, 0, 2, 0, 31));
  endfunction

  // mac_rst_n low for its minimum length; open_edge is the first mac edge whose SOP is taken again.
  task automatic mac_reset_pulse(output int open_edge);
    mac_reset_assert();
    wait_ns(32.0);
    mac_reset_release();
    open_edge = mac_edge + 16;
  endtask

  // Waits until the first cell of packet id has left, for at most limit core cycles.
  task automatic wait_sent(int id, int limit, output bit sent);
    for (int n = 0; n < limit; n++) begin
      if (model.packets.exists(id) && model.packets[id].depart_time.size() > 0 &&
          model.packets[id].depart_time[0] >= 0)
        break;
      core_cycles(1);
    end
    sent = model.packets.exists(id) && model.packets[id].depart_time.size() > 0 &&
           model.packets[id].depart_time[0] >= 0;
  endtask

  // Fails at the first mac edge in [from, to) that finds pause_req[q] high.
  task automatic expect_pause_low(int q, realtime truncation, realtime from, realtime to, string name);
    while ($realtime < from)
      @(posedge mac_clk);
    while ($realtime < to) begin
      if (pause_req[q] !== 1'b0) begin
        fail($sformatf("%s: pause_req[%0d] is %b %0d core cycles after the truncation", name, q, pause_req[q],
                       cycles_between(truncation, $realtime)));
        return;
      end
      @(posedge mac_clk);
    end
  endtask

  // The last queue's registers answer and the next queue's do not, if the block has the bench's PRIOS.
  task automatic check_queue_count();
    ahb_list = {ahb_new(0, ADDR_QUEUE + 32 * (QUEUES - 1), 0), ahb_new(0, ADDR_QUEUE + 32 * QUEUES, 0)};
    ahb_execute();
    if (ahb_done.size() != 2 || ahb_done[0].error || !ahb_done[1].error) begin
      fail($sformatf("the block does not map exactly %0d queues; build the bench with IBUF_PRIOS equal to PRIOS",
                     QUEUES));
      $finish;
    end
  endtask

  task automatic start_up();
    pipe_hold = 0;
    reset_all(40.0);
    wait_ns(20.0 * core_period);
    check_queue_count();
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // SCHEDULER MODEL
  // ---------------------------------------------------------------------------------------------------------------

  bit dwrr_window = 0;
  int dwrr_last_port = -1;
  int dwrr_left[QUEUES];                  // packets of each queue not yet started on tx
  int dwrr_margin = 5;
  int dwrr_skip = PORTS;
  int dwrr_checked = 0;
  int dwrr_cells[QUEUES];
  int dwrr_packets[PORTS];

  // Every queue counts as backlogged while it has more packets left than the block can have granted ahead.
  function automatic void dwrr_observe(ibuf_packet packet);
    bit all_backlogged;
    int q;
    q = packet.queue;
    all_backlogged = 1;
    for (int i = 0; i < QUEUES; i++)
      if (dwrr_left[i] - ((i == q) ? 1 : 0) < dwrr_margin)
        all_backlogged = 0;
    dwrr_left[q]--;
    if (!dwrr_window)
      return;
    if (!all_backlogged) begin
      dwrr_window = 0;
      return;
    end
    // The block may grant a few packets ahead of its credits while the queues fill, with some ports not yet
    // eligible, so the first round is left out.
    if (dwrr_skip > 0) begin
      dwrr_skip--;
      dwrr_last_port = packet.port;
      return;
    end
    if (dwrr_last_port >= 0 && packet.port != (dwrr_last_port + 1) % PORTS)
      fail($sformatf("scheduler granted port %0d after port %0d with every port backlogged", packet.port,
                     dwrr_last_port));
    dwrr_last_port = packet.port;
    dwrr_cells[q] += packet.cells();
    dwrr_packets[packet.port]++;
    dwrr_checked++;
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // TESTS
  // ---------------------------------------------------------------------------------------------------------------

  // Egress between two edges at the same credit phase and pipeline occupancy. The pipeline then drained a cell at
  // every one of its slots in the window unless the block had left it empty.
  realtime figure_start;
  realtime figure_end;
  longint figure_edge;
  longint figure_sent;
  longint figure_sampled;
  int figure_occupancy;
  string figure_name = "window";

  // Both ends are taken at a falling edge, after the pipeline model has counted the rising one.
  task automatic measure_begin();
    @(negedge core_clk);
    while (pipe_drain_acc != 0)
      @(negedge core_clk);
    figure_start = $realtime;
    figure_edge = core_edge;
    figure_sent = cells_sent;
    figure_sampled = rx_sampled;
    figure_occupancy = pipe_occupancy;
    $display("FIGURE %s_from_ns %0.0f", figure_name, $realtime);
  endtask

  // The bar is the pipeline's own rate of five cells in eight core cycles, 160 Gb/s at 1.0 ns.
  task automatic measure_end(realtime length, string name);
    longint cycles;
    longint cells;
    real gbps;
    bit matched;
    wait_ns(length);
    matched = 0;
    for (int i = 0; i < 400 && !matched; i++) begin
      @(negedge core_clk);
      matched = (pipe_drain_acc == 0 && pipe_occupancy == figure_occupancy);
    end
    figure_end = $realtime;
    cycles = core_edge - figure_edge;
    cells = cells_sent - figure_sent;
    gbps = real'(cells) * 256.0 / (figure_end - figure_start);
    $display("FIGURE %s_to_ns %0.0f", figure_name, figure_end);
    $display("FIGURE %s %0.1f", name, gbps);
    $display("%s: %0d cells in %0d core cycles (%0.1f ns), bar %0d cells (%0.3f Gb/s)", name, cells, cycles,
             figure_end - figure_start, 5 * cycles / 8, 160.0 / core_period);
    if (!matched)
      fail($sformatf("%s window found no end at its start's credit phase and pipeline occupancy", name));
    else if (8 * cells < 5 * cycles)
      fail($sformatf("%s is %0.2f Gb/s, %0d cells in %0d cycles, below five cells in eight cycles", name, gbps, cells,
                     cycles));
  endtask

  // Eight ports at 25 Gb/s with 32-cell packets offer 766 million cells a second, more than the egress takes at any
  // core period above 816 ps. Packets of 64 cells would offer more, but eight open ones can hold most of the 512
  // cells above the reserve, and the egress then idles for want of a complete packet. The offer and the decisions of
  // the window are checked, so the figure cannot come from a draining backlog.
  task automatic test_workload();
    real offered;
    real taken;
    int dropped;
    int marked;
    int admitted;
    watchdog_ns = 40000.0;
    start_up();

    // A queue whose SOPs keep finding a stored packet is in the band. Half the packets are ECT and are marked there
    // rather than dropped.
    for (int q = 0; q < QUEUES; q++) begin
      queue_write(q, REG_WEIGHT, 1);
      queue_write(q, REG_MIN_TH, 16);
      queue_write(q, REG_PROB, {16'd1024, 16'hFFFF});
    end

    // Credits start a microsecond late, so the queues hold a backlog when the window opens.
    pipe_hold = 1;
    traffic_cells_min = 32;
    traffic_cells_max = 32;
    traffic_bytes_fixed = 31;
    traffic_prio_mode = 1;
    traffic_ect_percent = 50;
    traffic_start();
    wait_ns(1000.0);
    pipe_hold = 0;
    wait_ns(2000.0);
    figure_name = "steady";
    measure_begin();
    measure_end(4000.0, "egress_gbps");
    offered = real'(rx_sampled - figure_sampled) / (figure_end - figure_start);
    taken = 0.625 / core_period;
    traffic_stop();
    drain(20000.0);
    model.settle();

    dropped = 0;
    marked = 0;
    admitted = 0;
    foreach (model.packets[id])
      if (model.packets[id].sop_time >= figure_start && model.packets[id].sop_time < figure_end)
        case (model.packets[id].outcome)
          8'h1 << ADMIT: admitted++;
          8'h1 << MARK: marked++;
          8'h1 << DROP: dropped++;
          default: ;
        endcase
    $display("workload: %0.1f million cells a second offered, %0.1f taken", 1000.0 * offered, 1000.0 * taken);
    $display("workload: packets of the window %0d admitted, %0d marked, %0d dropped", admitted, marked, dropped);
    if (offered <= taken)
      fail($sformatf("workload offers %0.1f million cells a second, the egress takes %0.1f", 1000.0 * offered,
                     1000.0 * taken));
    if (dropped + marked == 0)
      fail("queue management neither dropped nor marked a packet in the window");
    finish_test();
  endtask

  task automatic test_minpkt();
    watchdog_ns = 30000.0;
    start_up();
    traffic_cells_min = 2;
    traffic_cells_max = 2;
    traffic_bytes_fixed = 31;
    traffic_prio_mode = 1;
    traffic_start();
    wait_ns(4000.0);
    traffic_stop();
    drain(5000.0);
    model.settle();
    foreach (model.packets[id])
      if (!model.packets[id].sent)
        fail($sformatf("minimum packet %0d of queue %0d was not forwarded", id, model.packets[id].queue));
    finish_test();
  endtask

  task automatic test_backlog();
    int sent_before;
    realtime first;
    watchdog_ns = 30000.0;
    start_up();
    reg_write(ADDR_RESERVE, 0);
    pipe_hold = 1;
    pipe_drain_num = 1;
    pipe_drain_den = 1;
    for (int round = 0; round < 15; round++)
      for (int q = 0; q < QUEUES; q++)
        void'(script_packet(q / PRIOS, q % PRIOS, 2, random.chance(50), random.range(0, 31)));
    script_wait();
    wait_ns(200.0);
    sent_before = cells_sent;
    pipe_hold = 0;
    wait (cells_sent >= sent_before + 32 + 512);
    first = send_times[sent_before + 32];
    begin
      realtime span;
      span = send_times[sent_before + 32 + 511] - first + core_period;
      $display("FIGURE backlog_cycles_per_512_cells %0.0f", span / core_period);
      if (span > 512.5 * core_period)
        fail($sformatf("backlog drain sent 512 cells in %0.0f cycles with credits and packets always present",
                       span / core_period));
    end

    // DEEP QUEUES: 140 complete packets in the first and in the last queue, then drained in order
    drain(10000.0);
    use_up_credits(3, 1);
    for (int n = 0; n < 140; n++) begin
      void'(script_packet(0, 0, 2, random.chance(50), random.range(0, 31)));
      void'(script_packet(PORTS - 1, PRIOS - 1, 2, random.chance(50), random.range(0, 31)));
    end
    script_wait();
    wait_ns(model.delay_ns + 50.0);
    expect_register(ADDR_FREE_CELLS, CELLS - 560, "FREE_CELLS with two queues of 140 packets");
    finish_test();
  endtask

  // Sends one packet whose admission the model must predict exactly.
  task automatic exact_packet(int port, int prio, int count, bit ect);
    int q;
    q = port * PRIOS + prio;
    space_for(q, 0);
    if (near_reserve(8))
      space_for(q, 1);
    void'(script_packet(port, prio, count, ect, random.range(0, 31)));
  endtask

  task automatic test_aqm();
    int order[$];
    int probe_queue[2];
    int probe_length[2];
    int probe_weight[2];
    watchdog_ns = 60000.0;
    pipe_size = 0;
    start_up();
    model.strict = 1;

    // PHASE 1: THRESHOLDS, PROBABILITY BAND, LIMIT AND RESERVE
    // four settings in turn over the priorities; the last priority of ports 4 to 7 keeps the defaults
    for (int q = 0; q < QUEUES; q++) begin
      if (q / PRIOS >= 4 && q % PRIOS == PRIOS - 1)
        continue;
      case ((q % PRIOS + q / PRIOS) % 4)
        0: begin
          queue_write(q, REG_WEIGHT, 0);
          queue_write(q, REG_MIN_TH, 4);
          queue_write(q, REG_MAX_TH, 14);
          queue_write(q, REG_PROB, {16'd9000, 16'd45000});
        end
        1: begin
          queue_write(q, REG_WEIGHT, 1);
          queue_write(q, REG_MIN_TH, 2);
          queue_write(q, REG_MAX_TH, 40);
          queue_write(q, REG_PROB, {16'd2500, 16'd65535});
        end
        2: queue_write(q, REG_LIMIT, 10 + q % 8);
        default: begin
          queue_write(q, REG_WEIGHT, 2);
          queue_write(q, REG_MIN_TH, 6);
          queue_write(q, REG_MAX_TH, 9);
          queue_write(q, REG_PROB, {16'd60000, 16'd20000});
        end
      endcase
    end
    wait_ns(50.0);
    for (int n = 0; n < 480; n++) begin
      int port;
      int prio;
      port = n % PORTS;
      prio = (n / PORTS) % PRIOS;
      exact_packet(port, prio, random.range(2, 4), random.chance(50));
      // single-cell packets neither step the LFSR nor move the average
      if (n % 37 == 5) begin
        space_for(port * PRIOS + prio, 0);
        void'(script_packet(port, prio, 1, 1, 7));
      end
      // a SOP on a port whose packet is still open neither; the open packet is one the limit dropped
      if (n == 300)
        for (int p = 0; p < 4; p++)
          for (int k = 0; k < PRIOS; k++)
            if ((k + p) % 4 == 2) begin
              space_for(p * PRIOS + k, 0);
              void'(script_packet(p, k, 2, 0, 31));
              rx_script.delete(rx_script.size() - 1);
              void'(script_packet(p, k, 3, 1, 31));
            end
    end
    // queues without thresholds fill the buffer up to the reserve
    for (int n = 0; n < 200; n++)
      exact_packet(4 + n % 4, PRIOS - 1, 4, random.chance(50));
    script_wait();
    wait_ns(100.0);
    give_credits(32);
    drain(10000.0);
    model.flush();

    // PHASE 2: AVERAGE WITH FRACTION BITS
    // Queue 1 holds 300 cells at weight 9 and the last queue of port 1 holds 100 cells at weight 4. Every later SOP
    // is dropped by the limit, so the lengths stay exact while the averages converge.
    use_up_credits(7, PRIOS - 1);
    probe_queue = '{1, 2 * PRIOS - 1};
    probe_length = '{300, 100};
    probe_weight = '{9, 4};
    for (int i = 0; i < 2; i++) begin
      int q;
      q = probe_queue[i];
      queue_write(q, REG_WEIGHT, probe_weight[i]);
      queue_write(q, REG_LIMIT, probe_length[i]);
      queue_write(q, REG_MIN_TH, 1024);
      queue_write(q, REG_MAX_TH, 1024);
      queue_write(q, REG_PROB, 0);
    end
    wait_ns(50.0);
    for (int i = 0; i < 2; i++)
      for (int k = 0; k < probe_length[i] / 50; k++)
        exact_packet(probe_queue[i] / PRIOS, probe_queue[i] % PRIOS, 50, 0);
    script_wait();
    wait_ns(100.0);
    for (int n = 0; n < 3000; n++) begin
      void'(script_packet(0, 1, 2, 1, 31));
      if (n < 200)
        void'(script_packet(1, PRIOS - 1, 2, 1, 31));
      if (rx_script.size() > 64)
        @(posedge mac_clk);
    end
    script_wait();
    wait_ns(model.delay_ns + 20.0);
    model.advance($realtime);
    // probe: thresholds straddle the average the model predicts after one more update
    for (int i = 0; i < 2; i++) begin
      int q;
      longint next_average;
      int a;
      q = probe_queue[i];
      if (model.average_low[q] != model.average_high[q])
        fail($sformatf("model lost the exact average of queue %0d", q));
      next_average = average_step(model.average_low[q], probe_length[i], probe_weight[i]);
      a = int'(next_average >>> 15);
      $display("average of queue %0d at length %0d, weight %0d: %0.3f cells", q, probe_length[i], probe_weight[i],
               real'(next_average) / 32768.0);
      if (probe_length[i] - real'(next_average) / 32768.0 > 1.0 && probe_weight[i] == 9)
        fail($sformatf("model average of queue %0d is not within one cell of %0d", q, probe_length[i]));
      queue_write(q, REG_LIMIT, 1024);
      queue_write(q, REG_MIN_TH, a - 1);
      queue_write(q, REG_MAX_TH, a + 1);
      queue_write(q, REG_PROB, 32'hFFFF_FFFF);
    end
    wait_ns(50.0);
    for (int i = 0; i < 2; i++)
      exact_packet(probe_queue[i] / PRIOS, probe_queue[i] % PRIOS, 2, 1);
    script_wait();

    // PHASE 3: FALLING AVERAGE
    // Queue 1 is emptied with its average near 300, so later SOPs see negative differences, rounded down.
    drain(10000.0);
    model.flush();
    use_up_credits(7, PRIOS - 1);
    queue_write(1, REG_WEIGHT, 2);
    queue_write(1, REG_MIN_TH, 5);
    queue_write(1, REG_MAX_TH, 40);
    queue_write(1, REG_PROB, 32'hFFFF_FFFF);
    wait_ns(50.0);
    for (int n = 0; n < 32; n++)
      exact_packet(0, 1, 2, n % 2);
    script_wait();

    // PHASE 4: AVERAGES KEPT APART
    // Every other queue holds 30 cells with an average near 27, and the rest hold nothing. SOPs then alternate between
    // the two kinds at MAX_TH 12, so an update that reached another queue's average flips that queue's decision. The
    // kinds swap in the second round, so every queue is seen both high and low. Each round starts with one SOP per
    // queue at weight 0 and limit 0, which drops it and sets the average to the empty queue's exact 0.
    for (int round = 0; round < 2; round++) begin
      drain(10000.0);
      model.settle();
      // the queue that spends the credits must admit
      queue_write(QUEUES - 1, REG_MIN_TH, 1024);
      queue_write(QUEUES - 1, REG_MAX_TH, 1024);
      use_up_credits(7, PRIOS - 1);
      for (int q = 0; q < QUEUES; q++) begin
        queue_write(q, REG_WEIGHT, 0);
        queue_write(q, REG_LIMIT, 0);
        queue_write(q, REG_MIN_TH, 12);
        queue_write(q, REG_MAX_TH, 12);
      end
      wait_ns(50.0);
      for (int q = 0; q < QUEUES; q++)
        exact_packet(q / PRIOS, q % PRIOS, 2, 0);
      script_wait();
      for (int q = 0; q < QUEUES; q++) begin
        queue_write(q, REG_WEIGHT, 2);
        queue_write(q, REG_LIMIT, (q % 2 == round) ? 30 : 1024);
      end
      wait_ns(50.0);
      for (int q = round; q < QUEUES; q += 2)
        exact_packet(q / PRIOS, q % PRIOS, 30, 0);
      for (int n = 0; n < 8; n++)
        for (int q = round; q < QUEUES; q += 2)
          exact_packet(q / PRIOS, q % PRIOS, 2, 0);
      script_wait();
      for (int q = round; q < QUEUES; q += 2)
        queue_write(q, REG_LIMIT, 1024);
      wait_ns(50.0);
      for (int n = 0; n < 2; n++)
        for (int q = 0; q < QUEUES; q++)
          exact_packet(q / PRIOS, q % PRIOS, 2, 0);
      script_wait();
    end
    finish_test();
  endtask

  task automatic test_dwrr();
    int budget[PRIOS];
    int quanta[PRIOS];
    int choices[6];
    int quantum_sum;
    int rounds;
    watchdog_ns = 30000.0;
    pipe_size = 0;
    start_up();
    reg_write(ADDR_RESERVE, 0);
    // about 120 cells a port: ten in reserve for each queue and the rest in proportion to its quantum
    choices = '{2, 3, 5, 6, 4, 7};
    quantum_sum = 0;
    for (int k = 0; k < PRIOS; k++) begin
      quanta[k] = choices[k];
      quantum_sum += quanta[k];
    end
    rounds = (120 - 10 * PRIOS) / quantum_sum;
    for (int k = 0; k < PRIOS; k++)
      budget[k] = 10 + rounds * quanta[k];
    for (int q = 0; q < QUEUES; q++)
      queue_write(q, REG_QUANTUM, quanta[q % PRIOS]);
    pipe_drain_num = 1;
    pipe_drain_den = 1;
    for (int q = 0; q < QUEUES; q++) begin
      dwrr_left[q] = 0;
      dwrr_cells[q] = 0;
    end
    // every queue filled with packets of 2 and 3 cells, in proportion to its quantum
    for (int round = 0; round < 64; round++)
      for (int q = 0; q < QUEUES; q++) begin
        int count;
        count = random.chance(75) ? 2 : 3;
        if (dwrr_cells[q] + count <= budget[q % PRIOS]) begin
          void'(script_packet(q / PRIOS, q % PRIOS, count, 0, random.range(0, 31)));
          dwrr_cells[q] += count;
          dwrr_left[q]++;
        end
      end
    script_wait();
    wait_ns(200.0);
    for (int q = 0; q < QUEUES; q++)
      dwrr_cells[q] = 0;
    for (int p = 0; p < PORTS; p++)
      dwrr_packets[p] = 0;
    dwrr_on = 1;
    dwrr_window = 1;
    give_credits(32);
    wait (!dwrr_window);
    $display("scheduler: %0d packets granted with every queue backlogged", dwrr_checked);
    if (dwrr_checked < 120)
      fail($sformatf("scheduler window held only %0d packets", dwrr_checked));
    for (int p = 0; p < PORTS; p++) begin
      int total;
      int quantum_total;
      string line;
      real share[PRIOS];
      real expected[PRIOS];
      total = 0;
      quantum_total = 0;
      for (int k = 0; k < PRIOS; k++) begin
        total += dwrr_cells[p * PRIOS + k];
        quantum_total += model.shadow_queue[p * PRIOS + k][REG_QUANTUM];
      end
      line = $sformatf("port %0d: %0d packets, cell shares against quantum shares", p, dwrr_packets[p]);
      for (int k = 0; k < PRIOS; k++) begin
        share[k] = real'(dwrr_cells[p * PRIOS + k]) / real'((total > 0) ? total : 1);
        expected[k] = real'(model.shadow_queue[p * PRIOS + k][REG_QUANTUM]) / real'(quantum_total);
        line = {line, $sformatf(" %0.3f/%0.3f", share[k], expected[k])};
      end
      $display("%s", line);
      for (int k = 0; k < PRIOS; k++)
        if (share[k] - expected[k] > 0.10 || expected[k] - share[k] > 0.10)
          fail($sformatf("port %0d prio %0d took %0.3f of the port's cells, its quantum share is %0.3f", p, k,
                         share[k], expected[k]));
      if (dwrr_packets[p] * PORTS - dwrr_checked > PRIOS * PORTS ||
          dwrr_checked - dwrr_packets[p] * PORTS > PRIOS * PORTS)
        fail($sformatf("port %0d took %0d of %0d packets with every port backlogged", p, dwrr_packets[p],
                       dwrr_checked));
    end

    // ONE CELL A CYCLE: whatever the quanta and packet sizes, while credits and stored packets last
    one_cell_a_cycle();
    finish_test();
  endtask

  // ONE CELL A CYCLE
  // Gives count credits in consecutive cycles with count cells of complete packets stored, and expects them to leave
  // in count consecutive cycles. The pipeline keeps the cells, so its size returns to what it was.
  task automatic credit_burst(int count, string name);
    longint start_count;
    int span;
    start_count = cells_sent;
    give_credits(count);
    for (int n = 0; n < 4 * count + 100 && cells_sent < start_count + count; n++)
      core_cycles(1);
    core_cycles(8);
    if (cells_sent != start_count + count) begin
      fail($sformatf("%s: %0d cells left on %0d credits", name, cells_sent - start_count, count));
      return;
    end
    span = cycles_between(send_times[start_count], send_times[start_count + count - 1]) + 1;
    $display("%s: %0d cells in %0d cycles", name, count, span);
    if (span != count)
      fail($sformatf("%s: %0d cells took %0d cycles with credits and stored packets, expected one a cycle", name, count,
                     span));
    pipe_size -= count;
    pipe_occupancy -= count;
  endtask

  task automatic one_queue_burst(int quantum, int packets, int cells, string name);
    int count;
    queue_write(0, REG_QUANTUM, quantum);
    wait_ns(20.0);
    count = 0;
    for (int n = 0; n < packets; n++) begin
      void'(script_packet(0, 0, cells, 0, random.range(0, 31)));
      count += cells;
    end
    script_wait();
    wait_ns(model.delay_ns + 20.0);
    credit_burst(count, name);
  endtask

  // With credits held, packets of 2 to 64 cells arrive on random priorities of busy ports taken in turn. No tx cycle
  // may be idle while a packet is complete for longer than an idle block takes to start it.
  task automatic busy_ports(int ports, string name);
    int watch[$];
    int first;
    int idle_run;
    int longest;
    int waiting;
    realtime bound;
    first = random.range(0, PORTS - 1);
    watch = {};
    for (int n = 0; n < 16; n++) begin
      watch.push_back(script_packet((first + 3 * (n % ports)) % PORTS, random.range(0, PRIOS - 1),
                                    random.range(2, MAX_CELLS), 0, random.range(0, 31)));
      script_idle(random.range(0, 40));
    end
    bound = 16.0 * mac_period + 8.0 * core_period;
    idle_run = 0;
    longest = 0;
    for (int n = 0; n < 20000; n++) begin
      @(posedge core_clk);
      waiting = 0;
      foreach (watch[i])
        if (model.packets.exists(watch[i])) begin
          ibuf_packet packet;
          int last;
          packet = model.packets[watch[i]];
          last = packet.cells() - 1;
          if (packet.closed && packet.depart_time[last] < 0 && packet.cell_time[last] <= $realtime - bound)
            waiting++;
        end
      if (tx_valid !== 1'b1 && waiting > 0 && block_credits() > 0)
        idle_run++;
      else
        idle_run = 0;
      if (idle_run > longest)
        longest = idle_run;
      if (rx_script.size() == 0 && model.packets[watch[$]].depart_time[0] >= 0 && waiting == 0)
        break;
    end
    $display("%s: longest idle run with credits and a complete packet stored, %0d cycles", name, longest);
    if (longest > 0)
      fail($sformatf("%s: tx idle for %0d cycles with credits held and a complete packet stored", name, longest));
    drain(5000.0);
  endtask

  task automatic one_cell_a_cycle();
    int count;
    dwrr_on = 0;
    drain(5000.0);
    for (int q = 0; q < QUEUES; q++)
      queue_write(q, REG_QUANTUM, queue_reg_default(REG_QUANTUM));
    use_up_credits(7, 2);
    one_queue_burst(16, 32, 2, "one queue, quantum 16, 2-cell packets");
    count = 0;
    for (int n = 0; n < 32; n++) begin
      void'(script_packet(0, n % PRIOS, 2, 0, random.range(0, 31)));
      count += 2;
    end
    script_wait();
    wait_ns(model.delay_ns + 20.0);
    credit_burst(count, "every priority of port 0, 2-cell packets");
    one_queue_burst(1, 32, 2, "one queue, quantum 1, 2-cell packets");
    one_queue_burst(2, 32, 2, "one queue, quantum 2, 2-cell packets");
    one_queue_burst(1, 3, MAX_CELLS, "one queue, quantum 1, 64-cell packets");
    queue_write(0, REG_QUANTUM, queue_reg_default(REG_QUANTUM));
    quantum_one_every_port();
    quantum_zero_every_port();

    // credits held from here on
    give_credits(224);
    pipe_drain_off = 0;
    wait_ns(300.0);
    for (int ports = 2; ports <= 4; ports++)
      busy_ports(ports, $sformatf("%0d busy ports with credits held", ports));
  endtask

  // One queue of each port in turn holds 16 two-cell packets at QUANTUM 1 while no other queue is eligible, and the
  // port must still send one cell a cycle. Called with no credits held.
  task automatic quantum_one_every_port();
    for (int p = 0; p < PORTS; p++) begin
      int prio;
      int count;
      prio = p % PRIOS;
      queue_write(p * PRIOS + prio, REG_QUANTUM, 1);
      wait_ns(20.0);
      count = 0;
      for (int n = 0; n < 16; n++) begin
        void'(script_packet(p, prio, 2, 0, random.range(0, 31)));
        count += 2;
      end
      script_wait();
      wait_ns(model.delay_ns + 20.0);
      credit_burst(count, $sformatf("port %0d prio %0d alone, quantum 1, 2-cell packets", p, prio));
      queue_write(p * PRIOS + prio, REG_QUANTUM, queue_reg_default(REG_QUANTUM));
    end
  endtask

  // Priority 0 of each port in turn holds 16 two-cell packets and has sent one of them when its QUANTUM is written
  // to 0. The deficit of 14 that is left must still be spent on cells, so at least 16 cells leave in all before
  // QUANTUM 16 lets the rest go. Called with no credits held.
  task automatic quantum_zero_every_port();
    ibuf_random kept;

    // The check draws from a generator of its own, so the busy-port cases that follow draw as they would without it.
    kept = random;
    random = new(seed + 101);
    for (int p = 0; p < PORTS; p++) begin
      longint start_count;
      longint last_count;
      int quiet;
      int total;
      total = 0;
      for (int n = 0; n < 16; n++) begin
        void'(script_packet(p, 0, 2, 0, random.range(0, 31)));
        total += 2;
      end
      script_wait();
      wait_ns(model.delay_ns + 20.0);

      // FIRST PACKET AT QUANTUM 16
      start_count = cells_sent;
      give_credits(2);
      for (int n = 0; n < 100 && cells_sent < start_count + 2; n++)
        core_cycles(1);
      core_cycles(8);
      if (cells_sent != start_count + 2)
        fail($sformatf("port %0d prio 0: %0d cells left on 2 credits", p, cells_sent - start_count));

      // DEFICIT LEFT AT QUANTUM 0
      // The credits cover every stored cell, so the count stops only where the scheduler stops.
      queue_write(p * PRIOS, REG_QUANTUM, 0);
      wait_ns(20.0);
      give_credits(total - 2);
      last_count = cells_sent;
      quiet = 0;
      for (int n = 0; n < 4 * total + 100 && quiet < 40 && cells_sent < start_count + total; n++) begin
        core_cycles(1);
        quiet = (cells_sent == last_count) ? quiet + 1 : 0;
        last_count = cells_sent;
      end
      $display("port %0d prio 0: %0d of %0d cells left before QUANTUM 16 returned", p, cells_sent - start_count,
               total);
      if (cells_sent - start_count < 16)
        fail($sformatf("port %0d prio 0: %0d cells left with QUANTUM 0 written at a deficit of 14, expected 16 or more",
                       p, cells_sent - start_count));

      // REST AT QUANTUM 16
      queue_write(p * PRIOS, REG_QUANTUM, queue_reg_default(REG_QUANTUM));
      for (int n = 0; n < 4 * total + 100 && cells_sent < start_count + total; n++)
        core_cycles(1);
      core_cycles(8);
      if (cells_sent != start_count + total)
        fail($sformatf("port %0d prio 0: %0d of %0d cells left at QUANTUM 16", p, cells_sent - start_count, total));
      pipe_size -= total;
      pipe_occupancy -= total;
    end
    random = kept;
  endtask

  // FREEING BEHIND A WAITING PACKET
  // Packet B of queue 3 waits for credits with sent of its 64 cells gone, and an open packet of queue 0 is then closed
  // as truncated. Its cells must be freed, and pause_req[0] must fall, while B still waits.
  task automatic truncation_behind_credits(closure_t closure, int sent, string name);
    int b;
    int id;
    int closing;
    int open_cells;
    int open_edge;
    longint start_count;
    realtime truncation;
    realtime deadline;
    realtime pause_from;
    bit [31:0] value;
    rx_cell_t cells[$];
    use_up_credits(7, 2);
    b = script_packet(1, 0, MAX_CELLS, 0, 31);
    script_wait();
    wait_ns(model.delay_ns);
    start_count = cells_sent;
    return_credits(sent);
    wait_ns(100.0);
    pause_mode = 2;
    queue_write(0, REG_PAUSE, {16'd1, 16'd1});

    // open packet of queue 0
    open_cells = (closure == CLOSED_BY_CELL) ? MAX_CELLS : 40;
    id = new_id();
    build_packet(id, 0, 0, open_cells + 1, 0, 31);
    cells = packet_cells;
    for (int i = 0; i < open_cells; i++)
      rx_script.push_back(cells[i]);
    script_wait();
    wait_ns(16.0 * mac_period + 10.0 * core_period);
    if (pause_req[0] !== 1'b1)
      fail($sformatf("%s: pause_req[0] is %b with %0d cells in queue 0 and XOFF 1", name, pause_req[0], open_cells));

    // truncation
    case (closure)
      CLOSED_BY_CELL: begin
        rx_script.push_back(cells[MAX_CELLS]);
        script_idle(2);
        script_wait();
        truncation = model.packets[id].cell_time[MAX_CELLS];
      end
      CLOSED_BY_SOP: begin
        closing = script_packet(0, 0, 2, 0, 31);
        script_wait();
        truncation = model.packets[closing].cell_time[0];
      end
      default: begin
        truncation = $realtime;
        mac_reset_pulse(open_edge);
      end
    endcase

    // The spec bounds pause_req only for the mac reset. After a truncating cell it is checked during the read.
    deadline = truncation + 400.0 * core_period;
    pause_from = (closure == CLOSED_BY_RESET) ? truncation + 16.0 * mac_period + 20.0 * core_period
                                              : deadline - 60.0;
    fork
      expect_pause_low(0, truncation, pause_from, deadline, name);
      begin
        if (deadline - 60.0 > $realtime)
          wait_ns(deadline - 60.0 - $realtime);
        reg_read(ADDR_FREE_CELLS, value);
      end
    join
    if (cells_sent != start_count + sent)
      fail($sformatf("%s: packet %0d sent %0d cells on %0d credits", name, b, cells_sent - start_count, sent));
    if (ahb_done.size() != 1 || ahb_done[0].end_time > deadline)
      fail($sformatf("%s: FREE_CELLS read %0d ended %0d cycles after the truncation, later than 400", name, value,
                     cycles_between(truncation, ahb_done[0].end_time)));
    else if (value != CELLS - MAX_CELLS + sent)
      fail($sformatf("%s: FREE_CELLS reads %0d %0d cycles after the truncation with packet %0d waiting, expected %0d",
                     name, value, cycles_between(truncation, ahb_done[0].end_time), b, CELLS - MAX_CELLS + sent));

    script_followers(0);
    script_wait();
    drain(5000.0);
    queue_write(0, REG_PAUSE, queue_reg_default(REG_PAUSE));
    wait_ns(50.0);
    pause_mode = 0;
  endtask

  // TRUNCATION BEHIND A STORED PACKET
  // With no credits held, packet A of queue (port, 0) is stored and the open packet T of the same queue is then cut
  // by a SOP, whose own packet is dropped. Packet C joins the queue after that packet's EOP. A and C must leave whole
  // and in that order, T never, and T's cells must be free again once C has left.
  task automatic truncation_behind_stored(int port, string name);
    int a;
    int t;
    int c;
    bit sent;
    space_for(port * PRIOS, 0);
    a = script_packet(port, 0, 7, 0, random.range(0, 31));
    t = script_open_packet(port, 0, 3);
    void'(script_packet(port, 0, 2, 0, 31));
    c = script_packet(port, 0, 2, 0, random.range(0, 31));
    script_wait();
    wait_ns(model.delay_ns + 20.0);

    return_credits(9);
    wait_whole(c, 200, sent);
    if (!sent)
      fail($sformatf("%s: packet %0d did not leave on the credits for packets %0d and %0d", name, c, a, c));
    else if (model.packets[a].depart_time[6] < 0 ||
             model.packets[a].depart_time[6] >= model.packets[c].depart_time[0])
      fail($sformatf("%s: packet %0d did not leave whole ahead of packet %0d", name, a, c));

    // T's three cells are free within 140 cycles of the cut
    core_cycles(200);
    expect_register(ADDR_FREE_CELLS, CELLS, $sformatf("FREE_CELLS after %s, packet %0d cut", name, t));
  endtask

  task automatic test_credits();
    int start_count;
    bit [31:0] value;
    watchdog_ns = 30000.0;
    start_up();

    // idle gaps of ten cycles and more while credits come back
    pipe_drain_num = 1;
    pipe_drain_den = 7;
    for (int n = 0; n < 60; n++) begin
      void'(script_packet(random.range(0, 7), random.range(0, 3), random.range(2, 3), 0, random.range(0, 31)));
      script_idle(random.range(12, 60));
    end
    script_wait();
    drain(5000.0);
    expect_register(ADDR_CREDITS, block_credits(), "CREDITS after idle gaps");

    // exact credit use: the block sends as many cells as it holds credits, then stops
    pipe_drain_off = 1;
    wait_ns(50.0);
    start_count = cells_sent;
    for (int n = 0; n < 30; n++)
      void'(script_packet(n % PORTS, 0, 2, 0, 31));
    script_wait();
    wait_ns(200.0);
    if (cells_sent - start_count != pipe_size)
      fail($sformatf("block sent %0d cells holding %0d credits with 60 cells stored", cells_sent - start_count,
                     pipe_size));
    expect_register(ADDR_CREDITS, 0, "CREDITS with every credit used");
    for (int n = 0; n < 5; n++) begin
      start_count = cells_sent;
      pipe_occupancy--;
      pipe_pending++;
      wait_ns(30.0);
      if (cells_sent - start_count != 1)
        fail($sformatf("one returned credit released %0d cells", cells_sent - start_count));
    end

    // a credit in the same cycle as a send keeps the count
    pipe_drain_off = 0;
    pipe_drain_num = 1;
    pipe_drain_den = 1;
    for (int n = 0; n < 40; n++)
      void'(script_packet(n % PORTS, 1, 3, 0, 31));
    script_wait();
    drain(5000.0);
    expect_register(ADDR_CREDITS, block_credits(), "CREDITS after sends and returns in the same cycles");

    // TRUNCATED CELLS FREED WHILE A PACKET WAITS FOR CREDITS
    truncation_behind_credits(CLOSED_BY_RESET, 10, "freeing after a mac reset behind a packet in mid-send");
    truncation_behind_credits(CLOSED_BY_SOP, 10, "freeing after a SOP behind a packet in mid-send");
    truncation_behind_credits(CLOSED_BY_CELL, 10, "freeing after a 65th cell behind a packet in mid-send");
    truncation_behind_credits(CLOSED_BY_RESET, 0, "freeing after a mac reset behind a waiting packet");

    // TRUNCATION BEHIND A STORED PACKET OF EVERY PORT
    use_up_credits(7, 2);
    for (int p = 0; p < PORTS; p++)
      truncation_behind_stored(p, $sformatf("a SOP cut behind a stored packet of port %0d", p));
    drain(5000.0);
    expect_register(ADDR_FREE_CELLS, CELLS, "FREE_CELLS after the cuts behind stored packets");

    // the largest credit count
    pipe_hold = 1;
    pipe_size = 1023;
    pipe_pending += 1023 - 32;
    pipe_hold = 0;
    wait_ns(1100.0);
    expect_register(ADDR_CREDITS, 1023, "CREDITS with 1023 returned");
    pipe_drain_off = 1;
    for (int n = 0; n < 40; n++)
      void'(script_packet(n % PORTS, 2, 2, 0, 31));
    script_wait();
    wait_ns(200.0);
    expect_register(ADDR_CREDITS, block_credits(), "CREDITS after 80 cells on 1023 credits");
    pipe_drain_off = 0;
    finish_test();
  endtask

  // Marks, drops, orphans and a truncation on every counter with credits withheld, then two reads of each.
  task automatic count_every_counter();
    bit [31:0] value;
    rx_cell_t cells[$];

    // weight 0 makes the average the length, so a queue holding a cell marks every ECT packet
    for (int q = 0; q < QUEUES; q++) begin
      queue_write(q, REG_WEIGHT, 0);
      queue_write(q, REG_MIN_TH, 0);
      queue_write(q, REG_PROB, 32'hFFFF_FFFF);
    end
    wait_ns(50.0);
    for (int q = 0; q < QUEUES; q++)
      void'(script_packet(q / PRIOS, q % PRIOS, 2, 0, 31));
    for (int q = 0; q < QUEUES; q++)
      exact_packet(q / PRIOS, q % PRIOS, 2, 1);
    script_wait();
    for (int q = 0; q < QUEUES; q++) begin
      queue_write(q, REG_WEIGHT, queue_reg_default(REG_WEIGHT));
      queue_write(q, REG_MIN_TH, queue_reg_default(REG_MIN_TH));
      queue_write(q, REG_PROB, queue_reg_default(REG_PROB));
    end
    wait_ns(50.0);

    // single-cell drops, orphans, and an admitted packet cut by a SOP
    for (int q = QUEUES - 1; q >= 0; q--)
      void'(script_packet(q / PRIOS, q % PRIOS, 1, 0, 31));
    for (int p = 0; p < 3; p++)
      script_body(p + 4, 0, p % 2);
    build_packet(new_id(), 2, 0, 5, 0, 31);
    cells = packet_cells;
    rx_script.push_back(cells[0]);
    rx_script.push_back(cells[1]);
    void'(script_packet(2, 1, 2, 0, 31));
    script_wait();
    wait_ns(model.delay_ns + 50.0);

    for (int c = 0; c < COUNTERS; c++) begin
      reg_read(model.counter_address(c), value);
      if (value == 0)
        fail($sformatf("%s reads 0 after its events", model.counter_name(c)));
      expect_register(model.counter_address(c), 0, $sformatf("%s read again", model.counter_name(c)));
    end
  endtask

  // Single-cell packets of one queue, one in every mac_clk cycle, and a single read of its DROP counter at the end.
  // A counter takes about 70 us to pass 2^16 this way, so one counter is carried and none is taken to all ones.
  task automatic long_count(int port, int prio, int events);
    int q;
    q = port * PRIOS + prio;
    expect_register(ADDR_DROP + 4 * q, 0, $sformatf("DROP[%0d] before %0d events", q, events));
    for (int n = 0; n < events; n++) begin
      void'(script_packet(port, prio, 1, 0, 31));
      if (rx_script.size() > 16)
        @(posedge mac_clk);
    end
    script_wait();
    wait_ns(model.delay_ns + 50.0);
    expect_register(ADDR_DROP + 4 * q, events, $sformatf("DROP[%0d] after %0d events", q, events));
  endtask

  // Release 1.1 refuses writes without ahb_hprot[1]. Every refused write is followed by a read that finds the old
  // value, and the reads themselves are user accesses.
  task automatic test_user_mode();
    int queues[3];
    int unmapped[$];
    bit [31:0] preset[7];
    bit [31:0] written[7];
    int q;
    longint release_edge;
    ahb_transfer_t during[$];
    queues = '{0, QUEUES / 2 + 1, QUEUES - 1};
    drain(20000.0);
    pause_mode = 2;

    // GLOBAL REGISTERS
    reg_write(ADDR_CONTROL, 1);
    user_write(ADDR_CONTROL, 0, "CONTROL");
    user_read(ADDR_CONTROL, 1, "CONTROL after a refused write");
    reg_write(ADDR_CONTROL, 0);
    user_write(ADDR_CONTROL, 32'hFFFF_FFFF, "CONTROL");
    user_read(ADDR_CONTROL, 0, "CONTROL after a refused write");
    reg_write(ADDR_RESERVE, 32'h2A5);
    user_write(ADDR_RESERVE, 32'hFFFF_FD5A, "RESERVE");
    user_read(ADDR_RESERVE, 32'h2A5, "RESERVE after a refused write");
    reg_write(ADDR_RESERVE, 512);
    user_write(ADDR_RESERVE, 0, "RESERVE");
    user_read(ADDR_RESERVE, 512, "RESERVE after a refused write");
    ahb_list = {user_new(1, ADDR_RESERVE, 32'h7FF), user_new(0, ADDR_RESERVE, 0)};
    ahb_list[0].stall = 2;
    ahb_run();
    expect_refused(0, "RESERVE behind another slave's wait state");

    // PER-QUEUE REGISTERS
    foreach (queues[n]) begin
      q = queues[n];
      for (int i = 0; i < 7; i++) begin
        preset[i] = random.next() & queue_reg_mask(i);
        queue_write(q, i, preset[i]);
        user_write(ADDR_QUEUE + 32 * q + 4 * i, ~preset[i], $sformatf("queue %0d register %0d", q, i));
        user_read(ADDR_QUEUE + 32 * q + 4 * i, preset[i],
                  $sformatf("queue %0d register %0d after a refused write", q, i));
      end
      for (int i = 0; i < 7; i++)
        queue_write(q, i, queue_reg_default(i));
    end

    // READ-ONLY REGISTERS
    user_write(ADDR_FREE_CELLS, 0, "FREE_CELLS");
    user_read(ADDR_FREE_CELLS, CELLS, "FREE_CELLS after a refused write");
    user_write(ADDR_CREDITS, 32'h3FF, "CREDITS");
    user_read(ADDR_CREDITS, block_credits(), "CREDITS after a refused write");

    // COUNTERS
    // With a limit of zero every packet is dropped, and a closed port counts every body cell, so the counts below are
    // exact. 127 drops set the seven low bits of every DROP counter. Each counter is read once before, so that it
    // starts from zero.
    for (int q = 0; q < QUEUES; q++) begin
      queue_write(q, REG_LIMIT, 0);
      ahb_list = {user_new(0, ADDR_DROP + 4 * q, 0)};
      ahb_run();
    end
    ahb_list = {user_new(0, ADDR_ORPHANS, 0)};
    ahb_run();
    wait_ns(50.0);
    for (int n = 0; n < 127; n++)
      for (int q = 0; q < QUEUES; q++) begin
        void'(script_packet(q / PRIOS, q % PRIOS, 1, 0, 31));
        if (rx_script.size() > 16)
          @(posedge mac_clk);
      end
    for (int n = 0; n < 3; n++)
      script_body(6, 0, n == 2);
    script_wait();
    wait_ns(model.delay_ns + 50.0);
    for (int q = 0; q < QUEUES; q++) begin
      user_write(ADDR_DROP + 4 * q, 0, $sformatf("DROP[%0d]", q));
      user_read(ADDR_DROP + 4 * q, 127, $sformatf("DROP[%0d] after a refused write", q));
      user_read(ADDR_DROP + 4 * q, 0, $sformatf("DROP[%0d] read again", q));
      queue_write(q, REG_LIMIT, 1024);
    end
    user_write(ADDR_ORPHANS, 32'hFFFF_FFFF, "ORPHANS");
    user_read(ADDR_ORPHANS, 3, "ORPHANS after a refused write");
    user_read(ADDR_ORPHANS, 0, "ORPHANS read again");
    ahb_list = {user_new(1, ADDR_TRUNCATED, 0), user_new(0, ADDR_TRUNCATED, 0),
                user_new(1, ADDR_MARK + 4 * (QUEUES - 1), 0), user_new(0, ADDR_MARK + 4 * (QUEUES - 1), 0)};
    ahb_run();
    expect_refused(0, "TRUNCATED");
    expect_refused(2, "MARK");

    // UNMAPPED ADDRESSES, SIZES AND ALIGNMENT
    unmapped = '{'h018, 'h3FC, ADDR_DROP + 4 * QUEUES, ADDR_MARK + 4 * QUEUES, ADDR_QUEUE + 28,
                 ADDR_QUEUE + 32 * QUEUES, 'hFFC};
    foreach (unmapped[i]) begin
      ahb_list = {user_new(1, unmapped[i], 32'hA5A5_5A5A), user_new(0, unmapped[i], 0)};
      ahb_run();
      expect_refused(0, $sformatf("unmapped 0x%03h", unmapped[i]));
    end
    for (int size = 0; size < 4; size++) begin
      if (size == 2)
        continue;
      ahb_list = {user_new(1, ADDR_RESERVE, 32'h33), user_new(1, ADDR_QUEUE + 4 * REG_QUANTUM, 32'h44),
                  user_new(0, ADDR_RESERVE, 0)};
      foreach (ahb_list[i])
        ahb_list[i].size = size;
      ahb_run();
      expect_refused(0, $sformatf("RESERVE with size %0d", size));
      expect_refused(1, $sformatf("QUANTUM[0] with size %0d", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_list = {user_new(1, ADDR_RESERVE + offset, 32'h55)};
      ahb_run();
      expect_refused(0, $sformatf("RESERVE + %0d", offset));
    end
    user_read(ADDR_RESERVE, 512, "RESERVE after refused writes of other sizes");
    user_read(ADDR_QUEUE + 4 * REG_QUANTUM, queue_reg_default(REG_QUANTUM),
              "QUANTUM[0] after refused writes of other sizes");

    // BURSTS
    // One user beat at each position of a seven-beat burst of privileged writes. In the data phase of each beat the
    // bus already carries the next beat's protection, so ahb_hprot[1] must be taken with the address.
    for (int k = 0; k < 7; k++) begin
      q = (5 * k + 2) % QUEUES;
      for (int i = 0; i < 7; i++) begin
        preset[i] = random.next() & queue_reg_mask(i);
        written[i] = ~preset[i] & queue_reg_mask(i);
        queue_write(q, i, preset[i]);
      end
      ahb_list = {};
      for (int i = 0; i < 7; i++) begin
        ahb_list.push_back(ahb_new(1, ADDR_QUEUE + 32 * q + 4 * i, written[i]));
        ahb_list[i].trans = (i == 0) ? NONSEQ : SEQ;
        ahb_list[i].burst = 3'd1;
      end
      ahb_list[k].user = 1;
      ahb_run();
      expect_refused(k, $sformatf("queue %0d register %0d in beat %0d of a burst", q, k, k));
      foreach (ahb_done[i])
        if (i != k && (ahb_done[i].abandoned || ahb_done[i].error))
          fail($sformatf("privileged beat %0d of a burst with a user beat %0d did not complete", i, k));
      ahb_list = {};
      for (int i = 0; i < 7; i++) begin
        ahb_list.push_back(user_new(0, ADDR_QUEUE + 32 * q + 4 * i, 0));
        ahb_list[i].trans = (i == 0) ? NONSEQ : SEQ;
        ahb_list[i].burst = 3'd1;
      end
      ahb_run();
      foreach (ahb_done[i])
        if (ahb_done[i].error || ahb_done[i].rdata !== ((i == k) ? preset[i] : written[i]))
          fail($sformatf("queue %0d register %0d reads 0x%08h after a burst with a user beat %0d, expected 0x%08h", q,
                         i, ahb_done[i].rdata, k, (i == k) ? preset[i] : written[i]));
      for (int i = 0; i < 7; i++)
        queue_write(q, i, queue_reg_default(i));
    end

    // FIRST CYCLE AFTER HRESETN
    reg_write(ADDR_RESERVE, 32'h123);
    hrst_assert();
    repeat (4) @(posedge hclk);
    hrst_release();
    release_edge = hclk_edge;
    ahb_list = {user_new(1, ADDR_RESERVE, 32'h6DC), user_new(0, ADDR_RESERVE, 0)};
    ahb_start_now = 1;
    ahb_run();
    expect_refused(0, "RESERVE in the first cycle after hrst_n");
    if (ahb_done.size() != 2 || ahb_done[0].address_edge != release_edge + 1)
      fail("user write after hrst_n was not taken in the first hclk cycle");
    else if (ahb_done[1].error || ahb_done[1].rdata !== 32'h123)
      fail($sformatf("RESERVE reads 0x%08h after a refused write just after hrst_n, expected 0x123",
                     ahb_done[1].rdata));

    // CORE RESET
    // The counter totals since start-up are checked first, because the reset starts them again. A user write in the
    // reset ends with ERROR for two reasons, and the one at the 6th hclk edge after the release would complete if it
    // were privileged.
    drain(20000.0);
    final_checks();
    reg_write(ADDR_RESERVE, 32'h321);
    fork
      begin
        core_reset_assert();
        wait_ns(32.0);
        core_reset_release();
      end
      begin
        wait_ns(8.0);
        ahb_list = {user_new(1, ADDR_RESERVE, 32'h4CE), user_new(1, ADDR_QUEUE + 4 * REG_LIMIT, 7)};
        ahb_run();
        during = ahb_done;
        expect_refused(0, "RESERVE in a core reset");
        expect_refused(1, "LIMIT[0] in a core reset");
      end
    join
    if (during.size() != 2 || during[1].address_time >= core_release_times[$])
      fail("user writes meant for the core reset were not taken inside it");
    while (hclk_edge < core_release_hclk[$] + 5)
      @(posedge hclk);
    ahb_list = {user_new(1, ADDR_RESERVE, 32'h4CE), user_new(0, ADDR_RESERVE, 0),
                user_new(0, ADDR_QUEUE + 4 * REG_LIMIT, 0)};
    ahb_execute();
    if (ahb_done.size() != 3 || ahb_done[0].address_edge != core_release_hclk[$] + 6)
      fail("user write at the 6th hclk edge after a core reset was not placed there");
    foreach (ahb_done[i])
      ahb_check(ahb_done[i]);
    expect_refused(0, "RESERVE at the 6th hclk edge after a core reset");
    if (ahb_done.size() == 3 && (ahb_done[1].rdata !== 512 || ahb_done[2].rdata !== 1024))
      fail($sformatf("RESERVE and LIMIT[0] read 0x%08h and 0x%08h after a core reset, expected the defaults",
                     ahb_done[1].rdata, ahb_done[2].rdata));
    wait_ns(50.0);
    pause_mode = 0;
  endtask

  task automatic test_ahb();
    bit [31:0] value;
    bit [31:0] pattern;
    bit [31:0] complement_patterns[2] = '{32'h5555_5555, 32'hAAAA_AAAA};
    int q;
    watchdog_ns = 160000.0;
    pipe_size = 0;
    start_up();

    // defaults
    expect_register(ADDR_CONTROL, 0, "CONTROL default");
    expect_register(ADDR_RESERVE, 512, "RESERVE default");
    expect_register(ADDR_FREE_CELLS, CELLS, "FREE_CELLS default");
    expect_register(ADDR_CREDITS, 0, "CREDITS default");
    for (int c = 0; c < COUNTERS; c++)
      expect_register(model.counter_address(c), 0, model.counter_name(c));
    for (int q = 0; q < QUEUES; q++)
      for (int i = 0; i < 7; i++)
        expect_register(ADDR_QUEUE + 32 * q + 4 * i, queue_reg_default(i), $sformatf("queue %0d register %0d", q, i));

    // every read-write register with all ones, then a random value
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    expect_register(ADDR_CONTROL, 3, "CONTROL after all ones");
    reg_write(ADDR_CONTROL, 0);
    reg_write(ADDR_RESERVE, 32'hFFFF_FFFF);
    expect_register(ADDR_RESERVE, 32'h7FF, "RESERVE after all ones");
    reg_write(ADDR_RESERVE, 512);
    // random xoff levels may raise pause requests at an empty queue
    pause_mode = 2;
    for (int q = 0; q < QUEUES; q++)
      for (int i = 0; i < 7; i++) begin
        pattern = (q % 2 == 0) ? 32'hFFFF_FFFF : random.next();
        queue_write(q, i, pattern);
      end
    for (int q = 0; q < QUEUES; q++) begin
      ahb_list = {};
      for (int i = 0; i < 7; i++)
        ahb_list.push_back(ahb_new(0, ADDR_QUEUE + 32 * q + 4 * i, 0));
      ahb_list[0].burst = 3'd1;
      for (int i = 1; i < 7; i++) begin
        ahb_list[i].trans = SEQ;
        ahb_list[i].burst = 3'd1;
      end
      if (q % 4 == 1) begin
        ahb_transfer_t pause;
        pause = ahb_new(0, ADDR_QUEUE + 32 * q + 12, 0);
        pause.trans = BUSY;
        ahb_list.insert(3, pause);
      end
      ahb_run();
    end

    // two complementary patterns in every read-write register, then the defaults, each read back
    foreach (complement_patterns[k]) begin
      reg_write(ADDR_CONTROL, complement_patterns[k]);
      expect_register(ADDR_CONTROL, complement_patterns[k] & 32'h3, "CONTROL after a pattern");
      reg_write(ADDR_RESERVE, complement_patterns[k]);
      expect_register(ADDR_RESERVE, complement_patterns[k] & 32'h7FF, "RESERVE after a pattern");
      for (int q = 0; q < QUEUES; q++)
        for (int i = 0; i < 7; i++)
          queue_write(q, i, complement_patterns[k]);
      for (int q = 0; q < QUEUES; q++)
        for (int i = 0; i < 7; i++)
          expect_register(ADDR_QUEUE + 32 * q + 4 * i, complement_patterns[k] & queue_reg_mask(i),
                          $sformatf("queue %0d register %0d after 0x%08h", q, i, complement_patterns[k]));
    end
    reg_write(ADDR_CONTROL, 0);
    reg_write(ADDR_RESERVE, 512);
    for (int q = 0; q < QUEUES; q++)
      queue_write(q, REG_PAUSE, {16'd1, 16'h7FF});
    for (int q = 0; q < QUEUES; q++)
      for (int i = 0; i < 7; i++)
        queue_write(q, i, queue_reg_default(i));
    for (int q = 0; q < QUEUES; q++)
      for (int i = 0; i < 7; i++)
        expect_register(ADDR_QUEUE + 32 * q + 4 * i, queue_reg_default(i),
                        $sformatf("queue %0d register %0d back at its default", q, i));
    expect_register(ADDR_RESERVE, 512, "RESERVE back at its default");
    wait_ns(50.0);
    pause_mode = 0;


    // errors: size, alignment, unmapped, read-only
    begin
      int unmapped[$];
      unmapped = '{'h018, 'h01C, 'h100, 'h3FC, ADDR_DROP + 4 * QUEUES, 'h5FC, ADDR_MARK + 4 * QUEUES, 'h7FC, 'h81C,
                   'h83C, ADDR_QUEUE + 32 * QUEUES, ADDR_QUEUE + 32 * QUEUES + 4, 'hFFC};
      foreach (unmapped[i]) begin
        ahb_list = {ahb_new(0, unmapped[i], 0), ahb_new(1, unmapped[i], 32'h5A5A_5A5A)};
        ahb_run();
      end
      for (int size = 0; size < 4; size++) begin
        if (size == 2)
          continue;
        ahb_list = {ahb_new(1, ADDR_RESERVE, 32'h11), ahb_new(0, ADDR_RESERVE, 0)};
        ahb_list[0].size = size;
        ahb_list[1].size = size;
        ahb_run();
      end
      for (int offset = 1; offset < 4; offset++) begin
        ahb_list = {ahb_new(1, ADDR_RESERVE + offset, 32'h22), ahb_new(0, ADDR_QUEUE + offset, 0)};
        ahb_run();
      end
      ahb_list = {ahb_new(1, ADDR_FREE_CELLS, 1), ahb_new(1, ADDR_CREDITS, 1), ahb_new(1, ADDR_ORPHANS, 1),
                  ahb_new(1, ADDR_TRUNCATED, 1), ahb_new(1, ADDR_DROP + 4 * 7, 1), ahb_new(1, ADDR_MARK + 4 * 31, 1)};
      ahb_run();
      expect_register(ADDR_RESERVE, 512, "RESERVE after refused writes");
      expect_register(ADDR_FREE_CELLS, CELLS, "FREE_CELLS after refused writes");
    end

    // idle and busy transfers
    begin
      ahb_transfer_t t;
      t = ahb_new(0, ADDR_RESERVE, 0);
      t.trans = IDLE;
      ahb_list = {t};
      t.trans = BUSY;
      ahb_list.push_back(t);
      ahb_run();
    end

    // EVERY COUNTER: events on each, a read for the count and a second read that must find it cleared
    count_every_counter();

    // polling under steady drops: every read clears, the reads add up to the drops
    queue_write(3 * PRIOS + 1, REG_LIMIT, 0);
    pipe_size = 32;
    pipe_pending = 32;
    fork
      begin
        for (int n = 0; n < 300; n++) begin
          void'(script_packet(3, 1, 2, 0, 31));
          if (n % 3 == 0)
            script_body(5, 0, n % 2);
          if (rx_script.size() > 32)
            @(posedge mac_clk);
        end
        script_wait();
      end
      begin
        for (int n = 0; n < 40; n++) begin
          reg_read(ADDR_DROP + 4 * (3 * PRIOS + 1), value);
          reg_read(ADDR_ORPHANS, value);
        end
      end
    join
    wait_ns(100.0);

    // another slave's wait state over the address phase: the read is taken once
    for (int n = 0; n < 5; n++)
      script_body(6, 0, 1);
    script_wait();
    wait_ns(100.0);
    begin
      ahb_transfer_t t;
      t = ahb_new(0, ADDR_ORPHANS, 0);
      t.stall = 3;
      ahb_list = {t};
      ahb_run();
      t = ahb_new(0, ADDR_CONTROL, 0);
      t.stall = 2;
      ahb_list = {t, ahb_new(0, ADDR_RESERVE, 0)};
      ahb_run();
    end
    $display("AHB wait states of completed accesses: %0d to %0d", ahb_wait_min, ahb_wait_max);

    // CARRY INTO THE UPPER HALF: one DROP counter taken past 65,535 events
    long_count(5, 0, 65544);

    test_user_mode();
    finish_test();
  endtask

  task automatic test_pause();
    int queues[$];
    watchdog_ns = 30000.0;
    pipe_size = 0;
    start_up();
    queues = '{0, 5, 9, 14, QUEUES - 4, QUEUES - 1};
    queue_write(0, REG_PAUSE, {16'd3, 16'd6});
    queue_write(5, REG_PAUSE, {16'd10, 16'd10});
    queue_write(9, REG_PAUSE, {16'd1, 16'd1});
    queue_write(14, REG_PAUSE, {16'd0, 16'd4});
    queue_write(QUEUES - 4, REG_PAUSE, {16'd2, 16'd12});
    queue_write(QUEUES - 1, REG_PAUSE, {16'd5, 16'd9});
    wait_ns(50.0);
    pause_mode = 1;
    pipe_hold = 1;
    for (int n = 0; n < 48; n++) begin
      int q;
      q = queues[n % queues.size()];
      void'(script_packet(q / PRIOS, q % PRIOS, 2, 0, 31));
      script_wait();
      wait_ns(60.0);
    end
    // one credit at a time, so each departure is seen alone
    pipe_hold = 0;
    pipe_drain_off = 1;
    for (int n = 0; n < 96; n++) begin
      pipe_size++;
      pipe_pending++;
      wait_ns(40.0);
    end
    pipe_drain_off = 0;
    drain(3000.0);
    pause_mode = 2;
    // xon of one cell lowers every request before the defaults return
    foreach (queues[i])
      queue_write(queues[i], REG_PAUSE, {16'd1, 16'h7FF});
    foreach (queues[i])
      queue_write(queues[i], REG_PAUSE, 32'h7FF);
    wait_ns(50.0);
    pause_mode = 0;
    finish_test();
  endtask

  task automatic test_gating();
    longint first_tx[$];
    longint first_pause[$];
    realtime base;
    realtime spacing;
    int mismatches;
    watchdog_ns = 30000.0;
    // The second pass starts a whole number of grid repeats after the first, so every clock has the same phase.
    spacing = 8000.0;
    if (repeat_ps == 0.0 || repeat_ps > 8.0e6)
      fail($sformatf("the clock grid does not repeat within 8 us (%0.0f ps)", repeat_ps));
    else
      spacing = $ceil(8.0e6 / repeat_ps) * repeat_ps / 1000.0;
    for (int pass = 0; pass < 2; pass++) begin
      base = 400.0 + pass * spacing;
      wait_ns(base - $realtime);
      pause_mode = 2;
      pipe_hold = 0;
      pipe_drain_off = 0;
      pipe_drain_num = 5;
      pipe_drain_den = 8;
      reset_all(40.0);
      wait_ns(base + 100.0 - $realtime);
      reg_write(ADDR_CONTROL, pass);
      for (int q = 0; q < QUEUES; q += 3)
        queue_write(q, REG_PAUSE, {16'd4, 16'd6});
      random = new(seed + 17);
      wait_ns(base + 600.0 - $realtime);
      trace_id_base = model.next_id;
      trace_tx = {};
      trace_pause = {};
      trace_on = 1;
      // single packets into an idle block, each granted from a port with no other eligible queue
      for (int n = 0; n < 24; n++) begin
        void'(script_packet(random.range(0, 7), random.range(0, 3), 2, 0, random.range(0, 31)));
        script_idle(random.range(40, 90));
      end
      for (int n = 0; n < 240; n++) begin
        void'(script_packet(random.range(0, 7), random.range(0, 3), random.range(2, 6), random.chance(50),
                            random.range(0, 31)));
        if (n % 40 == 39)
          script_idle(random.range(30, 200));
      end
      while (rx_script.size() > 0)
        @(posedge mac_clk);
      // idle gaps while credits come back
      pipe_drain_num = 1;
      pipe_drain_den = 11;
      wait_ns(1500.0);
      trace_on = 0;
      if (pass == 0) begin
        first_tx = trace_tx;
        first_pause = trace_pause;
      end
      drain(3000.0);
    end
    mismatches = 0;
    if (first_tx.size() != trace_tx.size() || first_pause.size() != trace_pause.size())
      fail($sformatf("gating traces differ in length: %0d and %0d tx cycles", first_tx.size(), trace_tx.size()));
    for (int i = 0; i < first_tx.size() && i < trace_tx.size(); i++)
      if (first_tx[i] != trace_tx[i]) begin
        if (mismatches < 4)
          fail($sformatf("tx outputs differ with the clock gates held open, cycle %0d of the pattern", i));
        mismatches++;
      end
    for (int i = 0; i < first_pause.size() && i < trace_pause.size(); i++)
      if (first_pause[i] != trace_pause[i]) begin
        if (mismatches < 4)
          fail($sformatf("pause_req differs with the clock gates held open, mac cycle %0d of the pattern", i));
        mismatches++;
      end
    $display("gating: %0d core cycles and %0d mac cycles compared, %0d differences", first_tx.size(),
             first_pause.size(), mismatches);
    reg_write(ADDR_CONTROL, 0);
    for (int q = 0; q < QUEUES; q += 3)
      queue_write(q, REG_PAUSE, 32'h7FF);
    pause_mode = 0;
    finish_test();
  endtask

  // Fills the buffer to its last cell with credits withheld, in an order that differs per round, then drains it.
  task automatic exact_fill(int round);
    bit [31:0] value;
    int left;
    int n;
    use_up_credits(round % PORTS, 0);
    expect_register(ADDR_FREE_CELLS, CELLS, "FREE_CELLS before the exact fill");
    reg_read(ADDR_TRUNCATED, value);
    left = CELLS;
    n = 0;
    while (left > 0) begin
      int count;
      int q;
      count = (round == 0) ? 64 : (round == 1) ? 2 + n % 7 : random.range(2, 64);
      if (left - count < 2)
        count = (left <= MAX_CELLS) ? left : left - 2;
      q = (round == 1) ? QUEUES - 1 - n % QUEUES : random.range(0, QUEUES - 1);
      void'(script_packet(q / PRIOS, q % PRIOS, count, 0, random.range(0, 31)));
      left -= count;
      n++;
    end
    script_wait();
    wait_ns(model.delay_ns + 50.0);
    expect_register(ADDR_FREE_CELLS, 0, $sformatf("FREE_CELLS with %0d cells stored", CELLS));
    expect_register(ADDR_TRUNCATED, 0, $sformatf("TRUNCATED with %0d cells stored", CELLS));
    void'(script_packet(round % PORTS, 1, 2, 0, 31));
    script_wait();
    wait_ns(model.delay_ns + 50.0);
    expect_register(ADDR_TRUNCATED, 1, "TRUNCATED after a packet on a full buffer");
    drain(10000.0);
    expect_register(ADDR_FREE_CELLS, CELLS, "FREE_CELLS after the exact fill");
  endtask

  // Credits for exactly count cells, in steps that the pipeline model can hold.
  task automatic release_cells(int count);
    longint target;
    target = cells_sent + count;
    while (count > 0) begin
      int step;
      step = (count > pipe_occupancy) ? pipe_occupancy : count;
      pipe_occupancy -= step;
      pipe_pending += step;
      count -= step;
      while (cells_sent < target - count)
        core_cycles(1);
    end
    core_cycles(20);
    if (cells_sent != target)
      fail($sformatf("block sent %0d cells past its credits", cells_sent - target));
  endtask

  task automatic refill_cells(int port, int prio, int count, string when);
    for (int n = 0; n < count / 2; n++)
      void'(script_packet(port, prio, 2, 0, random.range(0, 31)));
    script_wait();
    wait_ns(model.delay_ns + 50.0);
    expect_register(ADDR_FREE_CELLS, 0, $sformatf("FREE_CELLS %s", when));
  endtask

  // One queue holds all 1,024 cells, so cells leave in the order in which they were stored and each bank frees its
  // rows from the lowest up. Refilling after every few freed cells leaves each bank a short run of free rows in the
  // middle of its bitmap, with used rows on both sides, which a fill from an empty buffer never gives.
  task automatic step_fill(int port, int prio);
    bit [31:0] value;
    use_up_credits(port, prio);
    expect_register(ADDR_FREE_CELLS, CELLS, "FREE_CELLS before the step fill");
    reg_read(ADDR_TRUNCATED, value);
    refill_cells(port, prio, CELLS, "with one queue holding every cell");
    release_cells(400);
    refill_cells(port, prio, 400, "after the first 400 cells are replaced");
    for (int n = 0; n < 24; n++) begin
      release_cells(8);
      refill_cells(port, prio, 8, $sformatf("after %0d cells are replaced", 408 + 8 * n));
    end
    expect_register(ADDR_TRUNCATED, 0, "TRUNCATED after the step fill");
    drain(10000.0);
    expect_register(ADDR_FREE_CELLS, CELLS, "FREE_CELLS after the step fill");
  endtask

  // EGRESS AFTER TRUNCATED PACKETS
  // With no credits held, packet P of port 1 is stored after truncated packets, and two credits come 30 mac cycles
  // after its last cell. Freeing the truncated cells must not hold P up.
  task automatic egress_after_truncation(closure_t closure, int packets, string name);
    int id;
    int open_edge;
    int latency;
    bit sent;
    use_up_credits(7, 2);
    open_edge = 0;
    case (closure)
      CLOSED_BY_CELL:
        for (int n = 0; n < packets; n++)
          void'(script_packet(0, 0, MAX_CELLS + 1, 0, 31));
      CLOSED_BY_SOP: begin
        void'(script_open_packet(0, 0, MAX_CELLS));
        void'(script_packet(0, 0, 2, 0, 31));
      end
      default: begin
        for (int p = 0; p < PORTS; p++)
          void'(script_open_packet(p, 0, MAX_CELLS - 1));
        script_wait();
        wait_ns(model.unsure_window + 10.0);
        mac_reset_pulse(open_edge);
      end
    endcase
    id = script_packet_at(1, 0, 2, 0, open_edge);
    script_idle(30);
    script_wait();

    credit_watch = 1;
    return_credits(2);
    wait_sent(id, 1000, sent);
    if (!sent || credit_watch) begin
      fail($sformatf("%s: packet %0d did not leave within 1000 cycles of two credits", name, id));
    end else begin
      latency = cycles_between(credit_seen_time, model.packets[id].depart_time[0]);
      $display("%s: first cell of packet %0d left %0d cycles after the first credit", name, id, latency);
      if (latency > 6)
        fail($sformatf("%s: first cell of packet %0d left %0d cycles after the first credit, expected 6 at most", name,
                       id, latency));
    end
    script_followers(closure == CLOSED_BY_RESET);
    script_wait();
    drain(5000.0);
  endtask

  // Eight credits held across the mac reset that truncates the open packets. A packet P stored after the reset then
  // leaves as from an idle block.
  task automatic held_credits_after_reset(int open_ports, string name);
    int id;
    int open_edge;
    bit sent;
    realtime delay;
    realtime bound;
    use_up_credits(7, 2);
    for (int p = 0; p < open_ports; p++)
      void'(script_open_packet(p, 0, MAX_CELLS - 1));
    script_wait();
    return_credits(8);
    while (pipe_pending > 0)
      core_cycles(1);
    wait_ns(model.unsure_window + 10.0);
    mac_reset_pulse(open_edge);
    id = script_packet_at(1, 0, 2, 0, open_edge);
    script_wait();

    wait_sent(id, 1000, sent);
    bound = 16.0 * mac_period + 8.0 * core_period;
    if (!sent) begin
      fail($sformatf("%s: packet %0d did not leave within 1000 cycles with credits held", name, id));
    end else begin
      delay = model.packets[id].depart_time[0] - model.packets[id].cell_time[1];
      $display("%s: first cell of packet %0d left %0.1f core cycles after its last cell, bound %0.1f", name, id,
               delay / core_period, bound / core_period);
      if (delay > bound + 0.01)
        fail($sformatf("%s: first cell of packet %0d left %0.1f core cycles after its last cell, the bound is %0.1f",
                       name, id, delay / core_period, bound / core_period));
    end
    script_followers(1);
    script_wait();
    drain(5000.0);
  endtask

  // TRUNCATION AT THE HEAD MOVE
  // Packet A of queue 0 waits for credits with the open packet T of the same port and queue behind it. A cell sampled
  // on a fixed mac_clk phase closes T as truncated, and A's three credits come offset core cycles after that sample.
  // The cut takes at most 16 mac plus 4 core cycles and A's last cell leaves by the 6th cycle after its credit, so
  // offsets from -14 to 28 move the cut from after the cycle in which A's last cell is read to before it. A, and a
  // packet C sent after each cut, must leave whole, and T never.
  function automatic int mac_repeat_edges();
    return int'(clock_half[CORE] / gcd(clock_half[CORE], clock_half[MAC]));
  endfunction

  task automatic wait_whole(int id, int limit, output bit sent);
    int last;
    last = model.packets[id].cells() - 1;
    for (int n = 0; n < limit; n++) begin
      if (model.packets[id].depart_time[last] >= 0)
        break;
      core_cycles(1);
    end
    sent = model.packets[id].depart_time[last] >= 0;
  endtask

  task automatic truncation_at_head(closure_t closure, int first_offset, int last_offset, string name);
    int open_cells;
    int repeat_edges;
    bit [31:0] value;
    open_cells = (closure == CLOSED_BY_CELL) ? MAX_CELLS : 3;
    repeat_edges = mac_repeat_edges();
    use_up_credits(7, 2);
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      int a;
      int c;
      int t;
      int closing;
      int closing_cell;
      int sample_edge;
      longint sample_ps;
      longint credit_edge;
      bit sent;
      rx_cell_t cells[$];

      // A complete, T open
      space_for(0, 0);
      a = script_packet(0, 0, 7, 0, 31);
      t = new_id();
      build_packet(t, 0, 0, open_cells + 2, 0, 31);
      cells = packet_cells;
      for (int i = 0; i < open_cells; i++)
        rx_script.push_back(cells[i]);
      script_wait();
      wait_ns(16.0 * mac_period + 8.0 * core_period);

      // closing cell on a fixed phase, credits offset from it
      sample_edge = mac_edge + 32;
      sample_edge += (repeat_edges - sample_edge % repeat_edges) % repeat_edges;
      sample_ps = edge_ps(MAC, 2 * sample_edge - 1);
      credit_edge = 1;
      while (edge_ps(CORE, 2 * credit_edge - 1) <= sample_ps)
        credit_edge++;
      credit_edge += offset;
      if (closure == CLOSED_BY_SOP) begin
        closing = script_packet_at(0, 0, 2, 0, sample_edge);
        closing_cell = 0;
      end else begin
        closing = t;
        closing_cell = open_cells;
        cells[open_cells].at_edge = sample_edge;
        rx_script.push_back(cells[open_cells]);
        rx_script.push_back(cells[open_cells + 1]);
      end
      while (core_edge < credit_edge)
        core_cycles(1);
      wait_ns(0.25 * core_period);
      return_credits(7);
      script_wait();
      if (model.packets[closing].cell_time[closing_cell] * 1000.0 - real'(sample_ps) > 1.0 ||
          real'(sample_ps) - model.packets[closing].cell_time[closing_cell] * 1000.0 > 1.0)
        fail($sformatf("%s, offset %0d: the cell that closes packet %0d was not sampled at mac edge %0d", name, offset,
                       t, sample_edge));
      wait_whole(a, 200, sent);
      if (!sent)
        fail($sformatf("%s, offset %0d: packet %0d did not leave whole on seven credits", name, offset, a));

      // C behind the cut
      space_for(0, 0);
      wait_ns(20.0 * core_period);
      c = script_packet(0, 0, 2, 0, 31);
      script_wait();
      return_credits(2);
      wait_whole(c, 200, sent);
      if (!sent)
        fail($sformatf("%s, offset %0d: packet %0d did not leave after the cut of packet %0d", name, offset, c, t));
    end
    drain(5000.0);
    expect_register(ADDR_FREE_CELLS, CELLS, $sformatf("FREE_CELLS after %s", name));
  endtask

  task automatic test_framing();
    int id;
    watchdog_ns = 80000.0;
    start_up();

    // single-cell packets, orphan cells, interrupted packets
    for (int n = 0; n < 8; n++) begin
      void'(script_packet(n, n % PRIOS, 1, n % 2, random.range(0, 31)));
      script_body(n, 0, n % 2);
      void'(script_packet(n, (n + 1) % PRIOS, random.range(2, 5), 0, random.range(0, 31)));
    end
    script_idle(20);
    for (int n = 0; n < 8; n++) begin
      // an admitted packet cut by a SOP, then back-to-back SOPs
      rx_cell_t cells[$];
      int first;
      first = new_id();
      build_packet(first, n, 2, 6, 0, 31);
      cells = packet_cells;
      for (int i = 0; i < 3; i++)
        rx_script.push_back(cells[i]);
      void'(script_packet(n, 3, 2, 1, 31));
      build_packet(new_id(), n, 1, 4, 0, 31);
      cells = packet_cells;
      rx_script.push_back(cells[0]);
      void'(script_packet(n, 1, 3, 0, random.range(0, 31)));
      script_idle(3);
    end
    // packets of the largest size, one cell over it, and one far over it
    void'(script_packet(2, 0, 64, 1, 5));
    void'(script_packet(3, 1, 65, 0, 5));
    void'(script_packet(4, 2, 70, 0, 9));
    void'(script_packet(5, 3, 64, 0, 0));
    script_idle(30);
    void'(script_packet(4, 2, 3, 0, 17));
    // every last-cell byte count, and priority numbers at and above PRIOS
    for (int b = 0; b < 32; b++)
      void'(script_packet(b % PORTS, b % (1 << PW), 2 + b % 3, 0, b));
    script_wait();
    drain(5000.0);

    // BUFFER FULL: a packet runs out of cells and is truncated
    reg_write(ADDR_RESERVE, 0);
    wait_ns(50.0);
    pipe_hold = 1;
    for (int n = 0; n < 21; n++)
      void'(script_packet(n % PORTS, 0, 51, 0, 31));
    script_idle(40);
    void'(script_packet(6, 3, 10, 0, 31));
    void'(script_packet(7, 3, 5, 0, 31));
    script_wait();
    wait_ns(300.0);
    pipe_hold = 0;
    drain(10000.0);
    expect_register(ADDR_FREE_CELLS, CELLS, "FREE_CELLS after the truncated fill");

    // EXACT FILL: every one of the 1,024 cells holds a packet, and the next packet is cut
    for (int round = 0; round < 3; round++)
      exact_fill(round);

    // STEP FILL: a full buffer whose oldest cells are freed and replaced a few at a time
    step_fill(6, 2);

    // TRUNCATED PACKETS AHEAD: their cells are freed without holding up a later packet
    reg_write(ADDR_RESERVE, 512);
    wait_ns(50.0);
    egress_after_truncation(CLOSED_BY_CELL, 0, "egress with no truncation");
    egress_after_truncation(CLOSED_BY_CELL, 1, "egress after a 65th-cell truncation");
    egress_after_truncation(CLOSED_BY_CELL, 2, "egress after two 65th-cell truncations");
    egress_after_truncation(CLOSED_BY_SOP, 1, "egress after a truncation by a SOP");
    egress_after_truncation(CLOSED_BY_RESET, 1, "egress after eight truncations by a mac reset");
    held_credits_after_reset(0, "egress with credits held across a mac reset and no open packet");
    held_credits_after_reset(PORTS, "egress with credits held across a mac reset that truncates eight packets");
    truncation_at_head(CLOSED_BY_SOP, -14, 28, "a SOP cut at the head move");
    truncation_at_head(CLOSED_BY_CELL, -14, 28, "a 65th-cell cut at the head move");
    reg_write(ADDR_RESERVE, 0);
    wait_ns(50.0);

    // NEAR FULL: allocations and frees in the same cycles while the buffer is almost full
    pipe_hold = 1;
    for (int n = 0; n < 30; n++)
      void'(script_packet(n % PORTS, 1, 33, 0, 31));
    script_wait();
    pipe_drain_num = 5;
    pipe_drain_den = 8;
    pipe_hold = 0;
    traffic_cells_min = 2;
    traffic_cells_max = 8;
    traffic_bytes_fixed = -1;
    traffic_prio_mode = 1;
    traffic_start();
    wait_ns(2000.0);
    finish_test();
  endtask

  task automatic jumbo_phase(int limit, string name);
    for (int q = 0; q < QUEUES; q++)
      queue_write(q, REG_LIMIT, limit);
    wait_ns(1500.0);
    figure_name = $sformatf("limit_%0d", limit);
    measure_begin();
    measure_end(1500.0, name);
  endtask

  task automatic test_jumbo();
    bit [31:0] value;
    watchdog_ns = 40000.0;
    start_up();
    pipe_hold = 1;
    traffic_cells_min = 47;
    traffic_cells_max = 47;
    traffic_bytes_fixed = 27;
    traffic_prio_mode = 0;
    traffic_start();
    wait_ns(800.0);
    pipe_hold = 0;
    jumbo_phase(32, "jumbo_gbps_limit_32");
    jumbo_phase(128, "jumbo_gbps_limit_128");
    jumbo_phase(256, "jumbo_gbps_limit_256");
    traffic_stop();
    drain(10000.0);
    model.settle();
    foreach (model.packets[id])
      if ((model.packets[id].outcome & TRUNCATED) != 0)
        fail($sformatf("packet %0d may have been truncated under a queue limit", id));
    expect_register(ADDR_TRUNCATED, 0, "TRUNCATED with 1500-byte packets under queue limits");
    finish_test();
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // RESET TESTS
  // ---------------------------------------------------------------------------------------------------------------

  // A train of one 3-cell packet per port, interleaved cell by cell.
  function automatic void script_train(int prio_offset);
    rx_cell_t cells[PORTS][$];
    for (int p = 0; p < PORTS; p++) begin
      build_packet(new_id(), p, (p + prio_offset) % PRIOS, 3, 0, 31);
      cells[p] = packet_cells;
    end
    for (int i = 0; i < 3; i++)
      for (int p = 0; p < PORTS; p++)
        rx_script.push_back(cells[p][i]);
  endfunction

  // Queues are empty when every pause request, set at one cell, is low.
  task automatic expect_empty(string when);
    wait_ns(20.0);
    if (pause_req !== '0)
      fail($sformatf("queues %h still hold cells %s", pause_req, when));
    expect_register(ADDR_FREE_CELLS, CELLS, $sformatf("FREE_CELLS %s", when));
  endtask

  task automatic test_resets();
    bit [31:0] value;
    watchdog_ns = 60000.0;
    // all three together from the random start state
    pause_mode = 2;
    wait_ns(3.0);
    reset_all(40.0);
    wait_ns(30.0);
    expect_register(ADDR_FREE_CELLS, CELLS, "FREE_CELLS after the first reset");
    expect_register(ADDR_TRUNCATED, 0, "TRUNCATED after the first reset");
    expect_register(ADDR_DROP, 0, "DROP[0] after the first reset");
    expect_register(ADDR_RESERVE, 512, "RESERVE after the first reset");

    // CORE RESET ALONE, MID-TRAFFIC
    traffic_cells_min = 2;
    traffic_cells_max = 5;
    traffic_prio_mode = 1;
    traffic_bytes_fixed = -1;
    reg_write(ADDR_RESERVE, 300);
    traffic_start();
    wait_ns(600.0);
    fork
      begin
        core_reset_assert();
        wait_ns(32.0);
        core_reset_release();
      end
      begin
        // an access waiting when the core reset falls ends with ERROR
        wait_ns(0.5);
        ahb_list = {ahb_new(0, ADDR_RESERVE, 0)};
        ahb_run();
      end
    join
    // an access in the first cycle at the 6th hclk edge after release
    while (hclk_edge < core_release_hclk[$] + 5)
      @(posedge hclk);
    ahb_list = {ahb_new(0, ADDR_RESERVE, 0), ahb_new(1, ADDR_RESERVE, 500)};
    ahb_execute();
    if (ahb_done.size() != 2 || ahb_done[0].address_edge != core_release_hclk[$] + 6)
      fail("access at the 6th hclk edge after a core reset was not placed there");
    foreach (ahb_done[i])
      ahb_check(ahb_done[i]);
    wait_ns(600.0);
    traffic_stop();
    drain(5000.0);
    expect_register(ADDR_RESERVE, 500, "RESERVE written just after the core reset");

    // MAC RESET ALONE, MID-TRAFFIC
    traffic_start();
    wait_ns(500.0);
    mac_reset_assert();
    wait_ns(32.0);
    mac_reset_release();
    wait_ns(500.0);
    traffic_stop();
    drain(5000.0);
    expect_register(ADDR_RESERVE, 500, "RESERVE after a mac reset");

    // HRESETN ALONE DURING ACCESSES
    for (int k = 0; k < 10; k++) begin
      fork
        begin
          ahb_list = {ahb_new(1, ADDR_QUEUE + 32 * k + 4 * REG_LIMIT, 100 + k), ahb_new(0, ADDR_RESERVE, 0)};
          ahb_execute();
        end
        begin
          repeat (1 + k) @(posedge hclk);
          hrst_assert();
          repeat (4) @(posedge hclk);
          hrst_release();
          // the transfer in the first cycle after the release is taken
          ahb_list = {ahb_new(0, ADDR_RESERVE, 0)};
          ahb_start_now = 1;
          ahb_run();
        end
      join
      model.shadow_old_queue[k][REG_LIMIT] = model.shadow_queue[k][REG_LIMIT];
      model.shadow_queue[k][REG_LIMIT] = 100 + k;
      model.shadow_unsure_queue[k][REG_LIMIT] = 1;
      ahb_list = {ahb_new(0, ADDR_QUEUE + 32 * k + 4 * REG_LIMIT, 0)};
      ahb_run();
      queue_write(k, REG_LIMIT, 1024);
    end

    // ALL TOGETHER, MID-TRAFFIC
    traffic_start();
    wait_ns(400.0);
    reset_all(32.0);
    wait_ns(400.0);
    traffic_stop();
    drain(5000.0);
    expect_register(ADDR_RESERVE, 512, "RESERVE after all resets");

    // MAC RESET SWEEP OVER AN EIGHT-PORT TRAIN
    // The script is cleared at each release, so no later cell of a cut packet arrives, and the dropped SOP's EOP must
    // be dropped with it. Every pass must therefore leave ORPHANS at 0, which the model's bounds alone do not demand.
    for (int q = 0; q < QUEUES; q++)
      queue_write(q, REG_PAUSE, {16'd1, 16'd1});
    reg_read(ADDR_ORPHANS, value);
    for (int i = 0; i < 26; i++) begin
      int start;
      script_train(i);
      script_train(i + 1);
      start = mac_edge;
      while (mac_edge < start + i)
        @(posedge mac_clk);
      #(random.range(0, 900) * 0.001 * mac_period);
      mac_reset_assert();
      wait_ns(32.0);
      mac_reset_release();
      rx_script = {};
      // The first SOP at the 16th edge is taken and one at the 15th is dropped to its EOP. The placement alternates
      // between the two with each pass over the ports, so every port's drop flag is used.
      begin
        rx_cell_t cells[$];
        build_packet(new_id(), i % PORTS, 0, 2, 0, 31);
        cells = packet_cells;
        cells[0].at_edge = mac_edge + 16 - (i + i / PORTS) % 2;
        foreach (cells[j])
          rx_script.push_back(cells[j]);
      end
      script_train(i + 2);
      script_wait();
      drain(3000.0);
      expect_empty($sformatf("after the mac reset at train cycle %0d", i));
      expect_register(ADDR_ORPHANS, 0, $sformatf("ORPHANS after the mac reset at train cycle %0d", i));
    end

    // CORE RESET SWEEP OVER AN EIGHT-PORT TRAIN
    for (int i = 0; i < 26; i++) begin
      longint start;
      script_train(i);
      script_train(i + 1);
      start = core_edge;
      while (core_edge < start + 4 + i)
        @(posedge core_clk);
      #(random.range(0, 900) * 0.001 * core_period);
      core_reset_assert();
      wait_ns(32.0);
      core_reset_release();
      rx_script = {};
      begin
        rx_cell_t cells[$];
        build_packet(new_id(), i % PORTS, 1, 2, 0, 31);
        cells = packet_cells;
        cells[0].at_edge = mac_edge + 12 - (i + i / PORTS) % 2;
        foreach (cells[j])
          rx_script.push_back(cells[j]);
      end
      script_train(i + 2);
      script_wait();
      drain(3000.0);
      expect_register(ADDR_FREE_CELLS, CELLS, $sformatf("FREE_CELLS after the core reset at train cycle %0d", i));
      expect_register(ADDR_ORPHANS, 0, $sformatf("ORPHANS after the core reset at train cycle %0d", i));
    end

    // CORE RESET SWEEP OVER AN AHB ACCESS
    for (int i = 0; i < 8; i++) begin
      fork
        begin
          ahb_list = {ahb_new(0, ADDR_DROP, 0)};
          ahb_run();
        end
        begin
          @(posedge hclk);
          repeat (i) @(posedge hclk);
          #(random.range(0, 900) * 0.001 * hclk_period);
          core_reset_assert();
          wait_ns(32.0);
          core_reset_release();
        end
      join
      wait_ns(20.0);
    end

    // CORE RESET SWEEP OVER THE ANSWER OF A READ
    // A read that completes across the reset returns the value written before it, and the access at the 6th hclk
    // edge after the release finds the default. Every other swept read has an extra read before it, so the swept
    // reads take both an odd and an even place in the count of accesses since the last reset.
    for (int i = 0; i < 160; i++) begin
      bit [31:0] written;
      ahb_transfer_t swept;
      written = 32'h100 + i;
      reg_write(ADDR_RESERVE, written);
      if (i % 2 == 1)
        expect_register(ADDR_RESERVE, written, "RESERVE before a core reset");
      fork
        begin
          ahb_list = {ahb_new(0, ADDR_RESERVE, 0)};
          ahb_execute();
          swept = ahb_done[0];
        end
        begin
          @(negedge hclk);
          #((i / 2) * 0.3 * core_period);
          core_reset_assert();
          wait_ns(32.0);
          core_reset_release();
        end
      join
      if (!swept.error && (swept.rdata !== written || swept.waits < 4 || swept.waits > 11))
        fail($sformatf("read of RESERVE with a core reset %0.1f ns in returned 0x%08h after %0d waits, expected 0x%08h",
                       (i / 2) * 0.3 * core_period, swept.rdata, swept.waits, written));
      while (hclk_edge < core_release_hclk[$] + 5)
        @(posedge hclk);
      reg_read(ADDR_RESERVE, value);
      if (ahb_done.size() != 1 || ahb_done[0].address_edge != core_release_hclk[$] + 6)
        fail("read at the 6th hclk edge after a core reset was not placed there");
      else if (ahb_done[0].error || value !== 512)
        fail($sformatf("read at the 6th hclk edge after a core reset returned 0x%08h with error %b, expected 512",
                       value, ahb_done[0].error));
    end

    // HRESETN SWEEP OVER THE ANSWER OF A READ
    // The read is abandoned or completes with the written value. The two reads from the first cycle after the
    // release return it as well.
    for (int i = 0; i < 24; i++) begin
      bit [31:0] written;
      ahb_transfer_t swept;
      ahb_transfer_t after[$];
      written = 32'h180 + i;
      reg_write(ADDR_RESERVE, written);
      if (i % 2 == 1)
        expect_register(ADDR_RESERVE, written, "RESERVE before hrst_n");
      fork
        begin
          ahb_list = {ahb_new(0, ADDR_RESERVE, 0)};
          ahb_execute();
          swept = ahb_done[0];
        end
        begin
          @(negedge hclk);
          repeat (i / 2) @(posedge hclk);
          hrst_assert();
          repeat (4) @(posedge hclk);
          hrst_release();
          ahb_list = {ahb_new(0, ADDR_RESERVE, 0), ahb_new(0, ADDR_RESERVE, 0)};
          ahb_start_now = 1;
          ahb_execute();
          after = ahb_done;
        end
      join
      if (!swept.abandoned && (swept.error || swept.rdata !== written))
        fail($sformatf("read of RESERVE before hrst_n at hclk cycle %0d returned 0x%08h with error %b, expected 0x%08h",
                       i / 2, swept.rdata, swept.error, written));
      foreach (after[k])
        if (after[k].abandoned || after[k].error || after[k].rdata !== written)
          fail($sformatf("read %0d after hrst_n at hclk cycle %0d returned 0x%08h with error %b, expected 0x%08h", k,
                         i / 2, after[k].rdata, after[k].error, written));
    end
    finish_test();
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // ECN OFF
  // ---------------------------------------------------------------------------------------------------------------

  // Weight 0 makes the average the length, so from one stored cell on p is MAX_P and the compare hits unless the
  // LFSR holds 16'hFFFF. An empty queue admits.
  task automatic band_always(int q);
    queue_write(q, REG_WEIGHT, 0);
    queue_write(q, REG_MIN_TH, 0);
    queue_write(q, REG_PROB, 32'hFFFF_FFFF);
  endtask

  function automatic int script_packet_at(int port, int prio, int count, bit ect, int at_edge);
    rx_cell_t cells[$];
    int id;
    id = new_id();
    build_packet(id, port, prio, count, ect, 31);
    cells = packet_cells;
    cells[0].at_edge = at_edge;
    foreach (cells[i])
      rx_script.push_back(cells[i]);
    return id;
  endfunction

  // First rising edge of mac_clk after t.
  function automatic int mac_edge_after(realtime t);
    int k;
    k = mac_edge + 1;
    while (real'(edge_ps(MAC, 2 * k - 1)) <= t * 1000.0 + 1.0)
      k++;
    return k;
  endfunction

  function automatic void expect_outcome(int id, int outcome, string when);
    byte outcome_bits;
    outcome_bits = model.packets[id].outcome;
    if (outcome_bits != (8'h1 << outcome))
      fail($sformatf("packet %0d (queue %0d) %s: model gives %s, the test needs %s", id, model.packets[id].queue,
                     when, outcome_text(outcome_bits), outcome_text(8'h1 << outcome)));
  endfunction

  int window_before;
  int window_inside[$];
  int window_after[$];
  realtime window_answer;
  realtime window_end;

  // CONTROL is written with ECT packets of the band queues on ports 1 to 7 around the write. The model takes the
  // register window, in sampling time, from 40 core_clk cycles before the address phase to 5 cycles after the
  // response. The SOP sampled just before it must use the old ecn_off, the SOP in the first mac_clk cycle after it
  // and the two after that the new one, and the three inside may use either.
  task automatic ecn_window_write(bit [31:0] value);
    bit old_value;
    int first_after;
    old_value = model.control[1];
    window_inside = {};
    window_after = {};
    window_before = script_packet(1, 0, 2, 1, 31);
    script_wait();
    wait_ns(model.packets[window_before].sop_time + model.delay_ns + 0.1 - $realtime);
    ahb_done = {};
    fork
      reg_write(ADDR_CONTROL, value);
      begin
        @(negedge hclk);
        @(posedge hclk);
        window_inside.push_back(script_packet(2, 0, 2, 1, 31));
        window_inside.push_back(script_packet(3, 0, 2, 1, 31));
        while (ahb_done.size() == 0)
          #0.01;
        window_answer = ahb_done[0].end_time;
        window_end = window_answer + 5.0 * core_period;
        first_after = mac_edge_after(window_end);
        window_inside.push_back(script_packet_at(4, 0, 2, 1, first_after - 2));
        window_after.push_back(script_packet_at(5, 0, 2, 1, first_after));
        window_after.push_back(script_packet(6, 0, 2, 1, 31));
        window_after.push_back(script_packet(7, 0, 2, 1, 31));
      end
    join
    script_wait();
    wait_ns(model.delay_ns + 20.0);
    model.advance($realtime);

    if (model.packets[window_after[0]].sop_time <= window_end ||
        model.packets[window_after[0]].sop_time > window_end + mac_period)
      fail($sformatf("first SOP after the window sampled at %0.3f ns, the window ends at %0.3f ns",
                     model.packets[window_after[0]].sop_time, window_end));
    expect_outcome(window_before, old_value ? DROP : MARK, "sampled just before the window");
    foreach (window_after[i])
      expect_outcome(window_after[i], value[1] ? DROP : MARK, "sampled after the window");
  endtask

  // What the block did with the SOPs inside the window, once they have drained.
  function automatic void report_inside(bit value);
    foreach (window_inside[i]) begin
      ibuf_packet packet;
      string fate;
      packet = model.packets[window_inside[i]];
      fate = "admitted";
      if (!packet.sent)
        fate = "dropped";
      else if (packet.sent_ce)
        fate = "marked";
      $display("ecn_off %0d: SOP %0.3f ns from the answer, %s", value, packet.sop_time - window_answer, fate);
    end
  endfunction

  // Sure outcomes of the ECT packets sampled in [from, to).
  function automatic void ect_outcomes(realtime from, realtime to, output int marked, output int dropped);
    marked = 0;
    dropped = 0;
    foreach (model.packets[id]) begin
      ibuf_packet packet;
      packet = model.packets[id];
      if (packet.epoch != model.epoch || !packet.ect || packet.sop_time < from || packet.sop_time >= to)
        continue;
      if (packet.outcome == (8'h1 << MARK))
        marked++;
      if (packet.outcome == (8'h1 << DROP))
        dropped++;
    end
  endfunction

  task automatic ecn_off_sequence();
    bit [31:0] value;
    bit [31:0] patterns[5] = '{32'h2, 32'h3, 32'h1, 32'hFFFF_FFFE, 32'h0};
    int stored_marked;
    int stored[2];
    int after_reset;
    realtime traffic_from;
    ahb_transfer_t set_write;
    ahb_transfer_t clear_write;
    int marked[3];
    int dropped[3];
    pipe_size = 0;
    start_up();

    // READ-BACK
    expect_register(ADDR_CONTROL, 0, "CONTROL default");
    foreach (patterns[i]) begin
      reg_write(ADDR_CONTROL, patterns[i]);
      expect_register(ADDR_CONTROL, patterns[i] & 32'h3, $sformatf("CONTROL after 0x%08h", patterns[i]));
    end

    // SET, WITH A MARKED PACKET STORED BEFORE IT
    // Credits are withheld until the window has passed, so the packets marked before it leave after it.
    for (int p = 0; p < PORTS; p++)
      band_always(p * PRIOS);
    wait_ns(50.0);
    for (int p = 0; p < PORTS; p++)
      exact_packet(p, 0, 2, 0);
    script_wait();
    wait_ns(30.0);
    stored_marked = script_packet(0, 0, 3, 1, 31);
    script_wait();
    wait_ns(30.0);
    ecn_window_write(2);
    expect_outcome(stored_marked, MARK, "stored before ecn_off was set");
    give_credits(32);
    drain(5000.0);
    model.settle();
    report_inside(1);
    stored = '{stored_marked, window_before};
    foreach (stored[i]) begin
      ibuf_packet packet;
      packet = model.packets[stored[i]];
      if (!packet.sent || !packet.sent_ce || packet.depart_time[0] <= window_end)
        fail($sformatf("packet %0d, marked before ecn_off was set, did not leave with tx_ce after the window",
                       packet.id));
    end

    // CLEAR
    use_up_credits(7, PRIOS - 1);
    for (int p = 0; p < PORTS; p++)
      exact_packet(p, 0, 2, 0);
    script_wait();
    wait_ns(30.0);
    ecn_window_write(0);
    drain(5000.0);
    final_checks();
    report_inside(0);

    // MID-TRAFFIC
    // The band runs from 4 to 40 cells and reaches p = 7/8 at 32. Three ECT packets in four keep the queues in it,
    // because a mark relieves no queue. Every MARK counter is read once after the set, and must then read 0 until
    // the clear.
    for (int q = 0; q < QUEUES; q++) begin
      queue_write(q, REG_WEIGHT, 1);
      queue_write(q, REG_MIN_TH, 4);
      queue_write(q, REG_MAX_TH, 40);
      queue_write(q, REG_PROB, {16'h0800, 16'hE000});
    end
    wait_ns(50.0);
    pipe_drain_num = 3;
    pipe_drain_den = 8;
    traffic_cells_min = 2;
    traffic_cells_max = 6;
    traffic_bytes_fixed = -1;
    traffic_prio_mode = 1;
    traffic_ect_percent = 75;
    traffic_from = $realtime;
    traffic_start();
    wait_ns(1500.0);
    reg_write(ADDR_CONTROL, 2);
    set_write = ahb_done[0];
    wait_ns(100.0);
    for (int q = 0; q < QUEUES; q++)
      reg_read(ADDR_MARK + 4 * q, value);
    wait_ns(600.0);
    for (int q = 0; q < QUEUES; q++)
      expect_register(ADDR_MARK + 4 * q, 0, $sformatf("MARK[%0d] with ecn_off set", q));
    reg_write(ADDR_CONTROL, 0);
    clear_write = ahb_done[0];
    wait_ns(1500.0);
    traffic_stop();
    drain(10000.0);
    final_checks();
    ect_outcomes(traffic_from, set_write.address_time - model.delay_ns, marked[0], dropped[0]);
    ect_outcomes(set_write.end_time + 5.0 * core_period, clear_write.address_time - model.delay_ns, marked[1],
                 dropped[1]);
    ect_outcomes(clear_write.end_time + 5.0 * core_period, $realtime, marked[2], dropped[2]);
    $display("ecn_off: ECT packets surely marked and dropped: %0d and %0d before the set, %0d and %0d while set,",
             marked[0], dropped[0], marked[1], dropped[1]);
    $display("ecn_off: %0d and %0d after the clear", marked[2], dropped[2]);
    if (marked[0] == 0 || marked[2] == 0 || dropped[1] == 0)
      fail("mid-traffic phases did not hit the band with ECT packets");

    // RESET DEFAULT
    pipe_hold = 1;
    reg_write(ADDR_CONTROL, 2);
    expect_register(ADDR_CONTROL, 2, "CONTROL before a core reset");
    core_reset_assert();
    wait_ns(32.0);
    core_reset_release();
    while (hclk_edge < core_release_hclk[$] + 5)
      @(posedge hclk);
    expect_register(ADDR_CONTROL, 0, "CONTROL after a core reset");
    band_always(0);
    wait_ns(50.0);
    exact_packet(0, 0, 2, 0);
    script_wait();
    wait_ns(30.0);
    after_reset = script_packet(0, 0, 2, 1, 31);
    script_wait();
    wait_ns(model.delay_ns + 20.0);
    model.advance($realtime);
    expect_outcome(after_reset, MARK, "after a core reset that cleared ecn_off");
    traffic_stop();
    script_wait();
    drain(5000.0);
    final_checks();
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // ONE CELL A CYCLE UNDER SMALL QUANTA
  // ---------------------------------------------------------------------------------------------------------------

  // Packets of one queue in a case of the quanta_rate test
  typedef struct {
    int port;
    int prio;
    int packets;
    int cells;
  } quanta_load_t;

  string quanta_case = "";
  int quanta_value = 16;
  quanta_load_t quanta_loads[$];
  int quanta_lengths[$];                  // packet lengths in store order, for loads of 0 cells

  function automatic void quanta_add(int port, int prio, int packets, int cells);
    quanta_load_t load;
    load.port = port;
    load.prio = prio;
    load.packets = packets;
    load.cells = cells;
    quanta_loads.push_back(load);
  endfunction

  // Every priority below prios of each port below ports holds the same packets.
  function automatic void quanta_every(int ports, int prios, int quantum, int packets, int cells);
    quanta_value = quantum;
    for (int p = 0; p < ports; p++)
      for (int k = 0; k < prios; k++)
        quanta_add(p, k, packets, cells);
  endfunction

  function automatic bit quanta_plan(string name);
    quanta_loads = {};
    quanta_lengths = {};
    case (name)
      "q1_every": quanta_every(1, PRIOS, 1, 64, 2);
      "q1_long": quanta_every(1, 3, 1, 5, 64);
      "q1_short": quanta_every(1, 3, 1, 32, 2);
      "q2_two": quanta_every(1, 2, 2, 48, 2);
      "q3_short": quanta_every(1, 3, 3, 32, 2);
      "q4_short": quanta_every(1, 3, 4, 32, 2);
      "q1_five": quanta_every(1, 3, 1, 16, 5);
      "q1_mixed": begin
        quanta_value = 1;
        quanta_add(0, 0, 10, 64);
        quanta_add(0, 1, 10, 5);
        quanta_add(0, 2, 10, 2);
      end
      "q1_ports": quanta_every(2, 3, 1, 16, 2);
      "q8_short": quanta_every(1, 3, 8, 32, 2);
      "q16_short": quanta_every(1, 3, 16, 32, 2);
      "q8_mixed": begin
        quanta_value = 8;
        quanta_add(0, 0, 10, 64);
        quanta_add(0, 1, 10, 5);
        quanta_add(0, 2, 10, 2);
      end
      "q16_mixed": begin
        quanta_value = 16;
        quanta_add(0, 0, 10, 64);
        quanta_add(0, 1, 10, 5);
        quanta_add(0, 2, 10, 2);
      end
      "q16_spread": begin
        quanta_value = 16;
        quanta_add(0, 0, 10, 2);
        quanta_add(0, 1, 10, 64);
        quanta_add(0, 2, 10, 17);
      end
      "q32_spread": begin
        quanta_value = 32;
        quanta_add(0, 0, 10, 2);
        quanta_add(0, 1, 10, 64);
        quanta_add(0, 2, 10, 17);
      end
      "q64_spread": begin
        quanta_value = 64;
        quanta_add(0, 0, 10, 2);
        quanta_add(0, 1, 10, 64);
        quanta_add(0, 2, 10, 17);
      end
      "q1_lengths": begin
        quanta_every(1, 3, 1, 12, 0);
        quanta_lengths = '{2, 64, 5, 17, 3, 40, 2, 9, 33, 4, 64, 2, 12, 6, 25, 2, 50, 3, 7, 20};
      end
      "q2_lengths": begin
        quanta_every(1, 3, 2, 12, 0);
        quanta_lengths = '{2, 64, 5, 17, 3, 40, 2, 9, 33, 4, 64, 2, 12, 6, 25, 2, 50, 3, 7, 20};
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  // Stores the packets of the case's plan with no credits held, in turns over its queues at one cell a mac_clk
  // cycle. Called right after the start-up, with the registers at their defaults.
  task automatic quanta_store(output int total);
    int ids[$];
    int rounds;
    int stored;

    // RESERVE 0 keeps the largest cases, up to 960 cells, clear of rule 2. The default LIMIT and thresholds admit.
    reg_write(ADDR_RESERVE, 0);
    foreach (quanta_loads[i])
      queue_write(quanta_loads[i].port * PRIOS + quanta_loads[i].prio, REG_QUANTUM, quanta_value);
    wait_ns(20.0);
    expect_register(ADDR_CREDITS, 0, "CREDITS before the packets are stored");
    total = 0;
    rounds = 0;
    stored = 0;
    foreach (quanta_loads[i])
      if (quanta_loads[i].packets > rounds)
        rounds = quanta_loads[i].packets;
    for (int n = 0; n < rounds; n++)
      foreach (quanta_loads[i])
        if (n < quanta_loads[i].packets) begin
          int cells;
          cells = (quanta_loads[i].cells > 0) ? quanta_loads[i].cells : quanta_lengths[stored % quanta_lengths.size()];
          ids.push_back(script_packet(quanta_loads[i].port, quanta_loads[i].prio, cells, 0, random.range(0, 31)));
          total += cells;
          stored++;
        end
    script_wait();
    wait_ns(model.delay_ns + 20.0);
    model.advance($realtime);
    foreach (ids[i])
      if (!model.packets.exists(ids[i]) || !model.packets[ids[i]].decided ||
          model.packets[ids[i]].outcome != (8'h1 << ADMIT))
        fail($sformatf("%s: packet %0d was not surely admitted before the credits (%s)", quanta_case, ids[i],
                       model.packets.exists(ids[i]) ? outcome_text(model.packets[ids[i]].outcome) : "never sampled"));
    expect_register(ADDR_FREE_CELLS, CELLS - total, "FREE_CELLS with every packet stored");
    expect_register(ADDR_CREDITS, 0, "CREDITS with every packet stored");
  endtask

  // Returns a credit in each of total cycles and watches the cells leave. From the first cell to the last, every
  // cycle without a cell counts as idle while the block holds a credit, because a stored packet is left in that
  // whole span. A credit or cell sampled at one edge counts from the next edge on. The pipeline keeps the cells, so
  // no credit comes back beyond these and the block never runs short.
  task automatic quanta_measure(int total, output int sent, output int span, output int idle);
    int returned;
    int held;
    longint first_edge;
    longint last_edge;
    int idle_inside;
    int run;
    int longest;
    int runs;
    bit in_packet;
    int last_queue;
    string where;
    pipe_drain_off = 1;
    give_credits(total);
    returned = 0;
    sent = 0;
    held = 0;
    first_edge = -1;
    last_edge = -1;
    idle = 0;
    idle_inside = 0;
    run = 0;
    longest = 0;
    runs = 0;
    in_packet = 0;
    last_queue = -1;
    where = "";
    for (int n = 0; n < 4 * total + 2000 && sent < total; n++) begin
      bit cell_sent;
      @(posedge core_clk);
      cell_sent = (tx_valid === 1'b1);
      if (cell_sent) begin
        int queue;
        queue = int'(tx_port) * PRIOS + int'(tx_prio);
        if (first_edge < 0)
          first_edge = core_edge;
        last_edge = core_edge;
        if (run > 0 && runs <= 8)
          where = {where, $sformatf(" %0d@%0d(q%0d>q%0d%s)", run, sent, last_queue, queue,
                                    in_packet ? " inside" : "")};
        run = 0;
        in_packet = (tx_eop !== 1'b1);
        last_queue = queue;
      end else if (first_edge >= 0 && held > 0) begin
        idle++;
        if (in_packet)
          idle_inside++;
        if (run == 0)
          runs++;
        run++;
        if (run > longest)
          longest = run;
      end
      if (tx_credit === 1'b1) begin
        held++;
        returned++;
      end
      if (cell_sent) begin
        held--;
        sent++;
      end
    end
    span = (first_edge < 0) ? 0 : int'(last_edge - first_edge + 1);

    $display("quanta_rate %s: quantum %0d, %0d cells, %0d cycles first to last, %0d idle cycles, longest idle run %0d",
             quanta_case, quanta_value, sent, span, idle, longest);
    $display("quanta_rate %s: %0d idle runs, %0d idle cycles inside a packet", quanta_case, runs, idle_inside);
    $display("quanta_rate %s: first idle runs as length@next cell (queue before>queue after):%s", quanta_case,
             (where == "") ? " none" : where);
    if (sent != total)
      fail($sformatf("%s: %0d of %0d cells left with %0d credits returned", quanta_case, sent, total, returned));
    if (idle > 0)
      fail($sformatf("%s: %0d idle cycles with credits held and stored packets, longest run %0d", quanta_case, idle,
                     longest));
  endtask

  // Several eligible queues of a port with small quanta, all stored before the first credit.
  task automatic test_quanta_rate();
    int total;
    int sent;
    int span;
    int idle;
    void'($value$plusargs("case=%s", quanta_case));
    if (!quanta_plan(quanta_case)) begin
      fail($sformatf("quanta_rate: unknown case '%s'", quanta_case));
      $finish;
    end
    watchdog_ns = 60000.0;
    pipe_size = 0;
    start_up();

    // STORE WITH NO CREDITS
    quanta_store(total);

    // RETURN A CREDIT IN EACH OF TOTAL CYCLES
    quanta_measure(total, sent, span, idle);
    finish_test();
  endtask

  // Six cases in turn, each from a reset with its registers at their defaults. The cells of a case must leave in as
  // many consecutive cycles.
  task automatic quanta_sequence();
    string parts[$];
    int total;
    int sent;
    int span;
    int idle;
    parts = '{"q1_every", "q1_long", "q1_lengths", "q2_lengths", "q4_short", "q1_ports"};
    foreach (parts[i]) begin
      quanta_case = parts[i];
      void'(quanta_plan(quanta_case));
      pipe_size = 0;
      start_up();
      quanta_store(total);
      quanta_measure(total, sent, span, idle);
      if (sent == total && idle == 0 && span != total)
        fail($sformatf("%s: %0d cells took %0d cycles, expected one a cycle", quanta_case, total, span));

      // DRAIN
      // The pipeline hands back the cells it kept, and any cell still stored leaves before the next reset.
      pipe_size -= sent;
      pipe_occupancy -= sent;
      drain(5000.0);
    end
  endtask

  task automatic test_quanta();
    watchdog_ns = 40000.0;
    quanta_sequence();
    finish_test();
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // WRITES OF QUANTUM THAT KEEP THE DEFICIT
  // ---------------------------------------------------------------------------------------------------------------

  typedef enum int {AFTER_A_VISIT, INSIDE_A_PACKET, AFTER_B_CELLS} write_trigger_t;

  // A packet of a quantum_write case as it left
  typedef struct {
    int queue;
    int cells;
    realtime first_time;
    realtime last_time;
  } write_packet_t;

  write_packet_t write_packets[$];
  int write_sent = 0;
  bit write_fired = 0;
  bit write_answered = 0;
  bit write_watch_done = 0;
  realtime write_address_time;
  realtime write_end_time;

  // Two-cell packets of queue B and then the packets of queue A of one port, stored at one cell a mac_clk cycle with
  // no credits held.
  task automatic write_store(string name, int port, int prio_a, int prio_b, int packets_a, int cells_a, int packets_b,
                             output int total);
    int ids[$];
    total = 0;
    for (int n = 0; n < packets_b; n++) begin
      ids.push_back(script_packet(port, prio_b, 2, 0, random.range(0, 31)));
      total += 2;
    end
    for (int n = 0; n < packets_a; n++) begin
      ids.push_back(script_packet(port, prio_a, cells_a, 0, random.range(0, 31)));
      total += cells_a;
    end
    script_wait();
    wait_ns(model.delay_ns + 20.0);
    model.advance($realtime);
    foreach (ids[i])
      if (!model.packets.exists(ids[i]) || !model.packets[ids[i]].decided ||
          model.packets[ids[i]].outcome != (8'h1 << ADMIT))
        fail($sformatf("quantum_write %s: packet %0d was not surely admitted before the credits", name, ids[i]));
    expect_register(ADDR_FREE_CELLS, CELLS - total, $sformatf("quantum_write %s: FREE_CELLS with every packet stored",
                                                              name));
  endtask

  // Credits come in every write_gap-th cycle until the write ends. With write_abandon_cycle above 0, hrst_n falls in
  // that hclk cycle of the write's data phase while hreadyout is still low, for 4 hclk cycles, and a write of
  // write_second_value to QUANTUM[A] starts in the first hclk cycle after it rises.
  int write_gap = 4;
  int write_skip = 0;                       // the case's write is left out
  int write_abandon_cycle = 0;
  int write_second_value = 0;
  int write_abandoned = 0;

  // Every mapped access is answered within 4 to 12 hclk cycles (interface, AHB-Lite slave), writes of QUANTUM too.
  function automatic void write_waits(string name, string what, ahb_transfer_t t);
    if (t.waits < 4 || t.waits > 11)
      fail($sformatf("quantum_write %s: %s held hreadyout low for %0d cycles, expected 4 to 11", name, what, t.waits));
  endfunction

  // The write of QUANTUM[A], with hrst_n in the given cycle of its data phase, and the second write after it.
  task automatic write_abandon(string name, int queue_a, int value);
    ahb_transfer_t first;
    bit reset_driven;
    reset_driven = 0;
    fork
      begin
        ahb_list = {ahb_new(1, ADDR_QUEUE + 32 * queue_a + 4 * REG_QUANTUM, value)};
        ahb_execute();
        first = ahb_done[0];
      end
      begin
        @(negedge hclk);
        @(posedge hclk);
        repeat (write_abandon_cycle - 1) @(posedge hclk);
        @(negedge hclk);
        if (ahb_hreadyout === 1'b0) begin
          hrst_n = 0;
          hclk_down = 1;
          reset_driven = 1;
          repeat (4) @(posedge hclk);
        end
      end
    join
    write_address_time = first.address_time;
    if (reset_driven) begin
      write_abandoned++;
      if (!first.abandoned)
        fail($sformatf("quantum_write %s: the write of QUANTUM[%0d] ended in spite of hrst_n", name, queue_a));
      hrst_release();
      ahb_list = {ahb_new(1, ADDR_QUEUE + 32 * queue_a + 4 * REG_QUANTUM, write_second_value)};
      ahb_start_now = 1;
      ahb_run();
      if (ahb_done.size() != 1 || ahb_done[0].abandoned || ahb_done[0].error) begin
        fail($sformatf("quantum_write %s: the write of QUANTUM[%0d] after hrst_n did not end OKAY", name, queue_a));
      end else begin
        write_waits(name, "the write after hrst_n", ahb_done[0]);
        $display("quantum_write %s: hrst_n in cycle %0d of the data phase, the write after it answered after %0d waits",
                 name, write_abandon_cycle, ahb_done[0].waits);
      end
    end else begin
      ahb_check(first);
      write_waits(name, "the first write", first);
      $display("quantum_write %s: the first write answered after %0d waits, before cycle %0d", name, first.waits,
               write_abandon_cycle);
      queue_write(queue_a, REG_QUANTUM, write_second_value);
    end
    write_end_time = (ahb_done.size() > 0) ? ahb_done[0].end_time : $realtime;
  endtask

  // Returns a credit in every write_gap-th cycle until the write of QUANTUM[A] has ended and in every cycle after it,
  // so that the write falls inside a visit of B. The write is made where the trigger says. With queue_c at 0 or
  // above, a read of QUANTUM[A] and a write of QUANTUM[C] follow it at once. The pipeline keeps the cells.
  task automatic write_run(string name, int queue_a, int queue_b, int total, write_trigger_t trigger, int count,
                           int value, int queue_c, int value_c);
    write_packets = {};
    write_sent = 0;
    write_fired = 0;
    write_answered = 0;
    write_watch_done = 0;
    write_address_time = -1.0;
    write_end_time = -1.0;
    pipe_drain_off = 1;
    fork
      // CREDITS
      begin
        int given;
        given = 0;
        for (int n = 0; given < total && !write_answered; n++) begin
          if (n % write_gap == 0) begin
            give_credits(1);
            given++;
          end
          core_cycles(1);
        end
        give_credits(total - given);
      end

      // TX MONITOR
      begin
        write_packet_t packet;
        int a_packets;
        int b_cells;
        bit a_seen;
        a_packets = 0;
        b_cells = 0;
        a_seen = 0;
        packet.queue = -1;
        packet.cells = 0;
        for (int n = 0; n < 8 * total + 2000 && write_sent < total; n++) begin
          @(posedge core_clk);
          if (tx_valid === 1'b1) begin
            int queue;
            queue = int'(tx_port) * PRIOS + int'(tx_prio);
            if (tx_sop === 1'b1) begin
              packet.queue = queue;
              packet.cells = 0;
              packet.first_time = $realtime;
              if (queue == queue_a)
                a_packets++;
            end
            packet.cells++;
            write_sent++;
            if (queue == queue_b)
              b_cells++;
            case (trigger)
              AFTER_A_VISIT: if (queue == queue_b && a_seen) write_fired = 1;
              INSIDE_A_PACKET: if (queue == queue_a && a_packets == count && packet.cells == 16) write_fired = 1;
              default: if (b_cells == count) write_fired = 1;
            endcase
            if (queue == queue_a)
              a_seen = 1;
            if (tx_eop === 1'b1) begin
              packet.last_time = $realtime;
              write_packets.push_back(packet);
            end
          end
        end
        write_watch_done = 1;
      end

      // WRITE
      begin
        wait (write_fired || write_watch_done);
        if (write_skip) begin
          write_answered = 1;
        end else if (write_fired && write_abandon_cycle > 0) begin
          write_abandon(name, queue_a, value);
          write_answered = 1;
        end else if (write_fired) begin
          queue_write(queue_a, REG_QUANTUM, value);
          write_address_time = ahb_done[0].address_time;
          write_end_time = ahb_done[0].end_time;
          write_answered = 1;
          write_waits(name, "the write", ahb_done[0]);
          $display("quantum_write %s: the write of QUANTUM[%0d] answered after %0d waits", name, queue_a,
                   ahb_done[0].waits);
          if (queue_c >= 0) begin
            ahb_list = {ahb_new(0, ADDR_QUEUE + 32 * queue_a + 4 * REG_QUANTUM, 0),
                        ahb_new(1, ADDR_QUEUE + 32 * queue_c + 4 * REG_QUANTUM, value_c)};
            ahb_execute();
            if (ahb_done.size() != 2 || ahb_done[0].error || ahb_done[0].abandoned)
              fail($sformatf("quantum_write %s read-back: the read of QUANTUM[%0d] did not complete", name, queue_a));
            else if (ahb_done[0].rdata !== 32'(value))
              fail($sformatf("quantum_write %s read-back: QUANTUM[%0d] reads %0d right after the write of %0d", name,
                             queue_a, ahb_done[0].rdata, value));
            else
              write_waits(name, "the read-back", ahb_done[0]);
            if (ahb_done.size() != 2 || ahb_done[1].error || ahb_done[1].abandoned) begin
              fail($sformatf("quantum_write %s back to back: the write of QUANTUM[%0d] did not complete", name,
                             queue_c));
            end else begin
              write_waits(name, "the write right behind it", ahb_done[1]);
              model.queue_write(queue_c, REG_QUANTUM, value_c, ahb_done[1].address_time, ahb_done[1].end_time);
              $display("quantum_write %s: QUANTUM[%0d] read back as %0d after %0d waits", name, queue_a,
                       ahb_done[0].rdata, ahb_done[0].waits);
              $display("quantum_write %s: the write of QUANTUM[%0d] right behind it answered after %0d waits", name,
                       queue_c, ahb_done[1].waits);
            end
          end
        end
      end
    join
    if (!write_fired && !write_skip)
      fail($sformatf("quantum_write %s: the cells that start the write of QUANTUM[%0d] never left", name, queue_a));
    if (write_sent != total)
      fail($sformatf("quantum_write %s: %0d of %0d cells left", name, write_sent, total));
  endtask

  // Figures of the packets that left: the cells of B ahead of A's first packet, the packets of A's first visit, the
  // cells of B after that visit and before A's next packet, and those after A's next packet.
  int write_b_before;
  int write_visit;
  int write_b_between;
  int write_b_after;
  realtime write_visit_end;
  realtime write_first_a;

  function automatic void write_figures(int queue_a, int queue_b);
    int first;
    int next;
    first = write_packets.size();
    foreach (write_packets[i])
      if (write_packets[i].queue == queue_a && first == write_packets.size())
        first = i;
    write_visit = 0;
    write_b_before = 0;
    write_b_between = 0;
    write_b_after = 0;
    write_visit_end = -1.0;
    write_first_a = (first < write_packets.size()) ? write_packets[first].first_time : -1.0;
    next = first;
    while (next < write_packets.size() && write_packets[next].queue == queue_a) begin
      write_visit_end = write_packets[next].last_time;
      write_visit++;
      next++;
    end
    while (next < write_packets.size() && write_packets[next].queue != queue_a)
      next++;
    foreach (write_packets[i])
      if (write_packets[i].queue == queue_b) begin
        if (i < first)
          write_b_before += write_packets[i].cells;
        else if (i < next)
          write_b_between += write_packets[i].cells;
        else
          write_b_after += write_packets[i].cells;
      end
  endfunction

  // The pipeline hands back the cells it kept, and the case's cells are gone before the next one.
  task automatic write_drain();
    pipe_size -= write_sent;
    pipe_occupancy -= write_sent;
    drain(5000.0);
  endtask

  // Each case runs on a port of its own, with B the only eligible queue of the port when the port first moves, so it
  // holds whatever priority the port starts from. A and B take both orders of priority across the cases.
  task automatic quantum_write_sequence();
    int total;
    int port;
    int queue_a;
    int queue_b;
    int queue_c;
    pipe_size = 0;
    start_up();
    reg_write(ADDR_RESERVE, 0);

    // UNCHANGED VALUE WHILE THE PORT MOVES
    // It runs first, ahead of the longer cases, since the sign-off's mutant runs stop at 40 s of processor time. The
    // moving port's set-up on port 3, with W's cells in 8-cell packets, run twice: once with no write, and once
    // with QUANTUM[A] written to its own value 1 while W streams, with a credit in every cycle, so that A takes a turn
    // in every cycle of the carry-over. A write of the value that the queue holds leaves its deficit and its turns as
    // they are, so W must send the same number of cells between A's visit and A's next packet in both runs; a turn
    // lost in the carry-over would move A's next packet behind one more packet of W.
    port = 3;
    queue_a = port * PRIOS + 1;
    queue_b = port * PRIOS + 2;
    begin
      int counts[2];
      for (int run = 0; run < 2; run++) begin
        queue_write(queue_a, REG_QUANTUM, 1);
        queue_write(queue_b, REG_QUANTUM, 1);
        wait_ns(20.0);
        write_store_first("unchanged value", port, 1, 3, 64, 2, 40, 8, total);
        write_gap = 1;
        write_skip = (run == 0);
        write_run("unchanged value", queue_a, queue_b, total, AFTER_B_CELLS, 8, 1, -1, 0);
        write_skip = 0;
        write_gap = 4;
        write_figures(queue_a, queue_b);
        counts[run] = write_b_between;
        write_drain();
      end
      $display("quantum_write unchanged value: %0d cells of W before A's next packet with no write, %0d with it",
               counts[0], counts[1]);
      if (counts[0] != counts[1])
        fail($sformatf("quantum_write unchanged value: %0d cells of W before A's next packet, %0d with no write",
                       counts[1], counts[0]));
    end

    // INPUT 1, A RAISED FROM 1 TO 1,023
    // A's visit of n packets leaves its deficit at 1 - 64n, and the write leaves it there. One turn of 1,023 lifts it
    // above zero for n up to 15, so A follows B's visit under way. That visit starts at a deficit of 64 at most and
    // grants ahead of its charges only the few cells of the chase and the issue queue, so it holds fewer than 128
    // cells. A read of QUANTUM[A] and a write of QUANTUM[C], A of input 2, follow the write at once.
    port = 1;
    queue_a = port * PRIOS + 2;
    queue_b = port * PRIOS + 1;
    queue_c = 3 * PRIOS + 1;
    queue_write(queue_b, REG_QUANTUM, 64);
    queue_write(queue_a, REG_QUANTUM, 1);
    wait_ns(20.0);
    write_store("input 1", port, 2, 1, 4, MAX_CELLS, 340, total);
    write_run("input 1", queue_a, queue_b, total, AFTER_A_VISIT, 0, 1023, queue_c, 200);
    write_figures(queue_a, queue_b);
    $display("quantum_write input 1: A's visit %0d packets (deficit %0d), then %0d cells of B before A's next packet",
             write_visit, 1 - 64 * write_visit, write_b_between);
    if (write_visit < 1 || write_visit > 15)
      fail($sformatf("quantum_write input 1: A's visit at QUANTUM 1 sent %0d packets, expected 1 to 15", write_visit));
    else if (write_b_between >= 128)
      fail($sformatf("quantum_write input 1: QUANTUM[A] 1,023 written at a deficit of %0d, then %0d cells of B %s",
                     1 - 64 * write_visit, write_b_between, "before A's next packet, expected fewer than 128"));
    write_drain();
    expect_register(ADDR_QUEUE + 32 * queue_a + 4 * REG_QUANTUM, 1023, "quantum_write input 1: QUANTUM[A]");
    expect_register(ADDR_QUEUE + 32 * queue_c + 4 * REG_QUANTUM, 200,
                    "quantum_write input 1 back to back: QUANTUM[C], written right after QUANTUM[A]");

    // INPUT 2, A CUT FROM 200 TO 1
    // QUANTUM[A] is 200 from the second write of input 1, so A's visit sends n >= 4 packets, since its deficit is still
    // 8 after three, and leaves it at 200 - 64n <= -56. At one cell a turn A then needs 64n - 199 >= 57 turns, and B
    // takes a turn of 64 between two of them, so B would have to send some 56 x 64 cells first. It holds fewer than
    // 600, so every cell of B leaves before A's next packet.
    port = 3;
    queue_a = port * PRIOS + 1;
    queue_b = port * PRIOS + 2;
    queue_write(queue_b, REG_QUANTUM, 64);
    wait_ns(20.0);
    write_store("input 2", port, 1, 2, 6, MAX_CELLS, 300, total);
    write_run("input 2", queue_a, queue_b, total, AFTER_A_VISIT, 0, 1, -1, 0);
    write_figures(queue_a, queue_b);
    $display("quantum_write input 2: A's visit %0d packets (deficit %0d), then %0d cells of B before A's next packet",
             write_visit, 200 - 64 * write_visit, write_b_between);
    $display("quantum_write input 2: %0d cells of B after A's next packet", write_b_after);
    if (write_visit < 4)
      fail($sformatf("quantum_write input 2: A's visit sent %0d packets at the QUANTUM of 200 %s", write_visit,
                     "written back to back in input 1, expected 4 or more"));
    else if (write_b_after > 0)
      fail($sformatf("quantum_write input 2: QUANTUM[A] 1 written at a deficit of %0d, then A's next packet %s",
                     200 - 64 * write_visit, $sformatf("after %0d cells of B with %0d still stored", write_b_between,
                                                       write_b_after)));
    write_drain();

    // CHARGES IN FLIGHT
    // Input 2 with the write made when the 16th cell of A's fourth packet leaves, so that A's deficit is below zero
    // and still falling as the write lands. The write leaves the deficit as it is and the charges still to come lower
    // it, so A again ends its visit at 200 - 64n and every cell of B leaves first.
    port = 5;
    queue_a = port * PRIOS + 2;
    queue_b = port * PRIOS + 1;
    queue_write(queue_b, REG_QUANTUM, 64);
    queue_write(queue_a, REG_QUANTUM, 200);
    wait_ns(20.0);
    write_store("charges in flight", port, 2, 1, 6, MAX_CELLS, 300, total);
    write_run("charges in flight", queue_a, queue_b, total, INSIDE_A_PACKET, 4, 1, -1, 0);
    write_figures(queue_a, queue_b);
    $display("quantum_write charges in flight: A's visit %0d packets (deficit %0d), ending %0.1f ns after the write",
             write_visit, 200 - 64 * write_visit, write_visit_end - write_end_time);
    $display("quantum_write charges in flight: %0d cells of B before A's next packet, %0d after it", write_b_between,
             write_b_after);
    if (write_end_time < 0 || write_end_time >= write_visit_end)
      fail("quantum_write charges in flight: the write did not end while A's visit was still sending");
    else if (write_visit < 4)
      fail($sformatf("quantum_write charges in flight: A's visit sent %0d packets, expected 4 or more at QUANTUM 200",
                     write_visit));
    else if (write_b_after > 0)
      fail($sformatf("quantum_write charges in flight: QUANTUM[A] 1 written inside A's visit, ended at %0d, %s",
                     200 - 64 * write_visit, $sformatf("then A's next packet after %0d cells of B with %0d stored",
                                                       write_b_between, write_b_after)));
    write_drain();

    // TWO TURNS, A CUT FROM 48 TO 1
    // A's visit at QUANTUM 48 sends n >= 1 packets and leaves its deficit at 48 - 64n <= -16, which needs two turns
    // of 48 when it is -80 (n = 2). At one cell a turn A then needs 64n - 47 >= 17 turns, and B takes a turn of 64
    // between two of them, so every cell of B leaves before A's next packet, as in input 2.
    // A is queue 0, the first that the select of the written queue's turns reaches.
    port = 0;
    queue_a = 0;
    queue_b = 1;
    queue_write(queue_b, REG_QUANTUM, 64);
    queue_write(queue_a, REG_QUANTUM, 48);
    wait_ns(20.0);
    write_store("two turns", port, 0, 1, 6, MAX_CELLS, 300, total);
    write_run("two turns", queue_a, queue_b, total, AFTER_A_VISIT, 0, 1, -1, 0);
    write_figures(queue_a, queue_b);
    $display("quantum_write two turns: A's visit %0d packets (deficit %0d), then %0d cells of B before A's next packet",
             write_visit, 48 - 64 * write_visit, write_b_between);
    $display("quantum_write two turns: %0d cells of B after A's next packet", write_b_after);
    if (write_visit < 1)
      fail("quantum_write two turns: A's visit at QUANTUM 48 sent no packet");
    else if (write_b_after > 0)
      fail($sformatf("quantum_write two turns: QUANTUM[A] 1 written at a deficit of %0d, then A's next packet %s",
                     48 - 64 * write_visit, $sformatf("after %0d cells of B with %0d still stored", write_b_between,
                                                      write_b_after)));
    write_drain();

    // INPUT 3, A RAISED FROM 0 TO 64
    // At QUANTUM 0 and a deficit of 0, A is never above zero, so it sends nothing before the write. The write leaves
    // the deficit at 0, and A's next turn lifts it to 64, which 32 two-cell packets take to zero.
    port = 6;
    queue_a = port * PRIOS + 1;
    queue_b = port * PRIOS + 2;
    queue_write(queue_b, REG_QUANTUM, 64);
    queue_write(queue_a, REG_QUANTUM, 0);
    wait_ns(20.0);
    write_store("input 3", port, 1, 2, 100, 2, 300, total);
    write_run("input 3", queue_a, queue_b, total, AFTER_B_CELLS, 80, 64, -1, 0);
    write_figures(queue_a, queue_b);
    $display("quantum_write input 3: %0d cells of B before A's first packet, then A's visit %0d packets",
             write_b_before, write_visit);
    if (write_first_a >= 0 && write_first_a <= write_address_time)
      fail("quantum_write input 3: A sent a packet at QUANTUM 0 before the write");
    else if (write_visit < 32)
      fail($sformatf("quantum_write input 3: QUANTUM[A] 64 written at a deficit of 0, then A's visit of %0d %s",
                     write_visit, "packets, expected 32 or more"));
    write_drain();

    // MOVING PORT, A CUT FROM 1 TO 3 WHILE ITS PORT MOVES IN EVERY CYCLE
    // A sends two of its three 64-cell packets at QUANTUM 1 (the second is granted before the first's charges come)
    // and waits some 127 turns below zero. W, also at QUANTUM 1, then sends
    // 64-cell packets with a credit in every cycle, so each of its charges wraps, the port moves in every cycle and A
    // takes a turn in each. The write lands inside W's packet, and its answer must come within 4 to 12 hclk cycles.
    port = 4;
    queue_a = port * PRIOS + 1;
    queue_b = port * PRIOS + 2;
    queue_write(queue_a, REG_QUANTUM, 1);
    queue_write(queue_b, REG_QUANTUM, 1);
    wait_ns(20.0);
    write_store_first("moving port", port, 1, 3, 64, 2, 4, 64, total);
    write_gap = 1;
    write_run("moving port", queue_a, queue_b, total, AFTER_B_CELLS, 8, 3, -1, 0);
    write_gap = 4;
    write_drain();

    // ABANDONED BY HRST_N
    // Input 1 with a write of QUANTUM[A] = 1, A's own value, when B's first cell after A's packet leaves. hrst_n falls
    // in hclk cycle k of its data phase, for each k while hreadyout is low, for 4 hclk cycles, and a write of
    // QUANTUM[A] = 1,023 starts in the first hclk cycle after it rises. Whether or not the first write took effect, A
    // keeps QUANTUM 1 and its deficit until the second, and one turn of 1,023 then lifts it: at most the visit of B
    // under way and one more (144 cells) come before A's next packet. Credits come in every cycle once the second
    // write is answered.
    port = 2;
    queue_a = port * PRIOS + 2;
    queue_b = port * PRIOS + 1;
    for (int k = 1; k <= 13; k++) begin
      int abandoned_start;
      string name;
      name = $sformatf("abandoned %0d", k);
      queue_write(queue_b, REG_QUANTUM, 64);
      queue_write(queue_a, REG_QUANTUM, 1);
      wait_ns(20.0);
      write_store(name, port, 2, 1, 4, MAX_CELLS, 340, total);
      abandoned_start = write_abandoned;
      write_abandon_cycle = k;
      write_second_value = 1023;
      write_run(name, queue_a, queue_b, total, AFTER_A_VISIT, 0, 1, -1, 0);
      write_abandon_cycle = 0;
      write_figures(queue_a, queue_b);
      $display("quantum_write %s: A's visit %0d packets (deficit %0d), then %0d cells of B before A's next packet",
               name, write_visit, 1 - 64 * write_visit, write_b_between);
      if (write_visit < 1 || write_visit > 15)
        fail($sformatf("quantum_write %s: A's visit at QUANTUM 1 sent %0d packets, expected 1 to 15", name,
                       write_visit));
      else if (write_b_between > 144)
        fail($sformatf("quantum_write %s: %0d cells of B before A's next packet, expected 144 at most", name,
                       write_b_between));
      write_drain();
      expect_register(ADDR_QUEUE + 32 * queue_a + 4 * REG_QUANTUM, 1023, $sformatf("quantum_write %s: QUANTUM[A]",
                                                                                 name));
      if (write_abandoned == abandoned_start)
        break;
    end
    if (write_abandoned < 1)
      fail("quantum_write abandoned: hrst_n never fell while the write was waiting");

    // EXACT CUT, A CUT FROM 200 TO 32
    // Input 2 on its port again, with QUANTUM[A] = 32 written when B's first cell after A's visit leaves. A's visit
    // leaves its deficit at d = 200 - 64n, which the write keeps, so A needs t = (32 - d) / 32 turns of 32, rounded
    // down. B, at QUANTUM 64, wins each move while A needs more turns than it, so B sends its visit under way and t - 1
    // more, 64 cells each, before A's next packet: 64t cells, give or take the few that a visit grants ahead of its
    // charges. A deficit that moves by 32 moves that figure by a whole visit.
    port = 3;
    queue_a = port * PRIOS + 1;
    queue_b = port * PRIOS + 2;
    queue_write(queue_a, REG_QUANTUM, 200);
    queue_write(queue_b, REG_QUANTUM, 64);
    wait_ns(20.0);
    write_store("exact cut", port, 1, 2, 6, MAX_CELLS, 300, total);
    write_run("exact cut", queue_a, queue_b, total, AFTER_A_VISIT, 0, 32, -1, 0);
    write_figures(queue_a, queue_b);
    begin
      int deficit;
      int needed;
      deficit = 200 - 64 * write_visit;
      needed = (32 - deficit) / 32;
      $display("quantum_write exact cut: A's visit %0d packets (deficit %0d, %0d turns of 32), then %0d cells of B %s",
               write_visit, deficit, needed, write_b_between, "before A's next packet");
      if (write_visit < 4)
        fail($sformatf("quantum_write exact cut: A's visit sent %0d packets at QUANTUM 200, expected 4 or more",
                       write_visit));
      else if (write_b_between < 64 * needed - 16 || write_b_between > 64 * needed + 16)
        fail($sformatf("quantum_write exact cut: %0d cells of B before A's next packet, expected %0d to %0d",
                       write_b_between, 64 * needed - 16, 64 * needed + 16));
    end
    write_drain();

    // STREAMING QUEUE WRITTEN
    // The moving port's set-up with credits in every other cycle, and QUANTUM[W] = 64 written while W streams. W then
    // alternates between a cycle at one turn, in which it wins its port's move, and a cycle above zero in which its
    // charge takes its deficit to zero, so the carry-over ends in such a cycle and W keeps a deficit of zero. One turn
    // of 64 lifts it again, while A still needs some 100 turns of 1, so every cell of W leaves before A's next packet.
    port = 4;
    queue_a = port * PRIOS + 1;
    queue_b = port * PRIOS + 2;
    queue_write(queue_a, REG_QUANTUM, 1);
    queue_write(queue_b, REG_QUANTUM, 1);
    wait_ns(20.0);
    write_store_first("streaming queue", port, 1, 3, 64, 2, 4, 64, total);
    write_gap = 2;
    write_run("streaming queue", queue_b, queue_b, total, AFTER_B_CELLS, 8, 64, -1, 0);
    write_gap = 4;
    begin
      int a_packets;
      int w_after;
      a_packets = 0;
      w_after = 0;
      foreach (write_packets[i]) begin
        if (write_packets[i].queue == queue_a)
          a_packets++;
        else if (a_packets >= 3)
          w_after += write_packets[i].cells;
      end
      $display("quantum_write streaming queue: %0d cells of W after A's next packet", w_after);
      if (a_packets != 3)
        fail($sformatf("quantum_write streaming queue: %0d packets of A left, expected 3", a_packets));
      else if (w_after > 0)
        fail($sformatf("quantum_write streaming queue: %0d cells of W after A's next packet, expected none", w_after));
    end
    write_drain();

    // RANDOM WRITES
    // Small quanta on one port, packets of 2 to 64 cells, credits in most cycles, and writes of QUANTUM to the port's
    // queues at random values and times, each held to the 4 to 12 hclk cycle bound.
    write_stress(7, 40);
  endtask

  // The packets of a first queue and then those of a second one of one port, stored at one cell a mac_clk cycle with
  // no credits held.
  task automatic write_store_first(string name, int port, int prio_a, int packets_a, int cells_a, int prio_b,
                                   int packets_b, int cells_b, output int total);
    int ids[$];
    total = 0;
    for (int n = 0; n < packets_a; n++) begin
      ids.push_back(script_packet(port, prio_a, cells_a, 0, random.range(0, 31)));
      total += cells_a;
    end
    for (int n = 0; n < packets_b; n++) begin
      ids.push_back(script_packet(port, prio_b, cells_b, 0, random.range(0, 31)));
      total += cells_b;
    end
    script_wait();
    wait_ns(model.delay_ns + 20.0);
    model.advance($realtime);
    foreach (ids[i])
      if (!model.packets.exists(ids[i]) || !model.packets[ids[i]].decided ||
          model.packets[ids[i]].outcome != (8'h1 << ADMIT))
        fail($sformatf("quantum_write %s: packet %0d was not surely admitted before the credits", name, ids[i]));
  endtask

  task automatic write_stress(int port, int writes);
    int total;
    int ids[$];
    int made;
    bit done;
    total = 0;
    made = 0;
    done = 0;
    for (int k = 0; k < PRIOS; k++)
      queue_write(port * PRIOS + k, REG_QUANTUM, random.range(1, 4));
    wait_ns(20.0);
    while (total < 800) begin
      int cells;
      cells = random.chance(30) ? random.range(33, MAX_CELLS) : random.range(2, 16);
      ids.push_back(script_packet(port, random.range(0, PRIOS - 1), cells, 0, random.range(0, 31)));
      total += cells;
    end
    script_wait();
    wait_ns(model.delay_ns + 20.0);
    model.advance($realtime);
    foreach (ids[i])
      if (!model.packets.exists(ids[i]) || !model.packets[ids[i]].decided ||
          model.packets[ids[i]].outcome != (8'h1 << ADMIT))
        fail($sformatf("quantum_write random: packet %0d was not surely admitted before the credits", ids[i]));
    write_sent = 0;
    pipe_drain_off = 1;
    fork
      begin
        int given;
        given = 0;
        while (given < total) begin
          if (random.chance(80)) begin
            give_credits(1);
            given++;
          end
          core_cycles(1);
        end
      end
      begin
        for (int n = 0; n < 200 * total && write_sent < total; n++) begin
          @(posedge core_clk);
          if (tx_valid === 1'b1)
            write_sent++;
        end
        done = 1;
      end
      begin
        while (made < writes && !done) begin
          int value;
          wait_ns(real'(random.range(0, 30)));
          value = random.chance(60) ? random.range(0, 8) : random.range(0, 1023);
          queue_write(port * PRIOS + random.range(0, PRIOS - 1), REG_QUANTUM, value);
          made++;
        end
        for (int k = 0; k < PRIOS; k++)
          queue_write(port * PRIOS + k, REG_QUANTUM, 1);
      end
    join
    $display("quantum_write random: %0d writes of QUANTUM, %0d of %0d cells left", made, write_sent, total);
    if (write_sent != total)
      fail($sformatf("quantum_write random: %0d of %0d cells left", write_sent, total));
    write_drain();
  endtask

  task automatic test_quantum_write();
    watchdog_ns = 100000.0;
    quantum_write_sequence();
    finish_test();
  endtask

  // ---------------------------------------------------------------------------------------------------------------
  // MAIN
  // ---------------------------------------------------------------------------------------------------------------

  initial begin
    string line;
    wait (clocks_set);
    #0.001;
    $display("test %s, seed %0d, core_clk %0.3f ps, mac_clk %0.3f ps, hclk %0.3f ps, scan_clk %0.3f ps", test_name,
             seed, clock_ps[CORE], clock_ps[MAC], clock_ps[HCLK], clock_ps[SCAN]);
    line = $sformatf("clock offsets in ps on a %0.3f ps grid, repeating after %0.0f ps:", grid_ps / 2.0, repeat_ps);
    for (int i = 1; i < CLOCKS; i++)
      line = {line, $sformatf(" %s %0.3f", clock_name[i], clock_offset_ps[i])};
    $display("%s", line);
    line = "least edge separation in ps:";
    for (int i = 0; i < CLOCKS; i++)
      for (int j = i + 1; j < CLOCKS; j++) begin
        line = {line, $sformatf(" %s/%s %0d", clock_name[i], clock_name[j], least_ps[i][j])};
        if (least_ps[i][j] < 1)
          fail($sformatf("edges of %s and %s fall on the same picosecond", clock_name[i], clock_name[j]));
      end
    $display("%s", line);
    case (test_name)
      "workload": test_workload();
      "minpkt": test_minpkt();
      "backlog": test_backlog();
      // The locked limits allow twelve runs, so the AQM run also carries the sequence of ECO 2, ahead of its own.
      "aqm": begin
        watchdog_ns = 100000.0;
        ecn_off_sequence();
        test_aqm();
      end
      // The sign-off takes at most twelve runs, so its dwrr run takes +quanta and +write and carries the quanta and
      // quantum_write sequences ahead of its own. The generator then restarts, so the dwrr test draws what it draws
      // alone.
      "dwrr": begin
        if ($test$plusargs("quanta"))
          watchdog_ns = 70000.0;
        if ($test$plusargs("write"))
          watchdog_ns += 100000.0;
        if ($test$plusargs("quanta"))
          quanta_sequence();
        if ($test$plusargs("write"))
          quantum_write_sequence();
        if ($test$plusargs("quanta") || $test$plusargs("write"))
          random = new(seed);
        test_dwrr();
      end
      "credits": test_credits();
      "ahb": test_ahb();
      "pause": test_pause();
      "gating": test_gating();
      "framing": test_framing();
      "jumbo": test_jumbo();
      "resets": test_resets();
      "quanta_rate": test_quanta_rate();
      "quanta": test_quanta();
      "quantum_write": test_quantum_write();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase
  end

endmodule
