// Unit test of the reset synchroniser, its tree and the level synchroniser.
module periph_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       level = 1'b0;
  logic       trunk;
  logic [2:0] region;
  logic       level_sync;
  int         errors = 0;

  always #0.5 clk = ~clk;

  ibuf_reset_sync #(
    .REGIONS (3)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_trunk  (trunk),
    .rst_region (region)
  );

  ibuf_sync u_level_sync (
    .clk (clk),
    .d   (level),
    .q   (level_sync)
  );

  // FIRST FUNCTIONAL CAPTURE
  // A flop behind the tree counts the edges at which it is out of reset.
  int functional_edges;

  always_ff @(posedge clk) begin
    if (region[1]) begin
      functional_edges <= 0;
    end else begin
      functional_edges <= functional_edges + 1;
    end
  end

  task automatic expect_bit(string what, logic seen, logic wanted);
    if (seen !== wanted) begin
      $error("%s is %b, expected %b at %0t", what, seen, wanted, $time);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #0.1;
    expect_bit("trunk in reset", trunk, 1'b1);
    expect_bit("region in reset", region[0], 1'b1);

    // RELEASE
    // The port rises just after edge 0, so edge 1 is the first to see it.
    rst_n = 1'b1;
    for (int e = 1; e <= 8; e++) begin
      @(posedge clk);
      #0.1;
      expect_bit($sformatf("trunk after edge %0d", e), trunk, e < 3);
      expect_bit($sformatf("region after edge %0d", e), region[2], e < 4);
      if (e >= 5 && functional_edges != e - 4) begin
        $error("first functional capture is not edge 5: %0d edges after edge %0d", functional_edges, e);
        errors++;
      end
    end

    // ASSERTION
    // Assertion is asynchronous, so the tree follows at the next two edges whatever the phase.
    #0.3;
    rst_n = 1'b0;
    #0.05;
    expect_bit("trunk just after assertion", trunk, 1'b0);
    @(posedge clk);
    #0.1;
    expect_bit("trunk one edge after assertion", trunk, 1'b1);
    expect_bit("region one edge after assertion", region[0], 1'b0);
    @(posedge clk);
    #0.1;
    expect_bit("region two edges after assertion", region[0], 1'b1);

    // LEVEL SYNCHRONISER
    level = 1'b1;
    @(posedge clk);
    #0.1;
    expect_bit("level after one edge", level_sync, 1'b0);
    @(posedge clk);
    #0.1;
    expect_bit("level after two edges", level_sync, 1'b1);

    if (errors == 0) begin
      $display("PASS periph_reset_tb");
    end else begin
      $display("FAIL periph_reset_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
