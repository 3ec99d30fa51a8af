module es_snapshot_sync (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic request,
  input  logic request_clear,
  output logic busy,

  input  logic dest_clk,
  input  logic dest_handshake_rst_n,
  output logic snap_take,
  output logic snap_clear
);

  logic request_toggle;
  logic clear_hold;
  logic acknowledge_sync;
  logic request_sync;
  logic request_seen;
  logic acknowledge_toggle;
  logic take;

  // source end
  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      request_toggle <= 1'b0;
    end else if (request) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge source_clk) begin
    if (request) begin
      clear_hold <= request_clear;
    end
  end

  es_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  assign busy = request_toggle ^ acknowledge_sync;

  // destination end
  es_sync #(.WIDTH(1)) u_request_sync (
    .clk   (dest_clk),
    .rst_n (dest_handshake_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign take = (request_sync ^ request_seen) & dest_handshake_rst_n;

  // the acknowledge turns at the edge that ends snap_take, when the
  // snapshot registers load
  always_ff @(posedge dest_clk) begin
    if (!dest_handshake_rst_n) begin
      request_seen       <= 1'b0;
      acknowledge_toggle <= 1'b0;
      snap_take          <= 1'b0;
      snap_clear         <= 1'b0;
    end else begin
      request_seen       <= request_sync;
      acknowledge_toggle <= request_seen;
      snap_take          <= take;
      snap_clear         <= take & clear_hold;
    end
  end

endmodule
