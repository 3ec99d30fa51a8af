module es_counters
  import es_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                          clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,

  input  logic                          count_valid,
  input  logic [1:0]                    count_class,
  input  logic [1:0]                    count_kind,

  input  logic                          link_error,
  input  logic                          first_beat_started,
  input  logic [2:0]                    first_beats,

  input  logic [10:0]                   free_cells,
  input  logic [9:0]                    free_desc,
  input  logic                          buffer_init,
  input  logic                          cfg_core_valid,

  input  logic                          snap_take,
  input  logic                          snap_clear,
  output logic [NUM_COUNTERS-1:0][31:0] snap_counts,
  output logic [10:0]                   snap_used_cells,
  output logic [9:0]                    snap_used_desc,
  output logic [31:0]                   snap_lost
);

  localparam logic [10:0] TOTAL_CELLS = 11'(NUM_BANKS * BANK_CELLS);
  localparam logic [9:0]  TOTAL_DESC = 10'(DESC_ENTRIES);

  logic [NUM_COUNTERS-1:0]       counter_hit;
  logic [NUM_COUNTERS-1:0][31:0] counter_increment;
  logic [NUM_COUNTERS-1:0][31:0] counter_next;
  logic                          counter_clear;
  logic                          snapshot_load;
  logic                          snapshot_clk;
  logic                          configured;
  logic                          snapshot_reset;

  assign counter_clear = snap_take & snap_clear;

  // per-class packet counters
  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_counter
    logic        counter_load;
    logic        counter_clk;
    logic [31:0] value;

    assign counter_hit[i] = count_valid && count_class == 2'(i / 3) && count_kind == 2'(i % 3);
    assign counter_increment[i] = value + 32'd1;
    assign counter_next[i] = counter_hit[i] ? counter_increment[i] : value;
    assign counter_load = counter_hit[i] | counter_clear | !core_rst_n;

    es_clock_gate u_cg_counter (
      .clk         (clk),
      .enable      (counter_load),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // The clear wins over the increment of the same cycle, which the
    // snapshot has taken.
    always_ff @(posedge counter_clk) begin
      if (!core_rst_n || counter_clear) begin
        value <= 32'd0;
      end else begin
        value <= counter_next[i];
      end
    end
  end

  // snapshot registers
  // A clk_core reset clears them when the configuration first arrives after
  // it. The APB side sends it only once it has seen the reset, and from then
  // until the domain is ready it answers their reads with an error, so that
  // no read finds them changing.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      configured <= 1'b0;
    end else begin
      configured <= cfg_core_valid;
    end
  end

  assign snapshot_reset = cfg_core_valid && !configured;
  assign snapshot_load = snap_take | snapshot_reset;

  es_clock_gate u_cg_snapshot (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (snapshot_reset) begin
      snap_counts <= '0;
      snap_used_cells <= 11'd0;
      snap_used_desc <= 10'd0;
    end else begin
      snap_counts <= counter_next;
      // the free count reads 0 while the buffer is initialised
      snap_used_cells <= buffer_init ? 11'd0 : TOTAL_CELLS - free_cells;
      snap_used_desc <= TOTAL_DESC - free_desc;
    end
  end

  // lost packets (change lost_count)
  es_lost_count u_lost_count (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .counted            (count_valid && count_kind != 2'd2),
    .link_error         (link_error),
    .first_beat_started (first_beat_started),
    .first_beats        (first_beats),
    .snapshot_reset     (snapshot_reset),
    .snap_take          (snap_take),
    .snap_clear         (snap_clear),
    .snap_lost          (snap_lost)
  );

  // invariants
  assert property (@(posedge clk) disable iff (!core_rst_n) count_valid |-> count_kind != 2'd3);

endmodule
