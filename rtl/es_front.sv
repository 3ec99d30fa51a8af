module es_front
  import es_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                          clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,

  input  logic                          in_valid,
  output logic                          in_ready,
  input  logic [1023:0]                 in_data,
  input  logic                          in_sop,
  input  logic                          in_eop,
  input  logic [6:0]                    in_empty,
  input  logic [63:0]                   in_timestamp,
  input  logic [3:0]                    in_port,

  output logic                          wr_valid,
  output logic [1023:0]                 wr_data,
  output logic                          wr_first,
  output logic                          wr_last,
  output logic [7:0]                    wr_bytes,
  output logic                          pub_valid,
  output es_desc_t                      pub_desc,
  input  logic [10:0]                   free_cells,
  input  logic [9:0]                    free_desc,
  input  logic                          buffer_init,
  input  logic                          link_error,
  input  logic                          first_beat_started,
  input  logic [2:0]                    first_beats,

  input  logic                          cfg_core_valid,
  input  logic [3:0]                    cfg_smooth_weight,
  input  logic [NUM_CLASSES-1:0][10:0]  cfg_trim_thr,
  input  logic [NUM_CLASSES-1:0][10:0]  cfg_drop_thr,
  input  logic [NUM_PORTS-1:0][13:0]    cfg_snap,
  input  logic [NUM_PORTS-1:0][1:0]     cfg_class,
  input  logic                          snap_take,
  input  logic                          snap_clear,
  output logic [NUM_COUNTERS-1:0][31:0] snap_counts,
  output logic [10:0]                   snap_used_cells,
  output logic [9:0]                    snap_used_desc,
  output logic [31:0]                   snap_lost
);

  logic          beat_valid;
  logic          beat_sop;
  logic          beat_eop;
  logic [1023:0] beat_data;
  logic [6:0]    beat_empty;
  logic [63:0]   beat_timestamp;
  logic [3:0]    beat_port;
  logic          count_valid;
  logic [1:0]    count_class;
  logic [1:0]    count_kind;

  es_ingress u_ingress (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_sop         (in_sop),
    .in_eop         (in_eop),
    .in_empty       (in_empty),
    .in_timestamp   (in_timestamp),
    .in_port        (in_port),
    .buffer_init    (buffer_init),
    .cfg_core_valid (cfg_core_valid),
    .beat_valid     (beat_valid),
    .beat_sop       (beat_sop),
    .beat_eop       (beat_eop),
    .beat_data      (beat_data),
    .beat_empty     (beat_empty),
    .beat_timestamp (beat_timestamp),
    .beat_port      (beat_port)
  );

  es_admission #(
    .NUM_BANKS (NUM_BANKS)
  ) u_admission (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid),
    .beat_sop          (beat_sop),
    .beat_eop          (beat_eop),
    .beat_data         (beat_data),
    .beat_empty        (beat_empty),
    .beat_timestamp    (beat_timestamp),
    .beat_port         (beat_port),
    .free_cells        (free_cells),
    .free_desc         (free_desc),
    .buffer_init       (buffer_init),
    .link_error        (link_error),
    .cfg_smooth_weight (cfg_smooth_weight),
    .cfg_trim_thr      (cfg_trim_thr),
    .cfg_drop_thr      (cfg_drop_thr),
    .cfg_snap          (cfg_snap),
    .cfg_class         (cfg_class),
    .wr_valid          (wr_valid),
    .wr_data           (wr_data),
    .wr_first          (wr_first),
    .wr_last           (wr_last),
    .wr_bytes          (wr_bytes),
    .pub_valid         (pub_valid),
    .pub_desc          (pub_desc),
    .count_valid       (count_valid),
    .count_class       (count_class),
    .count_kind        (count_kind)
  );

  es_counters #(
    .NUM_BANKS (NUM_BANKS)
  ) u_counters (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .count_valid     (count_valid),
    .count_class     (count_class),
    .count_kind      (count_kind),
    .link_error         (link_error),
    .first_beat_started (first_beat_started),
    .first_beats        (first_beats),
    .free_cells      (free_cells),
    .free_desc       (free_desc),
    .buffer_init     (buffer_init),
    .cfg_core_valid  (cfg_core_valid),
    .snap_take       (snap_take),
    .snap_clear      (snap_clear),
    .snap_counts     (snap_counts),
    .snap_used_cells (snap_used_cells),
    .snap_used_desc  (snap_used_desc),
    .snap_lost       (snap_lost)
  );

endmodule
