`timescale 1ps/1ps

module counters_tb;
  import es_pkg::*;

  localparam int HALF_PERIOD = 357;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int FIRST_CARRY_BIT = 16;

  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic       count_valid = 1'b0;
  logic [1:0] count_class = 2'd0;
  logic [1:0] count_kind = 2'd0;

  logic [10:0] free_cells = 11'(4 * BANK_CELLS);
  logic [9:0]  free_desc = 10'(DESC_ENTRIES);
  logic        buffer_init = 1'b0;
  logic        cfg_core_valid;

  logic       link_error = 1'b0;
  logic       first_beat_started = 1'b0;
  logic [2:0] first_beats = 3'd0;

  logic                          snap_take = 1'b0;
  logic                          snap_clear = 1'b0;
  logic [NUM_COUNTERS-1:0][31:0] snap_counts;
  logic [10:0]                   snap_used_cells;
  logic [9:0]                    snap_used_desc;
  logic [31:0]                   snap_lost;

  // the configuration arrives with the release of the reset
  assign cfg_core_valid = core_rst_n;

  es_counters #(
    .NUM_BANKS (4)
  ) dut (.*);

  always #HALF_PERIOD clk = ~clk;

  logic [NUM_COUNTERS-1:0][31:0] expected;
  int unsigned failures = 0;
  int unsigned checks = 0;

  // counter i is kind i % 3 (admit, trim, drop) of class i / 3, as the
  // ADMITc, TRIMc and DROPc registers read it
  function automatic string counter_name(int i);
    string kinds[3] = '{"ADMIT", "TRIM", "DROP"};
    return $sformatf("%s%0d", kinds[i % 3], i / 3);
  endfunction

  // preload
  // The counters are set by a hierarchical deposit from the testbench, so
  // that their upper bits and their wrap are reached in a few cycles. This is
  // a unit-test device and not a function of the block: no register or port
  // presets a counter, and each starts at 0 after a clk_core reset. The
  // deposit is a force released 1 ps later, between clock edges, and the
  // counter keeps the value until its next load.
  logic [31:0] preload_value;
  event        preload_now;

  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_preload
    always @(preload_now) begin
      force dut.g_counter[i].value = preload_value;
      #1;
      release dut.g_counter[i].value;
    end
  end

  task automatic preload(logic [31:0] value);
    @(negedge clk);
    preload_value = value;
    ->preload_now;
    #1;
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      expected[i] = value;
    end
  endtask

  // One packet is counted on every counter, one counter a cycle, and the
  // snapshot is taken in the cycle of the last count, which it must include.
  task automatic count_each_and_snapshot(string step, logic clear);
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      @(negedge clk);
      count_valid = 1'b1;
      count_class = 2'(i / 3);
      count_kind = 2'(i % 3);
      snap_take = i == NUM_COUNTERS - 1;
      snap_clear = clear && i == NUM_COUNTERS - 1;
      expected[i] = expected[i] + 32'd1;
    end
    @(negedge clk);
    count_valid = 1'b0;
    snap_take = 1'b0;
    snap_clear = 1'b0;
    compare(step);
    if (clear) begin
      expected = '0;
    end
  endtask

  task automatic snapshot(string step);
    @(negedge clk);
    snap_take = 1'b1;
    @(negedge clk);
    snap_take = 1'b0;
    compare(step);
  endtask

  task automatic compare(string step);
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      checks++;
      if (snap_counts[i] !== expected[i]) begin
        failures++;
        $error("counters: %s, %s snapshot 0x%08h, expected 0x%08h", step, counter_name(i), snap_counts[i],
               expected[i]);
      end
    end
  endtask

  // run
  initial begin
    repeat (4) @(negedge clk);
    core_rst_n = 1'b1;
    expected = '0;
    snapshot("after reset");

    // carry into each upper bit
    for (int bit_index = FIRST_CARRY_BIT; bit_index < 32; bit_index++) begin
      preload((32'd1 << bit_index) - 32'd1);
      count_each_and_snapshot($sformatf("carry into bit %0d", bit_index), 1'b0);
    end

    // every bit set, then the wrap and the count after it
    preload(32'hffff_fffe);
    count_each_and_snapshot("all bits set", 1'b0);
    count_each_and_snapshot("wrap", 1'b0);
    count_each_and_snapshot("first count after the wrap", 1'b0);

    // the clear restarts the upper bits from 0 after the snapshot takes them
    preload(32'hf0f0_f0f0);
    count_each_and_snapshot("snapshot with clear", 1'b1);
    snapshot("after the clear");

    if (failures == 0) begin
      $display("counters: PASS, %0d counter values checked", checks);
    end else begin
      $display("counters: FAIL, %0d of %0d counter values wrong", failures, checks);
    end
    $finish;
  end

  // watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $error("counters: FAIL, watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

endmodule
