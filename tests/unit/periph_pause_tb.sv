// Unit test of the pause requests: hysteresis, latency to mac_clk, and resets.
module periph_pause_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import ibuf_pkg::*;

  localparam int PRIOS = 2;
  localparam int QUEUES = 8 * PRIOS;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mac_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #0.533 mac_clk = ~mac_clk;

  logic core_trunk;
  logic rst_qm;
  logic rst_mac_trunk;
  logic rst_mac;
  logic core_active_mac;

  ibuf_reset_sync #(
    .REGIONS (1)
  ) u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_trunk  (core_trunk),
    .rst_region (rst_qm)
  );

  ibuf_reset_sync #(
    .REGIONS (1)
  ) u_mac_reset_sync (
    .clk        (mac_clk),
    .rst_n      (mac_rst_n),
    .rst_trunk  (rst_mac_trunk),
    .rst_region (rst_mac)
  );

  ibuf_sync u_core_active_sync (
    .clk (mac_clk),
    .d   (core_rst_n),
    .q   (core_active_mac)
  );

  // DESIGN
  logic [QUEUES-1:0][LENGTH_W-1:0]    queue_length = '0;
  logic [QUEUES-1:0][THRESHOLD_W-1:0] xoff;
  logic [QUEUES-1:0][THRESHOLD_W-1:0] xon;
  logic [QUEUES-1:0]                  pause_req;

  ibuf_pause #(
    .PRIOS (PRIOS)
  ) dut (
    .clk_core        (core_clk),
    .rst             (rst_qm),
    .queue_length    (queue_length),
    .xoff            (xoff),
    .xon             (xon),
    .clk_mac         (mac_clk),
    .rst_mac_trunk   (rst_mac_trunk),
    .rst_mac         (rst_mac),
    .core_active_mac (core_active_mac),
    .pause_req       (pause_req)
  );

  // MODEL
  // The request follows the length within 6 core_clk cycles plus 3 mac_clk cycles, and is 0 from 3 mac_clk cycles
  // after a core reset is asserted, or 2 after a mac reset, until both domains are out of reset.
  localparam realtime LATENCY = 6 * 1.0ns + 3 * 1.066ns;

  logic [QUEUES-1:0] expected = '0;
  realtime           changed [QUEUES];
  realtime           skip_until = 40ns;
  logic              hold_zero = 1'b0;
  logic              traffic_on = 1'b0;
  int                errors = 0;
  int                rises = 0;

  task automatic update_model();
    for (int q = 0; q < QUEUES; q++) begin
      logic next;
      next = queue_length[q] >= xoff[q] || expected[q] && queue_length[q] >= xon[q];
      if (next != expected[q]) begin
        expected[q] = next;
        changed[q] = $realtime;
        rises += int'(next);
      end
    end
  endtask

  always @(posedge core_clk) begin
    #0.1;
    if (traffic_on) begin
      if ($urandom_range(0, 2) == 0) begin
        int q;
        q = $urandom_range(0, QUEUES - 1);
        queue_length[q] = LENGTH_W'($urandom_range(0, 40));
      end
      if ($urandom_range(0, 199) == 0) begin
        int q;
        q = $urandom_range(0, QUEUES - 1);
        xoff[q] = THRESHOLD_W'($urandom_range(10, 30));
        xon[q] = THRESHOLD_W'($urandom_range(0, 30));
      end
      update_model();
    end
  end

  always @(negedge mac_clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (pause_req[q] === 1'bx) begin
        if ($realtime > 20ns) begin
          $error("pause_req[%0d] unknown at %0t", q, $time);
          errors++;
        end
      end else if (hold_zero) begin
        if (pause_req[q]) begin
          $error("pause_req[%0d] high in reset at %0t", q, $time);
          errors++;
        end
      end else if ($realtime >= skip_until && pause_req[q] != expected[q] && $realtime - changed[q] > LATENCY) begin
        $error("pause_req[%0d] is %b at %0t, expected %b since %0t", q, pause_req[q], $time, expected[q], changed[q]);
        errors++;
      end
    end
  end

  // SEQUENCE
  task automatic reset_pulse(bit core, bit mac);
    #($urandom_range(0, 999) * 1ps);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (mac) begin
      mac_rst_n = 1'b0;
    end
    skip_until = 1s;
    #((core ? 3 : 2) * 1.066ns + 0.1ns);
    hold_zero = 1'b1;
    if (core) begin
      traffic_on = 1'b0;
      queue_length = '0;
      expected = '0;
    end
    #32ns;
    if (core) begin
      core_rst_n = 1'b1;
    end
    if (mac) begin
      mac_rst_n = 1'b1;
    end
    hold_zero = 1'b0;
    // The domains are out of reset at their fifth edge, and the request may lag that by its latency.
    skip_until = $realtime + 5 * 1.066ns + LATENCY;
    #10ns;
    traffic_on = 1'b1;
  endtask

  initial begin
    for (int q = 0; q < QUEUES; q++) begin
      xoff[q] = THRESHOLD_W'($urandom_range(10, 30));
      xon[q] = THRESHOLD_W'($urandom_range(0, 30));
      changed[q] = 0;
    end
    #30ns;
    core_rst_n = 1'b1;
    mac_rst_n = 1'b1;
    #10ns;
    traffic_on = 1'b1;
    #2000ns;
    reset_pulse(1'b1, 1'b0);
    #1000ns;
    reset_pulse(1'b0, 1'b1);
    #1000ns;
    reset_pulse(1'b1, 1'b1);
    #1000ns;
    if (rises < 50) begin
      $error("only %0d rising requests were modelled", rises);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS periph_pause_tb");
    end else begin
      $display("FAIL periph_pause_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
