module es_handshake_reset #(
  parameter int HOLD_CYCLES = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic remote_rst_in_n,
  input  logic scan_mode,
  output logic handshake_rst_n
);

  localparam int COUNT_BITS = $clog2(HOLD_CYCLES + 1);
  localparam logic [COUNT_BITS-1:0] HOLD_LAST = COUNT_BITS'(HOLD_CYCLES);

  logic                  remote_rst_seen_n;
  logic                  remote_rst_n;
  logic [COUNT_BITS-1:0] hold_count;
  logic                  hold_done;

  // remote reset capture
  // The capture is asserted asynchronously so that a short pulse is seen, and
  // reaches only the second synchronizer, whose output changes at clock edges.
  es_reset_sync u_remote_reset_sync (
    .clk       (clk),
    .rst_in_n  (remote_rst_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (remote_rst_seen_n)
  );

  es_sync #(.WIDTH(1)) u_remote_reset_resync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (remote_rst_seen_n),
    .q     (remote_rst_n)
  );

  // the handshake end stays cleared for HOLD_CYCLES after both resets
  // release. a reset pulse shorter than a pclk period would otherwise let this
  // end restart before the pclk end has cleared its toggle, and load a stale
  // or changing image. HOLD_CYCLES must cover more than one pclk period.
  always_ff @(posedge clk) begin
    if (!rst_n || !remote_rst_n) begin
      hold_count <= '0;
      hold_done  <= 1'b0;
    end else if (hold_count != HOLD_LAST) begin
      hold_count <= hold_count + 1'b1;
    end else begin
      hold_done <= 1'b1;
    end
  end

  // own reset asserted at once, release after the hold
  assign handshake_rst_n = hold_done & rst_n & remote_rst_n;

endmodule
