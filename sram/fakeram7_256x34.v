module fakeram7_256x34 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [33:0] wd_in,
  output reg  [33:0] rd_out
);

  reg [33:0] memory [0:255];

  integer index;

  // fault injection for the link parity check, off unless a run asks for it
  // With +link_flip_cycle=N the word written at the Nth rising clock edge is
  // stored with bit +link_flip_bit (default 0) inverted. Every link macro
  // counts the same edges, so only the one written at that edge takes it.
  integer flip_cycle;
  integer flip_bit;
  integer edges;

  initial begin
    for (index = 0; index < 256; index = index + 1)
      memory[index] = {34{1'bx}};
    rd_out = {34{1'bx}};
    edges = 0;
    if (!$value$plusargs("link_flip_cycle=%d", flip_cycle))
      flip_cycle = 0;
    if (!$value$plusargs("link_flip_bit=%d", flip_bit))
      flip_bit = 0;
  end

  // read, write, or an unknown control that may have written
  always @(posedge clk) begin
    if (flip_cycle > 0)
      edges = edges + 1;
    rd_out <= {34{1'bx}};
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      if (^addr_in === 1'bx) begin
        for (index = 0; index < 256; index = index + 1)
          memory[index] <= {34{1'bx}};
      end else if (flip_cycle > 0 && edges == flip_cycle) begin
        memory[addr_in] <= wd_in ^ ({{33{1'b0}}, 1'b1} << flip_bit);
        $display("link macro: word %0d written at clock edge %0d as %h, stored as %h", addr_in, edges, wd_in,
                 wd_in ^ ({{33{1'b0}}, 1'b1} << flip_bit));
      end else begin
        memory[addr_in] <= wd_in;
      end
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (^addr_in === 1'bx) begin
        for (index = 0; index < 256; index = index + 1)
          memory[index] <= {34{1'bx}};
      end else begin
        memory[addr_in] <= {34{1'bx}};
      end
    end
  end

endmodule
