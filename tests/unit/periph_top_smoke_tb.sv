// Smoke test of the whole top: the first edges after reset, one packet in and out, and a few register accesses.
module periph_top_smoke_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PRIOS = 4;
  localparam int QUEUES = 8 * PRIOS;

  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mac_rst_n = 1'b0;
  logic hrst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #0.533 mac_clk = ~mac_clk;
  always #1.25 hclk = ~hclk;

  logic              rx_valid = 1'b0;
  logic [255:0]      rx_data = '0;
  logic [4:0]        rx_bytes = '0;
  logic              rx_sop = 1'b0;
  logic              rx_eop = 1'b0;
  logic [2:0]        rx_port = '0;
  logic [1:0]        rx_prio = '0;
  logic              rx_ect = 1'b0;
  logic [QUEUES-1:0] pause_req;
  logic              tx_valid;
  logic [255:0]      tx_data;
  logic [4:0]        tx_bytes;
  logic              tx_sop;
  logic              tx_eop;
  logic [2:0]        tx_port;
  logic [1:0]        tx_prio;
  logic              tx_ce;
  logic              tx_credit = 1'b0;
  logic              ahb_hsel = 1'b0;
  logic [11:0]       ahb_haddr = '0;
  logic [1:0]        ahb_htrans = '0;
  logic              ahb_hwrite = 1'b0;
  logic [2:0]        ahb_hsize = 3'd2;
  logic [31:0]       ahb_hwdata = '0;
  logic              ahb_hreadyout;
  logic              ahb_hresp;
  logic [31:0]       ahb_hrdata;
  logic [15:0]       scan_out;

  cirebon_ibuf #(
    .PRIOS (PRIOS)
  ) dut (
    .core_clk      (core_clk),
    .mac_clk       (mac_clk),
    .hclk          (hclk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .mac_rst_n     (mac_rst_n),
    .hrst_n        (hrst_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .rx_bytes      (rx_bytes),
    .rx_sop        (rx_sop),
    .rx_eop        (rx_eop),
    .rx_port       (rx_port),
    .rx_prio       (rx_prio),
    .rx_ect        (rx_ect),
    .pause_req     (pause_req),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .tx_bytes      (tx_bytes),
    .tx_sop        (tx_sop),
    .tx_eop        (tx_eop),
    .tx_port       (tx_port),
    .tx_prio       (tx_prio),
    .tx_ce         (tx_ce),
    .tx_credit     (tx_credit),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  int errors = 0;

  // AHB MASTER
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwdata = data;
    while (!ahb_hreadyout) begin
      @(posedge hclk);
      #0.1;
    end
    if (ahb_hresp) begin
      $error("access to %h answered ERROR", address);
      errors++;
    end
    read_data = ahb_hrdata;
  endtask

  // CONTROL OUTPUTS
  // No control output may be unknown once the resets have acted.
  logic settled = 1'b0;

  always @(negedge core_clk) begin
    if (settled && (^{tx_valid, pause_req, ahb_hreadyout, ahb_hresp, scan_out} === 1'bx)) begin
      $error("a control output is unknown at %0t", $time);
      errors++;
    end
  end

  // EGRESS
  logic [255:0] sent_data [3];
  int           received = 0;

  always @(posedge core_clk) begin
    if (settled && tx_valid) begin
      if (received >= 3) begin
        $error("more cells than sent");
        errors++;
      end else if (tx_data !== sent_data[received] || tx_sop !== (received == 0) || tx_eop !== (received == 2)
                   || tx_port !== 3'd2 || tx_prio !== 2'd1 || tx_ce !== 1'b0
                   || tx_bytes !== (received == 2 ? 5'd7 : 5'd31)) begin
        $error("cell %0d differs: sop %b eop %b port %0d prio %0d bytes %0d", received, tx_sop, tx_eop, tx_port,
               tx_prio, tx_bytes);
        errors++;
      end
      received++;
    end
  end

  initial begin
    logic [31:0] read_data;

    // RELEASE
    // All resets rise just after a core_clk edge. A credit is offered at edges 4 and 5, and only the one at edge 5
    // counts. Of two packets, the one whose first cell is sampled at the 15th mac_clk edge is dropped whole and the
    // one from the 16th is taken.
    #40ns;
    @(posedge core_clk);
    #0.05;
    core_rst_n = 1'b1;
    mac_rst_n = 1'b1;
    hrst_n = 1'b1;
    fork
      begin
        repeat (3) @(posedge core_clk);
        #0.1;
        tx_credit = 1'b1;
        repeat (2) @(posedge core_clk);
        #0.1;
        tx_credit = 1'b0;
      end
      begin
        repeat (14) @(posedge mac_clk);
        for (int c = 0; c < 4; c++) begin
          #0.1;
          rx_valid = 1'b1;
          rx_port = c[0] ? 3'd2 : 3'd5;
          rx_sop = c < 2;
          rx_eop = c == 2;
          rx_prio = c[0] ? 2'd1 : 2'd3;
          rx_bytes = 5'd31;
          rx_data = {8{$urandom}};
          if (c[0]) begin
            sent_data[c / 2] = rx_data;
          end
          @(posedge mac_clk);
        end
        #0.1;
        rx_valid = 1'b0;
      end
    join
    #30ns;
    settled = 1'b1;

    access(1'b0, 12'h008, '0, read_data);
    if (read_data !== 32'd1022) begin
      $error("FREE_CELLS reads %0d with two cells stored", read_data);
      errors++;
    end
    access(1'b1, 12'h818, 32'd40, read_data);
    access(1'b0, 12'h818, '0, read_data);
    if (read_data !== 32'd40) begin
      $error("QUANTUM[0] reads %0d after a write of 40", read_data);
      errors++;
    end

    access(1'b0, 12'h00C, '0, read_data);
    if (read_data !== 32'd1) begin
      $error("CREDITS reads %0d after credits at edges 4 and 5", read_data);
      errors++;
    end
    access(1'b0, 12'h010, '0, read_data);
    if (read_data !== 32'd0) begin
      $error("ORPHANS reads %0d, the dropped packet's last cell was counted", read_data);
      errors++;
    end

    // INGRESS
    // The taken packet gets its last cell now.
    @(posedge mac_clk);
    #0.1;
    sent_data[2] = {8{$urandom}};
    rx_valid = 1'b1;
    rx_data = sent_data[2];
    rx_sop = 1'b0;
    rx_eop = 1'b1;
    rx_port = 3'd2;
    rx_prio = 2'd1;
    rx_bytes = 5'd7;
    @(posedge mac_clk);
    #0.1;
    rx_valid = 1'b0;

    // The one credit held sends the first cell as soon as the packet is complete.
    #20ns;
    access(1'b0, 12'h008, '0, read_data);
    if (read_data !== 32'd1022 || received != 1) begin
      $error("FREE_CELLS reads %0d with %0d cells sent", read_data, received);
      errors++;
    end

    // CREDITS
    repeat (4) begin
      @(posedge core_clk);
      #0.1;
      tx_credit = 1'b1;
    end
    @(posedge core_clk);
    #0.1;
    tx_credit = 1'b0;
    #40ns;
    if (received != 3) begin
      $error("%0d of 3 cells left the block", received);
      errors++;
    end
    access(1'b0, 12'h00C, '0, read_data);
    if (read_data !== 32'd2) begin
      $error("CREDITS reads %0d, two left expected", read_data);
      errors++;
    end
    access(1'b0, 12'h008, '0, read_data);
    if (read_data !== 32'd1024) begin
      $error("FREE_CELLS reads %0d after the packet left", read_data);
      errors++;
    end

    // CORE RESET IN MID-PACKET
    // An eight-cell packet leaves on a credit every other cycle, and a core reset falls in the middle of it.
    // tx_valid must be low from the 3rd core_clk edge after the assertion.
    settled = 1'b0;
    for (int c = 0; c < 8; c++) begin
      @(posedge mac_clk);
      #0.1;
      rx_valid = 1'b1;
      rx_sop = c == 0;
      rx_eop = c == 7;
      rx_port = 3'd4;
      rx_prio = 2'd0;
      rx_bytes = 5'd31;
    end
    @(posedge mac_clk);
    #0.1;
    rx_valid = 1'b0;
    #20ns;
    fork
      begin
        repeat (10) begin
          @(posedge core_clk);
          #0.1;
          tx_credit = ~tx_credit;
        end
        tx_credit = 1'b0;
      end
      begin
        #($urandom_range(4000, 8000) * 1ps);
        core_rst_n = 1'b0;
        repeat (3) @(posedge core_clk);
        repeat (20) begin
          #0.1;
          if (tx_valid !== 1'b0) begin
            $error("tx_valid is %b in core reset at %0t", tx_valid, $time);
            errors++;
          end
          @(posedge core_clk);
        end
      end
    join

    if (errors == 0) begin
      $display("PASS periph_top_smoke_tb");
    end else begin
      $display("FAIL periph_top_smoke_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20us;
    $error("watchdog expired");
    $finish;
  end

endmodule
