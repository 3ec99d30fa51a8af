module es_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_select,
  output logic clk_out
);

  logic func_select;

  // kit cells, so that synthesis adds no consensus term: with one the
  // unselected clock would stay live under case analysis on scan_mode.
  // scan_mode only changes with the clocks stopped, so the switch needs no
  // glitch protection
  INVx2_ASAP7_75t_L u_select_inverter (
    .A (test_select),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (test_select),
    .A2 (clk_test),
    .B1 (func_select),
    .B2 (clk_func),
    .Y  (clk_out)
  );

endmodule
