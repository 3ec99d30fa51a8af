module es_verdict
  import es_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,

  input  logic               beat_valid,
  input  logic               beat_sop,
  input  logic [63:0]        beat_timestamp,
  input  logic [3:0]         beat_port,

  input  logic [10:0]        occupancy,
  input  logic [10:0]        free_cells,
  input  logic [9:0]         free_desc,
  input  logic               buffer_init,
  input  logic               link_error,

  input  logic [3:0][10:0]   cfg_trim_thr,
  input  logic [3:0][10:0]   cfg_drop_thr,
  input  logic [15:0][13:0]  cfg_snap,
  input  logic [15:0][1:0]   cfg_class,

  output logic [63:0]        packet_timestamp,
  output logic [3:0]         packet_port,
  output logic [1:0]         packet_class,
  output logic [13:0]        packet_snap_last,
  output logic               verdict_full,
  output logic               verdict_trim
);

  localparam logic [13:0] SNAP_LIMIT = 14'(MAX_PACKET_BYTES);
  localparam logic [10:0] FULL_CELLS = 11'(MAX_PACKET_CELLS + CELL_RESERVE);
  localparam logic [10:0] TRIM_MARGIN = 11'(1 + CELL_RESERVE);
  localparam logic [9:0]  DESC_NEEDED = 10'(DESC_RESERVE);

  logic [1:0]  class_lookup;
  logic [13:0] snap_raw;
  logic [13:0] snap_last_lookup;
  logic [3:0]  drop_level_by_class;
  logic [3:0]  trim_level_by_class;
  logic [6:0]  trim_room_lookup;
  logic        head_load;
  logic        head_clk;

  logic        head_drop_level;
  logic        head_trim_level;
  logic        head_full_room;
  logic        head_room_low;
  logic [6:0]  head_room;
  logic        head_desc_ok;
  logic        head_blocked;
  logic        trim_room;
  logic        admissible;

  // V1: port lookups
  assign class_lookup = cfg_class[beat_port];
  assign snap_raw = cfg_snap[beat_port];

  // The snap length is kept as S - 1, whose upper bits give the index of the
  // last stored cell and whose lower bits give its byte count less one.
  assign snap_last_lookup = (snap_raw == 14'b0 || snap_raw > SNAP_LIMIT) ? SNAP_LIMIT - 14'd1 : snap_raw - 14'd1;

  // V1: thresholds of every class, then select
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      drop_level_by_class[c] = occupancy >= cfg_drop_thr[c];
      trim_level_by_class[c] = occupancy >= cfg_trim_thr[c];
    end
  end

  // V1: free counts
  assign trim_room_lookup = free_cells[6:0] - TRIM_MARGIN[6:0];

  // head registers
  assign head_load = beat_valid & beat_sop;

  es_clock_gate u_cg_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    packet_timestamp <= beat_timestamp;
    packet_port <= beat_port;
    packet_class <= class_lookup;
    packet_snap_last <= snap_last_lookup;
    head_drop_level <= drop_level_by_class[class_lookup];
    head_trim_level <= trim_level_by_class[class_lookup];
    head_full_room <= free_cells >= FULL_CELLS;
    head_room_low <= free_cells < TRIM_MARGIN;
    head_room <= trim_room_lookup;
    head_desc_ok <= free_desc >= DESC_NEEDED;
    head_blocked <= buffer_init | link_error;
  end

  // V2: trim needs ceil(S/128) + 2 free cells, that is F - 3 >= (S - 1) >> 7.
  // head_room holds F - 3 in seven bits, which is exact below the full-verdict
  // count, and every snap length needs fewer cells than that.
  assign trim_room = head_full_room | (!head_room_low && packet_snap_last[13:7] <= head_room);

  // V2: verdict table
  // A head that meets a link error or the buffer initialisation is dropped,
  // because the writer takes no cells until the free lists are rebuilt.
  assign admissible = !head_blocked && head_desc_ok && !head_drop_level;
  assign verdict_full = admissible && !head_trim_level && head_full_room;
  assign verdict_trim = admissible && !verdict_full && trim_room;

endmodule
