module es_egress_fifo
  import es_pkg::*;
(
  input  logic             clk_core,
  input  logic             clk_mac,
  input  logic             core_rst_n,
  input  logic             mac_rst_n,
  input  logic             scan_en,

  input  logic             ef_push,
  input  es_egress_entry_t ef_entry,
  output logic [2:0]       ef_free,

  input  logic             head_take,
  output logic             head_valid,
  output es_egress_entry_t head_entry
);

  localparam int ENTRIES = 4;
  localparam int PLACES = ENTRIES + 1;

  logic             fifo_reset;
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

  // Either fast-domain reset clears both pointers, so that the two sides
  // never come out of a reset of one domain with different views.
  assign fifo_reset = !core_rst_n || !mac_rst_n;

  // write side
  assign write_pointer_next = write_pointer + 3'(ef_push);

  always_ff @(posedge clk_core) begin
    if (fifo_reset) begin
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

  always_ff @(posedge clk_mac) begin
    if (fifo_reset) begin
      read_pointer <= '0;
      head_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      head_valid <= head_load || (head_valid && !head_take);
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
    if (fifo_reset) begin
      ef_free <= 3'(PLACES);
    end else begin
      ef_free <= 3'(PLACES) - used_next;
    end
  end

  // invariants
  no_push_when_full : assert property (
    @(posedge clk_core) disable iff (fifo_reset)
    ef_push |-> (write_pointer - read_pointer) != 3'(ENTRIES)
  );

  entries_within_depth : assert property (
    @(posedge clk_core) disable iff (fifo_reset)
    (write_pointer - read_pointer) <= 3'(ENTRIES)
  );

endmodule
