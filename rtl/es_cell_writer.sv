module es_cell_writer
  import es_pkg::*;
#(
  parameter int NUM_BANKS = 4,
  localparam int ENTRY_BITS = $bits(es_desc_t) + 10
) (
  input  logic                             clk,
  input  logic                             core_rst_n,
  input  logic                             scan_en,
  input  logic                             restart,

  input  logic                             wr_valid,
  input  logic                             wr_first,
  input  logic                             wr_last,
  input  logic [7:0]                       wr_bytes,
  input  logic                             pub_valid,
  input  es_desc_t                         pub_desc,
  output logic [10:0]                      free_cells,
  output logic [9:0]                       free_desc,
  output logic                             buffer_init,

  input  logic                             announce_valid,
  input  logic [1:0]                       announce_bank,
  input  logic                             reclaim_valid,
  input  logic [9:0]                       reclaim_cell,
  input  logic                             desc_release,
  output logic [NUM_BANKS-1:0]             bank_nonzero,

  output logic [SLICES-1:0][NUM_BANKS-1:0] write_select,
  output logic [SLICES-1:0][7:0]           write_index,
  output logic                             link_write_valid,
  output logic [1:0]                       link_write_bank,
  output logic [7:0]                       link_write_index,
  output logic [33:0]                      link_write_data,

  output logic                             desc_valid,
  output logic [ENTRY_BITS-1:0]            desc_entry
);

  localparam logic [7:0] FULL_CELL_BYTES = 8'(BEAT_BYTES);

  logic [7:0]                init_index;
  logic [NUM_BANKS-1:0][7:0] bank_top;
  logic [NUM_BANKS-1:0][8:0] bank_count;
  logic [NUM_BANKS-1:0]      permitted;
  logic [NUM_BANKS-1:0]      eligible;
  logic [NUM_BANKS-1:0]      candidates;
  logic [NUM_BANKS-1:0]      chosen;
  logic [NUM_BANKS-1:0]      alloc;
  logic [NUM_BANKS-1:0]      reclaim;
  logic [7:0]                reclaim_index;
  logic [1:0]                chosen_bank;
  logic [7:0]                chosen_index;
  logic [9:0]                new_cell;
  logic                      accept;
  logic                      pub_accept;

  logic       open_valid;
  logic       open_close;
  logic [9:0] open_cell;
  logic [7:0] open_bytes;
  logic       open_clk;
  logic       chain_started;
  logic [9:0] chain_head;
  logic       head_clk;

  logic        close_now;
  logic        extend;
  logic        abandon;
  logic        late_close;
  logic        link_request;
  logic [32:0] link_body;
  logic        link_parity;
  logic        new_cell_parity;
  logic        link_clk;
  logic        desc_clk;

  assign accept = wr_valid && !buffer_init;
  assign pub_accept = pub_valid && !buffer_init;

  // initialisation
  always_ff @(posedge clk) begin
    if (!core_rst_n || restart) begin
      buffer_init <= 1'b1;
      init_index <= 8'd0;
    end else if (buffer_init) begin
      init_index <= init_index + 8'd1;
      if (init_index == 8'hff) begin
        buffer_init <= 1'b0;
      end
    end
  end

  // free lists
  // Initialisation reclaims cells 0 to 255 into every bank, one a cycle.
  assign reclaim_index = buffer_init ? init_index : reclaim_cell[7:0];

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    assign reclaim[bank] = buffer_init || (reclaim_valid && reclaim_cell[9:8] == 2'(bank));

    es_free_list u_free_list (
      .clk           (clk),
      .core_rst_n    (core_rst_n),
      .clear         (restart),
      .scan_en       (scan_en),
      .alloc         (alloc[bank]),
      .reclaim       (reclaim[bank]),
      .reclaim_index (reclaim_index),
      .top_index     (bank_top[bank]),
      .count         (bank_count[bank]),
      .nonzero       (bank_nonzero[bank])
    );
  end

  // bank choice
  // The bank that the read engine reads in the write cycle is left out. When
  // it is the only bank with free cells, it is taken all the same, and the
  // read engine, which sees the same flags, skips its slot.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      permitted[bank] = !(announce_valid && announce_bank == 2'(bank));
    end
  end

  assign eligible = bank_nonzero & permitted;
  assign candidates = (eligible != '0) ? eligible : bank_nonzero;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      chosen[bank] = candidates[bank];
      for (int other = 0; other < NUM_BANKS; other++) begin
        if (other < bank && candidates[other] && bank_count[other] >= bank_count[bank]) begin
          chosen[bank] = 1'b0;
        end
        if (other > bank && candidates[other] && bank_count[other] > bank_count[bank]) begin
          chosen[bank] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    chosen_bank = 2'd0;
    chosen_index = 8'd0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      chosen_bank = chosen_bank | ({2{chosen[bank]}} & 2'(bank));
      chosen_index = chosen_index | ({8{chosen[bank]}} & bank_top[bank]);
    end
  end

  assign alloc = chosen & {NUM_BANKS{accept}};
  assign new_cell = {chosen_bank, chosen_index};

  // cell write
  // Each slice gets its own copy of the write command, so that the macro
  // pins are driven from a register next to them and not across the row.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_select <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        write_select[slice] <= alloc;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      write_index[slice] <= chosen_index;
    end
  end

  // open chain
  // The link of a cell is written when the next cell of its chain is
  // allocated, or in the cycle after the chain is closed at it, so there is
  // at most one link write a cycle.
  assign close_now = open_valid && open_close;
  assign extend = accept && open_valid && !open_close && !wr_first;
  assign abandon = accept && open_valid && !open_close && wr_first;
  assign late_close = !accept && pub_accept && open_valid && !open_close;
  assign link_request = close_now || extend || abandon || late_close;

  always_ff @(posedge clk) begin
    if (!core_rst_n || restart) begin
      open_valid <= 1'b0;
      open_close <= 1'b0;
      chain_started <= 1'b0;
    end else begin
      if (accept) begin
        open_valid <= 1'b1;
        open_close <= wr_last || pub_accept;
      end else if (close_now || late_close) begin
        open_valid <= 1'b0;
      end
      if (accept && wr_first) begin
        chain_started <= 1'b1;
      end
    end
  end

  es_clock_gate u_cg_open (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  always_ff @(posedge open_clk) begin
    open_cell <= new_cell;
    open_bytes <= wr_bytes;
  end

  es_clock_gate u_cg_head (
    .clk         (clk),
    .enable      (accept && wr_first),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    chain_head <= new_cell;
  end

  // link write
  // link word: next cell [9:0], last [10], byte count [18:11], odd parity [33]
  // The parity of each bank's next cell is formed beside the bank choice,
  // which leaves only a select after it.
  always_comb begin
    new_cell_parity = 1'b0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      new_cell_parity = new_cell_parity | (chosen[bank] && (^{2'(bank), bank_top[bank]}));
    end
  end

  always_comb begin
    if (extend) begin
      link_body = {14'd0, FULL_CELL_BYTES, 1'b0, new_cell};
      link_parity = !(new_cell_parity ^ (^FULL_CELL_BYTES));
    end else begin
      link_body = {14'd0, open_bytes, 1'b1, 10'd0};
      link_parity = !(^{open_bytes, 1'b1});
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || restart) begin
      link_write_valid <= 1'b0;
    end else begin
      link_write_valid <= link_request;
    end
  end

  es_clock_gate u_cg_link (
    .clk         (clk),
    .enable      (link_request),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_write_bank <= open_cell[9:8];
    link_write_index <= open_cell[7:0];
    link_write_data <= {link_parity, link_body};
  end

  // descriptor
  always_ff @(posedge clk) begin
    if (!core_rst_n || restart) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= pub_accept;
    end
  end

  es_clock_gate u_cg_desc (
    .clk         (clk),
    .enable      (pub_accept),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_entry <= {(accept && wr_first) ? new_cell : chain_head, pub_desc};
  end

  // free counts
  always_ff @(posedge clk) begin
    if (!core_rst_n || restart) begin
      free_cells <= 11'd0;
      free_desc <= 10'(DESC_ENTRIES);
    end else begin
      if (buffer_init) begin
        free_cells <= (init_index == 8'hff) ? 11'(NUM_BANKS * BANK_CELLS) : 11'd0;
      end else begin
        free_cells <= free_cells - 11'(accept) + 11'(reclaim_valid);
      end
      free_desc <= free_desc - 10'(pub_accept) + 10'(desc_release);
    end
  end

  // invariants
  allocation_has_cell : assert property (
    @(posedge clk) disable iff (!core_rst_n)
    accept |-> bank_nonzero != '0
  );

  one_bank_chosen : assert property (
    @(posedge clk) disable iff (!core_rst_n)
    accept |-> $onehot(chosen)
  );

  read_bank_avoided : assert property (
    @(posedge clk) disable iff (!core_rst_n)
    (accept && announce_valid && (bank_nonzero & permitted) != '0) |-> chosen_bank != announce_bank
  );

  chain_continues : assert property (
    @(posedge clk) disable iff (!core_rst_n)
    (accept && !wr_first) |-> (open_valid && !open_close)
  );

  chain_published_before_next : assert property (
    @(posedge clk) disable iff (!core_rst_n)
    !abandon
  );

  publish_has_chain : assert property (
    @(posedge clk) disable iff (!core_rst_n)
    pub_accept |-> (chain_started || (accept && wr_first))
  );

  free_cells_in_range : assert property (
    @(posedge clk) disable iff (!core_rst_n)
    free_cells <= 11'(NUM_BANKS * BANK_CELLS)
  );

endmodule
