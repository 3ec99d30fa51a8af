`timescale 1ps/1ps

module scan_shift_tb;

  parameter int CYCLES = 1024;

  localparam int SCAN_PERIOD = 5000;
  localparam int SAMPLE_TIME = 2000;
  localparam int SETTLE_TIME = 10000;

  logic clk_core = 1'b0;
  logic clk_mac = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_mac_n = 1'b1;
  logic rst_apb_n = 1'b1;

  logic          in_valid = 1'b0;
  logic          in_ready;
  logic [1023:0] in_data = '0;
  logic          in_sop = 1'b0;
  logic          in_eop = 1'b0;
  logic [6:0]    in_empty = '0;
  logic [63:0]   in_timestamp = '0;
  logic [3:0]    in_port = '0;

  logic          out_valid;
  logic          out_ready = 1'b0;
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

  logic          scan_mode = 1'b1;
  logic          scan_en = 1'b1;
  logic [31:0]   scan_in = '0;
  logic [31:0]   scan_out;

  logic [31:0] stream [0:CYCLES-1];

  egress_shaper dut (.*);

  // shift
  // scan_in changes just after the falling edge and scan_out is sampled
  // before the rising one, so a zero-delay netlist sees no race at the ports
  initial begin
    string stream_file;
    string trace_file;
    int trace;

    if (!$value$plusargs("stream=%s", stream_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $display("scan_shift_tb: FAIL, +stream= and +trace= are both needed");
      $fatal(1);
    end
    $readmemh(stream_file, stream);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("scan_shift_tb: FAIL, cannot write %s", trace_file);
      $fatal(1);
    end

    #SETTLE_TIME;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stream[cycle];
      #SAMPLE_TIME;
      $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);
      #(SCAN_PERIOD / 2 - SAMPLE_TIME) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
    end

    $fdisplay(trace, "end %0d", CYCLES);
    $fclose(trace);
    $display("scan_shift_tb: done, %0d cycles", CYCLES);
    $finish;
  end

endmodule
