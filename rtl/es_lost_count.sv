module es_lost_count (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        counted,
  input  logic        link_error,
  input  logic        first_beat_started,
  input  logic [2:0]  first_beats,

  input  logic        snap_take,
  input  logic        snap_clear,
  input  logic        snapshot_reset,
  output logic [31:0] snap_lost
);

  // Waiting packets were counted as admitted or trimmed and have not started
  // on the egress. A link error adds those of its own cycle to the lost count.
  // The events are taken one cycle late, from registers beside the
  // arithmetic, since the units that give them lie far apart, and the error
  // and the snapshot two cycles late, so that the addition reads registers
  // alone. No event can follow an error in the next cycle, and a snapshot
  // reaches pclk through a synchronizer, so the late cycles are not seen at
  // the registers.
  logic        event_load;
  logic        event_clk;
  logic        counted_late;
  logic        started_late;
  logic [2:0]  stages_late;
  logic [2:0]  stages_earlier;
  logic        error_late;
  logic        error_earlier;
  logic        take_late;
  logic        take_earlier;
  logic        clear_late;
  logic        clear_earlier;
  logic [1:0]  flushed;
  logic [9:0]  waiting;
  logic [9:0]  waiting_kept;
  logic        waiting_load;
  logic        waiting_clk;
  logic [31:0] lost;
  logic [31:0] lost_next;
  logic        lost_clear;
  logic        lost_load;
  logic        lost_clk;
  logic        snapshot_load;
  logic        snapshot_clk;

  // events, one and two cycles late
  assign event_load = counted | first_beat_started | (first_beats != 3'd0) | link_error | snap_take
                    | counted_late | started_late | (stages_late != 3'd0) | (stages_earlier != 3'd0)
                    | error_late | error_earlier | take_late | take_earlier | !core_rst_n;

  es_clock_gate u_cg_event (
    .clk         (clk),
    .enable      (event_load),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (!core_rst_n) begin
      counted_late <= 1'b0;
      started_late <= 1'b0;
      stages_late <= 3'd0;
      stages_earlier <= 3'd0;
      error_late <= 1'b0;
      error_earlier <= 1'b0;
      take_late <= 1'b0;
      take_earlier <= 1'b0;
      clear_late <= 1'b0;
      clear_earlier <= 1'b0;
    end else begin
      counted_late <= counted;
      started_late <= first_beat_started;
      stages_late <= first_beats;
      stages_earlier <= stages_late;
      error_late <= link_error;
      error_earlier <= error_late;
      take_late <= snap_take;
      take_earlier <= take_late;
      clear_late <= snap_clear;
      clear_earlier <= clear_late;
    end
  end

  // First beats that left a push stage without reaching the next, or the
  // egress FIFO, were discarded. The registers themselves tell, so a MAC
  // reset that one stage takes at an edge and another does not is counted
  // as the stages saw it. Those discarded by an error are lost to it.
  assign flushed = error_earlier ? 2'd0
                 : 2'(stages_earlier[0] && !stages_late[1]) + 2'(stages_earlier[1] && !stages_late[2])
                   + 2'(stages_earlier[2] && !started_late);

  assign waiting_kept = waiting + 10'(counted_late) - 10'(started_late) - 10'(flushed);
  assign lost_next = error_earlier ? lost + 32'(waiting) : lost;

  // waiting packets
  assign waiting_load = counted_late | started_late | (flushed != 2'd0) | error_earlier | !core_rst_n;

  es_clock_gate u_cg_waiting (
    .clk         (clk),
    .enable      (waiting_load),
    .test_enable (scan_en),
    .gated_clk   (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    if (!core_rst_n || error_earlier) begin
      waiting <= 10'd0;
    end else begin
      waiting <= waiting_kept;
    end
  end

  // lost counter
  assign lost_clear = take_earlier & clear_earlier;
  assign lost_load = error_earlier | lost_clear | !core_rst_n;

  es_clock_gate u_cg_lost (
    .clk         (clk),
    .enable      (lost_load),
    .test_enable (scan_en),
    .gated_clk   (lost_clk)
  );

  // the clear wins over the error of the same cycle, which the snapshot has taken
  always_ff @(posedge lost_clk) begin
    if (!core_rst_n || lost_clear) begin
      lost <= 32'd0;
    end else begin
      lost <= lost_next;
    end
  end

  // snapshot register
  assign snapshot_load = take_earlier | snapshot_reset;

  es_clock_gate u_cg_snapshot (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (snapshot_reset) begin
      snap_lost <= 32'd0;
    end else begin
      snap_lost <= lost_next;
    end
  end

  // invariants
  waiting_never_wraps : assert property (@(posedge clk) disable iff (!core_rst_n)
    11'(waiting) + 11'(counted_late) >= 11'(started_late) + 11'(flushed) && waiting != 10'h3FF);

  nothing_follows_an_error : assert property (@(posedge clk) disable iff (!core_rst_n)
    error_late |-> !(counted || first_beat_started || link_error));

endmodule
