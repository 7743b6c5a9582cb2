`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_SHIFTS = 256;
  localparam int MAX_LENGTH = 8192;
  localparam real HALF_PERIOD_NS = 20.0;

  logic        clk;
  logic        aclk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  pdet dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(1'b1),
    .aresetn(1'b1),
    .rf_valid(1'b0),
    .rf_i(12'd0),
    .rf_q(12'd0),
    .ble_req(1'b0),
    .wifi_req(1'b0),
    .ble_gnt(),
    .wifi_gnt(),
    .ble_rp_start(1'b0),
    .ble_rp_ptr(32'd0),
    .ble_rp_valid(),
    .ble_rp_ready(1'b0),
    .ble_rp_data(),
    .ble_rp_err(),
    .wifi_rp_start(1'b0),
    .wifi_rp_ptr(32'd0),
    .wifi_rp_valid(),
    .wifi_rp_ready(1'b0),
    .wifi_rp_data(),
    .wifi_rp_err(),
    .ble_hit_valid(),
    .ble_hit_lane(),
    .ble_hit_time(),
    .ant_sel(),
    .ant_err(),
    .wifi_det(),
    .wifi_det_time(),
    .wifi_ltf(),
    .wifi_cfo(),
    .wifi_cfo_valid(),
    .axi_awaddr(12'd0),
    .axi_awvalid(1'b0),
    .axi_awready(),
    .axi_wdata(32'd0),
    .axi_wstrb(4'd0),
    .axi_wvalid(1'b0),
    .axi_wready(),
    .axi_bresp(),
    .axi_bvalid(),
    .axi_bready(1'b0),
    .axi_araddr(12'd0),
    .axi_arvalid(1'b0),
    .axi_arready(),
    .axi_rdata(),
    .axi_rresp(),
    .axi_rvalid(),
    .axi_rready(1'b0),
    .irq(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at the shift period, in phase
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(HALF_PERIOD_NS);
      clk = 1'b1;
      aclk = 1'b1;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
      aclk = 1'b0;
    end
  end

  // chain lengths and inversions from the trace
  int length[CHAINS];
  int inverting[CHAINS];
  int longest;

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inverting;
    int seen[CHAINS];
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift: no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot open %s", path);
    end
    while ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_inverting) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH) begin
        $fatal(1, "scan_shift: bad line for chain %0d in %s", chain, path);
      end
      length[chain] = chain_length;
      inverting[chain] = chain_inverting;
      seen[chain]++;
    end
    $fclose(file);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (seen[k] != 1) begin
        $fatal(1, "scan_shift: %s gives chain %0d %0d times", path, k, seen[k]);
      end
      longest = length[k] > longest ? length[k] : longest;
    end
  endtask

  // A separate generator for each chain keeps chains from passing on each other's bits.
  bit pattern[CHAINS][];
  int unsigned state[CHAINS];

  task automatic make_patterns(int shifts);
    for (int k = 0; k < CHAINS; k++) begin
      pattern[k] = new[shifts];
      state[k] = 32'h9e37_79b9 * (k + 1);
      for (int t = 0; t < shifts; t++) begin
        state[k] = state[k] ^ (state[k] << 13);
        state[k] = state[k] ^ (state[k] >> 17);
        state[k] = state[k] ^ (state[k] << 5);
        pattern[k][t] = state[k][16];
      end
    end
  endtask

  // shift
  int shifts;
  int compared[CHAINS];
  int mismatches[CHAINS];
  int first_mismatch[CHAINS];
  logic expected;
  int failed;

  initial begin
    read_chains();
    shifts = longest + EXTRA_SHIFTS;
    make_patterns(shifts);
    for (int k = 0; k < CHAINS; k++) begin
      first_mismatch[k] = -1;
      scan_in[k] = pattern[k][0];
    end

    // After edge e the last flop of a chain of length L holds bit e - L of its pattern.
    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (edge_count >= length[k]) begin
          expected = pattern[k][edge_count - length[k]] ^ inverting[k][0];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (first_mismatch[k] < 0) begin
              first_mismatch[k] = edge_count;
            end
          end
        end
      end
      if (edge_count < shifts) begin
        for (int k = 0; k < CHAINS; k++) begin
          scan_in[k] = pattern[k][edge_count];
        end
      end
    end

    // verdict
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (compared[k] < EXTRA_SHIFTS || mismatches[k] != 0) begin
        failed++;
        $display("scan_shift: chain %0d of %0d flops FAILED, %0d of %0d bits wrong, the first at clock edge %0d",
                 k, length[k], mismatches[k], compared[k], first_mismatch[k]);
      end else begin
        $display("scan_shift: chain %0d of %0d flops passed, %0d bits compared", k, length[k], compared[k]);
      end
    end
    if (failed != 0) begin
      $error("scan_shift: %0d of %0d chains do not flush", failed, CHAINS);
    end else begin
      $display("scan_shift: passed, all %0d chains flush after their traced lengths", CHAINS);
    end
    $finish;
  end

endmodule
