// Clock root mux that hands a clock tree to scan_clk in scan mode.
module ibuf_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  // The kit has no two-input mux cell, so an AND-OR cell selects and an inverter makes the functional select. The
  // two select paths can pass a pulse while scan_mode changes, so it may change only with both clocks stopped low.
  logic func_select;

  INVx2_ASAP7_75t_SL u_select (
    .A (scan_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_SL u_mux (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_scan),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
