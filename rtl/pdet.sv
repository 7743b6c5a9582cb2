module pdet #(
  parameter int LANES = 5
) (
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,
  input  logic        rf_valid,
  input  logic [11:0] rf_i,
  input  logic [11:0] rf_q,
  input  logic        ble_req,
  input  logic        wifi_req,
  output logic        ble_gnt,
  output logic        wifi_gnt,
  input  logic        ble_rp_start,
  input  logic [31:0] ble_rp_ptr,
  output logic        ble_rp_valid,
  input  logic        ble_rp_ready,
  output logic [47:0] ble_rp_data,
  output logic        ble_rp_err,
  input  logic        wifi_rp_start,
  input  logic [31:0] wifi_rp_ptr,
  output logic        wifi_rp_valid,
  input  logic        wifi_rp_ready,
  output logic [47:0] wifi_rp_data,
  output logic        wifi_rp_err,
  output logic        ble_hit_valid,
  output logic [2:0]  ble_hit_lane,
  output logic [31:0] ble_hit_time,
  output logic [1:0]  ant_sel,
  output logic        ant_err,
  output logic        wifi_det,
  output logic [31:0] wifi_det_time,
  output logic        wifi_ltf,
  output logic [15:0] wifi_cfo,
  output logic        wifi_cfo_valid,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic        irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic rst;
  logic arst;

  logic        smp_valid;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic [31:0] smp_index;

  logic ble_gnt_next;
  logic wifi_gnt_next;
  logic ev_arb_err;
  logic ev_ble_rp_err;
  logic ev_wifi_rp_err;

  logic held_arb_err;
  logic held_ble_hit;
  logic held_wifi_det;
  logic held_wifi_ltf;
  logic held_ble_rp_err;
  logic held_wifi_rp_err;

  logic [LANES-1:0]    cfg_lane_en;
  logic [LANES*32-1:0] cfg_lane_freq;
  logic [LANES*32-1:0] cfg_lane_aa;
  logic [LANES*12-1:0] cfg_lane_thresh;
  logic                cfg_wifi_en;
  logic [7:0]          cfg_t128;
  logic [7:0]          cfg_t512;
  logic [24:0]         cfg_rmin128;
  logic [24:0]         cfg_rmin512;
  logic [10:0]         cfg_stf_len;
  logic [10:0]         cfg_ltf_len;
  logic                cfg_ltf_alone;
  logic [8:0]          cfg_veto;
  logic                cfg_prio;
  logic                inj_arm;
  logic [1:0]          inj_bit;
  logic                err_clear;

  logic [LANES-1:0]    lane_hit;
  logic [LANES*32-1:0] lane_hit_time;

  // resets
  reset_sync u_rst_sync (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset(rst)
  );

  reset_sync u_arst_sync (
    .clk(aclk),
    .reset_n(aresetn),
    .test_mode(test_mode),
    .reset(arst)
  );

  // samples
  sample_in u_sample_in (
    .clk(clk),
    .rst(rst),
    .rf_valid(rf_valid),
    .rf_i(rf_i),
    .rf_q(rf_q),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_index(smp_index)
  );

  // antenna switch and replay
  arbiter u_arbiter (
    .clk(clk),
    .rst(rst),
    .ble_req(ble_req),
    .wifi_req(wifi_req),
    .cfg_prio(cfg_prio),
    .inj_arm(inj_arm),
    .inj_bit(inj_bit),
    .err_clear(err_clear),
    .ble_gnt(ble_gnt),
    .wifi_gnt(wifi_gnt),
    .ble_gnt_next(ble_gnt_next),
    .wifi_gnt_next(wifi_gnt_next),
    .ant_sel(ant_sel),
    .ant_err(ant_err),
    .ev_arb_err(ev_arb_err)
  );

  ring u_ring (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_index(smp_index),
    .ble_gnt_next(ble_gnt_next),
    .wifi_gnt_next(wifi_gnt_next),
    .ble_rp_start(ble_rp_start),
    .ble_rp_ptr(ble_rp_ptr),
    .ble_rp_ready(ble_rp_ready),
    .wifi_rp_start(wifi_rp_start),
    .wifi_rp_ptr(wifi_rp_ptr),
    .wifi_rp_ready(wifi_rp_ready),
    .ble_rp_valid(ble_rp_valid),
    .ble_rp_data(ble_rp_data),
    .ble_rp_err(ble_rp_err),
    .wifi_rp_valid(wifi_rp_valid),
    .wifi_rp_data(wifi_rp_data),
    .wifi_rp_err(wifi_rp_err),
    .ev_ble_rp_err(ev_ble_rp_err),
    .ev_wifi_rp_err(ev_wifi_rp_err)
  );

  // detectors
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    ble_lane u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .smp_valid(smp_valid),
      .smp_i(smp_i),
      .smp_q(smp_q),
      .smp_index(smp_index),
      .cfg_enable(cfg_lane_en[k]),
      .cfg_freq(cfg_lane_freq[k*32 +: 32]),
      .cfg_aa(cfg_lane_aa[k*32 +: 32]),
      .cfg_thresh(cfg_lane_thresh[k*12 +: 12]),
      .hit(lane_hit[k]),
      .hit_time(lane_hit_time[k*32 +: 32])
    );
  end

  ble_hits #(
    .LANES(LANES)
  ) u_hits (
    .clk(clk),
    .rst(rst),
    .hit(lane_hit),
    .hit_time(lane_hit_time),
    .ble_hit_valid(ble_hit_valid),
    .ble_hit_lane(ble_hit_lane),
    .ble_hit_time(ble_hit_time)
  );

  wifi_det u_wifi_det (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_index(smp_index),
    .cfg_enable(cfg_wifi_en),
    .cfg_t128(cfg_t128),
    .cfg_t512(cfg_t512),
    .cfg_rmin128(cfg_rmin128),
    .cfg_rmin512(cfg_rmin512),
    .cfg_stf_len(cfg_stf_len),
    .cfg_ltf_len(cfg_ltf_len),
    .cfg_ltf_alone(cfg_ltf_alone),
    .cfg_veto(cfg_veto),
    .wifi_det(wifi_det),
    .wifi_det_time(wifi_det_time),
    .wifi_ltf(wifi_ltf),
    .wifi_cfo(wifi_cfo),
    .wifi_cfo_valid(wifi_cfo_valid)
  );

  // events
  event_hold u_hold_arb_err (
    .clk(clk),
    .rst(rst),
    .pulse(ev_arb_err),
    .held(held_arb_err)
  );

  event_hold u_hold_ble_hit (
    .clk(clk),
    .rst(rst),
    .pulse(ble_hit_valid),
    .held(held_ble_hit)
  );

  event_hold u_hold_wifi_det (
    .clk(clk),
    .rst(rst),
    .pulse(wifi_det),
    .held(held_wifi_det)
  );

  event_hold u_hold_wifi_ltf (
    .clk(clk),
    .rst(rst),
    .pulse(wifi_ltf),
    .held(held_wifi_ltf)
  );

  event_hold u_hold_ble_rp_err (
    .clk(clk),
    .rst(rst),
    .pulse(ev_ble_rp_err),
    .held(held_ble_rp_err)
  );

  event_hold u_hold_wifi_rp_err (
    .clk(clk),
    .rst(rst),
    .pulse(ev_wifi_rp_err),
    .held(held_wifi_rp_err)
  );

  // registers
  axi_regs #(
    .LANES(LANES)
  ) u_axi_regs (
    .aclk(aclk),
    .arst(arst),
    .clk_rst(rst),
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
    .ev_arb_err(held_arb_err),
    .ev_ble_hit(held_ble_hit),
    .ev_wifi_det(held_wifi_det),
    .ev_wifi_ltf(held_wifi_ltf),
    .ev_ble_rp_err(held_ble_rp_err),
    .ev_wifi_rp_err(held_wifi_rp_err),
    .irq(irq),
    .cfg_lane_en(cfg_lane_en),
    .cfg_lane_freq(cfg_lane_freq),
    .cfg_lane_aa(cfg_lane_aa),
    .cfg_lane_thresh(cfg_lane_thresh),
    .cfg_wifi_en(cfg_wifi_en),
    .cfg_t128(cfg_t128),
    .cfg_t512(cfg_t512),
    .cfg_rmin128(cfg_rmin128),
    .cfg_rmin512(cfg_rmin512),
    .cfg_stf_len(cfg_stf_len),
    .cfg_ltf_len(cfg_ltf_len),
    .cfg_ltf_alone(cfg_ltf_alone),
    .cfg_veto(cfg_veto),
    .cfg_prio(cfg_prio),
    .inj_arm(inj_arm),
    .inj_bit(inj_bit),
    .err_clear(err_clear)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = 16'd0;

endmodule
