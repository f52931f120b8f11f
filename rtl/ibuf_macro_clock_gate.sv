// Clock gate in front of one macro port, checked against the port's own access.
module ibuf_macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic access,                   // the port's enable as the macro samples it
  output logic clk_gated
);

  ibuf_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .clk_gated   (clk_gated)
  );

  // ACCESS CHECK
  // An enable that is computed apart from the access, or a fault in it, would drop the macro's edge silently. An
  // unknown access, as in a four-state run before the reset, is not judged.
  always_ff @(posedge clk) begin
    if (access === 1'b1) begin
      assert (enable || test_enable)
        else $error("%m: access while the gate is closed");
    end
  end

endmodule
