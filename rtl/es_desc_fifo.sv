module es_desc_fifo
  import es_pkg::*;
#(
  localparam int ENTRY_BITS = $bits(es_desc_t) + 10
) (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic                  restart,
  input  logic                  slot,

  input  logic                  in_valid,
  input  logic [ENTRY_BITS-1:0] in_entry,

  input  logic                  pop,
  output logic                  head_valid,
  output logic [ENTRY_BITS-1:0] head_entry
);

  // Entry n sits in macro pair n[0] at address n[8:1], so writes of
  // consecutive entries alternate between the pairs.
  localparam int PAIRS = 2;

  logic [8:0]              write_pointer;
  logic [8:0]              read_pointer;
  logic [9:0]              stored;
  logic [1:0]              queued;
  logic [1:0]              after_pop;
  logic                    read_issue;
  logic                    read_landing;
  logic                    landing_pair;
  logic                    bypass;
  logic                    memory_write;
  logic                    stage_now;
  logic                    direct_write;
  logic [127:0]            in_word;
  logic                    stage_valid;
  logic                    stage_pair;
  logic [7:0]              stage_addr;
  logic [127:0]            stage_word;
  logic                    stage_clk;
  logic [PAIRS-1:0][127:0] pair_data;
  logic [ENTRY_BITS-1:0]   landing_entry;
  logic                    queue_push;
  logic [ENTRY_BITS-1:0]   queue_value;
  logic                    second_valid;
  logic [ENTRY_BITS-1:0]   second_entry;
  logic                    first_load;
  logic                    second_load;
  logic                    first_clk;
  logic                    second_clk;

  assign in_word = 128'(in_entry);

  // output queue occupancy
  assign queued = 2'(head_valid) + 2'(second_valid);
  assign after_pop = queued - 2'(pop);

  // reads, in slot cycles only
  assign read_issue = slot && stored != 10'd0 && after_pop != 2'd2;

  // An entry goes straight to the output queue when nothing older is
  // stored or on its way out of a macro.
  assign bypass = in_valid && stored == 10'd0 && !read_landing && after_pop != 2'd2;
  assign memory_write = in_valid && !bypass;

  // A write that meets a read on its pair waits one cycle in the staging
  // register. The next cycle has no read, and the next entry goes to the
  // other pair, so the staged write never waits twice.
  assign stage_now = memory_write && read_issue && read_pointer[0] == write_pointer[0];
  assign direct_write = memory_write && !stage_now;

  es_clock_gate u_cg_stage (
    .clk         (clk),
    .enable      (stage_now),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_pair <= write_pointer[0];
    stage_addr <= write_pointer[8:1];
    stage_word <= in_word;
  end

  // macros
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic         pair_read;
    logic         pair_direct;
    logic         pair_staged;
    logic         pair_enable;
    logic         pair_write;
    logic [7:0]   pair_addr;
    logic [127:0] pair_word;

    assign pair_read = read_issue && read_pointer[0] == 1'(pair);
    assign pair_direct = direct_write && write_pointer[0] == 1'(pair);
    assign pair_staged = stage_valid && stage_pair == 1'(pair);
    assign pair_enable = pair_read || pair_direct || pair_staged;
    assign pair_write = !pair_read;
    assign pair_addr = pair_read ? read_pointer[8:1] : (pair_staged ? stage_addr : write_pointer[8:1]);
    assign pair_word = pair_staged ? stage_word : in_word;

    es_sram_desc u_sram_low (
      .clk    (clk),
      .enable (pair_enable),
      .write  (pair_write),
      .addr   (pair_addr),
      .wdata  (pair_word[63:0]),
      .rdata  (pair_data[pair][63:0])
    );

    es_sram_desc u_sram_high (
      .clk    (clk),
      .enable (pair_enable),
      .write  (pair_write),
      .addr   (pair_addr),
      .wdata  (pair_word[127:64]),
      .rdata  (pair_data[pair][127:64])
    );

    staged_and_direct_differ : assert property (
      @(posedge clk) disable iff (!core_rst_n || restart)
      !(pair_direct && pair_staged)
    );
  end

  assign landing_entry = ENTRY_BITS'(landing_pair ? pair_data[1] : pair_data[0]);

  // pointers
  always_ff @(posedge clk) begin
    if (!core_rst_n || restart) begin
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
      stored <= 10'd0;
      stage_valid <= 1'b0;
      read_landing <= 1'b0;
      landing_pair <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 9'(memory_write);
      read_pointer <= read_pointer + 9'(read_issue);
      stored <= stored + 10'(memory_write) - 10'(read_issue);
      stage_valid <= stage_now;
      read_landing <= read_issue;
      landing_pair <= read_pointer[0];
    end
  end

  // output queue
  assign queue_push = read_landing || bypass;
  assign queue_value = read_landing ? landing_entry : in_entry;
  assign first_load = (pop && second_valid) || (queue_push && after_pop == 2'd0);
  assign second_load = queue_push && after_pop == 2'd1;

  always_ff @(posedge clk) begin
    if (!core_rst_n || restart) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= after_pop + 2'(queue_push) >= 2'd1;
      second_valid <= after_pop + 2'(queue_push) >= 2'd2;
    end
  end

  es_clock_gate u_cg_first (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    head_entry <= (pop && second_valid) ? second_entry : queue_value;
  end

  es_clock_gate u_cg_second (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_entry <= queue_value;
  end

  // invariants
  never_overflows : assert property (
    @(posedge clk) disable iff (!core_rst_n || restart)
    memory_write |-> stored != 10'(DESC_ENTRIES)
  );

  pop_only_valid : assert property (
    @(posedge clk) disable iff (!core_rst_n || restart)
    pop |-> head_valid
  );

  staged_write_not_blocked : assert property (
    @(posedge clk) disable iff (!core_rst_n || restart)
    stage_valid |-> !slot
  );

  queue_push_fits : assert property (
    @(posedge clk) disable iff (!core_rst_n || restart)
    queue_push |-> after_pop != 2'd2
  );

endmodule
