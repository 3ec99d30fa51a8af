module es_apb_regs (
  input  logic                clk,
  input  logic                apb_rst_n,
  input  logic                core_rst_seen_n,
  input  logic                mac_rst_seen_n,
  input  logic                scan_en,

  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  // bits 31 to 27 belong to no field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]          apb_pstrb,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,

  output logic                core_handshake_rst_n,
  output logic                mac_handshake_rst_n,
  output logic                core_send,
  output logic                mac_send,
  input  logic                core_busy,
  input  logic                mac_busy,
  output logic                snapshot_request,
  output logic                snapshot_clear,
  input  logic                snapshot_busy,
  input  logic                link_error_pulse,

  output logic                image_hold,
  output logic [23:0]         image_rate,
  output logic [19:0]         image_depth,
  output logic [3:0]          image_smooth_weight,
  output logic [3:0][10:0]    image_trim_thr,
  output logic [3:0][10:0]    image_drop_thr,
  output logic [15:0][13:0]   image_snap,
  output logic [15:0][1:0]    image_class,

  input  logic [11:0][31:0]   snap_counts,
  input  logic [10:0]         snap_used_cells,
  input  logic [9:0]          snap_used_desc,
  input  logic [31:0]         snap_lost
);

  localparam logic [31:0] ID_VALUE = 32'h4553_4801;

  logic [9:0]  word;
  logic        aligned;
  logic        hit_id;
  logic        hit_status;
  logic        hit_snapshot;
  logic        hit_mac_ctrl;
  logic        hit_rate;
  logic        hit_depth;
  logic        hit_smooth;
  logic        hit_class_thr;
  logic        hit_port_cfg;
  logic        hit_counter;
  logic        hit_lost;
  logic        hit_occupancy;
  logic [1:0]  class_index;
  logic [3:0]  port_index;
  logic [1:0]  counter_class;
  logic [1:0]  counter_kind;

  logic        core_config;
  logic        core_snapshot_read;
  logic        core_domain;
  logic        mac_domain;
  logic        known;
  logic        read_only;
  logic        access_error;
  logic        access_wait;
  logic        evaluate;
  logic        complete;
  logic        write_commit;
  logic        image_reset;

  logic [26:0] write_mask;
  logic [31:0] read_data;
  logic [31:0] snap_word;
  logic [3:0][2:0][31:0] snap_by_class;
  logic [2:0][31:0]      snap_class_counts;
  logic [31:0]           snap_count;

  logic        response_ready;
  logic        response_error;
  logic [31:0] response_data;

  logic        core_ready;
  logic        mac_ready;
  logic        core_available;
  logic        mac_available;
  logic        core_reload_sent;
  logic        mac_reload_sent;
  logic        core_reload_send;
  logic        mac_reload_send;
  logic        link_error_flag;

  // address decode
  assign word          = apb_paddr[11:2];
  assign aligned       = apb_paddr[1:0] == 2'b00;
  assign hit_id        = aligned && word == 10'd0;
  assign hit_status    = aligned && word == 10'd1;
  assign hit_snapshot  = aligned && word == 10'd2;
  assign hit_mac_ctrl  = aligned && word == 10'd4;
  assign hit_rate      = aligned && word == 10'd5;
  assign hit_depth     = aligned && word == 10'd6;
  assign hit_smooth    = aligned && word == 10'd8;
  assign hit_class_thr = aligned && word[9:2] == 8'd3;
  assign hit_port_cfg  = aligned && word[9:4] == 6'd1;
  assign hit_counter   = aligned && word[9:4] == 6'd4 && word[1:0] != 2'd3;
  assign hit_occupancy = aligned && word == 10'd80;
  assign hit_lost      = aligned && word == 10'd81;

  assign class_index   = word[1:0];
  assign port_index    = word[3:0];
  assign counter_class = word[3:2];
  assign counter_kind  = word[1:0];

  // access classification
  assign core_config        = hit_smooth | hit_class_thr | hit_port_cfg;
  assign core_snapshot_read = hit_counter | hit_occupancy | hit_lost;
  assign core_domain        = core_config | hit_snapshot | core_snapshot_read;
  assign mac_domain         = hit_mac_ctrl | hit_rate | hit_depth;
  assign known              = hit_id | hit_status | core_domain | mac_domain;
  assign read_only          = hit_id | core_snapshot_read;

  assign access_error = !known
                      | (apb_pwrite & read_only)
                      | (!apb_pwrite & hit_snapshot)
                      | (core_domain & !core_available)
                      | (mac_domain & !mac_available);

  // snapshot registers are read only while no snapshot is in flight
  assign access_wait = !access_error
                     & ((apb_pwrite & core_config & core_busy)
                      | (apb_pwrite & mac_domain & mac_busy)
                      | (apb_pwrite & hit_snapshot & snapshot_busy)
                      | (!apb_pwrite & core_snapshot_read & snapshot_busy));

  // The response is decided one cycle ahead and registered. A write takes
  // effect at the edge that completes the access, and only if that response
  // carries no error, so an access that a reset cuts changes nothing.
  assign evaluate     = apb_psel & (!apb_penable | !response_ready);
  assign complete     = evaluate & !access_wait & apb_rst_n;
  assign write_commit = apb_psel & apb_penable & apb_pready & apb_pwrite & !response_error;

  assign write_mask = {{3{apb_pstrb[3]}}, {8{apb_pstrb[2]}}, {8{apb_pstrb[1]}}, {8{apb_pstrb[0]}}};

  // response, registered
  always_ff @(posedge clk) begin
    if (!apb_rst_n) begin
      response_ready <= 1'b0;
      response_error <= 1'b0;
    end else begin
      response_ready <= complete;
      response_error <= complete & access_error;
    end
  end

  always_ff @(posedge clk) begin
    if (complete && !apb_pwrite && !access_error) begin
      response_data <= read_data;
    end else begin
      response_data <= '0;
    end
  end

  assign apb_pready  = response_ready & apb_rst_n;
  assign apb_pslverr = response_error;
  assign apb_prdata  = response_data;

  // read multiplexer
  assign snap_by_class     = snap_counts;
  assign snap_class_counts = snap_by_class[counter_class];
  assign snap_count        = counter_kind == 2'd2 ? snap_class_counts[2]
                           : counter_kind == 2'd1 ? snap_class_counts[1]
                           : snap_class_counts[0];

  assign snap_word = hit_lost ? snap_lost
                   : hit_occupancy ? {6'b0, snap_used_desc, 5'b0, snap_used_cells} : snap_count;

  always_comb begin
    read_data = '0;
    if (hit_id) begin
      read_data = ID_VALUE;
    end
    if (hit_status) begin
      read_data = {23'b0, link_error_flag, 3'b0, snapshot_busy, mac_busy, core_busy, mac_available, core_available};
    end
    if (hit_mac_ctrl) begin
      read_data = {31'b0, image_hold};
    end
    if (hit_rate) begin
      read_data = {8'b0, image_rate};
    end
    if (hit_depth) begin
      read_data = {12'b0, image_depth};
    end
    if (hit_smooth) begin
      read_data = {28'b0, image_smooth_weight};
    end
    if (hit_class_thr) begin
      read_data = {5'b0, image_drop_thr[class_index], 5'b0, image_trim_thr[class_index]};
    end
    if (hit_port_cfg) begin
      read_data = {14'b0, image_class[port_index], 2'b0, image_snap[port_index]};
    end
    // the clk_core snapshot registers are stable while snapshot_busy is low
    if (core_snapshot_read && !snapshot_busy) begin
      read_data = snap_word;
    end
  end

  // The images return to their reset values one pclk cycle into an APB
  // reset. A fast end sees the reset a few of its own cycles after it is
  // asserted, and an image that it loads until then must still be held.
  always_ff @(posedge clk) begin
    image_reset <= !apb_rst_n;
  end

  // mac image
  logic        mac_ctrl_enable;
  logic        rate_enable;
  logic        depth_enable;
  logic        mac_ctrl_clk;
  logic        rate_clk;
  logic        depth_clk;
  logic        hold_next;
  logic [23:0] rate_next;
  logic [19:0] depth_next;

  assign mac_ctrl_enable = (write_commit & hit_mac_ctrl) | image_reset;
  assign rate_enable     = (write_commit & hit_rate) | image_reset;
  assign depth_enable    = (write_commit & hit_depth) | image_reset;

  assign hold_next  = (image_hold & ~write_mask[0]) | (apb_pwdata[0] & write_mask[0]);
  assign rate_next  = (image_rate & ~write_mask[23:0]) | (apb_pwdata[23:0] & write_mask[23:0]);
  assign depth_next = (image_depth & ~write_mask[19:0]) | (apb_pwdata[19:0] & write_mask[19:0]);

  es_clock_gate u_cg_mac_ctrl (.clk(clk), .enable(mac_ctrl_enable), .test_enable(scan_en), .gated_clk(mac_ctrl_clk));
  es_clock_gate u_cg_rate     (.clk(clk), .enable(rate_enable),     .test_enable(scan_en), .gated_clk(rate_clk));
  es_clock_gate u_cg_depth    (.clk(clk), .enable(depth_enable),    .test_enable(scan_en), .gated_clk(depth_clk));

  always_ff @(posedge mac_ctrl_clk) begin
    if (image_reset) begin
      image_hold <= 1'b0;
    end else begin
      image_hold <= hold_next;
    end
  end

  always_ff @(posedge rate_clk) begin
    if (image_reset) begin
      image_rate <= 24'h80_0000;
    end else begin
      image_rate <= rate_next;
    end
  end

  always_ff @(posedge depth_clk) begin
    if (image_reset) begin
      image_depth <= 20'h0_4000;
    end else begin
      image_depth <= depth_next;
    end
  end

  // core image
  logic        smooth_enable;
  logic        smooth_clk;
  logic [3:0]  smooth_next;

  assign smooth_enable = (write_commit & hit_smooth) | image_reset;
  assign smooth_next   = (image_smooth_weight & ~write_mask[3:0]) | (apb_pwdata[3:0] & write_mask[3:0]);

  es_clock_gate u_cg_smooth (.clk(clk), .enable(smooth_enable), .test_enable(scan_en), .gated_clk(smooth_clk));

  always_ff @(posedge smooth_clk) begin
    if (image_reset) begin
      image_smooth_weight <= 4'd4;
    end else begin
      image_smooth_weight <= smooth_next;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_class_thr
    logic        enable;
    logic        gated_clk;
    logic [10:0] trim;
    logic [10:0] drop;

    assign enable = (write_commit & hit_class_thr & class_index == 2'(c)) | image_reset;

    es_clock_gate u_cg (.clk(clk), .enable(enable), .test_enable(scan_en), .gated_clk(gated_clk));

    always_ff @(posedge gated_clk) begin
      if (image_reset) begin
        trim <= 11'h7ff;
        drop <= 11'h7ff;
      end else begin
        trim <= (trim & ~write_mask[10:0]) | (apb_pwdata[10:0] & write_mask[10:0]);
        drop <= (drop & ~write_mask[26:16]) | (apb_pwdata[26:16] & write_mask[26:16]);
      end
    end

    assign image_trim_thr[c] = trim;
    assign image_drop_thr[c] = drop;
  end

  for (genvar p = 0; p < 16; p++) begin : g_port_cfg
    logic        enable;
    logic        gated_clk;
    logic [13:0] snap;
    logic [1:0]  traffic_class;

    assign enable = (write_commit & hit_port_cfg & port_index == 4'(p)) | image_reset;

    es_clock_gate u_cg (.clk(clk), .enable(enable), .test_enable(scan_en), .gated_clk(gated_clk));

    always_ff @(posedge gated_clk) begin
      if (image_reset) begin
        snap          <= 14'h2600;
        traffic_class <= 2'd0;
      end else begin
        snap          <= (snap & ~write_mask[13:0]) | (apb_pwdata[13:0] & write_mask[13:0]);
        traffic_class <= (traffic_class & ~write_mask[17:16]) | (apb_pwdata[17:16] & write_mask[17:16]);
      end
    end

    assign image_snap[p]  = snap;
    assign image_class[p] = traffic_class;
  end

  // status
  always_ff @(posedge clk) begin
    if (!apb_rst_n) begin
      link_error_flag <= 1'b0;
    end else if (link_error_pulse) begin
      link_error_flag <= 1'b1;
    end else if (write_commit && hit_status && apb_pstrb[1] && apb_pwdata[8]) begin
      link_error_flag <= 1'b0;
    end
  end

  // snapshot request
  assign snapshot_request = write_commit & hit_snapshot & apb_pstrb[0] & apb_pwdata[0];
  assign snapshot_clear   = apb_pwdata[1];

  // either end's reset clears the handshake. after a reset of its own, a fast
  // domain is not ready until the image has been sent again and acknowledged
  assign core_handshake_rst_n = apb_rst_n & core_rst_seen_n;
  assign mac_handshake_rst_n  = apb_rst_n & mac_rst_seen_n;

  assign core_reload_send = !core_ready & !core_reload_sent & core_handshake_rst_n & !core_busy;
  assign mac_reload_send  = !mac_ready & !mac_reload_sent & mac_handshake_rst_n & !mac_busy;

  always_ff @(posedge clk) begin
    if (!core_handshake_rst_n) begin
      core_reload_sent <= 1'b0;
    end else if (core_reload_send) begin
      core_reload_sent <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!mac_handshake_rst_n) begin
      mac_reload_sent <= 1'b0;
    end else if (mac_reload_send) begin
      mac_reload_sent <= 1'b1;
    end
  end

  // an APB reset alone leaves the fast domains ready
  always_ff @(posedge clk) begin
    if (!core_rst_seen_n) begin
      core_ready <= 1'b0;
    end else if (core_reload_sent && !core_busy) begin
      core_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!mac_rst_seen_n) begin
      mac_ready <= 1'b0;
    end else if (mac_reload_sent && !mac_busy) begin
      mac_ready <= 1'b1;
    end
  end

  assign core_available = core_ready & core_rst_seen_n;
  assign mac_available  = mac_ready & mac_rst_seen_n;

  assign core_send = (write_commit & core_config) | core_reload_send;
  assign mac_send  = (write_commit & mac_domain) | mac_reload_send;

  // one handshake at a time
  // A fast reset clears the far end first, so busy can rise one edge before
  // the handshake reset clears this end. A send at that edge is dropped. The
  // configuration sent after the reset carries its image, and a snapshot
  // request served then is dropped as the reset intends.
  assert property (@(posedge clk) disable iff (!apb_rst_n) core_send & core_handshake_rst_n |-> !core_busy);
  assert property (@(posedge clk) disable iff (!apb_rst_n) mac_send & mac_handshake_rst_n |-> !mac_busy);
  assert property (@(posedge clk) disable iff (!apb_rst_n) snapshot_request & core_handshake_rst_n |-> !snapshot_busy);

endmodule
