// Behavioural latch-based clock gate with its enable flop, for the unit benches.
module test_clock_gate (
  input  logic clk,
  input  logic wake,
  input  logic force_open,
  output logic enable_latched,
  output logic gated_clk
);

  logic enable_flop;

  always_ff @(posedge clk) begin
    enable_flop <= wake || force_open;
  end

  always_latch begin
    if (!clk) begin
      enable_latched = enable_flop;
    end
  end

  assign gated_clk = clk && enable_latched;

endmodule
