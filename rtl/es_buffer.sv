module es_buffer
  import es_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             egress_reset,
  input  logic             scan_en,

  input  logic             wr_valid,
  input  logic [1023:0]    wr_data,
  input  logic             wr_first,
  input  logic             wr_last,
  input  logic [7:0]       wr_bytes,
  input  logic             pub_valid,
  input  es_desc_t         pub_desc,
  output logic [10:0]      free_cells,
  output logic [9:0]       free_desc,
  output logic             buffer_init,
  output logic             link_error,
  output logic [2:0]       first_beats,

  output logic             ef_push,
  output es_egress_entry_t ef_entry,
  input  logic [2:0]       ef_free
);

  localparam int ENTRY_BITS = $bits(es_desc_t) + 10;

  logic                             slot;
  logic                             announce_valid;
  logic [1:0]                       announce_bank;
  logic                             reclaim_valid;
  logic [9:0]                       reclaim_cell;
  logic [NUM_BANKS-1:0]             bank_nonzero;
  logic [SLICES-1:0][NUM_BANKS-1:0] write_select;
  logic [SLICES-1:0][7:0]           write_index;
  logic                             link_write_valid;
  logic [1:0]                       link_write_bank;
  logic [7:0]                       link_write_index;
  logic [33:0]                      link_write_data;
  logic                             desc_valid;
  logic [ENTRY_BITS-1:0]            desc_entry;
  logic                             pop;
  logic                             head_valid;
  logic [ENTRY_BITS-1:0]            head_entry;
  logic [SLICES-1:0][NUM_BANKS-1:0] read_select;
  logic [SLICES-1:0][7:0]           read_index;
  logic [1023:0]                    read_data;
  logic                             link_read_valid;
  logic [1:0]                       link_read_bank;
  logic [7:0]                       link_read_index;
  logic [33:0]                      link_read_data;
  logic [NUM_BANKS-1:0]             link_queue_full;

  es_cell_writer #(
    .NUM_BANKS (NUM_BANKS)
  ) u_cell_writer (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .restart          (link_error),
    .wr_valid         (wr_valid),
    .wr_first         (wr_first),
    .wr_last          (wr_last),
    .wr_bytes         (wr_bytes),
    .pub_valid        (pub_valid),
    .pub_desc         (pub_desc),
    .free_cells       (free_cells),
    .free_desc        (free_desc),
    .buffer_init      (buffer_init),
    .announce_valid   (announce_valid),
    .announce_bank    (announce_bank),
    .reclaim_valid    (reclaim_valid),
    .reclaim_cell     (reclaim_cell),
    .desc_release     (pop),
    .bank_nonzero     (bank_nonzero),
    .write_select     (write_select),
    .write_index      (write_index),
    .link_write_valid (link_write_valid),
    .link_write_bank  (link_write_bank),
    .link_write_index (link_write_index),
    .link_write_data  (link_write_data),
    .desc_valid       (desc_valid),
    .desc_entry       (desc_entry)
  );

  es_packet_memory #(
    .NUM_BANKS (NUM_BANKS)
  ) u_packet_memory (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .restart          (link_error),
    .wr_valid         (wr_valid),
    .wr_data          (wr_data),
    .write_select     (write_select),
    .write_index      (write_index),
    .read_select      (read_select),
    .read_index       (read_index),
    .read_data        (read_data),
    .link_write_valid (link_write_valid),
    .link_write_bank  (link_write_bank),
    .link_write_index (link_write_index),
    .link_write_data  (link_write_data),
    .link_read_valid  (link_read_valid),
    .link_read_bank   (link_read_bank),
    .link_read_index  (link_read_index),
    .link_read_data   (link_read_data),
    .link_queue_full  (link_queue_full)
  );

  es_desc_fifo u_desc_fifo (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .restart    (link_error),
    .slot       (slot),
    .in_valid   (desc_valid),
    .in_entry   (desc_entry),
    .pop        (pop),
    .head_valid (head_valid),
    .head_entry (head_entry)
  );

  es_read_engine #(
    .NUM_BANKS (NUM_BANKS)
  ) u_read_engine (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .egress_reset    (egress_reset),
    .scan_en         (scan_en),
    .buffer_init     (buffer_init),
    .slot            (slot),
    .link_error      (link_error),
    .first_beats (first_beats),
    .head_valid      (head_valid),
    .head_entry      (head_entry),
    .pop             (pop),
    .wr_valid        (wr_valid),
    .bank_nonzero    (bank_nonzero),
    .announce_valid  (announce_valid),
    .announce_bank   (announce_bank),
    .reclaim_valid   (reclaim_valid),
    .reclaim_cell    (reclaim_cell),
    .read_select     (read_select),
    .read_index      (read_index),
    .read_data       (read_data),
    .link_read_valid (link_read_valid),
    .link_read_bank  (link_read_bank),
    .link_read_index (link_read_index),
    .link_read_data  (link_read_data),
    .link_queue_full (link_queue_full),
    .ef_free         (ef_free),
    .ef_push         (ef_push),
    .ef_entry        (ef_entry)
  );

endmodule
