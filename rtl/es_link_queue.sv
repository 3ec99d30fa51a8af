module es_link_queue (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        restart,
  input  logic        scan_en,

  input  logic        push_valid,
  input  logic [7:0]  push_index,
  input  logic [33:0] push_data,
  input  logic        read_valid,
  input  logic [7:0]  read_index,

  output logic        sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_addr,
  output logic [33:0] sram_wdata,

  output logic        forward_hit,
  output logic [33:0] forward_data,
  output logic        full
);

  logic        first_valid;
  logic [7:0]  first_index;
  logic [33:0] first_data;
  logic        second_valid;
  logic [7:0]  second_index;
  logic [33:0] second_data;
  logic        bypass;
  logic        drain;
  logic        store;
  logic [1:0]  held;
  logic        first_load;
  logic        second_load;
  logic        first_clk;
  logic        second_clk;
  logic        first_hit;
  logic        second_hit;

  // macro port
  // A read owns the port. A write goes straight to the macro when the queue
  // is empty and no read is under way, and waits in the queue otherwise.
  assign bypass = push_valid && !first_valid && !read_valid;
  assign drain = first_valid && !read_valid;
  assign store = push_valid && !bypass;

  assign sram_enable = read_valid || bypass || drain;
  assign sram_write = bypass || drain;
  assign sram_addr = read_valid ? read_index : (first_valid ? first_index : push_index);
  assign sram_wdata = first_valid ? first_data : push_data;

  // queue
  assign held = 2'(first_valid) + 2'(second_valid) - 2'(drain);
  assign first_load = (drain && second_valid) || (store && held == 2'd0);
  assign second_load = store && held == 2'd1;

  always_ff @(posedge clk) begin
    if (!core_rst_n || restart) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= held + 2'(store) >= 2'd1;
      second_valid <= held + 2'(store) >= 2'd2;
    end
  end

  es_clock_gate u_cg_first (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (drain && second_valid) begin
      first_index <= second_index;
      first_data <= second_data;
    end else begin
      first_index <= push_index;
      first_data <= push_data;
    end
  end

  es_clock_gate u_cg_second (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_index <= push_index;
    second_data <= push_data;
  end

  // The read engine asks in the cycle before a slot, which has no read, so
  // the queue holds two entries in the slot only if it holds two now and a
  // write arrives. A write in the slot would then overflow it.
  assign full = second_valid && push_valid;

  // forwarding
  // The younger entry wins, because a cell freed and allocated again can
  // have an old write still waiting.
  assign first_hit = first_valid && first_index == read_index;
  assign second_hit = second_valid && second_index == read_index;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      forward_hit <= 1'b0;
    end else begin
      forward_hit <= read_valid && (first_hit || second_hit);
    end
  end

  always_ff @(posedge clk) begin
    forward_data <= second_hit ? second_data : first_data;
  end

  // invariants
  never_overflows : assert property (
    @(posedge clk) disable iff (!core_rst_n || restart)
    store |-> held != 2'd2
  );

  no_read_of_arriving_write : assert property (
    @(posedge clk) disable iff (!core_rst_n || restart)
    (push_valid && read_valid) |-> push_index != read_index
  );

endmodule
