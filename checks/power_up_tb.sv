// Power-up bench that starts the block from unknowns, resets it with idle ports and checks its outputs for X and Z.
module power_up_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PRIOS = 3;
  localparam int QUEUES = 8 * PRIOS;
  localparam int PW = (PRIOS <= 2) ? 1 : (PRIOS <= 4) ? 2 : 3;

  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime MAC_PERIOD = 1.066667;
  localparam realtime HCLK_PERIOD = 2.5;
  localparam realtime CORE_RESET_LOW = 32.0;
  localparam realtime MAC_RESET_LOW = 32.0;
  localparam int HRESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int ANSWER_LIMIT = 40;

  // Control outputs must be known from these rising edges of their own clock on, counted from power-up, where the
  // resets are asserted. The first two are the fall times of tx_valid and pause_req that the interface
  // specification gives under Resets.
  localparam int CORE_KNOWN_EDGE = 3;
  localparam int MAC_KNOWN_EDGE = 3;
  localparam int HCLK_KNOWN_EDGE = 1;

  // Each of the seven regional gates must pass this many known edges while core_rst_n is low, enough for the reset
  // tree's two stages and the region's own registers.
  localparam int GATES = 7;
  localparam int RESET_EDGES = 4;
  localparam int MACRO_GATES = 9;

  // Every register gate at three priorities must see a known enable from the release of core_rst_n on.
  localparam int REGISTER_GATES = 496;

  // CLOCKS
  // The three clocks start at unrelated phases, as they would from their own sources.
  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    #0.31;
    forever #(CORE_PERIOD / 2) core_clk = !core_clk;
  end

  initial begin
    #0.77;
    forever #(MAC_PERIOD / 2) mac_clk = !mac_clk;
  end

  initial begin
    #1.13;
    forever #(HCLK_PERIOD / 2) hclk = !hclk;
  end

  // DUT
  // Idle inputs carry no valid bit, so their payload is left unknown.
  logic              core_rst_n;
  logic              mac_rst_n;
  logic              hrst_n;
  logic              ahb_hsel = 1'b0;
  logic [11:0]       ahb_haddr = 'x;
  logic [1:0]        ahb_htrans = 2'b00;
  logic              ahb_hwrite = 1'bx;
  logic [2:0]        ahb_hsize = 'x;
  logic [31:0]       ahb_hwdata = 'x;
  wire  [15:0]       scan_out;
  wire  [QUEUES-1:0] pause_req;
  wire               tx_valid;
  wire  [255:0]      tx_data;
  wire  [4:0]        tx_bytes;
  wire               tx_sop;
  wire               tx_eop;
  wire  [2:0]        tx_port;
  wire  [PW-1:0]     tx_prio;
  wire               tx_ce;
  wire               ahb_hreadyout;
  wire               ahb_hresp;
  wire  [31:0]       ahb_hrdata;

  cirebon_ibuf dut (
    .core_clk      (core_clk),
    .mac_clk       (mac_clk),
    .hclk          (hclk),
    .scan_clk      (1'b0),
    .core_rst_n    (core_rst_n),
    .mac_rst_n     (mac_rst_n),
    .hrst_n        (hrst_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .rx_valid      (1'b0),
    .rx_data       ({256{1'bx}}),
    .rx_bytes      (5'bx),
    .rx_sop        (1'bx),
    .rx_eop        (1'bx),
    .rx_port       (3'bx),
    .rx_prio       ({PW{1'bx}}),
    .rx_ect        (1'bx),
    .pause_req     (pause_req),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .tx_bytes      (tx_bytes),
    .tx_sop        (tx_sop),
    .tx_eop        (tx_eop),
    .tx_port       (tx_port),
    .tx_prio       (tx_prio),
    .tx_ce         (tx_ce),
    .tx_credit     (1'b0),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'bx),
    .ahb_hprot     (4'bx),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // OUTPUT MONITORS
  // Each output is sampled at the falling edge of its clock. scan_out is tied to 0 until the chains are stitched,
  // and then shows the last flop of each chain, which may hold data.
  bit stitched = $test$plusargs("stitched");
  int errors = 0;
  int gates = 0;
  int macro_gates = 0;
  int register_gates = 0;
  int core_edges = 0;
  int mac_edges = 0;
  int hclk_edges = 0;
  int core_unknown = 0;
  int mac_unknown = 0;
  int hclk_unknown = 0;
  realtime last_unknown_core = 0.0;
  realtime last_unknown_mac = 0.0;
  realtime last_unknown_hclk = 0.0;

  function automatic void miss(string text);
    if (errors < 10) begin
      $display("miss at %t: %s", $realtime, text);
    end
    errors++;
  endfunction

  always @(posedge core_clk) core_edges++;
  always @(posedge mac_clk) mac_edges++;
  always @(posedge hclk) hclk_edges++;

  function automatic string unknown_core_outputs();
    string names;
    names = "";
    if ($isunknown(tx_valid)) names = {names, " tx_valid"};
    if ($isunknown(tx_sop)) names = {names, " tx_sop"};
    if ($isunknown(tx_eop)) names = {names, " tx_eop"};
    if ($isunknown(tx_ce)) names = {names, " tx_ce"};
    if ($isunknown(tx_bytes)) names = {names, " tx_bytes"};
    if ($isunknown(tx_port)) names = {names, " tx_port"};
    if ($isunknown(tx_prio)) names = {names, " tx_prio"};
    if (!stitched && $isunknown(scan_out)) names = {names, " scan_out"};
    return names;
  endfunction

  always @(negedge core_clk) begin
    string unknown;
    unknown = unknown_core_outputs();
    if (unknown != "") begin
      core_unknown++;
      last_unknown_core = $realtime;
    end
    if (core_edges >= CORE_KNOWN_EDGE) begin
      if (unknown != "") begin
        miss($sformatf("core_clk edge %0d: unknown%s", core_edges, unknown));
      end else if (tx_valid || !stitched && scan_out != '0) begin
        miss($sformatf("core_clk edge %0d: tx_valid %b, scan_out %h on an idle block", core_edges, tx_valid,
                       scan_out));
      end
    end
    if (tx_valid === 1'b1 && $isunknown(tx_data)) begin
      miss($sformatf("core_clk edge %0d: tx_data unknown with tx_valid high", core_edges));
    end
  end

  always @(negedge mac_clk) begin
    if ($isunknown(pause_req)) begin
      mac_unknown++;
      last_unknown_mac = $realtime;
    end
    if (mac_edges >= MAC_KNOWN_EDGE && pause_req !== '0) begin
      miss($sformatf("mac_clk edge %0d: pause_req %b on empty queues", mac_edges, pause_req));
    end
  end

  bit reading = 1'b0;

  always @(negedge hclk) begin
    if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
      hclk_unknown++;
      last_unknown_hclk = $realtime;
    end
    if (hclk_edges >= HCLK_KNOWN_EDGE) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        miss($sformatf("hclk edge %0d: unknown ahb_hreadyout %b or ahb_hresp %b", hclk_edges, ahb_hreadyout,
                       ahb_hresp));
      end else if (!reading && (!ahb_hreadyout || ahb_hresp)) begin
        miss($sformatf("hclk edge %0d: ahb_hreadyout %b, ahb_hresp %b on an idle bus", hclk_edges, ahb_hreadyout,
                       ahb_hresp));
      end
    end
  end

  // RESETS
  // Every reset is asserted from power-up and held for its minimum length. hrst_n is released just after an hclk
  // edge, as the AHB HRESETn is.
  initial begin
    core_rst_n = 1'b0;
    #(CORE_RESET_LOW);
    core_rst_n = 1'b1;
  end

  initial begin
    mac_rst_n = 1'b0;
    #(MAC_RESET_LOW);
    mac_rst_n = 1'b1;
  end

  initial begin
    hrst_n = 1'b0;
    repeat (HRESET_CYCLES) @(posedge hclk);
    #0.1;
    hrst_n = 1'b1;
  end

  // AHB READS
  // One single read with an idle bus around it. The data phase ends at the first hclk edge that sees hreadyout high.
  task automatic ahb_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    int waits;
    @(posedge hclk);
    #0.1;
    reading = 1'b1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_haddr = 'x;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < ANSWER_LIMIT) begin
      @(posedge hclk);
      #0.1;
      waits++;
    end
    if (ahb_hreadyout !== 1'b1) begin
      miss($sformatf("read of %s at 0x%03h: no answer after %0d hclk cycles", name, address, waits));
    end else if (ahb_hresp !== 1'b0) begin
      miss($sformatf("read of %s at 0x%03h: response %b", name, address, ahb_hresp));
    end else if (ahb_hrdata !== expected) begin
      miss($sformatf("read of %s at 0x%03h: 0x%h, expected 0x%h", name, address, ahb_hrdata, expected));
    end else begin
      $display("read %s at 0x%03h = 0x%h after %0d wait cycles", name, address, ahb_hrdata, waits);
    end
    @(posedge hclk);
    #0.1;
    reading = 1'b0;
  endtask

  // SEQUENCE
  // After the resets, the block idles, and then one register of every clock-gated region is read: the free counts
  // of all four banks add up in FREE_CELLS, the credit counter, the queue manager's and the dequeue's registers and
  // the counters.
  int unsigned released_at;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    if ($bits(dut.pause_req) != QUEUES) begin
      $fatal(1, "bench built for %0d queues, the design has %0d", QUEUES, $bits(dut.pause_req));
    end
    wait (core_rst_n && mac_rst_n && hrst_n);
    released_at = core_edges;
    wait (core_edges == released_at + IDLE_CYCLES);
    ahb_read(12'h008, 32'd1024, "FREE_CELLS");
    ahb_read(12'h00C, 32'd0, "CREDITS");
    ahb_read(12'h000, 32'd0, "CONTROL");
    ahb_read(12'h004, 32'd512, "RESERVE");
    ahb_read(12'h010, 32'd0, "ORPHANS");
    ahb_read(12'h014, 32'd0, "TRUNCATED");
    ahb_read(12'h400, 32'd0, "DROP[0]");
    ahb_read(12'h400 + 4 * (QUEUES - 1), 32'd0, "DROP[last]");
    ahb_read(12'h600, 32'd0, "MARK[0]");
    ahb_read(12'h800, 32'd1024, "MIN_TH[0]");
    ahb_read(12'h80C, 32'd9, "WEIGHT[0]");
    ahb_read(12'h814 + 32 * (QUEUES - 1), 32'h0000_07FF, "PAUSE[last]");
    ahb_read(12'h818, 32'd16, "QUANTUM[0]");
    repeat (50) @(posedge core_clk);
    report();
    $finish;
  end

  initial begin
    #20us;
    miss("time-out");
    report();
    $finish;
  end

  // VERDICT
  task automatic report();
    $display("unknown samples: %0d at core_clk, last at %t; %0d at mac_clk, last at %t; %0d at hclk, last at %t",
             core_unknown, last_unknown_core, mac_unknown, last_unknown_mac, hclk_unknown, last_unknown_hclk);
    if (gates != GATES) begin
      miss($sformatf("%0d regional clock gates found, expected %0d", gates, GATES));
    end
    if (macro_gates != MACRO_GATES) begin
      miss($sformatf("%0d macro clock gates found, expected %0d", macro_gates, MACRO_GATES));
    end
    if (register_gates != REGISTER_GATES) begin
      miss($sformatf("%0d register clock gates found, expected %0d", register_gates, REGISTER_GATES));
    end
    if (errors == 0) begin
      $display("PASS power_up: outputs known from core_clk edge %0d, mac_clk edge %0d and hclk edge %0d, %0d gates open, %0d macro gates and %0d register gates known",
               CORE_KNOWN_EDGE, MAC_KNOWN_EDGE, HCLK_KNOWN_EDGE, gates, macro_gates, register_gates);
    end else begin
      $display("FAIL power_up: misses %0d", errors);
      $error("power-up check failed");
    end
  endtask

endmodule
