module es_trailer_merge
  import es_pkg::*;
(
  input  logic             clk_mac,
  input  logic             mac_rst_n,
  input  logic             core_reset,
  input  logic             scan_en,

  input  logic             head_valid,
  input  logic             head_more,
  input  es_egress_entry_t head_entry,
  output logic             head_take,

  input  logic             credit_ok,
  output logic             start,
  output logic [13:0]      start_length,

  output logic             beat_valid,
  input  logic             beat_ready,
  output logic [1023:0]    beat_data,
  output logic             beat_sop,
  output logic             beat_eop,
  output logic [6:0]       beat_empty,
  output logic [63:0]      beat_timestamp,
  output logic [3:0]       beat_port,
  input  logic             skid_valid,
  output logic             skid_flush
);

  localparam logic [6:0] TRAILER_ONLY_EMPTY = 7'(BEAT_BYTES - TRAILER_BYTES);

  // packet state
  logic        packet_open;
  logic        truncate_pending;
  logic        extra_pending;
  logic [6:0]  beats_sent;
  logic [6:0]  beats_kept;

  // fields of the open packet
  logic [63:0] packet_timestamp;
  logic [13:0] packet_orig_len;
  logic [3:0]  packet_port;
  logic [1:0]  packet_class;
  logic        packet_trimmed;
  logic        packet_clk;

  // spilled trailer bytes
  logic [127:0] extra_data;
  logic [6:0]   extra_empty;
  logic [127:0] extra_data_next;
  logic         extra_load;
  logic         extra_clk;

  // head decode
  logic        serve_head;
  logic        send_extra;
  logic        send_truncate;
  logic        send_normal;
  logic        drop_entry;
  logic        end_open_packet;
  logic        reset_cut;
  logic        normal_first;
  logic        normal_last;
  logic        spill;

  // trailer
  logic [63:0]  trailer_timestamp;
  logic [13:0]  trailer_orig_len;
  logic [3:0]   trailer_port;
  logic [1:0]   trailer_class;
  logic         trailer_trimmed;
  logic [6:0]   beats_before;
  logic [7:0]   trailer_offset;
  logic [13:0]  bytes_sent;
  logic [127:0] trailer;
  logic [255:0] trailer_twice;
  logic [3:0]   rotate_amount;
  logic [127:0] trailer_rotated;

  // byte lanes
  logic [127:0] fits;
  logic [127:0] data_lane;
  logic [127:0] trailer_lane;
  logic [1023:0] merged_data;

  // beat selection
  // The spilled trailer beat and a pending truncation go first. A packet of
  // more than one beat starts only once its second entry waits behind the
  // head, because the read engine delivers the second cell of an idle start
  // one slot late and the gap would otherwise reach the port.
  assign send_extra = extra_pending;
  assign serve_head = head_valid && !extra_pending && !truncate_pending;
  assign end_open_packet = serve_head && packet_open && (head_entry.cut || head_entry.sop);
  assign send_truncate = (truncate_pending && !extra_pending) || end_open_packet;
  assign send_normal = serve_head && !head_entry.cut && (packet_open ? !head_entry.sop : head_entry.sop && credit_ok && (head_entry.eop || head_more));
  assign drop_entry = serve_head && !packet_open && (head_entry.cut || !head_entry.sop);

  assign beat_valid = beat_ready && (send_extra || (truncate_pending && !extra_pending) || (!core_reset && (end_open_packet || send_normal)));
  assign head_take = !core_reset && (drop_entry || (beat_ready && (send_normal || (end_open_packet && head_entry.cut))));
  assign start = !core_reset && beat_ready && normal_first;
  assign start_length = head_entry.info.stored_len;

  assign normal_first = send_normal && head_entry.sop;
  assign normal_last = send_normal && head_entry.eop;
  assign spill = head_entry.empty < 7'(TRAILER_BYTES);

  // clk_core reset inside an open packet
  // The beat in the skid register is dropped and the beat on the port is
  // kept, so the trailer counts exactly the beats that reach the port. A
  // packet whose first beat has not reached the port is dropped whole.
  assign reset_cut = core_reset && packet_open;
  assign beats_kept = beats_sent - 7'(skid_valid);
  assign skid_flush = reset_cut && skid_valid;

  // control
  always_ff @(posedge clk_mac) begin
    if (!mac_rst_n) begin
      packet_open <= 1'b0;
      truncate_pending <= 1'b0;
      extra_pending <= 1'b0;
      beats_sent <= '0;
    end else if (reset_cut) begin
      packet_open <= 1'b0;
      truncate_pending <= beats_kept != '0;
      beats_sent <= beats_kept;
    end else if (beat_valid) begin
      if (send_extra) begin
        extra_pending <= 1'b0;
      end else if (send_truncate) begin
        packet_open <= 1'b0;
        truncate_pending <= 1'b0;
      end else begin
        packet_open <= !head_entry.eop;
        extra_pending <= head_entry.eop && spill;
        beats_sent <= beats_before + 7'd1;
      end
    end
  end

  // open packet fields
  es_clock_gate u_cg_packet (
    .clk         (clk_mac),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet_timestamp <= head_entry.info.timestamp;
    packet_orig_len <= head_entry.info.orig_len;
    packet_port <= head_entry.info.port;
    packet_class <= head_entry.info.traffic_class;
    packet_trimmed <= head_entry.info.trimmed;
  end

  // trailer fields
  assign trailer_timestamp = normal_first ? head_entry.info.timestamp : packet_timestamp;
  assign trailer_orig_len = normal_first ? head_entry.info.orig_len : packet_orig_len;
  assign trailer_port = normal_first ? head_entry.info.port : packet_port;
  assign trailer_class = normal_first ? head_entry.info.traffic_class : packet_class;
  assign trailer_trimmed = normal_first ? head_entry.info.trimmed : packet_trimmed;

  assign beats_before = normal_first ? '0 : beats_sent;

  always_comb begin
    if (normal_last) begin
      trailer_offset = 8'(BEAT_BYTES) - 8'(head_entry.empty);
    end else if (send_normal) begin
      trailer_offset = 8'(BEAT_BYTES);
    end else begin
      trailer_offset = '0;
    end
  end

  assign bytes_sent = {beats_before, 7'd0} + 14'(trailer_offset);

  assign trailer = {
    TRAILER_FORMAT,
    6'd0, send_truncate, trailer_trimmed,
    6'd0, trailer_class,
    4'd0, trailer_port,
    2'd0, bytes_sent,
    2'd0, trailer_orig_len,
    trailer_timestamp
  };

  // Rotating the trailer by the empty count lines byte k of the rotated
  // copy up with every beat byte j where j mod 16 = k, so one 16-byte
  // rotation serves every byte offset.
  assign trailer_twice = {trailer, trailer};
  assign rotate_amount = normal_last ? head_entry.empty[3:0] : 4'd0;
  assign trailer_rotated = trailer_twice[8'({rotate_amount, 3'd0}) +: 128];

  // byte lanes
  for (genvar lane = 0; lane < BEAT_BYTES; lane++) begin : g_lane
    if (lane == 0) begin : g_first
      assign fits[lane] = 1'b1;
    end else begin : g_later
      assign fits[lane] = head_entry.empty <= 7'(BEAT_BYTES - 1 - lane);
    end
    assign data_lane[lane] = send_normal && (!head_entry.eop || fits[lane]);
    if (lane < TRAILER_BYTES) begin : g_head
      assign trailer_lane[lane] = (normal_last && !fits[lane]) || send_truncate;
      assign extra_data_next[8*lane +: 8] = fits[lane + BEAT_BYTES - TRAILER_BYTES] ? trailer_rotated[8*lane +: 8] : 8'd0;
    end else begin : g_body
      assign trailer_lane[lane] = normal_last && !fits[lane] && fits[lane - TRAILER_BYTES];
    end
    assign merged_data[8*lane +: 8] = data_lane[lane] ? head_entry.data[8*lane +: 8]
                                    : trailer_lane[lane] ? trailer_rotated[8*(lane % TRAILER_BYTES) +: 8]
                                    : 8'd0;
  end

  assign beat_data = send_extra ? {896'd0, extra_data} : merged_data;

  // beat framing
  assign beat_sop = normal_first;
  assign beat_eop = send_extra || send_truncate || (normal_last && !spill);
  assign beat_timestamp = trailer_timestamp;
  assign beat_port = trailer_port;

  always_comb begin
    if (send_extra) begin
      beat_empty = extra_empty;
    end else if (send_truncate) begin
      beat_empty = TRAILER_ONLY_EMPTY;
    end else if (normal_last && !spill) begin
      beat_empty = head_entry.empty - 7'(TRAILER_BYTES);
    end else begin
      beat_empty = '0;
    end
  end

  // spilled trailer bytes
  assign extra_load = beat_valid && normal_last && spill;

  es_clock_gate u_cg_extra (
    .clk         (clk_mac),
    .enable      (extra_load),
    .test_enable (scan_en),
    .gated_clk   (extra_clk)
  );

  always_ff @(posedge extra_clk) begin
    extra_data <= extra_data_next;
    extra_empty <= TRAILER_ONLY_EMPTY + head_entry.empty;
  end

  // invariants
  no_start_inside_packet : assert property (
    @(posedge clk_mac) disable iff (!mac_rst_n || core_reset)
    head_valid && !head_entry.cut && head_entry.sop |-> !packet_open
  );

  single_mode : assert property (
    @(posedge clk_mac) disable iff (!mac_rst_n)
    $onehot0({send_extra, send_truncate, send_normal})
  );

  truncation_follows_sent_beats : assert property (
    @(posedge clk_mac) disable iff (!mac_rst_n)
    truncate_pending |-> beats_sent != '0
  );

endmodule
