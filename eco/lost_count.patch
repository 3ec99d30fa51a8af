diff -ruN a/rtl/egress_shaper.sv b/rtl/egress_shaper.sv
--- a/rtl/egress_shaper.sv
+++ b/rtl/egress_shaper.sv
@@ -174,6 +174,7 @@
   logic [NUM_COUNTERS-1:0][31:0]    snap_counts;
   logic [10:0]                      snap_used_cells;
   logic [9:0]                       snap_used_desc;
+  logic [31:0]                      snap_lost;
 
   es_apb_regs u_apb_regs (
     .clk                  (pclk_tree),
@@ -210,7 +211,8 @@
     .image_class          (image_class),
     .snap_counts          (snap_counts),
     .snap_used_cells      (snap_used_cells),
-    .snap_used_desc       (snap_used_desc)
+    .snap_used_desc       (snap_used_desc),
+    .snap_lost            (snap_lost)
   );
 
   // core configuration
@@ -296,6 +298,8 @@
   logic [10:0]     free_cells;
   logic [9:0]      free_desc;
   logic            buffer_init;
+  logic [2:0]      first_beats;
+  logic            first_beat_started;
 
   es_front #(
     .NUM_BANKS (NUM_BANKS)
@@ -332,7 +336,10 @@
     .snap_clear        (snap_clear),
     .snap_counts       (snap_counts),
     .snap_used_cells   (snap_used_cells),
-    .snap_used_desc    (snap_used_desc)
+    .snap_used_desc    (snap_used_desc),
+    .first_beat_started (first_beat_started),
+    .first_beats (first_beats),
+    .snap_lost         (snap_lost)
   );
 
   // core back end
@@ -340,6 +347,8 @@
   es_egress_entry_t ef_entry;
   logic [2:0]       ef_free;
 
+  assign first_beat_started = ef_push && ef_entry.sop;
+
   es_buffer #(
     .NUM_BANKS (NUM_BANKS)
   ) u_buffer (
@@ -358,6 +367,7 @@
     .free_desc   (free_desc),
     .buffer_init (buffer_init),
     .link_error  (link_error),
+    .first_beats (first_beats),
     .ef_push     (ef_push),
     .ef_entry    (ef_entry),
     .ef_free     (ef_free)
diff -ruN a/rtl/es_apb_regs.sv b/rtl/es_apb_regs.sv
--- a/rtl/es_apb_regs.sv
+++ b/rtl/es_apb_regs.sv
@@ -40,7 +40,8 @@
 
   input  logic [11:0][31:0]   snap_counts,
   input  logic [10:0]         snap_used_cells,
-  input  logic [9:0]          snap_used_desc
+  input  logic [9:0]          snap_used_desc,
+  input  logic [31:0]         snap_lost
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4553_4801;
@@ -57,6 +58,7 @@
   logic        hit_class_thr;
   logic        hit_port_cfg;
   logic        hit_counter;
+  logic        hit_lost;
   logic        hit_occupancy;
   logic [1:0]  class_index;
   logic [3:0]  port_index;
@@ -110,6 +112,7 @@
   assign hit_port_cfg  = aligned && word[9:4] == 6'd1;
   assign hit_counter   = aligned && word[9:4] == 6'd4 && word[1:0] != 2'd3;
   assign hit_occupancy = aligned && word == 10'd80;
+  assign hit_lost      = aligned && word == 10'd81;
 
   assign class_index   = word[1:0];
   assign port_index    = word[3:0];
@@ -118,7 +121,7 @@
 
   // access classification
   assign core_config        = hit_smooth | hit_class_thr | hit_port_cfg;
-  assign core_snapshot_read = hit_counter | hit_occupancy;
+  assign core_snapshot_read = hit_counter | hit_occupancy | hit_lost;
   assign core_domain        = core_config | hit_snapshot | core_snapshot_read;
   assign mac_domain         = hit_mac_ctrl | hit_rate | hit_depth;
   assign known              = hit_id | hit_status | core_domain | mac_domain;
@@ -173,7 +176,8 @@
                            : counter_kind == 2'd1 ? snap_class_counts[1]
                            : snap_class_counts[0];
 
-  assign snap_word = hit_occupancy ? {6'b0, snap_used_desc, 5'b0, snap_used_cells} : snap_count;
+  assign snap_word = hit_lost ? snap_lost
+                   : hit_occupancy ? {6'b0, snap_used_desc, 5'b0, snap_used_cells} : snap_count;
 
   always_comb begin
     read_data = '0;
diff -ruN a/rtl/es_buffer.sv b/rtl/es_buffer.sv
--- a/rtl/es_buffer.sv
+++ b/rtl/es_buffer.sv
@@ -19,6 +19,7 @@
   output logic [9:0]       free_desc,
   output logic             buffer_init,
   output logic             link_error,
+  output logic [2:0]       first_beats,
 
   output logic             ef_push,
   output es_egress_entry_t ef_entry,
@@ -133,6 +134,7 @@
     .buffer_init     (buffer_init),
     .slot            (slot),
     .link_error      (link_error),
+    .first_beats (first_beats),
     .head_valid      (head_valid),
     .head_entry      (head_entry),
     .pop             (pop),
diff -ruN a/rtl/es_counters.sv b/rtl/es_counters.sv
--- a/rtl/es_counters.sv
+++ b/rtl/es_counters.sv
@@ -11,6 +11,10 @@
   input  logic [1:0]                    count_class,
   input  logic [1:0]                    count_kind,
 
+  input  logic                          link_error,
+  input  logic                          first_beat_started,
+  input  logic [2:0]                    first_beats,
+
   input  logic [10:0]                   free_cells,
   input  logic [9:0]                    free_desc,
 
@@ -18,7 +22,8 @@
   input  logic                          snap_clear,
   output logic [NUM_COUNTERS-1:0][31:0] snap_counts,
   output logic [10:0]                   snap_used_cells,
-  output logic [9:0]                    snap_used_desc
+  output logic [9:0]                    snap_used_desc,
+  output logic [31:0]                   snap_lost
 );
 
   localparam logic [10:0] TOTAL_CELLS = 11'(NUM_BANKS * BANK_CELLS);
