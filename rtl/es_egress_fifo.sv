module es_egress_fifo
  import es_pkg::*;
(
  input  logic             clk_core,
  input  logic             clk_mac,
  input  logic             core_rst_seen_n,
  input  logic             mac_rst_n,
  input  logic             scan_en,

  input  logic             ef_push,
  input  es_egress_entry_t ef_entry,
  output logic [2:0]       ef_free,

  input  logic             head_take,
  output logic             head_valid,
  output logic             head_more,
  output es_egress_entry_t head_entry,

  output logic             core_reset,
  output logic             egress_reset
);

  localparam int ENTRIES = 4;
  localparam int PLACES = ENTRIES + 1;

  logic             core_rst_mac_n;
  logic             read_reset;
  logic [2:0]       write_pointer;
  logic [2:0]       write_pointer_next;
  logic [2:0]       read_pointer;
  logic [2:0]       read_pointer_next;
  logic [2:0]       used_next;
  logic             fifo_empty;
  logic             entry_available;
  logic             head_load;
  logic             head_clk;
  es_egress_entry_t stored [ENTRIES];
  es_egress_entry_t head_source;

  // FIFO reset
  // rst_core_n, captured in clk_mac with an asynchronous assertion, passes a
  // second synchronizer. Either fast reset then sets egress_reset, a clk_mac
  // register that both sides of the FIFO and the read engine follow, so both
  // pointers are cleared and released by the same register, also where it
  // takes rst_mac_n an edge late.
  es_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk   (clk_mac),
    .rst_n (1'b1),
    .d     (core_rst_seen_n),
    .q     (core_rst_mac_n)
  );

  assign core_reset = !core_rst_mac_n;
  assign read_reset = !mac_rst_n || core_reset;

  always_ff @(posedge clk_mac) begin
    egress_reset <= read_reset;
  end

  // write side
  assign write_pointer_next = write_pointer + 3'(ef_push);

  always_ff @(posedge clk_core) begin
    if (egress_reset) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer_next;
    end
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic             entry_clk;
    es_egress_entry_t entry_data;

    es_clock_gate u_cg_entry (
      .clk         (clk_core),
      .enable      (ef_push && write_pointer[1:0] == 2'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= ef_entry;
    end

    assign stored[index] = entry_data;
  end

  // read side
  assign fifo_empty = write_pointer == read_pointer;
  assign entry_available = ef_push || !fifo_empty;
  assign head_load = (!head_valid || head_take) && entry_available;
  assign read_pointer_next = read_pointer + 3'(head_load);

  // An entry pushed into an empty FIFO is forwarded to the head register at
  // the same edge that writes it, which saves a clk_core cycle when the push
  // lands on a clk_mac edge.
  assign head_source = fifo_empty ? ef_entry : stored[read_pointer[1:0]];

  // head_more tells that an entry waits behind the head register after
  // this edge. A push at the clk_core edge between two clk_mac edges is seen
  // one clk_mac cycle later.
  always_ff @(posedge clk_mac) begin
    if (egress_reset) begin
      read_pointer <= '0;
      head_valid <= 1'b0;
      head_more <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      head_valid <= head_load || (head_valid && !head_take);
      head_more <= write_pointer_next != read_pointer_next;
    end
  end

  es_clock_gate u_cg_head (
    .clk         (clk_mac),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= head_source;
  end

  // free places
  // The head register counts as a fifth place. The clk_core register
  // samples the occupancy that the next clk_mac edge will leave, because
  // head_take comes from clk_mac registers and holds for the whole clk_mac
  // cycle. A push issued from ef_free is written one clk_core edge later at
  // the earliest, so it always finds its place free.
  assign used_next = (write_pointer_next - read_pointer) + 3'(head_valid && !head_take);

  always_ff @(posedge clk_core) begin
    if (egress_reset) begin
      ef_free <= 3'(PLACES);
    end else begin
      ef_free <= 3'(PLACES) - used_next;
    end
  end

  // invariants
  no_push_when_full : assert property (
    @(posedge clk_core) disable iff (egress_reset !== 1'b0)
    ef_push |-> (write_pointer - read_pointer) != 3'(ENTRIES)
  );

  entries_within_depth : assert property (
    @(posedge clk_core) disable iff (egress_reset !== 1'b0)
    (write_pointer - read_pointer) <= 3'(ENTRIES)
  );

endmodule
