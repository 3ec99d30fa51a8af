module es_out_skid (
  input  logic          clk_mac,
  input  logic          mac_rst_n,
  input  logic          scan_en,

  input  logic          beat_valid,
  output logic          beat_ready,
  input  logic [1023:0] beat_data,
  input  logic          beat_sop,
  input  logic          beat_eop,
  input  logic [6:0]    beat_empty,
  input  logic [63:0]   beat_timestamp,
  input  logic [3:0]    beat_port,
  input  logic          skid_flush,
  output logic          skid_valid,

  output logic          out_valid,
  input  logic          out_ready,
  output logic [1023:0] out_data,
  output logic          out_sop,
  output logic          out_eop,
  output logic [6:0]    out_empty,
  output logic [63:0]   out_timestamp,
  output logic [3:0]    out_port
);

  localparam int PAYLOAD_BITS = 1024 + 7 + 64 + 4;

  logic [PAYLOAD_BITS-1:0] beat_payload;
  logic [PAYLOAD_BITS-1:0] skid_payload;
  logic                    skid_sop;
  logic                    skid_eop;
  logic                    output_advance;
  logic                    output_load;
  logic                    output_from_skid;
  logic                    skid_load;
  logic                    skid_keep;
  logic                    output_clk;
  logic                    skid_clk;

  assign beat_payload = {beat_port, beat_timestamp, beat_empty, beat_data};

  // The upstream stage sends only while the skid register is empty, so
  // out_ready reaches no further than the enables of these two registers.
  assign beat_ready = !skid_valid;

  assign output_advance = out_ready || !out_valid;
  assign output_from_skid = skid_valid && !skid_flush;
  assign output_load = output_advance && (output_from_skid || beat_valid);
  assign skid_load = beat_valid && beat_ready && !output_advance;
  assign skid_keep = skid_valid && !skid_flush && !output_advance;

  // control
  always_ff @(posedge clk_mac) begin
    if (!mac_rst_n) begin
      out_valid <= 1'b0;
      out_sop <= 1'b0;
      out_eop <= 1'b0;
      skid_valid <= 1'b0;
      skid_sop <= 1'b0;
      skid_eop <= 1'b0;
    end else begin
      if (output_advance) begin
        out_valid <= output_from_skid || beat_valid;
        out_sop <= output_from_skid ? skid_sop : beat_sop;
        out_eop <= output_from_skid ? skid_eop : beat_eop;
      end
      skid_valid <= skid_load || skid_keep;
      if (skid_load) begin
        skid_sop <= beat_sop;
        skid_eop <= beat_eop;
      end
    end
  end

  // output register
  es_clock_gate u_cg_output (
    .clk         (clk_mac),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {out_port, out_timestamp, out_empty, out_data} <= output_from_skid ? skid_payload : beat_payload;
  end

  // skid register
  es_clock_gate u_cg_skid (
    .clk         (clk_mac),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_payload <= beat_payload;
  end

  // invariants
  beat_only_when_ready : assert property (
    @(posedge clk_mac) disable iff (!mac_rst_n)
    beat_valid |-> beat_ready
  );

  flush_without_beat : assert property (
    @(posedge clk_mac) disable iff (!mac_rst_n)
    skid_flush |-> !beat_valid
  );

  output_held_while_stalled : assert property (
    @(posedge clk_mac) disable iff (!mac_rst_n)
    out_valid && !out_ready |=> out_valid && $stable(out_data) && $stable(out_eop)
  );

endmodule
