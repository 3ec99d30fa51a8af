module es_admission
  import es_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               scan_en,

  input  logic               beat_valid,
  input  logic               beat_sop,
  input  logic               beat_eop,
  input  logic [1023:0]      beat_data,
  input  logic [6:0]         beat_empty,
  input  logic [63:0]        beat_timestamp,
  input  logic [3:0]         beat_port,

  input  logic [10:0]        free_cells,
  input  logic [9:0]         free_desc,
  input  logic               buffer_init,
  input  logic               link_error,

  input  logic [3:0]         cfg_smooth_weight,
  input  logic [3:0][10:0]   cfg_trim_thr,
  input  logic [3:0][10:0]   cfg_drop_thr,
  input  logic [15:0][13:0]  cfg_snap,
  input  logic [15:0][1:0]   cfg_class,

  output logic               wr_valid,
  output logic [1023:0]      wr_data,
  output logic               wr_first,
  output logic               wr_last,
  output logic [7:0]         wr_bytes,
  output logic               pub_valid,
  output es_desc_t           pub_desc,

  output logic               count_valid,
  output logic [1:0]         count_class,
  output logic [1:0]         count_kind
);

  localparam logic [1:0] COUNT_ADMIT = 2'd0;
  localparam logic [1:0] COUNT_TRIM = 2'd1;
  localparam logic [1:0] COUNT_DROP = 2'd2;
  localparam logic [6:0] OVER_LENGTH_INDEX = 7'(MAX_PACKET_CELLS);

  logic [10:0]   occupancy;
  logic [63:0]   packet_timestamp;
  logic [3:0]    packet_port;
  logic [1:0]    packet_class;
  logic [13:0]   packet_snap_last;
  logic          verdict_full;
  logic          verdict_trim;

  logic          v1_valid;
  logic          v1_sop;
  logic          v1_eop;
  logic [1023:0] v1_data;
  logic [6:0]    v1_empty;
  logic          v1_clk;

  logic          packet_open;
  logic          packet_full;
  logic          packet_trim;
  logic [6:0]    packet_index;
  logic          packet_stored;
  logic          packet_trimmed;

  logic          lookahead_sop;
  logic          starts;
  logic          active;
  logic [6:0]    beat_index;
  logic          keep_full;
  logic          keep_trim;
  logic [6:0]    last_index;
  logic [6:0]    last_low;
  logic          at_snap_end;
  logic          past_snap_end;
  logic          over_length;
  logic          eop_fits;
  logic [7:0]    eop_bytes;
  logic          snap_cut;
  logic          store;
  logic [7:0]    store_bytes;
  logic          trimmed_now;
  logic          stored_now;
  logic          ends_eop;
  logic          still_open;
  logic          ends_dropped;
  logic          count_now;
  logic [1:0]    kind_now;
  logic          publish;
  logic [13:0]   orig_len;
  logic [13:0]   stored_len;
  logic          tracker_load;
  logic          tracker_clk;
  logic          desc_load;
  logic          desc_clk;
  logic          data_clk;

  // smoothed occupancy and head verdict
  es_occupancy #(
    .NUM_BANKS (NUM_BANKS)
  ) u_occupancy (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .buffer_init       (buffer_init),
    .free_cells        (free_cells),
    .cfg_smooth_weight (cfg_smooth_weight),
    .occupancy         (occupancy)
  );

  es_verdict u_verdict (
    .clk              (clk),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_sop         (beat_sop),
    .beat_timestamp   (beat_timestamp),
    .beat_port        (beat_port),
    .occupancy        (occupancy),
    .free_cells       (free_cells),
    .free_desc        (free_desc),
    .buffer_init      (buffer_init),
    .link_error       (link_error),
    .cfg_trim_thr     (cfg_trim_thr),
    .cfg_drop_thr     (cfg_drop_thr),
    .cfg_snap         (cfg_snap),
    .cfg_class        (cfg_class),
    .packet_timestamp (packet_timestamp),
    .packet_port      (packet_port),
    .packet_class     (packet_class),
    .packet_snap_last (packet_snap_last),
    .verdict_full     (verdict_full),
    .verdict_trim     (verdict_trim)
  );

  // V1 beat register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      v1_valid <= 1'b0;
      v1_sop <= 1'b0;
      v1_eop <= 1'b0;
    end else begin
      v1_valid <= beat_valid;
      v1_sop <= beat_sop;
      v1_eop <= beat_eop;
    end
  end

  es_clock_gate u_cg_v1 (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (v1_clk)
  );

  always_ff @(posedge v1_clk) begin
    v1_data <= beat_data;
    v1_empty <= beat_empty;
  end

  // V2: position of the beat in its packet
  assign lookahead_sop = beat_valid & beat_sop;
  assign starts = v1_valid & v1_sop;
  assign active = starts | (v1_valid & packet_open);
  assign beat_index = starts ? 7'd0 : packet_index;
  assign keep_full = starts ? verdict_full : packet_full;
  assign keep_trim = starts ? verdict_trim : packet_trim;
  assign over_length = beat_index == OVER_LENGTH_INDEX;

  // V2: trimming
  assign last_index = packet_snap_last[13:7];
  assign last_low = packet_snap_last[6:0];
  assign at_snap_end = beat_index == last_index;
  assign past_snap_end = beat_index > last_index;
  assign eop_fits = ~v1_empty <= last_low;
  assign eop_bytes = {v1_empty == 7'd0, 7'(-v1_empty)};
  assign snap_cut = keep_trim & at_snap_end & !(v1_eop & eop_fits);

  // V2: cell write
  assign store = active & !over_length & !link_error & !buffer_init & (keep_full | (keep_trim & !past_snap_end));

  always_comb begin
    if (snap_cut) begin
      store_bytes = {1'b0, last_low} + 8'd1;
    end else if (v1_eop) begin
      store_bytes = eop_bytes;
    end else begin
      store_bytes = 8'(BEAT_BYTES);
    end
  end

  // V2: packet end
  assign trimmed_now = (!starts & packet_trimmed) | (keep_trim & (past_snap_end | snap_cut));
  assign stored_now = (!starts & packet_stored) | store;
  assign ends_eop = active & v1_eop & !over_length;
  assign still_open = active ? !(v1_eop | over_length) : packet_open;

  // A head one stage behind ends the open packet in this cycle. Its discard
  // descriptor then goes out before the first cell of the new chain, which a
  // publish would otherwise refer to.
  assign ends_dropped = (active & over_length) | (still_open & lookahead_sop);

  always_comb begin
    count_now = 1'b0;
    kind_now = COUNT_DROP;
    if (link_error) begin
      count_now = active | packet_open;
    end else if (ends_eop) begin
      count_now = 1'b1;
      if (keep_full || (keep_trim && !trimmed_now)) begin
        kind_now = COUNT_ADMIT;
      end else if (keep_trim) begin
        kind_now = COUNT_TRIM;
      end
    end else if (ends_dropped) begin
      count_now = 1'b1;
    end
  end

  // The back end frees every chain on a link error, and the open packet is
  // dropped without a discard descriptor.
  assign publish = !link_error & stored_now & (ends_eop | ends_dropped);

  // V2: descriptor lengths
  assign orig_len = (v1_empty == 7'd0) ? {beat_index + 7'd1, 7'd0} : {beat_index, 7'(-v1_empty)};
  assign stored_len = trimmed_now ? packet_snap_last + 14'd1 : orig_len;

  // tracker state
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      packet_open <= 1'b0;
    end else begin
      packet_open <= still_open & !lookahead_sop & !link_error;
    end
  end

  assign tracker_load = active | !core_rst_n;

  es_clock_gate u_cg_tracker (
    .clk         (clk),
    .enable      (tracker_load),
    .test_enable (scan_en),
    .gated_clk   (tracker_clk)
  );

  always_ff @(posedge tracker_clk) begin
    if (!core_rst_n) begin
      packet_full <= 1'b0;
      packet_trim <= 1'b0;
      packet_index <= 7'd0;
      packet_stored <= 1'b0;
      packet_trimmed <= 1'b0;
    end else if (active) begin
      packet_full <= keep_full;
      packet_trim <= keep_trim;
      packet_index <= beat_index + 7'd1;
      packet_stored <= stored_now;
      packet_trimmed <= trimmed_now;
    end
  end

  // writer and counter requests
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wr_valid <= 1'b0;
      wr_first <= 1'b0;
      wr_last <= 1'b0;
      wr_bytes <= 8'(BEAT_BYTES);
      pub_valid <= 1'b0;
      count_valid <= 1'b0;
      count_class <= 2'd0;
      count_kind <= COUNT_ADMIT;
    end else begin
      wr_valid <= store;
      wr_first <= store & starts;
      wr_last <= store & (v1_eop | (keep_trim & at_snap_end));
      wr_bytes <= store_bytes;
      pub_valid <= publish;
      count_valid <= count_now;
      count_class <= packet_class;
      count_kind <= kind_now;
    end
  end

  es_clock_gate u_cg_data (
    .clk         (clk),
    .enable      (v1_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    wr_data <= v1_data;
  end

  // descriptor register
  assign desc_load = v1_valid | lookahead_sop;

  es_clock_gate u_cg_desc (
    .clk         (clk),
    .enable      (desc_load),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    pub_desc.info.timestamp <= packet_timestamp;
    pub_desc.info.orig_len <= orig_len;
    pub_desc.info.stored_len <= stored_len;
    pub_desc.info.port <= packet_port;
    pub_desc.info.traffic_class <= packet_class;
    pub_desc.info.trimmed <= trimmed_now;
    pub_desc.discard <= !ends_eop;
  end

  // invariants
  assert property (@(posedge clk) disable iff (!core_rst_n) wr_first |-> wr_valid);
  assert property (@(posedge clk) disable iff (!core_rst_n) wr_last |-> wr_valid);
  assert property (@(posedge clk) disable iff (!core_rst_n) wr_valid |-> (wr_bytes != 8'd0 && wr_bytes <= 8'(BEAT_BYTES)));
  assert property (@(posedge clk) disable iff (!core_rst_n) packet_open |-> packet_index <= OVER_LENGTH_INDEX);
  assert property (@(posedge clk) disable iff (!core_rst_n) store |-> !buffer_init);
  assert property (@(posedge clk) disable iff (!core_rst_n) (store & !starts) |-> packet_stored);
  assert property (@(posedge clk) disable iff (!core_rst_n) (pub_valid & !pub_desc.discard) |-> (pub_desc.info.stored_len != 14'd0 && pub_desc.info.stored_len <= pub_desc.info.orig_len));

endmodule
