`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real HALF_PERIOD_NS = 3.125;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 3;
  localparam int IDLE_CYCLES = 200;
  localparam int RUN_LIMIT = 20000;

  logic        clk;
  logic        aclk;
  logic        rst_n;
  logic        aresetn;
  logic        rf_valid;
  logic [11:0] rf_i;
  logic [11:0] rf_q;
  logic        ble_req;
  logic        wifi_req;
  logic        ble_gnt;
  logic        wifi_gnt;
  logic        ble_rp_start;
  logic [31:0] ble_rp_ptr;
  logic        ble_rp_valid;
  logic        ble_rp_ready;
  logic [47:0] ble_rp_data;
  logic        ble_rp_err;
  logic        wifi_rp_start;
  logic [31:0] wifi_rp_ptr;
  logic        wifi_rp_valid;
  logic        wifi_rp_ready;
  logic [47:0] wifi_rp_data;
  logic        wifi_rp_err;
  logic        ble_hit_valid;
  logic [2:0]  ble_hit_lane;
  logic [31:0] ble_hit_time;
  logic [1:0]  ant_sel;
  logic        ant_err;
  logic        wifi_det;
  logic [31:0] wifi_det_time;
  logic        wifi_ltf;
  logic [15:0] wifi_cfo;
  logic        wifi_cfo_valid;
  logic [11:0] axi_awaddr;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [11:0] axi_araddr;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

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
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(HALF_PERIOD_NS);
      clk = 1'b1;
      aclk = !aclk;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
    end
  end

  // cycle count
  int cycle;
  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // unknown outputs
  bit judging;
  int checked_cycles;
  int unknown_count;
  int rp_beats;
  int rp_errors;
  int read_responses;
  int write_responses;
  int irq_cycles;
  int hits;
  int detections;
  string waiting_for;
  int bench_errors;

  int unknown_cycles[string];
  int first_unknown[string];

  function automatic void report_unknown(string name, logic [63:0] value, int width);
    unknown_count++;
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown[name] = cycle;
      $display("reset_xcheck: %s is unknown from %t on, clk cycle %0d, value %s",
               name, $realtime, cycle, bits(value, width));
    end
    unknown_cycles[name]++;
  endfunction

  function automatic string bits(logic [63:0] value, int width);
    string text;
    text = "";
    for (int k = width - 1; k >= 0; k--) begin
      text = {text, value[k] === 1'bx ? "x" : value[k] === 1'bz ? "z" : value[k] ? "1" : "0"};
    end
    return text;
  endfunction

  function automatic void control(string name, logic [63:0] value, int width = 1);
    if ($isunknown(value)) begin
      report_unknown(name, value, width);
    end
  endfunction

  function automatic void data(string name, logic valid, logic [63:0] value, int width);
    if (valid === 1'b1 && $isunknown(value)) begin
      report_unknown({name, " with its valid high"}, value, width);
    end
  endfunction

  // Outputs are sampled at the falling clk edge, half a cycle after the flops that drive them.
  always @(negedge clk) begin
    if (judging) begin
      checked_cycles++;
      control("ble_gnt", ble_gnt);
      control("wifi_gnt", wifi_gnt);
      control("ant_sel", ant_sel, 2);
      control("ant_err", ant_err);
      control("ble_rp_valid", ble_rp_valid);
      control("ble_rp_err", ble_rp_err);
      control("wifi_rp_valid", wifi_rp_valid);
      control("wifi_rp_err", wifi_rp_err);
      control("ble_hit_valid", ble_hit_valid);
      control("wifi_det", wifi_det);
      control("wifi_ltf", wifi_ltf);
      control("wifi_cfo_valid", wifi_cfo_valid);
      control("axi_awready", axi_awready);
      control("axi_wready", axi_wready);
      control("axi_bvalid", axi_bvalid);
      control("axi_bresp", axi_bresp, 2);
      control("axi_arready", axi_arready);
      control("axi_rvalid", axi_rvalid);
      control("axi_rresp", axi_rresp, 2);
      control("irq", irq);
      data("ble_rp_data", ble_rp_valid, ble_rp_data, 48);
      data("wifi_rp_data", wifi_rp_valid, wifi_rp_data, 48);
      data("ble_hit_lane", ble_hit_valid, ble_hit_lane, 3);
      data("ble_hit_time", ble_hit_valid, ble_hit_time, 32);
      data("wifi_det_time", wifi_det, wifi_det_time, 32);
      data("wifi_cfo", wifi_cfo_valid, wifi_cfo, 16);
      data("axi_rdata", axi_rvalid, axi_rdata, 32);
      rp_beats += int'(ble_rp_valid === 1'b1 && ble_rp_ready) + int'(wifi_rp_valid === 1'b1 && wifi_rp_ready);
      rp_errors += int'(ble_rp_err === 1'b1) + int'(wifi_rp_err === 1'b1);
      irq_cycles += int'(irq === 1'b1);
      hits += int'(ble_hit_valid === 1'b1);
      detections += int'(wifi_det === 1'b1);
    end
  end

  // stimulus helpers
  task automatic clk_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // an aclk edge has just risen when clk falls with aclk high
  task automatic aclk_cycle();
    @(negedge clk);
    while (aclk !== 1'b1) begin
      @(negedge clk);
    end
  endtask

  // A handshake that never comes ends the run.
  always @(posedge clk) begin
    if (cycle > RUN_LIMIT) begin
      bench_errors++;
      $error("reset_xcheck: timed out at clk cycle %0d, waiting for %s", cycle, waiting_for);
      $finish;
    end
  end

  task automatic axi_write(logic [11:0] address, logic [31:0] value);
    aclk_cycle();
    axi_awaddr = address;
    axi_wdata = value;
    axi_wstrb = 4'hf;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    waiting_for = "axi_awready";
    while (axi_awready !== 1'b1) begin
      @(negedge clk);
    end
    aclk_cycle();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    waiting_for = "axi_bvalid";
    while (axi_bvalid !== 1'b1) begin
      @(negedge clk);
    end
    write_responses++;
    aclk_cycle();
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] value);
    aclk_cycle();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    waiting_for = "axi_arready";
    while (axi_arready !== 1'b1) begin
      @(negedge clk);
    end
    aclk_cycle();
    axi_arvalid = 1'b0;
    waiting_for = "axi_rvalid";
    while (axi_rvalid !== 1'b1) begin
      @(negedge clk);
    end
    value = axi_rdata;
    read_responses++;
    aclk_cycle();
  endtask

  // samples for the ring and the detectors
  int unsigned noise;
  int samples_sent;

  task automatic send_samples(int count);
    repeat (count) begin
      noise = noise * 1103515245 + 12345;
      rf_valid = 1'b1;
      rf_i = noise[27:16];
      rf_q = noise[15:4];
      @(negedge clk);
      samples_sent++;
    end
    rf_valid = 1'b0;
  endtask

  // sequence
  logic [31:0] read_value;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    judging = 1'b0;
    noise = 32'h1234_5678;
    samples_sent = 0;
    rst_n = 1'b0;
    aresetn = 1'b0;
    rf_valid = 1'b0;
    rf_i = 12'd0;
    rf_q = 12'd0;
    ble_req = 1'b0;
    wifi_req = 1'b0;
    ble_rp_start = 1'b0;
    ble_rp_ptr = 32'd0;
    ble_rp_ready = 1'b0;
    wifi_rp_start = 1'b0;
    wifi_rp_ptr = 32'd0;
    wifi_rp_ready = 1'b0;
    axi_awaddr = 12'd0;
    axi_awvalid = 1'b0;
    axi_wdata = 32'd0;
    axi_wstrb = 4'd0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    axi_araddr = 12'd0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'd0;

    // both resets low for their minimum number of edges
    // Half a cycle in, before the reset reaches them, the flops must still be unknown, or the run is not from X.
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge aclk);
        @(negedge clk);
        aresetn = 1'b1;
      end
      begin
        @(negedge clk);
        if (!$isunknown({ble_gnt, wifi_gnt, ant_sel, ant_err, ble_rp_valid, wifi_rp_valid, irq, axi_rvalid, axi_bvalid})) begin
          bench_errors++;
          $error("reset_xcheck: outputs are known before the reset reaches the flops, which did not start unknown");
        end
      end
    join

    // the aclk domain leaves reset at its second edge with aresetn high, four clk edges on
    clk_cycles(4 + SETTLE_CYCLES);
    judging = 1'b1;
    $display("reset_xcheck: checking from %t, clk cycle %0d", $realtime, cycle);
    clk_cycles(IDLE_CYCLES);

    // registers
    axi_read(12'h000, read_value);
    if (read_value[31:16] !== 16'h5044) begin
      bench_errors++;
      $error("reset_xcheck: ID read %h", read_value);
    end
    axi_write(12'h014, 32'h0000_003f);
    axi_write(12'h00c, 32'h0000_0001);

    // samples, then a replay by each radio
    send_samples(300);
    ble_req = 1'b1;
    waiting_for = "ble_gnt";
    while (ble_gnt !== 1'b1) begin
      @(negedge clk);
    end
    ble_rp_ptr = samples_sent - 200;
    ble_rp_start = 1'b1;
    ble_rp_ready = 1'b1;
    @(negedge clk);
    ble_rp_start = 1'b0;
    send_samples(40);
    clk_cycles(20);
    ble_req = 1'b0;
    ble_rp_ready = 1'b0;
    clk_cycles(10);

    // a pointer ahead of the newest sample ends in a replay error
    wifi_req = 1'b1;
    waiting_for = "wifi_gnt";
    while (wifi_gnt !== 1'b1) begin
      @(negedge clk);
    end
    wifi_rp_ptr = samples_sent + 1000;
    wifi_rp_start = 1'b1;
    wifi_rp_ready = 1'b1;
    @(negedge clk);
    wifi_rp_start = 1'b0;
    clk_cycles(20);
    wifi_req = 1'b0;
    wifi_rp_ready = 1'b0;
    clk_cycles(10);
    axi_read(12'h010, read_value);

    // lanes and the Wi-Fi detector running on samples
    axi_write(12'h004, 32'h0000_003f);
    axi_write(12'h030, 32'h0000_0100);
    axi_write(12'h008, 32'h0000_0001);
    send_samples(1500);
    axi_read(12'h010, read_value);
    axi_write(12'h004, 32'h0000_0000);
    axi_write(12'h008, 32'h0000_0000);
    clk_cycles(50);

    // verdict
    judging = 1'b0;
    $display("reset_xcheck: %0d clk cycles checked, %0d samples, %0d replay beats, %0d replay errors, %0d reads, %0d writes, %0d cycles with irq, %0d hits, %0d detections",
             checked_cycles, samples_sent, rp_beats, rp_errors, read_responses, write_responses, irq_cycles, hits, detections);
    if (rp_beats == 0 || rp_errors == 0 || irq_cycles == 0) begin
      bench_errors++;
      $error("reset_xcheck: the traffic did not reach the replay ports and irq");
    end
    foreach (unknown_cycles[name]) begin
      $display("reset_xcheck: %s unknown in %0d checked cycles, the first at clk cycle %0d", name, unknown_cycles[name], first_unknown[name]);
    end
    if (unknown_count != 0) begin
      $error("reset_xcheck: %0d unknown output values after reset", unknown_count);
    end else if (bench_errors == 0) begin
      $display("reset_xcheck: passed, no unknown control output after reset");
    end
    $finish;
  end

endmodule
