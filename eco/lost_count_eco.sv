// Logic that the lost_count change adds to the routed database, between
// nets that the database already has. Register outputs come inverted, as the
// scan flops give them. The register file's response registers keep their
// released next state and take the new register on top of it.
module es_lost_count_eco (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        core_rst_n,
  input  logic        core_rst_seen_n,

  input  logic        count_valid_n,
  input  logic [1:0]  count_kind_n,
  input  logic        link_error_n,
  input  logic        ef_push_n,
  input  logic        egress_sop_n,
  input  logic        issue_push_n,
  input  logic        issue_sop_n,
  input  logic        sram_push_n,
  input  logic        sram_sop_n,
  input  logic        slice_push_n,
  input  logic        slice_sop_n,
  input  logic        snap_take_n,
  input  logic        snap_clear_n,

  input  logic [11:0] apb_paddr,
  input  logic        apb_pwrite,
  input  logic        core_ready_n,
  input  logic        request_toggle_n,
  input  logic        acknowledge_sync_n,
  input  logic        response_ready_next,
  input  logic        response_error_next,
  input  logic [31:0] response_data_next,
  output logic        response_ready_d,
  output logic        response_error_d,
  output logic [31:0] response_data_d
);

  logic        link_error;
  logic [31:0] snap_lost;
  logic        hit_lost;
  logic        lost_read;
  logic        snapshot_busy;

  assign link_error = !link_error_n;

  es_lost_count u_lost_count (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .counted            (!count_valid_n && !(!count_kind_n[1] && count_kind_n[0])),
    .link_error         (link_error),
    .first_beat_started (!ef_push_n && !egress_sop_n),
    .first_beats        ({!slice_push_n && !slice_sop_n, !sram_push_n && !sram_sop_n, !issue_push_n && !issue_sop_n}),
    .snap_take          (!snap_take_n),
    .snap_clear         (!snap_clear_n),
    .snap_lost          (snap_lost)
  );

  // 0x144 was an unlisted offset: no wait, an error and zero data
  assign hit_lost = apb_paddr == 12'h144;
  assign snapshot_busy = request_toggle_n ^ acknowledge_sync_n;
  assign lost_read = hit_lost && !apb_pwrite && !core_ready_n && core_rst_seen_n;

  assign response_ready_d = response_ready_next && !(lost_read && snapshot_busy);
  assign response_error_d = response_error_next && !lost_read;
  assign response_data_d = response_data_next
                         | ({32{response_error_next && lost_read && !snapshot_busy}} & snap_lost);

endmodule
