module es_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic rst_stage1_n;
  logic rst_stage2_n;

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

  assign rst_out_n = scan_mode ? rst_in_n : rst_stage2_n;

endmodule