@@ -84,6 +89,20 @@
     end
   end
 
+  // lost packets (change lost_count)
+  es_lost_count u_lost_count (
+    .clk                (clk),
+    .core_rst_n         (core_rst_n),
+    .scan_en            (scan_en),
+    .counted            (count_valid && count_kind != 2'd2),
+    .link_error         (link_error),
+    .first_beat_started (first_beat_started),
+    .first_beats        (first_beats),
+    .snap_take          (snap_take),
+    .snap_clear         (snap_clear),
+    .snap_lost          (snap_lost)
+  );
+
   // invariants
   assert property (@(posedge clk) disable iff (!core_rst_n) count_valid |-> count_kind != 2'd3);
 
diff -ruN a/rtl/es_front.sv b/rtl/es_front.sv
--- a/rtl/es_front.sv
+++ b/rtl/es_front.sv
@@ -27,6 +27,8 @@
   input  logic [9:0]                    free_desc,
   input  logic                          buffer_init,
   input  logic                          link_error,
+  input  logic                          first_beat_started,
+  input  logic [2:0]                    first_beats,
 
   input  logic                          cfg_core_valid,
   input  logic [3:0]                    cfg_smooth_weight,
@@ -38,7 +40,8 @@
   input  logic                          snap_clear,
   output logic [NUM_COUNTERS-1:0][31:0] snap_counts,
   output logic [10:0]                   snap_used_cells,
-  output logic [9:0]                    snap_used_desc
+  output logic [9:0]                    snap_used_desc,
+  output logic [31:0]                   snap_lost
 );
 
   logic          beat_valid;
@@ -118,13 +121,17 @@
     .count_valid     (count_valid),
     .count_class     (count_class),
     .count_kind      (count_kind),
+    .link_error         (link_error),
+    .first_beat_started (first_beat_started),
+    .first_beats        (first_beats),
     .free_cells      (free_cells),
     .free_desc       (free_desc),
     .snap_take       (snap_take),
     .snap_clear      (snap_clear),
     .snap_counts     (snap_counts),
     .snap_used_cells (snap_used_cells),
-    .snap_used_desc  (snap_used_desc)
+    .snap_used_desc  (snap_used_desc),
+    .snap_lost       (snap_lost)
   );
 
 endmodule
