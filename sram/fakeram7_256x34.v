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

  initial begin
    for (index = 0; index < 256; index = index + 1)
      memory[index] = {34{1'bx}};
    rd_out = {34{1'bx}};
  end

  // read, write, or an unknown control that may have written
  always @(posedge clk) begin
    rd_out <= {34{1'bx}};
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      if (^addr_in === 1'bx) begin
        for (index = 0; index < 256; index = index + 1)
          memory[index] <= {34{1'bx}};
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
