module es_pulse_sync (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic pulse_in,

  input  logic dest_clk,
  input  logic dest_rst_n,
  output logic pulse_out
);

  logic source_toggle;
  logic dest_sync;
  logic dest_seen;

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      source_toggle <= 1'b0;
    end else if (pulse_in) begin
      source_toggle <= ~source_toggle;
    end
  end

  es_sync #(.WIDTH(1)) u_toggle_sync (
    .clk   (dest_clk),
    .rst_n (dest_rst_n),
    .d     (source_toggle),
    .q     (dest_sync)
  );

  always_ff @(posedge dest_clk) begin
    if (!dest_rst_n) begin
      dest_seen <= 1'b0;
    end else begin
      dest_seen <= dest_sync;
    end
  end

  assign pulse_out = (dest_sync ^ dest_seen) & dest_rst_n;

endmodule
