// Scan shift bench that flushes a known stream through every chain of the stitched netlist.
module scan_shift_tb;

  import scan_chains_pkg::*;

  localparam time SCAN_PERIOD = 10ns;
  localparam int WALK = 32;
  localparam int RANDOM = 256;
  localparam int STREAM = 2 * WALK + RANDOM;

  // DUT PORTS
  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  cirebon_ibuf dut (
    .core_clk      (1'b0),
    .mac_clk       (1'b0),
    .hclk          (1'b0),
    .scan_clk      (scan_clk),
    .core_rst_n    (1'b1),
    .mac_rst_n     (1'b1),
    .hrst_n        (1'b1),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rx_valid      (1'b0),
    .rx_sop        (1'b0),
    .rx_eop        (1'b0),
    .rx_ect        (1'b0),
    .rx_data       ('0),
    .rx_bytes      ('0),
    .rx_port       ('0),
    .rx_prio       ('0),
    .pause_req     (),
    .tx_valid      (),
    .tx_sop        (),
    .tx_eop        (),
    .tx_ce         (),
    .tx_data       (),
    .tx_bytes      (),
    .tx_port       (),
    .tx_prio       (),
    .tx_credit     (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hready    (1'b1),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    ()
  );

  always #(SCAN_PERIOD / 2) scan_clk = !scan_clk;

  // STREAMS
  // Each chain gets a walking one, a walking zero at a position of its own, and a random tail from its own seed,
  // so a short, long, crossed, stuck or inverting chain shows at scan_out.
  bit stream [CHAINS][];
  int longest;

  task automatic make_streams();
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int unsigned state;
      stream[c] = new[LENGTH[c] + STREAM];
      state = 32'h9E37_79B9 * (c + 1);
      for (int n = 0; n < stream[c].size(); n++) begin
        if (n < WALK) begin
          stream[c][n] = (n == c);
        end else if (n < 2 * WALK) begin
          stream[c][n] = (n != WALK + c);
        end else begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          stream[c][n] = state[31];
        end
      end
      longest = (LENGTH[c] > longest) ? LENGTH[c] : longest;
    end
  endtask

  // SHIFT AND COMPARE
  // At each falling edge after k rising edges, scan_out[c] shows stream bit k - LENGTH[c], inverted when the chain
  // inverts, and it is unknown before the first LENGTH[c] edges because every flop starts unknown.
  int errors [CHAINS];
  int early [CHAINS];
  int compared [CHAINS];
  int shifts;

  initial begin
    make_streams();
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = stream[c][0];
    end
    shifts = 0;
    repeat (longest + STREAM) begin
      @(posedge scan_clk);
      shifts++;
      @(negedge scan_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (shifts < LENGTH[c]) begin
          if (!$isunknown(scan_out[c])) begin
            early[c]++;
          end
        end else if (shifts - LENGTH[c] < STREAM) begin
          compared[c]++;
          if (scan_out[c] !== (stream[c][shifts - LENGTH[c]] ^ INVERTED[c])) begin
            if (errors[c] < 3) begin
              $display("chain %0d: shift %0d gave %b, expected %b", c, shifts, scan_out[c],
                       stream[c][shifts - LENGTH[c]] ^ INVERTED[c]);
            end
            errors[c]++;
          end
        end
        if (shifts < stream[c].size()) begin
          scan_in[c] = stream[c][shifts];
        end
      end
    end
    report();
    $finish;
  end

  // VERDICT
  task automatic report();
    int failed;
    int flops;
    failed = 0;
    flops = 0;
    for (int c = 0; c < CHAINS; c++) begin
      flops += LENGTH[c];
      $display("chain %2d  length %4d  inverted %0d  compared %4d  mismatches %4d  known early %4d", c, LENGTH[c],
               INVERTED[c], compared[c], errors[c], early[c]);
      if (errors[c] != 0 || early[c] != 0 || compared[c] != STREAM || LENGTH[c] == 0) begin
        failed++;
      end
    end
    if (failed == 0 && CHAINS == 16) begin
      $display("PASS scan_shift %0d chains, %0d flops, %0d shifts", CHAINS, flops, shifts);
    end else begin
      $display("FAIL scan_shift %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
  endtask

endmodule
