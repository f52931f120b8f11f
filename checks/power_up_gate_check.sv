// Count of the clean edges that one regional clock gate passes while core_rst_n is asserted.
module power_up_gate_check (
  input logic gclk
);

  // An edge from or to X is not counted. The four-state simulator takes it as a rising edge, which lets a gate with an
  // unknown enable pass the reset that a closed gate would block.
  logic previous = 1'bx;
  int   clean_edges = 0;

  always @(gclk) begin
    if (previous === 1'b0 && gclk === 1'b1 && power_up_tb.core_rst_n === 1'b0) begin
      clean_edges++;
    end
    previous = gclk;
  end

  initial begin
    power_up_tb.gates++;
    @(posedge power_up_tb.core_rst_n);
    if (clean_edges < power_up_tb.RESET_EDGES) begin
      power_up_tb.miss($sformatf("%m passed %0d clean edges in reset, fewer than %0d", clean_edges,
                                 power_up_tb.RESET_EDGES));
    end
  end

endmodule

bind ICGx2_ASAP7_75t_SL power_up_gate_check gate_check (.gclk(GCLK));
