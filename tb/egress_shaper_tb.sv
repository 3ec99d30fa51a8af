`timescale 1ns/1ps

module egress_shaper_tb;

  localparam int MAX_LENGTH = 9728;
  localparam int CELLS = 1024;
  localparam int DESCRIPTORS = 512;
  localparam int FULL_CELLS = 78;

  localparam int V_FULL = 0;
  localparam int V_TRIM = 1;
  localparam int V_DROP = 2;
  localparam int V_ANY = 3;
  localparam int V_TRIM_OR_DROP = 4;

  localparam int F_OK = 0;
  localparam int F_CUT = 1;
  localparam int F_LONG = 2;

  localparam int K_ADMIT = 0;
  localparam int K_TRIM = 1;
  localparam int K_DROP = 2;

  localparam int D_NONE = 0;
  localparam int D_APB = 1;
  localparam int D_CORE = 2;
  localparam int D_MAC = 3;

  localparam int S_UP = 0;
  localparam int S_DOWN = 1;
  localparam int S_UNKNOWN = 2;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_SNAPSHOT = 12'h008;
  localparam logic [11:0] A_MAC_CTRL = 12'h010;
  localparam logic [11:0] A_RATE = 12'h014;
  localparam logic [11:0] A_DEPTH = 12'h018;
  localparam logic [11:0] A_SMOOTH = 12'h020;
  localparam logic [11:0] A_CLASS_THR = 12'h030;
  localparam logic [11:0] A_PORT_CFG = 12'h040;
  localparam logic [11:0] A_COUNTERS = 12'h100;
  localparam logic [11:0] A_OCCUPANCY = 12'h140;
  localparam logic [11:0] A_LOST = 12'h144;

  localparam logic [31:0] ID_VALUE = 32'h45534801;

  // ports
  logic          clk_core;
  logic          clk_mac;
  logic          pclk;
  logic          scan_clk;
  logic          rst_core_n;
  logic          rst_mac_n;
  logic          rst_apb_n;
  logic          in_valid;
  wire           in_ready;
  logic [1023:0] in_data;
  logic          in_sop;
  logic          in_eop;
  logic [6:0]    in_empty;
  logic [63:0]   in_timestamp;
  logic [3:0]    in_port;
  wire           out_valid;
  logic          out_ready;
  wire  [1023:0] out_data;
  wire           out_sop;
  wire           out_eop;
  wire  [6:0]    out_empty;
  wire  [63:0]   out_timestamp;
  wire  [3:0]    out_port;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [3:0]    apb_pstrb;
  logic [2:0]    apb_pprot;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;
  logic          scan_mode;
  logic          scan_en;
  logic [31:0]   scan_in;
  wire  [31:0]   scan_out;

  // a build with ES_NUM_BANKS set runs the block at that bank count
`ifdef ES_NUM_BANKS
  egress_shaper #(
    .NUM_BANKS (`ES_NUM_BANKS)
  ) dut (
`else
  egress_shaper dut (
`endif
    .clk_core      (clk_core),
    .clk_mac       (clk_mac),
    .pclk          (pclk),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_mac_n     (rst_mac_n),
    .rst_apb_n     (rst_apb_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_sop        (in_sop),
    .in_eop        (in_eop),
    .in_empty      (in_empty),
    .in_timestamp  (in_timestamp),
    .in_port       (in_port),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_sop       (out_sop),
    .out_eop       (out_eop),
    .out_empty     (out_empty),
    .out_timestamp (out_timestamp),
    .out_port      (out_port),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run control
  string test_name = "workload";
  int unsigned seed = 1;
  real core_period = 0.714;
  real core_skew = 0.1;
  real apb_skew = 1.0;
  real pclk_phase = 3.217;
  real watchdog_ns = 100000.0;
  int error_count = 0;
  bit checks_on = 0;
  bit finished = 0;

  function automatic void error(string message);
    if (error_count >= 8)
      return;
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= 8) begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // random numbers
  logic [63:0] prng_state = 64'h9E3779B97F4A7C15;

  function automatic logic [31:0] rand32();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 7);
    prng_state = prng_state ^ (prng_state << 17);
    return prng_state[63:32];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return rand_range(0, 99) < percent;
  endfunction

  function automatic logic [1023:0] random_beat();
    logic [1023:0] beat;
    for (int word = 0; word < 32; word++)
      beat[32*word +: 32] = rand32();
    return beat;
  endfunction

  function automatic int min_int(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic real min_real(real a, real b);
    return a < b ? a : b;
  endfunction

  function automatic real max_real(real a, real b);
    return a > b ? a : b;
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    core_skew = core_period * 0.15;
    prng_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'h2545F4914F6CDD1D);
    void'(rand32());
    pclk_phase = 3.217 + 0.613 * (seed % 5);
    clk_core = 1'b0;
    clk_mac = 1'b0;
    #(core_period);
    // clk_mac toggles on every clk_core rise, so every other clk_core rise is a clk_mac rise
    forever begin
      clk_core = 1'b1;
      clk_mac = ~clk_mac;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    pclk = 1'b0;
    #(pclk_phase);
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b0;
    rst_mac_n = 1'b0;
    rst_apb_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_sop = 1'b0;
    in_eop = 1'b0;
    in_empty = '0;
    in_timestamp = '0;
    in_port = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
  end

  // edge counters and reset tracking
  longint core_cycle = 0;
  real core_edge_time = 0.0;
  longint mac_cycle = 0;
  int core_reset_edges = 0;
  int mac_reset_edges = 0;
  int core_epoch = 0;
  int core_state = S_DOWN;
  int mac_state = S_DOWN;
  bit core_low_previous = 0;

  // configuration: the APB image and what the fast domains use
  logic [31:0] image_reg [0:1023];
  logic [31:0] use_reg [0:1023];

  function automatic bit is_core_config(logic [11:0] address);
    return address == A_SMOOTH || (address >= A_CLASS_THR && address < A_CLASS_THR + 16) ||
           (address >= A_PORT_CFG && address < A_PORT_CFG + 64);
  endfunction

  function automatic bit is_mac_config(logic [11:0] address);
    return address == A_MAC_CTRL || address == A_RATE || address == A_DEPTH;
  endfunction

  function automatic bit is_counter(logic [11:0] address);
    return address >= A_COUNTERS && address < A_COUNTERS + 64 && address[3:2] != 2'd3;
  endfunction

  function automatic bit reg_mapped(logic [11:0] address);
    if (address[1:0] != 2'd0)
      return 0;
    return address == A_ID || address == A_STATUS || address == A_SNAPSHOT || is_mac_config(address) ||
           is_core_config(address) || is_counter(address) || address == A_OCCUPANCY || address == A_LOST;
  endfunction

  function automatic bit reg_read_only(logic [11:0] address);
    return address == A_ID || is_counter(address) || address == A_OCCUPANCY || address == A_LOST;
  endfunction

  function automatic int reg_domain(logic [11:0] address);
    if (!reg_mapped(address))
      return D_NONE;
    if (address == A_ID || address == A_STATUS)
      return D_APB;
    if (is_mac_config(address))
      return D_MAC;
    return D_CORE;
  endfunction

  function automatic logic [31:0] reg_mask(logic [11:0] address);
    if (address == A_MAC_CTRL)
      return 32'h0000_0001;
    if (address == A_RATE)
      return 32'h00FF_FFFF;
    if (address == A_DEPTH)
      return 32'h000F_FFFF;
    if (address == A_SMOOTH)
      return 32'h0000_000F;
    if (address >= A_CLASS_THR && address < A_CLASS_THR + 16)
      return 32'h07FF_07FF;
    if (address >= A_PORT_CFG && address < A_PORT_CFG + 64)
      return 32'h0003_3FFF;
    return 32'h0;
  endfunction

  function automatic logic [31:0] reg_reset_value(logic [11:0] address);
    if (address == A_RATE)
      return 32'h0080_0000;
    if (address == A_DEPTH)
      return 32'h0000_4000;
    if (address == A_SMOOTH)
      return 32'h0000_0004;
    if (address >= A_CLASS_THR && address < A_CLASS_THR + 16)
      return 32'h07FF_07FF;
    if (address >= A_PORT_CFG && address < A_PORT_CFG + 64)
      return 32'h0000_2600;
    return 32'h0;
  endfunction

  function automatic void image_to_reset();
    for (int index = 0; index < 1024; index++)
      image_reg[index] = reg_reset_value(12'(index * 4));
  endfunction

  function automatic void load_core_config();
    for (int index = 0; index < 1024; index++)
      if (is_core_config(12'(index * 4)))
        use_reg[index] = image_reg[index];
  endfunction

  function automatic void load_mac_config();
    for (int index = 0; index < 1024; index++)
      if (is_mac_config(12'(index * 4)))
        use_reg[index] = image_reg[index];
  endfunction

  function automatic int use_class(int port);
    return int'(use_reg[(A_PORT_CFG >> 2) + port][17:16]);
  endfunction

  function automatic int effective_snap(logic [31:0] value);
    int snap = int'(value[13:0]);
    return (snap == 0 || snap > MAX_LENGTH) ? MAX_LENGTH : snap;
  endfunction

  function automatic int use_snap(int port);
    return effective_snap(use_reg[(A_PORT_CFG >> 2) + port]);
  endfunction

  function automatic int use_trim(int class_index);
    return int'(use_reg[(A_CLASS_THR >> 2) + class_index][10:0]);
  endfunction

  function automatic int use_drop(int class_index);
    return int'(use_reg[(A_CLASS_THR >> 2) + class_index][26:16]);
  endfunction

  function automatic real use_rate();
    return real'(use_reg[A_RATE >> 2][23:0]) / 65536.0;
  endfunction

  function automatic real use_depth();
    return real'(use_reg[A_DEPTH >> 2][19:0]);
  endfunction

  // scoreboard
  typedef struct packed {
    int          id;
    logic [63:0] timestamp;
    int          port;
    int          class_index;
    int          snap;
    int          length;
    int          beats;
    int          verdict;
    int          fate;
    int          epoch;
    bit          mac_losable;
    bit          link_lost;
    int          first_beat;
    longint      accept_ps;
    int          snap_other;
  } packet_t;

  packet_t pending [$];
  logic [1023:0] beat_store [int];
  int model_count [4][3];
  longint snap_accum [4][3];
  bit counts_inexact = 0;

  // lost packets and the balance of ADMIT plus TRIM against the egress
  int model_lost = 0;
  longint lost_accum = 0;
  bit lost_inexact = 0;
  longint model_sent = 0;
  bit balance_exact = 1;

  bit deterministic = 1;
  int round_count = 8;
  int occupancy_bound = 600;

  int packets_in = 0;
  int packets_out = 0;
  int packets_dropped = 0;
  int packets_trimmed = 0;
  int packets_truncated = 0;
  int packets_lost = 0;
  int mac_lost = 0;

  function automatic int predict_verdict(int class_index);
    int trim = use_trim(class_index);
    int drop = use_drop(class_index);
    if (drop == 0)
      return V_DROP;
    if (!deterministic)
      return trim == 0 ? V_TRIM_OR_DROP : V_ANY;
    if (drop <= occupancy_bound)
      return V_ANY;
    if (trim == 0)
      return V_TRIM;
    if (trim > occupancy_bound)
      return V_FULL;
    return V_ANY;
  endfunction

  function automatic void count(packet_t packet, int kind);
    if (packet.epoch == core_epoch)
      model_count[packet.class_index][kind]++;
  endfunction

  // the count that a packet stored at the ingress was given there
  function automatic void count_stored(packet_t packet);
    if (packet.verdict == V_FULL)
      count(packet, K_ADMIT);
    else if (packet.verdict == V_TRIM)
      count(packet, packet.length > packet.snap ? K_TRIM : K_ADMIT);
    else
      counts_inexact = 1;
  endfunction

  // a packet counted as admitted or trimmed that a link error took from the buffer
  function automatic void count_lost(packet_t packet);
    if (packet.epoch != core_epoch)
      return;
    if (packet.verdict == V_FULL || packet.verdict == V_TRIM)
      model_lost++;
    else
      lost_inexact = 1;
  endfunction

  function automatic void free_beats(packet_t packet);
    for (int beat = 0; beat < packet.beats; beat++)
      beat_store.delete(packet.first_beat + beat);
  endfunction

  // a packet that never reached the egress
  function automatic void resolve_missing(packet_t packet, string why);
    if (packet.fate != F_OK) begin
      count(packet, K_DROP);
      packets_dropped++;
    end else if (packet.verdict == V_DROP) begin
      count(packet, K_DROP);
      packets_dropped++;
    end else if (packet.link_lost) begin
      packets_lost++;
      count_stored(packet);
      count_lost(packet);
    end else if (packet.epoch != core_epoch) begin
      packets_lost++;
    end else if (packet.mac_losable) begin
      packets_lost++;
      mac_lost++;
      if (mac_lost > 10)
        error($sformatf("more than 10 packets lost at a rst_mac_n reset (packet %0d)", packet.id));
      if (packet.verdict == V_FULL)
        count(packet, K_ADMIT);
      else if (packet.verdict == V_TRIM || packet.verdict == V_TRIM_OR_DROP)
        count(packet, packet.length > packet.snap ? K_TRIM : K_ADMIT);
      else
        counts_inexact = 1;
    end else if (packet.verdict == V_ANY || packet.verdict == V_TRIM_OR_DROP) begin
      count(packet, K_DROP);
      packets_dropped++;
    end else begin
      error($sformatf("packet %0d (port %0d, %0d bytes, verdict %0d) %s", packet.id, packet.port, packet.length,
                      packet.verdict, why));
    end
    free_beats(packet);
  endfunction

  // ingress monitor
  bit in_open = 0;
  packet_t in_packet;
  int next_packet_id = 0;
  int next_beat_key = 0;
  bit in_ready_high = 0;
  longint core_release_cycle = 0;
  int ready_delay = 0;
  bit measure_write = 0;
  longint write_cycles = 0;
  longint write_beats = 0;

  // in_ready at the first clk_core edge of rst_core_n, and the heads offered there
  bit ready_strict = 0;
  bit reoffered [logic [63:0]];
  int reoffer_count = 0;

  // snap length of one port while a write changes it
  int snap_watch_port = -1;
  int snap_watch_other = 0;
  int snap_watch_old = 0;

  // link parity error, seen at the port as in_ready falling without a reset
  // STATUS.link_error is expected clear (0), set (1), or either (2) while the
  // error crosses into pclk.
  bit link_armed = 0;
  bit link_error_seen = 0;
  longint link_error_cycle = 0;
  int link_low_cycles = -1;
  int link_open_id = -1;
  int link_truncated_id = -1;
  int link_truncated_bytes = 0;
  int link_flag_state = 0;

  function automatic void close_in_packet(int fate);
    in_packet.fate = fate;
    if (fate != F_OK)
      in_packet.verdict = V_DROP;
    pending.push_back(in_packet);
    packets_in++;
    in_open = 0;
  endfunction

  function automatic void ingress_accept();
    if (in_sop === 1'b1) begin
      if (in_open) begin
        in_packet.length = in_packet.beats * 128;
        close_in_packet(F_CUT);
      end
      in_packet = '0;
      in_packet.id = next_packet_id++;
      in_packet.timestamp = in_timestamp;
      in_packet.port = int'(in_port);
      in_packet.class_index = use_class(int'(in_port));
      in_packet.snap = use_snap(int'(in_port));
      if (int'(in_port) == snap_watch_port)
        in_packet.snap_other = in_packet.snap == snap_watch_other ? snap_watch_old : snap_watch_other;
      in_packet.verdict = predict_verdict(in_packet.class_index);
      if (verdict_by_timestamp.exists(in_timestamp)) begin
        in_packet.verdict = verdict_by_timestamp[in_timestamp];
        verdict_by_timestamp.delete(in_timestamp);
      end
      in_packet.epoch = core_epoch;
      in_packet.first_beat = next_beat_key;
      in_packet.accept_ps = longint'($realtime * 1000.0);
      in_open = 1;
    end
    if (!in_open)
      return;
    beat_store[next_beat_key++] = in_data;
    in_packet.beats++;
    if (in_eop === 1'b1) begin
      in_packet.length = in_packet.beats * 128 - int'(in_empty);
      close_in_packet(in_packet.length > MAX_LENGTH ? F_LONG : F_OK);
    end
  endfunction

  function automatic void core_reset_event();
    if (in_open)
      free_beats(in_packet);
    in_open = 0;
    core_epoch++;
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 3; k++) begin
        model_count[c][k] = 0;
        snap_accum[c][k] = 0;
      end
    counts_inexact = 0;
    model_lost = 0;
    lost_accum = 0;
    lost_inexact = 0;
    model_sent = 0;
    balance_exact = 1;
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;
    core_edge_time = $realtime;
    if (rst_core_n !== 1'b1) begin
      core_reset_edges++;
      in_ready_high = 0;
    end else begin
      if (core_reset_edges > 0)
        core_release_cycle = core_cycle;
      core_reset_edges = 0;
    end
    if (checks_on) begin
      if (core_reset_edges >= 2 && in_ready !== 1'b0)
        error("in_ready is not low while rst_core_n is asserted");
      if (ready_strict && core_reset_edges == 1) begin
        if (in_ready !== 1'b0)
          error($sformatf("in_ready is high at the first clk_core edge after rst_core_n was asserted (in_valid %b, in_sop %b)",
                          in_valid, in_sop));
        if (in_valid === 1'b1 && in_sop === 1'b1) begin
          reoffered[in_timestamp] = 1;
          reoffer_count++;
        end
      end
      if (core_reset_edges == 0) begin
        if (in_ready === 1'b1) begin
          if (!in_ready_high && link_error_seen && link_low_cycles < 0)
            link_low_cycles = int'(core_cycle - link_error_cycle);
          else if (!in_ready_high)
            ready_delay = int'(core_cycle - core_release_cycle);
          in_ready_high = 1;
        end else if (in_ready_high) begin
          if (link_armed && !link_error_seen)
            link_error_event();
          else
            error("in_ready fell without a reset");
          in_ready_high = 0;
        end
      end
      if (measure_write) begin
        write_cycles++;
        if (in_valid === 1'b1 && in_ready === 1'b1)
          write_beats++;
      end
      if (in_valid === 1'b1 && in_ready === 1'b1)
        ingress_accept();
      if (core_reset_edges == 1)
        core_reset_event();
    end
  end

  // egress monitor
  bit egress_open = 0;
  bit egress_known = 0;
  packet_t egress_packet;
  logic [1023:0] egress_beats [$];
  logic [63:0] egress_timestamp;
  logic [3:0] egress_port;
  int egress_empty = 0;
  longint egress_start_cycle = 0;
  realtime egress_start_time = 0.0;
  int egress_beats_after_cut = 0;
  bit sop_presented = 0;
  longint sop_present_cycle = 0;
  realtime sop_present_time = 0.0;
  bit stall_previous = 0;
  logic [1023:0] previous_data;
  logic [6:0] previous_empty;
  logic [63:0] previous_timestamp;
  logic [3:0] previous_port;
  logic previous_sop;
  logic previous_eop;
  longint core_cut_cycle = -1000;
  // the egress takes rst_core_n through a clk_mac synchronizer, at the second
  // clk_mac edge after the assertion in a simulation without delays
  int core_take_edges = 2;
  int core_take_countdown = 0;
  int old_packets_after_cut = 0;
  bit cut_strict = 0;
  int cut_bytes = 0;
  bit mac_loss_window = 0;
  bit expect_no_egress = 0;
  bit expect_no_start = 0;
  bit measure_read = 0;
  longint read_cycles = 0;
  longint read_beats = 0;
  longint last_egress_cycle = 0;
  bit measure_latency = 0;
  int latency_worst = 0;
  int latency_count = 0;
  bit shaper_log = 0;
  longint shaper_start [$];
  longint shaper_end [$];
  int shaper_bytes [$];
  bit gap_check = 0;
  int gap_packets = 0;
  int gap_last_id = -1;
  longint snap_log_accept [$];
  int snap_log_stored [$];
  bit snap_log_trimmed [$];

  function automatic logic [7:0] egress_byte(int position);
    return egress_beats[position >> 7][8 * (position & 127) +: 8];
  endfunction

  function automatic logic [7:0] ingress_byte(packet_t packet, int position);
    return beat_store[packet.first_beat + (position >> 7)][8 * (position & 127) +: 8];
  endfunction

  function automatic bit prefix_matches(packet_t packet, int length);
    int whole = length >> 7;
    for (int beat = 0; beat < whole; beat++)
      if (egress_beats[beat] !== beat_store[packet.first_beat + beat])
        return 0;
    for (int position = whole * 128; position < length; position++)
      if (egress_byte(position) !== ingress_byte(packet, position))
        return 0;
    return 1;
  endfunction

  function automatic void egress_start();
    int found = -1;
    egress_open = 1;
    egress_known = 0;
    egress_beats.delete();
    egress_timestamp = out_timestamp;
    egress_port = out_port;
    egress_start_cycle = sop_present_cycle;
    egress_start_time = sop_present_time;
    egress_beats_after_cut = 0;
    sop_presented = 0;
    for (int index = 0; index < pending.size(); index++)
      if (pending[index].timestamp == out_timestamp) begin
        found = index;
        break;
      end
    if (found < 0) begin
      error($sformatf("egress packet with timestamp %h matches no packet waiting to be sent (repeat or unknown)",
                      out_timestamp));
      return;
    end
    for (int index = 0; index < found; index++)
      resolve_missing(pending[index], "was admitted but is missing at the egress");
    egress_packet = pending[found];
    for (int index = 0; index <= found; index++)
      pending.pop_front();
    egress_known = 1;
    if (reoffered.exists(out_timestamp))
      reoffered.delete(out_timestamp);
    if (egress_packet.epoch == core_epoch)
      model_sent++;
    if (egress_packet.link_lost)
      error($sformatf("packet %0d was waiting in the buffer at the link parity error but was sent after it",
                      egress_packet.id));
    if (egress_packet.fate != F_OK)
      error($sformatf("packet %0d was sent although the ingress framing drops it (fate %0d)", egress_packet.id,
                      egress_packet.fate));
    if (egress_packet.verdict == V_DROP)
      error($sformatf("packet %0d was sent although it must be dropped", egress_packet.id));
    if (out_port !== 4'(egress_packet.port))
      error($sformatf("packet %0d leaves with out_port %0d, expected %0d", egress_packet.id, out_port, egress_packet.port));
    if (egress_packet.epoch != core_epoch && core_take_countdown == 0 &&
        egress_start_cycle > core_cut_cycle + (cut_strict ? 0 : 1))
      error($sformatf("packet %0d had not started at the rst_core_n reset but was sent after it", egress_packet.id));
    if (mac_loss_window) begin
      mac_loss_window = 0;
      for (int index = 0; index < pending.size(); index++)
        pending[index].mac_losable = 0;
    end
    if (measure_latency) begin
      int cycles = int'((egress_start_time * 1000.0 - real'(egress_packet.accept_ps)) / (core_period * 1000.0) + 0.5);
      latency_count++;
      if (cycles > latency_worst)
        latency_worst = cycles;
    end
  endfunction

  function automatic void egress_done();
    int total = egress_beats.size() * 128 - egress_empty;
    int stored = total - 16;
    logic [7:0] trailer [16];
    logic [63:0] timestamp;
    int original;
    int sent;
    bit trimmed;
    bit truncated;
    bit good;
    int trim_length;
    packets_out++;
    if (!egress_known)
      return;
    if (stored < 0) begin
      error($sformatf("packet %0d: egress holds %0d bytes, less than a trailer", egress_packet.id, total));
      free_beats(egress_packet);
      return;
    end
    for (int index = 0; index < 16; index++)
      trailer[index] = egress_byte(stored + index);
    for (int index = 0; index < 8; index++)
      timestamp[8*index +: 8] = trailer[index];
    original = int'({trailer[9], trailer[8]});
    sent = int'({trailer[11], trailer[10]});
    trimmed = trailer[14][0];
    truncated = trailer[14][1];
    if (timestamp !== egress_packet.timestamp)
      error($sformatf("packet %0d: trailer timestamp %h, expected %h", egress_packet.id, timestamp, egress_packet.timestamp));
    if (original != egress_packet.length)
      error($sformatf("packet %0d: trailer length %0d, expected %0d", egress_packet.id, original, egress_packet.length));
    if (sent != stored)
      error($sformatf("packet %0d: trailer says %0d bytes sent, %0d were sent", egress_packet.id, sent, stored));
    if (trailer[12] !== 8'(egress_packet.port))
      error($sformatf("packet %0d: trailer port byte %h, expected %0d", egress_packet.id, trailer[12], egress_packet.port));
    if (trailer[13] !== 8'(egress_packet.class_index))
      error($sformatf("packet %0d: trailer class byte %h, expected %0d", egress_packet.id, trailer[13],
                      egress_packet.class_index));
    if (trailer[14][7:2] !== 6'd0)
      error($sformatf("packet %0d: trailer flags %h have unused bits set", egress_packet.id, trailer[14]));
    if (trailer[15] !== 8'h01)
      error($sformatf("packet %0d: trailer format %h, expected 01", egress_packet.id, trailer[15]));
    trim_length = min_int(egress_packet.length, egress_packet.snap);
    if (truncated) begin
      packets_truncated++;
      if (egress_packet.epoch == core_epoch && !egress_packet.link_lost)
        error($sformatf("packet %0d ends truncated without a clk_core reset or a link parity error", egress_packet.id));
      if (egress_packet.link_lost) begin
        link_truncated_id = egress_packet.id;
        link_truncated_bytes = stored;
        count_stored(egress_packet);
      end
      if (stored % 128 != 0 || egress_empty != 112)
        error($sformatf("packet %0d: the truncated trailer is not in a beat of its own (%0d bytes before it)",
                        egress_packet.id, stored));
      if (stored >= egress_packet.length)
        error($sformatf("packet %0d: truncated after %0d of %0d bytes", egress_packet.id, stored, egress_packet.length));
      if (cut_strict && stored != cut_bytes)
        error($sformatf("packet %0d: %0d bytes before the truncated trailer, expected %0d (the beats sent and the one waiting)",
                        egress_packet.id, stored, cut_bytes));
      if (trimmed && egress_packet.length <= egress_packet.snap)
        error($sformatf("packet %0d: trimmed flag on a packet no longer than its snap length", egress_packet.id));
    end else begin
      if (egress_packet.id == link_open_id)
        error($sformatf("packet %0d was on the egress at the link parity error but ends without the truncated flag",
                        egress_packet.id));
      case (egress_packet.verdict)
        V_FULL: good = stored == egress_packet.length && !trimmed;
        V_TRIM, V_TRIM_OR_DROP: good = stored == trim_length && trimmed == (egress_packet.length > egress_packet.snap);
        V_ANY: good = (stored == egress_packet.length && !trimmed) ||
                      (stored == trim_length && trimmed == (egress_packet.length > egress_packet.snap));
        default: good = 0;
      endcase
      // a packet that met a change of its snap length may have either
      if (!good && egress_packet.snap_other > 0 && (egress_packet.verdict == V_TRIM || egress_packet.verdict == V_ANY))
        good = stored == min_int(egress_packet.length, egress_packet.snap_other) &&
               trimmed == (egress_packet.length > egress_packet.snap_other);
      if (!good)
        error($sformatf("packet %0d (port %0d, class %0d, %0d bytes, snap %0d, verdict %0d): %0d bytes sent, trimmed flag %0d",
                        egress_packet.id, egress_packet.port, egress_packet.class_index, egress_packet.length, egress_packet.snap,
                        egress_packet.verdict, stored, trimmed));
    end
    if (egress_beats_after_cut > 2)
      error($sformatf("packet %0d: %0d beats sent after the rst_core_n reset", egress_packet.id, egress_beats_after_cut));
    if (stored <= egress_packet.length && !prefix_matches(egress_packet, stored))
      error($sformatf("packet %0d: data differs from the ingress (%0d bytes compared)", egress_packet.id, stored));
    if (!truncated) begin
      if (stored == egress_packet.length) begin
        count(egress_packet, K_ADMIT);
      end else begin
        count(egress_packet, K_TRIM);
        packets_trimmed++;
      end
    end
    if (egress_packet.snap_other > 0) begin
      snap_log_accept.push_back(egress_packet.accept_ps);
      snap_log_stored.push_back(stored);
      snap_log_trimmed.push_back(trimmed);
    end
    if (shaper_log) begin
      shaper_start.push_back(egress_start_cycle);
      shaper_end.push_back(mac_cycle);
      shaper_bytes.push_back(total);
    end
    free_beats(egress_packet);
  endfunction

  typedef struct packed {
    bit sop;
    bit eop;
    logic [6:0] empty;
    logic [3:0] port;
    logic [63:0] timestamp;
    logic [1023:0] data;
  } egress_record_t;

  bit vector_capture = 0;
  egress_record_t vector_seen [$];

  function automatic void egress_beat();
    egress_record_t record;
    last_egress_cycle = mac_cycle;
    if (vector_capture) begin
      record.sop = out_sop;
      record.eop = out_eop;
      record.empty = out_empty;
      record.port = out_port;
      record.timestamp = out_timestamp;
      record.data = out_data;
      vector_seen.push_back(record);
    end
    if (out_sop === 1'b1) begin
      if (egress_open) begin
        error("out_sop while an egress packet is open");
        if (egress_known)
          resolve_missing(egress_packet, "was cut short at the egress");
      end
      egress_start();
    end else if (!egress_open) begin
      error("egress beat without a start");
      return;
    end else if (out_timestamp !== egress_timestamp || out_port !== egress_port) begin
      error("out_timestamp or out_port changed within a packet");
    end
    if (egress_known && mac_cycle > core_cut_cycle && egress_start_cycle <= core_cut_cycle + 1 &&
        (egress_packet.epoch != core_epoch || rst_core_n !== 1'b1)) begin
      if (egress_beats_after_cut == 0)
        old_packets_after_cut++;
      egress_beats_after_cut++;
      if (old_packets_after_cut > 1)
        error("more than one packet from before the rst_core_n reset continues after it");
    end
    egress_beats.push_back(out_data);
    if (egress_beats.size() > 80)
      error("egress packet longer than 80 beats");
    if (out_eop === 1'b1) begin
      egress_empty = int'(out_empty);
      egress_done();
      egress_open = 0;
      egress_known = 0;
    end
  endfunction

  function automatic void mac_reset_event();
    if (egress_open && egress_known) begin
      if (!prefix_matches(egress_packet, min_int(egress_beats.size() * 128, min_int(egress_packet.length, egress_packet.snap))))
        error($sformatf("packet %0d: data differs before the rst_mac_n reset", egress_packet.id));
      egress_packet.mac_losable = 1;
      resolve_missing(egress_packet, "");
    end
    egress_open = 0;
    egress_known = 0;
    sop_presented = 0;
    mac_lost = 0;
    mac_loss_window = 1;
    balance_exact = 0;
    for (int index = 0; index < pending.size(); index++)
      pending[index].mac_losable = 1;
  endfunction

  // the link parity error as the port shows it: the packet on the egress may
  // end truncated, the packet open at the ingress is dropped, and packets
  // waiting in the buffer are lost with the counts they were given
  function automatic void link_error_event();
    link_error_seen = 1;
    link_error_cycle = core_cycle;
    link_flag_state = 2;
    note("in_ready fell without a reset: link parity error");
    if (in_open)
      in_packet.verdict = V_DROP;
    for (int index = 0; index < pending.size(); index++)
      pending[index].link_lost = 1;
    if (egress_open && egress_known) begin
      egress_packet.link_lost = 1;
      link_open_id = egress_packet.id;
    end
  endfunction

  function automatic void egress_edge();
    bit transfer = out_valid === 1'b1 && out_ready === 1'b1;
    bit core_low = rst_core_n !== 1'b1;
    bit cut_now;
    if (core_low && !core_low_previous)
      core_take_countdown = core_take_edges + 1;
    core_low_previous = core_low;
    cut_now = core_take_countdown == 1;
    if (core_take_countdown > 0)
      core_take_countdown--;
    if (cut_now) begin
      core_cut_cycle = mac_cycle;
      old_packets_after_cut = 0;
      cut_strict = out_valid === 1'b1 && out_ready !== 1'b1;
      cut_bytes = 128 * ((egress_open ? egress_beats.size() : 0) + 1);
    end
    if (mac_reset_edges >= 2 && out_valid !== 1'b0)
      error("out_valid is not low while rst_mac_n is asserted");
    if (stall_previous && mac_reset_edges == 0) begin
      if (out_valid !== 1'b1)
        error("out_valid fell while out_ready was low");
      else if (out_data !== previous_data || out_sop !== previous_sop || out_eop !== previous_eop ||
               out_empty !== previous_empty || out_timestamp !== previous_timestamp || out_port !== previous_port)
        error("egress beat changed while out_ready was low");
    end
    if (gap_check && egress_open && egress_known && out_ready === 1'b1 && out_valid !== 1'b1 && mac_reset_edges == 0 &&
        egress_packet.id != gap_last_id) begin
      gap_last_id = egress_packet.id;
      gap_packets++;
      if (gap_packets == 1)
        error($sformatf("packet %0d paused: out_valid low after beat %0d while out_ready is high", egress_packet.id,
                        egress_beats.size()));
      else
        note($sformatf("packet %0d paused after beat %0d as well", egress_packet.id, egress_beats.size()));
    end
    if (out_valid === 1'b1) begin
      if (out_eop !== 1'b1 && out_empty !== 7'd0)
        error($sformatf("out_empty is %0d on a beat without out_eop", out_empty));
      if (expect_no_egress)
        error("out_valid while no packet may start");
      if (out_sop === 1'b1 && !sop_presented) begin
        sop_presented = 1;
        // the beat was launched by the previous clk_mac edge, which is where latency ends
        sop_present_cycle = mac_cycle - 1;
        sop_present_time = $realtime - 2.0 * core_period;
        if (expect_no_start)
          error("a packet started while MAC_CTRL.hold is set");
      end
      if (!egress_open && out_sop !== 1'b1 && mac_reset_edges == 0)
        error("egress beat without a start is valid");
    end
    if (measure_read) begin
      read_cycles++;
      if (transfer)
        read_beats++;
    end
    if (transfer)
      egress_beat();
    stall_previous = out_valid === 1'b1 && out_ready !== 1'b1;
    previous_data = out_data;
    previous_sop = out_sop;
    previous_eop = out_eop;
    previous_empty = out_empty;
    previous_timestamp = out_timestamp;
    previous_port = out_port;
    if (mac_reset_edges == 1) begin
      mac_reset_event();
      stall_previous = 0;
    end
  endfunction

  always @(posedge clk_mac) begin
    mac_cycle++;
    if (rst_mac_n !== 1'b1)
      mac_reset_edges++;
    else
      mac_reset_edges = 0;
    if (checks_on)
      egress_edge();
  end

  // egress readiness
  int ready_percent = 100;
  bit ready_forced = 0;
  bit ready_value = 1;

  always @(posedge clk_mac) begin
    #(core_skew);
    if (ready_forced)
      out_ready = ready_value;
    else
      out_ready = chance(ready_percent);
  end

  // ingress driver: tests queue packets, one process drives them
  localparam int I_PACKET = 0;
  localparam int I_IDLE = 1;
  localparam int I_JUNK = 2;
  localparam int I_BEAT = 3;
  localparam int I_RAW = 4;

  typedef struct packed {
    int kind;
    int port;
    int length;
    int gap_percent;
    int pattern;
    int beats_only;
    int verdict;
    bit sop;
    bit eop;
    logic [63:0] timestamp;
    logic [1023:0] data;
  } ingress_item_t;

  ingress_item_t ingress_queue [$];
  int ingress_pushed = 0;
  int ingress_done = 0;
  int verdict_by_timestamp [logic [63:0]];
  logic [31:0] timestamp_count = 0;
  logic [1023:0] last_data [$];

  task automatic core_sync();
    @(posedge clk_core);
    #(core_skew);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge clk_core);
    #(core_skew);
  endtask

  task automatic mac_wait(int cycles);
    repeat (cycles) @(posedge clk_mac);
    #(core_skew);
  endtask

  function automatic void drive_idle();
    in_valid = 1'b0;
    in_data = random_beat();
    in_sop = rand32() % 2 == 0;
    in_eop = rand32() % 2 == 0;
    in_empty = 7'(rand32());
    in_timestamp = {rand32(), rand32()};
    in_port = 4'(rand32());
  endfunction

  function automatic void push_item(int kind, int port, int length, int gap_percent, int pattern, int beats_only,
                                    int verdict, bit sop, bit eop);
    ingress_item_t item;
    item.kind = kind;
    item.port = port;
    item.length = length;
    item.gap_percent = gap_percent;
    item.pattern = pattern;
    item.beats_only = beats_only;
    item.verdict = verdict;
    item.sop = sop;
    item.eop = eop;
    item.timestamp = 0;
    item.data = 0;
    ingress_queue.push_back(item);
    ingress_pushed++;
  endfunction

  // returns once the packet is being sent, so the next one follows without a gap
  task automatic send_packet(int port, int length, int gap_percent = 0, int pattern = 0, int beats_only = 0,
                             int verdict = -1);
    push_item(I_PACKET, port, length, gap_percent, pattern, beats_only, verdict, 0, 0);
    wait (ingress_queue.size() == 0);
  endtask

  task automatic send_junk(int beats);
    push_item(I_JUNK, 0, beats, 0, 0, 0, -1, 0, 0);
    wait (ingress_queue.size() == 0);
  endtask

  task automatic send_beat(bit sop, bit eop, int port = 0);
    push_item(I_BEAT, port, 128, 0, 0, 0, -1, sop, eop);
    wait (ingress_queue.size() == 0);
  endtask

  task automatic ingress_flush();
    wait (ingress_done == ingress_pushed);
    #(core_skew);
  endtask

  // waits for every queued beat to be accepted, then drives idle cycles
  task automatic idle(int cycles);
    push_item(I_IDLE, 0, cycles, 0, 0, 0, -1, 0, 0);
    ingress_flush();
  endtask

  bit ingress_gap = 0;
  int ingress_phase = -1;

  task automatic present_beat(logic [1023:0] data, bit sop, bit eop, int empty, logic [63:0] timestamp, int port);
    bit accepted;
    // with a phase set, every beat is offered on a clk_core edge of that parity
    if (ingress_phase >= 0 && (core_cycle + 1) % 2 != longint'(ingress_phase)) begin
      drive_idle();
      @(posedge clk_core);
      #(core_skew);
    end
    in_valid = 1'b1;
    in_data = data;
    in_sop = sop;
    in_eop = eop;
    in_empty = eop ? 7'(empty) : 7'(rand32());
    in_timestamp = sop ? timestamp : {rand32(), rand32()};
    in_port = sop ? 4'(port) : 4'(rand32());
    do begin
      @(posedge clk_core);
      accepted = in_ready === 1'b1;
      #(core_skew);
    end while (!accepted);
    if (ingress_gap) begin
      drive_idle();
      repeat (rand_range(1, 3)) @(posedge clk_core);
      #(core_skew);
    end
  endtask

  initial begin : ingress_server
    ingress_item_t item;
    logic [1023:0] data;
    logic [1023:0] previous [$];
    logic [63:0] timestamp;
    int beats;
    int empty;
    #(core_period * 3.0 + core_skew);
    forever begin
      if (ingress_queue.size() == 0) begin
        drive_idle();
        @(posedge clk_core);
        #(core_skew);
      end else begin
        item = ingress_queue.pop_front();
        if (item.kind == I_IDLE) begin
          drive_idle();
          repeat (item.length) @(posedge clk_core);
          #(core_skew);
        end else if (item.kind == I_JUNK) begin
          for (int beat = 0; beat < item.length; beat++)
            present_beat(random_beat(), 0, chance(50), rand_range(0, 127), 0, 0);
        end else if (item.kind == I_RAW) begin
          present_beat(item.data, item.sop, item.eop, item.length, item.timestamp, item.port);
        end else if (item.kind == I_BEAT) begin
          timestamp_count++;
          present_beat(random_beat(), item.sop, item.eop, rand_range(0, 127), {timestamp_count, rand32()}, item.port);
        end else begin
          beats = (item.length + 127) / 128;
          empty = beats * 128 - item.length;
          timestamp_count++;
          timestamp = {timestamp_count, rand32()};
          if (item.verdict >= 0)
            verdict_by_timestamp[timestamp] = item.verdict;
          previous = last_data;
          last_data.delete();
          if (item.beats_only > 0)
            beats = item.beats_only;
          for (int beat = 0; beat < beats; beat++) begin
            if (item.pattern == 1 && beat < previous.size())
              data = ~previous[beat];
            else
              data = random_beat();
            last_data.push_back(data);
            ingress_gap = item.gap_percent > 0 && beat < beats - 1 && chance(item.gap_percent);
            present_beat(data, beat == 0, beat == beats - 1 && item.beats_only == 0, empty, timestamp, item.port);
          end
          ingress_gap = 0;
        end
        ingress_done++;
      end
    end
  end

  // apb driver, one request at a time, checked against the register model
  int apb_worst_wait = 0;
  int apb_last_wait = 0;
  int apb_wait_limit = 8;
  bit apb_request = 0;
  bit apb_request_write = 0;
  logic [11:0] apb_request_address = 0;
  logic [31:0] apb_request_data = 0;
  logic [3:0] apb_request_strobe = 0;
  int apb_request_error = -1;
  logic [31:0] apb_reply_data = 0;
  bit last_error = 0;

  function automatic int expected_error(logic [11:0] address, bit write);
    int domain = reg_domain(address);
    if (domain == D_NONE)
      return 1;
    if (write && reg_read_only(address))
      return 1;
    if (!write && address == A_SNAPSHOT)
      return 1;
    if (domain == D_CORE && core_state != S_UP)
      return core_state == S_DOWN ? 1 : 2;
    if (domain == D_MAC && mac_state != S_UP)
      return mac_state == S_DOWN ? 1 : 2;
    return 0;
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // set from a fast reset until the bench's next write to that domain
  bit core_reload = 1;
  bit mac_reload = 1;

  function automatic void status_seen(logic [31:0] value);
    if (value[31:9] !== 23'd0 || value[7:5] !== 3'd0)
      error($sformatf("STATUS %h has unused bits set", value));
    if (link_flag_state != 2 && value[8] !== 1'(link_flag_state))
      error($sformatf("STATUS.link_error reads %b, expected %0d", value[8], link_flag_state));
    if (link_flag_state == 2 && value[8] === 1'b1)
      link_flag_state = 1;
    if (core_reload && value[0] === 1'b1 && value[2] === 1'b1)
      error("STATUS shows core_ready while the configuration reload is still in flight");
    if (mac_reload && value[1] === 1'b1 && value[3] === 1'b1)
      error("STATUS shows mac_ready while the configuration reload is still in flight");
    if (value[0] === 1'b1 && rst_core_n === 1'b1)
      core_state = S_UP;
    if (value[1] === 1'b1 && rst_mac_n === 1'b1)
      mac_state = S_UP;
  endfunction

  function automatic void apb_outcome(bit write, logic [11:0] address, logic [31:0] wdata, logic [3:0] strobe,
                                      int error_wanted, logic [31:0] rdata, bit slverr);
    int wanted = error_wanted >= 0 ? error_wanted : expected_error(address, write);
    logic [31:0] mask;
    if (wanted != 2 && slverr != wanted[0])
      error($sformatf("APB %s %h: pslverr %0d, expected %0d", write ? "write to" : "read of", address, slverr, wanted));
    if (write) begin
      if (slverr)
        return;
      if (address == A_STATUS && strobe[1] && wdata[8])
        link_flag_state = 0;
      mask = strobe_mask(strobe) & reg_mask(address);
      image_reg[address >> 2] = (image_reg[address >> 2] & ~mask) | (wdata & mask);
      if (reg_domain(address) == D_CORE)
        core_reload = 0;
      if (reg_domain(address) == D_MAC)
        mac_reload = 0;
      if (is_core_config(address))
        load_core_config();
      if (is_mac_config(address))
        load_mac_config();
      return;
    end
    if (slverr) begin
      if (!reg_mapped(address) && rdata !== 32'h0)
        error($sformatf("APB read of unmapped %h returns %h, expected 0", address, rdata));
      return;
    end
    if (address == A_ID && rdata !== ID_VALUE)
      error($sformatf("ID reads %h", rdata));
    if (address == A_STATUS)
      status_seen(rdata);
    if ((is_core_config(address) || is_mac_config(address)) && rdata !== image_reg[address >> 2])
      error($sformatf("register %h reads %h, expected %h", address, rdata, image_reg[address >> 2]));
  endfunction

  realtime apb_end_time = -1.0;
  realtime apb_complete_time = -1.0;

  // a request posted as the previous transfer ends follows it without an idle cycle
  initial begin : apb_server
    int waits;
    forever begin
      wait (apb_request);
      if ($realtime != apb_end_time) begin
        @(posedge pclk);
        #(apb_skew);
      end
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_write ? apb_request_data : rand32();
      apb_pstrb = apb_request_write ? apb_request_strobe : 4'h0;
      apb_pprot = 3'(rand32());
      @(posedge pclk);
      #(apb_skew);
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(posedge pclk);
        if (apb_pready === 1'b1) begin
          apb_complete_time = $realtime;
          break;
        end
        waits++;
        if (waits > apb_wait_limit) begin
          error($sformatf("APB access to %h waits more than %0d pclk cycles", apb_request_address, apb_wait_limit));
          break;
        end
      end
      apb_reply_data = apb_prdata;
      last_error = apb_pslverr === 1'b1;
      if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
        error("apb_pslverr unknown");
      if (waits > apb_worst_wait)
        apb_worst_wait = waits;
      apb_last_wait = waits;
      apb_outcome(apb_request_write, apb_request_address, apb_request_data, apb_request_strobe, apb_request_error,
                  apb_reply_data, last_error);
      #(apb_skew);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_paddr = 12'(rand32());
      apb_pwdata = rand32();
      apb_pwrite = rand32() % 2 == 0;
      apb_pstrb = 4'(rand32());
      apb_end_time = $realtime;
      apb_request = 0;
    end
  end

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF, int error_wanted = -1);
    apb_request_write = 1;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_strobe = strobe;
    apb_request_error = error_wanted;
    apb_request = 1;
    wait (!apb_request);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input int error_wanted = -1);
    apb_request_write = 0;
    apb_request_address = address;
    apb_request_error = error_wanted;
    apb_request = 1;
    wait (!apb_request);
    data = apb_reply_data;
  endtask

  task automatic read_all_config();
    logic [31:0] data;
    for (int index = 0; index < 1024; index++)
      if (is_core_config(12'(index * 4)) || is_mac_config(12'(index * 4)))
        reg_read(12'(index * 4), data);
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit, string what);
    logic [31:0] data;
    int polls = 0;
    do begin
      reg_read(A_STATUS, data);
      polls++;
      if (polls > limit) begin
        error($sformatf("STATUS stays %h waiting for %s", data, what));
        return;
      end
    end while ((data & mask) !== value);
  endtask

  task automatic wait_config_idle();
    wait_status(32'h1F, 32'h03, 40, "ready and no handshake in flight");
  endtask

  task automatic set_port(int port, int snap, int class_index);
    reg_write(A_PORT_CFG + 12'(4 * port), (32'(class_index) << 16) | 32'(snap));
  endtask

  task automatic set_class(int class_index, int trim, int drop);
    reg_write(A_CLASS_THR + 12'(4 * class_index), (32'(drop) << 16) | 32'(trim));
  endtask

  // counters
  // No run reaches the upper counter bits or the wrap at 32 bits. A count takes at least one clk_core
  // cycle, so bit 27 needs 2^27 packets (about 96 ms of traffic), and no register presets a counter.
  logic [31:0] snap_value [4][3];
  logic [31:0] occupancy_value = 0;
  logic [31:0] lost_value = 0;

  // checks that run in one process of their own, so that Verilator does not copy them into every caller
  localparam int C_COUNTS = 1;
  localparam int C_RESOLVE = 2;

  int check_request = 0;
  bit check_clear = 0;
  bit check_quiescent = 0;
  bit check_empty = 0;

  function automatic void compare_counts(bit clear, bit quiescent, bit buffer_empty);
    longint stored = 0;
    longint lost = longint'(lost_value) + lost_accum;
    if (occupancy_value[31:26] !== 6'd0 || occupancy_value[15:11] !== 5'd0)
      error($sformatf("OCCUPANCY %h has unused bits set", occupancy_value));
    if (quiescent) begin
      if (!lost_inexact && lost != longint'(model_lost))
        error($sformatf("LOST reads %0d (%0d taken before by a clear), the egress shows %0d packets lost at link errors",
                        lost_value, lost_accum, model_lost));

      // packets sent plus LOST against ADMIT plus TRIM, exact unless rst_mac_n lost packets in between
      for (int c = 0; c < 4; c++)
        stored += longint'(snap_value[c][K_ADMIT]) + snap_accum[c][K_ADMIT] + longint'(snap_value[c][K_TRIM]) +
                  snap_accum[c][K_TRIM];
      if (balance_exact ? stored != model_sent + lost : stored < model_sent + lost)
        error($sformatf("ADMIT plus TRIM over the classes is %0d, %0d packets were sent and LOST is %0d (%s)", stored,
                        model_sent, lost, balance_exact ? "must be equal" : "the sum must be at least that"));
      if (buffer_empty && occupancy_value !== 32'h0)
        error($sformatf("OCCUPANCY %h with an empty buffer", occupancy_value));
      if (!counts_inexact)
        for (int c = 0; c < 4; c++)
          for (int k = 0; k < 3; k++)
            if (longint'(snap_value[c][k]) + snap_accum[c][k] != longint'(model_count[c][k]))
              error($sformatf("counter %s of class %0d reads %0d (%0d taken before by a clear), the egress shows %0d",
                              k == 0 ? "ADMIT" : (k == 1 ? "TRIM" : "DROP"), c, snap_value[c][k], snap_accum[c][k],
                              model_count[c][k]));
      if (clear) begin
        for (int c = 0; c < 4; c++)
          for (int k = 0; k < 3; k++) begin
            model_count[c][k] = 0;
            snap_accum[c][k] = 0;
          end
        counts_inexact = 0;
        model_lost = 0;
        lost_accum = 0;
        lost_inexact = 0;
        model_sent = 0;
        balance_exact = 1;
      end
    end else if (clear) begin
      for (int c = 0; c < 4; c++)
        for (int k = 0; k < 3; k++)
          snap_accum[c][k] += longint'(snap_value[c][k]);
      lost_accum += longint'(lost_value);
    end
  endfunction

  initial begin : count_checker
    forever begin
      wait (check_request != 0);
      if (check_request == C_COUNTS) begin
        compare_counts(check_clear, check_quiescent, check_empty);
      end else begin
        while (pending.size() > 0)
          resolve_missing(pending.pop_front(), "was admitted but never left");
        if (egress_open)
          error("an egress packet is still open after draining");
      end
      check_request = 0;
    end
  end

  task automatic run_check(int what);
    check_request = what;
    wait (check_request == 0);
  endtask

  task automatic snapshot(bit clear, bit quiescent, bit buffer_empty = 1);
    reg_write(A_SNAPSHOT, clear ? 32'h3 : 32'h1);
    snapshot_read(clear, quiescent, buffer_empty);
  endtask

  task automatic snapshot_read(bit clear, bit quiescent, bit buffer_empty = 1);
    logic [31:0] data;
    int index = 0;
    wait_status(32'h10, 32'h0, 30, "the snapshot");
    while (index < 12) begin
      reg_read(A_COUNTERS + 12'(16 * (index / 3) + 4 * (index % 3)), data);
      snap_value[index / 3][index % 3] = data;
      index++;
    end
    reg_read(A_OCCUPANCY, data);
    occupancy_value = data;
    reg_read(A_LOST, data);
    lost_value = data;
    check_clear = clear;
    check_quiescent = quiescent;
    check_empty = buffer_empty;
    run_check(C_COUNTS);
  endtask

  // waits for the egress to fall silent, then takes every packet still listed as not sent
  task automatic drain(int quiet_cycles = 300, int limit_cycles = 60000);
    longint start;
    ingress_flush();
    start = mac_cycle;
    forever begin
      @(posedge clk_mac);
      if (!egress_open && out_valid !== 1'b1 && mac_cycle - (last_egress_cycle > start ? last_egress_cycle : start) > quiet_cycles &&
          core_cycle - core_release_cycle > 100)
        break;
      if (mac_cycle - start > limit_cycles) begin
        error($sformatf("egress still busy after %0d clk_mac cycles of draining", limit_cycles));
        break;
      end
    end
    #(core_skew);
    run_check(C_RESOLVE);
  endtask

  // waits until every packet accepted so far has left or been accounted for
  task automatic wait_egress_empty(int limit_cycles = 20000);
    longint start;
    ingress_flush();
    start = mac_cycle;
    while (pending.size() > 0 || egress_open) begin
      @(posedge clk_mac);
      if (mac_cycle - start > limit_cycles) begin
        error($sformatf("%0d packets still wait for the egress", pending.size()));
        break;
      end
    end
    #(core_skew);
  endtask

  // resets
  task automatic wait_in_ready(int limit_cycles = 3000);
    int cycles = 0;
    while (in_ready !== 1'b1 || rst_core_n !== 1'b1) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > limit_cycles) begin
        error("in_ready does not rise after reset");
        break;
      end
    end
    #(core_skew);
  endtask

  // a later test of a run goes on from where the one before left the block
  bit started = 0;

  task automatic start_up();
    if (started)
      return;
    started = 1;
    image_to_reset();
    for (int index = 0; index < 1024; index++)
      use_reg[index] = image_reg[index];
    clear_counts();
    core_state = S_DOWN;
    mac_state = S_DOWN;
    #(12.3);
    checks_on = 1;
    #(31.1);
    rst_apb_n = 1'b1;
    #(1.7);
    rst_mac_n = 1'b1;
    mac_state = S_UNKNOWN;
    #(2.9);
    rst_core_n = 1'b1;
    core_state = S_UNKNOWN;
    wait_in_ready();
    note($sformatf("in_ready rose %0d clk_core cycles after rst_core_n was released", ready_delay));
    wait_config_idle();
  endtask

  task automatic assert_core_reset(real delay = 0.211);
    #(delay);
    rst_core_n = 1'b0;
    core_state = S_UNKNOWN;
    fork
      begin
        #(35.0);
        if (rst_core_n === 1'b0)
          core_state = S_DOWN;
      end
    join_none
  endtask

  task automatic release_core_reset();
    #(0.173);
    rst_core_n = 1'b1;
    core_state = S_UNKNOWN;
    core_reload = 1;
    load_core_config();
  endtask

  task automatic assert_mac_reset(real delay = 0.097);
    #(delay);
    rst_mac_n = 1'b0;
    mac_state = S_UNKNOWN;
    fork
      begin
        #(35.0);
        if (rst_mac_n === 1'b0)
          mac_state = S_DOWN;
      end
    join_none
  endtask

  task automatic release_mac_reset();
    #(0.131);
    rst_mac_n = 1'b1;
    mac_state = S_UNKNOWN;
    mac_reload = 1;
    load_mac_config();
  endtask

  // shaper checks over the logged packet starts
  function automatic void shaper_check(real rate, real depth, real level_low, real level_high, string what);
    real low = level_low;
    real high = level_high;
    real slack = rate + 1.0;
    int waited = 0;
    int count_logged = shaper_start.size();
    int errors_before = error_count;
    for (int k = 0; k < count_logged; k++) begin
      if (k > 0) begin
        real elapsed = real'(shaper_start[k] - shaper_start[k - 1]);
        low = min_real(depth, low + rate * elapsed);
        high = min_real(depth, high + rate * elapsed);
      end
      if (high < -slack)
        error($sformatf("%s: packet %0d of the run started with the bucket at most %0.1f bytes", what, k, high));
      low = max_real(low, -slack);
      if (k > 0 && shaper_start[k] - shaper_end[k - 1] >= 3) begin
        waited++;
        if (low > 2.0 * rate + 1.0)
          error($sformatf("%s: packet %0d of the run was held back with at least %0.1f bytes of credit", what, k, low));
        high = min_real(high, 2.0 * rate + 1.0);
      end
      if (low > high + 0.5)
        error($sformatf("%s: packet starts of the run are inconsistent with a rate of %0.3f at packet %0d", what, rate, k));
      low -= real'(shaper_bytes[k]);
      high -= real'(shaper_bytes[k]);
    end
    for (int first = 0; first < count_logged; first++) begin
      longint bytes = 0;
      for (int last = first; last < count_logged; last++) begin
        bytes += shaper_bytes[last];
        if (real'(bytes) > depth + rate * real'(shaper_start[last] - shaper_start[first] + 1) + 9744.0)
          error($sformatf("%s: %0d bytes started in %0d cycles, over the burst bound", what, bytes,
                          shaper_start[last] - shaper_start[first] + 1));
      end
    end
    note($sformatf("%s: %0d packets, %0d held by the shaper", what, count_logged, waited));
    if (error_count > errors_before)
      for (int k = 0; k < count_logged; k++)
        note($sformatf("%s: packet %0d started at clk_mac cycle %0d, ended %0d, %0d bytes", what, k,
                       shaper_start[k] - shaper_start[0], shaper_end[k] - shaper_start[0], shaper_bytes[k]));
  endfunction

  function automatic void shaper_clear();
    shaper_start.delete();
    shaper_end.delete();
    shaper_bytes.delete();
  endfunction

  // traffic mixes
  function automatic int mixed_length();
    int pick = rand_range(0, 99);
    if (pick < 40)
      return rand_range(64, 256);
    if (pick < 70)
      return rand_range(257, 1518);
    if (pick < 90)
      return rand_range(1519, 4000);
    return rand_range(4001, MAX_LENGTH);
  endfunction

  function automatic void clear_counts();
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 3; k++) begin
        model_count[c][k] = 0;
        snap_accum[c][k] = 0;
        snap_value[c][k] = 0;
      end
    model_lost = 0;
    lost_accum = 0;
    lost_inexact = 0;
    lost_value = 0;
    model_sent = 0;
    balance_exact = 1;
  endfunction

  task automatic read_occupancy(output int cells, output int descriptors);
    logic [31:0] data;
    reg_write(A_SNAPSHOT, 32'h1);
    wait_status(32'h10, 32'h0, 30, "the snapshot");
    reg_read(A_OCCUPANCY, data);
    cells = int'(data[10:0]);
    descriptors = int'(data[25:16]);
  endtask

  task automatic check_figure(string name, real value, real limit, bit at_least);
    $display("FIGURE %s %0.2f", name, value);
    if (at_least ? value < limit : value > limit)
      error($sformatf("%s is %0.2f, the specification asks for %s %0.0f", name, value, at_least ? "at least" : "at most",
                      limit));
  endtask

  // reference model vectors: registers, ingress beats, the egress beats and counters they give
  task automatic replay_vectors(string name);
    int file;
    int fields;
    string line;
    string kind;
    logic [31:0] address;
    logic [31:0] value;
    bit sop;
    bit eop;
    logic [6:0] empty;
    logic [3:0] port;
    logic [63:0] timestamp;
    logic [1023:0] data;
    logic [31:0] wanted [12];
    egress_record_t expected [$];
    egress_record_t record;
    logic [1023:0] mask;
    file = $fopen(name, "r");
    if (file == 0) begin
      error($sformatf("cannot read %s", name));
      return;
    end
    for (int index = 0; index < 1024; index++)
      if ((is_core_config(12'(index * 4)) || is_mac_config(12'(index * 4))) &&
          image_reg[index] !== reg_reset_value(12'(index * 4)))
        reg_write(12'(index * 4), reg_reset_value(12'(index * 4)));
    wait_config_idle();
    snapshot(1, 1);
    while ($fgets(line, file) > 0) begin
      fields = $sscanf(line, "%s", kind);
      if (fields < 1 || kind == "#")
        continue;
      if (kind == "reg") begin
        fields = $sscanf(line, "%s %h %h", kind, address, value);
        reg_write(12'(address), value);
      end else if (kind == "in" || kind == "out") begin
        fields = $sscanf(line, "%s %h %h %h %h %h %h", kind, sop, eop, empty, port, timestamp, data);
        if (fields != 7)
          error($sformatf("%s: cannot read the line %s", name, line));
        if (kind == "in") begin
          if (ingress_queue.size() == 0)
            wait_config_idle();
          push_item(I_RAW, int'(port), int'(empty), 0, 0, 0, -1, sop, eop);
          ingress_queue[ingress_queue.size() - 1].timestamp = timestamp;
          ingress_queue[ingress_queue.size() - 1].data = data;
        end else begin
          record.sop = sop;
          record.eop = eop;
          record.empty = empty;
          record.port = port;
          record.timestamp = timestamp;
          record.data = data;
          expected.push_back(record);
        end
      end else if (kind == "count") begin
        fields = $sscanf(line, "%s %h %h %h %h %h %h %h %h %h %h %h %h", kind, wanted[0], wanted[1], wanted[2],
                         wanted[3], wanted[4], wanted[5], wanted[6], wanted[7], wanted[8], wanted[9], wanted[10],
                         wanted[11]);
      end
    end
    $fclose(file);
    vector_seen.delete();
    vector_capture = 1;
    drain();
    vector_capture = 0;
    if (vector_seen.size() != expected.size())
      error($sformatf("%s: %0d egress beats, the reference model gives %0d", name, vector_seen.size(), expected.size()));
    for (int index = 0; index < expected.size() && index < vector_seen.size(); index++) begin
      // bytes after the trailer in the last beat are not specified
      mask = expected[index].eop ? {1024{1'b1}} >> (8 * int'(expected[index].empty)) : {1024{1'b1}};
      if (vector_seen[index].sop !== expected[index].sop || vector_seen[index].eop !== expected[index].eop ||
          vector_seen[index].empty !== expected[index].empty || vector_seen[index].port !== expected[index].port ||
          vector_seen[index].timestamp !== expected[index].timestamp ||
          (vector_seen[index].data & mask) !== (expected[index].data & mask))
        error($sformatf("%s: egress beat %0d differs from the reference model (timestamp %h)", name, index,
                        expected[index].timestamp));
    end
    snapshot(0, 1);
    for (int index = 0; index < 12; index++)
      if (snap_value[index / 3][index % 3] !== wanted[index])
        error($sformatf("%s: counter %0d reads %0d, the reference model gives %0d", name, index,
                        snap_value[index / 3][index % 3], wanted[index]));
  endtask

  // sustained full-rate ingress from every port, egress at line rate
  task automatic test_workload();
    int snaps [8] = '{0, 64, 200, 1500, 9728, 16383, 129, 4000};
    int beats = 0;
    start_up();
    set_class(1, 600, 900);
    set_class(2, 300, 1000);
    set_class(3, 0, 800);
    for (int port = 0; port < 8; port++)
      set_port(port, snaps[port], port % 4);
    reg_write(A_SMOOTH, 3);
    wait_config_idle();
    deterministic = 0;
    core_sync();
    while (beats < 8000) begin
      int length = mixed_length();
      if (beats >= 300 && !measure_write)
        measure_write = 1;
      if (beats >= 1500 && !measure_read)
        measure_read = 1;
      send_packet(rand_range(0, 15), length);
      beats += (length + 127) / 128;
    end
    measure_write = 0;
    measure_read = 0;
    drain(300, 20000);
    snapshot(0, 1);
    note($sformatf("write window %0d clk_core cycles, %0d beats; read window %0d clk_mac cycles, %0d beats",
                   write_cycles, write_beats, read_cycles, read_beats));
    if (write_cycles < 1000 || read_cycles < 1000)
      error("measurement window shorter than 1,000 cycles");
    check_figure("write_rate_pct", 100.0 * real'(write_beats) / real'(write_cycles), 100.0, 1);
    check_figure("read_rate_pct", 100.0 * real'(read_beats) / real'(read_cycles), 100.0, 1);
  endtask

  // single-beat latency into an empty buffer with credit
  task automatic test_latency();
    start_up();
    deterministic = 1;
    occupancy_bound = 64;
    core_sync();
    measure_latency = 1;
    for (int index = 0; index < 32; index++) begin
      send_packet(rand_range(0, 15), index % 2 == 1 ? 128 : 64);
      wait_egress_empty();
      idle(rand_range(3, 40));
    end
    measure_latency = 0;
    ready_percent = 60;
    for (int index = 0; index < 48; index++) begin
      send_packet(rand_range(0, 15), rand_range(1, 128));
      if (chance(30))
        idle(rand_range(1, 4));
    end
    drain();
    ready_percent = 100;
    snapshot(1, 1);
    snapshot(0, 1);
    if (latency_count < 32)
      error($sformatf("latency measured on %0d packets only", latency_count));
    check_figure("latency_cycles", real'(latency_worst), 20.0, 0);
  endtask

  // every trailer offset, trimmed trailers, and cells rewritten with the complement
  task automatic test_trailer();
    int snaps [8] = '{1, 100, 111, 112, 113, 127, 128, 129};
    int tails [6] = '{9728, 9727, 9713, 9712, 9601, 9599};
    start_up();
    set_class(1, 0, 2047);
    for (int port = 8; port < 16; port++)
      set_port(port, snaps[port - 8], 1);
    wait_config_idle();
    deterministic = 1;
    occupancy_bound = 600;
    core_sync();
    for (int offset = 0; offset < 128; offset++) begin
      int length = offset == 0 ? 128 * (1 + offset % 3) : 128 * ((offset / 3) % 3) + offset;
      ready_percent = offset < 64 ? 100 : 70;
      send_packet(offset % 8, length, 20);
      if (chance(30))
        idle(rand_range(1, 6));
    end
    for (int index = 0; index < 6; index++)
      send_packet(index, tails[index]);
    for (int port = 8; port < 16; port++) begin
      int snap = snaps[port - 8];
      if (snap > 1)
        send_packet(port, snap - 1);
      send_packet(port, snap);
      send_packet(port, snap + 1);
      send_packet(port, snap + 300, 20);
      send_packet(port, 1000);
    end
    drain();
    ready_percent = 100;
    snapshot(0, 1);
    for (int pair = 0; pair < 130; pair++) begin
      send_packet(pair % 4, 1024);
      idle(8);
      send_packet(pair % 4, 1024, 0, 1);
      idle(8);
    end
    drain();
    snapshot(1, 1);
    replay_vectors("tb/vectors/trailer_offsets.vec");
    replay_vectors("tb/vectors/trim.vec");
    replay_vectors("tb/vectors/drop.vec");
    replay_vectors("tb/vectors/framing.vec");
  endtask

  // verdicts, framing faults and exact counters
  task automatic test_admission();
    int cells;
    int descriptors;
    start_up();
    clear_counts();
    set_class(1, 0, 2047);
    set_class(2, 2047, 0);
    set_port(1, 200, 1);
    set_port(5, 1000, 1);
    set_port(9, 0, 1);
    set_port(13, 12000, 1);
    for (int port = 2; port < 16; port += 4)
      set_port(port, 9728, 2);
    set_port(3, 500, 3);
    set_port(7, 500, 3);
    set_port(11, 9728, 3);
    set_port(15, 9728, 3);
    wait_config_idle();
    deterministic = 1;
    occupancy_bound = 700;
    core_sync();

    // framing and verdict cases
    send_junk(3);
    send_packet(1, 199);
    send_packet(1, 200);
    send_packet(1, 201);
    send_packet(1, 1);
    send_packet(1, 128);
    send_packet(1, 129);
    send_packet(1, 4000, 30);
    send_packet(5, 999);
    send_packet(5, 1000);
    send_packet(5, 1001);
    send_packet(5, 9728);
    send_packet(9, 9728);
    send_packet(9, 5000);
    send_packet(13, 9728);
    send_packet(13, 300);
    send_packet(0, 9728);
    send_packet(0, 9729);
    send_packet(4, 12000);
    send_packet(1, 9729);
    send_packet(0, 64);
    send_packet(2, 64);
    send_packet(6, 3000);
    send_junk(2);
    send_packet(0, 2000, 0, 0, 3);
    send_packet(8, 500);
    send_packet(1, 900, 0, 0, 1);
    send_packet(2, 900, 0, 0, 2);
    send_packet(12, 130);
    send_junk(1);
    send_packet(3, 64);
    send_packet(3, 800);
    for (int cut = 1; cut <= 6; cut++) begin
      send_packet(cut, 2000, cut % 2 == 0 ? 30 : 0, 0, cut);
      if (cut % 3 == 0)
        send_packet(cut + 4, 500, 0, 0, 1);
    end
    send_packet(0, 9856);
    send_packet(5, 9800, 0, 0, 80);
    send_packet(9, 128);
    send_beat(1, 1, 4);
    send_beat(1, 0, 8);
    send_beat(1, 1, 12);
    send_junk(1);
    idle(5);

    // over-length packet dropped with the ingress quiet
    // The cells it takes last held maximum-length packets, and its chain is freed before another beat arrives.
    for (int index = 0; index < 3; index++)
      send_packet(0, MAX_LENGTH);
    idle(600);
    send_packet(0, 10000);
    idle(400);

    // mixed lengths, gaps and junk
    for (int index = 0; index < 40; index++) begin
      send_packet(rand_range(0, 15), rand_range(1, 3000), 20);
      if (chance(20))
        idle(rand_range(1, 20));
      if (chance(5))
        send_junk(rand_range(1, 3));
    end
    drain();
    snapshot(0, 1);

    // snapshot and clear in mid-traffic
    fork
      begin
        for (int index = 0; index < 60; index++) begin
          send_packet(rand_range(0, 15), rand_range(1, 2000), 20);
          if (chance(5))
            send_packet(rand_range(0, 15), 1000, 0, 0, rand_range(1, 4));
        end
      end
      begin
        core_wait(500);
        snapshot(1, 0);
        core_wait(200);
        snapshot(1, 0);
      end
    join
    drain();
    snapshot(0, 1);
    snapshot(1, 1);
    snapshot(0, 1);

    // smoothing weight 0: the verdict compares the used cells themselves
    reg_write(A_MAC_CTRL, 32'h1);
    reg_write(A_SMOOTH, 0);
    wait_config_idle();
    expect_no_egress = 1;
    for (int index = 0; index < 8; index++)
      send_packet(0, 1024 - 64 * index);
    idle(30);
    read_occupancy(cells, descriptors);
    if (cells < 44 || cells > 52 || descriptors < 6 || descriptors > 8)
      error($sformatf("OCCUPANCY shows %0d cells and %0d descriptors with 52 cells in 8 packets held", cells,
                      descriptors));
    set_class(3, cells, cells + 1);
    wait_config_idle();
    send_packet(3, 3000, 0, 0, 0, V_TRIM);
    idle(30);
    set_class(3, cells + 4, cells + 4);
    wait_config_idle();
    send_packet(7, 3000, 0, 0, 0, V_DROP);
    idle(30);
    set_class(3, cells + 5, 2047);
    wait_config_idle();
    send_packet(11, 700, 0, 0, 0, V_FULL);
    idle(30);
    expect_no_egress = 0;
    reg_write(A_MAC_CTRL, 32'h0);
    drain();
    snapshot(0, 1);

    // weights 3 and 9: once settled, the smoothed occupancy lies within one cell below the used cells
    for (int weight = 3; weight <= 9; weight += 6) begin
      reg_write(A_SMOOTH, 32'(weight));
      set_class(3, 2047, 2047);
      reg_write(A_MAC_CTRL, 32'h1);
      wait_config_idle();
      for (int index = 0; index < 6; index++)
        send_packet(8, 640 + 128 * index);
      idle(weight == 3 ? 300 : 2600);
      read_occupancy(cells, descriptors);
      set_class(3, cells - 1, cells + 1);
      wait_config_idle();
      send_packet(3, 3000, 0, 0, 0, V_TRIM);
      idle(weight == 3 ? 300 : 2600);
      set_class(3, cells + 5, 2047);
      wait_config_idle();
      send_packet(15, 3000, 0, 0, 0, V_FULL);
      idle(10);
      reg_write(A_MAC_CTRL, 32'h0);
      drain();
      set_class(3, 2047, 2047);
      reg_write(A_SMOOTH, 0);
      wait_config_idle();
      idle(100);
    end
    snapshot(0, 1);

    // weights 1 and 2 with 256 cells held, trim threshold one cell below the used cells
    reg_write(A_SMOOTH, 1);
    set_class(3, 2047, 2047);
    reg_write(A_MAC_CTRL, 32'h1);
    wait_config_idle();
    for (int index = 0; index < 32; index++)
      send_packet(8, 1024);
    for (int weight = 1; weight <= 2; weight++) begin
      reg_write(A_SMOOTH, 32'(weight));
      wait_config_idle();
      idle(200);
      read_occupancy(cells, descriptors);
      set_class(3, cells - 1, 2047);
      wait_config_idle();
      send_packet(3, 3000, 0, 0, 0, V_TRIM);
      idle(40);
      send_packet(7, 2000, 0, 0, 0, V_TRIM);
      idle(40);
    end
    set_class(3, 2047, 2047);
    reg_write(A_MAC_CTRL, 32'h0);
    drain();
    snapshot(0, 1);

    // smoothing weight 15: the used cells are seen slowly
    reg_write(A_SMOOTH, 15);
    set_class(3, 1, 2047);
    reg_write(A_MAC_CTRL, 32'h1);
    wait_config_idle();
    for (int index = 0; index < 8; index++)
      send_packet(4, 1024);
    idle(30);
    send_packet(11, 3000, 0, 0, 0, V_FULL);
    idle(10);
    reg_write(A_MAC_CTRL, 32'h0);
    drain();
    snapshot(1, 1);
  endtask

  // registers: reset values, decode, lanes, errors, waits and snapshots
  task automatic test_apb();
    logic [11:0] unmapped [18] = '{12'h00C, 12'h01C, 12'h024, 12'h028, 12'h02C, 12'h080, 12'h0FC, 12'h10C, 12'h11C,
                                   12'h12C, 12'h13C, 12'h148, 12'h200, 12'hFFC, 12'h002, 12'h041, 12'h146, 12'h7F0};
    logic [11:0] read_only [7] = '{A_ID, 12'h100, 12'h114, 12'h128, 12'h138, A_OCCUPANCY, A_LOST};
    logic [11:0] lanes [4] = '{A_CLASS_THR + 12'h4, A_PORT_CFG + 12'h8, A_RATE, A_DEPTH};
    logic [31:0] data;
    logic [31:0] earlier [12];
    logic [2:0] busy_seen = 3'b000;
    start_up();
    clear_counts();

    // reset values
    reg_read(A_ID, data);
    reg_read(A_STATUS, data);
    if (data !== 32'h3)
      error($sformatf("STATUS reads %h after reset, expected 00000003", data));
    read_all_config();
    reg_read(A_SNAPSHOT, data);
    reg_read(A_LOST, data);
    if (data !== 32'h0)
      error($sformatf("LOST reads %h after reset, expected 0", data));
    snapshot(0, 1);

    // unmapped offsets and read-only registers
    foreach (unmapped[index]) begin
      reg_read(unmapped[index], data);
      reg_write(unmapped[index], rand32());
    end
    foreach (read_only[index])
      reg_write(read_only[index], rand32());
    reg_read(A_ID, data);
    reg_read(A_LOST, data);
    if (data !== 32'h0)
      error($sformatf("LOST reads %h after a write to it, expected 0", data));
    read_all_config();
    snapshot(0, 1);

    // every register with its own value, all ones and all zeros
    for (int index = 0; index < 1024; index++)
      if (is_core_config(12'(index * 4)) || is_mac_config(12'(index * 4)))
        reg_write(12'(index * 4), rand32());
    read_all_config();
    for (int index = 0; index < 1024; index++)
      if (is_core_config(12'(index * 4)) || is_mac_config(12'(index * 4)))
        reg_write(12'(index * 4), 32'hFFFF_FFFF);
    read_all_config();
    for (int index = 0; index < 1024; index++)
      if (is_core_config(12'(index * 4)) || is_mac_config(12'(index * 4)))
        reg_write(12'(index * 4), 32'h0);
    read_all_config();

    // byte lanes
    foreach (lanes[index]) begin
      reg_write(lanes[index], 32'hA5C3_5A3C);
      for (int lane = 0; lane < 4; lane++) begin
        reg_write(lanes[index], rand32(), 4'(1 << lane));
        reg_read(lanes[index], data);
      end
      reg_write(lanes[index], rand32(), 4'h0);
      reg_write(lanes[index], rand32(), 4'b0101);
      reg_write(lanes[index], rand32(), 4'b1010);
      reg_read(lanes[index], data);
    end

    // back-to-back writes wait for the handshake
    reg_write(A_PORT_CFG, 32'h0001_0100);
    reg_write(A_PORT_CFG + 4, 32'h0002_0200);
    reg_write(A_SMOOTH, 32'h5);
    reg_write(A_RATE, 32'h0080_0000);
    reg_write(A_DEPTH, 32'h0000_4000);
    reg_write(A_MAC_CTRL, 32'h0);
    read_all_config();
    reg_write(A_STATUS, 32'hFFFF_FFFF);
    wait_config_idle();

    // a read right behind a write sees its handshake in flight
    for (int attempt = 0; attempt < 6; attempt++) begin
      reg_write(A_SMOOTH, 32'(attempt));
      reg_read(A_STATUS, data);
      busy_seen[0] = busy_seen[0] | data[2];
      reg_write(A_DEPTH, 32'(16384 + attempt));
      reg_read(A_STATUS, data);
      busy_seen[1] = busy_seen[1] | data[3];
      reg_write(A_SNAPSHOT, 32'h1);
      reg_read(A_STATUS, data);
      busy_seen[2] = busy_seen[2] | data[4];
    end
    if (busy_seen != 3'b111)
      error($sformatf("STATUS never showed core_busy, mac_busy, snapshot_busy right after a write (seen %b)", busy_seen));
    wait_config_idle();
    reg_write(A_SNAPSHOT, 32'h1);
    reg_read(A_LOST, data);
    if (apb_last_wait == 0 || data !== 32'h0)
      error($sformatf("a read of LOST right behind a snapshot request waited %0d pclk cycles and returned %h", apb_last_wait,
                      data));
    wait_config_idle();
    reg_read(A_STATUS, data);
    if (data !== 32'h3)
      error($sformatf("STATUS reads %h after a write of ones, expected 00000003", data));

    // every port's class and snap length in use
    set_class(0, 2047, 2047);
    set_class(1, 0, 2047);
    set_class(2, 2047, 2047);
    set_class(3, 0, 2047);
    for (int port = 0; port < 16; port++)
      set_port(port, 100 + 37 * port, (port * 3) % 4);
    wait_config_idle();
    deterministic = 1;
    occupancy_bound = 600;
    core_sync();
    for (int port = 0; port < 16; port++)
      send_packet(port, 700);
    for (int port = 0; port < 16; port++)
      send_packet(15 - port, 100 + 37 * (15 - port));
    drain();
    snapshot(0, 1);

    // a snapshot request needs byte lane 0 and the take bit
    for (int index = 0; index < 8; index++)
      send_packet(index, 300);
    drain();
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 3; k++)
        earlier[3 * c + k] = snap_value[c][k];
    reg_write(A_SNAPSHOT, 32'h3, 4'hE);
    reg_write(A_SNAPSHOT, 32'h2);
    wait_config_idle();
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 3; k++) begin
        reg_read(A_COUNTERS + 12'(16 * c + 4 * k), data);
        if (data !== earlier[3 * c + k])
          error($sformatf("counter %0d/%0d changed to %0d without a snapshot", c, k, data));
      end
    snapshot(0, 1);
    reg_write(A_SNAPSHOT, 32'h3);
    reg_write(A_SNAPSHOT, 32'h1);
    wait_config_idle();
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 3; k++) begin
        reg_read(A_COUNTERS + 12'(16 * c + 4 * k), data);
        if (data !== 32'h0)
          error($sformatf("counter %0d/%0d reads %0d after a clear and a snapshot with no traffic", c, k, data));
      end
    clear_counts();
    snapshot(0, 1);
  endtask

  // rst_core_n alone: waiting beat, truncated trailer, lost packets, reload, first accesses
  task automatic core_reset_round(int round);
    logic [31:0] data;
    int length = (round % 8 + 1) * 128 - 40;
    ready_forced = 1;
    ready_value = 0;
    core_sync();
    if (round % 3 == 2) begin
      send_packet(0, length);
      send_packet(1, 300);
    end else begin
      send_packet(0, length);
      send_packet(1, 300);
      send_packet(2, 200);
    end
    idle(60);
    if (round % 2 == 1) begin
      ready_value = 1;
      mac_wait(1);
      ready_value = 0;
    end
    mac_wait(3);

    // configuration written just before the reset, an odd or even number of times
    reg_write(A_PORT_CFG + 16, 32'h0001_0000 | 32'(200 + 10 * round));
    if (round % 2 == 1)
      reg_write(A_PORT_CFG + 16, 32'h0001_0000 | 32'(250 + 10 * round));

    fork
      begin
        assert_core_reset();
        mac_wait(4);
        ready_value = 1;
        #(200.0);
        release_core_reset();
      end
      begin
        #(40.0);
        reg_write(A_PORT_CFG + 20, 32'h0001_0123);
        reg_read(A_PORT_CFG + 20, data);
        reg_read(A_COUNTERS, data);
        reg_write(A_SNAPSHOT, 32'h1);
      end
      begin
        @(negedge rst_core_n);
        core_wait(3);
        if (round % 2 == 0) begin
          send_beat(0, 0);
          send_beat(0, 1);
        end
        send_packet(4, 700);
      end
    join
    wait_status(32'h1, 32'h1, 60, "core_ready after rst_core_n");
    reg_write(A_PORT_CFG + 20, 32'h0001_0000 | 32'(400 + round));
    reg_read(A_PORT_CFG + 20, data);
    wait_config_idle();
    wait_in_ready();
    send_packet(5, 900);
    send_packet(4, 650, 20);
    send_packet(3, 100);
    drain();
    ready_forced = 0;
    snapshot(0, 1);
  endtask

  task automatic test_reset_core();
    int round = 0;
    start_up();
    clear_counts();
    set_class(1, 0, 2047);
    set_port(4, 300, 1);
    set_port(5, 1000, 1);
    wait_config_idle();
    deterministic = 1;
    occupancy_bound = 500;
    while (round < round_count) begin
      core_reset_round(round);
      round++;
    end

    // in mid-traffic with random egress readiness
    ready_percent = 80;
    fork
      begin
        core_sync();
        for (int index = 0; index < 50; index++)
          send_packet(rand_range(0, 7), rand_range(1, 1500), 10);
      end
      begin
        core_wait(400);
        assert_core_reset();
        #(50.0);
        release_core_reset();
      end
    join
    drain();
    ready_percent = 100;
    snapshot(0, 1);

    // while the read engine walks long chains
    for (round = 0; round < 3; round++) begin
      fork
        begin
          core_sync();
          for (int index = 0; index < 12; index++)
            send_packet(rand_range(0, 7), rand_range(1500, 9728));
        end
        begin
          core_wait(300 + 170 * round);
          assert_core_reset();
          #(20.0 + 15.0 * round);
          release_core_reset();
        end
      join
      drain();
      snapshot(0, 1);
    end

    // shorter than one pclk cycle
    fork
      begin
        core_sync();
        for (int index = 0; index < 30; index++)
          send_packet(rand_range(0, 7), rand_range(1, 1500), 10);
      end
      begin
        core_wait(300);
        assert_core_reset();
        #(3.0);
        release_core_reset();
        wait_status(32'h1, 32'h0, 4, "core_ready to fall after a short rst_core_n");
        wait_status(32'h1, 32'h1, 60, "core_ready after a short rst_core_n");
        set_port(6, 150, 1);
      end
    join
    wait_config_idle();
    core_sync();
    send_packet(6, 1000);
    send_packet(4, 1000);
    drain();
    snapshot(0, 1);
  endtask

  // rst_core_n alone while the read engine walks a chain at full rate
  // Read slots fall on every second clk_core cycle counted from the last release, so each round releases
  // on the parity that puts the next round's first reset edge on a slot or on the cycle that plans one,
  // with or without a clk_mac edge. Rounds 1 to 4 give the four combinations.
  task automatic test_reset_core_chain();
    int cells;
    int descriptors;
    start_up();
    clear_counts();
    set_class(0, 2047, 2047);
    for (int port = 0; port < 4; port++)
      set_port(port, 0, 0);
    wait_config_idle();
    deterministic = 1;
    occupancy_bound = 1100;
    ready_forced = 0;
    ready_percent = 100;
    for (int round = 0; round < 8; round++) begin
      int slot_parity = round % 2;
      int next_release = ((round + 1) % 2) ^ (((round + 1) / 2) % 2);

      // a long chain on the egress with two packets behind it
      core_sync();
      send_packet(round % 4, 60 * 128 - 17 * round);
      send_packet((round + 1) % 4, 700);
      send_packet((round + 2) % 4, 64);
      while (!egress_open)
        core_wait(1);
      core_wait(6 + round);
      while ((core_cycle + 1 - core_release_cycle) % 2 != longint'(slot_parity))
        core_wait(1);
      note($sformatf("round %0d: rst_core_n from clk_core edge %0d, %0d edges after the last release", round,
                     core_cycle + 1, core_cycle + 1 - core_release_cycle));
      assert_core_reset();
      #(round < 4 ? 3.0 : 45.0);
      core_wait(1);
      while ((core_cycle + 1) % 2 != longint'(next_release))
        core_wait(1);
      release_core_reset();
      wait_status(32'h1, 32'h0, 4, "core_ready to fall after rst_core_n");
      wait_status(32'h1, 32'h1, 60, "core_ready after rst_core_n");
      wait_in_ready();
      drain();
      snapshot(0, 1);

      // every cell free again: 13 maximum-length packets are stored whole
      reg_write(A_MAC_CTRL, 32'h1);
      wait_config_idle();
      expect_no_egress = 1;
      core_sync();
      for (int index = 0; index < 13; index++)
        send_packet(index % 4, MAX_LENGTH, 0, 0, 0, V_FULL);
      idle(20);
      read_occupancy(cells, descriptors);
      if (cells < 983 || cells > 988 || descriptors < 12 || descriptors > 13)
        error($sformatf("round %0d: OCCUPANCY shows %0d cells and %0d descriptors with 988 cells in 13 packets held after rst_core_n",
                        round, cells, descriptors));
      expect_no_egress = 0;
      reg_write(A_MAC_CTRL, 32'h0);
      drain();
      snapshot(0, 1);
    end
  endtask

  // rst_mac_n alone: out_valid falls, the packet is abandoned, traffic resumes whole
  task automatic mac_reset_round(int round);
    logic [31:0] data;
    int length = (round % 8 + 1) * 128 - 40;
    ready_forced = 1;
    ready_value = 0;
    core_sync();
    send_packet(0, length);
    send_packet(1, 300);
    if (round % 3 != 2)
      send_packet(2, 128 * (round % 4 + 1));
    idle(60);
    if (round % 2 == 1) begin
      ready_value = 1;
      mac_wait(1 + round / 4);
      ready_value = 0;
    end
    mac_wait(3);
    if (round == 2 || round == 3) begin
      reg_write(A_RATE, round == 2 ? 32'h0008_0000 : 32'h0014_0000);
      if (round == 3)
        reg_write(A_RATE, 32'h000C_0000);
    end else begin
      reg_write(A_DEPTH, 32'(1000 + round));
      if (round % 2 == 1)
        reg_write(A_DEPTH, 32'(1000 + 2 * round));
    end
    fork
      begin
        assert_mac_reset();
        #(120.0 + 7.0 * round);
        release_mac_reset();
        ready_value = 1;
      end
      begin
        #(38.0);
        reg_write(A_RATE, 32'h0033_0000);
        reg_read(A_MAC_CTRL, data);
        reg_write(A_PORT_CFG + 36, 32'h0000_0777);
      end
      begin
        core_wait(20);
        send_packet(3, 500);
      end
    join
    wait_status(32'h2, 32'h2, 60, "mac_ready after rst_mac_n");
    if (round == 2 || round == 3) begin
      reg_write(A_MAC_CTRL, 32'h1);
      wait_config_idle();
      drain(100);
      shaper_clear();
      core_sync();
      for (int index = 0; index < 12; index++)
        send_packet(index % 4, 200);
      idle(300);
      shaper_log = 1;
      reg_write(A_MAC_CTRL, 32'h0);
      drain(200);
      shaper_log = 0;
      shaper_check(use_rate(), use_depth(), use_depth(), use_depth(), "rate reloaded after rst_mac_n");
      reg_write(A_RATE, 32'h0080_0000);
    end else begin
      reg_write(A_MAC_CTRL, 32'h0);
      core_sync();
      send_packet(4, 700);
      drain();
    end
    ready_forced = 0;
    wait_config_idle();
  endtask

  task automatic test_reset_mac();
    longint release_cycle;
    int fastest_restart = 1000;
    int round = 0;
    start_up();
    clear_counts();
    deterministic = 1;
    occupancy_bound = 500;
    while (round < round_count) begin
      mac_reset_round(round);
      round++;
    end
    snapshot(0, 1);

    // in mid-traffic, one reset shorter than a pclk cycle
    ready_percent = 85;
    for (round = 0; round < 3; round++) begin
      fork
        begin
          core_sync();
          for (int index = 0; index < 30; index++)
            send_packet(rand_range(0, 15), rand_range(1, 1200), 10);
        end
        begin
          core_wait(200 + 50 * round);
          assert_mac_reset();
          #(round == 1 ? 3.0 : 20.0 + 10.0 * round);
          release_mac_reset();
        end
      join
      drain();
    end
    ready_percent = 100;
    snapshot(0, 1);

    // the bucket restarts at 0, where it would otherwise need 645 cycles
    reg_write(A_RATE, 32'h000C_0000);
    reg_write(A_DEPTH, 32'd2000);
    wait_config_idle();
    core_sync();
    send_packet(0, 9728);
    wait_egress_empty();
    assert_mac_reset();
    #(3.0);
    release_mac_reset();
    release_cycle = mac_cycle;
    wait_status(32'h2, 32'h2, 60, "mac_ready after a short rst_mac_n");
    core_sync();
    shaper_clear();
    shaper_log = 1;
    send_packet(1, 64);
    send_packet(2, 64);
    drain(100);
    shaper_log = 0;
    if (shaper_start.size() != 2)
      error("the two packets after the short rst_mac_n did not both leave");
    else if (shaper_start[0] - release_cycle > 250)
      error($sformatf("first packet after rst_mac_n waited %0d clk_mac cycles, the bucket did not restart at 0",
                      shaper_start[0] - release_cycle));
    reg_write(A_RATE, 32'h0080_0000);
    wait_config_idle();
    snapshot(1, 1);

    // restart at every phase of pclk
    // The reload after rst_mac_n passes the two-flop reset synchronizer, the
    // 16-cycle hold of the handshake, its two-flop request synchronizer and
    // the configuration register, and the first beat then takes the output
    // register, so no beat reaches the port sooner than 22 clk_mac cycles
    // after the release.
    for (int step = 0; step < 8; step++) begin
      int cycles = 0;
      wait_egress_empty();
      @(posedge pclk);
      #(0.4 + 1.25 * step);
      assert_mac_reset();
      #(20.0);
      release_mac_reset();
      send_packet(step, 64);
      while (out_valid !== 1'b1 && cycles < 200) begin
        mac_wait(1);
        cycles++;
      end
      if (cycles < 22 || cycles >= 200)
        error($sformatf("first beat %0d clk_mac cycles after the release of rst_mac_n (restart %0d)", cycles, step));
      fastest_restart = min_int(fastest_restart, cycles);
    end
    note($sformatf("first beat after rst_mac_n: %0d clk_mac cycles at the earliest", fastest_restart));
    wait_status(32'h2, 32'h2, 60, "mac_ready after the restarts");
    drain();
    snapshot(0, 1);
  endtask

  // rst_apb_n alone: registers reset, configuration in use stays until written
  task automatic apb_reset_pulse(bit try_access);
    int edges = 0;
    @(posedge pclk);
    #(apb_skew + 0.37);
    rst_apb_n = 1'b0;
    image_to_reset();
    if (try_access) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b1;
      apb_paddr = A_SMOOTH;
      apb_pwdata = 32'h9;
      apb_pstrb = 4'hF;
    end
    repeat (3) begin
      @(posedge pclk);
      if (edges > 0 && apb_pready !== 1'b0)
        error("apb_pready is not low while rst_apb_n is asserted");
      edges++;
      #(apb_skew);
      apb_penable = try_access;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #(2.3);
    rst_apb_n = 1'b1;
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    start_up();
    clear_counts();
    set_class(1, 0, 2047);
    set_port(3, 300, 1);
    set_port(6, 500, 1);
    set_port(7, 800, 1);
    reg_write(A_RATE, 32'h0020_0000);
    reg_write(A_DEPTH, 32'h0000_0800);
    wait_config_idle();
    deterministic = 1;
    occupancy_bound = 500;

    // odd write count, then the reset with traffic running
    fork
      begin
        core_sync();
        for (int index = 0; index < 40; index++)
          send_packet(rand_range(0, 5), rand_range(1, 1200), 10);
      end
      begin
        #(300.0);
        reg_write(A_PORT_CFG + 24, 32'h0001_0000 | 32'd700);
        apb_reset_pulse(0);
        reg_read(A_ID, data);
        read_all_config();
        wait_status(32'h3, 32'h3, 40, "both fast domains ready after rst_apb_n");
      end
    join
    drain();
    snapshot(0, 1);

    // the rate in use is still the one written before the reset
    shaper_clear();
    shaper_log = 1;
    for (int index = 0; index < 12; index++)
      send_packet(0, 512);
    drain();
    shaper_log = 0;
    shaper_check(use_rate(), use_depth(), use_depth(), use_depth(), "rate kept through rst_apb_n");

    // the next core write loads the whole core image, the next mac write the mac image
    reg_write(A_SMOOTH, 32'h4);
    wait_config_idle();
    core_sync();
    for (int port = 0; port < 8; port++)
      send_packet(port, 1000);
    drain();
    reg_write(A_MAC_CTRL, 32'h0);
    wait_config_idle();
    shaper_clear();
    shaper_log = 1;
    core_sync();
    for (int index = 0; index < 10; index++)
      send_packet(index % 8, 256);
    drain();
    shaper_log = 0;
    shaper_check(use_rate(), use_depth(), use_depth(), use_depth(), "mac image loaded after rst_apb_n");
    snapshot(0, 1);

    // even write count, a write during the reset and right after it
    set_port(2, 400, 1);
    reg_write(A_RATE, 32'h0030_0000);
    wait_config_idle();
    reg_write(A_PORT_CFG + 28, 32'h0001_0000 | 32'd900);
    reg_write(A_PORT_CFG + 28, 32'h0001_0000 | 32'd1100);
    apb_reset_pulse(1);
    reg_write(A_PORT_CFG + 8, 32'h0001_0000 | 32'd333);
    reg_read(A_PORT_CFG + 8, data);
    reg_read(A_SMOOTH, data);
    wait_config_idle();
    core_sync();
    for (int port = 0; port < 8; port++)
      send_packet(port, 1200);
    drain();
    reg_write(A_RATE, 32'h0080_0000);
    wait_config_idle();
    snapshot(1, 1);
  endtask

  // buffer limits with egress on hold
  task automatic test_fill();
    int cells;
    int descriptors;
    int free_targets [3] = '{80, 78, 77};
    start_up();
    clear_counts();
    deterministic = 1;
    occupancy_bound = 1100;

    // descriptors
    reg_write(A_MAC_CTRL, 32'h1);
    wait_config_idle();
    core_sync();
    for (int index = 0; index < 480; index++)
      send_packet(rand_range(0, 15), 64);
    idle(20);
    read_occupancy(cells, descriptors);
    if (descriptors > 480 || descriptors < 472 || cells < descriptors || cells > descriptors + 2)
      error($sformatf("OCCUPANCY shows %0d cells and %0d descriptors after 480 single-beat packets", cells, descriptors));
    core_sync();
    for (int index = descriptors; index < 509; index++) begin
      send_packet(rand_range(0, 15), 100);
      idle(3);
    end
    idle(20);
    read_occupancy(cells, descriptors);
    if (descriptors != 509)
      error($sformatf("OCCUPANCY shows %0d descriptors, expected 509", descriptors));
    core_sync();
    send_packet(0, 64);
    for (int index = 0; index < 7; index++)
      send_packet(index + 1, 64, 0, 0, 0, V_ANY);
    idle(20);
    read_occupancy(cells, descriptors);
    if (descriptors > DESCRIPTORS)
      error($sformatf("OCCUPANCY shows %0d descriptors", descriptors));
    reg_write(A_MAC_CTRL, 32'h0);
    drain();
    snapshot(0, 1);

    // cells: exactly M free, then a single-beat and a maximum-length packet
    foreach (free_targets[target]) begin
      int free_wanted = free_targets[target];
      reg_write(A_MAC_CTRL, 32'h1);
      wait_config_idle();
      core_sync();
      for (int index = 0; index < 105; index++)
        send_packet(rand_range(0, 15), 1024);
      idle(20);
      read_occupancy(cells, descriptors);
      core_sync();
      while (CELLS - cells - free_wanted > 0) begin
        int needed = min_int(CELLS - cells - free_wanted, 8);
        send_packet(rand_range(0, 15), 128 * needed - rand_range(0, 100));
        cells += needed;
        idle(4);
      end
      idle(20);
      read_occupancy(cells, descriptors);
      if (cells != CELLS - free_wanted)
        error($sformatf("OCCUPANCY shows %0d cells used, expected %0d", cells, CELLS - free_wanted));
      core_sync();
      send_packet(0, 64, 0, 0, 0, free_wanted >= FULL_CELLS ? V_FULL : V_DROP);
      send_packet(1, MAX_LENGTH, 0, 0, 0, free_wanted > FULL_CELLS ? V_FULL : (free_wanted == FULL_CELLS ? V_ANY : V_DROP));
      idle(20);
      read_occupancy(cells, descriptors);
      if (cells > CELLS)
        error($sformatf("OCCUPANCY shows %0d cells used", cells));
      reg_write(A_MAC_CTRL, 32'h0);
      drain();
      snapshot(0, 1);
    end

    // few free cells: a full verdict falls back to trim, which needs ceil(S/128) + 2
    set_port(2, 300, 0);
    set_port(3, 129, 0);
    set_port(4, 1024, 0);
    reg_write(A_MAC_CTRL, 32'h1);
    wait_config_idle();
    for (int index = 0; index < 115; index++)
      send_packet(rand_range(5, 15), 1024);
    idle(20);
    read_occupancy(cells, descriptors);
    while (CELLS - cells - 10 > 0) begin
      int needed = min_int(CELLS - cells - 10, 8);
      send_packet(4, 128 * needed);
      cells += needed;
      idle(4);
    end
    idle(20);
    read_occupancy(cells, descriptors);
    if (cells != CELLS - 10)
      error($sformatf("OCCUPANCY shows %0d cells used, expected %0d", cells, CELLS - 10));
    send_packet(2, 1000, 0, 0, 0, V_TRIM);
    idle(10);
    send_packet(2, 1000, 0, 0, 0, V_TRIM);
    idle(10);
    send_packet(2, 1000, 0, 0, 0, V_DROP);
    idle(10);
    send_packet(3, 1000, 0, 0, 0, V_TRIM);
    idle(10);
    send_packet(3, 1000, 0, 0, 0, V_DROP);
    idle(10);
    send_packet(0, 64, 0, 0, 0, V_DROP);
    idle(20);
    read_occupancy(cells, descriptors);
    if (cells != CELLS - 2)
      error($sformatf("OCCUPANCY shows %0d cells used, expected %0d", cells, CELLS - 2));
    reg_write(A_MAC_CTRL, 32'h0);
    drain();
    snapshot(0, 1);

    // bank being read as the last with free cells
    // With the egress held, the buffer read waits on one cell. Beats are written every other clk_core cycle, on one
    // phase and then the other, so that in one pass every write meets that read and the other banks empty first.
    for (int phase = 0; phase < 2; phase++) begin
      reg_write(A_MAC_CTRL, 32'h1);
      wait_config_idle();
      core_sync();
      send_packet(rand_range(0, 15), 2048);
      idle(40);
      ingress_phase = phase;
      for (int index = 0; index < 100; index++)
        send_packet(rand_range(0, 15), 1024 - rand_range(0, 127));
      ingress_phase = -1;
      idle(20);
      read_occupancy(cells, descriptors);
      if (cells < 805 || cells > 816 || descriptors < 100 || descriptors > 101)
        error($sformatf("OCCUPANCY shows %0d cells and %0d descriptors with 816 cells in 101 packets held", cells,
                        descriptors));
      reg_write(A_MAC_CTRL, 32'h0);
      drain();
      snapshot(0, 1);
    end
  endtask

  // constrained-random overload with a slow shaper
  task automatic test_overload();
    int snaps [6] = '{0, 64, 300, 1500, 4000, 9000};
    int beats = 0;
    bit tight = seed % 2 == 0;
    start_up();
    clear_counts();
    for (int c = 0; c < 4; c++) begin
      int trim = rand_range(0, 3) == 0 ? 0 : rand_range(150, 900);
      if (tight)
        set_class(c, 0, 2047);
      else
        set_class(c, trim, rand_range(0, 3) == 0 ? 2047 : rand_range(trim + 50, 1100));
    end
    for (int port = 0; port < 16; port++)
      set_port(port, tight ? rand_range(1, 128) : snaps[rand_range(0, 5)], rand_range(0, 3));
    reg_write(A_SMOOTH, 32'(rand_range(0, 8)));
    if (!tight) begin
      reg_write(A_RATE, 32'(rand_range(32'h0008_0000, 32'h0030_0000)));
      reg_write(A_DEPTH, 32'(rand_range(0, 32'h0000_8000)));
    end
    wait_config_idle();
    deterministic = 0;
    ready_percent = tight ? 100 : 85;
    fork
      begin
        core_sync();
        while (beats < 6000) begin
          int length = tight ? (chance(70) ? rand_range(1, 128) : rand_range(129, 512)) : mixed_length();
          int pick = tight ? 99 : rand_range(0, 99);
          if (pick < 3) begin
            send_packet(rand_range(0, 15), length, 10, 0, rand_range(1, 5));
          end else if (pick < 5) begin
            length = rand_range(9729, 11000);
            send_packet(rand_range(0, 15), length);
          end else if (pick < 7) begin
            send_junk(rand_range(1, 3));
          end else begin
            send_packet(rand_range(0, 15), length, tight ? 0 : 5);
          end
          beats += (length + 127) / 128;
          if (!tight && chance(10))
            idle(rand_range(1, 30));
        end
      end
      begin
        core_wait(1500);
        snapshot(1, 0);
        core_wait(1500);
        snapshot(0, 0);
        core_wait(1000);
        snapshot(1, 0);
      end
    join
    reg_write(A_RATE, 32'h0080_0000);
    ready_percent = 100;
    drain(300, 30000);
    snapshot(0, 1);
  endtask

  // token bucket, burst bound and hold
  task automatic shaper_round(logic [31:0] rate, logic [31:0] depth, int count_packets, int shortest, int longest,
                              bit with_jumbo, string what);
    int cells;
    int descriptors;
    int sent_before = packets_in;
    reg_write(A_RATE, 32'h0080_0000);
    reg_write(A_DEPTH, depth);
    reg_write(A_MAC_CTRL, 32'h1);
    wait_config_idle();
    expect_no_egress = 1;
    core_sync();
    for (int index = 0; index < count_packets; index++) begin
      send_packet(rand_range(0, 15), rand_range(shortest, longest));
      if (with_jumbo && index == count_packets / 2)
        send_packet(rand_range(0, 15), MAX_LENGTH);
    end
    idle(800);
    read_occupancy(cells, descriptors);
    if (descriptors > packets_in - sent_before || descriptors < packets_in - sent_before - 6)
      error($sformatf("%s: OCCUPANCY shows %0d descriptors with %0d packets held", what, descriptors,
                      packets_in - sent_before));

    // the bucket has filled to the depth at 128 bytes a cycle and stays there as the rate changes
    reg_write(A_RATE, rate);
    wait_config_idle();
    shaper_clear();
    shaper_log = 1;
    expect_no_egress = 0;
    reg_write(A_MAC_CTRL, 32'h0);
    drain(int'(real'((with_jumbo ? MAX_LENGTH : longest) + 16) / use_rate()) + 100);
    shaper_log = 0;
    shaper_check(use_rate(), use_depth(), use_depth(), use_depth(), what);
    if (shaper_start.size() != packets_in - sent_before)
      error($sformatf("%s: %0d of %0d packets logged", what, shaper_start.size(), packets_in - sent_before));
  endtask

  task automatic test_shaper();
    int out_before;
    start_up();
    clear_counts();
    deterministic = 1;
    occupancy_bound = 700;
    shaper_round(32'h0010_0000, 32'd4000, 50, 64, 300, 1, "rate 16, depth 4000, with a jumbo");
    shaper_round(32'h000C_8000, 32'd2500, 40, 60, 600, 0, "rate 12.5, depth 2500");
    shaper_round(32'h0047_6DB7, 32'h0000_4000, 80, 600, 1500, 0, "400 Gb/s");
    shaper_round(32'h0028_0000, 32'd0, 20, 64, 400, 0, "rate 40, depth 0");
    shaper_round(32'h0000_4321, 32'h0000_01F1, 10, 64, 64, 0, "rate 0.262, depth 497");
    shaper_round(32'h0008_55F3, 32'h0000_AAAB, 50, 900, 1100, 0, "rate 8.34, depth 43691");
    shaper_round(32'h0013_5A5A, 32'h0000_1555, 30, 100, 700, 0, "rate 19.35, depth 5461");
    snapshot(0, 1);

    // hold set while a packet is on the port
    reg_write(A_RATE, 32'h0080_0000);
    reg_write(A_DEPTH, 32'h0000_4000);
    wait_config_idle();
    ready_percent = 50;
    out_before = packets_out;
    core_sync();
    send_packet(0, MAX_LENGTH);
    send_packet(1, 200);
    send_packet(2, 64);
    send_packet(3, 700);
    while (!egress_open)
      core_wait(1);
    reg_write(A_MAC_CTRL, 32'h1);
    wait_config_idle();
    expect_no_start = 1;
    core_wait(600);
    expect_no_start = 0;
    if (packets_out - out_before > 1 && egress_open)
      note("held packets left before the hold took effect");
    reg_write(A_MAC_CTRL, 32'h0);
    drain();
    ready_percent = 100;
    snapshot(1, 1);
  endtask

  // snapshot in the clk_core cycle of the link error
  // Neither event shows at the ports in the cycle it happens, so the write is
  // aimed from latencies of the RTL, and the ports can only show that the
  // snapshot did not come before the error. LINK_ERROR_DELAY counts the
  // clk_core edges from the corrupted link write to the rise of link_error with
  // this test's traffic and an even +link_flip_cycle (an odd one gives one
  // less, as read slots fall on alternate cycles). READY_DELAY counts those
  // from there to the edge at which in_ready is seen low, which the test
  // checks, and SNAPSHOT_DELAY those from the first edge after the pclk edge
  // that takes a SNAPSHOT write to the rise of snap_take (two synchronizer
  // flops and the take register).
  localparam int LINK_ERROR_DELAY = 59;
  localparam int READY_DELAY = 3;
  localparam int SNAPSHOT_DELAY = 2;

  localparam int E_NONE = 0;
  localparam int E_TAKE = 1;
  localparam int E_CLEAR = 2;

  // posts a SNAPSHOT write at the pclk edge that puts snap_take on the given clk_core edge
  // The write's setup phase starts at the next pclk edge and the one after takes it. Edges
  // within a few picoseconds of a clk_core edge are passed over, as their order is a race.
  task automatic aimed_snapshot(bit clear, longint target_edge);
    real phase;
    longint planned_edge;
    forever begin
      @(posedge pclk);
      phase = $realtime - core_edge_time;
      planned_edge = core_cycle + longint'($floor((20.0 + phase) / core_period)) + 1 + SNAPSHOT_DELAY;
      if (planned_edge == target_edge && phase > 0.005 && phase < core_period - 0.012)
        break;
      if (planned_edge >= target_edge) begin
        error($sformatf("no pclk edge puts snap_take on clk_core edge %0d (the nearest gives %0d), choose another +link_flip_cycle",
                        target_edge, planned_edge));
        break;
      end
    end
    reg_write(A_SNAPSHOT, clear ? 32'h3 : 32'h1);
  endtask

  // link parity error in mid-traffic
  // The link macro model inverts one bit of the word written at clk_core edge
  // +link_flip_cycle. A 40-beat packet is sent into the idle buffer so that
  // this edge falls among its link writes. The bad link is then read part way
  // through the packet on the egress, while the maximum-length packet behind
  // it is still arriving.
  task automatic test_link_parity(int error_snapshot = E_NONE);
    int flip_cycle = 0;
    int cells;
    int descriptors;
    int wait_cycles = 0;
    logic [31:0] data;
    logic [31:0] error_lost = 0;
    int error_wait = 0;
    if (!$value$plusargs("link_flip_cycle=%d", flip_cycle) || flip_cycle <= 0) begin
      error("test link_parity needs +link_flip_cycle, the clk_core edge at which the link macro corrupts a write");
      return;
    end
    start_up();

    // the ports in use, also after another test of the run
    set_class(0, 2047, 2047);
    set_class(1, 0, 2047);
    for (int port = 0; port < 8; port++)
      set_port(port, port == 3 ? 300 : 0, port == 3 ? 1 : 0);
    reg_write(A_RATE, 32'h0080_0000);
    wait_config_idle();
    deterministic = 1;
    occupancy_bound = 600;
    ready_percent = 100;

    // traffic before the error
    core_sync();
    for (int index = 0; index < 16; index++)
      send_packet(rand_range(0, 7), rand_range(1, 2000), 10);
    drain();
    snapshot(0, 1);

    // the packet whose link is corrupted, two that wait behind it, and the one open at the ingress
    if (core_cycle > longint'(flip_cycle - 24))
      error($sformatf("the test reaches the injection at clk_core edge %0d, after +link_flip_cycle=%0d", core_cycle,
                      flip_cycle));
    while (core_cycle < longint'(flip_cycle - 24))
      core_wait(1);
    link_armed = 1;
    fork
      begin
        send_packet(0, 40 * 128 - 37);
        send_packet(1, 200);
        send_packet(2, 130);
        if (error_snapshot != E_NONE)
          send_packet(3, 1000);
        send_packet(4, MAX_LENGTH);
        send_packet(3, 1000);
        send_packet(5, 700);
        send_packet(6, 64);
      end
      begin
        // the read of LOST right behind the request waits for the snapshot
        if (error_snapshot != E_NONE) begin
          aimed_snapshot(error_snapshot == E_CLEAR, longint'(flip_cycle + LINK_ERROR_DELAY));
          reg_read(A_LOST, data);
          error_lost = data;
          error_wait = apb_last_wait;
          snapshot_read(error_snapshot == E_CLEAR, 0);
        end
        while (!link_error_seen && wait_cycles < 2000) begin
          core_wait(1);
          wait_cycles++;
        end
        if (!link_error_seen) begin
          error($sformatf("no link parity error: in_ready stayed high after the word written at edge %0d", flip_cycle));
        end else begin
          reg_read(A_PORT_CFG + 12, data);
          wait_status(32'h100, 32'h100, 10, "STATUS.link_error after the link parity error");
        end
      end
    join
    drain();
    if (link_open_id < 0)
      error("no packet was on the egress at the link parity error");
    else if (link_truncated_id != link_open_id)
      error($sformatf("packet %0d was on the egress at the link parity error but did not end truncated", link_open_id));
    if (link_low_cycles < 0 || link_low_cycles > 300)
      error($sformatf("in_ready stayed low %0d clk_core cycles after the link parity error", link_low_cycles));
    note($sformatf("link parity error: packet %0d truncated after %0d bytes, in_ready low for %0d clk_core cycles",
                   link_truncated_id, link_truncated_bytes, link_low_cycles));

    // the snapshot of the error's cycle
    if (error_snapshot != E_NONE) begin
      note($sformatf("snapshot aimed at clk_core edge %0d, in_ready seen low at edge %0d; LOST %0d at that snapshot",
                     flip_cycle + LINK_ERROR_DELAY, link_error_cycle, error_lost));
      if (link_error_cycle != longint'(flip_cycle + LINK_ERROR_DELAY + READY_DELAY))
        error($sformatf("in_ready was seen low %0d clk_core edges after the corrupted write, where %0d were expected",
                        link_error_cycle - flip_cycle, LINK_ERROR_DELAY + READY_DELAY));
      if (error_wait == 0)
        error("a read of LOST right behind the snapshot request did not wait for the snapshot");
      if (lost_value !== error_lost)
        error($sformatf("LOST reads %0d behind the snapshot request and %0d once it has ended", error_lost, lost_value));
      if (error_lost !== 32'(model_lost))
        error($sformatf("LOST at the snapshot in the link error's cycle reads %0d, the egress shows %0d packets lost",
                        error_lost, model_lost));
    end

    // counters kept, buffer empty
    snapshot(0, 1);
    if (error_snapshot == E_CLEAR && lost_value !== 32'h0)
      error($sformatf("LOST reads %0d after the snapshot with clear in the link error's cycle, expected 0", lost_value));
    if (error_snapshot == E_TAKE && lost_value !== error_lost)
      error($sformatf("LOST reads %0d after the snapshot in the link error's cycle, which read %0d", lost_value, error_lost));

    // sticky flag, cleared by a one in bit 8 with byte lane 1
    reg_read(A_STATUS, data);
    reg_write(A_STATUS, 32'h0000_00FF);
    reg_write(A_STATUS, 32'h0000_0100, 4'b1101);
    reg_read(A_STATUS, data);
    reg_write(A_STATUS, 32'h0000_0100, 4'b0010);
    reg_read(A_STATUS, data);

    // every cell free again: 13 maximum-length packets are stored whole
    reg_write(A_MAC_CTRL, 32'h1);
    wait_config_idle();
    core_sync();
    for (int index = 0; index < 13; index++)
      send_packet(index % 3, MAX_LENGTH, 0, 0, 0, V_FULL);
    idle(20);
    read_occupancy(cells, descriptors);
    if (cells < 983 || cells > 988 || descriptors < 12 || descriptors > 13)
      error($sformatf("OCCUPANCY shows %0d cells and %0d descriptors with 988 cells in 13 packets held", cells,
                      descriptors));
    reg_write(A_MAC_CTRL, 32'h0);
    drain();
    snapshot(error_snapshot == E_NONE, 1);
  endtask

  // LOST through a reset of each domain alone, after a link error that lost packets
  task automatic test_lost_resets();
    logic [31:0] data;
    logic [31:0] kept;
    start_up();
    snapshot(0, 1);
    kept = lost_value;
    if (kept == 32'h0)
      error("test lost_resets must follow a link error that lost packets, and LOST reads 0");

    // rst_mac_n in mid-traffic keeps the lost counter
    ready_percent = 80;
    fork
      begin
        core_sync();
        for (int index = 0; index < 30; index++)
          send_packet(rand_range(0, 7), rand_range(1, 1500), 10);
      end
      begin
        core_wait(300);
        assert_mac_reset();
        #(25.0);
        release_mac_reset();
      end
    join
    wait_status(32'h2, 32'h2, 60, "mac_ready after rst_mac_n");
    drain();
    ready_percent = 100;
    snapshot(0, 1);
    if (lost_value !== kept)
      error($sformatf("LOST reads %0d after rst_mac_n, %0d before", lost_value, kept));

    // rst_apb_n keeps LOST, which is in clk_core
    apb_reset_pulse(0);
    reg_read(A_LOST, data);
    if (data !== kept)
      error($sformatf("LOST reads %0d after rst_apb_n, %0d before", data, kept));
    wait_config_idle();
    snapshot(0, 1);

    // rst_core_n clears LOST and the lost counter
    assert_core_reset();
    #(50.0);
    release_core_reset();
    wait_status(32'h1, 32'h1, 60, "core_ready after rst_core_n");
    reg_read(A_LOST, data);
    if (data !== 32'h0)
      error($sformatf("LOST reads %0d after rst_core_n, expected 0", data));
    wait_in_ready();
    core_sync();
    for (int index = 0; index < 8; index++)
      send_packet(index, 300 + 100 * index);
    drain();
    snapshot(0, 1);
  endtask

  // every configuration register back to its reset value, in the APB image and in use
  task automatic config_to_reset();
    logic [11:0] address;
    for (int index = 0; index < 1024; index++) begin
      address = 12'(index * 4);
      if ((is_core_config(address) || is_mac_config(address)) &&
          (image_reg[index] !== reg_reset_value(address) || use_reg[index] !== reg_reset_value(address)))
        reg_write(address, reg_reset_value(address));
    end
    wait_config_idle();
  endtask

  // a packet started on the egress runs at one beat a clk_mac cycle
  // Offers 200 to 203 clk_core cycles apart put the accepting edge at every
  // phase of clk_mac and of the read slots.
  task automatic test_egress_gap();
    int out_before;
    longint next_offer;
    start_up();
    config_to_reset();
    deterministic = 1;
    occupancy_bound = 64;
    ready_forced = 1;
    ready_value = 1;
    drain();
    out_before = packets_out;
    gap_packets = 0;
    gap_check = 1;
    core_sync();
    for (int index = 0; index < 16; index++) begin
      next_offer = core_cycle + longint'(200 + index % 4);
      send_packet(1, 640);
      while (core_cycle < next_offer)
        core_wait(1);
    end
    drain();
    gap_check = 0;
    ready_forced = 0;
    if (gap_packets > 0)
      error($sformatf("egress_gap: %0d of %0d packets paused inside the packet", gap_packets, packets_out - out_before));
    if (packets_out - out_before != 16)
      error($sformatf("egress_gap: %0d of 16 packets left", packets_out - out_before));
    snapshot(0, 1);
  endtask

  // a configuration write acts once it completes, and within a few clk_core cycles of that
  // Every class trims, so the snap length of port 12 decides each packet. The
  // limit in clk_core cycles after the completing pclk edge is +config_cycles.
  task automatic test_config_timing();
    int limit_cycles = 4;
    int early = 0;
    int late = 0;
    int between = 0;
    real complete_ps;
    void'($value$plusargs("config_cycles=%d", limit_cycles));
    start_up();
    config_to_reset();
    for (int c = 0; c < 4; c++)
      set_class(c, 0, 2047);
    set_port(12, MAX_LENGTH, 0);
    wait_config_idle();
    deterministic = 1;
    occupancy_bound = 600;
    ready_forced = 0;
    ready_percent = 100;
    drain();
    snap_log_accept.delete();
    snap_log_stored.delete();
    snap_log_trimmed.delete();
    snap_watch_port = 12;
    snap_watch_other = 128;
    snap_watch_old = MAX_LENGTH;
    fork
      begin
        core_sync();
        for (int index = 0; index < 160; index++)
          send_packet(12, 256);
      end
      begin
        core_wait(120);
        set_port(12, 128, 0);
      end
    join
    complete_ps = apb_complete_time * 1000.0;
    snap_watch_port = -1;
    drain();
    if (apb_last_wait != 0)
      error($sformatf("config_timing: the write of PORT_CFG12 waited %0d pclk cycles, the test needs none", apb_last_wait));
    for (int index = 0; index < snap_log_accept.size(); index++) begin
      real cycles = (real'(snap_log_accept[index]) - complete_ps) / (core_period * 1000.0);
      if (real'(snap_log_accept[index]) <= complete_ps) begin
        early++;
        if (snap_log_trimmed[index])
          error($sformatf("config_timing: a head accepted %0.1f clk_core cycles before the completing pclk edge left trimmed to %0d bytes",
                          -cycles, snap_log_stored[index]));
      end else if (cycles > real'(limit_cycles) + 0.001) begin
        late++;
        if (!snap_log_trimmed[index])
          error($sformatf("config_timing: a head accepted %0.1f clk_core cycles after the completing pclk edge left whole (%0d bytes)",
                          cycles, snap_log_stored[index]));
      end else begin
        between++;
      end
    end
    note($sformatf("config_timing: %0d heads before the completing edge, %0d within %0d cycles after it, %0d later",
                   early, between, limit_cycles, late));
    if (early < 20 || late < 20)
      error("config_timing: too few packets on either side of the write");
    snapshot(0, 1);
  endtask

  // a SNAPSHOT write that rst_apb_n cuts in its access phase changes nothing
  task automatic snapshot_write_cut(real cut_ns, real hold_ns);
    realtime asserted;
    wait (!apb_request);
    @(posedge pclk);
    #(apb_skew);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = A_SNAPSHOT;
    apb_pwdata = 32'h3;
    apb_pstrb = 4'hF;

    // the edge that ends the setup phase
    @(posedge pclk);
    #(apb_skew);
    apb_penable = 1'b1;
    #(cut_ns - apb_skew);
    rst_apb_n = 1'b0;
    asserted = $realtime;
    image_to_reset();
    @(posedge pclk);
    if (apb_pready !== 1'b0)
      error("apb_pready is not low while rst_apb_n is asserted");
    #(apb_skew);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #(hold_ns - ($realtime - asserted));
    rst_apb_n = 1'b1;
  endtask

  task automatic test_reset_apb_access();
    start_up();
    config_to_reset();
    deterministic = 1;
    occupancy_bound = 600;
    ready_forced = 0;
    ready_percent = 100;
    drain();
    snapshot(1, 1);
    for (int round = 0; round < 8; round++) begin
      core_sync();
      for (int index = 0; index < 20; index++)
        send_packet(0, 64);
      drain();
      note($sformatf("reset_apb_access round %0d: SNAPSHOT take and clear cut by rst_apb_n %0.1f ns after the setup phase ends",
                     round, 1.5 + 1.0 * round));
      snapshot_write_cut(1.5 + 1.0 * round, 50.0);
      wait_status(32'h3, 32'h3, 40, "both fast domains ready after rst_apb_n");
      wait_config_idle();
      snapshot(0, 1);
    end
    if (snap_value[0][K_ADMIT] !== 32'd160)
      error($sformatf("reset_apb_access: ADMIT0 reads %0d after 160 packets and eight cut snapshot clears", snap_value[0][K_ADMIT]));
  endtask

  // the ingress takes no beat once rst_core_n is asserted
  // The assertion falls between two clk_core edges. The beat offered at the
  // first edge after it must wait, and a head among them is sent after the reset.
  task automatic test_reset_core_ingress();
    real before_edge [6] = '{0.518, 0.100, 0.357, 0.650, 0.020, 0.450};
    real hold [6] = '{3.0, 50.0, 10.0, 3.0, 20.0, 50.0};
    start_up();
    config_to_reset();
    deterministic = 1;
    occupancy_bound = 600;
    ready_forced = 0;
    ready_percent = 100;
    ready_strict = 1;
    for (int round = 0; round < 6; round++) begin
      reoffered.delete();
      reoffer_count = 0;
      fork
        begin
          core_sync();
          for (int index = 0; index < 40; index++)
            send_packet(index % 16, round % 2 == 0 ? 64 : rand_range(64, 600));
        end
        begin
          repeat (25 + round) @(posedge clk_core);
          assert_core_reset(core_period - before_edge[round]);
          #(hold[round]);
          release_core_reset();
          wait_status(32'h1, 32'h1, 60, "core_ready after rst_core_n");
        end
      join
      wait_in_ready();
      drain();
      if (round % 2 == 0 && reoffer_count == 0)
        error($sformatf("reset_core_ingress round %0d: no head was offered at the first clk_core edge of the reset", round));
      foreach (reoffered[timestamp])
        error($sformatf("reset_core_ingress round %0d: the packet whose head was offered at the first clk_core edge of the reset (timestamp %h) was not sent",
                        round, timestamp));
      snapshot(0, 1);
    end
    ready_strict = 0;
  endtask

  // admission and OCCUPANCY right after the buffer initialisation
  // A 1,000-byte packet offered during the reset is accepted at the first edge
  // with in_ready high, and the buffer is empty then, so it is stored whole.
  task automatic init_round(int weight, int trim, real hold_ns, bit stored_before);
    note($sformatf("reset_core_init: weight %0d, trim threshold %0d, rst_core_n for %0.0f ns, %s stored before", weight, trim,
                   hold_ns, stored_before ? "six packets" : "nothing"));
    reg_write(A_SMOOTH, 32'(weight));
    set_class(0, trim, 2047);
    set_port(0, 128, 0);
    wait_config_idle();
    if (stored_before) begin
      reg_write(A_MAC_CTRL, 32'h1);
      wait_config_idle();
      core_sync();
      for (int index = 0; index < 6; index++)
        send_packet(1 + index, 1024 + 100 * index);
      idle(30);
    end
    assert_core_reset();
    fork
      begin
        #(hold_ns);
        release_core_reset();
      end
      begin
        core_wait(2);
        send_packet(0, 1000, 0, 0, 0, V_FULL);
      end
    join
    // STATUS shows the reset from the fifth pclk edge after its assertion
    repeat (5) @(posedge pclk);
    wait_status(32'h1, 32'h1, 60, "core_ready after rst_core_n");
    wait_in_ready();
    ingress_flush();
    if (stored_before) begin
      reg_write(A_MAC_CTRL, 32'h0);
      wait_config_idle();
    end
    drain();
    snapshot(0, 1);
  endtask

  task automatic occupancy_after_reset(real hold_ns);
    logic [31:0] data;
    assert_core_reset();
    #(hold_ns);
    release_core_reset();
    repeat (5) @(posedge pclk);
    wait_status(32'h1, 32'h1, 60, "core_ready after rst_core_n");
    reg_write(A_SNAPSHOT, 32'h1);
    wait_status(32'h10, 32'h0, 30, "the snapshot");
    reg_read(A_OCCUPANCY, data);
    if (data !== 32'h0)
      error($sformatf("OCCUPANCY reads %h in the first snapshot after rst_core_n (%0.0f ns) with no traffic, expected 0",
                      data, hold_ns));
    wait_in_ready();
  endtask

  task automatic test_reset_core_init();
    start_up();
    config_to_reset();
    deterministic = 1;
    occupancy_bound = 64;
    ready_forced = 0;
    ready_percent = 100;
    drain();
    init_round(0, 300, 3.0, 0);
    init_round(0, 300, 200.0, 1);
    init_round(0, 300, 3.0, 1);
    init_round(0, 300, 200.0, 0);
    init_round(2, 100, 3.0, 0);
    init_round(2, 100, 200.0, 0);
    occupancy_after_reset(3.0);
    occupancy_after_reset(200.0);
    config_to_reset();
    drain();
    snapshot(0, 1);
  endtask

  // accesses to a fast domain around the assertion of its reset
  // Edges are counted from the assertion, so edge 1 is the first pclk edge
  // after it. The handshake counts are kept from the domain's last reset, and
  // the configuration reload after a reset is one handshake.
  localparam int R_DEPTH = 0;
  localparam int R_PORT_CFG = 1;
  localparam int R_SNAPSHOT = 2;
  localparam int ROUND_PORT = 9;
  localparam int ROUND_CLASS = 3;

  longint pclk_cycle = 0;
  int mac_handshakes = 0;
  int core_handshakes = 0;
  int snapshot_requests = 0;
  int edge_served [6];
  int edge_refused [6];

  always @(posedge pclk)
    pclk_cycle++;

  function automatic int round_handshakes(int kind);
    if (kind == R_DEPTH)
      return mac_handshakes;
    return kind == R_PORT_CFG ? core_handshakes : snapshot_requests;
  endfunction

  // an access at an edge before the fourth is served, one at the fourth may be either
  function automatic void edge_outcome(string what, int edge_index, bit refused);
    if (edge_index < 4 && refused)
      error($sformatf("fast_reset_access: %s completing at pclk edge %0d after the assertion got apb_pslverr", what,
                      edge_index));
    if (edge_index >= 0) begin
      if (refused)
        edge_refused[min_int(edge_index, 5)]++;
      else
        edge_served[min_int(edge_index, 5)]++;
    end
  endfunction

  task automatic fast_reset_round(int round, int kind, int parity, real assert_ns, real post_ns, real width_ns,
                                  bit aimed);
    logic [11:0] address = kind == R_DEPTH ? A_DEPTH : (kind == R_PORT_CFG ? A_PORT_CFG + 12'(4 * ROUND_PORT) : A_SNAPSHOT);
    logic [31:0] value = kind == R_DEPTH ? 32'(1200 + 40 * round) :
                         (kind == R_PORT_CFG ? (32'(ROUND_CLASS) << 16) | 32'(300 + 10 * round) : 32'h1);
    logic [31:0] refused_value = kind == R_DEPTH ? 32'h0000_9000 : (32'(ROUND_CLASS) << 16) | 32'h1111;
    logic [31:0] ready_mask = kind == R_DEPTH ? 32'h2 : 32'h1;
    string reset_name = kind == R_DEPTH ? "rst_mac_n" : "rst_core_n";
    string what = $sformatf("round %0d, %s write", round, kind == R_DEPTH ? "DEPTH" : (kind == R_PORT_CFG ? "PORT_CFG9" : "SNAPSHOT"));
    logic [31:0] data;
    longint reset_pclk = 0;
    longint complete_pclk = 0;
    bit asserted = 0;
    bit write_refused = 0;
    int write_edge = 0;
    int write_wait = 0;
    int writes = 0;
    int refused = 0;
    int polls = 0;

    // an odd or even number of handshakes of this kind since the domain's last reset
    if (kind == R_SNAPSHOT) begin
      core_sync();
      send_packet(0, 200);
      send_packet(1, 200);
      idle(20);
    end
    while (writes == 0 || round_handshakes(kind) % 2 != parity) begin
      if (kind == R_DEPTH) begin
        reg_write(A_DEPTH, 32'(3000 + 10 * round + writes));
        mac_handshakes++;
      end else if (kind == R_PORT_CFG) begin
        reg_write(address, (32'(ROUND_CLASS) << 16) | 32'(600 + 10 * round + writes));
        core_handshakes++;
      end else begin
        reg_write(A_SNAPSHOT, 32'h1);
        snapshot_requests++;
      end
      writes++;
    end
    wait_config_idle();
    if (kind == R_SNAPSHOT) begin
      reg_read(A_COUNTERS, data);
      if (data === 32'd0)
        error($sformatf("fast_reset_access %s: ADMIT0 reads 0 before the reset, so the cleared snapshot registers would show nothing",
                        what));
    end

    fork
      begin
        core_sync();
        for (int index = 0; index < 24; index++)
          send_packet(rand_range(0, 7), rand_range(64, 1200), 10);
      end
      begin
        core_wait(20);
        @(posedge pclk);
        fork
          begin
            #(assert_ns);
            if (kind == R_DEPTH)
              assert_mac_reset();
            else
              assert_core_reset();
            reset_pclk = pclk_cycle;
            asserted = 1;
            if (kind == R_DEPTH) begin
              mac_handshakes = 1;
            end else begin
              core_handshakes = 1;
              snapshot_requests = 0;
            end
            #(width_ns);
            if (kind == R_DEPTH)
              release_mac_reset();
            else
              release_core_reset();
          end
          begin
            bit served_late = 0;
            int late_edge = 0;
            int access_edge;
            bit wrote;
            #(post_ns);
            reg_write(address, value, 4'hF, 2);
            complete_pclk = pclk_cycle;
            write_refused = last_error;
            write_wait = apb_last_wait;
            wait (asserted);
            write_edge = int'(complete_pclk - reset_pclk);
            edge_outcome(what, write_edge, write_refused);
            if (aimed && (write_edge != 3 || write_wait != 0))
              error($sformatf("fast_reset_access %s: completed at pclk edge %0d with %0d wait states, the round needs edge 3 and none",
                              what, write_edge, write_wait));
            if (write_edge >= 5 && !write_refused) begin
              served_late = 1;
              late_edge = write_edge;
              if (kind == R_DEPTH)
                mac_handshakes++;
              else if (kind == R_PORT_CFG)
                core_handshakes++;
              else
                snapshot_requests++;
            end

            // from the fifth edge until STATUS shows the domain ready, accesses are refused
            // A STATUS read that completes before the fifth edge may still show the state from before the
            // reset, so the first read starts its setup phase at the third edge or later.
            while (pclk_cycle - reset_pclk < 3) begin
              @(posedge pclk);
              #(apb_skew);
            end
            forever begin
              reg_read(A_STATUS, data);
              if ((data & ready_mask) != 0)
                break;
              if (served_late)
                error($sformatf("fast_reset_access %s: an access was served at pclk edge %0d while STATUS shows the domain not ready",
                                what, late_edge));
              polls++;
              if (polls > 60) begin
                error($sformatf("fast_reset_access %s: STATUS does not show the domain ready after %s", what, reset_name));
                break;
              end

              // One write that must change nothing, then reads. A write served as the domain becomes ready
              // would carry the round's value on a handshake of its own.
              wrote = kind != R_SNAPSHOT && refused == 0;
              if (kind == R_SNAPSHOT)
                reg_read(A_COUNTERS, data, 2);
              else if (wrote)
                reg_write(address, refused_value, 4'hF, 2);
              else
                reg_read(address, data, 2);
              access_edge = int'(pclk_cycle - reset_pclk);
              edge_outcome($sformatf("%s, later access", what), access_edge, last_error);
              if (access_edge >= 5 && last_error) begin
                refused++;
              end else if (access_edge >= 5 && !served_late) begin
                served_late = 1;
                late_edge = access_edge;
                if (kind == R_DEPTH && wrote)
                  mac_handshakes++;
                else if (kind == R_PORT_CFG && wrote)
                  core_handshakes++;
                if (kind == R_SNAPSHOT && data !== 32'd0)
                  error($sformatf("fast_reset_access %s: ADMIT0 reads %h once the domain is ready, expected 0", what, data));
              end
            end

            // a snapshot request served as the reset arrives is dropped, and the registers are cleared
            if (kind == R_SNAPSHOT && !(write_edge >= 5 && !write_refused)) begin
              if (data[4] !== 1'b0)
                error($sformatf("fast_reset_access %s: STATUS %h shows a snapshot in flight once the domain is ready", what, data));
              for (int index = 0; index < 14; index++) begin
                logic [11:0] counter = index < 12 ? A_COUNTERS + 12'(16 * (index / 3) + 4 * (index % 3)) :
                                       (index == 12 ? A_OCCUPANCY : A_LOST);
                reg_read(counter, data);
                if (data !== 32'd0)
                  error($sformatf("fast_reset_access %s: snapshot register %h reads %h after %s, expected 0", what, counter,
                                  data, reset_name));
              end
            end else begin
              reg_read(address, data);
            end
          end
        join
      end
    join
    note($sformatf("fast_reset_access %s: %s for %0.1f ns, handshake count %s, write %s at pclk edge %0d, %0d later accesses refused",
                   what, reset_name, width_ns, parity ? "odd" : "even", write_refused ? "refused" : "served", write_edge,
                   refused));

    // the configuration in use after the reset
    if (kind == R_PORT_CFG) begin
      wait_in_ready();
      send_packet(ROUND_PORT, 1000);
    end
    if (kind == R_DEPTH) begin
      drain();
      shaper_clear();
      shaper_log = 1;
      core_sync();
      for (int index = 0; index < 14; index++)
        send_packet(index % 8, 200);
      drain(100);
      shaper_log = 0;
      shaper_check(use_rate(), use_depth(), use_depth(), use_depth(), $sformatf("fast_reset_access %s", what));
      if (shaper_start.size() != 14)
        error($sformatf("fast_reset_access %s: %0d of 14 packets logged", what, shaper_start.size()));
    end
    drain();
    snapshot(0, 1);
    snapshot_requests++;
  endtask

  task automatic test_fast_reset_access();
    start_up();
    config_to_reset();
    set_class(ROUND_CLASS, 0, 2047);
    reg_write(A_RATE, 32'h0020_0000);
    wait_config_idle();
    deterministic = 1;
    occupancy_bound = 600;
    ready_forced = 0;
    ready_percent = 100;
    drain();
    for (int index = 0; index < 6; index++) begin
      edge_served[index] = 0;
      edge_refused[index] = 0;
    end

    // both fast resets, so that every handshake count starts at the reload
    assert_core_reset();
    assert_mac_reset();
    #(3.0);
    release_core_reset();
    release_mac_reset();
    wait_status(32'h3, 32'h0, 6, "both ready bits to fall after the fast resets");
    wait_status(32'h3, 32'h3, 60, "both fast domains ready after the resets");
    wait_config_idle();
    wait_in_ready();
    mac_handshakes = 1;
    core_handshakes = 1;
    snapshot_requests = 0;

    // setup phase from edge 1, completing at edge 3, after an odd and an even count
    for (int round = 0; round < 6; round++)
      fast_reset_round(round, round / 2, 1 - round % 2, 33.0, 33.6, 15.0 + 10.0 * real'(round), 1);

    // random widths of 2 to 60 ns, writes completing from edge 0 to edge 5
    for (int round = 6; round < 18; round++)
      fast_reset_round(round, round % 3, (round / 3) % 2, 30.0 + real'(rand_range(5, 95)) / 10.0,
                       10.0 * real'(rand_range(0, 5)) + real'(rand_range(5, 95)) / 10.0 + 0.05,
                       real'(rand_range(20, 600)) / 10.0, 0);
    note($sformatf("fast_reset_access: accesses at pclk edges 0, 1, 2, 3, 4 and later: served %0d %0d %0d %0d %0d %0d, refused %0d %0d %0d %0d %0d %0d",
                   edge_served[0], edge_served[1], edge_served[2], edge_served[3], edge_served[4], edge_served[5],
                   edge_refused[0], edge_refused[1], edge_refused[2], edge_refused[3], edge_refused[4], edge_refused[5]));
    config_to_reset();
  endtask

`ifdef ES_SPLIT_EMULATION
  // reset of one fast domain split inside the other
  // The reset of one fast domain reaches flops of the other with different
  // delays, so near an edge some of them see it and some do not. These runs
  // assert the reset a few picoseconds from an edge E and hold the flops named
  // below at their values from before E, so that they act as if the reset
  // reached them on the other side of E. Left out: real wire and clock-tree
  // delays, every other pair of flops that could split at the same edge, and
  // metastability (a held flop takes a clean old value and never resolves
  // late or to the other value). The hierarchical names are those of one
  // release of the RTL, chosen by ES_SPLIT_RELEASE_1_3.
`ifdef ES_SPLIT_RELEASE_1_3
  logic core_split_truncate;

  // clk_mac flops that see rst_core_n after E: the trailer merge's truncation request
  task automatic core_split_hold();
    core_split_truncate = dut.u_egress.u_merge.truncate_pending;
    force dut.u_egress.u_merge.truncate_pending = core_split_truncate;
  endtask

  task automatic core_split_release();
    release dut.u_egress.u_merge.truncate_pending;
  endtask

  logic       mac_split_valid;
  logic       mac_split_known;
  logic       mac_split_link;
  logic       mac_split_successor;
  logic [9:0] mac_split_address;
  logic       mac_split_sop;
  logic       mac_split_discard;

  // a plan cycle that consumes the head cell of a multi-cell packet whose link was read before
  // With the link already captured, the cell register holds the same values
  // when it does not consume, so holding it is the outcome of consume = 0.
  task automatic mac_split_aim(int round);
    int found = 0;
    int cycles = 0;
    forever begin
      @(posedge clk_core);
      #(core_period - 0.010);
      cycles++;
      if (dut.u_buffer.u_read_engine.plan && dut.u_buffer.u_read_engine.consume && dut.u_buffer.u_read_engine.merged_known &&
          dut.u_buffer.u_read_engine.merged_sop && !dut.u_buffer.u_read_engine.merged_last &&
          !dut.u_buffer.u_read_engine.merged_drop && dut.u_buffer.u_read_engine.cell_known) begin
        found++;
        if (found > round)
          break;
      end
      if (cycles > 3000) begin
        error("reset_mac_split: no plan cycle consumed the head cell of a packet whose link was known");
        break;
      end
    end
  endtask

  // clk_core flops that see rst_mac_n before E: the read engine's cell register
  task automatic mac_split_hold();
    mac_split_valid = dut.u_buffer.u_read_engine.cell_valid;
    mac_split_known = dut.u_buffer.u_read_engine.cell_known;
    mac_split_link = dut.u_buffer.u_read_engine.link_pending;
    mac_split_successor = dut.u_buffer.u_read_engine.successor_pending;
    mac_split_address = dut.u_buffer.u_read_engine.cell_address;
    mac_split_sop = dut.u_buffer.u_read_engine.cell_sop;
    mac_split_discard = dut.u_buffer.u_read_engine.cell_discard;
    force dut.u_buffer.u_read_engine.cell_valid = mac_split_valid;
    force dut.u_buffer.u_read_engine.cell_known = mac_split_known;
    force dut.u_buffer.u_read_engine.link_pending = mac_split_link;
    force dut.u_buffer.u_read_engine.successor_pending = mac_split_successor;
    force dut.u_buffer.u_read_engine.cell_address = mac_split_address;
    force dut.u_buffer.u_read_engine.cell_sop = mac_split_sop;
    force dut.u_buffer.u_read_engine.cell_discard = mac_split_discard;
  endtask

  task automatic mac_split_release();
    release dut.u_buffer.u_read_engine.cell_valid;
    release dut.u_buffer.u_read_engine.cell_known;
    release dut.u_buffer.u_read_engine.link_pending;
    release dut.u_buffer.u_read_engine.successor_pending;
    release dut.u_buffer.u_read_engine.cell_address;
    release dut.u_buffer.u_read_engine.cell_sop;
    release dut.u_buffer.u_read_engine.cell_discard;
  endtask
`else
  logic core_split_stage;

  // clk_mac flops that see rst_core_n after E: the first stage of its synchronizer
  task automatic core_split_hold();
    core_split_stage = dut.u_egress.u_fifo.u_core_reset_sync.sync_stage1;
    force dut.u_egress.u_fifo.u_core_reset_sync.sync_stage1 = core_split_stage;
  endtask

  task automatic core_split_release();
    release dut.u_egress.u_fifo.u_core_reset_sync.sync_stage1;
  endtask

  logic mac_split_reset;

  // clk_core reads rst_mac_n only through a clk_mac register, so the edge is
  // not aimed at the read engine but swept over the chain walk
  task automatic mac_split_aim(int round);
    while (!egress_open)
      @(posedge clk_core);
    repeat (3 + 5 * round) @(posedge clk_core);
    #(core_period - 0.010);
  endtask

  task automatic mac_split_hold();
  endtask

  // that register takes the reset one clk_mac edge late
  task automatic mac_split_release();
    #(clk_mac === 1'b1 ? 2.0 * core_period - 0.006 : core_period - 0.006);
    mac_split_reset = dut.u_egress.u_fifo.egress_reset;
    force dut.u_egress.u_fifo.egress_reset = mac_split_reset;
    #(0.006);
    release dut.u_egress.u_fifo.egress_reset;
  endtask
`endif

  // rst_core_n a few picoseconds before the clk_mac edge that sends a middle beat
  task automatic test_reset_core_split();
    int truncated_before;
    start_up();
    config_to_reset();
    deterministic = 1;
    occupancy_bound = 600;
    ready_forced = 1;
    ready_value = 1;
    drain();
    for (int round = 0; round < 4; round++) begin
      truncated_before = packets_truncated;
      core_sync();
      send_packet(round, 20 * 128 - 7 * round);
      send_packet(round + 4, 700);
      send_packet(round + 8, 64);
      while (!egress_open || egress_beats.size() < 3 + round)
        @(posedge clk_mac);
      note($sformatf("reset_core_split round %0d: rst_core_n 5 ps before the clk_mac edge that sends beat %0d", round,
                     egress_beats.size() + 1));
      assert_core_reset(2.0 * core_period - 0.005);
      #(0.002);
      core_split_hold();
      #(0.006);
      core_split_release();
      #(round % 2 == 0 ? 3.0 : 40.0);
      release_core_reset();
      wait_status(32'h1, 32'h1, 60, "core_ready after rst_core_n");
      wait_in_ready();
      core_sync();
      send_packet(round + 1, 300);
      send_packet(round + 2, 900);
      drain();
      if (packets_truncated != truncated_before + 1)
        error($sformatf("reset_core_split round %0d: the packet on the egress at rst_core_n did not end with a truncated trailer",
                        round));
      snapshot(0, 1);
    end
    ready_forced = 0;
  endtask

  // rst_mac_n a few picoseconds after the clk_core edge that consumes a head cell
  task automatic test_reset_mac_split();
    int cells;
    int descriptors;
    start_up();
    config_to_reset();
    deterministic = 1;
    occupancy_bound = 600;
    ready_forced = 0;
    drain();
    for (int round = 0; round < 4; round++) begin
      // stalls of the egress leave head cells waiting with their link read
      ready_percent = 70;
      fork
        begin
          core_sync();
          for (int index = 0; index < 16; index++)
            send_packet(index % 8, 600 + 97 * index + 13 * round);
        end
        begin
          mac_split_aim(round);
          note($sformatf("reset_mac_split round %0d: rst_mac_n 3 ps after clk_core edge %0d", round, core_cycle + 1));
          mac_split_hold();
          assert_mac_reset(0.013);
          mac_split_release();
          #(20.0);
          release_mac_reset();
          wait_status(32'h2, 32'h2, 60, "mac_ready after rst_mac_n");
        end
      join
      drain();
      ready_percent = 100;
      snapshot(0, 1);

      // every cell once: 13 maximum-length packets are stored whole
      reg_write(A_MAC_CTRL, 32'h1);
      wait_config_idle();
      expect_no_egress = 1;
      core_sync();
      for (int index = 0; index < 13; index++)
        send_packet(index % 4, MAX_LENGTH, 0, 0, 0, V_FULL);
      idle(20);
      read_occupancy(cells, descriptors);
      if (cells < 983 || cells > 988 || descriptors < 12 || descriptors > 13)
        error($sformatf("reset_mac_split round %0d: OCCUPANCY shows %0d cells and %0d descriptors with 988 cells in 13 packets held",
                        round, cells, descriptors));
      expect_no_egress = 0;
      reg_write(A_MAC_CTRL, 32'h0);
      drain();
      snapshot(0, 1);
    end
  endtask
`endif

  // run
  // A run may name several tests joined by commas, which follow one another
  // without a reset, because the bench is limited to twelve runs.
  function automatic real test_watchdog(string name);
    case (name)
      "workload", "overload": return 30000.0;
      "latency", "reset_apb": return 20000.0;
      "trailer", "admission": return 25000.0;
      "link_parity", "link_snapshot", "link_snapshot_clear", "lost_resets": return 15000.0;
      "reset_core_chain": return 60000.0;
      "egress_gap", "reset_core_ingress": return 15000.0;
      "config_timing": return 10000.0;
      "reset_apb_access", "reset_core_init": return 25000.0;
      "reset_core_split": return 20000.0;
      "reset_mac_split": return 40000.0;
      "fast_reset_access": return 60000.0;
      default: return 40000.0;
    endcase
  endfunction

  string test_list [$];

  initial begin
    int first = 0;
    void'($value$plusargs("test=%s", test_name));
    for (int index = 0; index <= test_name.len(); index++)
      if (index == test_name.len() || test_name[index] == ",") begin
        test_list.push_back(test_name.substr(first, index - 1));
        first = index + 1;
      end
    watchdog_ns = 0.0;
    foreach (test_list[index])
      watchdog_ns += test_watchdog(test_list[index]);
    #1;
    foreach (test_list[index]) begin
      note($sformatf("test %s", test_list[index]));
      case (test_list[index])
        "workload": test_workload();
        "latency": test_latency();
        "trailer": test_trailer();
        "admission": test_admission();
        "apb": test_apb();
        "reset_core": test_reset_core();
        "reset_core_chain": test_reset_core_chain();
        "reset_mac": test_reset_mac();
        "reset_apb": test_reset_apb();
        "fill": test_fill();
        "overload": test_overload();
        "shaper": test_shaper();
        "link_parity": test_link_parity();
        "link_snapshot": test_link_parity(E_TAKE);
        "link_snapshot_clear": test_link_parity(E_CLEAR);
        "lost_resets": test_lost_resets();
        "egress_gap": test_egress_gap();
        "config_timing": test_config_timing();
        "reset_apb_access": test_reset_apb_access();
        "reset_core_ingress": test_reset_core_ingress();
        "reset_core_init": test_reset_core_init();
        "fast_reset_access": test_fast_reset_access();
`ifdef ES_SPLIT_EMULATION
        "reset_core_split": test_reset_core_split();
        "reset_mac_split": test_reset_mac_split();
`else
        "reset_core_split", "reset_mac_split": error($sformatf("test %s needs a build with ES_SPLIT_EMULATION defined", test_list[index]));
`endif
        default: error($sformatf("no test named %s", test_list[index]));
      endcase
    end
    finished = 1;
    note($sformatf("%0d packets in, %0d out, %0d trimmed, %0d dropped, %0d truncated, %0d lost (resets, link errors)",
                   packets_in, packets_out, packets_trimmed, packets_dropped, packets_truncated, packets_lost));
    note($sformatf("worst APB wait %0d pclk cycles", apb_worst_wait));
    if (error_count > 0)
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    else
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    #1;
    #(watchdog_ns);
    if (!finished) begin
      $display("ERROR at %0.3f ns: watchdog, test %s did not finish", $realtime, test_name);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

endmodule
