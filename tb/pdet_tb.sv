`timescale 1ns/1ps

module pdet_tb;

  localparam int HISTORY = 65536;
  localparam int STIM_MAX = 2097152;
  localparam int CONFIG_MAX = 1024;
  localparam int EXPECT_MAX = 4096;
  localparam int PAUSE_MAX = 64;
  localparam int WINDOW = 4032;
  localparam int RING = 4096;
  localparam int MAX_ERRORS = 8;
  localparam int BLE = 0;
  localparam int WIFI = 1;
  localparam int STF_SAMPLES = 1280;

  // False Wi-Fi events of simultaneous BLE packets, as the pdet specification states them (section
  // Simultaneous BLE packets): wifi_ltf in 0 of 2,048 two-packet and 9 of 2,048 three-packet trials,
  // wifi_det in none.
  localparam int MULTI_TRIALS_STATED = 2048;
  localparam int MULTI_FALSE_LTF_TWO = 0;
  localparam int MULTI_FALSE_LTF_THREE = 9;
  localparam int MULTI_FALSE_DET = 0;

  // pins
  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;
  logic rf_valid;
  logic [11:0] rf_i;
  logic [11:0] rf_q;
  logic ble_req;
  logic wifi_req;
  wire ble_gnt;
  wire wifi_gnt;
  logic ble_rp_start;
  logic [31:0] ble_rp_ptr;
  wire ble_rp_valid;
  logic ble_rp_ready;
  wire [47:0] ble_rp_data;
  wire ble_rp_err;
  logic wifi_rp_start;
  logic [31:0] wifi_rp_ptr;
  wire wifi_rp_valid;
  logic wifi_rp_ready;
  wire [47:0] wifi_rp_data;
  wire wifi_rp_err;
  wire ble_hit_valid;
  wire [2:0] ble_hit_lane;
  wire [31:0] ble_hit_time;
  wire [1:0] ant_sel;
  wire ant_err;
  wire wifi_det;
  wire [31:0] wifi_det_time;
  wire wifi_ltf;
  wire [15:0] wifi_cfo;
  wire wifi_cfo_valid;
  logic [11:0] axi_awaddr;
  logic axi_awvalid;
  wire axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  wire axi_wready;
  wire [1:0] axi_bresp;
  wire axi_bvalid;
  logic axi_bready;
  logic [11:0] axi_araddr;
  logic axi_arvalid;
  wire axi_arready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rvalid;
  logic axi_rready;
  wire irq;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  pdet dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .rf_valid(rf_valid),
    .rf_i(rf_i),
    .rf_q(rf_q),
    .ble_req(ble_req),
    .wifi_req(wifi_req),
    .ble_gnt(ble_gnt),
    .wifi_gnt(wifi_gnt),
    .ble_rp_start(ble_rp_start),
    .ble_rp_ptr(ble_rp_ptr),
    .ble_rp_valid(ble_rp_valid),
    .ble_rp_ready(ble_rp_ready),
    .ble_rp_data(ble_rp_data),
    .ble_rp_err(ble_rp_err),
    .wifi_rp_start(wifi_rp_start),
    .wifi_rp_ptr(wifi_rp_ptr),
    .wifi_rp_valid(wifi_rp_valid),
    .wifi_rp_ready(wifi_rp_ready),
    .wifi_rp_data(wifi_rp_data),
    .wifi_rp_err(wifi_rp_err),
    .ble_hit_valid(ble_hit_valid),
    .ble_hit_lane(ble_hit_lane),
    .ble_hit_time(ble_hit_time),
    .ant_sel(ant_sel),
    .ant_err(ant_err),
    .wifi_det(wifi_det),
    .wifi_det_time(wifi_det_time),
    .wifi_ltf(wifi_ltf),
    .wifi_cfo(wifi_cfo),
    .wifi_cfo_valid(wifi_cfo_valid),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns;

  initial begin
    clk = 0;
    aclk = 0;
    period_ns = 6.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      aclk = !aclk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // run state
  string test_name;
  string cases_dir;
  int errors;
  int max_errors;
  int cycle;
  int watchdog_cycles;
  int lanes;
  int unsigned random_state;
  int unsigned run_seed;

  // clk domain reset
  bit rst_cmd;
  bit rst_acted;
  bit rst_ever;
  int rst_low_edges;
  int rst_high_edges;
  bit judge_clk;
  bit judge_clk_reset;
  int e2_cycle;

  // aclk domain reset
  bit areset_cmd;
  bit areset_acted;
  int areset_low_edges;
  int areset_high_edges;
  bit judge_axi;
  bit judge_axi_reset;
  bit judge_ready_reset;
  int a2_cycle;

  // stimulus
  int stim_mode;
  int valid_percent;
  int gap_percent;
  int case_line;
  int case_lines;
  bit case_done;
  int unsigned now_index;
  int unsigned accepted_count;
  int last_accept_cycle;
  logic [23:0] sample_mem [HISTORY];
  int cycle_of_index [HISTORY];
  logic [31:0] stim_mem [STIM_MAX];
  logic [43:0] config_mem [CONFIG_MAX];
  logic [63:0] expect_mem [EXPECT_MAX];

  // writes made with the case stream paused
  logic [75:0] pause_mem [PAUSE_MAX];
  int case_lane_mask;
  int pause_count;
  int pause_next;
  int unsigned case_sample;
  bit stream_held;
  int stream_skip;
  logic [23:0] steady_sample;
  bit test_mode_cmd;

  // radios, index 0 BLE and 1 Wi-Fi
  bit request_wanted [2];
  int ready_percent [2];
  bit start_request [2];
  logic [31:0] start_pointer [2];
  logic [15:0] request_history [2];
  bit request_pin [2];
  bit grant_prev [2];
  int request_rise_cycle [2];
  int grant_rise_cycle [2];
  int grant_fall_cycle [2];
  int grant_rises [2];
  int grant_falls [2];
  logic [15:0] free_history;
  logic [1:0] ant_sel_prev;
  int grant_latency_max;

  // replay scoreboard
  bit replay_run [2];
  int unsigned replay_next [2];
  int replay_start_cycle [2];
  bit replay_old_run [2];
  int unsigned replay_old_next [2];
  int replay_start_error [2];
  bit replay_error_seen [2];
  int replay_quiet_from [2];
  int replay_beats [2];
  int replay_total_beats [2];
  int replay_errors [2];
  int replay_error_cycle [2];
  bit replay_prev_valid [2];
  bit replay_prev_ready [2];
  logic [47:0] replay_prev_data [2];
  int replay_ready_run [2];
  int replay_stall [2];
  int replay_last_beat_cycle [2];
  bit figure_arm [2];
  int figure_first [2];
  int figure_last [2];
  int figure_beats [2];

  // count presets, which the wrap bench deposits
  bit preset_request;
  longint unsigned preset_number;
  int presets_served;

  // arbiter error
  bit inject_pending;
  int inject_cycle;
  int err_cycle;
  int err_clear_cycle;
  bit ant_err_prev;
  int ant_err_rises;

  // events
  localparam int EVENTS_NONE = 0;
  localparam int EVENTS_CASE = 1;
  localparam int EVENTS_ANY = 2;
  int event_mode;
  int hit_expect [EXPECT_MAX];
  bit hit_optional [EXPECT_MAX];
  int hit_count;
  int hit_next;
  int det_expect [EXPECT_MAX];
  int det_count;
  int det_next;
  int ltf_expect [EXPECT_MAX];
  bit ltf_optional [EXPECT_MAX];
  int ltf_count;
  int ltf_next;
  logic [31:0] detect_history;
  logic [15:0] cfo_expect [32];
  bit cfo_known [32];
  int last_hit_cycle;
  logic [31:0] last_det_time;
  logic [31:0] last_hit_time;
  int hits_seen;
  int dets_seen;
  int ltfs_seen;
  int cfos_seen;
  int last_hit_lane;
  int last_cfo_cycle;
  int wifi_latency_max;
  int ble_latency_max;
  int lane_hits [8];
  int unsigned det_times [EXPECT_MAX];
  int unsigned ltf_times [EXPECT_MAX];
  int det_cycles [EXPECT_MAX];
  int ltf_cycles [EXPECT_MAX];
  int unsigned ltf_samples [EXPECT_MAX];

  // register shadow
  logic [31:0] shadow [1024];
  bit shadow_unknown [1024];
  int event_last [6];
  int event_first_after [6];
  int event_clear [6];
  bit event_near [6];
  int irq_enable_write_cycle;

  // AXI master
  int write_issued;
  int write_done;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0] write_strb;
  logic [11:0] write_addr2;
  logic [31:0] write_data2;
  int bready_delay;
  int write_state;
  int write_age;
  int write_wait;
  logic [1:0] write_resp;
  bit write_aborted;
  int write_accept_cycle;
  logic [1:0] write_expect_resp;
  bit write_expect_any;
  int write_handshake_cycle;
  int read_issued;
  int read_done;
  logic [11:0] read_addr;
  int rready_delay;
  int read_state;
  int read_age;
  int read_wait;
  logic [31:0] read_data;
  logic [1:0] read_resp;
  bit read_aborted;
  int read_accept_cycle;
  logic [31:0] read_expect_data;
  logic [31:0] read_expect_care;
  logic [1:0] read_expect_resp;
  bit read_expect_any;
  int read_handshake_cycle;
  int irq_checks;
  bit irq_prev;
  int irq_rises;
  int irq_falls;
  int read_accept_high_edges;
  int write_accept_high_edges;

  // Random numbers come from the bench's own generator, so that every simulator draws the same sequence.
  function automatic int unsigned rand32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned seed_state(int unsigned seed);
    return seed * 32'h9E37_79B9 + 1;
  endfunction

  function automatic int unsigned rand_below(int unsigned n);
    return rand32() % n;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors >= max_errors)
      finish_run();
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s, %0d errors", test_name, errors);
      $error("bench failed");
    end
    $finish;
  endfunction

  // Each test of a run gets its own limit, counted from its start.
  function automatic void set_watchdog(int n);
    watchdog_cycles = cycle + n;
  endfunction

  function automatic int distance(int unsigned later, int unsigned earlier);
    return int'(later - earlier);
  endfunction

  function automatic int window_limit();
    return accepted_count < WINDOW ? int'(accepted_count) : WINDOW;
  endfunction

  function automatic logic [47:0] pair_at(int unsigned index);
    return {sample_mem[(index + 1) % HISTORY], sample_mem[index % HISTORY]};
  endfunction

  // register map
  localparam int KIND_NONE = 0;
  localparam int KIND_RW = 1;
  localparam int KIND_RO = 2;
  localparam int KIND_EVENT = 3;
  localparam int KIND_INJECT = 4;

  function automatic int reg_kind(logic [11:0] addr);
    int lane;
    if (addr[1:0] != 0)
      return KIND_NONE;
    case (addr)
      12'h000: return KIND_RO;
      12'h004, 12'h008, 12'h00C, 12'h014, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030: return KIND_RW;
      12'h010: return KIND_EVENT;
      12'h018: return KIND_INJECT;
      default: ;
    endcase
    if (addr < 12'h100)
      return KIND_NONE;
    lane = (int'(addr) - 'h100) / 16;
    if (lane >= lanes || addr[3:0] == 4'hC)
      return KIND_NONE;
    return KIND_RW;
  endfunction

  function automatic logic [31:0] reg_mask(logic [11:0] addr);
    case (addr)
      12'h000: return 32'hFFFF_000F;
      12'h004: return (32'd1 << lanes) - 1;
      12'h008: return 32'h3;
      12'h00C: return 32'h1;
      12'h010: return 32'h3F;
      12'h014: return 32'h3F;
      12'h018: return 32'h103;
      12'h020: return 32'hFFFF;
      12'h024: return 32'h1FF_FFFF;
      12'h028: return 32'h1FF_FFFF;
      12'h02C: return 32'h07FF_07FF;
      12'h030: return 32'h1FF;
      default: ;
    endcase
    if (reg_kind(addr) == KIND_NONE)
      return 0;
    if (addr[3:0] == 4'h8)
      return 32'hFFF;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic logic [11:0] lane_reg(int lane, int offset);
    return 12'('h100 + 16 * lane + offset);
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  function automatic void shadow_reset();
    for (int i = 0; i < 1024; i++) begin
      shadow[i] = 0;
      shadow_unknown[i] = 0;
    end
    shadow[0] = 32'h5044_0000 | lanes;
  endfunction

  // clk domain state at the next edge
  function automatic bit clk_reset_sure();
    if (rst_n == 0)
      return rst_low_edges >= 3;
    return rst_acted && rst_high_edges <= 1;
  endfunction

  function automatic bit clk_running_sure();
    return rst_n == 1 && rst_acted && rst_high_edges >= 4;
  endfunction

  // EVENT prediction
  localparam int EVENT_MARGIN = 6;

  function automatic void event_pulse(int b);
    event_last[b] = cycle;
    if (cycle <= event_clear[b] + EVENT_MARGIN)
      event_near[b] = 1;
    else if (event_first_after[b] < 0)
      event_first_after[b] = cycle;
  endfunction

  function automatic void event_cleared(int b);
    event_clear[b] = cycle;
    event_first_after[b] = -1;
    event_near[b] = event_last[b] >= cycle - EVENT_MARGIN;
  endfunction

  function automatic void event_reset_all(bit uncertain);
    for (int b = 0; b < 6; b++) begin
      event_clear[b] = cycle;
      event_first_after[b] = -1;
      event_near[b] = uncertain;
      event_last[b] = -1000;
    end
  endfunction

  // 0 clear, 1 set, 2 either
  function automatic int event_predict(int b);
    if (cycle - event_clear[b] <= EVENT_MARGIN)
      return 2;
    if (event_first_after[b] >= 0 && event_first_after[b] < cycle - EVENT_MARGIN)
      return 1;
    if (event_near[b])
      return 2;
    if (event_last[b] > event_clear[b] && event_last[b] >= cycle - EVENT_MARGIN)
      return 2;
    return 0;
  endfunction

  function automatic void predict_read(logic [11:0] addr, output logic [31:0] data, output logic [31:0] care, output logic [1:0] resp, output bit any);
    int kind;
    int p;
    kind = reg_kind(addr);
    data = 0;
    care = 32'hFFFF_FFFF;
    resp = 2'b00;
    any = 0;
    if (kind == KIND_NONE) begin
      resp = 2'b10;
      return;
    end
    if (kind == KIND_EVENT) begin
      for (int b = 0; b < 6; b++) begin
        p = event_predict(b);
        if (p == 1)
          data[b] = 1;
        if (p == 2)
          care[b] = 0;
      end
      return;
    end
    data = shadow[addr[11:2]];
    if (shadow_unknown[addr[11:2]])
      care = 0;
  endfunction

  function automatic void apply_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, output logic [1:0] resp, output bit any);
    int kind;
    logic [31:0] bytes;
    logic [31:0] old;
    kind = reg_kind(addr);
    bytes = strobe_mask(strb);
    resp = 2'b00;
    any = 0;
    if (kind == KIND_NONE || kind == KIND_RO) begin
      resp = 2'b10;
      return;
    end
    if (kind == KIND_EVENT || kind == KIND_INJECT) begin
      if (clk_reset_sure()) begin
        resp = 2'b10;
        return;
      end
      if (!clk_running_sure()) begin
        any = 1;
        if (kind == KIND_EVENT) begin
          for (int b = 0; b < 6; b++)
            event_near[b] = 1;
        end else begin
          shadow_unknown[addr[11:2]] = 1;
        end
        return;
      end
    end
    if (kind == KIND_EVENT) begin
      for (int b = 0; b < 6; b++) begin
        if (data[b] && bytes[b])
          event_cleared(b);
      end
      if (data[0] && bytes[0])
        err_clear_cycle = cycle;
      return;
    end
    old = shadow[addr[11:2]];
    shadow[addr[11:2]] = ((old & ~bytes) | (data & bytes)) & reg_mask(addr);
    shadow_unknown[addr[11:2]] = 0;
    if (kind == KIND_INJECT && !old[8] && shadow[addr[11:2]][8]) begin
      inject_pending = 1;
      inject_cycle = cycle;
    end
    if (addr == 12'h014)
      irq_enable_write_cycle = cycle;
  endfunction

  // reset tracking
  task automatic tick_resets();
    if (rst_n === 1'b0) begin
      rst_low_edges++;
      if (rst_low_edges >= 4) begin
        rst_acted = 1;
        rst_ever = 1;
      end
    end else begin
      rst_high_edges++;
      if (rst_acted && rst_high_edges == 2)
        e2_cycle = cycle;
    end
    judge_clk = rst_acted && rst_n === 1'b1 && rst_high_edges >= 3;
    judge_clk_reset = rst_acted && (rst_n === 1'b0 || rst_high_edges <= 2);
    if (aclk) begin
      if (aresetn === 1'b0) begin
        areset_low_edges++;
        if (areset_low_edges >= 4)
          areset_acted = 1;
      end else begin
        areset_high_edges++;
        if (areset_acted && areset_high_edges == 2) begin
          event_reset_all(0);
          a2_cycle = cycle;
        end
      end
    end
    judge_axi = areset_acted && aresetn === 1'b1 && areset_high_edges >= 2;
    judge_axi_reset = areset_acted && (aresetn === 1'b0 || areset_high_edges <= 1);
    judge_ready_reset = areset_acted && (aresetn === 1'b0 || areset_high_edges <= 3);
  endtask

  task automatic check_reset_outputs();
    if (judge_clk_reset) begin
      if (ble_gnt !== 0 || wifi_gnt !== 0 || ant_sel !== 0 || ant_err !== 0)
        fail($sformatf("arbiter outputs not low in reset: gnt %b%b ant_sel %b ant_err %b", wifi_gnt, ble_gnt, ant_sel, ant_err));
      if (ble_rp_valid !== 0 || wifi_rp_valid !== 0 || ble_rp_err !== 0 || wifi_rp_err !== 0)
        fail("replay outputs not low in reset");
      if (ble_hit_valid !== 0 || wifi_det !== 0 || wifi_ltf !== 0 || wifi_cfo_valid !== 0)
        fail("event outputs not low in reset");
    end
    if (judge_axi_reset && aclk && irq !== 0)
      fail("irq not low in reset");
    // the first address sampled is the one at A3, and ready follows two cycles later
    if (judge_ready_reset && aclk) begin
      if (axi_awready !== 0 || axi_wready !== 0 || axi_arready !== 0 || axi_bvalid !== 0 || axi_rvalid !== 0)
        fail($sformatf("AXI outputs high before A4: aw %b w %b ar %b b %b r %b", axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    end
    if (judge_clk) begin
      if ($isunknown({ble_gnt, wifi_gnt, ant_sel, ant_err, ble_rp_valid, wifi_rp_valid, ble_rp_err, wifi_rp_err, ble_hit_valid, wifi_det, wifi_ltf, wifi_cfo_valid}))
        fail("unknown value on a clk domain output");
    end
    if (judge_axi && aclk) begin
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, irq}))
        fail("unknown value on an AXI output");
    end
  endtask

  // arbiter and antenna switch
  task automatic tick_arbiter();
    bit g [2];
    bit rose;
    bit fell;
    bit error_now;
    bit free_before;
    g[0] = ble_gnt === 1'b1;
    g[1] = wifi_gnt === 1'b1;
    if (!judge_clk) begin
      grant_prev[0] = g[0];
      grant_prev[1] = g[1];
      ant_sel_prev = ant_sel;
      ant_err_prev = ant_err === 1'b1;
      free_history = {free_history[14:0], !g[0] && !g[1]};
      return;
    end
    error_now = ant_err === 1'b1 && !ant_err_prev;
    if (ant_sel !== {g[1], g[0]})
      fail($sformatf("ant_sel %b does not match the grants %b%b", ant_sel, g[1], g[0]));
    if (g[0] && g[1])
      fail("both grants high");
    if ((ant_sel_prev == 2'b01 && ant_sel == 2'b10) || (ant_sel_prev == 2'b10 && ant_sel == 2'b01))
      fail("ant_sel moved straight from one radio to the other");
    for (int r = 0; r < 2; r++) begin
      rose = g[r] && !grant_prev[r];
      fell = !g[r] && grant_prev[r];
      if (rose) begin
        grant_rises[r]++;
        grant_rise_cycle[r] = cycle;
        if (!request_history[r][2])
          fail($sformatf("grant %0d rose without its request three cycles before", r));
        if (grant_prev[1 - r])
          fail($sformatf("grant %0d rose while the other grant was high", r));
        free_before = 1;
        for (int k = 0; k < 12; k++) begin
          if (cycle - 1 - k >= request_rise_cycle[r] - 2 && !free_history[k])
            free_before = 0;
        end
        if (free_before && cycle - request_rise_cycle[r] <= 12 && request_history[1 - r][6:2] == 0) begin
          if (cycle - request_rise_cycle[r] > grant_latency_max)
            grant_latency_max = cycle - request_rise_cycle[r];
        end
      end
      if (fell) begin
        grant_falls[r]++;
        grant_fall_cycle[r] = cycle;
        if (request_history[r][2] && !error_now)
          fail($sformatf("grant %0d dropped while its radio still requested", r));
      end
      if (g[r] && grant_prev[r] && !request_history[r][2])
        fail($sformatf("grant %0d held three cycles after its request fell", r));
      if (!g[r] && request_history[r][2] && free_history[4:0] == 5'b11111 && request_history[1 - r][7:2] == 0 && !g[1 - r]
          && cycle - err_cycle > 8 && !inject_pending)
        fail($sformatf("radio %0d requests a free switch and has no grant", r));
    end
    if (error_now) begin
      ant_err_rises++;
      event_pulse(0);
      if (!inject_pending)
        fail("ant_err rose without an injection");
      inject_pending = 0;
      err_cycle = cycle;
      if (g[0] || g[1])
        fail("a grant is high in the cycle of the arbiter error");
    end
    if (ant_err !== 1'b1 && ant_err_prev) begin
      if (err_clear_cycle < 0 || cycle - err_clear_cycle > 12)
        fail("ant_err fell without a clear");
    end
    if (inject_pending && cycle - inject_cycle > 16) begin
      fail("injection gave no arbiter error");
      inject_pending = 0;
    end
    if (ant_err === 1'b1 && err_clear_cycle > err_cycle && cycle - err_clear_cycle > 12) begin
      fail("ant_err not cleared by EVENT bit 0");
      err_clear_cycle = -1000000;
    end
    grant_prev[0] = g[0];
    grant_prev[1] = g[1];
    ant_sel_prev = ant_sel;
    ant_err_prev = ant_err === 1'b1;
    free_history = {free_history[14:0], !g[0] && !g[1]};
  endtask

  // hits and detections
  task automatic tick_events();
    int latency;
    int slot;
    logic [63:0] e;
    bit det_now;
    if (!judge_clk) begin
      detect_history = {detect_history[30:0], 1'b0};
      return;
    end
    det_now = wifi_det === 1'b1;
    if (ble_hit_valid === 1'b1) begin
      hits_seen++;
      event_pulse(1);
      if ($isunknown({ble_hit_lane, ble_hit_time}))
        fail("unknown hit lane or time");
      if (int'(ble_hit_lane) >= lanes)
        fail($sformatf("hit on lane %0d, at or above LANES", ble_hit_lane));
      else
        lane_hits[ble_hit_lane]++;
      latency = cycle - cycle_of_index[ble_hit_time % HISTORY];
      if (distance(now_index, ble_hit_time) <= 0 || distance(now_index, ble_hit_time) > 30000)
        fail($sformatf("hit time %0d is not a past sample (now %0d)", ble_hit_time, now_index));
      else if (latency > 200 || latency < 1)
        fail($sformatf("hit at time %0d reported %0d cycles after its sample", ble_hit_time, latency));
      else if (latency > ble_latency_max)
        ble_latency_max = latency;
      if (cycle - last_hit_cycle > 1 && last_hit_time == ble_hit_time && hits_seen > 1)
        fail("hits of one instant not on consecutive cycles");
      last_hit_cycle = cycle;
      last_hit_time = ble_hit_time;
      last_hit_lane = int'(ble_hit_lane);
      if (event_mode == EVENTS_NONE)
        fail($sformatf("hit on lane %0d time %0d while no lane runs", ble_hit_lane, ble_hit_time));
      if (event_mode == EVENTS_CASE) begin
        while (hit_next < hit_count && hit_optional[hit_next]
               && !(expect_mem[hit_expect[hit_next]][59:48] == 12'(ble_hit_lane) && expect_mem[hit_expect[hit_next]][47:16] == ble_hit_time))
          hit_next++;
        if (hit_next >= hit_count) begin
          fail($sformatf("extra hit lane %0d time %0d", ble_hit_lane, ble_hit_time));
        end else begin
          e = expect_mem[hit_expect[hit_next]];
          if (e[59:48] != 12'(ble_hit_lane) || e[47:16] != ble_hit_time)
            fail($sformatf("hit lane %0d time %0d, expected lane %0d time %0d", ble_hit_lane, ble_hit_time, e[59:48], e[47:16]));
          hit_next++;
        end
      end
    end
    if (det_now) begin
      det_times[dets_seen % EXPECT_MAX] = wifi_det_time;
      det_cycles[dets_seen % EXPECT_MAX] = cycle;
      dets_seen++;
      last_det_time = wifi_det_time;
      event_pulse(2);
      if ($isunknown(wifi_det_time))
        fail("unknown wifi_det_time");
      latency = cycle - cycle_of_index[wifi_det_time % HISTORY];
      if (distance(now_index, wifi_det_time) <= 0 || distance(now_index, wifi_det_time) > 30000)
        fail($sformatf("wifi_det time %0d is not a past sample (now %0d)", wifi_det_time, now_index));
      else if (latency > 14 || latency < 1)
        fail($sformatf("wifi_det at time %0d came %0d cycles after its sample", wifi_det_time, latency));
      else if (latency > wifi_latency_max)
        wifi_latency_max = latency;
      slot = (cycle + 20) % 32;
      cfo_known[slot] = 0;
      if (event_mode == EVENTS_NONE)
        fail($sformatf("wifi_det time %0d while the detector is off", wifi_det_time));
      if (event_mode == EVENTS_CASE) begin
        if (det_next >= det_count) begin
          fail($sformatf("extra wifi_det time %0d", wifi_det_time));
        end else begin
          e = expect_mem[det_expect[det_next]];
          if (e[47:16] != wifi_det_time)
            fail($sformatf("wifi_det time %0d, expected %0d", wifi_det_time, e[47:16]));
          cfo_expect[slot] = e[15:0];
          cfo_known[slot] = 1;
          det_next++;
        end
      end
    end
    if ((wifi_cfo_valid === 1'b1) != detect_history[19])
      fail($sformatf("wifi_cfo_valid %b, wifi_det 20 cycles before %b", wifi_cfo_valid, detect_history[19]));
    if (wifi_cfo_valid === 1'b1) begin
      cfos_seen++;
      last_cfo_cycle = cycle;
      slot = cycle % 32;
      if ($isunknown(wifi_cfo))
        fail("unknown wifi_cfo");
      else if (cfo_known[slot] && wifi_cfo !== cfo_expect[slot])
        fail($sformatf("wifi_cfo %0d, expected %0d", $signed(wifi_cfo), $signed(cfo_expect[slot])));
      cfo_known[slot] = 0;
    end
    detect_history = {detect_history[30:0], det_now};
    if (wifi_ltf === 1'b1) begin
      ltf_times[ltfs_seen % EXPECT_MAX] = now_index;
      ltf_cycles[ltfs_seen % EXPECT_MAX] = cycle;
      ltf_samples[ltfs_seen % EXPECT_MAX] = '1;
      ltfs_seen++;
      event_pulse(3);
      if (event_mode == EVENTS_NONE)
        fail("wifi_ltf while the detector is off");
      if (event_mode == EVENTS_CASE) begin
        while (ltf_next < ltf_count && ltf_optional[ltf_next] && !ltf_fits(expect_mem[ltf_expect[ltf_next]][47:16]))
          ltf_next++;
        if (ltf_next >= ltf_count) begin
          fail("extra wifi_ltf");
        end else begin
          e = expect_mem[ltf_expect[ltf_next]];
          if (distance(now_index, e[47:16]) <= 0)
            fail($sformatf("wifi_ltf before its sample %0d was accepted (now %0d)", e[47:16], now_index));
          else if (!ltf_fits(e[47:16]))
            fail($sformatf("wifi_ltf %0d cycles after the cycle of its sample %0d", cycle - cycle_of_index[e[47:16] % HISTORY], e[47:16]));
          else
            ltf_samples[(ltfs_seen - 1) % EXPECT_MAX] = e[47:16];
          ltf_next++;
        end
      end
    end
    if (event_mode == EVENTS_CASE) begin
      if (ltf_next < ltf_count && !ltf_optional[ltf_next]) begin
        e = expect_mem[ltf_expect[ltf_next]];
        if (distance(now_index, e[47:16]) > 0 && cycle - cycle_of_index[e[47:16] % HISTORY] > 14) begin
          fail($sformatf("wifi_ltf of sample %0d missing", e[47:16]));
          ltf_next++;
        end
      end
      if (det_next < det_count) begin
        e = expect_mem[det_expect[det_next]];
        if (distance(now_index, e[47:16]) > 0 && cycle - cycle_of_index[e[47:16] % HISTORY] > 14) begin
          fail($sformatf("wifi_det of sample %0d missing", e[47:16]));
          det_next++;
        end
      end
      if (hit_next < hit_count && !hit_optional[hit_next]) begin
        e = expect_mem[hit_expect[hit_next]];
        if (distance(now_index, e[47:16]) > 0 && cycle - cycle_of_index[e[47:16] % HISTORY] > 200 + lanes) begin
          fail($sformatf("hit lane %0d time %0d missing", e[59:48], e[47:16]));
          hit_next++;
        end
      end
    end
  endtask

  function automatic bit ltf_fits(int unsigned index);
    int latency;
    if (distance(now_index, index) <= 0)
      return 0;
    latency = cycle - cycle_of_index[index % HISTORY];
    return latency >= 1 && latency <= 14;
  endfunction

  // replay port
  function automatic int classify_start(int unsigned pointer);
    int d;
    int limit;
    d = distance(now_index, pointer);
    limit = window_limit();
    // With the stream paused the block's sample count equals the bench's, so the window edges are exact.
    if (cycle - last_accept_cycle > 16)
      return d < 0 || d > limit ? 2 : 0;
    if (d < -4 || d > limit + 4)
      return 2;
    if (d < 0 || d > limit - 4)
      return 1;
    return 0;
  endfunction

  task automatic tick_radio(int r, bit ready, bit start, logic [31:0] pointer);
    bit g;
    bit v;
    bit e;
    logic [47:0] d;
    bit exempt;
    int behind;
    g = r == BLE ? ble_gnt === 1'b1 : wifi_gnt === 1'b1;
    v = r == BLE ? ble_rp_valid === 1'b1 : wifi_rp_valid === 1'b1;
    e = r == BLE ? ble_rp_err === 1'b1 : wifi_rp_err === 1'b1;
    d = r == BLE ? ble_rp_data : wifi_rp_data;
    if (!judge_clk) begin
      replay_run[r] = 0;
      replay_old_run[r] = 0;
      replay_prev_valid[r] = 0;
      replay_stall[r] = 0;
      replay_ready_run[r] = 0;
      return;
    end
    behind = distance(now_index, replay_next[r]);
    if (v && !g)
      fail($sformatf("rp_valid %0d without the grant", r));
    if (!g) begin
      replay_run[r] = 0;
      replay_old_run[r] = 0;
    end

    // errors
    if (e) begin
      replay_errors[r]++;
      replay_error_cycle[r] = cycle;
      event_pulse(4 + r);
      if (!replay_run[r])
        fail($sformatf("rp_err %0d without a running replay", r));
      else if (!(replay_start_error[r] != 0 && !replay_error_seen[r] && cycle <= replay_start_cycle[r] + 10) && behind <= window_limit() - 8)
        fail($sformatf("rp_err %0d without cause, %0d samples behind", r, behind));
      replay_error_seen[r] = 1;
      replay_run[r] = 0;
      replay_old_run[r] = 0;
      replay_quiet_from[r] = cycle + 1;
    end
    if (replay_run[r] && replay_start_error[r] == 2 && cycle > replay_start_cycle[r] + 10) begin
      fail($sformatf("replay %0d from %0d not refused (now %0d)", r, replay_next[r], now_index));
      replay_run[r] = 0;
    end
    if (replay_run[r] && replay_start_error[r] == 1 && cycle > replay_start_cycle[r] + 10)
      replay_start_error[r] = 0;
    if (replay_run[r] && replay_start_error[r] == 0 && behind > window_limit() + 24) begin
      fail($sformatf("replay %0d overrun not reported, %0d samples behind", r, behind));
      replay_run[r] = 0;
    end

    // beats
    if (v && ready) begin
      if (replay_old_run[r] && cycle <= replay_start_cycle[r] + 1 && d === pair_at(replay_old_next[r])) begin
        replay_old_next[r] += 2;
      end else if (!replay_run[r]) begin
        fail($sformatf("beat on replay port %0d without a replay", r));
      end else if (replay_start_error[r] == 2) begin
        fail($sformatf("beat on replay port %0d after a pointer outside the window", r));
      end else begin
        replay_old_run[r] = 0;
        if (distance(now_index, replay_next[r] + 1) <= 0)
          fail($sformatf("beat of samples %0d and %0d before both were accepted (now %0d)", replay_next[r], replay_next[r] + 1, now_index));
        else if (d !== pair_at(replay_next[r]))
          fail($sformatf("replay %0d beat %0d: data %h, expected samples %0d,%0d = %h", r, replay_beats[r], d, replay_next[r], replay_next[r] + 1, pair_at(replay_next[r])));
        if (figure_arm[r]) begin
          if (behind > 16) begin
            if (figure_beats[r] == 0)
              figure_first[r] = cycle;
            figure_last[r] = cycle;
            figure_beats[r]++;
          end else begin
            figure_arm[r] = 0;
          end
        end
        replay_next[r] += 2;
        replay_beats[r]++;
        replay_total_beats[r]++;
        replay_last_beat_cycle[r] = cycle;
        replay_start_error[r] = 0;
      end
    end
    if (v && replay_quiet_from[r] >= 0 && cycle >= replay_quiet_from[r])
      fail($sformatf("rp_valid %0d after the replay ended on an error", r));
    else if (v && !replay_run[r] && !e && !(cycle - replay_start_cycle[r] >= 0 && cycle - replay_start_cycle[r] <= 2))
      fail($sformatf("rp_valid %0d without a replay", r));

    // waiting beat holds
    exempt = !g || e || replay_error_cycle[r] == cycle - 1 || (cycle - replay_start_cycle[r] >= 0 && cycle - replay_start_cycle[r] <= 3);
    if (replay_prev_valid[r] && !replay_prev_ready[r] && !exempt) begin
      if (!v)
        fail($sformatf("rp_valid %0d fell without ready", r));
      else if (d !== replay_prev_data[r])
        fail($sformatf("rp_data %0d changed while its beat waited", r));
    end

    // one beat a cycle
    behind = distance(now_index, replay_next[r]);
    if (replay_run[r] && replay_start_error[r] == 0 && ready && behind >= 14) begin
      if (!v && cycle > replay_start_cycle[r] + 8)
        replay_stall[r]++;
      else
        replay_stall[r] = 0;
      if (!v && replay_ready_run[r] >= 4 && replay_beats[r] >= 1 && cycle > replay_start_cycle[r] + 6 && replay_last_beat_cycle[r] == cycle - 1)
        fail($sformatf("replay %0d missed a cycle with ready high, %0d samples behind", r, behind));
      if (replay_stall[r] > 3) begin
        fail($sformatf("replay %0d stalled with ready high, %0d samples behind", r, behind));
        replay_stall[r] = 0;
      end
    end else begin
      replay_stall[r] = 0;
    end
    replay_ready_run[r] = ready ? replay_ready_run[r] + 1 : 0;
    replay_prev_valid[r] = v;
    replay_prev_ready[r] = ready;
    replay_prev_data[r] = d;

    // start
    if (start && g) begin
      replay_old_run[r] = replay_run[r];
      replay_old_next[r] = replay_next[r];
      replay_run[r] = 1;
      replay_next[r] = pointer;
      replay_start_cycle[r] = cycle;
      replay_start_error[r] = classify_start(pointer);
      replay_error_seen[r] = 0;
      replay_quiet_from[r] = -1;
      replay_beats[r] = 0;
      replay_stall[r] = 0;
    end
  endtask

  // sample stream
  task automatic tick_stimulus(bit accept);
    bit v;
    logic [11:0] i;
    logic [11:0] q;
    logic [31:0] word;
    v = 0;
    i = 12'(rand32());
    q = 12'(rand32());
    if (stim_mode == 1) begin
      v = rand_below(100) < valid_percent;
    end else if (stim_mode == 3) begin
      v = 1;
      i = steady_sample[23:12];
      q = steady_sample[11:0];
    end else if (stim_mode == 2 && accept) begin
      if (pause_next < pause_count && case_sample == pause_mem[pause_next][75:44]) begin
        stream_held = 1;
      end else if (stream_skip > 0) begin
        stream_skip--;
      end else if (case_line < case_lines) begin
        if (gap_percent == 0 || rand_below(100) >= gap_percent) begin
          word = stim_mem[case_line];
          case_line++;
          v = word[24];
          i = word[23:12];
          q = word[11:0];
          if (v)
            case_sample++;
        end
      end else begin
        case_done = 1;
      end
    end
    rf_valid = v;
    rf_i = i;
    rf_q = q;
    if (v && accept) begin
      // With test_mode high the ring is not written, so its word still holds the samples of one lap before.
      sample_mem[now_index % HISTORY] = test_mode === 1'b1 ? sample_mem[(now_index - RING) % HISTORY] : {i, q};
      cycle_of_index[now_index % HISTORY] = cycle;
      now_index++;
      last_accept_cycle = cycle;
      if (accepted_count < RING)
        accepted_count++;
    end
  endtask

  // AXI4-Lite master
  task automatic tick_axi();
    bit in_reset;
    bit handshake;
    logic [1:0] resp;
    bit any;
    logic [31:0] data;
    logic [31:0] care;
    if (!aclk)
      return;
    in_reset = !areset_acted;
    if (irq === 1'b1 && !irq_prev)
      irq_rises++;
    if (irq !== 1'b1 && irq_prev)
      irq_falls++;
    irq_prev = irq === 1'b1;

    // irq
    if (judge_axi && cycle - irq_enable_write_cycle > 2 * EVENT_MARGIN) begin
      bit known;
      bit want;
      known = !shadow_unknown[5];
      want = 0;
      for (int b = 0; b < 6; b++) begin
        if (shadow[5][b]) begin
          case (event_predict(b))
            1: want = 1;
            2: known = 0;
            default: ;
          endcase
        end
      end
      if (known) begin
        irq_checks++;
        if ((irq === 1'b1) != want)
          fail($sformatf("irq %b, expected %b from EVENT and IRQ_EN %h", irq, want, shadow[5]));
      end
    end

    // The read channel goes first, so that a read accepted with a write at one edge sees the old value.
    if (read_state == 0 && read_issued != read_done && !in_reset) begin
      axi_araddr = read_addr;
      axi_arvalid = 1;
      read_state = 1;
      read_age = 0;
    end
    if (read_state == 1) begin
      handshake = axi_arready === 1'b1;
      if (judge_axi && handshake) begin
        if (read_age < 2)
          fail($sformatf("arready rose %0d cycles after arvalid", read_age));
        predict_read(read_addr, read_expect_data, read_expect_care, read_expect_resp, read_expect_any);
        read_accept_cycle = cycle;
        read_state = 2;
        read_wait = 0;
        read_handshake_cycle = cycle;
        read_accept_high_edges = areset_high_edges;
      end else if (judge_axi) begin
        read_age++;
        if (read_age > 40) begin
          fail($sformatf("read of %h not accepted", read_addr));
          read_state = 3;
        end
      end
    end else if (read_state == 2) begin
      axi_arvalid = 0;
      if (judge_axi) begin
        if (axi_rvalid !== 1'b1)
          fail(read_wait == 0 ? "rvalid not high in the cycle after the read was accepted" : "rvalid fell before rready");
        if (axi_rvalid === 1'b1) begin
          if (read_wait >= rready_delay) begin
            axi_rready = 1;
            read_data = axi_rdata;
            read_resp = axi_rresp;
            read_aborted = 0;
            if ($isunknown({axi_rdata, axi_rresp}))
              fail("unknown read data or response");
            else if (!read_expect_any && axi_rresp !== read_expect_resp)
              fail($sformatf("read of %h: response %0d, expected %0d", read_addr, axi_rresp, read_expect_resp));
            else if ((axi_rdata & read_expect_care) !== (read_expect_data & read_expect_care))
              fail($sformatf("read of %h: data %h, expected %h (mask %h)", read_addr, axi_rdata, read_expect_data, read_expect_care));
            read_state = 3;
          end else begin
            axi_rready = 0;
          end
          read_wait++;
        end
      end
    end else if (read_state == 3) begin
      axi_rready = 0;
      axi_arvalid = 0;
      if (judge_axi && axi_rvalid === 1'b1)
        fail("rvalid still high after its handshake");
      read_done = read_issued;
      read_state = 0;
    end
    if (read_state != 0 && (!areset_acted || (aresetn !== 1'b1 && read_state != 1))) begin
      axi_arvalid = 0;
      axi_rready = 0;
      read_aborted = 1;
      read_done = read_issued;
      read_state = 0;
    end

    // write channel
    if (write_state == 0 && write_issued != write_done && !in_reset) begin
      axi_awaddr = write_addr;
      axi_wdata = write_data;
      axi_wstrb = write_strb;
      axi_awvalid = 1;
      axi_wvalid = 1;
      write_state = 1;
      write_age = 0;
    end
    if (judge_axi && axi_awready !== axi_wready)
      fail($sformatf("awready %b and wready %b differ", axi_awready, axi_wready));
    if (write_state == 1) begin
      handshake = axi_awready === 1'b1 && axi_wready === 1'b1;
      if (judge_axi && handshake) begin
        if (write_age < 2)
          fail($sformatf("awready rose %0d cycles after awvalid", write_age));
        if (axi_bvalid === 1'b1)
          fail("write accepted while a write response was pending");
        apply_write(write_addr, write_data, write_strb, resp, any);
        write_expect_resp = resp;
        write_expect_any = any;
        write_accept_cycle = cycle;
        write_handshake_cycle = cycle;
        write_accept_high_edges = areset_high_edges;
        write_state = 2;
        write_wait = 0;
      end else if (judge_axi) begin
        write_age++;
        if (write_age > 40) begin
          fail($sformatf("write of %h not accepted", write_addr));
          write_state = 3;
        end
      end
    end else if (write_state == 2) begin
      if (write_done + 1 < write_issued) begin
        axi_awaddr = write_addr2;
        axi_wdata = write_data2;
        axi_wstrb = 4'hF;
        if (judge_axi && axi_awready === 1'b1 && axi_awvalid && axi_bvalid === 1'b1) begin
          fail("write accepted while a write response was pending");
          write_state = 3;
        end
      end else begin
        axi_awvalid = 0;
        axi_wvalid = 0;
      end
      if (judge_axi && write_state == 2) begin
        if (axi_bvalid !== 1'b1)
          fail(write_wait == 0 ? "bvalid not high in the cycle after the write was accepted" : "bvalid fell before bready");
        if (axi_bvalid === 1'b1) begin
          if (write_wait >= bready_delay) begin
            axi_bready = 1;
            write_resp = axi_bresp;
            write_aborted = 0;
            if ($isunknown(axi_bresp))
              fail("unknown write response");
            else if (!write_expect_any && axi_bresp !== write_expect_resp)
              fail($sformatf("write of %h: response %0d, expected %0d", write_addr, axi_bresp, write_expect_resp));
            write_state = 3;
            if (write_done + 1 < write_issued) begin
              write_done++;
              write_addr = write_addr2;
              write_data = write_data2;
              write_strb = 4'hF;
              write_state = 4;
            end
          end else begin
            axi_bready = 0;
          end
          write_wait++;
        end
      end
    end else if (write_state == 3) begin
      axi_bready = 0;
      axi_awvalid = 0;
      axi_wvalid = 0;
      if (judge_axi && axi_bvalid === 1'b1)
        fail("bvalid still high after its handshake");
      write_done = write_issued;
      write_state = 0;
    end else if (write_state == 4) begin
      // second write of a pair
      axi_bready = 0;
      if (judge_axi && axi_bvalid === 1'b1)
        fail("bvalid still high after its handshake");
      write_state = 1;
      write_age = 2;
      handshake = axi_awready === 1'b1 && axi_wready === 1'b1;
      if (judge_axi && handshake) begin
        apply_write(write_addr, write_data, write_strb, resp, any);
        write_expect_resp = resp;
        write_expect_any = any;
        write_accept_cycle = cycle;
        write_handshake_cycle = cycle;
        write_state = 2;
        write_wait = 0;
      end
    end
    if (write_state != 0 && (!areset_acted || (aresetn !== 1'b1 && write_state != 1))) begin
      axi_awvalid = 0;
      axi_wvalid = 0;
      axi_bready = 0;
      write_aborted = 1;
      write_done = write_issued;
      write_state = 0;
    end
  endtask

  // reset pins
  task automatic tick_reset_pins();
    if (rst_cmd !== rst_n) begin
      rst_n = rst_cmd;
      if (!rst_cmd) begin
        rst_low_edges = 0;
        rst_high_edges = 0;
        rst_acted = 0;
        now_index = 0;
        accepted_count = 0;
        for (int r = 0; r < 2; r++) begin
          replay_run[r] = 0;
          replay_old_run[r] = 0;
          request_history[r] = 0;
        end
        inject_pending = 0;
      end
    end
    if (areset_cmd !== aresetn) begin
      aresetn = areset_cmd;
      if (!areset_cmd) begin
        areset_low_edges = 0;
        areset_high_edges = 0;
        areset_acted = 0;
        shadow_reset();
        event_reset_all(1);
        irq_enable_write_cycle = cycle;
      end
    end
  endtask

  task automatic tick();
    bit accept;
    bit ready [2];
    bit start [2];
    logic [31:0] pointer [2];
    bit request_effective;
    cycle++;
    tick_resets();
    check_reset_outputs();
    if (rst_ever && !judge_clk && !judge_clk_reset) begin
      event_near[0] |= ant_err === 1'b1;
      event_near[1] |= ble_hit_valid === 1'b1;
      event_near[2] |= wifi_det === 1'b1;
      event_near[3] |= wifi_ltf === 1'b1;
      event_near[4] |= ble_rp_err === 1'b1;
      event_near[5] |= wifi_rp_err === 1'b1;
    end
    tick_arbiter();
    tick_events();
    for (int r = 0; r < 2; r++) begin
      ready[r] = ready_percent[r] >= 100 ? 1'b1 : (ready_percent[r] <= 0 ? 1'b0 : rand_below(100) < ready_percent[r]);
      start[r] = start_request[r];
      pointer[r] = start_pointer[r];
      start_request[r] = 0;
      tick_radio(r, ready[r], start[r], pointer[r]);
    end
    tick_axi();
    tick_reset_pins();
    test_mode = test_mode_cmd;
    accept = rst_acted && rst_n === 1'b1 && rst_high_edges >= 2;
    tick_stimulus(accept);
    for (int r = 0; r < 2; r++) begin
      request_effective = request_wanted[r] && accept;
      if (request_effective && !request_pin[r])
        request_rise_cycle[r] = cycle;
      request_pin[r] = request_effective;
      request_history[r] = {request_history[r][14:0], request_effective};
    end
    ble_req = request_wanted[BLE];
    wifi_req = request_wanted[WIFI];
    ble_rp_ready = ready[BLE];
    wifi_rp_ready = ready[WIFI];
    ble_rp_start = start[BLE];
    wifi_rp_start = start[WIFI];
    ble_rp_ptr = start[BLE] ? pointer[BLE] : 32'(rand32());
    wifi_rp_ptr = start[WIFI] ? pointer[WIFI] : 32'(rand32());
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end
  endtask

  // The clock's first value at time 0 is not an edge.
  always @(negedge clk)
    if ($realtime > 0)
      tick();

  // Test steps act at the rising edge and change only bench variables, which the falling edge then drives.
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF, output logic [1:0] resp);
    @(posedge clk);
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_issued++;
    while (write_done != write_issued)
      @(posedge clk);
    resp = write_resp;
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(posedge clk);
    read_addr = addr;
    read_issued++;
    while (read_done != read_issued)
      @(posedge clk);
    data = read_data;
    resp = read_resp;
  endtask

  // overlapping writes
  task automatic axi_write_pair(logic [11:0] first_addr, logic [31:0] first_data, logic [11:0] second_addr, logic [31:0] second_data);
    @(posedge clk);
    write_addr = first_addr;
    write_data = first_data;
    write_strb = 4'hF;
    write_addr2 = second_addr;
    write_data2 = second_data;
    write_issued += 2;
    while (write_done != write_issued)
      @(posedge clk);
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
  endtask

  task automatic wait_running();
    while (!(judge_clk && judge_axi && rst_high_edges >= 4))
      @(posedge clk);
  endtask

  task automatic reset_both(int length = 16);
    @(posedge clk);
    rst_cmd = 0;
    areset_cmd = 0;
    wait_cycles(length);
    rst_cmd = 1;
    areset_cmd = 1;
    wait_running();
  endtask

  task automatic set_req(int r, bit level);
    @(posedge clk);
    request_wanted[r] = level;
  endtask

  task automatic wait_grant(int r, int limit = 40);
    int start;
    start = cycle;
    while (!(r == BLE ? ble_gnt === 1'b1 : wifi_gnt === 1'b1)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("no grant for radio %0d", r));
        return;
      end
    end
  endtask

  task automatic start_replay(int r, int unsigned pointer);
    @(posedge clk);
    start_pointer[r] = pointer;
    start_request[r] = 1;
    while (start_request[r])
      @(posedge clk);
  endtask

  // back-to-back starts
  task automatic start_replay_pair(int r, int unsigned first, int unsigned second);
    @(posedge clk);
    start_pointer[r] = first;
    start_request[r] = 1;
    @(posedge clk);
    start_pointer[r] = second;
    start_request[r] = 1;
    while (start_request[r])
      @(posedge clk);
  endtask

  task automatic wait_samples(int n);
    int unsigned target;
    target = now_index + n;
    while (distance(target, now_index) > 0)
      @(posedge clk);
  endtask

  task automatic wait_replay_caught_up(int r, int limit = 20000);
    int start;
    start = cycle;
    while (replay_run[r] && distance(now_index, replay_next[r]) > 32 && cycle - start < limit)
      @(posedge clk);
    if (replay_run[r] && distance(now_index, replay_next[r]) > 32)
      fail($sformatf("replay %0d did not catch up", r));
  endtask

  task automatic wait_rp_err(int r, int limit = 40);
    int start;
    start = cycle;
    while (!(replay_error_cycle[r] >= start) && cycle - start < limit)
      @(posedge clk);
    if (replay_error_cycle[r] < start)
      fail($sformatf("no rp_err on port %0d", r));
  endtask

  task automatic read_id();
    logic [31:0] id;
    logic [1:0] resp;
    lanes = 8;
    shadow_unknown[0] = 1;
    axi_read(12'h000, id, resp);
    if (resp != 0 || id[31:16] != 16'h5044 || id[3:0] < 2 || id[3:0] > 8)
      fail($sformatf("ID reads %h, response %0d", id, resp));
    else
      lanes = int'(id[3:0]);
    if (lanes != 5)
      fail($sformatf("ID gives %0d lanes, the default is 5", lanes));
    shadow[0] = 32'h5044_0000 | lanes;
    shadow_unknown[0] = 0;
  endtask

  // model cases
  task automatic load_case(string name, int lane_mask = 255, bit with_wifi = 1);
    logic [63:0] e;
    int n;
    for (int i = 0; i < STIM_MAX; i++)
      stim_mem[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < CONFIG_MAX; i++)
      config_mem[i] = 44'hFFF_FFFF_FFFF;
    for (int i = 0; i < EXPECT_MAX; i++)
      expect_mem[i] = 64'hFFFF_FFFF_FFFF_FFFF;
    for (int i = 0; i < PAUSE_MAX; i++)
      pause_mem[i] = '1;
    $readmemh({cases_dir, name, "/stim.hex"}, stim_mem);
    $readmemh({cases_dir, name, "/config.hex"}, config_mem);
    $readmemh({cases_dir, name, "/expect.hex"}, expect_mem);
    if (!case_file_exists(name, "pause.hex"))
      fail($sformatf("case %s has no pause.hex", name));
    else
      $readmemh({cases_dir, name, "/pause.hex"}, pause_mem);
    case_lines = 0;
    while (case_lines < STIM_MAX && stim_mem[case_lines][31:25] == 0)
      case_lines++;
    if (case_lines == 0)
      fail($sformatf("case %s has no stimulus", name));
    n = 0;
    while (n < CONFIG_MAX && config_mem[n][43:32] != 12'hFFF)
      n++;
    if (n >= CONFIG_MAX)
      fail($sformatf("case %s: configuration has no end mark", name));
    pause_count = 0;
    while (pause_count < PAUSE_MAX && pause_mem[pause_count][43:32] != 12'hFFF)
      pause_count++;
    if (pause_count >= PAUSE_MAX)
      fail($sformatf("case %s: paused writes have no end mark", name));
    pause_next = 0;
    case_sample = 0;
    stream_held = 0;
    stream_skip = 0;
    case_lane_mask = lane_mask;
    n = 0;
    hit_count = 0;
    det_count = 0;
    ltf_count = 0;
    while (n < EXPECT_MAX && expect_mem[n][63:60] != 4'hF) begin
      e = expect_mem[n];
      case (e[63:60])
        4'h1: begin
          if (lane_mask[e[52:48]]) begin
            hit_expect[hit_count] = n;
            hit_optional[hit_count] = 0;
            hit_count++;
          end
        end
        4'h2: begin
          if (with_wifi) begin
            det_expect[det_count] = n;
            det_count++;
          end
        end
        4'h3: begin
          if (with_wifi) begin
            ltf_expect[ltf_count] = n;
            ltf_optional[ltf_count] = 0;
            ltf_count++;
          end
        end
        default: fail($sformatf("case %s: expectation line %0d has kind %h", name, n, e[63:60]));
      endcase
      n++;
    end
    if (n >= EXPECT_MAX)
      fail($sformatf("case %s: expectations have no end mark", name));
    sort_hits();
    hit_next = 0;
    det_next = 0;
    ltf_next = 0;
    $display("case %s: %0d lines, %0d hits, %0d detections, %0d long training fields", name, case_lines, hit_count, det_count, ltf_count);
  endtask

  // hit order
  task automatic sort_hits();
    int t;
    logic [63:0] a;
    logic [63:0] b;
    for (int i = 1; i < hit_count; i++) begin
      for (int j = i; j > 0; j--) begin
        a = expect_mem[hit_expect[j - 1]];
        b = expect_mem[hit_expect[j]];
        if (a[47:16] > b[47:16] || (a[47:16] == b[47:16] && a[59:48] > b[59:48])) begin
          t = hit_expect[j - 1];
          hit_expect[j - 1] = hit_expect[j];
          hit_expect[j] = t;
        end
      end
    end
  endtask

  task automatic write_case_config();
    logic [1:0] resp;
    for (int n = 0; n < CONFIG_MAX && config_mem[n][43:32] != 12'hFFF; n++) begin
      axi_write(config_mem[n][43:32], config_mem[n][31:0], 4'hF, resp);
      if (resp != 0)
        fail($sformatf("configuration write of %h to %h refused", config_mem[n][31:0], config_mem[n][43:32]));
    end
  endtask

  // The configuration is written while rst_n still holds the clk domain, so the stream starts at E3 with everything enabled.
  task automatic begin_case(string name, int lane_mask = 255, bit with_wifi = 1, int gaps = 0);
    load_case(name, lane_mask, with_wifi);
    @(posedge clk);
    event_mode = EVENTS_ANY;
    stim_mode = 0;
    rst_cmd = 0;
    areset_cmd = 0;
    wait_cycles(16);
    areset_cmd = 1;
    while (!judge_axi)
      @(posedge clk);
    read_id();
    write_case_config();
    if (lane_mask != 255)
      write_reg(12'h004, shadow[1] & lane_mask);
    @(posedge clk);
    gap_percent = gaps;
    case_line = 0;
    case_done = 0;
    stim_mode = 2;
    event_mode = EVENTS_CASE;
    rst_cmd = 1;
  endtask

  // The stream stays paused until the writes have been answered, so the sample of the pause is the first that meets them.
  task automatic serve_pause();
    int unsigned index;
    logic [31:0] data;
    if (!stream_held)
      return;
    index = pause_mem[pause_next][75:44];
    while (pause_next < pause_count && pause_mem[pause_next][75:44] == index) begin
      data = pause_mem[pause_next][31:0];
      if (pause_mem[pause_next][43:32] == 12'h004)
        data &= case_lane_mask;
      expect_write(pause_mem[pause_next][43:32], data, 2'b00);
      pause_next++;
    end
    @(posedge clk);
    stream_held = 0;
  endtask

  task automatic end_case(string name);
    while (!case_done) begin
      @(posedge clk);
      serve_pause();
    end
    wait_cycles(260);
    while (hit_next < hit_count && hit_optional[hit_next])
      hit_next++;
    while (ltf_next < ltf_count && ltf_optional[ltf_next])
      ltf_next++;
    if (hit_next != hit_count || det_next != det_count || ltf_next != ltf_count)
      fail($sformatf("case %s: %0d of %0d hits, %0d of %0d detections, %0d of %0d long training fields seen", name, hit_next, hit_count, det_next, det_count, ltf_next, ltf_count));
    if (pause_next != pause_count)
      fail($sformatf("case %s: %0d of %0d paused writes made", name, pause_next, pause_count));
    check_events_read();
    $display("case %s done at cycle %0d: %0d hits, %0d detections, %0d long training fields", name, cycle, hits_seen, dets_seen, ltfs_seen);
    stim_mode = 0;
    event_mode = EVENTS_ANY;
  endtask

  task automatic run_case(string name, int gaps = 0);
    begin_case(name, 255, 1, gaps);
    end_case(name);
  endtask

  // EVENT readback
  task automatic check_events_read();
    logic [31:0] value;
    logic [1:0] resp;
    axi_read(12'h010, value, resp);
    axi_write(12'h010, 32'h3F, 4'hF, resp);
  endtask

  // common steps
  task automatic stream_random(int percent);
    @(posedge clk);
    valid_percent = percent;
    stim_mode = 1;
  endtask

  task automatic take_grant(int r);
    set_req(r, 1);
    wait_grant(r);
  endtask

  task automatic drop_grant(int r);
    set_req(r, 0);
    wait_cycles(5);
    if (r == BLE ? ble_gnt !== 1'b0 : wifi_gnt !== 1'b0)
      fail($sformatf("grant %0d still high after its request fell", r));
  endtask

  task automatic set_ready(int r, int percent);
    @(posedge clk);
    ready_percent[r] = percent;
  endtask

  task automatic expect_write(logic [11:0] addr, logic [31:0] data, logic [1:0] want);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp !== want)
      fail($sformatf("write of %h to %h answered %0d, expected %0d", data, addr, resp, want));
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] want, logic [31:0] care = 32'hFFFF_FFFF);
    logic [31:0] value;
    logic [1:0] resp;
    axi_read(addr, value, resp);
    if ((value & care) !== (want & care))
      fail($sformatf("register %h reads %h, expected %h", addr, value, want));
  endtask

  // aclk phase
  task automatic align_aclk(bit phase);
    @(posedge clk);
    while (aclk !== phase)
      @(posedge clk);
  endtask

  function automatic bit case_file_exists(string name, string file);
    int fd;
    fd = $fopen({cases_dir, name, "/", file}, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic bit case_exists(string name);
    return case_file_exists(name, "stim.hex");
  endfunction

  task automatic report_common();
    $display("FIGURE cycles %0d", cycle);
    $display("replay beats %0d and %0d, rp_err %0d and %0d, hits %0d, detections %0d, long training fields %0d, irq checks %0d",
             replay_total_beats[BLE], replay_total_beats[WIFI], replay_errors[BLE], replay_errors[WIFI], hits_seen, dets_seen, ltfs_seen, irq_checks);
  endtask

  // workload
  task automatic run_workload();
    int rate;
    int hits_done;
    int dets_done;
    int unsigned from;
    logic [31:0] events;
    int irq_served;
    set_watchdog(1500000);
    irq_served = 0;
    begin_case("workload");
    write_reg(12'h014, 32'h3F);
    wait_samples(2300);
    take_grant(BLE);
    set_ready(BLE, 100);
    @(posedge clk);
    figure_arm[BLE] = 1;
    figure_beats[BLE] = 0;
    start_replay(BLE, now_index - (now_index > 4008 ? 4000 : now_index - 8));
    wait_replay_caught_up(BLE);
    wait_cycles(300);
    hits_done = hits_seen;
    dets_done = dets_seen;
    while (!case_done) begin
      @(posedge clk);
      if (dets_seen != dets_done) begin
        dets_done = dets_seen;
        from = last_det_time - 320;
        set_req(WIFI, 1);
        wait_cycles(40);
        drop_grant(BLE);
        wait_grant(WIFI);
        set_ready(WIFI, 90);
        start_replay(WIFI, from);
        wait_cycles(1500);
        drop_grant(WIFI);
        take_grant(BLE);
        hits_done = hits_seen;
      end else if (hits_seen != hits_done) begin
        hits_done = hits_seen;
        set_ready(BLE, 80);
        start_replay(BLE, last_hit_time - 600);
      end else if (irq === 1'b1) begin
        read_reg(12'h010, events);
        write_reg(12'h010, events);
        irq_served++;
      end
    end
    if (irq_served == 0)
      fail("no interrupt was served");
    end_case("workload");
    drop_grant(BLE);
    if (figure_beats[BLE] < 1024)
      fail($sformatf("the full-rate replay gave only %0d beats before catching up", figure_beats[BLE]));
    rate = figure_beats[BLE] > 0 ? figure_beats[BLE] * 2000 / (figure_last[BLE] - figure_first[BLE] + 1) : 0;
    if (grant_latency_max == 0)
      fail("no grant latency was measured");
    if (dets_seen == 0)
      fail("no Wi-Fi detection to measure");
    $display("FIGURE replay_samples_per_kcycle %0d", rate);
    $display("FIGURE grant_latency_cycles %0d", grant_latency_max);
    $display("FIGURE wifi_detect_latency_cycles %0d", wifi_latency_max);
    $display("full-rate replay: %0d beats in %0d cycles; largest hit latency %0d cycles; %0d interrupts served", figure_beats[BLE], figure_last[BLE] - figure_first[BLE] + 1, ble_latency_max, irq_served);
  endtask

  task automatic run_ble();
    set_watchdog(1000000);
    run_case("ble_adjacent");
    run_case("ble_tone");
    if (case_exists("ble_basic"))
      run_case("ble_basic");
  endtask

  task automatic run_enable();
    set_watchdog(200000);
    run_case("lane_enable");
  endtask

  task automatic run_levels();
    set_watchdog(200000);
    run_case("wifi_levels");
  endtask

  task automatic run_wifi();
    set_watchdog(1000000);
    run_case("wifi_channels");
    run_case("wifi_legacy");
    run_case("wifi_tail");
    run_case("two_tones");
    $display("largest detection latency %0d cycles", wifi_latency_max);
  endtask

  task automatic replay_pass();
    int unsigned p;
    int unsigned before_reset;
    int unsigned first_index;
    int unsigned word;
    int beats;
    set_watchdog(300000);
    reset_both();
    read_id();
    event_mode = EVENTS_NONE;
    stream_random(100);

    // window after reset
    wait_samples(300);
    take_grant(BLE);
    start_replay(BLE, now_index - 400);
    wait_rp_err(BLE);
    start_replay(BLE, 0);
    wait_replay_caught_up(BLE);

    // pointers at and ahead of now
    start_replay(BLE, now_index);
    beats = replay_total_beats[BLE];
    wait_cycles(100);
    if (replay_total_beats[BLE] - beats < 40)
      fail($sformatf("a replay from now gave %0d beats in 100 cycles", replay_total_beats[BLE] - beats));
    start_replay(BLE, now_index + 64);
    wait_rp_err(BLE);
    start_replay(BLE, now_index + 9);
    wait_rp_err(BLE);

    // random stalls
    wait_samples(4300);
    stream_random(85);
    for (int k = 0; k < 12; k++) begin
      set_ready(BLE, 30 + rand_below(70));
      p = now_index - 64 - rand_below(3000);
      p[0] = k[0];
      start_replay(BLE, p);
      wait_cycles(200 + rand_below(400));
    end

    // window edges
    stream_random(100);
    set_ready(BLE, 100);
    start_replay(BLE, now_index - 4000);
    wait_replay_caught_up(BLE);
    start_replay(BLE, now_index - 4021);
    wait_replay_caught_up(BLE);
    start_replay(BLE, now_index - 4060);
    wait_rp_err(BLE);
    start_replay(BLE, now_index - 9000);
    wait_rp_err(BLE);

    // overrun
    set_ready(BLE, 0);
    start_replay(BLE, now_index - 3801);
    wait_rp_err(BLE, 400);
    wait_cycles(10);
    set_ready(BLE, 100);
    wait_cycles(20);

    // restarts
    for (int k = 0; k < 16; k++) begin
      set_ready(BLE, k[0] ? 50 : 0);
      start_replay(BLE, now_index - 2000 - rand_below(1000));
      wait_cycles(1 + k % 8);
      set_ready(BLE, 100);
      p = now_index - 500 - rand_below(1000);
      p[0] = k[1];
      start_replay(BLE, p);
      wait_cycles(30);
    end

    // grant lost
    set_ready(BLE, 70);
    start_replay(BLE, now_index - 3000);
    wait_cycles(50);
    set_req(BLE, 0);
    wait_cycles(10);
    take_grant(BLE);
    wait_cycles(30);
    start_replay(BLE, now_index - 101);
    wait_cycles(60);

    // starts without grant
    start_replay(WIFI, now_index - 100);
    start_replay(WIFI, now_index + 50);
    wait_cycles(20);
    drop_grant(BLE);
    start_replay(BLE, now_index - 100);
    start_replay(BLE, now_index - 9000);
    wait_cycles(20);

    // Wi-Fi port
    take_grant(WIFI);
    for (int k = 0; k < 6; k++) begin
      set_ready(WIFI, 40 + 12 * k);
      p = now_index - 200 - rand_below(2000);
      p[0] = k[0];
      start_replay(WIFI, p);
      wait_cycles(400);
    end
    start_replay(WIFI, now_index + 100);
    wait_rp_err(WIFI);
    drop_grant(WIFI);

    // restarts against writes
    take_grant(BLE);
    set_ready(BLE, 100);
    for (int pass = 0; pass < 2; pass++) begin
      stream_random(pass == 0 ? 100 : 80);
      start_replay(BLE, now_index - 3500);
      for (int j = 0; j < 128; j++) begin
        wait_cycles(3 + j % 7);
        start_replay(BLE, now_index - 3000 - j % 16 - 32 * (j / 16));
      end
      start_replay(BLE, now_index - 40);
      for (int j = 0; j < 64; j++) begin
        wait_cycles(2 + j % 5);
        start_replay(BLE, now_index - 2 - j % 16);
      end
      wait_cycles(20);
      start_replay(BLE, now_index - 4000);
      wait_replay_caught_up(BLE);
    end

    // ring model directed cases
    stim_mode = 0;
    wait_cycles(30);
    for (int k = 4; k < 8; k++) begin
      start_replay(BLE, now_index - k);
      wait_cycles(30);
      // Only words whose second sample has arrived are in the ring.
      if (replay_beats[BLE] != (2 * (now_index / 2) - (now_index - k)) / 2 || ble_rp_valid !== 1'b0)
        fail($sformatf("replay from %0d samples back with the stream stopped gave %0d beats", k, replay_beats[BLE]));
    end
    start_replay(BLE, now_index - 4033);
    wait_rp_err(BLE);
    start_replay(BLE, now_index - 4032);
    wait_cycles(20);
    start_replay(BLE, now_index + 1);
    wait_rp_err(BLE);
    start_replay(BLE, now_index);
    wait_cycles(20);
    stream_random(100);
    wait_replay_caught_up(BLE);
    for (int k = 0; k < 32; k++) begin
      wait_cycles(k % 5);
      start_replay(BLE, now_index - 14 - k % 16);
      wait_cycles(40);
    end
    set_req(WIFI, 1);
    set_ready(BLE, 0);
    start_replay(BLE, now_index - 1000);
    wait_cycles(30);
    set_req(BLE, 0);
    wait_grant(WIFI);
    set_ready(WIFI, 100);
    wait_cycles(30);
    start_replay(WIFI, now_index - 200);
    wait_replay_caught_up(WIFI);
    set_req(BLE, 1);
    set_req(WIFI, 0);
    wait_grant(BLE);
    set_ready(BLE, 100);

    // Two starts in consecutive cycles whose first reads fall in the bank of the word being written could
    // lose that word. A later replay over the whole sweep reads every word back.
    for (int pass = 0; pass < 2; pass++) begin
      stream_random(pass == 0 ? 100 : 90);
      wait_cycles(10);
      first_index = now_index;
      for (int v = 0; v < 48; v++) begin
        set_ready(BLE, v[0] ? 100 : 0);
        if (v % 4 >= 2) begin
          start_replay(BLE, now_index + 100);
          wait_rp_err(BLE);
        end
        wait_cycles(v % 3);
        @(posedge clk);
        word = (now_index >> 1) + (v / 4) % 6 - 2;
        p = 2 * word - 1984;
        start_replay_pair(BLE, p, p + 16 + (v / 24));
        wait_cycles(12);
        set_ready(BLE, 100);
        wait_cycles(8);
      end
      start_replay(BLE, first_index - 16);
      wait_replay_caught_up(BLE);
    end

    // pointers before reset
    before_reset = now_index;
    @(posedge clk);
    rst_cmd = 0;
    wait_cycles(6);
    rst_cmd = 1;
    wait_running();
    wait_samples(500);
    take_grant(BLE);
    start_replay(BLE, before_reset - 100);
    wait_rp_err(BLE);
    start_replay(BLE, now_index - 600);
    wait_rp_err(BLE);
    start_replay(BLE, now_index - 450);
    wait_replay_caught_up(BLE);
    drop_grant(BLE);
  endtask

  // The second pass draws from the seed that a run of its own with +seed=2 had.
  task automatic run_replay();
    replay_pass();
    random_state = seed_state(run_seed + 2);
    replay_pass();
  endtask

  task automatic run_arbiter();
    int winner;
    int gap;
    int falls;
    int rises;
    int regrant;
    int held;
    int r;
    int err_rises;
    logic [31:0] value;
    logic [1:0] resp;
    set_watchdog(100000);
    reset_both();
    read_id();
    event_mode = EVENTS_NONE;
    stream_random(100);

    // latency from idle
    for (int k = 0; k < 6; k++) begin
      r = k % 2;
      take_grant(r);
      if (grant_rise_cycle[r] - request_rise_cycle[r] != 3)
        fail($sformatf("grant %0d came %0d cycles after its request", r, grant_rise_cycle[r] - request_rise_cycle[r]));
      wait_cycles(10 + k);
      drop_grant(r);
      wait_cycles(2 + k);
    end

    // simultaneous requests
    for (int priority_bit = 0; priority_bit < 2; priority_bit++) begin
      write_reg(12'h00C, priority_bit);
      wait_cycles(4);
      @(posedge clk);
      request_wanted[BLE] = 1;
      request_wanted[WIFI] = 1;
      winner = priority_bit != 0 ? WIFI : BLE;
      wait_grant(winner);
      if (grant_rise_cycle[winner] - request_rise_cycle[winner] != 3)
        fail("priority grant not three cycles after the requests");
      wait_cycles(60);
      if (grant_rises[1 - winner] > 0 && grant_rise_cycle[1 - winner] > request_rise_cycle[winner])
        fail("the waiting radio was granted while the other held the switch");
      set_req(winner, 0);
      wait_grant(1 - winner);
      gap = grant_rise_cycle[1 - winner] - grant_fall_cycle[winner];
      $display("priority %0d: radio %0d won, the other was granted %0d cycles after the switch was freed", priority_bit, winner, gap);
      if (gap < 1 || gap > 4)
        fail($sformatf("handover took %0d cycles", gap));
      wait_cycles(20);
      drop_grant(1 - winner);
    end
    write_reg(12'h00C, 0);

    // grant held, handover
    take_grant(BLE);
    falls = grant_falls[BLE];
    set_req(WIFI, 1);
    wait_cycles(300);
    if (grant_falls[BLE] != falls || ble_gnt !== 1'b1 || wifi_gnt !== 1'b0)
      fail("grant not held while requested");
    set_req(BLE, 0);
    wait_grant(WIFI);
    gap = grant_rise_cycle[WIFI] - grant_fall_cycle[BLE];
    if (gap < 1 || gap > 4)
      fail($sformatf("handover took %0d cycles", gap));
    set_req(BLE, 1);
    wait_cycles(20);
    set_req(WIFI, 0);
    wait_grant(BLE);
    gap = grant_rise_cycle[BLE] - grant_fall_cycle[WIFI];
    if (gap < 1 || gap > 4)
      fail($sformatf("handover took %0d cycles", gap));
    drop_grant(BLE);

    // state bit injection
    write_reg(12'h014, 32'h1);
    for (int b = 0; b < 4; b++) begin
      for (held = 0; held < 3; held++) begin
        r = held - 1;
        if (held > 0)
          take_grant(r);
        wait_cycles(3 + b);
        if (held > 0) begin
          falls = grant_falls[r];
          rises = grant_rises[r];
        end
        err_rises = ant_err_rises;
        expect_write(12'h018, 32'h100 | b, 2'b00);
        wait_cycles(24);
        if (ant_err_rises != err_rises + 1 || ant_err !== 1'b1)
          fail($sformatf("injection of bit %0d gave %0d errors", b, ant_err_rises - err_rises));
        if (held > 0) begin
          regrant = grant_rise_cycle[r] - err_cycle;
          if (grant_falls[r] != falls + 1 || grant_rises[r] != rises + 1)
            fail($sformatf("injection of bit %0d with grant %0d held: %0d drops and %0d regrants", b, r, grant_falls[r] - falls, grant_rises[r] - rises));
          else if (grant_fall_cycle[r] != err_cycle)
            fail("the grant did not drop in the cycle ant_err rose");
          else if (regrant != 3)
            fail($sformatf("regrant %0d cycles after the drop", regrant));
        end
        expect_read(12'h010, 32'h1, 32'h1);
        if (irq !== 1'b1)
          fail("irq low with the arbiter error enabled");
        expect_write(12'h018, b, 2'b00);
        wait_cycles(20);
        expect_write(12'h010, 32'h1, 2'b00);
        wait_cycles(16);
        if (ant_err !== 1'b0)
          fail("ant_err not cleared");
        expect_read(12'h010, 32'h0, 32'h1);
        if (irq !== 1'b0)
          fail("irq high after the error was cleared");
        if (held > 0)
          drop_grant(r);
      end
    end

    // arm held set
    err_rises = ant_err_rises;
    expect_write(12'h018, 32'h100, 2'b00);
    wait_cycles(24);
    expect_write(12'h010, 32'h1, 2'b00);
    wait_cycles(16);
    expect_write(12'h018, 32'h101, 2'b00);
    wait_cycles(40);
    if (ant_err_rises != err_rises + 1)
      fail($sformatf("%0d errors from one arming", ant_err_rises - err_rises));
    expect_write(12'h018, 32'h0, 2'b00);

    // writes during rst_n
    expect_write(12'h018, 32'h102, 2'b00);
    wait_cycles(24);
    expect_write(12'h018, 32'h2, 2'b00);
    @(posedge clk);
    rst_cmd = 0;
    wait_cycles(8);
    err_rises = ant_err_rises;
    expect_write(12'h018, 32'h101, 2'b10);
    expect_write(12'h010, 32'h3F, 2'b10);
    expect_read(12'h010, 32'h1, 32'h1);
    expect_read(12'h018, 32'h2);
    @(posedge clk);
    rst_cmd = 1;
    wait_running();
    wait_cycles(40);
    if (ant_err !== 1'b0 || ant_err_rises != err_rises)
      fail("write during rst_n had an effect");
    expect_read(12'h010, 32'h1, 32'h1);
    take_grant(WIFI);
    expect_write(12'h018, 32'h103, 2'b00);
    wait_cycles(24);
    if (ant_err_rises != err_rises + 1)
      fail("injection after the reset gave no error");
    expect_write(12'h018, 32'h3, 2'b00);
    expect_write(12'h010, 32'h1, 2'b00);
    wait_cycles(16);
    drop_grant(WIFI);
  endtask

  function automatic logic [11:0] listed_reg(int n);
    logic [11:0] fixed [12] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030};
    if (n < 12)
      return fixed[n];
    return lane_reg((n - 12) / 3, 4 * ((n - 12) % 3));
  endfunction

  function automatic int listed_regs();
    return 12 + 3 * lanes;
  endfunction

  task automatic read_all_regs();
    logic [31:0] value;
    logic [1:0] resp;
    for (int n = 0; n < listed_regs(); n++)
      axi_read(listed_reg(n), value, resp);
  endtask

  task automatic run_axi();
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] old;
    logic [1:0] resp;
    logic [11:0] unmapped [12];
    int met;
    int outcome [25];
    int fell;
    int rose;
    int first_kept;
    int last_cleared;
    int first_dip;
    set_watchdog(100000);
    reset_both();
    read_id();
    event_mode = EVENTS_ANY;
    stream_random(100);

    // reset values and patterns
    read_all_regs();
    for (int n = 0; n < listed_regs(); n++) begin
      addr = listed_reg(n);
      if (reg_kind(addr) != KIND_RW)
        continue;
      expect_write(addr, 32'hFFFF_FFFF, 2'b00);
      axi_read(addr, value, resp);
      expect_write(addr, 32'hA5C3_5A3C ^ n, 2'b00);
      axi_read(addr, value, resp);
      expect_write(addr, 32'h0, 2'b00);
      axi_read(addr, value, resp);
    end

    // byte strobes
    for (int k = 0; k < 16; k++) begin
      axi_write(12'h104, 32'h0000_0000, 4'hF, resp);
      axi_write(12'h104, 32'h8899_AABB ^ k, 4'(k), resp);
      expect_read(12'h104, (32'h8899_AABB ^ k) & strobe_mask(4'(k)));
      axi_write(12'h02C, 32'hFFFF_FFFF, 4'(k), resp);
      axi_read(12'h02C, value, resp);
    end

    // refused addresses
    expect_write(12'h000, 32'h0, 2'b10);
    expect_read(12'h000, 32'h5044_0000 | lanes);
    unmapped[0] = 12'h01C;
    unmapped[1] = 12'h034;
    unmapped[2] = 12'h040;
    unmapped[3] = 12'h0FC;
    unmapped[4] = 12'h10C;
    unmapped[5] = lane_reg(lanes, 0);
    unmapped[6] = lane_reg(lanes, 4);
    unmapped[7] = lane_reg(lanes, 8);
    unmapped[8] = 12'h1F0;
    unmapped[9] = 12'h800;
    unmapped[10] = 12'hFFC;
    unmapped[11] = 12'h17C;
    for (int n = 0; n < 12; n++) begin
      expect_write(unmapped[n], 32'hFFFF_FFFF, 2'b10);
      axi_read(unmapped[n], value, resp);
      if (resp !== 2'b10 || value !== 0)
        fail($sformatf("read of unmapped %h gives %h, response %0d", unmapped[n], value, resp));
    end
    read_all_regs();

    // write and read at one edge
    met = 0;
    for (int k = 0; k < 24; k++) begin
      addr = k % 3 == 0 ? 12'h004 : (k % 3 == 1 ? 12'h024 : 12'h108);
      old = shadow[addr[11:2]];
      align_aclk(k[0]);
      write_addr = addr;
      write_data = 32'h0123_4567 * (k + 1);
      write_strb = 4'hF;
      read_addr = addr;
      write_issued++;
      if (k % 4 < 2)
        read_issued++;
      else begin
        wait_cycles(k % 4 == 2 ? 1 : 2);
        read_issued++;
      end
      while (write_done != write_issued || read_done != read_issued)
        @(posedge clk);
      if (write_accept_cycle == read_accept_cycle) begin
        met++;
        if (read_data !== old)
          fail($sformatf("read meeting a write of %h returned %h, expected the old %h", addr, read_data, old));
      end
    end
    $display("write and read met at one edge %0d times of 24", met);
    if (met == 0)
      fail("no write and read were accepted at the same edge");

    // response delays
    bready_delay = 5;
    axi_write_pair(12'h004, 32'h15, 12'h004, 32'h2A);
    axi_write_pair(12'h024, 32'h1234, 12'h030, 32'h55);
    bready_delay = 0;
    expect_read(12'h024, 32'h1234);
    rready_delay = 6;
    expect_read(12'h004, 32'h2A & reg_mask(12'h004));
    rready_delay = 0;

    // events and irq
    // The lanes that the steps above left enabled, with zero settings, can hit on the random stream and
    // set EVENT bit 1, so they are switched off first.
    write_reg(12'h004, 32'h0);
    take_grant(BLE);
    write_reg(12'h014, 32'h30);
    start_replay(BLE, now_index + 100);
    wait_rp_err(BLE);
    wait_cycles(12);
    if (irq !== 1'b1)
      fail("irq low with the BLE replay error enabled");
    expect_read(12'h010, 32'h10);
    write_reg(12'h014, 32'h0);
    wait_cycles(8);
    if (irq !== 1'b0)
      fail("irq high with no event enabled");
    write_reg(12'h014, 32'h10);
    wait_cycles(8);
    if (irq !== 1'b1)
      fail("irq low after its event was enabled again");
    expect_write(12'h010, 32'h20, 2'b00);
    expect_read(12'h010, 32'h10);
    expect_write(12'h010, 32'h10, 2'b00);
    wait_cycles(8);
    if (irq !== 1'b0)
      fail("irq high after its event was cleared");
    drop_grant(BLE);
    take_grant(WIFI);
    write_reg(12'h014, 32'h20);
    start_replay(WIFI, now_index - 9000);
    wait_rp_err(WIFI);
    wait_cycles(12);
    if (irq !== 1'b1)
      fail("irq low with the Wi-Fi replay error enabled");
    expect_read(12'h010, 32'h20);
    expect_write(12'h010, 32'h20, 2'b00);
    drop_grant(WIFI);
    write_reg(12'h014, 32'h1);
    expect_write(12'h018, 32'h101, 2'b00);
    wait_cycles(24);
    if (irq !== 1'b1)
      fail("irq low with the arbiter error enabled");
    expect_write(12'h018, 32'h001, 2'b00);
    expect_write(12'h010, 32'h1, 2'b00);
    wait_cycles(16);
    if (irq !== 1'b0 || ant_err !== 1'b0)
      fail("arbiter error not cleared");

    // The clear is swept across a new event of its bit. At the offset where both meet, the bit stays
    // set and irq never falls, between offsets where the clear wins and where irq dips.
    take_grant(BLE);
    write_reg(12'h014, 32'h10);
    for (int s = -12; s <= 12; s++) begin
      start_replay(BLE, now_index + 100);
      wait_rp_err(BLE);
      wait_cycles(12);
      fell = irq_falls;
      rose = irq_rises;
      align_aclk(1);
      fork
        begin
          if (s < 0)
            wait_cycles(-s);
          axi_write(12'h010, 32'h10, 4'hF, resp);
        end
        begin
          if (s > 0)
            wait_cycles(s);
          start_replay(BLE, now_index + 100);
        end
      join
      wait_cycles(30);
      axi_read(12'h010, value, resp);
      fell = irq_falls - fell;
      rose = irq_rises - rose;
      if (value[4] && fell == 0)
        outcome[s + 12] = 1;
      else if (value[4] && fell == 1 && rose == 1)
        outcome[s + 12] = 2;
      else if (!value[4] && fell == 1 && rose == 0)
        outcome[s + 12] = 0;
      else
        outcome[s + 12] = 3;
      if (outcome[s + 12] == 3)
        fail($sformatf("clear meeting an event: EVENT %h, irq fell %0d and rose %0d times", value, fell, rose));
      expect_write(12'h010, 32'h10, 2'b00);
      wait_cycles(10);
    end
    first_kept = -1;
    last_cleared = -1;
    first_dip = 99;
    for (int s = 0; s < 25; s++) begin
      if (outcome[s] == 0)
        last_cleared = s;
      if (outcome[s] == 1 && first_kept < 0)
        first_kept = s;
      if (outcome[s] == 2 && first_dip == 99)
        first_dip = s;
    end
    $write("clear against event, offsets -12 to 12:");
    for (int s = 0; s < 25; s++)
      $write(" %0d", outcome[s]);
    $display("");
    if (first_kept < 0 || last_cleared > first_kept || first_dip < first_kept || last_cleared < 0 || first_dip == 99)
      fail("no offset at which the clear met the event and the bit stayed set");
    write_reg(12'h014, 32'h0);
    drop_grant(BLE);
    read_all_regs();
  endtask

  // busy configuration on noise
  task automatic write_busy_config();
    for (int k = 0; k < lanes; k++) begin
      write_reg(lane_reg(k, 0), 32'h0100_0000 * (k + 1) + 32'h0003_4567);
      write_reg(lane_reg(k, 4), 32'h8E89_BED6 ^ (32'(k) << 8));
      write_reg(lane_reg(k, 8), 32'd40);
    end
    write_reg(12'h020, 32'h0000_C0C0);
    write_reg(12'h024, 32'h100);
    write_reg(12'h028, 32'h400);
    write_reg(12'h02C, 32'h0100_0080);
    write_reg(12'h030, 32'h60);
    write_reg(12'h00C, 32'h1);
    write_reg(12'h004, (32'd1 << lanes) - 1);
    write_reg(12'h008, 32'h1);
  endtask

  task automatic pulse_rst(int length);
    @(posedge clk);
    rst_cmd = 0;
    wait_cycles(length);
    rst_cmd = 1;
  endtask

  task automatic pulse_areset(int length);
    @(posedge clk);
    areset_cmd = 0;
    wait_cycles(length);
    areset_cmd = 1;
  endtask

  // checks after a clk reset
  task automatic check_after_clk_reset();
    int r;
    r = request_wanted[WIFI] && (shadow[3][0] || !request_wanted[BLE]) ? WIFI : BLE;
    while (!(judge_clk && rst_high_edges >= 8))
      @(posedge clk);
    wait_grant(r);
    if (grant_rise_cycle[r] != e2_cycle + 3)
      fail($sformatf("after reset the held request %0d was granted %0d cycles after E2, expected 3", r, grant_rise_cycle[r] - e2_cycle));
    if (ant_err !== 1'b0)
      fail("ant_err after reset");
    set_ready(r, 100);
    start_replay(r, 0);
    wait_cycles(12);
    if (replay_beats[r] == 0 || replay_next[r] < 2)
      fail("replay from index 0 after reset delivered nothing");
    if (r == WIFI) begin
      set_req(WIFI, 0);
      wait_grant(BLE);
    end
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [1:0] resp;
    int edge_seen;
    int earliest_edge;
    int latest_edge;
    int errs;
    int beats;
    set_watchdog(150000);
    reset_both();
    read_id();
    write_busy_config();
    event_mode = EVENTS_ANY;
    stream_random(100);
    wait_samples(1200);
    take_grant(BLE);
    set_ready(BLE, 70);
    start_replay(BLE, now_index - 1000);

    // rst_n in mid-traffic
    for (int k = 0; k < 8; k++) begin
      align_aclk(k[0]);
      fork
        pulse_rst(k < 4 ? 4 : 4 + 3 * k);
        begin
          wait_cycles(k % 3);
          expect_write(12'h100, 32'h1234_0000 + k, 2'b00);
          expect_read(12'h100, 32'h1234_0000 + k);
          expect_write(12'h004, (32'd1 << lanes) - 1, 2'b00);
        end
      join
      check_after_clk_reset();
      set_req(WIFI, k[1]);
      set_ready(BLE, 70);
      start_replay(BLE, now_index - 10);
      wait_cycles(40 + 7 * k);
    end
    expect_read(12'h010, 32'h0, 32'h1);

    // rst_n against AXI cycles
    for (int k = 0; k < 12; k++) begin
      align_aclk(k[0]);
      fork
        begin
          if (k < 6)
            expect_write(12'h104, 32'h5A5A_0000 + k, 2'b00);
          else
            expect_read(12'h104, 32'h5A5A_0005);
        end
        begin
          wait_cycles(k % 6);
          pulse_rst(4);
        end
      join
      check_after_clk_reset();
    end

    // aresetn against AXI cycles
    wait_samples(2100);
    set_ready(BLE, 60);
    start_replay(BLE, now_index - 2000);
    earliest_edge = 99;
    latest_edge = 0;
    errs = replay_errors[BLE];
    beats = replay_total_beats[BLE];
    for (int k = 0; k < 12; k++) begin
      align_aclk(k[0]);
      fork
        begin
          if (k < 6)
            axi_write(12'h004, 32'h3F, 4'hF, resp);
          else
            axi_read(12'h00C, value, resp);
        end
        begin
          wait_cycles(k % 6);
          @(posedge clk);
          areset_cmd = 0;
          wait_cycles(6 + 4 * (k / 6) * k);
          if (k < 6) begin
            read_addr = 12'h004;
            read_issued++;
          end else begin
            write_addr = 12'h004;
            write_data = 32'h3F;
            write_strb = 4'hF;
            write_issued++;
          end
          wait_cycles(2);
          areset_cmd = 1;
        end
      join
      while (read_done != read_issued || write_done != write_issued)
        @(posedge clk);
      edge_seen = k < 6 ? read_accept_high_edges + 1 : write_accept_high_edges + 1;
      if (edge_seen > latest_edge)
        latest_edge = edge_seen;
      if (edge_seen < earliest_edge)
        earliest_edge = edge_seen;
      read_all_regs();
      write_busy_config();
    end
    $display("addresses held through aresetn were accepted at A%0d to A%0d", earliest_edge, latest_edge);
    if (latest_edge > 6 || earliest_edge < 5)
      fail($sformatf("an address held through aresetn was accepted at A%0d, expected A5 or A6", latest_edge > 6 ? latest_edge : earliest_edge));
    if (replay_errors[BLE] != errs || !replay_run[BLE] || replay_total_beats[BLE] - beats < 1000)
      fail("the replay did not go on through the aresetn pulses");

    // priority under aresetn
    drop_grant(BLE);
    write_reg(12'h00C, 32'h1);
    @(posedge clk);
    areset_cmd = 0;
    wait_cycles(12);
    @(posedge clk);
    request_wanted[BLE] = 1;
    request_wanted[WIFI] = 1;
    wait_grant(BLE);
    areset_cmd = 1;
    while (!judge_axi)
      @(posedge clk);
    set_req(BLE, 0);
    wait_grant(WIFI);
    set_req(WIFI, 0);
    wait_cycles(8);
    write_busy_config();

    // both resets together
    set_req(BLE, 1);
    for (int k = 0; k < 12; k++) begin
      align_aclk(k[0]);
      fork
        begin
          if (k < 6)
            axi_write(12'h008, 32'h1, 4'hF, resp);
          else
            axi_read(12'h008, value, resp);
        end
        begin
          wait_cycles(k % 6);
          @(posedge clk);
          rst_cmd = 0;
          areset_cmd = 0;
          wait_cycles(4);
          rst_cmd = 1;
          wait_cycles(4);
          areset_cmd = 1;
        end
      join
      check_after_clk_reset();
      while (!judge_axi)
        @(posedge clk);
      read_all_regs();
    end

    // nothing accepted in reset
    @(posedge clk);
    rst_cmd = 0;
    areset_cmd = 0;
    wait_cycles(12);
    fork
      axi_read(12'h000, value, resp);
      begin
        set_req(WIFI, 1);
        start_replay(BLE, 0);
        start_replay(WIFI, 0);
        wait_cycles(30);
        rst_cmd = 1;
        areset_cmd = 1;
      end
    join
    if (read_handshake_cycle <= a2_cycle - 4)
      fail("a read was accepted in reset");
    set_req(WIFI, 0);
    check_after_clk_reset();
    drop_grant(BLE);

    // preamble after rst_n
    if (!case_exists("wifi_legacy")) begin
      fail("case wifi_legacy is missing");
    end else begin
      load_case("wifi_legacy");
      write_case_config();
      wait_samples(3000);
      @(posedge clk);
      rst_cmd = 0;
      wait_cycles(6);
      gap_percent = 0;
      case_line = 0;
      case_done = 0;
      stim_mode = 2;
      event_mode = EVENTS_CASE;
      rst_cmd = 1;
      end_case("wifi_legacy");
    end
  endtask

  // lane and detector switching
  task automatic run_lanes();
    int lane_a;
    int lane_b;
    int before_b;
    int n;
    int unsigned stop_index;
    logic [63:0] e;
    set_watchdog(1000000);
    load_case("workload");
    lane_a = hit_count > 0 ? int'(expect_mem[hit_expect[0]][59:48]) : 0;
    lane_b = -1;
    before_b = 0;
    for (int i = 1; i < hit_count; i++) begin
      e = expect_mem[hit_expect[i]];
      if (lane_b < 0 && int'(e[59:48]) != lane_a && e[47:16] - expect_mem[hit_expect[i - 1]][47:16] >= 400) begin
        lane_b = int'(e[59:48]);
        before_b = expect_mem[hit_expect[i - 1]][47:16];
      end
    end
    if (lane_b < 0)
      fail("the workload case has no hit to switch a lane off before");
    begin_case("workload", 255 & ~(1 << lane_a), 1, 15);
    $display("lane %0d masked, lane %0d switched off and reprogrammed after sample %0d", lane_a, lane_b, before_b + 250);

    // detector off
    while (dets_seen == 0 && !case_done)
      @(posedge clk);
    wait_cycles(30);
    write_reg(12'h008, 32'h0);
    stop_index = now_index;
    n = det_next;
    for (int i = det_next; i < det_count; i++) begin
      if (distance(expect_mem[det_expect[i]][47:16], stop_index) < 0) begin
        det_expect[n] = det_expect[i];
        n++;
      end
    end
    det_count = n;
    n = ltf_next;
    for (int i = ltf_next; i < ltf_count; i++) begin
      if (distance(expect_mem[ltf_expect[i]][47:16], stop_index) < 0) begin
        ltf_expect[n] = ltf_expect[i];
        ltf_optional[n] = distance(expect_mem[ltf_expect[i]][47:16], stop_index) >= -40;
        n++;
      end
    end
    ltf_count = n;

    // lane off and reprogrammed
    while (distance(now_index, before_b + 250) < 0 && !case_done)
      @(posedge clk);
    write_reg(12'h004, shadow[1] & ~(32'd1 << lane_b));
    stop_index = now_index;
    write_reg(lane_reg(lane_b, 0), 32'h1357_9BDF);
    write_reg(lane_reg(lane_b, 4), 32'h2468_ACE0);
    write_reg(lane_reg(lane_b, 8), 32'h800);
    n = hit_next;
    for (int i = hit_next; i < hit_count; i++) begin
      e = expect_mem[hit_expect[i]];
      if (int'(e[59:48]) != lane_b || distance(e[47:16], stop_index) <= 0) begin
        hit_expect[n] = hit_expect[i];
        hit_optional[n] = int'(e[59:48]) == lane_b;
        n++;
      end
    end
    hit_count = n;
    end_case("workload");
    if (lane_hits[lane_a] != 0)
      fail($sformatf("masked lane %0d reported %0d hits", lane_a, lane_hits[lane_a]));
    if (lane_hits[lane_b] != 0)
      fail($sformatf("lane %0d reported %0d hits after it was switched off", lane_b, lane_hits[lane_b]));

    // one instant, sparse stream
    run_case("ble_basic", 25);
  endtask

  // test mode
  task automatic stop_stream_even();
    @(posedge clk);
    while (now_index[0])
      @(posedge clk);
    stim_mode = 0;
  endtask

  // A word reaches its bank some cycles after its second sample, so test_mode changes only with the stream
  // stopped on a whole word and the last write done. rst_n and aresetn stay high, which the bypassed
  // synchronizers pass through unchanged.
  task automatic set_test_mode(bit level);
    stop_stream_even();
    wait_cycles(32);
    test_mode_cmd = level;
    wait_cycles(4);
  endtask

  task automatic feed_steady(int n);
    @(posedge clk);
    stim_mode = 3;
    wait_samples(n);
    stim_mode = 0;
  endtask

  task automatic restart_detector();
    write_reg(12'h008, 32'h0);
    wait_cycles(4);
    write_reg(12'h008, 32'h1);
    wait_cycles(4);
  endtask

  task automatic expect_steady_detection(int unsigned first, int dets_before, bit wanted, string what);
    int unsigned want_time;
    int seen;
    want_time = first + 2 * 128 + 64 - 2;
    seen = dets_seen - dets_before;
    if (wanted && (seen != 1 || last_det_time !== want_time))
      fail($sformatf("%s: %0d detections, last at %0d, expected one at %0d", what, seen, last_det_time, want_time));
    if (!wanted && seen != 0)
      fail($sformatf("%s: %0d detections, last at %0d, expected none", what, seen, last_det_time));
  endtask

  task automatic run_testmode();
    int unsigned held_first;
    int unsigned held_last;
    int unsigned first;
    int dets_before;
    int beats;
    set_watchdog(60000);
    reset_both();
    read_id();

    // ring held in test mode
    event_mode = EVENTS_NONE;
    stream_random(100);
    wait_samples(4500);
    set_test_mode(1);
    held_first = now_index;
    stream_random(90);
    wait_samples(600);
    set_test_mode(0);
    held_last = now_index - 1;
    stream_random(100);
    wait_samples(300);
    take_grant(BLE);
    set_ready(BLE, 100);
    beats = replay_total_beats[BLE];
    start_replay(BLE, held_first - 200);
    wait_replay_caught_up(BLE);
    if (replay_total_beats[BLE] - beats < (held_last - held_first + 400) / 2)
      fail($sformatf("replay over the held samples %0d to %0d gave %0d beats", held_first, held_last, replay_total_beats[BLE] - beats));
    drop_grant(BLE);
    stop_stream_even();
    wait_cycles(32);

    // Wi-Fi lines held in test mode
    // A steady tone gives P_128 = R_128 once the window is full, above the threshold of 0.75. The products of
    // the first 128 samples after enable are zero, and when 64 of them are held back by test_mode their
    // entries keep the tone's products from the run before. P_128 then settles at half of R_128.
    event_mode = EVENTS_ANY;
    steady_sample = {12'd1000, 12'd1000};
    write_reg(12'h020, 32'h0000_00C0);
    write_reg(12'h024, 32'h1);
    write_reg(12'h02C, 32'h0000_0040);
    write_reg(12'h030, 32'h1FF);
    write_reg(12'h008, 32'h1);
    wait_cycles(4);
    dets_before = dets_seen;
    first = now_index;
    feed_steady(1400);
    wait_cycles(32);
    expect_steady_detection(first, dets_before, 1, "steady tone");

    restart_detector();
    dets_before = dets_seen;
    first = now_index;
    feed_steady(32);
    set_test_mode(1);
    feed_steady(64);
    set_test_mode(0);
    feed_steady(1000);
    wait_cycles(32);
    expect_steady_detection(first, dets_before, 0, "steady tone with 64 samples in test mode");

    restart_detector();
    dets_before = dets_seen;
    first = now_index;
    feed_steady(400);
    wait_cycles(32);
    expect_steady_detection(first, dets_before, 1, "steady tone after restart");
    write_reg(12'h008, 32'h0);
  endtask

  // Wi-Fi channel 7
  // Each preamble that the case's summary lists must raise wifi_det inside its short training field,
  // whatever expect.hex holds.
  task automatic run_center();
    int fd;
    string line;
    int unsigned start;
    int unsigned starts [16];
    int preambles;
    int dets_before;
    int found;
    set_watchdog(200000);
    preambles = 0;
    fd = $fopen({cases_dir, "wifi_center/summary.txt"}, "r");
    if (fd == 0) begin
      fail("case wifi_center has no summary.txt");
    end else begin
      while ($fgets(line, fd) > 0) begin
        if ($sscanf(line, "largest tone correlation in the preamble from %d", start) == 1 && preambles < 16) begin
          starts[preambles] = start;
          preambles++;
        end
      end
      $fclose(fd);
    end
    if (preambles == 0)
      fail("the summary of wifi_center lists no preamble");
    dets_before = dets_seen;
    run_case("wifi_center");
    for (int k = 0; k < preambles; k++) begin
      found = 0;
      for (int n = dets_before; n < dets_seen; n++) begin
        if (det_times[n % EXPECT_MAX] - starts[k] < STF_SAMPLES)
          found++;
      end
      if (found != 1)
        fail($sformatf("preamble from %0d raised wifi_det %0d times in its short training field", starts[k], found));
    end
    if (dets_seen - dets_before != preambles)
      fail($sformatf("%0d preambles on channel 7 raised %0d wifi_det", preambles, dets_seen - dets_before));
    $display("%0d preambles on channel 7, %0d wifi_det", preambles, dets_seen - dets_before);
  endtask

  // simultaneous BLE packets
  task automatic run_multi();
    int fd;
    string line;
    int two;
    int three;
    int false_ltf;
    int false_det;
    int dets_before;
    int ltfs_before;
    set_watchdog(1000000);
    two = 0;
    three = 0;
    fd = $fopen({cases_dir, "ble_multi/summary.txt"}, "r");
    if (fd == 0) begin
      fail("case ble_multi has no summary.txt");
    end else begin
      while ($fgets(line, fd) > 0) begin
        if ($sscanf(line, "%d trials of 2 packets, %d trials of 3 packets", two, three) == 2)
          break;
      end
      $fclose(fd);
    end
    if (two <= 0 || three <= 0)
      fail("the summary of ble_multi gives no trial counts");
    dets_before = dets_seen;
    ltfs_before = ltfs_seen;
    run_case("ble_multi");
    false_ltf = ltfs_seen - ltfs_before;
    false_det = dets_seen - dets_before;
    $display("FIGURE false_ltf %0d", false_ltf);
    $display("FIGURE false_det %0d", false_det);
    $display("%0d two-packet and %0d three-packet trials: %0d false wifi_ltf, %0d false wifi_det", two, three, false_ltf, false_det);
    if (false_ltf * MULTI_TRIALS_STATED > two * MULTI_FALSE_LTF_TWO + three * MULTI_FALSE_LTF_THREE)
      fail($sformatf("%0d false wifi_ltf in %0d trials, above %0d and %0d of %0d", false_ltf, two + three,
                     MULTI_FALSE_LTF_TWO, MULTI_FALSE_LTF_THREE, MULTI_TRIALS_STATED));
    if (false_det * MULTI_TRIALS_STATED > (two + three) * MULTI_FALSE_DET)
      fail($sformatf("%0d false wifi_det in %0d trials", false_det, two + three));
  endtask

  // simultaneous BLE packets that raised a false wifi_ltf in release 1.1
  // The case ble_false_ltf, which the model makes only when named, plays the trials of three and four packets
  // that raised wifi_ltf without any wifi_det in the model of release 1.1, and further random trials. With the
  // long-field window of the specification it expects no Wi-Fi event. Every event is checked against
  // expect.hex, and the error limit is raised for the case so that every wifi_ltf pulse is counted.
  task automatic run_false_ltf();
    int fd;
    string line;
    int trials;
    int false_ltf;
    int dets_before;
    int ltfs_before;
    set_watchdog(1500000);
    trials = 0;
    fd = $fopen({cases_dir, "ble_false_ltf/summary.txt"}, "r");
    if (fd == 0) begin
      fail($sformatf("case ble_false_ltf has no summary.txt in %s", cases_dir));
    end else begin
      while ($fgets(line, fd) > 0) begin
        if ($sscanf(line, "%d trials, one every", trials) == 1)
          break;
      end
      $fclose(fd);
    end
    if (trials <= 0)
      fail("the summary of ble_false_ltf gives no trial count");
    dets_before = dets_seen;
    ltfs_before = ltfs_seen;
    max_errors = errors + MAX_ERRORS + 4 * trials;
    run_case("ble_false_ltf");
    false_ltf = ltfs_seen - ltfs_before;
    for (int n = ltfs_before; n < ltfs_seen; n++)
      $display("wifi_ltf before sample %0d", ltf_times[n % EXPECT_MAX]);
    $display("FIGURE false_ltf %0d", false_ltf);
    $display("%0d trials of three or four BLE packets: %0d wifi_ltf, %0d wifi_det", trials, false_ltf, dets_seen - dets_before);
    if (det_count != 0 || ltf_count != 0)
      fail($sformatf("case ble_false_ltf expects %0d wifi_det and %0d wifi_ltf, none are wanted", det_count, ltf_count));
    if (false_ltf > 0)
      fail($sformatf("%0d false wifi_ltf in %0d trials", false_ltf, trials));
    max_errors = MAX_ERRORS;
  endtask

  // WIFI_CTRL bit 1, the long field alone
  // The cases ltf_alone_* are made only when named. Every event is checked against expect.hex, and the error
  // limit is raised for the test so that every missing or extra pulse is counted.
  function automatic logic [31:0] case_config(logic [11:0] addr);
    for (int n = 0; n < CONFIG_MAX && config_mem[n][43:32] != 12'hFFF; n++) begin
      if (config_mem[n][43:32] == addr)
        return config_mem[n][31:0];
    end
    fail($sformatf("the case writes no %h", addr));
    return 0;
  endfunction

  task automatic alone_registers();
    logic [1:0] resp;
    reset_both();
    read_id();
    expect_read(12'h008, 32'h0);

    // each bit on its own
    expect_write(12'h008, 32'h2, 2'b00);
    expect_read(12'h008, 32'h2);
    expect_write(12'h008, 32'h3, 2'b00);
    expect_read(12'h008, 32'h3);
    expect_write(12'h008, 32'h1, 2'b00);
    expect_read(12'h008, 32'h1);
    expect_write(12'h008, 32'hFFFF_FFFE, 2'b00);
    expect_read(12'h008, 32'h2);
    expect_write(12'h008, 32'hFFFF_FFFF, 2'b00);
    expect_read(12'h008, 32'h3);

    // byte strobes
    axi_write(12'h008, 32'h0, 4'b1110, resp);
    expect_read(12'h008, 32'h3);
    axi_write(12'h008, 32'h0, 4'b0000, resp);
    expect_read(12'h008, 32'h3);
    axi_write(12'h008, 32'h1, 4'b0001, resp);
    expect_read(12'h008, 32'h1);
    axi_write(12'h008, 32'hFFFF_FFFE, 4'b1110, resp);
    expect_read(12'h008, 32'h1);
    axi_write(12'h008, 32'h0, 4'b0001, resp);
    expect_read(12'h008, 32'h0);
    axi_write(12'h008, 32'hFFFF_FFFF, 4'b1110, resp);
    expect_read(12'h008, 32'h0);
    axi_write(12'h008, 32'h2, 4'b0001, resp);
    expect_read(12'h008, 32'h2);

    // one reset at a time
    expect_write(12'h008, 32'h3, 2'b00);
    pulse_rst(8);
    wait_running();
    expect_read(12'h008, 32'h3);
    pulse_areset(8);
    wait_running();
    expect_read(12'h008, 32'h0);
    expect_write(12'h008, 32'h2, 2'b00);
    pulse_areset(8);
    wait_running();
    expect_read(12'h008, 32'h0);
    read_all_regs();
  endtask

  // The probe's WIFI_CTRL write is held at the pins through aresetn, so it is the first write that the block
  // accepts. The other registers follow while rst_n holds the clk domain, and the stream starts at E3.
  task automatic alone_first_write();
    logic [31:0] control;
    int edge_seen;
    load_case("ltf_alone_probe");
    control = case_config(12'h008);
    if (control !== 32'h3)
      fail($sformatf("case ltf_alone_probe writes %h to WIFI_CTRL, 3 is wanted", control));
    @(posedge clk);
    event_mode = EVENTS_ANY;
    stim_mode = 0;
    rst_cmd = 0;
    areset_cmd = 0;
    wait_cycles(16);
    write_addr = 12'h008;
    write_data = control;
    write_strb = 4'hF;
    write_issued++;
    wait_cycles(2);
    areset_cmd = 1;
    while (write_done != write_issued)
      @(posedge clk);
    edge_seen = write_accept_high_edges + 1;
    if (edge_seen < 5 || edge_seen > 6)
      fail($sformatf("the WIFI_CTRL write held through aresetn was accepted at A%0d, expected A5 or A6", edge_seen));
    if (write_resp !== 2'b00)
      fail($sformatf("the first WIFI_CTRL write was answered %0d", write_resp));
    read_id();
    expect_read(12'h008, control);
    for (int n = 0; n < CONFIG_MAX && config_mem[n][43:32] != 12'hFFF; n++) begin
      if (config_mem[n][43:32] != 12'h008)
        expect_write(config_mem[n][43:32], config_mem[n][31:0], 2'b00);
    end
    @(posedge clk);
    gap_percent = 0;
    case_line = 0;
    case_done = 0;
    stim_mode = 2;
    event_mode = EVENTS_CASE;
    rst_cmd = 1;
    end_case("ltf_alone_probe");
  endtask

  // the probe again after rst_n alone, with the configuration of the last run
  task automatic alone_after_rst();
    load_case("ltf_alone_probe");
    @(posedge clk);
    rst_cmd = 0;
    wait_cycles(6);
    expect_read(12'h008, 32'h3);
    @(posedge clk);
    gap_percent = 0;
    case_line = 0;
    case_done = 0;
    stim_mode = 2;
    event_mode = EVENTS_CASE;
    rst_cmd = 1;
    end_case("ltf_alone_probe");
    expect_read(12'h008, 32'h3);
  endtask

  // WIFI_CTRL is read back after each write made with the stream paused
  task automatic alone_writes();
    begin_case("ltf_alone_writes");
    if (pause_count == 0)
      fail("case ltf_alone_writes has no paused writes");
    while (!case_done) begin
      @(posedge clk);
      if (stream_held) begin
        serve_pause();
        expect_read(12'h008, shadow[2]);
      end
    end
    end_case("ltf_alone_writes");
  endtask

  // A case of two passes, bit 1 set and then cleared by its one paused write. Gives the wifi_ltf pulses of
  // each pass and the number that expect.hex holds for it.
  task automatic alone_passes(string name, output int seen [2], output int wanted [2]);
    int unsigned boundary;
    int ltfs_before;
    begin_case(name);
    boundary = 0;
    if (pause_count != 1 || pause_mem[0][43:32] != 12'h008 || pause_mem[0][31:0] != 32'h1 || case_config(12'h008) != 32'h3)
      fail($sformatf("case %s does not clear WIFI_CTRL bit 1 between two passes", name));
    else
      boundary = pause_mem[0][75:44];
    for (int k = 0; k < 2; k++) begin
      seen[k] = 0;
      wanted[k] = 0;
    end
    for (int k = 0; k < ltf_count; k++)
      wanted[expect_mem[ltf_expect[k]][47:16] < boundary ? 0 : 1]++;
    ltfs_before = ltfs_seen;
    end_case(name);
    for (int n = ltfs_before; n < ltfs_seen; n++)
      seen[ltf_times[n % EXPECT_MAX] <= boundary ? 0 : 1]++;
    $display("case %s: wifi_ltf %0d with bit 1 set and %0d with it clear, %0d and %0d expected", name, seen[0], seen[1], wanted[0], wanted[1]);
    if (seen[0] != wanted[0] || seen[1] != wanted[1])
      fail($sformatf("case %s: wifi_ltf %0d and %0d, expected %0d and %0d", name, seen[0], seen[1], wanted[0], wanted[1]));
  endtask

  task automatic run_ltf_alone();
    int weak_seen [2];
    int weak_wanted [2];
    int false_seen [2];
    int false_wanted [2];
    set_watchdog(2000000);
    max_errors = errors + 400;
    alone_registers();
    alone_first_write();
    alone_after_rst();
    alone_writes();

    // weak frames, then the simultaneous BLE packets of ble_false_ltf
    alone_passes("ltf_alone_weak", weak_seen, weak_wanted);
    if (weak_wanted[0] <= weak_wanted[1])
      fail($sformatf("case ltf_alone_weak expects %0d wifi_ltf with bit 1 set, not more than the %0d with it clear", weak_wanted[0], weak_wanted[1]));
    alone_passes("ltf_alone_false", false_seen, false_wanted);
    if (false_wanted[0] == 0 || false_wanted[1] != 0)
      fail($sformatf("case ltf_alone_false expects %0d false wifi_ltf with bit 1 set and %0d with it clear", false_wanted[0], false_wanted[1]));
    $display("FIGURE weak_ltf_alone %0d", weak_seen[0]);
    $display("FIGURE false_ltf_window %0d", false_seen[1]);
    $display("weak frames: %0d wifi_ltf with bit 1 set (the model %0d), %0d with it clear (the model %0d)", weak_seen[0], weak_wanted[0], weak_seen[1], weak_wanted[1]);
    $display("simultaneous BLE packets: %0d false wifi_ltf with bit 1 set (the model %0d), %0d with it clear", false_seen[0], false_wanted[0], false_seen[1]);
    if (false_seen[1] > 0)
      fail($sformatf("%0d false wifi_ltf with bit 1 clear", false_seen[1]));
    max_errors = MAX_ERRORS;
    if (errors >= max_errors)
      finish_run();
  endtask

  // WIFI_CTRL bit 1 at the cycle
  // The case ltf_alone_edge plays the strong frame, then the weak frame once for each trial, with no idle
  // cycle. A trial sets bit 1, clears it, or writes WIFI_PLATEAU.LTF from 340 to 2047 with bit 1 set, so that
  // the write acts at a chosen clk edge near the compare of the crossing, the weak frame's sample at which the
  // 512-lag counter reaches the length. Bit 1 and the length are read at that one compare, which must take
  // the new value for some samples accepted before the write and cannot come after the sample's pulse.
  localparam int EDGE_SET = 0;
  localparam int EDGE_CLEAR = 1;
  localparam int EDGE_LENGTH = 2;
  localparam int EDGE_KINDS = 3;
  localparam int EDGE_OFFSETS = 16;

  int axi_delay;
  int aclk_parity;

  function automatic string edge_kind(int kind);
    case (kind)
      EDGE_SET: return "bit 1 set";
      EDGE_CLEAR: return "bit 1 cleared";
      default: return "WIFI_PLATEAU.LTF 2047";
    endcase
  endfunction

  // The master's delay from a write issued at a rising aclk edge to the cycle in which the bench sees its
  // handshake, and the parity of the cycles that follow a rising aclk edge.
  task automatic measure_axi_delay(logic [11:0] addr, logic [31:0] data);
    int issued;
    @(posedge clk);
    while (aclk !== 1'b1)
      @(posedge clk);
    issued = cycle + 1;
    write_addr = addr;
    write_data = data;
    write_strb = 4'hF;
    write_issued++;
    while (write_done != write_issued)
      @(posedge clk);
    axi_delay = write_handshake_cycle - issued;
    aclk_parity = issued % 2;
    $display("AXI write handshake %0d cycles after the issue", axi_delay);
  endtask

  task automatic timed_write(logic [11:0] addr, logic [31:0] data, int handshake);
    int issue;
    issue = handshake - axi_delay;
    @(posedge clk);
    if (cycle + 1 > issue || issue % 2 != aclk_parity) begin
      fail($sformatf("write of %h to %h cannot be handshaken at cycle %0d (now %0d)", data, addr, handshake, cycle));
      return;
    end
    while (cycle + 1 < issue)
      @(posedge clk);
    write_addr = addr;
    write_data = data;
    write_strb = 4'hF;
    write_issued++;
    while (write_done != write_issued)
      @(posedge clk);
    if (write_handshake_cycle != handshake || write_resp !== 2'b00)
      fail($sformatf("write of %h to %h handshaken at cycle %0d with response %0d, planned for %0d", data, addr,
                     write_handshake_cycle, write_resp, handshake));
  endtask

  task automatic wait_index(int unsigned index);
    while (distance(now_index, index) < 0 && !case_done)
      @(posedge clk);
  endtask

  // The cycle in which the bench drives a sample that is still to come, with the stream running.
  function automatic int cycle_ahead(int unsigned index);
    return cycle_of_index[(now_index - 1) % HISTORY] + distance(index, now_index - 1);
  endfunction

  task automatic run_ltf_edge();
    int trials;
    int kind;
    int offset;
    int unsigned crossing;
    int crossing_cycle;
    int handshake;
    int delay;
    int ltfs_before;
    int pulses;
    bit changed;
    bit seen [EDGE_KINDS][EDGE_OFFSETS];
    int boundary [EDGE_KINDS];
    logic [31:0] plateau;
    logic [11:0] addr;
    logic [31:0] data;
    set_watchdog(600000);
    max_errors = errors + 100;
    begin_case("ltf_alone_edge");
    trials = ltf_count - 1;
    if (det_count != 1 || trials != EDGE_KINDS * EDGE_OFFSETS || pause_count != 0 || case_config(12'h008) != 32'h3)
      fail($sformatf("case ltf_alone_edge has %0d detections, %0d crossings and %0d paused writes", det_count, trials, pause_count));
    for (int n = 0; n < case_lines; n++) begin
      if (!stim_mem[n][24]) begin
        fail($sformatf("case ltf_alone_edge has an idle cycle at line %0d", n));
        break;
      end
    end
    for (int k = 1; k < ltf_count; k++)
      ltf_optional[k] = 1;
    plateau = case_config(12'h02C);
    measure_axi_delay(12'h008, 32'h3);

    // the strong frame gives the delay of wifi_det, which wifi_ltf shares
    ltfs_before = ltfs_seen;
    while (ltfs_seen == ltfs_before && !case_done)
      @(posedge clk);
    delay = det_cycles[(dets_seen - 1) % EXPECT_MAX] - cycle_of_index[det_times[(dets_seen - 1) % EXPECT_MAX] % HISTORY];
    if (ltf_cycles[ltfs_before % EXPECT_MAX] - cycle_of_index[ltf_samples[ltfs_before % EXPECT_MAX] % HISTORY] != delay)
      fail($sformatf("wifi_ltf %0d cycles after its sample, wifi_det %0d", ltf_cycles[ltfs_before % EXPECT_MAX]
                     - cycle_of_index[ltf_samples[ltfs_before % EXPECT_MAX] % HISTORY], delay));
    $display("wifi_det and wifi_ltf %0d cycles after their samples", delay);

    for (int t = 0; t < trials; t++) begin
      kind = t % EDGE_KINDS;
      offset = t / EDGE_KINDS;
      crossing = expect_mem[ltf_expect[t + 1]][47:16];
      wait_index(crossing - 2000);
      write_reg(12'h008, kind == EDGE_SET ? 32'h1 : 32'h3);

      // The handshake is seen in cycle h, the register changes at the aclk edge that ends it and acts at the
      // clk edge after that, which captures the sample driven in cycle h + 2.
      wait_index(crossing - 200);
      @(posedge clk);
      crossing_cycle = cycle_ahead(crossing);
      if ((crossing_cycle + offset) % 2 != aclk_parity) begin
        stream_skip = 1;
        wait_cycles(4);
        crossing_cycle = cycle_ahead(crossing);
      end
      handshake = crossing_cycle + offset - 2;
      addr = kind == EDGE_LENGTH ? 12'h02C : 12'h008;
      case (kind)
        EDGE_SET: data = 32'h3;
        EDGE_CLEAR: data = 32'h1;
        default: data = plateau | 32'h07FF_0000;
      endcase
      ltfs_before = ltfs_seen;
      timed_write(addr, data, handshake);
      wait_index(crossing + 400);
      if (kind == EDGE_LENGTH)
        write_reg(12'h02C, plateau);
      for (int d = -16; d <= 16; d++) begin
        if (cycle_of_index[(crossing + d) % HISTORY] != crossing_cycle + d) begin
          fail($sformatf("trial %0d: the stream was not running at sample %0d", t, crossing + d));
          break;
        end
      end
      pulses = 0;
      for (int n = ltfs_before; n < ltfs_seen; n++) begin
        pulses++;
        if (ltf_cycles[n % EXPECT_MAX] != crossing_cycle + delay)
          fail($sformatf("trial %0d: wifi_ltf in cycle %0d, the crossing's sample in cycle %0d", t, ltf_cycles[n % EXPECT_MAX], crossing_cycle));
      end
      if (pulses > 1)
        fail($sformatf("trial %0d: %0d wifi_ltf", t, pulses));
      seen[kind][offset] = pulses > 0;
    end
    end_case("ltf_alone_edge");

    // each kind changes the crossing for the first offsets and then never
    for (int k = 0; k < EDGE_KINDS; k++) begin
      boundary[k] = -1;
      for (int j = 0; j < EDGE_OFFSETS; j++) begin
        changed = seen[k][j] == (k == EDGE_SET);
        if (changed && boundary[k] == j - 1)
          boundary[k] = j;
        else if (changed)
          fail($sformatf("%s acting from the sample %0d after the crossing changes it, but not every earlier write", edge_kind(k), j));
      end
      $display("%s: a write whose first clk edge takes the sample %0d after the crossing changes it, one %0d after does not",
               edge_kind(k), boundary[k], boundary[k] + 1);
      if (boundary[k] < 1 || boundary[k] >= delay)
        fail($sformatf("%s reaches %0d samples already in the pipeline, 1 to %0d are possible", edge_kind(k), boundary[k], delay - 1));
    end
    if (boundary[EDGE_CLEAR] != boundary[EDGE_SET] || boundary[EDGE_LENGTH] != boundary[EDGE_SET])
      fail($sformatf("bit 1 set, cleared and WIFI_PLATEAU.LTF reach %0d, %0d and %0d samples in the pipeline",
                     boundary[EDGE_SET], boundary[EDGE_CLEAR], boundary[EDGE_LENGTH]));
    max_errors = MAX_ERRORS;
    if (errors >= max_errors)
      finish_run();
  endtask

  // cases of several segments
  // The paused writes of a case split it into segments. For each segment the bench keeps the registers that
  // the case gives it, the wifi_ltf pulses seen and those that expect.hex holds, and of each the pulses more
  // than 2,560 samples after the latest wifi_det of the case, which only WIFI_CTRL bit 1 reports.
  localparam int SEGMENTS_MAX = 8;
  localparam int LTF_WINDOW = 2560;

  int segments;
  int unsigned segment_start [SEGMENTS_MAX];
  logic [31:0] segment_control [SEGMENTS_MAX];
  logic [31:0] segment_plateau [SEGMENTS_MAX];
  logic [31:0] segment_veto [SEGMENTS_MAX];
  int segment_seen [SEGMENTS_MAX];
  int segment_wanted [SEGMENTS_MAX];
  int outside_seen [SEGMENTS_MAX];
  int outside_wanted [SEGMENTS_MAX];
  int case_ltfs_first;
  int case_dets_first;

  function automatic int segment_of(int unsigned index);
    int s;
    s = 0;
    while (s + 1 < segments && index >= segment_start[s + 1])
      s++;
    return s;
  endfunction

  task automatic segment_case(string name);
    int unsigned index;
    int unsigned last_det;
    bit any_det;
    begin_case(name);
    segments = 1;
    segment_start[0] = 0;
    segment_control[0] = case_config(12'h008);
    segment_plateau[0] = case_config(12'h02C);
    segment_veto[0] = case_config(12'h030);
    for (int p = 0; p < pause_count; p++) begin
      index = pause_mem[p][75:44];
      if (index != segment_start[segments - 1]) begin
        if (segments == SEGMENTS_MAX) begin
          fail($sformatf("case %s has more than %0d segments", name, SEGMENTS_MAX));
          break;
        end
        segment_start[segments] = index;
        segment_control[segments] = segment_control[segments - 1];
        segment_plateau[segments] = segment_plateau[segments - 1];
        segment_veto[segments] = segment_veto[segments - 1];
        segments++;
      end
      case (pause_mem[p][43:32])
        12'h008: segment_control[segments - 1] = pause_mem[p][31:0];
        12'h02C: segment_plateau[segments - 1] = pause_mem[p][31:0];
        12'h030: segment_veto[segments - 1] = pause_mem[p][31:0];
        default: fail($sformatf("case %s writes %h with the stream paused", name, pause_mem[p][43:32]));
      endcase
    end
    for (int s = 0; s < segments; s++) begin
      segment_seen[s] = 0;
      segment_wanted[s] = 0;
      outside_seen[s] = 0;
      outside_wanted[s] = 0;
    end
    any_det = 0;
    for (int n = 0; n < EXPECT_MAX && expect_mem[n][63:60] != 4'hF; n++) begin
      index = expect_mem[n][47:16];
      if (expect_mem[n][63:60] == 4'h2) begin
        any_det = 1;
        last_det = index;
      end else if (expect_mem[n][63:60] == 4'h3) begin
        segment_wanted[segment_of(index)]++;
        if (!any_det || index - last_det > LTF_WINDOW)
          outside_wanted[segment_of(index)]++;
      end
    end

    // the registers of each segment are read back after its writes
    case_dets_first = dets_seen;
    case_ltfs_first = ltfs_seen;
    while (!case_done) begin
      @(posedge clk);
      if (stream_held) begin
        serve_pause();
        expect_read(12'h008, shadow[2]);
        expect_read(12'h02C, shadow[11]);
        expect_read(12'h030, shadow[12]);
      end
    end
    end_case(name);

    // a pulse that matched no expected one has already failed and is left out
    for (int n = case_ltfs_first; n < ltfs_seen; n++) begin
      index = ltf_samples[n % EXPECT_MAX];
      if (index == '1)
        continue;
      segment_seen[segment_of(index)]++;
      any_det = 0;
      for (int d = case_dets_first; d < dets_seen; d++) begin
        if (distance(index, det_times[d % EXPECT_MAX]) >= 0) begin
          any_det = 1;
          last_det = det_times[d % EXPECT_MAX];
        end
      end
      if (!any_det || index - last_det > LTF_WINDOW)
        outside_seen[segment_of(index)]++;
    end
    for (int s = 0; s < segments; s++) begin
      if (segment_seen[s] != segment_wanted[s] || outside_seen[s] != outside_wanted[s])
        fail($sformatf("case %s from sample %0d: %0d wifi_ltf, %0d outside the window, expected %0d and %0d", name,
                       segment_start[s], segment_seen[s], outside_seen[s], segment_wanted[s], outside_wanted[s]));
    end
  endtask

  // WIFI_PLATEAU.LTF at the ends of its range, with bit 1 set
  // A count becomes the length only after it has been zero, so pulses at one length L are more than L samples
  // apart, and a length of zero gives none.
  function automatic void judge_lengths();
    int length;
    int unsigned index;
    int unsigned previous;
    bit tried [4];
    for (int k = 0; k < 4; k++)
      tried[k] = 0;
    for (int s = 0; s < segments; s++) begin
      length = int'(segment_plateau[s][26:16]);
      $display("WIFI_PLATEAU.LTF %0d from sample %0d: %0d wifi_ltf (the model %0d)", length, segment_start[s], segment_seen[s], segment_wanted[s]);
      if (segment_control[s] != 32'h3)
        fail($sformatf("case ltf_alone_lengths writes WIFI_CTRL %h from sample %0d", segment_control[s], segment_start[s]));
      if (length == 0 && segment_seen[s] != 0)
        fail($sformatf("%0d wifi_ltf at a length of zero", segment_seen[s]));
      case (length)
        0: tried[0] = 1;
        1: tried[1] = 1;
        2046: tried[2] = segment_wanted[s] > 0;
        2047: tried[3] = segment_wanted[s] > 0;
        default: ;
      endcase
    end
    if (!(tried[0] && tried[1] && tried[2] && tried[3]))
      fail("case ltf_alone_lengths lacks a plateau at one of the lengths 0, 1, 2046 and 2047");
    for (int n = case_ltfs_first + 1; n < ltfs_seen; n++) begin
      index = ltf_samples[n % EXPECT_MAX];
      previous = ltf_samples[(n - 1) % EXPECT_MAX];
      length = int'(segment_plateau[segment_of(index)][26:16]);
      if (index != '1 && previous != '1 && segment_of(previous) == segment_of(index) && index - previous <= length)
        fail($sformatf("wifi_ltf at samples %0d and %0d at a length of %0d", previous, index, length));
    end
  endfunction

  // A long field more than 630 samples above the short one, with bit 1 clear and set
  // The summary gives each band's wifi_det and the number of samples after it at which its long field reaches
  // its length. With bit 1 clear only a field within the 2,560 samples of the window is reported, with bit 1
  // set every one is, at that sample.
  function automatic void judge_late();
    int fd;
    string line;
    int unsigned start;
    int stf;
    int length;
    int control;
    int unsigned det;
    int after;
    int s;
    int found;
    bit wanted;
    int bands;
    int cut;
    int beyond;
    bands = 0;
    cut = 0;
    beyond = 0;
    fd = $fopen({cases_dir, "ltf_alone_late/summary.txt"}, "r");
    if (fd == 0) begin
      fail("case ltf_alone_late has no summary.txt");
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "band from %d: WIFI_PLATEAU.STF %d and LTF %d, WIFI_CTRL %d, wifi_det at %d, the long field reaches its length %d samples later",
                  start, stf, length, control, det, after) != 6)
        continue;
      bands++;
      s = segment_of(start);
      if (segment_start[s] != start || segment_plateau[s] != 32'(stf | length << 16) || segment_control[s] != 32'(control))
        fail($sformatf("band from %0d: the summary's registers are not those written", start));
      if (length - stf <= 630)
        fail($sformatf("band from %0d: long-field length %0d, not more than 630 above %0d", start, length, stf));
      wanted = control[1] || after <= LTF_WINDOW;
      found = 0;
      for (int n = case_ltfs_first; n < ltfs_seen; n++) begin
        if (ltf_samples[n % EXPECT_MAX] != '1 && segment_of(ltf_samples[n % EXPECT_MAX]) == s) begin
          found++;
          if (ltf_samples[n % EXPECT_MAX] != det + after)
            fail($sformatf("band from %0d: wifi_ltf at sample %0d, the long field reaches %0d at %0d", start, ltf_samples[n % EXPECT_MAX], length, det + after));
        end
      end
      if (found != int'(wanted))
        fail($sformatf("band from %0d, WIFI_CTRL %0d: %0d wifi_ltf %0d samples after wifi_det", start, control, found, after));
      cut += !control[1] && after > LTF_WINDOW;
      beyond += control[1] && after > LTF_WINDOW;
      $display("band from %0d: WIFI_PLATEAU.STF %0d and LTF %0d, WIFI_CTRL %0d, long field %0d samples after wifi_det, %0d wifi_ltf",
               start, stf, length, control, after, found);
    end
    $fclose(fd);
    if (bands != segments || cut == 0 || beyond == 0)
      fail($sformatf("case ltf_alone_late: %0d bands, %0d long fields beyond the window with bit 1 clear and %0d set", bands, cut, beyond));
  endfunction

  // Tone pairs and bursts after a frame, with bit 1 set
  // The specification's sweep rejects every tone pair up to a WIFI_VETO of 102 with the bit set, as without the
  // window. Every wifi_ltf is checked against the model, and so is the number of them outside the window.
  function automatic void judge_tones();
    if (segments != 3 || segment_veto[0] != 102 || segment_veto[2] != 103)
      fail($sformatf("case ltf_alone_tones has %0d segments, WIFI_VETO %0d first and %0d last", segments, segment_veto[0], segment_veto[segments - 1]));
    for (int s = 0; s < segments; s++) begin
      $display("tone pairs at WIFI_VETO %0d: %0d wifi_ltf (the model %0d)", segment_veto[s], segment_seen[s], segment_wanted[s]);
      if (segment_control[s] != 32'h3)
        fail($sformatf("case ltf_alone_tones writes WIFI_CTRL %h", segment_control[s]));
      if (segment_veto[s] <= 102 && segment_seen[s] != 0)
        fail($sformatf("tone pairs raised %0d wifi_ltf at WIFI_VETO %0d", segment_seen[s], segment_veto[s]));
    end
    $display("FIGURE tone_ltf_alone %0d", segment_seen[0]);
  endfunction

  function automatic void judge_after();
    if (segments != 2)
      fail($sformatf("case ltf_alone_after has %0d segments", segments));
    for (int s = 0; s < segments; s++)
      $display("frames with bursts or tone pairs after them at WIFI_VETO %0d: %0d wifi_ltf, %0d outside the window (the model %0d and %0d)",
               segment_veto[s], segment_seen[s], outside_seen[s], segment_wanted[s], outside_wanted[s]);
    $display("FIGURE after_ltf_alone %0d", outside_seen[0]);
  endfunction

  // +test=ltf_lengths plays ltf_alone_lengths and ltf_alone_late, +test=ltf_sweep ltf_alone_tones and
  // ltf_alone_after. Tasks are inlined at each call, so one call serves every case to keep the build short.
  task automatic run_segment_tests(string name);
    string names [2];
    if (name == "ltf_lengths") begin
      names = '{"ltf_alone_lengths", "ltf_alone_late"};
      set_watchdog(200000);
    end else begin
      names = '{"ltf_alone_tones", "ltf_alone_after"};
      set_watchdog(3000000);
    end
    max_errors = errors + 400;
    foreach (names[k]) begin
      segment_case(names[k]);
      case (names[k])
        "ltf_alone_lengths": judge_lengths();
        "ltf_alone_late": judge_late();
        "ltf_alone_tones": judge_tones();
        default: judge_after();
      endcase
    end
    max_errors = MAX_ERRORS;
    if (errors >= max_errors)
      finish_run();
  endtask

  // count wrap
  // The interface has no preset, so the surrounding wrap bench deposits the count and the registers that
  // follow it. The stream is stopped, lanes and detector are off and no grant is held, as the deposit requires.
  task automatic preset_count(longint unsigned number);
    int served;
    stim_mode = 0;
    write_reg(12'h004, 32'h0);
    write_reg(12'h008, 32'h0);
    for (int r = 0; r < 2; r++) begin
      if (request_wanted[r])
        drop_grant(r);
    end
    wait_cycles(8);
    served = presets_served;
    @(posedge clk);
    preset_number = number;
    preset_request = 1;
    wait_cycles(2);
    if (presets_served != served + 1) begin
      fail("count preset not served, test=wrap runs only in the wrap bench");
      finish_run();
    end
    now_index = 32'(number);
    accepted_count = number >= RING ? RING : 32'(number);
    $display("count preset to %h", now_index);
  endtask

  task automatic stream_samples(int n);
    stream_random(100);
    wait_samples(n);
    stim_mode = 0;
    wait_cycles(20);
  endtask

  // A case that starts at a multiple of 160 samples since reset meets the decimation instants and the
  // stored power at the same phase as from index 0, so every event moves by the start.
  task automatic case_across(string name, longint unsigned crossing, int offset);
    longint unsigned start;
    int unsigned mark;
    int earlier;
    int later;
    logic [31:0] time_field;
    start = crossing - offset;
    start -= start % 160;
    mark = 32'(crossing);
    preset_count(start);
    load_case(name);
    earlier = 0;
    later = 0;
    for (int n = 0; n < EXPECT_MAX && expect_mem[n][63:60] != 4'hF; n++) begin
      time_field = expect_mem[n][47:16] + 32'(start);
      expect_mem[n][47:16] = time_field;
      if (distance(time_field, mark) < 0)
        earlier++;
      else
        later++;
    end
    $display("case %s from %h: %0d events before %h and %0d after", name, 32'(start), earlier, mark, later);
    if (earlier == 0 || later == 0)
      fail($sformatf("case %s does not straddle %h", name, mark));
    write_case_config();
    @(posedge clk);
    gap_percent = 0;
    case_line = 0;
    case_done = 0;
    stim_mode = 2;
    event_mode = EVENTS_CASE;
    end_case(name);
  endtask

  task automatic expect_replay(int unsigned pointer, int beats);
    start_replay(BLE, pointer);
    wait_cycles(beats + 30);
    if (replay_beats[BLE] != beats || !replay_run[BLE])
      fail($sformatf("replay from %h at now %h gave %0d beats, expected %0d", pointer, now_index, replay_beats[BLE], beats));
  endtask

  task automatic replay_across(longint unsigned crossing);
    int unsigned mark;
    int unsigned p;
    mark = 32'(crossing);

    // traffic through the crossing
    preset_count(crossing - 6000);
    event_mode = EVENTS_NONE;
    stream_random(100);
    wait_samples(4400);
    take_grant(BLE);
    set_ready(BLE, 100);
    start_replay(BLE, now_index - 1000);
    wait_replay_caught_up(BLE);
    while (distance(now_index, mark) < 600)
      @(posedge clk);
    if (!replay_run[BLE] || distance(replay_next[BLE], mark) < 512)
      fail($sformatf("replay from before %h did not follow the stream past it", mark));
    stream_random(85);
    for (int k = 0; k < 12; k++) begin
      set_ready(BLE, 30 + rand_below(70));
      p = now_index - 64 - rand_below(3000);
      p[0] = k[0];
      start_replay(BLE, p);
      wait_cycles(100 + rand_below(300));
    end
    set_ready(BLE, 0);
    start_replay(BLE, now_index - 3801);
    wait_rp_err(BLE, 400);
    set_ready(BLE, 100);
    start_replay(BLE, now_index - 200);
    wait_replay_caught_up(BLE);
    drop_grant(BLE);

    // window edges, stream stopped 16 samples before and after the crossing
    preset_count(crossing - 16 - 4100);
    stream_samples(4100);
    take_grant(BLE);
    set_ready(BLE, 100);
    start_replay(BLE, mark);
    wait_rp_err(BLE);
    start_replay(BLE, now_index + 1);
    wait_rp_err(BLE);
    start_replay(BLE, now_index - 4033);
    wait_rp_err(BLE);
    start_replay(BLE, now_index - 4032);
    wait_replay_caught_up(BLE);
    expect_replay(now_index, 0);
    stream_samples(32);
    expect_replay(mark - 16, 16);
    expect_replay(mark - 2, 9);
    expect_replay(mark, 8);
    start_replay(BLE, now_index - 4034);
    wait_rp_err(BLE);
    start_replay(BLE, now_index + 2);
    wait_rp_err(BLE);
    start_replay(BLE, now_index + 32'h8000_0000);
    wait_rp_err(BLE);
    start_replay(BLE, now_index - 32'h7FFF_FFFF);
    wait_rp_err(BLE);
    expect_replay(now_index - 4032, 2016);
    expect_replay(mark - 2048, 1032);
    stream_samples(64);
    wait_replay_caught_up(BLE);
    drop_grant(BLE);
  endtask

  task automatic run_wrap();
    longint unsigned crossing;
    set_watchdog(600000);
    reset_both();
    read_id();
    for (int k = 0; k < 2; k++) begin
      crossing = k == 0 ? 64'h0800_0000 : 64'h1_0000_0000;
      case_across("workload", crossing, 8400);
      case_across("wifi_channels", crossing, 5900);
      replay_across(crossing);
    end
  endtask

  // aresetn alone on running lanes
  // The stream runs at full rate before each fall. One cycle without a sample is left where needed to put
  // the sample of a decimation instant on the chosen aclk phase, and the fall follows it after a delay, so
  // 80 resets meet every phase of the instants on both aclk phases. The detector is armed to report a short
  // field, or on every seventh reset a long field alone, at a sample after the fall, which only the reset
  // can prevent. The long field needs 1,024 samples since enable, so those resets come later.
  localparam int LANE_RESETS = 1440;
  localparam int LANE_THRESHOLD = 1500;
  localparam int LONG_EVERY = 7;
  localparam int ARMED_AHEAD = 200;

  int areset_fall_cycle;
  int areset_number;
  int quiet_hits;
  int quiet_dets;
  int quiet_ltfs;
  int quiet_cfos;
  bit quiet_reset_failed;
  int quiet_failed_resets;
  int quiet_first_failed;

  function automatic string since_fall(int at);
    if (areset_fall_cycle < 0)
      return $sformatf("before aresetn fell, with LANE_THRESH %0d on noise", LANE_THRESHOLD);
    return $sformatf("%0d cycles after aresetn fell in cycle %0d (reset %0d): while only aresetn is low, lanes and detector are disabled (pdet interface, Resets)",
                     at - areset_fall_cycle, areset_fall_cycle, areset_number);
  endfunction

  function automatic void check_quiet();
    bit seen;
    seen = 0;
    if (hits_seen != quiet_hits) begin
      fail($sformatf("ble_hit_valid on lane %0d, time %0d, in cycle %0d, %s", last_hit_lane, last_hit_time, last_hit_cycle, since_fall(last_hit_cycle)));
      seen = 1;
    end
    if (dets_seen != quiet_dets) begin
      fail($sformatf("wifi_det, time %0d, in cycle %0d, %s", last_det_time, det_cycles[(dets_seen - 1) % EXPECT_MAX], since_fall(det_cycles[(dets_seen - 1) % EXPECT_MAX])));
      seen = 1;
    end
    if (ltfs_seen != quiet_ltfs) begin
      fail($sformatf("wifi_ltf in cycle %0d, %s", ltf_cycles[(ltfs_seen - 1) % EXPECT_MAX], since_fall(ltf_cycles[(ltfs_seen - 1) % EXPECT_MAX])));
      seen = 1;
    end
    if (cfos_seen != quiet_cfos) begin
      fail($sformatf("wifi_cfo_valid in cycle %0d, %s", last_cfo_cycle, since_fall(last_cfo_cycle)));
      seen = 1;
    end
    quiet_hits = hits_seen;
    quiet_dets = dets_seen;
    quiet_ltfs = ltfs_seen;
    quiet_cfos = cfos_seen;
    if (seen && areset_fall_cycle >= 0 && !quiet_reset_failed) begin
      quiet_reset_failed = 1;
      quiet_failed_resets++;
      if (quiet_first_failed < 0)
        quiet_first_failed = areset_number;
    end
  endfunction

  task automatic quiet_cycles(int n);
    repeat (n) begin
      @(posedge clk);
      check_quiet();
    end
  endtask

  task automatic quiet_write(logic [11:0] addr, logic [31:0] data);
    write_reg(addr, data);
    check_quiet();
  endtask

  task automatic run_lane_areset();
    int unsigned enable_index;
    int unsigned armed_index;
    int unsigned written_from;
    int dets;
    int ltfs;
    bit long_field;
    set_watchdog(LANE_RESETS * 1500 + 20000);
    reset_both();
    read_id();
    event_mode = EVENTS_ANY;
    stream_random(97);
    areset_fall_cycle = -1;
    areset_number = -1;
    quiet_failed_resets = 0;
    quiet_first_failed = -1;
    quiet_hits = hits_seen;
    quiet_dets = dets_seen;
    quiet_ltfs = ltfs_seen;
    quiet_cfos = cfos_seen;
    max_errors = errors + 400;
    for (int k = 0; k < LANE_RESETS; k++) begin
      long_field = k % LONG_EVERY == 0;

      // lanes and detector
      for (int lane = 0; lane < lanes; lane++) begin
        quiet_write(lane_reg(lane, 0), rand32());
        quiet_write(lane_reg(lane, 4), rand32());
        quiet_write(lane_reg(lane, 8), LANE_THRESHOLD);
      end
      quiet_write(12'h020, long_field ? 32'h0000_00FF : 32'h0);
      quiet_write(12'h030, 32'h1FF);
      quiet_write(12'h02C, 32'h0);
      quiet_write(12'h004, (32'd1 << lanes) - 1);
      quiet_write(12'h008, long_field ? 32'h3 : 32'h1);
      areset_fall_cycle = -1;
      enable_index = now_index;
      quiet_cycles(long_field ? 1500 : 400);

      // armed detector
      // A field of length L is found L - 1 samples after the window of its lag fills, at 255 or 1,023
      // samples after the enable.
      valid_percent = 100;
      armed_index = now_index + ARMED_AHEAD;
      if (long_field)
        quiet_write(12'h02C, (armed_index - enable_index - 1022) << 16);
      else
        quiet_write(12'h02C, armed_index - enable_index - 254);

      // phase of the fall
      while (now_index % 40 != 39) begin
        @(posedge clk);
        check_quiet();
      end
      if (aclk !== 1'(k / 40 % 2)) begin
        valid_percent = 0;
        quiet_cycles(1);
        valid_percent = 100;
      end
      quiet_cycles(k % 40);
      areset_cmd = 0;
      areset_fall_cycle = cycle + 1;
      areset_number = k;
      quiet_reset_failed = 0;
      quiet_cycles(8);
      areset_cmd = 1;
      valid_percent = 97;
      quiet_cycles(72);
    end
    $display("aresetn alone: %0d resets, events after the fall in %0d, the first at reset %0d", LANE_RESETS, quiet_failed_resets, quiet_first_failed);

    // the armed detector without a reset
    dets = dets_seen;
    quiet_write(12'h020, 32'h0);
    quiet_write(12'h030, 32'h1FF);
    quiet_write(12'h02C, 32'd100);
    areset_fall_cycle = -1;
    written_from = now_index;
    write_reg(12'h008, 32'h1);
    enable_index = now_index;
    wait_samples(1200);
    write_reg(12'h008, 32'h0);
    if (dets_seen != dets + 1)
      fail($sformatf("the armed detector gave %0d short fields without a reset, expected 1", dets_seen - dets));
    else if (distance(last_det_time, written_from + 354) < 0 || distance(last_det_time, enable_index + 354) > 0)
      fail($sformatf("the armed detector found its short field at %0d, expected %0d to %0d", last_det_time, written_from + 354, enable_index + 354));
    dets = dets_seen;
    ltfs = ltfs_seen;
    write_reg(12'h020, 32'h0000_00FF);
    write_reg(12'h02C, 32'h0064_0000);
    write_reg(12'h008, 32'h3);
    wait_samples(1400);
    write_reg(12'h008, 32'h0);
    if (ltfs_seen != ltfs + 1 || dets_seen != dets)
      fail($sformatf("the armed detector gave %0d long fields and %0d short fields without a reset, expected 1 and 0", ltfs_seen - ltfs, dets_seen - dets));
    max_errors = MAX_ERRORS;
    if (errors >= max_errors)
      finish_run();
  endtask

  // replay start in the last cycles of a grant
  // The holder drops its request for one or two cycles and starts a replay in one of the last four cycles of
  // its grant, alone or with the other radio waiting, which takes the switch when it comes first or when the
  // gap lasts two cycles. From the fall of the grant no beat and no rp_err may come on either port until the
  // holder starts again, also after the holder has the grant back.
  localparam int GAP_KINDS = 5;

  string gap_name;
  int gap_start;
  int gap_fall;
  bit gap_case_failed;
  int gap_failed;

  function automatic string gap_kind(int kind);
    case (kind)
      0: return "alone, gap 1";
      1: return "alone, gap 2";
      2: return "other radio waiting, holder first, gap 1";
      3: return "other radio waiting, other first, gap 1";
      default: return "other radio waiting, gap 2";
    endcase
  endfunction

  function automatic string grant_cycle_name(int last);
    case (last)
      1: return "";
      2: return " but one";
      3: return " but two";
      default: return " but three";
    endcase
  endfunction

  function automatic void check_gap();
    string rule;
    if (gap_case_failed)
      return;
    rule = "the loss of the grant discards every beat not yet taken, and a start in the last cycle of a grant is discarded (pdet interface, Replay; pdet ring model, Decisions)";
    for (int p = 0; p < 2; p++) begin
      if (!gap_case_failed && replay_prev_valid[p]) begin
        fail($sformatf("%s: rp_valid %0d in cycle %0d, after the start in cycle %0d and the fall of the grant in cycle %0d: %s", gap_name, p, cycle, gap_start, gap_fall, rule));
        gap_case_failed = 1;
      end
      if (!gap_case_failed && replay_error_cycle[p] >= gap_fall) begin
        fail($sformatf("%s: rp_err %0d in cycle %0d, after the start in cycle %0d and the fall of the grant in cycle %0d: %s", gap_name, p, replay_error_cycle[p], gap_start, gap_fall, rule));
        gap_case_failed = 1;
      end
    end
  endfunction

  task automatic gap_cycles(int n);
    for (int k = 0; k < n && !gap_case_failed; k++) begin
      @(posedge clk);
      check_gap();
    end
  endtask

  task automatic gap_wait_grant(int r);
    int start;
    start = cycle;
    while (!grant_prev[r] && cycle - start <= 40) begin
      @(posedge clk);
      check_gap();
    end
    if (!grant_prev[r])
      fail($sformatf("%s: no grant for radio %0d", gap_name, r));
  endtask

  task automatic gap_case(int r, int kind, int last);
    int other;
    int gap;
    int drop;
    int finish;
    int unsigned pointer;
    other = 1 - r;
    gap = kind == 1 || kind == 4 ? 2 : 1;
    gap_name = $sformatf("radio %0d, %s, start in the last cycle of the grant%s", r, gap_kind(kind), grant_cycle_name(last));
    write_reg(12'h00C, kind == 3 ? other : r);
    set_req(other, kind >= 2);
    wait_cycles(8);

    // request gap and start
    @(posedge clk);
    drop = cycle + 3;
    gap_start = drop + 3 - last;
    gap_fall = drop + 3;
    gap_case_failed = 0;
    finish = gap_start > drop + gap ? gap_start : drop + gap;
    while (cycle < finish) begin
      if (cycle + 1 == drop)
        request_wanted[r] = 0;
      if (cycle + 1 == drop + gap)
        request_wanted[r] = 1;
      if (cycle + 1 == gap_start) begin
        start_pointer[r] = now_index - 3000;
        start_request[r] = 1;
      end
      @(posedge clk);
    end
    while (cycle < gap_fall)
      @(posedge clk);
    check_gap();
    if (grant_fall_cycle[r] != gap_fall)
      fail($sformatf("%s: grant %0d fell in cycle %0d, expected %0d", gap_name, r, grant_fall_cycle[r], gap_fall));

    // grant back
    if (kind <= 2) begin
      gap_wait_grant(r);
      if (grant_rise_cycle[r] != gap_fall + gap)
        fail($sformatf("%s: grant %0d came back in cycle %0d, expected %0d", gap_name, r, grant_rise_cycle[r], gap_fall + gap));
    end else begin
      gap_wait_grant(other);
      if (grant_rise_cycle[other] != gap_fall + 1)
        fail($sformatf("%s: grant %0d rose in cycle %0d, expected %0d", gap_name, other, grant_rise_cycle[other], gap_fall + 1));
      gap_cycles(20);
      request_wanted[other] = 0;
      gap_wait_grant(r);
    end
    gap_cycles(40);
    if (gap_case_failed) begin
      gap_failed++;
      set_req(other, 0);
      drop_grant(r);
      take_grant(r);
    end

    // proper start
    pointer = now_index - 600 - last % 2;
    start_replay(r, pointer);
    wait_replay_caught_up(r, 2000);
    if (!replay_run[r] || replay_beats[r] < 280)
      fail($sformatf("%s: the replay from %0d after the grant came back gave %0d beats", gap_name, pointer, replay_beats[r]));
  endtask

  task automatic run_replay_gap();
    set_watchdog(200000);
    reset_both();
    read_id();
    event_mode = EVENTS_NONE;
    stream_random(100);
    set_ready(BLE, 100);
    set_ready(WIFI, 100);
    wait_samples(3500);
    gap_failed = 0;
    max_errors = errors + 400;
    for (int r = 0; r < 2; r++) begin
      set_req(1 - r, 0);
      wait_cycles(5);
      take_grant(r);
      for (int kind = 0; kind < GAP_KINDS; kind++) begin
        for (int last = 1; last <= 4; last++)
          gap_case(r, kind, last);
      end
      drop_grant(r);
    end
    $display("replay start at the end of a grant: %0d of %0d cases gave a beat or rp_err after the grant fell", gap_failed, 8 * GAP_KINDS);
    write_reg(12'h00C, 32'h0);
    max_errors = MAX_ERRORS;
    if (errors >= max_errors)
      finish_run();
  endtask

  // A run may name several tests, as in +test=arbiter+axi, which then follow each other.
  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "ble": run_ble();
      "wifi": run_wifi();
      "replay": run_replay();
      "arbiter": run_arbiter();
      "axi": run_axi();
      "resets": run_resets();
      "lanes": run_lanes();
      "enable": run_enable();
      "levels": run_levels();
      "testmode": run_testmode();
      "center": run_center();
      "multi": run_multi();
      "false_ltf": run_false_ltf();
      "ltf_alone": run_ltf_alone();
      "ltf_edge": run_ltf_edge();
      "ltf_lengths", "ltf_sweep": run_segment_tests(name);
      "wrap": run_wrap();
      "lane_areset": run_lane_areset();
      "replay_gap": run_replay_gap();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int first;
    errors = 0;
    cycle = 0;
    lanes = 5;
    run_seed = 0;
    random_state = 32'h2545_F491;
    if ($value$plusargs("seed=%d", run_seed))
      random_state = seed_state(run_seed);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    // +cases=DIR names the folder that holds the case folders
    if (!$value$plusargs("cases=%s", cases_dir) || cases_dir.len() == 0)
      cases_dir = "tests/cases/";
    else if (cases_dir[cases_dir.len() - 1] != "/")
      cases_dir = {cases_dir, "/"};
    max_errors = MAX_ERRORS;
    watchdog_cycles = 400000;
    rst_cmd = 0;
    areset_cmd = 0;
    rst_n = 1;
    aresetn = 1;
    rst_acted = 0;
    rst_ever = 0;
    areset_acted = 0;
    rst_low_edges = 0;
    rst_high_edges = 0;
    areset_low_edges = 0;
    areset_high_edges = 0;
    rf_valid = 0;
    rf_i = 0;
    rf_q = 0;
    ble_req = 0;
    wifi_req = 0;
    ble_rp_start = 0;
    wifi_rp_start = 0;
    ble_rp_ptr = 0;
    wifi_rp_ptr = 0;
    ble_rp_ready = 0;
    wifi_rp_ready = 0;
    axi_awaddr = 0;
    axi_awvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_wvalid = 0;
    axi_bready = 0;
    axi_araddr = 0;
    axi_arvalid = 0;
    axi_rready = 0;
    scan_en = 0;
    test_mode = 0;
    test_mode_cmd = 0;
    steady_sample = 0;
    scan_in = 0;
    stim_mode = 0;
    valid_percent = 100;
    gap_percent = 0;
    case_line = 0;
    case_lines = 0;
    case_done = 0;
    now_index = 0;
    accepted_count = 0;
    last_accept_cycle = 0;
    for (int i = 0; i < HISTORY; i++) begin
      sample_mem[i] = 0;
      cycle_of_index[i] = -1000000;
    end
    for (int r = 0; r < 2; r++) begin
      request_wanted[r] = 0;
      ready_percent[r] = 100;
      start_request[r] = 0;
      start_pointer[r] = 0;
      request_history[r] = 0;
      request_pin[r] = 0;
      grant_prev[r] = 0;
      request_rise_cycle[r] = -1000;
      grant_rise_cycle[r] = -1000;
      grant_fall_cycle[r] = -1000;
      grant_rises[r] = 0;
      grant_falls[r] = 0;
      replay_run[r] = 0;
      replay_next[r] = 0;
      replay_start_cycle[r] = -1000;
      replay_old_run[r] = 0;
      replay_old_next[r] = 0;
      replay_start_error[r] = 0;
      replay_error_seen[r] = 0;
      replay_quiet_from[r] = -1;
      replay_beats[r] = 0;
      replay_total_beats[r] = 0;
      replay_errors[r] = 0;
      replay_error_cycle[r] = -1000;
      replay_prev_valid[r] = 0;
      replay_prev_ready[r] = 0;
      replay_prev_data[r] = 0;
      replay_ready_run[r] = 0;
      replay_stall[r] = 0;
      replay_last_beat_cycle[r] = -1000;
      figure_arm[r] = 0;
      figure_first[r] = 0;
      figure_last[r] = 0;
      figure_beats[r] = 0;
    end
    free_history = 0;
    ant_sel_prev = 0;
    grant_latency_max = 0;
    inject_pending = 0;
    inject_cycle = -1000;
    err_cycle = -1000;
    err_clear_cycle = -1000000;
    ant_err_prev = 0;
    ant_err_rises = 0;
    event_mode = EVENTS_ANY;
    hit_count = 0;
    det_count = 0;
    ltf_count = 0;
    hit_next = 0;
    det_next = 0;
    ltf_next = 0;
    detect_history = 0;
    for (int i = 0; i < 32; i++) begin
      cfo_expect[i] = 0;
      cfo_known[i] = 0;
    end
    last_hit_cycle = -1000;
    last_det_time = 0;
    last_hit_time = 0;
    hits_seen = 0;
    dets_seen = 0;
    ltfs_seen = 0;
    cfos_seen = 0;
    last_hit_lane = 0;
    last_cfo_cycle = -1000;
    wifi_latency_max = 0;
    ble_latency_max = 0;
    for (int i = 0; i < 8; i++)
      lane_hits[i] = 0;
    shadow_reset();
    event_reset_all(1);
    irq_enable_write_cycle = 0;
    write_issued = 0;
    write_done = 0;
    write_addr = 0;
    write_data = 0;
    write_strb = 4'hF;
    write_addr2 = 0;
    write_data2 = 0;
    bready_delay = 0;
    write_state = 0;
    write_age = 0;
    write_wait = 0;
    write_resp = 0;
    write_aborted = 0;
    write_accept_cycle = -1000;
    write_handshake_cycle = -1000;
    read_issued = 0;
    read_done = 0;
    read_addr = 0;
    rready_delay = 0;
    read_state = 0;
    read_age = 0;
    read_wait = 0;
    read_data = 0;
    read_resp = 0;
    read_aborted = 0;
    read_accept_cycle = -1000;
    read_handshake_cycle = -1000;
    irq_checks = 0;
    irq_prev = 0;
    irq_rises = 0;
    irq_falls = 0;
    read_accept_high_edges = 0;
    write_accept_high_edges = 0;
    e2_cycle = -1000;
    a2_cycle = -1000;
    preset_request = 0;
    preset_number = 0;
    presets_served = 0;
    @(posedge clk);
    first = 0;
    for (int k = 0; k <= test_name.len(); k++) begin
      if (k == test_name.len() || test_name[k] == "+") begin
        run_test(test_name.substr(first, k - 1));
        first = k + 1;
      end
    end
    report_common();
    wait_cycles(4);
    finish_run();
  end

endmodule
