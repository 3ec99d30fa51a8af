module es_free_list
  import es_pkg::*;
(
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       clear,
  input  logic       scan_en,

  input  logic       alloc,
  input  logic       reclaim,
  input  logic [7:0] reclaim_index,

  output logic [7:0] top_index,
  output logic [8:0] count,
  output logic       nonzero
);

  // The top of the stack is a register of its own, so an allocation takes
  // it without the 255-way multiplexer, which only refills it.
  localparam int DEPTH = BANK_CELLS - 1;

  logic [7:0] stack [BANK_CELLS];
  logic [7:0] depth;
  logic [7:0] below;
  logic       top_valid;
  logic       spill;
  logic       fill;
  logic [7:0] stack_top;
  logic       top_load;
  logic       top_clk;
  logic [8:0] count_next;

  // stack moves
  // An allocation and a reclaim in one cycle only swap the top.
  assign spill = reclaim && !alloc && top_valid;
  assign fill = alloc && !reclaim && depth != 8'd0;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic       entry_clk;
    logic [7:0] entry_value;

    es_clock_gate u_cg_entry (
      .clk         (clk),
      .enable      (spill && depth == 8'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= top_index;
    end

    assign stack[entry] = entry_value;
  end

  // entry 255 does not exist and reads as zero
  assign stack[DEPTH] = 8'd0;

  assign stack_top = stack[below];

  // top register
  assign top_load = reclaim || fill;

  es_clock_gate u_cg_top (
    .clk         (clk),
    .enable      (top_load),
    .test_enable (scan_en),
    .gated_clk   (top_clk)
  );

  always_ff @(posedge top_clk) begin
    top_index <= reclaim ? reclaim_index : stack_top;
  end

  // pointers and count
  assign count_next = count + 9'(reclaim) - 9'(alloc);

  always_ff @(posedge clk) begin
    if (!core_rst_n || clear) begin
      depth <= 8'd0;
      below <= 8'hff;
      top_valid <= 1'b0;
      count <= 9'd0;
      nonzero <= 1'b0;
    end else begin
      if (spill) begin
        depth <= depth + 8'd1;
        below <= depth;
      end else if (fill) begin
        depth <= below;
        below <= below - 8'd1;
      end
      if (reclaim) begin
        top_valid <= 1'b1;
      end else if (alloc) begin
        top_valid <= depth != 8'd0;
      end
      count <= count_next;
      nonzero <= count_next != 9'd0;
    end
  end

  // invariants
  never_pops_empty : assert property (
    @(posedge clk) disable iff (!core_rst_n || clear)
    alloc |-> top_valid
  );

  never_overfills : assert property (
    @(posedge clk) disable iff (!core_rst_n || clear)
    (reclaim && !alloc) |-> count != 9'(BANK_CELLS)
  );

  count_matches_stack : assert property (
    @(posedge clk) disable iff (!core_rst_n || clear)
    count == 9'(depth) + 9'(top_valid)
  );

endmodule
