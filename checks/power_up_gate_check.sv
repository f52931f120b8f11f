// Count of the clean edges that one clock gate passes while core_rst_n is asserted.
module power_up_gate_check (
  input logic clk,
  input logic enable,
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

  // A macro gate has nothing to reset behind it, so it need pass no edge in reset, but its output must be known from
  // the release on.
  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  bit macro_gate;
  bit register_gate;

  // A register gate must see a known enable at every edge of its clock from the release on, since an unknown one
  // would leave its registers unknown.
  initial begin
    macro_gate = contains($sformatf("%m"), "u_macro_gate_");
    register_gate = contains($sformatf("%m"), "u_reg_gate_");
    if (register_gate) begin
      power_up_tb.register_gates++;
      @(posedge power_up_tb.core_rst_n);
      forever begin
        @(posedge clk);
        if (enable !== 1'b0 && enable !== 1'b1) begin
          power_up_tb.miss($sformatf("%m enable %b after the reset", enable));
          break;
        end
      end
    end else if (macro_gate) begin
      power_up_tb.macro_gates++;
      @(posedge power_up_tb.core_rst_n);
      forever begin
        @(gclk);
        if (gclk !== 1'b0 && gclk !== 1'b1) begin
          power_up_tb.miss($sformatf("%m output unknown after the reset"));
          break;
        end
      end
    end else begin
      power_up_tb.gates++;
      @(posedge power_up_tb.core_rst_n);
      if (clean_edges < power_up_tb.RESET_EDGES) begin
        power_up_tb.miss($sformatf("%m passed %0d clean edges in reset, fewer than %0d", clean_edges,
                                   power_up_tb.RESET_EDGES));
      end
    end
  end

endmodule

bind ICGx2_ASAP7_75t_SL power_up_gate_check gate_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
// The layout sizes register gates to ICGx3.
bind ICGx3_ASAP7_75t_SL power_up_gate_check gate_check (.clk(CLK), .enable(ENA), .gclk(GCLK));
