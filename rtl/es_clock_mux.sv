module es_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_select,
  output logic clk_out
);

  // the kit has no clock mux cell, so this maps to plain logic. test_select
  // is scan_mode, a static pin that only changes with both clocks stopped,
  // so no glitch-free switching is needed and the constraints fix it by case
  // analysis.
  assign clk_out = test_select ? clk_test : clk_func;

endmodule
