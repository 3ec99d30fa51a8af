module es_shaper (
  input  logic        clk_mac,
  input  logic        mac_rst_n,

  input  logic        cfg_mac_valid,
  input  logic        cfg_hold,
  input  logic [23:0] cfg_rate,
  input  logic [19:0] cfg_depth,

  input  logic        start,
  input  logic [13:0] start_length,
  output logic        credit_ok
);

  localparam int FRACTION_BITS = 16;
  localparam int LEVEL_BITS = 38;
  localparam logic [14:0] TRAILER_LENGTH = 15'(es_pkg::TRAILER_BYTES);

  logic signed [LEVEL_BITS-1:0] level;
  logic signed [LEVEL_BITS-1:0] level_next;
  logic signed [LEVEL_BITS:0]   level_wide;
  logic signed [LEVEL_BITS:0]   rate;
  logic signed [LEVEL_BITS:0]   ceiling;
  logic signed [LEVEL_BITS:0]   charge;
  logic signed [LEVEL_BITS-1:0] refill;
  logic signed [LEVEL_BITS-1:0] refill_charged;
  logic signed [LEVEL_BITS:0]   room_idle;
  logic signed [LEVEL_BITS:0]   room_started;
  logic [14:0]                  egress_length;
  logic signed [LEVEL_BITS-1:0] cfg_depth_level;

  assign level_wide = (LEVEL_BITS + 1)'(level);
  assign rate = (LEVEL_BITS + 1)'({1'b0, cfg_rate});
  assign ceiling = (LEVEL_BITS + 1)'({1'b0, cfg_depth, FRACTION_BITS'(0)});
  assign egress_length = 15'(start_length) + TRAILER_LENGTH;
  assign cfg_depth_level = LEVEL_BITS'({cfg_depth, FRACTION_BITS'(0)});
  assign charge = (LEVEL_BITS + 1)'({1'b0, egress_length, FRACTION_BITS'(0)});

  // Each sum and each comparison with the ceiling is a separate
  // multi-operand sum, so that none waits for another carry chain and
  // start only steers the last multiplexer.
  assign refill = LEVEL_BITS'(level_wide + rate);
  assign refill_charged = LEVEL_BITS'(level_wide + rate - charge);
  assign room_idle = ceiling - level_wide - rate;
  assign room_started = ceiling - level_wide - rate + charge;

  always_comb begin
    if (start) begin
      level_next = room_started[LEVEL_BITS] ? cfg_depth_level : refill_charged;
    end else begin
      level_next = room_idle[LEVEL_BITS] ? cfg_depth_level : refill;
    end
  end

  // The level stays at 0 until the configuration is valid, so that it
  // starts from 0 at the first cycle in which a packet may start.
  always_ff @(posedge clk_mac) begin
    if (!mac_rst_n || !cfg_mac_valid) begin
      level <= '0;
    end else begin
      level <= level_next;
    end
  end

  assign credit_ok = !level[LEVEL_BITS-1] && !cfg_hold && cfg_mac_valid;

  // invariants
  level_within_ceiling : assert property (
    @(posedge clk_mac) disable iff (!mac_rst_n)
    cfg_mac_valid |-> level_next <= cfg_depth_level
  );

  start_only_with_credit : assert property (
    @(posedge clk_mac) disable iff (!mac_rst_n)
    start |-> credit_ok
  );

endmodule
