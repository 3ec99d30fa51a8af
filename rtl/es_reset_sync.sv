module es_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic rst_stage1_n;
  logic rst_stage2_n;
  logic func_select;

  // the only asynchronous-reset flops of the design, kept out of the scan chains
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      rst_stage1_n <= 1'b0;
      rst_stage2_n <= 1'b0;
    end else begin
      rst_stage1_n <= 1'b1;
      rst_stage2_n <= rst_stage1_n;
    end
  end

  // scan bypass in kit cells, so that the raw reset cannot reach the
  // domain through a consensus term while scan_mode is 0
  INVx1_ASAP7_75t_L u_select_inverter (
    .A (scan_mode),
    .Y (func_select)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (rst_in_n),
    .B1 (func_select),
    .B2 (rst_stage2_n),
    .Y  (rst_out_n)
  );

endmodule
