module es_ingress (
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          scan_en,

  input  logic          in_valid,
  output logic          in_ready,
  input  logic [1023:0] in_data,
  input  logic          in_sop,
  input  logic          in_eop,
  input  logic [6:0]    in_empty,
  input  logic [63:0]   in_timestamp,
  input  logic [3:0]    in_port,

  input  logic          buffer_init,
  input  logic          cfg_core_valid,

  output logic          beat_valid,
  output logic          beat_sop,
  output logic          beat_eop,
  output logic [1023:0] beat_data,
  output logic [6:0]    beat_empty,
  output logic [63:0]   beat_timestamp,
  output logic [3:0]    beat_port
);

  logic ready;
  logic accept;
  logic beat_clk;

  // The reset is asserted between clock edges, and the register below falls
  // only at the next edge. The asserted reset holds in_ready low at once, so
  // that the fabric keeps a beat offered at that edge.
  assign in_ready = ready & core_rst_n;
  assign accept = in_valid & in_ready;

  // ready and framing
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready <= 1'b0;
      beat_valid <= 1'b0;
      beat_sop <= 1'b0;
      beat_eop <= 1'b0;
    end else begin
      ready <= !buffer_init && cfg_core_valid;
      beat_valid <= accept;
      beat_sop <= in_sop;
      beat_eop <= in_eop;
    end
  end

  // beat payload
  es_clock_gate u_cg_beat (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= in_data;
    beat_empty <= in_empty;
    beat_timestamp <= in_timestamp;
    beat_port <= in_port;
  end

endmodule
