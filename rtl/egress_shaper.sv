module egress_shaper
  import es_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic          clk_core,
  input  logic          clk_mac,
  input  logic          pclk,
  input  logic          scan_clk,
  input  logic          rst_core_n,
  input  logic          rst_mac_n,
  input  logic          rst_apb_n,

  input  logic          in_valid,
  output logic          in_ready,
  input  logic [1023:0] in_data,
  input  logic          in_sop,
  input  logic          in_eop,
  input  logic [6:0]    in_empty,
  input  logic [63:0]   in_timestamp,
  input  logic [3:0]    in_port,

  output logic          out_valid,
  input  logic          out_ready,
  output logic [1023:0] out_data,
  output logic          out_sop,
  output logic          out_eop,
  output logic [6:0]    out_empty,
  output logic [63:0]   out_timestamp,
  output logic [3:0]    out_port,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  input  logic [3:0]    apb_pstrb,
  // the protection type is not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]    apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  input  logic          scan_mode,
  input  logic          scan_en,
  // chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]   scan_out
);

  localparam int CORE_IMAGE_BITS = 4 + 2 * NUM_CLASSES * 11 + NUM_PORTS * 14 + NUM_PORTS * 2;
  localparam int MAC_IMAGE_BITS = 1 + 24 + 20;

  // clock roots
  logic clk_core_tree;
  logic clk_mac_tree;
  logic pclk_tree;

  es_clock_mux u_clk_core_mux (
    .clk_func    (clk_core),
    .clk_test    (scan_clk),
    .test_select (scan_mode),
    .clk_out     (clk_core_tree)
  );

  es_clock_mux u_clk_mac_mux (
    .clk_func    (clk_mac),
    .clk_test    (scan_clk),
    .test_select (scan_mode),
    .clk_out     (clk_mac_tree)
  );

  es_clock_mux u_pclk_mux (
    .clk_func    (pclk),
    .clk_test    (scan_clk),
    .test_select (scan_mode),
    .clk_out     (pclk_tree)
  );

  // domain resets
  logic core_rst_n;
  logic mac_rst_n;
  logic apb_rst_n;

  es_reset_sync u_core_reset_sync (
    .clk       (clk_core_tree),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  es_reset_sync u_mac_reset_sync (
    .clk       (clk_mac_tree),
    .rst_in_n  (rst_mac_n),
    .scan_mode (scan_mode),
    .rst_out_n (mac_rst_n)
  );

  es_reset_sync u_apb_reset_sync (
    .clk       (pclk_tree),
    .rst_in_n  (rst_apb_n),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  // Each fast reset is captured in pclk by an asynchronously asserted
  // synchronizer of its own, so that a pulse shorter than a pclk period is
  // still seen. The capture reaches only a second synchronizer, and the APB
  // side uses its output, which changes only at pclk edges.
  logic core_rst_seen_n;
  logic mac_rst_seen_n;
  logic core_rst_pclk_n;
  logic mac_rst_pclk_n;

  es_reset_sync u_core_reset_capture (
    .clk       (pclk_tree),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_seen_n)
  );

  es_reset_sync u_mac_reset_capture (
    .clk       (pclk_tree),
    .rst_in_n  (rst_mac_n),
    .scan_mode (scan_mode),
    .rst_out_n (mac_rst_seen_n)
  );

  es_sync #(.WIDTH(2)) u_fast_reset_apb_sync (
    .clk   (pclk_tree),
    .rst_n (1'b1),
    .d     ({core_rst_seen_n, mac_rst_seen_n}),
    .q     ({core_rst_pclk_n, mac_rst_pclk_n})
  );

  // rst_core_n is captured in clk_mac too, for the egress
  logic core_rst_seen_mac_n;

  es_reset_sync u_core_reset_capture_mac (
    .clk       (clk_mac_tree),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_seen_mac_n)
  );

  // handshake resets of the fast ends
  logic core_handshake_rst_n;
  logic mac_handshake_rst_n;

  es_handshake_reset #(
    .HOLD_CYCLES (32)
  ) u_core_handshake_reset (
    .clk             (clk_core_tree),
    .rst_n           (core_rst_n),
    .remote_rst_in_n (rst_apb_n),
    .scan_mode       (scan_mode),
    .handshake_rst_n (core_handshake_rst_n)
  );

  es_handshake_reset #(
    .HOLD_CYCLES (16)
  ) u_mac_handshake_reset (
    .clk             (clk_mac_tree),
    .rst_n           (mac_rst_n),
    .remote_rst_in_n (rst_apb_n),
    .scan_mode       (scan_mode),
    .handshake_rst_n (mac_handshake_rst_n)
  );

  // register file
  logic                             apb_core_handshake_rst_n;
  logic                             apb_mac_handshake_rst_n;
  logic                             core_send;
  logic                             mac_send;
  logic                             core_busy;
  logic                             mac_busy;
  logic                             snapshot_request;
  logic                             snapshot_clear;
  logic                             snapshot_busy;
  logic                             link_error_pulse;

  logic                             image_hold;
  logic [23:0]                      image_rate;
  logic [19:0]                      image_depth;
  logic [3:0]                       image_smooth_weight;
  logic [NUM_CLASSES-1:0][10:0]     image_trim_thr;
  logic [NUM_CLASSES-1:0][10:0]     image_drop_thr;
  logic [NUM_PORTS-1:0][13:0]       image_snap;
  logic [NUM_PORTS-1:0][1:0]        image_class;

  logic [NUM_COUNTERS-1:0][31:0]    snap_counts;
  logic [10:0]                      snap_used_cells;
  logic [9:0]                       snap_used_desc;
  logic [31:0]                      snap_lost;

  es_apb_regs u_apb_regs (
    .clk                  (pclk_tree),
    .apb_rst_n            (apb_rst_n),
    .core_rst_seen_n      (core_rst_pclk_n),
    .mac_rst_seen_n       (mac_rst_pclk_n),
    .scan_en              (scan_en),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_pstrb            (apb_pstrb),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .core_handshake_rst_n (apb_core_handshake_rst_n),
    .mac_handshake_rst_n  (apb_mac_handshake_rst_n),
    .core_send            (core_send),
    .mac_send             (mac_send),
    .core_busy            (core_busy),
    .mac_busy             (mac_busy),
    .snapshot_request     (snapshot_request),
    .snapshot_clear       (snapshot_clear),
    .snapshot_busy        (snapshot_busy),
    .link_error_pulse     (link_error_pulse),
    .image_hold           (image_hold),
    .image_rate           (image_rate),
    .image_depth          (image_depth),
    .image_smooth_weight  (image_smooth_weight),
    .image_trim_thr       (image_trim_thr),
    .image_drop_thr       (image_drop_thr),
    .image_snap           (image_snap),
    .image_class          (image_class),
    .snap_counts          (snap_counts),
    .snap_used_cells      (snap_used_cells),
    .snap_used_desc       (snap_used_desc),
    .snap_lost            (snap_lost)
  );

  // core configuration
  logic                             cfg_core_valid;
  logic [3:0]                       cfg_smooth_weight;
  logic [NUM_CLASSES-1:0][10:0]     cfg_trim_thr;
  logic [NUM_CLASSES-1:0][10:0]     cfg_drop_thr;
  logic [NUM_PORTS-1:0][13:0]       cfg_snap;
  logic [NUM_PORTS-1:0][1:0]        cfg_class;

  es_config_sync #(
    .WIDTH (CORE_IMAGE_BITS)
  ) u_core_config_sync (
    .source_clk           (pclk_tree),
    .source_rst_n         (apb_core_handshake_rst_n),
    .image                ({image_smooth_weight, image_trim_thr, image_drop_thr, image_snap, image_class}),
    .send                 (core_send),
    .busy                 (core_busy),
    .dest_clk             (clk_core_tree),
    .dest_rst_n           (core_rst_n),
    .dest_handshake_rst_n (core_handshake_rst_n),
    .test_enable          (scan_en),
    .config_data          ({cfg_smooth_weight, cfg_trim_thr, cfg_drop_thr, cfg_snap, cfg_class}),
    .config_valid         (cfg_core_valid)
  );

  // mac configuration
  logic                             cfg_mac_valid;
  logic                             cfg_hold;
  logic [23:0]                      cfg_rate;
  logic [19:0]                      cfg_depth;

  es_config_sync #(
    .WIDTH (MAC_IMAGE_BITS)
  ) u_mac_config_sync (
    .source_clk           (pclk_tree),
    .source_rst_n         (apb_mac_handshake_rst_n),
    .image                ({image_hold, image_rate, image_depth}),
    .send                 (mac_send),
    .busy                 (mac_busy),
    .dest_clk             (clk_mac_tree),
    .dest_rst_n           (mac_rst_n),
    .dest_handshake_rst_n (mac_handshake_rst_n),
    .test_enable          (scan_en),
    .config_data          ({cfg_hold, cfg_rate, cfg_depth}),
    .config_valid         (cfg_mac_valid)
  );

  // snapshot and link error
  logic snap_take;
  logic snap_clear;
  logic link_error;

  es_snapshot_sync u_snapshot_sync (
    .source_clk           (pclk_tree),
    .source_rst_n         (apb_core_handshake_rst_n),
    .request              (snapshot_request),
    .request_clear        (snapshot_clear),
    .busy                 (snapshot_busy),
    .dest_clk             (clk_core_tree),
    .dest_handshake_rst_n (core_handshake_rst_n),
    .snap_take            (snap_take),
    .snap_clear           (snap_clear)
  );

  es_pulse_sync u_link_error_sync (
    .source_clk   (clk_core_tree),
    .source_rst_n (core_handshake_rst_n),
    .pulse_in     (link_error),
    .dest_clk     (pclk_tree),
    .dest_rst_n   (apb_core_handshake_rst_n),
    .pulse_out    (link_error_pulse)
  );

  // core front end
  logic            wr_valid;
  logic [1023:0]   wr_data;
  logic            wr_first;
  logic            wr_last;
  logic [7:0]      wr_bytes;
  logic            pub_valid;
  es_desc_t        pub_desc;
  logic [10:0]     free_cells;
  logic [9:0]      free_desc;
  logic            buffer_init;
  logic [2:0]      first_beats;
  logic            first_beat_started;

  es_front #(
    .NUM_BANKS (NUM_BANKS)
  ) u_front (
    .clk               (clk_core_tree),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_data           (in_data),
    .in_sop            (in_sop),
    .in_eop            (in_eop),
    .in_empty          (in_empty),
    .in_timestamp      (in_timestamp),
    .in_port           (in_port),
    .wr_valid          (wr_valid),
    .wr_data           (wr_data),
    .wr_first          (wr_first),
    .wr_last           (wr_last),
    .wr_bytes          (wr_bytes),
    .pub_valid         (pub_valid),
    .pub_desc          (pub_desc),
    .free_cells        (free_cells),
    .free_desc         (free_desc),
    .buffer_init       (buffer_init),
    .link_error        (link_error),
    .cfg_core_valid    (cfg_core_valid),
    .cfg_smooth_weight (cfg_smooth_weight),
    .cfg_trim_thr      (cfg_trim_thr),
    .cfg_drop_thr      (cfg_drop_thr),
    .cfg_snap          (cfg_snap),
    .cfg_class         (cfg_class),
    .snap_take         (snap_take),
    .snap_clear        (snap_clear),
    .snap_counts       (snap_counts),
    .snap_used_cells   (snap_used_cells),
    .snap_used_desc    (snap_used_desc),
    .first_beat_started (first_beat_started),
    .first_beats (first_beats),
    .snap_lost         (snap_lost)
  );

  // core back end
  logic             ef_push;
  es_egress_entry_t ef_entry;
  logic [2:0]       ef_free;
  logic             egress_reset;

  assign first_beat_started = ef_push && ef_entry.sop;

  es_buffer #(
    .NUM_BANKS (NUM_BANKS)
  ) u_buffer (
    .clk         (clk_core_tree),
    .core_rst_n   (core_rst_n),
    .egress_reset (egress_reset),
    .scan_en     (scan_en),
    .wr_valid    (wr_valid),
    .wr_data     (wr_data),
    .wr_first    (wr_first),
    .wr_last     (wr_last),
    .wr_bytes    (wr_bytes),
    .pub_valid   (pub_valid),
    .pub_desc    (pub_desc),
    .free_cells  (free_cells),
    .free_desc   (free_desc),
    .buffer_init (buffer_init),
    .link_error  (link_error),
    .first_beats (first_beats),
    .ef_push     (ef_push),
    .ef_entry    (ef_entry),
    .ef_free     (ef_free)
  );

  // egress
  es_egress u_egress (
    .clk_core      (clk_core_tree),
    .clk_mac       (clk_mac_tree),
    .core_rst_seen_n (core_rst_seen_mac_n),
    .mac_rst_n     (mac_rst_n),
    .scan_en       (scan_en),
    .ef_push       (ef_push),
    .ef_entry      (ef_entry),
    .ef_free       (ef_free),
    .egress_reset  (egress_reset),
    .cfg_mac_valid (cfg_mac_valid),
    .cfg_hold      (cfg_hold),
    .cfg_rate      (cfg_rate),
    .cfg_depth     (cfg_depth),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_sop       (out_sop),
    .out_eop       (out_eop),
    .out_empty     (out_empty),
    .out_timestamp (out_timestamp),
    .out_port      (out_port)
  );

  assign scan_out = '0;

endmodule
