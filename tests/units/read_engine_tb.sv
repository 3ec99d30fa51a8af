`timescale 1ps/1ps

module read_engine_tb;
  import es_pkg::*;

  localparam int HALF_PERIOD = 357;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int ENTRY_BITS = $bits(es_desc_t) + 10;

  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic egress_reset = 1'b0;
  logic scan_en = 1'b0;

  logic buffer_init;
  logic slot;
  logic link_error;
  logic [2:0] first_beats;

  logic                  head_valid = 1'b0;
  logic [ENTRY_BITS-1:0] head_entry = '0;
  logic                  pop;

  logic                             wr_valid = 1'b0;
  logic [3:0]                       bank_nonzero = 4'b1111;
  logic                             announce_valid;
  logic [1:0]                       announce_bank;
  logic                             reclaim_valid;
  logic [9:0]                       reclaim_cell;
  logic [SLICES-1:0][3:0]           read_select;
  logic [SLICES-1:0][7:0]           read_index;
  logic [1023:0]                    read_data = '0;
  logic                             link_read_valid;
  logic [1:0]                       link_read_bank;
  logic [7:0]                       link_read_index;
  logic [33:0]                      link_read_data = 34'h2_0000_0000;
  logic [3:0]                       link_queue_full = 4'b0000;
  logic [2:0]                       ef_free = 3'd4;
  logic                             ef_push;
  es_egress_entry_t                 ef_entry;

  es_read_engine #(
    .NUM_BANKS (4)
  ) dut (.*);

  always #HALF_PERIOD clk = ~clk;

  int unsigned failures = 0;

  // buffer initialisation, as the cell writer drives it
  logic [7:0] init_index;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      buffer_init <= 1'b1;
      init_index <= 8'd0;
    end else if (buffer_init) begin
      init_index <= init_index + 8'd1;
      if (init_index == 8'hff) begin
        buffer_init <= 1'b0;
      end
    end
  end

  // commands in reset
  // Every control register of the read engine takes the synchronous
  // clk_core reset, so no command may leave it after the first edge of a
  // reset. The reset synchronizer guarantees that edge and one more.
  int unsigned reset_edges = 0;

  always @(posedge clk) begin
    reset_edges <= core_rst_n ? 0 : reset_edges + 1;
  end

  always @(negedge clk) begin
    if (reset_edges > 0) begin
      if (link_read_valid !== 1'b0 || read_select !== '0 || reclaim_valid !== 1'b0 || pop !== 1'b0 ||
          announce_valid !== 1'b0 || ef_push !== 1'b0 || link_error !== 1'b0) begin
        failures++;
        $error("read_engine: command after reset edge %0d: link_read_valid %b, read_select %h, reclaim_valid %b, pop %b, announce_valid %b, ef_push %b, link_error %b",
               reset_edges, link_read_valid, read_select, reclaim_valid, pop, announce_valid, ef_push, link_error);
      end
    end
  end

  // first plan cycle after the initialisation, seen at the falling edge
  task automatic wait_first_plan();
    @(negedge clk);
    while (buffer_init !== 1'b0 || slot !== 1'b0) begin
      @(negedge clk);
    end
  endtask

  task automatic reset_for(int edges);
    core_rst_n = 1'b0;
    repeat (edges) @(negedge clk);
    core_rst_n = 1'b1;
  endtask

  // run
  initial begin
    head_valid = 1'b1;
    @(negedge clk);
    reset_for(4);

    // A waiting head has its link read in the first plan cycle. The reset
    // below lands on the same cycle, so it meets a planned link read.
    wait_first_plan();
    @(negedge clk);
    if (link_read_valid !== 1'b1 || link_read_bank !== 2'd0 || link_read_index !== 8'd0) begin
      failures++;
      $error("read_engine: no link read of cell 0 after the first plan cycle (link_read_valid %b)", link_read_valid);
    end

    // a reset of two edges, asserted in the first plan cycle
    reset_for(4);
    wait_first_plan();
    reset_for(2);
    repeat (4) @(negedge clk);

    if (failures == 0) begin
      $display("read_engine: PASS");
    end else begin
      $display("read_engine: FAIL, %0d errors", failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $error("read_engine: FAIL, watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

endmodule
