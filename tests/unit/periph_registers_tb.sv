// Unit test of the register path: AHB-Lite slave, bridge, both register sets, counters and gate enables.
module periph_registers_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import ibuf_pkg::*;

  localparam int PRIOS = 4;
  localparam int QUEUES = 8 * PRIOS;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hrst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #1.25 hclk = ~hclk;

  logic       rst_trunk;
  logic [2:0] rst_core;
  logic       core_active_hclk;
  logic       hrst_n_core;

  ibuf_reset_sync #(
    .REGIONS (3)
  ) u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_trunk  (rst_trunk),
    .rst_region (rst_core)
  );

  ibuf_sync u_core_active_hclk_sync (
    .clk (hclk),
    .d   (core_rst_n),
    .q   (core_active_hclk)
  );

  ibuf_sync u_hrst_sync (
    .clk (core_clk),
    .d   (hrst_n),
    .q   (hrst_n_core)
  );

  // GATES
  logic             enable_qm;
  logic             enable_deq;
  logic             enable_cnt;
  logic [BANKS-1:0] enable_bank;
  logic             clk_qm;
  logic             clk_deq;
  logic             clk_cnt;
  logic             clock_gate_off;
  logic             access_wake;
  logic             cnt_wake;

  ibuf_gate_ctrl u_gate_ctrl (
    .clk_core       (core_clk),
    .rst_trunk      (rst_trunk),
    .rst_bank       ('0),
    .rst_qm         (rst_core[0]),
    .rst_deq        (rst_core[1]),
    .rst_cnt        (rst_core[2]),
    .mac_active     (1'b1),
    .clock_gate_off (clock_gate_off),
    .bank_wake      ('0),
    .qm_wake        (1'b0),
    .fifo_wake      (1'b0),
    .deq_wake       (1'b0),
    .cnt_wake       (cnt_wake),
    .access_wake    (access_wake),
    .enable_bank    (enable_bank),
    .enable_qm      (enable_qm),
    .enable_deq     (enable_deq),
    .enable_cnt     (enable_cnt)
  );

  ibuf_clock_gate u_cg_qm (
    .clk         (core_clk),
    .enable      (enable_qm),
    .test_enable (1'b0),
    .clk_gated   (clk_qm)
  );

  ibuf_clock_gate u_cg_deq (
    .clk         (core_clk),
    .enable      (enable_deq),
    .test_enable (1'b0),
    .clk_gated   (clk_deq)
  );

  ibuf_clock_gate u_cg_cnt (
    .clk         (core_clk),
    .enable      (enable_cnt),
    .test_enable (1'b0),
    .clk_gated   (clk_cnt)
  );

  // AHB
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        request;
  logic        request_write;
  logic [11:2] request_address;
  logic [31:0] request_data;
  logic        answer;
  logic [31:0] answer_data;

  ibuf_ahb_slave #(
    .PRIOS (PRIOS)
  ) u_ahb_slave (
    .clk_h            (hclk),
    .hrst_n           (hrst_n),
    .core_active_hclk (core_active_hclk),
    .scan_en          (1'b0),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hreadyout),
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

  // CORE SIDE
  logic        access_valid;
  logic        access_write;
  logic [11:2] access_address;
  logic [31:0] access_data;
  logic [31:0] qm_read_data;
  logic [31:0] deq_read_data;
  logic [31:0] counter_read_data;
  logic [FREE_W-1:0]   free_cells = FREE_W'(1024);
  logic [CREDIT_W-1:0] credits = '0;

  ibuf_reg_bridge u_reg_bridge (
    .clk_h             (hclk),
    .hrst_n            (hrst_n),
    .core_active_hclk  (core_active_hclk),
    .scan_en           (1'b0),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .answer            (answer),
    .answer_data       (answer_data),
    .clk_core          (core_clk),
    .rst               (rst_core[2]),
    .hrst_n_core       (hrst_n_core),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_data       (access_data),
    .qm_read_data      (qm_read_data),
    .deq_read_data     (deq_read_data),
    .counter_read_data (counter_read_data),
    .free_cells        (free_cells),
    .credits           (credits),
    .access_wake       (access_wake)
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
  logic [FREE_W-1:0]                    reserve;

  ibuf_regs #(
    .PRIOS       (PRIOS),
    .QUANTUM_SET (1'b0)
  ) u_regs_qm (
    .clk            (clk_qm),
    .rst            (rst_core[0]),
    .scan_en        (1'b0),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .read_data      (qm_read_data),
    .clock_gate_off (clock_gate_off),
    .reserve        (reserve),
    .min_th         (min_th),
    .max_th         (max_th),
    .max_p          (max_p),
    .slope          (slope),
    .weight         (weight),
    .limit          (limit),
    .xoff           (xoff),
    .xon            (xon),
    .quantum        ()
  );

  ibuf_regs #(
    .PRIOS       (PRIOS),
    .QUANTUM_SET (1'b1)
  ) u_regs_deq (
    .clk            (clk_deq),
    .rst            (rst_core[1]),
    .scan_en        (1'b0),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .read_data      (deq_read_data),
    .clock_gate_off (),
    .reserve        (),
    .min_th         (),
    .max_th         (),
    .max_p          (),
    .slope          (),
    .weight         (),
    .limit          (),
    .xoff           (),
    .xon            (),
    .quantum        (quantum)
  );

  // COUNTER EVENTS
  // Events are drawn a cycle ahead, which is when the wake-up is raised, and applied for one cycle.
  logic               drop_valid = 1'b0;
  logic [QUEUE_W-1:0] drop_queue = '0;
  logic               mark_valid = 1'b0;
  logic [QUEUE_W-1:0] mark_queue = '0;
  logic               orphan_event = 1'b0;
  logic               truncate_event = 1'b0;
  logic               next_drop = 1'b0;
  logic [QUEUE_W-1:0] next_drop_queue = '0;
  logic               next_mark = 1'b0;
  logic [QUEUE_W-1:0] next_mark_queue = '0;
  logic               next_orphan = 1'b0;
  logic               next_truncate = 1'b0;
  int                 event_rate = 0;
  int                 queue3_drops = 0;
  int                 queue2_drops = 0;
  longint             events [2*QUEUES+2];
  longint             read_sum [2*QUEUES+2];

  ibuf_counters #(
    .PRIOS (PRIOS)
  ) u_counters (
    .clk_cnt        (clk_cnt),
    .rst            (rst_core[2]),
    .scan_en        (1'b0),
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

  assign cnt_wake = next_drop || next_mark || next_orphan || next_truncate;

  always @(posedge core_clk) begin
    drop_valid <= next_drop;
    drop_queue <= next_drop_queue;
    mark_valid <= next_mark;
    mark_queue <= next_mark_queue;
    orphan_event <= next_orphan;
    truncate_event <= next_truncate;
    if (next_drop) begin
      events[next_drop_queue]++;
    end
    if (next_mark) begin
      events[QUEUES+next_mark_queue]++;
    end
    if (next_orphan) begin
      events[2*QUEUES]++;
    end
    if (next_truncate) begin
      events[2*QUEUES+1]++;
    end
    #0.1;
    next_drop = event_rate > 0 && $urandom_range(0, 99) < event_rate;
    next_drop_queue = QUEUE_W'($urandom_range(0, 3));
    if (queue3_drops > 0) begin
      next_drop = 1'b1;
      next_drop_queue = QUEUE_W'(3);
      queue3_drops--;
    end else if (queue2_drops > 0) begin
      next_drop = 1'b1;
      next_drop_queue = QUEUE_W'(2);
      queue2_drops--;
    end
    next_mark = event_rate > 0 && $urandom_range(0, 99) < event_rate;
    next_mark_queue = QUEUE_W'($urandom_range(0, 3));
    next_orphan = event_rate > 0 && $urandom_range(0, 99) < event_rate;
    next_truncate = event_rate > 0 && $urandom_range(0, 99) < event_rate;
  end

  // AHB MASTER
  // One transfer at a time. The slave's own ready stands for the bus ready, as with a single slave.
  int errors = 0;
  int accesses = 0;
  int most_waits = 0;
  int fewest_waits = 1000;

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic error, output logic [31:0] read_data, input logic [2:0] size = 3'd2,
                          input logic [1:0] kind = 2'd2);
    int   waits;
    logic first_error;
    @(posedge hclk);
    while (!ahb_hreadyout) begin
      @(posedge hclk);
    end
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = kind;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwdata = data;
    waits = 0;
    first_error = 1'b0;
    while (!ahb_hreadyout) begin
      if (first_error && !ahb_hresp) begin
        $error("hresp fell inside an error response at %0t", $time);
        errors++;
      end
      first_error = ahb_hresp;
      @(posedge hclk);
      #0.1;
      waits++;
    end
    error = ahb_hresp;
    read_data = ahb_hrdata;
    if (kind[1] && !error) begin
      accesses++;
      most_waits = waits > most_waits ? waits : most_waits;
      fewest_waits = waits < fewest_waits ? waits : fewest_waits;
      if (waits < 4 || waits > 12) begin
        $error("access to %h took %0d wait cycles", address, waits);
        errors++;
      end
    end
    if (!kind[1] && (waits != 0 || error)) begin
      $error("idle transfer was not a zero-wait OKAY at %0t", $time);
      errors++;
    end
    if (error && !first_error) begin
      $error("error response to %h was not two cycles at %0t", address, $time);
      errors++;
    end
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic error_expected);
    logic        error;
    logic [31:0] read_data;
    transfer(1'b1, address, data, error, read_data);
    if (error !== error_expected) begin
      $error("write to %h answered %s", address, error ? "ERROR" : "OKAY");
      errors++;
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic error_expected);
    logic        error;
    logic [31:0] read_data;
    transfer(1'b0, address, '0, error, read_data);
    if (error !== error_expected) begin
      $error("read of %h answered %s", address, error ? "ERROR" : "OKAY");
      errors++;
    end else if (!error && read_data !== expected) begin
      $error("read of %h gave %h, expected %h", address, read_data, expected);
      errors++;
    end
  endtask

  task automatic read_counter(input int index);
    logic        error;
    logic [31:0] read_data;
    logic [11:0] address;
    address = index < QUEUES ? 12'h400 + 12'(4 * index) :
              index < 2 * QUEUES ? 12'h600 + 12'(4 * (index - QUEUES)) :
              12'h010 + 12'(4 * (index - 2 * QUEUES));
    transfer(1'b0, address, '0, error, read_data);
    if (error) begin
      $error("counter read of %h answered ERROR", address);
      errors++;
    end
    read_sum[index] += read_data;
  endtask

  // REGISTER MODEL
  logic [31:0] register_value [logic [11:0]];

  function automatic logic [31:0] field_mask(logic [11:0] address);
    if (address == 12'h000) begin
      return 32'h1;
    end else if (address == 12'h004) begin
      return 32'h7FF;
    end
    case (address[4:2])
      3'd0, 3'd1, 3'd4: return 32'h7FF;
      3'd2: return 32'hFFFF_FFFF;
      3'd3: return 32'hF;
      3'd5: return 32'h07FF_07FF;
      default: return 32'h3FF;
    endcase
  endfunction

  task automatic load_defaults();
    register_value.delete();
    register_value[12'h000] = 0;
    register_value[12'h004] = 512;
    for (int q = 0; q < QUEUES; q++) begin
      register_value[12'h800 + 12'(32 * q)] = 1024;
      register_value[12'h804 + 12'(32 * q)] = 1024;
      register_value[12'h808 + 12'(32 * q)] = 0;
      register_value[12'h80C + 12'(32 * q)] = 9;
      register_value[12'h810 + 12'(32 * q)] = 1024;
      register_value[12'h814 + 12'(32 * q)] = 32'h7FF;
      register_value[12'h818 + 12'(32 * q)] = 16;
    end
    for (int c = 0; c < 2 * QUEUES + 2; c++) begin
      events[c] = 0;
      read_sum[c] = 0;
    end
  endtask

  task automatic check_all_registers();
    foreach (register_value[address]) begin
      read_expect(address, register_value[address], 1'b0);
    end
  endtask

  // SEQUENCE
  initial begin
    logic [11:0] address;
    logic [31:0] data;
    logic        error;
    logic [31:0] read_data;

    load_defaults();
    #30ns;
    @(posedge hclk);
    #0.1;
    hrst_n = 1'b1;
    core_rst_n = 1'b1;
    #40ns;

    // DEFAULTS AND STATUS
    check_all_registers();
    read_expect(12'h008, 1024, 1'b0);
    read_expect(12'h00C, 0, 1'b0);
    free_cells = FREE_W'(777);
    credits = CREDIT_W'(513);
    read_expect(12'h008, 777, 1'b0);
    read_expect(12'h00C, 513, 1'b0);

    // WRITES AND READS
    for (int i = 0; i < 300; i++) begin
      int q;
      q = $urandom_range(0, QUEUES - 1);
      address = $urandom_range(0, 3) == 0 ? 12'(4 * $urandom_range(0, 1)) : 12'h800 + 12'(32 * q + 4 * $urandom_range(0, 6));
      data = $urandom;
      if (address == 12'h000) begin
        data[0] = 1'b0;
      end
      write_expect(address, data, 1'b0);
      register_value[address] = data & field_mask(address);
      if ($urandom_range(0, 1) == 0) begin
        read_expect(address, register_value[address], 1'b0);
      end
    end
    check_all_registers();
    if (min_th[5] !== register_value[12'h800 + 12'(32 * 5)][10:0] || quantum[7] !== register_value[12'h818 + 12'(32 * 7)][9:0]) begin
      $error("register outputs differ from the values read back");
      errors++;
    end

    // ERRORS
    // None of these may change a register or clear a counter.
    write_expect(12'h018, 32'hFFFF_FFFF, 1'b1);
    write_expect(12'h3FC, 32'hFFFF_FFFF, 1'b1);
    write_expect(12'h81C, 32'hFFFF_FFFF, 1'b1);
    write_expect(12'h800 + 12'(32 * QUEUES), 32'hFFFF_FFFF, 1'b1);
    write_expect(12'h008, 32'h1, 1'b1);
    write_expect(12'h00C, 32'h1, 1'b1);
    write_expect(12'h010, 32'h1, 1'b1);
    write_expect(12'h014, 32'h1, 1'b1);
    write_expect(12'h400, 32'h1, 1'b1);
    write_expect(12'h600 + 12'(4 * (QUEUES - 1)), 32'h1, 1'b1);
    read_expect(12'h400 + 12'(4 * QUEUES), 0, 1'b1);
    read_expect(12'h600 + 12'(4 * QUEUES), 0, 1'b1);
    read_expect(12'h500, 0, 1'b1);
    read_expect(12'hFFC, 0, 1'b1);
    transfer(1'b1, 12'h802, 32'hFFFF_FFFF, error, read_data);
    if (!error) begin
      $error("unaligned write was not an error");
      errors++;
    end
    transfer(1'b1, 12'h800, 32'hFFFF_FFFF, error, read_data, 3'd1);
    if (!error) begin
      $error("halfword write was not an error");
      errors++;
    end
    transfer(1'b0, 12'h800, 32'hFFFF_FFFF, error, read_data, 3'd3);
    if (!error) begin
      $error("doubleword read was not an error");
      errors++;
    end
    transfer(1'b1, 12'h800, 32'hFFFF_FFFF, error, read_data, 3'd2, 2'd0);
    transfer(1'b1, 12'h800, 32'hFFFF_FFFF, error, read_data, 3'd2, 2'd1);
    check_all_registers();

    // COUNTERS
    // Reads poll the counters while events arrive at a high rate, so reads and increments often meet in one cycle.
    event_rate = 60;
    for (int i = 0; i < 400; i++) begin
      read_counter($urandom_range(0, 1) == 0 ? $urandom_range(0, 3) :
                   $urandom_range(0, 1) == 0 ? QUEUES + $urandom_range(0, 3) : 2 * QUEUES + $urandom_range(0, 1));
    end
    event_rate = 0;
    #20ns;
    for (int c = 0; c < 2 * QUEUES + 2; c++) begin
      read_counter(c);
      if (read_sum[c] != events[c]) begin
        $error("counter %0d: reads add up to %0d, %0d events", c, read_sum[c], events[c]);
        errors++;
      end
    end
    if (events[0] < 50 || events[2 * QUEUES] < 50) begin
      $error("too few counter events: %0d drops, %0d orphans", events[0], events[2 * QUEUES]);
      errors++;
    end

    // CARRY AND SATURATION
    // Counts are deposited just below the carry into the upper half and two below the top, since no run can reach
    // them by events.
    @(negedge core_clk);
    u_counters.g_count[2].low_q = 16'hFFFF;
    u_counters.g_count[2].high_q = 16'h0000;
    u_counters.g_count[2].low_full_q = 1'b1;
    u_counters.g_count[2].high_full_q = 1'b0;
    u_counters.g_count[3].low_q = 16'hFFFE;
    u_counters.g_count[3].high_q = 16'hFFFF;
    u_counters.g_count[3].low_full_q = 1'b0;
    u_counters.g_count[3].high_full_q = 1'b1;
    queue3_drops = 3;
    queue2_drops = 2;
    #5ns;
    read_expect(12'h408, 32'h0001_0001, 1'b0);
    read_expect(12'h40C, 32'hFFFF_FFFF, 1'b0);
    read_expect(12'h40C, 32'h0, 1'b0);
    events[2] = 0;
    events[3] = 0;

    // GATING
    // Idle regions lose their clock, and CONTROL.clock_gate_off holds every gate open.
    #20ns;
    if (enable_qm || enable_deq || enable_cnt) begin
      $error("gates stay open while idle: qm %b deq %b cnt %b", enable_qm, enable_deq, enable_cnt);
      errors++;
    end
    write_expect(12'h000, 32'h1, 1'b0);
    #10ns;
    if (!enable_qm || !enable_deq || !enable_cnt || enable_bank != '1) begin
      $error("clock_gate_off did not open every gate");
      errors++;
    end
    write_expect(12'h000, 32'h0, 1'b0);

    // HCLK RESET
    // Registers keep their values, and the first address phase after the release is taken.
    write_expect(12'h804, 32'h123, 1'b0);
    register_value[12'h804] = 32'h123;
    @(posedge hclk);
    #0.1;
    hrst_n = 1'b0;
    repeat (4) @(posedge hclk);
    #0.1;
    hrst_n = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_haddr = 12'h808;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwdata = 32'hABCD_0123;
    while (!ahb_hreadyout) begin
      @(posedge hclk);
      #0.1;
    end
    if (ahb_hresp) begin
      $error("write in the first hclk cycle after hrst_n answered ERROR");
      errors++;
    end
    register_value[12'h808] = 32'hABCD_0123;
    read_expect(12'h808, 32'hABCD_0123, 1'b0);
    read_expect(12'h804, 32'h123, 1'b0);

    // CORE RESET
    // Accesses end with ERROR while the core is in reset, also one already waiting when the reset falls. From the
    // 6th hclk edge after the release they complete, and every register is back at its default.
    fork
      begin
        transfer(1'b0, 12'h804, '0, error, read_data);
        if (!error) begin
          $error("read waiting when core_rst_n fell answered OKAY");
          errors++;
        end
      end
      begin
        @(posedge hclk);
        @(posedge hclk);
        #0.3;
        core_rst_n = 1'b0;
      end
    join
    read_expect(12'h804, 0, 1'b1);
    write_expect(12'h804, 32'h5, 1'b1);
    #32ns;
    @(posedge hclk);
    #0.1;
    core_rst_n = 1'b1;
    repeat (5) @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_haddr = 12'h804;
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    while (!ahb_hreadyout) begin
      @(posedge hclk);
      #0.1;
    end
    if (ahb_hresp || ahb_hrdata !== 32'd1024) begin
      $error("read at the 6th hclk edge after core_rst_n gave %h with hresp %b", ahb_hrdata, ahb_hresp);
      errors++;
    end
    load_defaults();
    check_all_registers();

    $display("periph_registers_tb: %0d accesses, %0d to %0d wait cycles", accesses, fewest_waits, most_waits);
    if (errors == 0) begin
      $display("PASS periph_registers_tb");
    end else begin
      $display("FAIL periph_registers_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $error("watchdog expired");
    $finish;
  end

endmodule
