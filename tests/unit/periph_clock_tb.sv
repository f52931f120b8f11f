// Unit test of the regional clock gate behind a full-latency enable flop, and of the clock root mux.
module periph_clock_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic wake = 1'b0;
  logic clk_root;
  logic clk_gated;
  logic enable_q;
  int   gated_edges = 0;
  int   root_edges = 0;
  int   expected_edges = 0;
  int   errors = 0;
  logic checking = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #5 scan_clk = ~scan_clk;

  ibuf_clock_mux u_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_root)
  );

  always_ff @(posedge clk_root) begin
    enable_q <= wake;
  end

  ibuf_clock_gate u_gate (
    .clk         (clk_root),
    .enable      (enable_q),
    .test_enable (scan_en),
    .clk_gated   (clk_gated)
  );

  always_ff @(posedge clk_gated) begin
    gated_edges <= gated_edges + 1;
  end

  always_ff @(posedge clk_root) begin
    root_edges <= root_edges + 1;
  end

  // REFERENCE
  // An edge passes when the enable flop held 1 before it, or when the test enable is high.
  logic pass_next;

  always @(negedge clk_root) begin
    pass_next = enable_q || scan_en;
  end

  always @(posedge clk_root) begin
    if (pass_next) begin
      expected_edges++;
    end
  end

  always @(negedge clk_root) begin
    if (checking && gated_edges != expected_edges) begin
      $error("gated edges %0d, expected %0d at %0t", gated_edges, expected_edges, $time);
      errors++;
    end
  end

  initial begin
    // FUNCTIONAL
    // The enable flop starts unknown, so counting starts once it has taken a value.
    repeat (3) @(posedge clk_root);
    @(negedge clk_root);
    expected_edges = gated_edges;
    checking = 1'b1;
    for (int i = 0; i < 400; i++) begin
      @(posedge clk_root);
      #0.1;
      wake = ($urandom_range(0, 2) == 0);
    end

    // SCAN SHIFT
    // The mux is switched while both clocks are low, as the tester does between modes.
    wake = 1'b0;
    checking = 1'b0;
    @(negedge scan_clk);
    #0.1;
    @(negedge core_clk);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    @(negedge clk_root);
    expected_edges = gated_edges;
    checking = 1'b1;
    begin
      int start;
      start = root_edges;
      #100;
      if (root_edges - start < 9 || root_edges - start > 11) begin
        $error("scan mode gave %0d root edges in 100 ns, expected 10", root_edges - start);
        errors++;
      end
    end

    if (expected_edges < 100) begin
      $error("only %0d gated edges were checked", expected_edges);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS periph_clock_tb");
    end else begin
      $display("FAIL periph_clock_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
