module es_read_engine
  import es_pkg::*;
#(
  parameter int NUM_BANKS = 4,
  localparam int ENTRY_BITS = $bits(es_desc_t) + 10
) (
  input  logic                             clk,
  input  logic                             core_rst_n,
  input  logic                             egress_reset,
  input  logic                             scan_en,

  input  logic                             buffer_init,
  output logic                             slot,
  output logic                             link_error,
  output logic [2:0]                       first_beats,

  input  logic                             head_valid,
  input  logic [ENTRY_BITS-1:0]            head_entry,
  output logic                             pop,

  input  logic                             wr_valid,
  input  logic [NUM_BANKS-1:0]             bank_nonzero,
  output logic                             announce_valid,
  output logic [1:0]                       announce_bank,
  output logic                             reclaim_valid,
  output logic [9:0]                       reclaim_cell,

  output logic [SLICES-1:0][NUM_BANKS-1:0] read_select,
  output logic [SLICES-1:0][7:0]           read_index,
  input  logic [1023:0]                    read_data,
  output logic                             link_read_valid,
  output logic [1:0]                       link_read_bank,
  output logic [7:0]                       link_read_index,
  input  logic [33:0]                      link_read_data,
  input  logic [NUM_BANKS-1:0]             link_queue_full,

  input  logic [2:0]                       ef_free,
  output logic                             ef_push,
  output es_egress_entry_t                 ef_entry
);

  // head descriptor
  es_desc_t   head_desc;
  logic [9:0] head_cell;

  // link result
  logic [9:0] link_next;
  logic       link_last;
  logic [7:0] link_bytes;
  logic       link_arrives;
  logic       link_fault;

  // next data cell
  logic            cell_valid;
  logic [9:0]      cell_address;
  logic            cell_sop;
  logic            cell_discard;
  logic            cell_known;
  logic            cell_last;
  logic [7:0]      cell_bytes;
  logic [9:0]      cell_next;
  es_packet_info_t cell_info;
  logic            cell_clk;
  logic            cell_info_clk;
  logic            pop_now;
  logic            link_pending;
  logic            successor_pending;
  logic            successor_discard;
  logic            drop_rest;

  // merged view of the plan cycle
  logic            plan;
  logic            merged_valid;
  logic [9:0]      merged_cell;
  logic            merged_sop;
  logic            merged_discard;
  logic            merged_known;
  logic            merged_last;
  logic [7:0]      merged_bytes;
  logic [9:0]      merged_next;
  logic            merged_from_head;
  es_packet_info_t merged_info;
  logic            merged_drop;
  logic            merged_hold;

  logic       successor_valid;
  logic [9:0] successor_cell;
  logic       successor_discard_next;

  logic                 announce_candidate;
  logic [NUM_BANKS-1:0] announce_onehot;
  logic                 skip;
  logic [2:0]           in_flight;
  logic                 egress_room;
  logic                 link_room;
  logic                 data_go;
  logic                 consume;
  logic                 data_read;
  logic [NUM_BANKS-1:0] read_onehot;
  logic                 link_read;
  logic [9:0]           link_target;
  logic                 cell_load;

  // push pipeline
  logic            issue_push;
  logic            issue_sop;
  logic            issue_from_link;
  logic            issue_last;
  logic [7:0]      issue_bytes;
  es_packet_info_t issue_info;
  logic            issue_clk;
  logic            sram_push;
  logic            sram_sop;
  logic            sram_from_link;
  logic            sram_last;
  logic [7:0]      sram_bytes;
  logic            slice_push;
  logic            slice_sop;
  logic            slice_eop;
  logic [7:0]      slice_bytes;
  es_packet_info_t slice_info;
  logic            slice_clk;
  logic            slice_info_clk;
  logic            egress_sop;
  logic            egress_eop;
  logic [6:0]      egress_empty;
  logic            egress_cut;
  logic [1023:0]   egress_data;
  es_packet_info_t egress_info;
  logic            cut_pending;
  logic            cut_go;
  logic            data_clk;
  logic            info_clk;

  assign head_desc = head_entry[$bits(es_desc_t)-1:0];
  assign head_cell = head_entry[ENTRY_BITS-1 -: 10];

  // slot phase
  // A read slot is every second clk_core cycle. The cycle before a slot is
  // its plan cycle, in which the slot's reads are chosen and registered.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot <= 1'b0;
    end else begin
      slot <= !slot;
    end
  end

  assign plan = !slot && !buffer_init && !cut_pending && !link_error;

  // link result of the previous slot
  // link word: next cell [9:0], last [10], byte count [18:11], odd parity [33]
  assign link_next = link_read_data[9:0];
  assign link_last = link_read_data[10];
  assign link_bytes = link_read_data[18:11];
  assign link_arrives = link_pending || successor_pending;
  assign link_fault = plan && link_arrives && !(^link_read_data);

  // merge the link result and the head descriptor
  always_comb begin
    merged_valid = cell_valid;
    merged_cell = cell_address;
    merged_sop = cell_sop;
    merged_discard = cell_discard;
    merged_known = cell_known;
    merged_last = cell_last;
    merged_bytes = cell_bytes;
    merged_next = cell_next;
    merged_from_head = 1'b0;
    if (link_pending) begin
      merged_known = 1'b1;
      merged_last = link_last;
      merged_bytes = link_bytes;
      merged_next = link_next;
    end else if (successor_pending && !link_last) begin
      merged_valid = 1'b1;
      merged_cell = link_next;
      merged_sop = 1'b0;
      merged_discard = successor_discard;
      merged_known = 1'b0;
    end else if (successor_pending || !cell_valid) begin
      merged_valid = head_valid;
      merged_cell = head_cell;
      merged_sop = 1'b1;
      merged_discard = head_desc.discard;
      merged_known = 1'b0;
      merged_from_head = head_valid;
    end
  end

  // A head whose data is read in the plan that pops it can only be an idle
  // start, so the packet fields are chosen from registers alone and do not
  // wait for the link result.
  assign merged_info = (!cell_valid && !successor_pending) ? head_desc.info : cell_info;

  // A reset of the egress drops the rest of the packet being read, and a new
  // packet waits until the reset has ended.
  assign merged_drop = merged_discard || (!merged_sop && (drop_rest || egress_reset));
  assign merged_hold = merged_sop && !merged_discard && egress_reset;

  // successor of a cell whose link is known
  assign successor_valid = !merged_last || head_valid;
  assign successor_cell = merged_last ? head_cell : merged_next;
  assign successor_discard_next = merged_last ? head_desc.discard : merged_discard;

  // slot decision
  // The writer takes the announced bank when a beat arrives and that bank is
  // the only one with free cells, and the slot is then skipped. Both sides
  // decide from the same registers, so they always agree. Without the beat
  // the slot goes ahead, or a nearly full buffer would never drain.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      announce_onehot[bank] = announce_bank == 2'(bank);
    end
  end

  assign skip = wr_valid && (bank_nonzero & ~announce_onehot) == '0;
  assign in_flight = 3'(issue_push) + 3'(sram_push) + 3'(slice_push) + 3'(ef_push);
  assign egress_room = ef_free > in_flight;
  assign link_room = link_queue_full == '0;
  assign data_go = announce_valid && !skip && egress_room && !merged_hold;

  // A cell whose link is not known yet has its link read now, together with
  // its data when its bank was announced. Its successor then comes too late
  // to be announced, so the slot after that reads only the successor's link.
  always_comb begin
    consume = 1'b0;
    link_read = 1'b0;
    link_target = merged_cell;
    if (plan && merged_valid) begin
      if (merged_known) begin
        link_target = successor_cell;
        consume = (merged_drop || data_go) && (!successor_valid || link_room);
        link_read = consume && successor_valid;
      end else begin
        consume = link_room && (merged_drop || data_go);
        link_read = link_room;
      end
    end
  end

  assign data_read = consume && !merged_drop;
  assign pop_now = plan && (merged_from_head || (merged_known && consume && merged_last && head_valid));

  // data cell state
  always_ff @(posedge clk) begin
    if (!core_rst_n || link_error) begin
      cell_valid <= 1'b0;
      cell_known <= 1'b0;
      link_pending <= 1'b0;
      successor_pending <= 1'b0;
    end else if (plan) begin
      if (!merged_valid) begin
        cell_valid <= 1'b0;
        cell_known <= 1'b0;
        link_pending <= 1'b0;
        successor_pending <= 1'b0;
      end else if (merged_known && consume) begin
        cell_valid <= successor_valid;
        cell_known <= 1'b0;
        link_pending <= successor_valid;
        successor_pending <= 1'b0;
      end else if (merged_known) begin
        cell_valid <= 1'b1;
        cell_known <= 1'b1;
        link_pending <= 1'b0;
        successor_pending <= 1'b0;
      end else if (consume) begin
        cell_valid <= 1'b0;
        cell_known <= 1'b0;
        link_pending <= 1'b0;
        successor_pending <= 1'b1;
      end else begin
        cell_valid <= 1'b1;
        cell_known <= 1'b0;
        link_pending <= link_read;
        successor_pending <= 1'b0;
      end
    end
  end

  assign cell_load = plan && merged_valid;

  es_clock_gate u_cg_cell (
    .clk         (clk),
    .enable      (cell_load),
    .test_enable (scan_en),
    .gated_clk   (cell_clk)
  );

  always_ff @(posedge cell_clk) begin
    if (merged_known && consume) begin
      cell_address <= successor_cell;
      cell_sop <= merged_last;
      cell_discard <= successor_discard_next;
    end else begin
      cell_address <= merged_cell;
      cell_sop <= merged_sop;
      cell_discard <= merged_discard;
    end
    cell_last <= merged_last;
    cell_bytes <= merged_bytes;
    cell_next <= merged_next;
    successor_discard <= merged_discard;
  end

  // Only a head cell needs the packet fields, and a head always comes from
  // the descriptor FIFO, so they are loaded with every pop.
  es_clock_gate u_cg_info_hold (
    .clk         (clk),
    .enable      (pop_now),
    .test_enable (scan_en),
    .gated_clk   (cell_info_clk)
  );

  always_ff @(posedge cell_info_clk) begin
    cell_info <= head_desc.info;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || link_error) begin
      drop_rest <= 1'b0;
    end else if (egress_reset) begin
      drop_rest <= 1'b1;
    end else if (consume && merged_sop) begin
      drop_rest <= 1'b0;
    end
  end

  // descriptor pop
  // The pop is registered, so the FIFO moves its head in the slot cycle and
  // the next plan cycle sees the following descriptor.
  always_ff @(posedge clk) begin
    if (!core_rst_n || link_error) begin
      pop <= 1'b0;
    end else begin
      pop <= pop_now;
    end
  end

  // announcement of the next slot's data bank
  // Links are read a slot ahead of data, so the cell of the next data read is
  // already in a register here, and the writer gets its bank a cycle before
  // it chooses the bank for the slot cycle.
  assign announce_candidate = !buffer_init && !cut_pending &&
                              (cell_valid ? !cell_discard : (!successor_pending && head_valid && !head_desc.discard));

  always_ff @(posedge clk) begin
    if (!core_rst_n || link_error) begin
      announce_valid <= 1'b0;
      announce_bank <= 2'd0;
    end else begin
      announce_valid <= slot && announce_candidate;
      announce_bank <= announce_candidate ? (cell_valid ? cell_address[9:8] : head_cell[9:8]) : 2'd0;
    end
  end

  // slot commands
  // The data read command has one copy for each slice, as the write command.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      read_onehot[bank] = data_read && merged_cell[9:8] == 2'(bank);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || link_error) begin
      read_select <= '0;
      link_read_valid <= 1'b0;
      reclaim_valid <= 1'b0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        read_select[slice] <= read_onehot;
      end
      link_read_valid <= link_read;
      reclaim_valid <= consume;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      read_index[slice] <= merged_cell[7:0];
    end
    link_read_bank <= link_target[9:8];
    link_read_index <= link_target[7:0];
    reclaim_cell <= merged_cell;
  end

  // parity fault
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      link_error <= 1'b0;
    end else begin
      link_error <= link_fault;
    end
  end

  // first beats in the push stages (change lost_count)
  assign first_beats = {slice_push && slice_sop, sram_push && sram_sop, issue_push && issue_sop};

  // push pipeline: slot, macro output, slice register, egress register
  always_ff @(posedge clk) begin
    if (!core_rst_n || link_error || egress_reset) begin
      issue_push <= 1'b0;
      sram_push <= 1'b0;
      slice_push <= 1'b0;
    end else begin
      issue_push <= data_read;
      sram_push <= issue_push;
      slice_push <= sram_push;
    end
  end

  always_ff @(posedge clk) begin
    issue_sop <= merged_sop;
    issue_from_link <= !merged_known;
    issue_last <= merged_last;
    issue_bytes <= merged_bytes;
    sram_sop <= issue_sop;
    sram_from_link <= issue_from_link;
    sram_last <= issue_last;
    sram_bytes <= issue_bytes;
  end

  // The packet fields are taken in every plan cycle, whether or not a head
  // is read. The slice stage copies them two cycles after a head read, before
  // the next plan cycle can change them, and the enable then does not wait
  // for the link macro's data.
  es_clock_gate u_cg_issue (
    .clk         (clk),
    .enable      (plan),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_info <= merged_info;
  end

  // A cell read together with its own link takes its end from that link,
  // which arrives with the data.
  es_clock_gate u_cg_slice (
    .clk         (clk),
    .enable      (sram_push),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    slice_sop <= sram_sop;
    slice_eop <= sram_from_link ? link_last : sram_last;
    slice_bytes <= sram_from_link ? link_bytes : sram_bytes;
  end

  es_clock_gate u_cg_slice_info (
    .clk         (clk),
    .enable      (sram_push && sram_sop),
    .test_enable (scan_en),
    .gated_clk   (slice_info_clk)
  );

  always_ff @(posedge slice_info_clk) begin
    slice_info <= issue_info;
  end

  // egress register
  // After a parity fault the in-flight beats are dropped and one cut entry
  // follows, once the egress FIFO has room for it.
  assign cut_go = cut_pending && !egress_reset && !issue_push && !sram_push && !slice_push && ef_free > 3'(ef_push);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cut_pending <= 1'b0;
      ef_push <= 1'b0;
      egress_sop <= 1'b0;
      egress_eop <= 1'b0;
      egress_empty <= 7'd0;
      egress_cut <= 1'b0;
    end else begin
      if (link_fault) begin
        cut_pending <= 1'b1;
      end else if (cut_go || egress_reset) begin
        cut_pending <= 1'b0;
      end
      ef_push <= (slice_push && !egress_reset && !link_error) || cut_go;
      egress_sop <= slice_push && slice_sop && !cut_go;
      egress_eop <= slice_push && slice_eop && !cut_go;
      egress_empty <= (slice_push && slice_eop && !cut_go) ? 7'(8'(BEAT_BYTES) - slice_bytes) : 7'd0;
      egress_cut <= cut_go;
    end
  end

  es_clock_gate u_cg_data (
    .clk         (clk),
    .enable      (slice_push),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    egress_data <= read_data;
  end

  es_clock_gate u_cg_info (
    .clk         (clk),
    .enable      (slice_push && slice_sop),
    .test_enable (scan_en),
    .gated_clk   (info_clk)
  );

  always_ff @(posedge info_clk) begin
    egress_info <= slice_info;
  end

  assign ef_entry.data = egress_data;
  assign ef_entry.sop = egress_sop;
  assign ef_entry.eop = egress_eop;
  assign ef_entry.empty = egress_empty;
  assign ef_entry.cut = egress_cut;
  assign ef_entry.info = egress_info;

  // invariants
  egress_never_overfilled : assert property (
    @(posedge clk) disable iff (!core_rst_n || egress_reset)
    ef_push |-> ef_free != 3'd0
  );

  data_read_was_announced : assert property (
    @(posedge clk) disable iff (!core_rst_n)
    data_read |-> (announce_valid && announce_bank == merged_cell[9:8])
  );

  one_pending_link : assert property (
    @(posedge clk) disable iff (!core_rst_n)
    !(link_pending && successor_pending)
  );

endmodule
