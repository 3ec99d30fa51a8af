`timescale 1ps/1ps

module xcheck_tb;

  localparam int CORE_HALF_PERIOD = 357;
  localparam int MAC_HALF_PERIOD = 714;
  localparam int PCLK_HALF_PERIOD = 5000;
  localparam int SCAN_HALF_PERIOD = 2500;
  localparam int RESET_PCLK_CYCLES = 20;
  localparam int SETTLE_PCLK_CYCLES = 8;
  localparam int CHECK_CORE_CYCLES = 800;
  localparam int REPORT_LIMIT = 10;

  logic clk_core = 1'b0;
  logic clk_mac = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_mac_n = 1'b0;
  logic rst_apb_n = 1'b0;

  logic          in_valid = 1'b0;
  logic          in_ready;
  logic [1023:0] in_data = '0;
  logic          in_sop = 1'b0;
  logic          in_eop = 1'b0;
  logic [6:0]    in_empty = '0;
  logic [63:0]   in_timestamp = '0;
  logic [3:0]    in_port = '0;

  logic          out_valid;
  logic          out_ready = 1'b1;
  logic [1023:0] out_data;
  logic          out_sop;
  logic          out_eop;
  logic [6:0]    out_empty;
  logic [63:0]   out_timestamp;
  logic [3:0]    out_port;

  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [3:0]    apb_pstrb = '0;
  logic [2:0]    apb_pprot = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  logic          scan_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [31:0]   scan_in = '0;
  logic [31:0]   scan_out;

  egress_shaper dut (.*);

  // clocks, clk_mac rising with every second clk_core edge
  always #CORE_HALF_PERIOD clk_core = ~clk_core;

  initial begin
    #CORE_HALF_PERIOD;
    clk_mac = 1'b1;
    forever #MAC_HALF_PERIOD clk_mac = ~clk_mac;
  end

  always #PCLK_HALF_PERIOD pclk = ~pclk;
  always #SCAN_HALF_PERIOD scan_clk = ~scan_clk;

  // control outputs, sampled on the falling clk_core edge
  logic checking = 1'b0;
  int unsigned failures = 0;
  int unsigned checked_cycles = 0;
  longint ready_cycle = -1;

  always @(negedge clk_core) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown({in_ready, out_valid, out_sop, out_eop, out_empty,
                      apb_pready, apb_pslverr, scan_out})) begin
        failures++;
        if (failures <= REPORT_LIMIT)
          $display("xcheck: unknown at %0t ps: in_ready=%b out_valid=%b out_sop=%b out_eop=%b out_empty=%b apb_pready=%b apb_pslverr=%b scan_out=%b",
                   $time, in_ready, out_valid, out_sop, out_eop, out_empty,
                   apb_pready, apb_pslverr, scan_out);
      end
      if (ready_cycle < 0 && in_ready === 1'b1)
        ready_cycle = checked_cycles;
    end
  end

  initial begin
    repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);
    checking = 1'b1;

    // release away from every clock edge
    repeat (RESET_PCLK_CYCLES - SETTLE_PCLK_CYCLES) @(posedge pclk);
    #1234;
    rst_core_n = 1'b1;
    rst_mac_n = 1'b1;
    rst_apb_n = 1'b1;
    $display("xcheck: resets released at %0t ps", $time);

    repeat (CHECK_CORE_CYCLES) @(negedge clk_core);
    #1;
    checking = 1'b0;

    if (ready_cycle < 0)
      $display("xcheck: in_ready stayed low through the check");
    else
      $display("xcheck: in_ready first high in checked cycle %0d", ready_cycle);

    if (failures != 0) begin
      $display("xcheck: FAIL, %0d of %0d checked clk_core cycles had an unknown control output",
               failures, checked_cycles);
      $fatal(1, "xcheck failed");
    end
    $display("xcheck: PASS, %0d clk_core cycles with every control output known", checked_cycles);
    $finish;
  end

endmodule
