module es_packet_memory
  import es_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                             clk,
  input  logic                             core_rst_n,
  input  logic                             scan_en,
  input  logic                             restart,

  input  logic                             wr_valid,
  input  logic [1023:0]                    wr_data,
  input  logic [SLICES-1:0][NUM_BANKS-1:0] write_select,
  input  logic [SLICES-1:0][7:0]           write_index,

  input  logic [SLICES-1:0][NUM_BANKS-1:0] read_select,
  input  logic [SLICES-1:0][7:0]           read_index,
  output logic [1023:0]                    read_data,

  input  logic                             link_write_valid,
  input  logic [1:0]                       link_write_bank,
  input  logic [7:0]                       link_write_index,
  input  logic [33:0]                      link_write_data,

  input  logic                             link_read_valid,
  input  logic [1:0]                       link_read_bank,
  input  logic [7:0]                       link_read_index,
  output logic [33:0]                      link_read_data,
  output logic [NUM_BANKS-1:0]             link_queue_full
);

  logic [NUM_BANKS-1:0]       link_select;
  logic [NUM_BANKS-1:0]       forward_hit;
  logic [NUM_BANKS-1:0][33:0] forward_data;
  logic [NUM_BANKS-1:0][33:0] link_data;

  // data slices
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    es_slice #(
      .NUM_BANKS (NUM_BANKS)
    ) u_slice (
      .clk          (clk),
      .core_rst_n   (core_rst_n),
      .scan_en      (scan_en),
      .wr_valid     (wr_valid),
      .wr_data      (wr_data[128*slice +: 128]),
      .write_select (write_select[slice]),
      .write_index  (write_index[slice]),
      .read_select  (read_select[slice]),
      .read_index   (read_index[slice]),
      .read_data    (read_data[128*slice +: 128])
    );
  end

  // link macros
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_link
    logic        sram_enable;
    logic        sram_write;
    logic [7:0]  sram_addr;
    logic [33:0] sram_wdata;

    es_link_queue u_queue (
      .clk          (clk),
      .core_rst_n   (core_rst_n),
      .restart      (restart),
      .scan_en      (scan_en),
      .push_valid   (link_write_valid && link_write_bank == 2'(bank)),
      .push_index   (link_write_index),
      .push_data    (link_write_data),
      .read_valid   (link_read_valid && link_read_bank == 2'(bank)),
      .read_index   (link_read_index),
      .sram_enable  (sram_enable),
      .sram_write   (sram_write),
      .sram_addr    (sram_addr),
      .sram_wdata   (sram_wdata),
      .forward_hit  (forward_hit[bank]),
      .forward_data (forward_data[bank]),
      .full         (link_queue_full[bank])
    );

    es_sram_link u_sram (
      .clk    (clk),
      .enable (sram_enable),
      .write  (sram_write),
      .addr   (sram_addr),
      .wdata  (sram_wdata),
      .rdata  (link_data[bank])
    );
  end

  // link read result, the cycle after the read
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      link_select <= '0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        link_select[bank] <= link_read_valid && link_read_bank == 2'(bank);
      end
    end
  end

  always_comb begin
    link_read_data = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (link_select[bank]) begin
        link_read_data = link_read_data | (forward_hit[bank] ? forward_data[bank] : link_data[bank]);
      end
    end
  end

endmodule
