module es_config_sync #(
  parameter int WIDTH = 1
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic [WIDTH-1:0] image,
  input  logic             send,
  output logic             busy,

  input  logic             dest_clk,
  input  logic             dest_rst_n,
  input  logic             dest_handshake_rst_n,
  input  logic             test_enable,
  output logic [WIDTH-1:0] config_data,
  output logic             config_valid
);

  logic request_toggle;
  logic acknowledge_sync;
  logic request_sync;
  logic request_seen;
  logic load;
  logic load_clk;

  // source end
  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      request_toggle <= 1'b0;
    end else if (send) begin
      request_toggle <= ~request_toggle;
    end
  end

  es_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (request_seen),
    .q     (acknowledge_sync)
  );

  assign busy = request_toggle ^ acknowledge_sync;

  // the destination captures the image while it is held
  assert property (@(posedge source_clk) disable iff (!source_rst_n) busy |=> $stable(image));

  // destination end
  es_sync #(.WIDTH(1)) u_request_sync (
    .clk   (dest_clk),
    .rst_n (dest_handshake_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  always_ff @(posedge dest_clk) begin
    if (!dest_handshake_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  // The clock gate's enable comes from registers alone. The reset clears
  // them at the next edge, and an image loaded at that edge is still held.
  assign load = request_sync ^ request_seen;

  // image capture, held stable by the source while busy
  es_clock_gate u_cg_config (
    .clk         (dest_clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    config_data <= image;
  end

  always_ff @(posedge dest_clk) begin
    if (!dest_rst_n) begin
      config_valid <= 1'b0;
    end else if (load) begin
      config_valid <= 1'b1;
    end
  end

endmodule