diff -ruN a/rtl/es_lost_count.sv b/rtl/es_lost_count.sv
--- a/rtl/es_lost_count.sv
+++ b/rtl/es_lost_count.sv
@@ -0,0 +1,161 @@
+module es_lost_count (
+  input  logic        clk,
+  input  logic        core_rst_n,
+  input  logic        scan_en,
+
+  input  logic        counted,
+  input  logic        link_error,
+  input  logic        first_beat_started,
+  input  logic [2:0]  first_beats,
+
+  input  logic        snap_take,
+  input  logic        snap_clear,
+  output logic [31:0] snap_lost
+);
+
+  // Waiting packets were counted as admitted or trimmed and have not started
+  // on the egress. A link error adds those of its own cycle to the lost count.
+  // The events are taken one cycle late, from registers beside the
+  // arithmetic, since the units that give them lie far apart, and the error
+  // and the snapshot two cycles late, so that the addition reads registers
+  // alone. No event can follow an error in the next cycle, and a snapshot
+  // reaches pclk through a synchronizer, so the late cycles are not seen at
+  // the registers.
+  logic        event_load;
+  logic        event_clk;
+  logic        counted_late;
+  logic        started_late;
+  logic [2:0]  stages_late;
+  logic [2:0]  stages_earlier;
+  logic        error_late;
+  logic        error_earlier;
+  logic        take_late;
+  logic        take_earlier;
+  logic        clear_late;
+  logic        clear_earlier;
+  logic [1:0]  flushed;
+  logic [9:0]  waiting;
+  logic [9:0]  waiting_kept;
+  logic        waiting_load;
+  logic        waiting_clk;
+  logic [31:0] lost;
+  logic [31:0] lost_next;
+  logic        lost_clear;
+  logic        lost_load;
+  logic        lost_clk;
+  logic        snapshot_load;
+  logic        snapshot_clk;
+
+  // events, one and two cycles late
+  assign event_load = counted | first_beat_started | (first_beats != 3'd0) | link_error | snap_take
+                    | counted_late | started_late | (stages_late != 3'd0) | (stages_earlier != 3'd0)
+                    | error_late | error_earlier | take_late | take_earlier | !core_rst_n;
+
+  es_clock_gate u_cg_event (
+    .clk         (clk),
+    .enable      (event_load),
+    .test_enable (scan_en),
+    .gated_clk   (event_clk)
+  );
+
+  always_ff @(posedge event_clk) begin
+    if (!core_rst_n) begin
+      counted_late <= 1'b0;
+      started_late <= 1'b0;
+      stages_late <= 3'd0;
+      stages_earlier <= 3'd0;
+      error_late <= 1'b0;
+      error_earlier <= 1'b0;
+      take_late <= 1'b0;
+      take_earlier <= 1'b0;
+      clear_late <= 1'b0;
+      clear_earlier <= 1'b0;
+    end else begin
+      counted_late <= counted;
+      started_late <= first_beat_started;
+      stages_late <= first_beats;
+      stages_earlier <= stages_late;
+      error_late <= link_error;
+      error_earlier <= error_late;
+      take_late <= snap_take;
+      take_earlier <= take_late;
+      clear_late <= snap_clear;
+      clear_earlier <= clear_late;
+    end
+  end
+
+  // First beats that left a push stage without reaching the next, or the
+  // egress FIFO, were discarded. The registers themselves tell, so a MAC
+  // reset that one stage takes at an edge and another does not is counted
+  // as the stages saw it. Those discarded by an error are lost to it.
+  assign flushed = error_earlier ? 2'd0
+                 : 2'(stages_earlier[0] && !stages_late[1]) + 2'(stages_earlier[1] && !stages_late[2])
+                   + 2'(stages_earlier[2] && !started_late);
+
+  assign waiting_kept = waiting + 10'(counted_late) - 10'(started_late) - 10'(flushed);
+  assign lost_next = error_earlier ? lost + 32'(waiting) : lost;
+
+  // waiting packets
+  assign waiting_load = counted_late | started_late | (flushed != 2'd0) | error_earlier | !core_rst_n;
+
+  es_clock_gate u_cg_waiting (
+    .clk         (clk),
+    .enable      (waiting_load),
+    .test_enable (scan_en),
+    .gated_clk   (waiting_clk)
+  );
+
+  always_ff @(posedge waiting_clk) begin
+    if (!core_rst_n || error_earlier) begin
+      waiting <= 10'd0;
+    end else begin
+      waiting <= waiting_kept;
+    end
+  end
+
+  // lost counter
+  assign lost_clear = take_earlier & clear_earlier;
+  assign lost_load = error_earlier | lost_clear | !core_rst_n;
+
+  es_clock_gate u_cg_lost (
+    .clk         (clk),
+    .enable      (lost_load),
+    .test_enable (scan_en),
+    .gated_clk   (lost_clk)
+  );
+
+  // the clear wins over the error of the same cycle, which the snapshot has taken
+  always_ff @(posedge lost_clk) begin
+    if (!core_rst_n || lost_clear) begin
+      lost <= 32'd0;
+    end else begin
+      lost <= lost_next;
+    end
+  end
+
+  // snapshot register
+  assign snapshot_load = take_earlier | !core_rst_n;
+
+  es_clock_gate u_cg_snapshot (
+    .clk         (clk),
+    .enable      (snapshot_load),
+    .test_enable (scan_en),
+    .gated_clk   (snapshot_clk)
+  );
+
+  always_ff @(posedge snapshot_clk) begin
+    if (!core_rst_n) begin
+      snap_lost <= 32'd0;
+    end else begin
+      snap_lost <= lost_next;
+    end
+  end
+
+  // invariants
+  waiting_never_wraps : assert property (@(posedge clk) disable iff (!core_rst_n)
+    11'(waiting) + 11'(counted_late) >= 11'(started_late) + 11'(flushed) && waiting != 10'h3FF);
+
+  nothing_follows_an_error : assert property (@(posedge clk) disable iff (!core_rst_n)
+    error_late |-> !(counted || first_beat_started || link_error));
+
+endmodule
diff -ruN a/rtl/es_read_engine.sv b/rtl/es_read_engine.sv
--- a/rtl/es_read_engine.sv
+++ b/rtl/es_read_engine.sv
@@ -12,6 +12,7 @@
   input  logic                             buffer_init,
   output logic                             slot,
   output logic                             link_error,
+  output logic [2:0]                       first_beats,
 
   input  logic                             head_valid,
   input  logic [ENTRY_BITS-1:0]            head_entry,
@@ -394,6 +395,9 @@
     end
   end
 
+  // first beats in the push stages (change lost_count)
+  assign first_beats = {slice_push && slice_sop, sram_push && sram_sop, issue_push && issue_sop};
+
   // push pipeline: slot, macro output, slice register, egress register
   always_ff @(posedge clk) begin
     if (!core_rst_n || link_error || !mac_rst_n) begin
diff -u a/tb/egress_shaper_tb.sv b/tb/egress_shaper_tb.sv
--- a/tb/egress_shaper_tb.sv
+++ b/tb/egress_shaper_tb.sv
@@ -41,6 +41,7 @@
   localparam logic [11:0] A_PORT_CFG = 12'h040;
   localparam logic [11:0] A_COUNTERS = 12'h100;
   localparam logic [11:0] A_OCCUPANCY = 12'h140;
+  localparam logic [11:0] A_LOST = 12'h144;
 
   localparam logic [31:0] ID_VALUE = 32'h45534801;
 
@@ -250,6 +251,7 @@
 
   // edge counters and reset tracking
   longint core_cycle = 0;
+  real core_edge_time = 0.0;
   longint mac_cycle = 0;
   int core_reset_edges = 0;
   int mac_reset_edges = 0;
@@ -279,11 +281,11 @@
     if (address[1:0] != 2'd0)
       return 0;
     return address == A_ID || address == A_STATUS || address == A_SNAPSHOT || is_mac_config(address) ||
-           is_core_config(address) || is_counter(address) || address == A_OCCUPANCY;
+           is_core_config(address) || is_counter(address) || address == A_OCCUPANCY || address == A_LOST;
   endfunction
 
   function automatic bit reg_read_only(logic [11:0] address);
-    return address == A_ID || is_counter(address) || address == A_OCCUPANCY;
+    return address == A_ID || is_counter(address) || address == A_OCCUPANCY || address == A_LOST;
   endfunction
 
   function automatic int reg_domain(logic [11:0] address);
@@ -396,6 +398,13 @@
   longint snap_accum [4][3];
   bit counts_inexact = 0;
 
+  // lost packets and the balance of ADMIT plus TRIM against the egress
+  int model_lost = 0;
+  longint lost_accum = 0;
+  bit lost_inexact = 0;
+  longint model_sent = 0;
+  bit balance_exact = 1;
+
   bit deterministic = 1;
   int round_count = 8;
   int occupancy_bound = 600;
@@ -439,6 +448,16 @@
       counts_inexact = 1;
   endfunction
 
+  // a packet counted as admitted or trimmed that a link error took from the buffer
+  function automatic void count_lost(packet_t packet);
+    if (packet.epoch != core_epoch)
+      return;
+    if (packet.verdict == V_FULL || packet.verdict == V_TRIM)
+      model_lost++;
+    else
+      lost_inexact = 1;
+  endfunction
+
   function automatic void free_beats(packet_t packet);
     for (int beat = 0; beat < packet.beats; beat++)
       beat_store.delete(packet.first_beat + beat);
@@ -455,6 +474,7 @@
     end else if (packet.link_lost) begin
       packets_lost++;
       count_stored(packet);
+      count_lost(packet);
     end else if (packet.epoch != core_epoch) begin
       packets_lost++;
     end else if (packet.mac_losable) begin
@@ -554,10 +574,16 @@
         snap_accum[c][k] = 0;
       end
     counts_inexact = 0;
+    model_lost = 0;
+    lost_accum = 0;
+    lost_inexact = 0;
+    model_sent = 0;
+    balance_exact = 1;
   endfunction
 
   always @(posedge clk_core) begin
     core_cycle++;
+    core_edge_time = $realtime;
     if (rst_core_n !== 1'b1) begin
       core_reset_edges++;
       in_ready_high = 0;
@@ -682,6 +708,8 @@
     for (int index = 0; index <= found; index++)
       pending.pop_front();
     egress_known = 1;
+    if (egress_packet.epoch == core_epoch)
+      model_sent++;
     if (egress_packet.link_lost)
       error($sformatf("packet %0d was waiting in the buffer at the link parity error but was sent after it",
                       egress_packet.id));
@@ -873,6 +901,7 @@
     sop_presented = 0;
     mac_lost = 0;
     mac_loss_window = 1;
+    balance_exact = 0;
     for (int index = 0; index < pending.size(); index++)
       pending[index].mac_losable = 1;
   endfunction
@@ -1159,6 +1188,7 @@
 
   // apb driver, one request at a time, checked against the register model
   int apb_worst_wait = 0;
+  int apb_last_wait = 0;
   int apb_wait_limit = 8;
   bit apb_request = 0;
   bit apb_request_write = 0;
@@ -1283,6 +1313,7 @@
         error("apb_pslverr unknown");
       if (waits > apb_worst_wait)
         apb_worst_wait = waits;
+      apb_last_wait = waits;
       apb_outcome(apb_request_write, apb_request_address, apb_request_data, apb_request_strobe, apb_request_error,
                   apb_reply_data, last_error);
       #(apb_skew);
@@ -1353,6 +1384,7 @@
   // cycle, so bit 27 needs 2^27 packets (about 96 ms of traffic), and no register presets a counter.
   logic [31:0] snap_value [4][3];
   logic [31:0] occupancy_value = 0;
+  logic [31:0] lost_value = 0;
 
   // checks that run in one process of their own, so that Verilator does not copy them into every caller
   localparam int C_COUNTS = 1;
@@ -1364,9 +1396,22 @@
   bit check_empty = 0;
 
   function automatic void compare_counts(bit clear, bit quiescent, bit buffer_empty);
+    longint stored = 0;
+    longint lost = longint'(lost_value) + lost_accum;
     if (occupancy_value[31:26] !== 6'd0 || occupancy_value[15:11] !== 5'd0)
       error($sformatf("OCCUPANCY %h has unused bits set", occupancy_value));
     if (quiescent) begin
+      if (!lost_inexact && lost != longint'(model_lost))
+        error($sformatf("LOST reads %0d (%0d taken before by a clear), the egress shows %0d packets lost at link errors",
+                        lost_value, lost_accum, model_lost));
+
+      // packets sent plus LOST against ADMIT plus TRIM, exact unless rst_mac_n lost packets in between
+      for (int c = 0; c < 4; c++)
+        stored += longint'(snap_value[c][K_ADMIT]) + snap_accum[c][K_ADMIT] + longint'(snap_value[c][K_TRIM]) +
+                  snap_accum[c][K_TRIM];
+      if (balance_exact ? stored != model_sent + lost : stored < model_sent + lost)
+        error($sformatf("ADMIT plus TRIM over the classes is %0d, %0d packets were sent and LOST is %0d (%s)", stored,
+                        model_sent, lost, balance_exact ? "must be equal" : "the sum must be at least that"));
       if (buffer_empty && occupancy_value !== 32'h0)
         error($sformatf("OCCUPANCY %h with an empty buffer", occupancy_value));
       if (!counts_inexact)
@@ -1383,11 +1428,17 @@
             snap_accum[c][k] = 0;
           end
         counts_inexact = 0;
+        model_lost = 0;
+        lost_accum = 0;
+        lost_inexact = 0;
+        model_sent = 0;
+        balance_exact = 1;
       end
     end else if (clear) begin
       for (int c = 0; c < 4; c++)
         for (int k = 0; k < 3; k++)
           snap_accum[c][k] += longint'(snap_value[c][k]);
+      lost_accum += longint'(lost_value);
     end
   endfunction
 
@@ -1412,9 +1463,13 @@
   endtask
 
   task automatic snapshot(bit clear, bit quiescent, bit buffer_empty = 1);
+    reg_write(A_SNAPSHOT, clear ? 32'h3 : 32'h1);
+    snapshot_read(clear, quiescent, buffer_empty);
+  endtask
+
+  task automatic snapshot_read(bit clear, bit quiescent, bit buffer_empty = 1);
     logic [31:0] data;
     int index = 0;
-    reg_write(A_SNAPSHOT, clear ? 32'h3 : 32'h1);
     wait_status(32'h10, 32'h0, 30, "the snapshot");
     while (index < 12) begin
       reg_read(A_COUNTERS + 12'(16 * (index / 3) + 4 * (index % 3)), data);
@@ -1423,6 +1478,8 @@
     end
     reg_read(A_OCCUPANCY, data);
     occupancy_value = data;
+    reg_read(A_LOST, data);
+    lost_value = data;
     check_clear = clear;
     check_quiescent = quiescent;
     check_empty = buffer_empty;
@@ -1616,6 +1673,12 @@
         snap_accum[c][k] = 0;
         snap_value[c][k] = 0;
       end
+    model_lost = 0;
+    lost_accum = 0;
+    lost_inexact = 0;
+    lost_value = 0;
+    model_sent = 0;
+    balance_exact = 1;
   endfunction
 
   task automatic read_occupancy(output int cells, output int descriptors);
@@ -2036,9 +2099,9 @@
 
   // registers: reset values, decode, lanes, errors, waits and snapshots
   task automatic test_apb();
-    logic [11:0] unmapped [17] = '{12'h00C, 12'h01C, 12'h024, 12'h028, 12'h02C, 12'h080, 12'h0FC, 12'h10C, 12'h11C,
-                                   12'h12C, 12'h13C, 12'h144, 12'h200, 12'hFFC, 12'h002, 12'h041, 12'h7F0};
-    logic [11:0] read_only [6] = '{A_ID, 12'h100, 12'h114, 12'h128, 12'h138, A_OCCUPANCY};
+    logic [11:0] unmapped [18] = '{12'h00C, 12'h01C, 12'h024, 12'h028, 12'h02C, 12'h080, 12'h0FC, 12'h10C, 12'h11C,
+                                   12'h12C, 12'h13C, 12'h148, 12'h200, 12'hFFC, 12'h002, 12'h041, 12'h146, 12'h7F0};
+    logic [11:0] read_only [7] = '{A_ID, 12'h100, 12'h114, 12'h128, 12'h138, A_OCCUPANCY, A_LOST};
     logic [11:0] lanes [4] = '{A_CLASS_THR + 12'h4, A_PORT_CFG + 12'h8, A_RATE, A_DEPTH};
     logic [31:0] data;
     logic [31:0] earlier [12];
@@ -2053,6 +2116,9 @@
       error($sformatf("STATUS reads %h after reset, expected 00000003", data));
     read_all_config();
     reg_read(A_SNAPSHOT, data);
+    reg_read(A_LOST, data);
+    if (data !== 32'h0)
+      error($sformatf("LOST reads %h after reset, expected 0", data));
     snapshot(0, 1);
 
     // unmapped offsets and read-only registers
@@ -2063,6 +2129,9 @@
     foreach (read_only[index])
       reg_write(read_only[index], rand32());
     reg_read(A_ID, data);
+    reg_read(A_LOST, data);
+    if (data !== 32'h0)
+      error($sformatf("LOST reads %h after a write to it, expected 0", data));
     read_all_config();
     snapshot(0, 1);
 
@@ -2119,6 +2188,12 @@
     if (busy_seen != 3'b111)
       error($sformatf("STATUS never showed core_busy, mac_busy, snapshot_busy right after a write (seen %b)", busy_seen));
     wait_config_idle();
+    reg_write(A_SNAPSHOT, 32'h1);
+    reg_read(A_LOST, data);
+    if (apb_last_wait == 0 || data !== 32'h0)
+      error($sformatf("a read of LOST right behind a snapshot request waited %0d pclk cycles and returned %h", apb_last_wait,
+                      data));
+    wait_config_idle();
     reg_read(A_STATUS, data);
     if (data !== 32'h3)
       error($sformatf("STATUS reads %h after a write of ones, expected 00000003", data));
@@ -2927,25 +3002,72 @@
     snapshot(1, 1);
   endtask
 
+  // snapshot in the clk_core cycle of the link error
+  // Neither event shows at the ports in the cycle it happens, so the write is
+  // aimed from latencies of the RTL, and the ports can only show that the
+  // snapshot did not come before the error. LINK_ERROR_DELAY counts the
+  // clk_core edges from the corrupted link write to the rise of link_error with
+  // this test's traffic and an even +link_flip_cycle (an odd one gives one
+  // less, as read slots fall on alternate cycles). READY_DELAY counts those
+  // from there to the edge at which in_ready is seen low, which the test
+  // checks, and SNAPSHOT_DELAY those from the first edge after the pclk edge
+  // that takes a SNAPSHOT write to the rise of snap_take (two synchronizer
+  // flops and the take register).
+  localparam int LINK_ERROR_DELAY = 59;
+  localparam int READY_DELAY = 3;
+  localparam int SNAPSHOT_DELAY = 2;
+
+  localparam int E_NONE = 0;
+  localparam int E_TAKE = 1;
+  localparam int E_CLEAR = 2;
+
+  // posts a SNAPSHOT write at the pclk edge that puts snap_take on the given clk_core edge
+  // The write's setup phase starts at the next pclk edge and the one after takes it. Edges
+  // within a few picoseconds of a clk_core edge are passed over, as their order is a race.
+  task automatic aimed_snapshot(bit clear, longint target_edge);
+    real phase;
+    longint planned_edge;
+    forever begin
+      @(posedge pclk);
+      phase = $realtime - core_edge_time;
+      planned_edge = core_cycle + longint'($floor((20.0 + phase) / core_period)) + 1 + SNAPSHOT_DELAY;
+      if (planned_edge == target_edge && phase > 0.005 && phase < core_period - 0.012)
+        break;
+      if (planned_edge >= target_edge) begin
+        error($sformatf("no pclk edge puts snap_take on clk_core edge %0d (the nearest gives %0d), choose another +link_flip_cycle",
+                        target_edge, planned_edge));
+        break;
+      end
+    end
+    reg_write(A_SNAPSHOT, clear ? 32'h3 : 32'h1);
+  endtask
+
   // link parity error in mid-traffic
   // The link macro model inverts one bit of the word written at clk_core edge
   // +link_flip_cycle. A 40-beat packet is sent into the idle buffer so that
   // this edge falls among its link writes. The bad link is then read part way
   // through the packet on the egress, while the maximum-length packet behind
   // it is still arriving.
-  task automatic test_link_parity();
+  task automatic test_link_parity(int error_snapshot = E_NONE);
     int flip_cycle = 0;
     int cells;
     int descriptors;
     int wait_cycles = 0;
     logic [31:0] data;
+    logic [31:0] error_lost = 0;
+    int error_wait = 0;
     if (!$value$plusargs("link_flip_cycle=%d", flip_cycle) || flip_cycle <= 0) begin
       error("test link_parity needs +link_flip_cycle, the clk_core edge at which the link macro corrupts a write");
       return;
     end
     start_up();
+
+    // the ports in use, also after another test of the run
+    set_class(0, 2047, 2047);
     set_class(1, 0, 2047);
-    set_port(3, 300, 1);
+    for (int port = 0; port < 8; port++)
+      set_port(port, port == 3 ? 300 : 0, port == 3 ? 1 : 0);
+    reg_write(A_RATE, 32'h0080_0000);
     wait_config_idle();
     deterministic = 1;
     occupancy_bound = 600;
@@ -2965,17 +3087,27 @@
     while (core_cycle < longint'(flip_cycle - 24))
       core_wait(1);
     link_armed = 1;
-    send_packet(0, 40 * 128 - 37);
-    send_packet(1, 200);
-    send_packet(2, 130);
-    send_packet(4, MAX_LENGTH);
     fork
       begin
+        send_packet(0, 40 * 128 - 37);
+        send_packet(1, 200);
+        send_packet(2, 130);
+        if (error_snapshot != E_NONE)
+          send_packet(3, 1000);
+        send_packet(4, MAX_LENGTH);
         send_packet(3, 1000);
         send_packet(5, 700);
         send_packet(6, 64);
       end
       begin
+        // the read of LOST right behind the request waits for the snapshot
+        if (error_snapshot != E_NONE) begin
+          aimed_snapshot(error_snapshot == E_CLEAR, longint'(flip_cycle + LINK_ERROR_DELAY));
+          reg_read(A_LOST, data);
+          error_lost = data;
+          error_wait = apb_last_wait;
+          snapshot_read(error_snapshot == E_CLEAR, 0);
+        end
         while (!link_error_seen && wait_cycles < 2000) begin
           core_wait(1);
           wait_cycles++;
@@ -2998,8 +3130,28 @@
     note($sformatf("link parity error: packet %0d truncated after %0d bytes, in_ready low for %0d clk_core cycles",
                    link_truncated_id, link_truncated_bytes, link_low_cycles));
 
+    // the snapshot of the error's cycle
+    if (error_snapshot != E_NONE) begin
+      note($sformatf("snapshot aimed at clk_core edge %0d, in_ready seen low at edge %0d; LOST %0d at that snapshot",
+                     flip_cycle + LINK_ERROR_DELAY, link_error_cycle, error_lost));
+      if (link_error_cycle != longint'(flip_cycle + LINK_ERROR_DELAY + READY_DELAY))
+        error($sformatf("in_ready was seen low %0d clk_core edges after the corrupted write, where %0d were expected",
+                        link_error_cycle - flip_cycle, LINK_ERROR_DELAY + READY_DELAY));
+      if (error_wait == 0)
+        error("a read of LOST right behind the snapshot request did not wait for the snapshot");
+      if (lost_value !== error_lost)
+        error($sformatf("LOST reads %0d behind the snapshot request and %0d once it has ended", error_lost, lost_value));
+      if (error_lost !== 32'(model_lost))
+        error($sformatf("LOST at the snapshot in the link error's cycle reads %0d, the egress shows %0d packets lost",
+                        error_lost, model_lost));
+    end
+
     // counters kept, buffer empty
     snapshot(0, 1);
+    if (error_snapshot == E_CLEAR && lost_value !== 32'h0)
+      error($sformatf("LOST reads %0d after the snapshot with clear in the link error's cycle, expected 0", lost_value));
+    if (error_snapshot == E_TAKE && lost_value !== error_lost)
+      error($sformatf("LOST reads %0d after the snapshot in the link error's cycle, which read %0d", lost_value, error_lost));
 
     // sticky flag, cleared by a one in bit 8 with byte lane 1
     reg_read(A_STATUS, data);
@@ -3022,7 +3174,63 @@
                       descriptors));
     reg_write(A_MAC_CTRL, 32'h0);
     drain();
-    snapshot(1, 1);
+    snapshot(error_snapshot == E_NONE, 1);
+  endtask
+
+  // LOST through a reset of each domain alone, after a link error that lost packets
+  task automatic test_lost_resets();
+    logic [31:0] data;
+    logic [31:0] kept;
+    start_up();
+    snapshot(0, 1);
+    kept = lost_value;
+    if (kept == 32'h0)
+      error("test lost_resets must follow a link error that lost packets, and LOST reads 0");
+
+    // rst_mac_n in mid-traffic keeps the lost counter
+    ready_percent = 80;
+    fork
+      begin
+        core_sync();
+        for (int index = 0; index < 30; index++)
+          send_packet(rand_range(0, 7), rand_range(1, 1500), 10);
+      end
+      begin
+        core_wait(300);
+        assert_mac_reset();
+        #(25.0);
+        release_mac_reset();
+      end
+    join
+    wait_status(32'h2, 32'h2, 60, "mac_ready after rst_mac_n");
+    drain();
+    ready_percent = 100;
+    snapshot(0, 1);
+    if (lost_value !== kept)
+      error($sformatf("LOST reads %0d after rst_mac_n, %0d before", lost_value, kept));
+
+    // rst_apb_n keeps LOST, which is in clk_core
+    apb_reset_pulse(0);
+    reg_read(A_LOST, data);
+    if (data !== kept)
+      error($sformatf("LOST reads %0d after rst_apb_n, %0d before", data, kept));
+    wait_config_idle();
+    snapshot(0, 1);
+
+    // rst_core_n clears LOST and the lost counter
+    assert_core_reset();
+    #(50.0);
+    release_core_reset();
+    wait_status(32'h1, 32'h1, 60, "core_ready after rst_core_n");
+    reg_read(A_LOST, data);
+    if (data !== 32'h0)
+      error($sformatf("LOST reads %0d after rst_core_n, expected 0", data));
+    wait_in_ready();
+    core_sync();
+    for (int index = 0; index < 8; index++)
+      send_packet(index, 300 + 100 * index);
+    drain();
+    snapshot(0, 1);
   endtask
 
   // run
@@ -3033,7 +3241,7 @@
       "workload", "overload": return 30000.0;
       "latency", "reset_apb": return 20000.0;
       "trailer", "admission": return 25000.0;
-      "link_parity": return 15000.0;
+      "link_parity", "link_snapshot", "link_snapshot_clear", "lost_resets": return 15000.0;
       "reset_core_chain": return 60000.0;
       default: return 40000.0;
     endcase
@@ -3068,6 +3276,9 @@
         "overload": test_overload();
         "shaper": test_shaper();
         "link_parity": test_link_parity();
+        "link_snapshot": test_link_parity(E_TAKE);
+        "link_snapshot_clear": test_link_parity(E_CLEAR);
+        "lost_resets": test_lost_resets();
         default: error($sformatf("no test named %s", test_list[index]));
       endcase
     finished = 1;
