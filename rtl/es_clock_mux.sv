module es_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_select,
  output logic clk_out
);

  // the library has no clock mux cell, so this maps to plain logic. the
  // select is scan_mode, which only changes with the clocks stopped, so no
  // glitch-free switch is needed and timing fixes it by case analysis
  assign clk_out = test_select ? clk_test : clk_func;

endmodule
