module es_slice #(
  parameter int NUM_BANKS = 4
) (
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  input  logic                 wr_valid,
  input  logic [127:0]         wr_data,
  input  logic [NUM_BANKS-1:0] write_select,
  input  logic [7:0]           write_index,

  input  logic [NUM_BANKS-1:0] read_select,
  input  logic [7:0]           read_index,
  output logic [127:0]         read_data
);

  logic                        write_clk;
  logic [127:0]                write_data;
  logic [NUM_BANKS-1:0][127:0] bank_data;
  logic [NUM_BANKS-1:0]        read_bank;
  logic [127:0]                selected;
  logic                        read_clk;

  // write register
  es_clock_gate u_cg_write (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= wr_data;
  end

  // macros
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    es_sram_data u_sram (
      .clk    (clk),
      .enable (write_select[bank] || read_select[bank]),
      .write  (write_select[bank]),
      .addr   (write_select[bank] ? write_index : read_index),
      .wdata  (write_data),
      .rdata  (bank_data[bank])
    );
  end

  // read multiplexer
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_bank <= '0;
    end else begin
      read_bank <= read_select;
    end
  end

  always_comb begin
    selected = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      selected = selected | ({128{read_bank[bank]}} & bank_data[bank]);
    end
  end

  es_clock_gate u_cg_read (
    .clk         (clk),
    .enable      (read_bank != '0),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= selected;
  end

  // invariants
  no_read_and_write : assert property (
    @(posedge clk) disable iff (!core_rst_n)
    (write_select & read_select) == '0
  );

endmodule
