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
+  logic [1:0]      first_beats_reset;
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
+    .first_beats_reset (first_beats_reset),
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
+    .first_beats_reset (first_beats_reset),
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
+  output logic [1:0]       first_beats_reset,
 
   output logic             ef_push,
   output es_egress_entry_t ef_entry,
@@ -133,6 +134,7 @@
     .buffer_init     (buffer_init),
     .slot            (slot),
     .link_error      (link_error),
+    .first_beats_reset (first_beats_reset),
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
+  input  logic [1:0]                    first_beats_reset,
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
+    .first_beats_reset  (first_beats_reset),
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
+  input  logic [1:0]                    first_beats_reset,
 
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
+    .first_beats_reset  (first_beats_reset),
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
@@ -0,0 +1,141 @@
+module es_lost_count (
+  input  logic        clk,
+  input  logic        core_rst_n,
+  input  logic        scan_en,
+
+  input  logic        counted,
+  input  logic        link_error,
+  input  logic        first_beat_started,
+  input  logic [1:0]  first_beats_reset,
+
+  input  logic        snap_take,
+  input  logic        snap_clear,
+  output logic [31:0] snap_lost
+);
+
+  // Waiting packets were counted as admitted or trimmed and have not started
+  // on the egress. A link error adds those of its own cycle to the lost count.
+  // The events and the snapshot are taken one cycle late, from registers
+  // beside the arithmetic, since the units that give them lie far apart. No
+  // event can follow an error in the next cycle, and a snapshot reaches pclk
+  // through a synchronizer, so the late cycle is not seen at the registers.
+  logic        event_load;
+  logic        event_clk;
+  logic        counted_late;
+  logic        started_late;
+  logic [1:0]  reset_late;
+  logic        error_late;
+  logic        take_late;
+  logic        clear_late;
+  logic [9:0]  waiting;
+  logic [9:0]  waiting_kept;
+  logic [9:0]  waiting_next;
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
+  // events, a cycle late
+  assign event_load = counted | first_beat_started | (first_beats_reset != 2'd0) | link_error | snap_take
+                    | counted_late | started_late | (reset_late != 2'd0) | error_late | take_late | !core_rst_n;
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
+      reset_late <= 2'd0;
+      error_late <= 1'b0;
+      take_late <= 1'b0;
+      clear_late <= 1'b0;
+    end else begin
+      counted_late <= counted;
+      started_late <= first_beat_started;
+      reset_late <= first_beats_reset;
+      error_late <= link_error;
+      take_late <= snap_take;
+      clear_late <= snap_clear;
+    end
+  end
+
+  assign waiting_kept = waiting + 10'(counted_late) - 10'(started_late);
+  assign waiting_next = waiting_kept - 10'(reset_late);
+
+  // the read engine gives no reset first beats in an error cycle
+  assign lost_next = error_late ? lost + 32'(waiting_kept) : lost;
+
+  // waiting packets
+  assign waiting_load = counted_late | started_late | (reset_late != 2'd0) | error_late | !core_rst_n;
+
+  es_clock_gate u_cg_waiting (
+    .clk         (clk),
+    .enable      (waiting_load),
+    .test_enable (scan_en),
+    .gated_clk   (waiting_clk)
+  );
+
+  always_ff @(posedge waiting_clk) begin
+    if (!core_rst_n || error_late) begin
+      waiting <= 10'd0;
+    end else begin
+      waiting <= waiting_next;
+    end
+  end
+
+  // lost counter
+  assign lost_clear = take_late & clear_late;
+  assign lost_load = error_late | lost_clear | !core_rst_n;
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
+  assign snapshot_load = take_late | !core_rst_n;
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
+    11'(waiting) + 11'(counted_late) >= 11'(started_late) + 11'(reset_late) && waiting != 10'h3FF);
+
+  nothing_follows_an_error : assert property (@(posedge clk) disable iff (!core_rst_n)
+    error_late |-> !(counted || first_beat_started || first_beats_reset != 2'd0 || link_error));
+
+endmodule
diff -ruN a/rtl/es_read_engine.sv b/rtl/es_read_engine.sv
--- a/rtl/es_read_engine.sv
+++ b/rtl/es_read_engine.sv
@@ -12,6 +12,7 @@
   input  logic                             buffer_init,
   output logic                             slot,
   output logic                             link_error,
+  output logic [1:0]                       first_beats_reset,
 
   input  logic                             head_valid,
   input  logic [ENTRY_BITS-1:0]            head_entry,
@@ -394,6 +395,11 @@
     end
   end
 
+  // first beats that a MAC reset discards on their way to the egress FIFO
+  // (change lost_count); in an error cycle the error takes them
+  assign first_beats_reset = (mac_rst_n || link_error) ? 2'd0
+                           : 2'(issue_push && issue_sop) + 2'(sram_push && sram_sop) + 2'(slice_push && slice_sop);
+
   // push pipeline: slot, macro output, slice register, egress register
   always_ff @(posedge clk) begin
     if (!core_rst_n || link_error || !mac_rst_n) begin
