module es_egress
  import es_pkg::*;
(
  input  logic             clk_core,
  input  logic             clk_mac,
  input  logic             core_rst_seen_n,
  input  logic             mac_rst_n,
  input  logic             scan_en,

  input  logic             ef_push,
  input  es_egress_entry_t ef_entry,
  output logic [2:0]       ef_free,
  output logic             egress_reset,

  input  logic             cfg_mac_valid,
  input  logic             cfg_hold,
  input  logic [23:0]      cfg_rate,
  input  logic [19:0]      cfg_depth,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [1023:0]    out_data,
  output logic             out_sop,
  output logic             out_eop,
  output logic [6:0]       out_empty,
  output logic [63:0]      out_timestamp,
  output logic [3:0]       out_port
);

  logic             head_valid;
  logic             head_more;
  logic             head_take;
  logic             core_reset;
  es_egress_entry_t head_entry;

  logic             credit_ok;
  logic             start;
  logic [13:0]      start_length;

  logic             beat_valid;
  logic             beat_ready;
  logic [1023:0]    beat_data;
  logic             beat_sop;
  logic             beat_eop;
  logic [6:0]       beat_empty;
  logic [63:0]      beat_timestamp;
  logic [3:0]       beat_port;
  logic             skid_valid;
  logic             skid_flush;

  es_egress_fifo u_fifo (
    .clk_core   (clk_core),
    .clk_mac    (clk_mac),
    .core_rst_seen_n (core_rst_seen_n),
    .mac_rst_n  (mac_rst_n),
    .scan_en    (scan_en),
    .ef_push    (ef_push),
    .ef_entry   (ef_entry),
    .ef_free    (ef_free),
    .head_take    (head_take),
    .head_valid   (head_valid),
    .head_more    (head_more),
    .head_entry   (head_entry),
    .core_reset   (core_reset),
    .egress_reset (egress_reset)
  );

  es_shaper u_shaper (
    .clk_mac       (clk_mac),
    .mac_rst_n     (mac_rst_n),
    .cfg_mac_valid (cfg_mac_valid),
    .cfg_hold      (cfg_hold),
    .cfg_rate      (cfg_rate),
    .cfg_depth     (cfg_depth),
    .start         (start),
    .start_length  (start_length),
    .credit_ok     (credit_ok)
  );

  es_trailer_merge u_merge (
    .clk_mac        (clk_mac),
    .mac_rst_n      (mac_rst_n),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_more      (head_more),
    .head_entry     (head_entry),
    .head_take      (head_take),
    .credit_ok      (credit_ok),
    .start          (start),
    .start_length   (start_length),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_sop       (beat_sop),
    .beat_eop       (beat_eop),
    .beat_empty     (beat_empty),
    .beat_timestamp (beat_timestamp),
    .beat_port      (beat_port),
    .skid_valid     (skid_valid),
    .skid_flush     (skid_flush)
  );

  es_out_skid u_out (
    .clk_mac        (clk_mac),
    .mac_rst_n      (mac_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_sop       (beat_sop),
    .beat_eop       (beat_eop),
    .beat_empty     (beat_empty),
    .beat_timestamp (beat_timestamp),
    .beat_port      (beat_port),
    .skid_flush     (skid_flush),
    .skid_valid     (skid_valid),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_sop        (out_sop),
    .out_eop        (out_eop),
    .out_empty      (out_empty),
    .out_timestamp  (out_timestamp),
    .out_port       (out_port)
  );

endmodule
