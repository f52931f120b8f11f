// One bank's free map drained row by row, then under random allocation and release.
module qm_free_map_tb;
  timeunit 1ps;
  timeprecision 1ps;
  import ibuf_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #500 clk = !clk;

  logic                   allocate;
  logic                   release_valid;
  logic [ROW_W-1:0]       release_row;
  logic                   prefetch_valid;
  logic [ROW_W-1:0]       prefetch_row;
  logic [BANK_FREE_W-1:0] free_count;
  logic                   refill_wake;

  ibuf_free_map u_free_map (.clk_bank(clk), .*);

  bit   held [ROWS];
  int   held_rows [$];
  int   failures = 0;
  int   both_in_one_cycle = 0;
  bit   was_starved = 1'b0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 10) begin
      $display("%0t ERROR %s", $time, message);
    end
  endfunction

  // CHECKS
  // A row is handed out only while free and taken back only while held, and the count follows both.
  always @(posedge clk) begin
    if (!rst) begin
      if (allocate && !prefetch_valid) begin
        fail("allocation without a prefetched row");
      end
      if (release_valid) begin
        if (!held[release_row]) begin
          fail($sformatf("row %0d released while free", release_row));
        end
        held[release_row] = 1'b0;
      end
      if (allocate && prefetch_valid) begin
        if (held[prefetch_row]) begin
          fail($sformatf("row %0d allocated twice", prefetch_row));
        end
        held[prefetch_row] = 1'b1;
        held_rows.push_back(prefetch_row);
        if (release_valid) begin
          both_in_one_cycle++;
        end
      end
    end
  end

  always @(negedge clk) begin
    int holding;
    if (!rst) begin
      holding = 0;
      for (int r = 0; r < ROWS; r++) begin
        holding += held[r];
      end
      if (free_count != BANK_FREE_W'(ROWS - holding)) begin
        fail($sformatf("count %0d with %0d rows held", free_count, holding));
      end
      if (prefetch_valid && held[prefetch_row]) begin
        fail("prefetched row is held");
      end
      if (!prefetch_valid && free_count != '0 && !refill_wake) begin
        fail("empty prefetch register with free rows and no wake-up");
      end
      // The bench clock never stops, so an empty prefetch register must refill on the next edge.
      if (!prefetch_valid && free_count != '0 && was_starved) begin
        fail($sformatf("prefetch register empty for two cycles with %0d rows free", free_count));
      end
      was_starved = !prefetch_valid && free_count != '0;
    end
  end

  // STIMULUS
  // Release picks a random held row. The fill level wanders between the bias bounds.
  task automatic run(int cycles, int allocate_percent, int release_percent);
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      allocate = prefetch_valid && ($urandom_range(99) < allocate_percent);
      release_valid = 1'b0;
      if (held_rows.size() != 0 && $urandom_range(99) < release_percent) begin
        automatic int pick = $urandom_range(held_rows.size() - 1);
        release_valid = 1'b1;
        release_row = ROW_W'(held_rows[pick]);
        held_rows.delete(pick);
      end
    end
    @(negedge clk);
    allocate = 1'b0;
    release_valid = 1'b0;
  endtask

  // A stuck node of the find-first tree hides its rows, so the map stops short of empty.
  task automatic drain();
    repeat (ROWS + 4) begin
      @(negedge clk);
      allocate = prefetch_valid;
      release_valid = 1'b0;
    end
    @(negedge clk);
    allocate = 1'b0;
    if (free_count != '0 || prefetch_valid || held_rows.size() != ROWS) begin
      fail($sformatf("drain stopped with %0d rows free and %0d handed out", free_count, held_rows.size()));
    end
  endtask

  task automatic release_all(bit descending);
    if (descending) begin
      held_rows.rsort();
    end else begin
      held_rows.shuffle();
    end
    while (held_rows.size() != 0) begin
      @(negedge clk);
      release_valid = 1'b1;
      release_row = ROW_W'(held_rows.pop_front());
    end
    @(negedge clk);
    release_valid = 1'b0;
  endtask

  int unsigned seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    allocate = 1'b0;
    release_valid = 1'b0;
    release_row = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    drain();
    release_all(1'b0);
    drain();
    release_all(1'b1);
    run(2000, 90, 10);
    run(4000, 50, 50);
    run(2000, 95, 60);
    run(2000, 10, 90);
    run(4000, 70, 40);
    run(3000, 0, 100);
    repeat (3) @(negedge clk);
    if (free_count != BANK_FREE_W'(ROWS) || held_rows.size() != 0) begin
      fail($sformatf("%0d free rows after releasing all", free_count));
    end
    if (both_in_one_cycle == 0) begin
      fail("no allocation and release in one cycle");
    end
    $display("qm_free_map_tb seed %0d: %0d allocations with a release in the same cycle, %0d failures", seed,
             both_in_one_cycle, failures);
    if (failures != 0) begin
      $error("FAIL qm_free_map_tb");
    end else begin
      $display("PASS qm_free_map_tb");
    end
    $finish;
  end

endmodule
