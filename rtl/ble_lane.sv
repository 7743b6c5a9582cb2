module ble_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic [31:0] smp_index,
  input  logic        cfg_enable,
  input  logic [31:0] cfg_freq,
  input  logic [31:0] cfg_aa,
  input  logic [11:0] cfg_thresh,
  output logic        hit,
  output logic [31:0] hit_time
);

  logic enable_delayed;
  logic clear;
  logic clock_on;
  logic lane_clk;
  logic [5:0] phase;

  logic        in_valid;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic [1:0]  in_flags;
  logic [28:0] instant_index;
  logic [28:0] soft_index;
  logic        take_instant;
  logic        instant_clk;
  logic        soft_index_clk;

  logic        mixed_valid;
  logic [12:0] mixed_i;
  logic [12:0] mixed_q;
  logic [1:0]  mixed_flags;

  logic        decimated_valid;
  logic [13:0] decimated_i;
  logic [13:0] decimated_q;
  logic        decimated_output;

  logic        product_valid;
  logic [28:0] product_r;
  logic [28:0] product_i;

  logic        soft_valid;
  logic [4:0]  soft_sample;

  // enable and clock gate
  // The enable waits two cycles to meet the sample that was at the pins with
  // it. The clock runs one edge past a disable so that clear acts.
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_delayed <= 1'b0;
      clear <= 1'b1;
      clock_on <= 1'b1;
    end else begin
      enable_delayed <= cfg_enable;
      clear <= !enable_delayed;
      clock_on <= enable_delayed || !clear;
    end
  end

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_on),
    .scan_en(scan_en),
    .gated_clk(lane_clk)
  );

  // sample number modulo 40
  // The count runs on where the index wraps, so every decimation interval
  // stays 20 samples. Instants still end in 111, as 2^32 is a multiple of 8.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 6'd0;
    end else if (smp_valid) begin
      if (phase == 6'd39) begin
        phase <= 6'd0;
      end else begin
        phase <= phase + 6'd1;
      end
    end
  end

  // input register
  always_ff @(posedge lane_clk) begin
    if (clear) begin
      in_valid <= 1'b0;
      in_i <= 12'd0;
      in_q <= 12'd0;
      in_flags <= 2'd0;
    end else begin
      in_valid <= smp_valid;
      in_i <= smp_i;
      in_q <= smp_q;
      in_flags <= {phase == 6'd39, phase == 6'd19 || phase == 6'd39};
    end
  end

  // instant index
  assign take_instant = smp_valid && phase == 6'd39;

  clock_gate u_instant_gate (
    .clk(lane_clk),
    .enable(take_instant || clear),
    .scan_en(scan_en),
    .gated_clk(instant_clk)
  );

  always_ff @(posedge instant_clk) begin
    if (clear) begin
      instant_index <= 29'd0;
    end else begin
      instant_index <= smp_index[31:3];
    end
  end

  nco_mixer u_mixer (
    .clk(lane_clk),
    .clear(clear),
    .in_valid(in_valid),
    .in_i(in_i),
    .in_q(in_q),
    .in_flags(in_flags),
    .freq(cfg_freq),
    .out_valid(mixed_valid),
    .out_i(mixed_i),
    .out_q(mixed_q),
    .out_flags(mixed_flags)
  );

  cic_decimator u_cic (
    .clk(lane_clk),
    .clear(clear),
    .scan_en(scan_en),
    .in_valid(mixed_valid),
    .in_i(mixed_i),
    .in_q(mixed_q),
    .in_decimate(mixed_flags[0]),
    .in_output(mixed_flags[1]),
    .out_valid(decimated_valid),
    .out_i(decimated_i),
    .out_q(decimated_q),
    .out_output(decimated_output)
  );

  channel_fir u_fir (
    .clk(lane_clk),
    .clear(clear),
    .scan_en(scan_en),
    .in_valid(decimated_valid),
    .in_i(decimated_i),
    .in_q(decimated_q),
    .in_output(decimated_output),
    .product_valid(product_valid),
    .product_r(product_r),
    .product_i(product_i)
  );

  fm_discriminator u_discriminator (
    .clk(lane_clk),
    .clear(clear),
    .scan_en(scan_en),
    .in_valid(product_valid),
    .in_r(product_r),
    .in_i(product_i),
    .out_valid(soft_valid),
    .out_soft(soft_sample)
  );

  aa_correlator u_correlator (
    .clk(lane_clk),
    .clear(clear),
    .enable(cfg_enable),
    .scan_en(scan_en),
    .in_valid(soft_valid),
    .in_soft(soft_sample),
    .access_address(cfg_aa),
    .threshold(cfg_thresh),
    .hit(hit)
  );

  // hit time
  // The next instant overwrites instant_index before this hit, so the index
  // moves on with the cross product. An instant index always ends in 111.
  clock_gate u_soft_index_gate (
    .clk(lane_clk),
    .enable(product_valid || clear),
    .scan_en(scan_en),
    .gated_clk(soft_index_clk)
  );

  always_ff @(posedge soft_index_clk) begin
    if (clear) begin
      soft_index <= 29'd0;
    end else begin
      soft_index <= instant_index;
    end
  end

  assign hit_time = {soft_index, 3'b111};

endmodule
