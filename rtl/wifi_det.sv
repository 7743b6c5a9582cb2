module wifi_det (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic [31:0] smp_index,
  input  logic        cfg_enable,
  input  logic [7:0]  cfg_t128,
  input  logic [7:0]  cfg_t512,
  input  logic [24:0] cfg_rmin128,
  input  logic [24:0] cfg_rmin512,
  input  logic [10:0] cfg_stf_len,
  input  logic [10:0] cfg_ltf_len,
  input  logic        cfg_ltf_alone,
  input  logic [8:0]  cfg_veto,
  output logic        wifi_det,
  output logic [31:0] wifi_det_time,
  output logic        wifi_ltf,
  output logic [15:0] wifi_cfo,
  output logic        wifi_cfo_valid
);

  logic enable_seen;
  logic active;
  logic active_last;
  logic gate_enable;
  logic gated_clk;
  logic memory_clk;
  logic clear;

  logic               lead;
  logic               started;
  logic [9:0]         fill;
  logic [9:1]         valid;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [11:0] sample128_i;
  logic signed [11:0] sample128_q;
  logic signed [11:0] sample512_i;
  logic signed [11:0] sample512_q;
  logic               lag128_ready;
  logic               lag512_ready;
  logic [8:2]         full128;
  logic [8:2]         full512;

  logic [22:0] square_i;
  logic [22:0] square_q;
  logic [15:0] energy [3:4];

  logic               lag128_enable;
  logic               lag128_write;
  logic [7:0]         lag128_address;
  logic [47:0]        lag128_write_data;
  logic [47:0]        lag128_read_data;
  logic               window128_enable;
  logic               window128_write;
  logic [7:0]         window128_address;
  logic [63:0]        window128_write_data;
  logic [63:0]        window128_read_data;
  logic               lag512_enable;
  logic               lag512_write;
  logic [7:0]         lag512_address;
  logic [47:0]        lag512_write_data;
  logic [47:0]        lag512_read_data;
  logic               window512_enable;
  logic               window512_write;
  logic [7:0]         window512_address;
  logic [63:0]        window512_write_data;
  logic [63:0]        window512_read_data;

  logic signed [11:0] unused_lag_i;
  logic signed [11:0] unused_lag_q;
  logic signed [11:0] lag512_i;
  logic signed [11:0] lag512_q;
  logic [22:0]        power128;
  logic [24:0]        power512;
  logic signed [17:0] normalized_r;
  logic signed [17:0] normalized_i;
  logic signed [17:0] unused_r;
  logic signed [17:0] unused_i;
  logic               qualified128;
  logic               qualified512;
  logic               eligible128;
  logic               eligible512;

  logic        veto;
  logic [8:6]  veto_delay;
  logic [4:0]  phase;
  logic [24:0] stored_power [16];
  logic        power_recent;
  logic [8:7]  power_recent_delay;

  logic signed [17:0] offset_r [7:9];
  logic signed [17:0] offset_i [7:9];

  logic        run128;
  logic        run512;
  logic [10:0] count128;
  logic [10:0] count512;
  logic        detect;
  logic        long_field;
  logic [11:0] ltf_window;
  logic [31:0] expected_index;

  logic        angle_valid;
  logic [15:0] angle;
  logic [2:0]  angle_delay_valid;
  logic [14:0] angle_delay [3];
  logic [15:1] cfo_high;

  // enable, aligned with the sample at the input
  // The detector takes a sample if it was enabled when the sample was taken
  // at the pins, two cycles before the sample reaches this unit.
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_seen <= 1'b0;
      active <= 1'b0;
      active_last <= 1'b0;
    end else begin
      enable_seen <= cfg_enable;
      active <= enable_seen;
      active_last <= active;
    end
  end

  // clock gate
  // The clock runs one cycle past the fall of the enable so that the clear
  // reaches every register before it stops.
  assign gate_enable = rst | active | active_last;
  assign clear = rst | ~active;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // The lag and window memories have a gate of their own, since their clock
  // runs on an early branch apart from the register tree.
  clock_gate u_memory_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (memory_clk)
  );

  // input stage
  // Each lag path has its own copy of the sample, which fans out to its
  // multipliers, and the power and veto share a third.
  assign lead = smp_valid & active;

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      valid[1] <= 1'b0;
      sample_i <= '0;
      sample_q <= '0;
      sample128_i <= '0;
      sample128_q <= '0;
      sample512_i <= '0;
      sample512_q <= '0;
      started <= 1'b0;
    end else begin
      valid[1] <= lead;
      sample_i <= smp_i;
      sample_q <= smp_q;
      sample128_i <= smp_i;
      sample128_q <= smp_q;
      sample512_i <= smp_i;
      sample512_q <= smp_q;
      started <= started | lead;
    end
  end

  // fill count
  // The lag flags are registered with the count so that no compare sits in
  // front of the products.
  always_ff @(posedge gated_clk) begin
    if (clear) begin
      fill <= '0;
      lag128_ready <= 1'b0;
      lag512_ready <= 1'b0;
    end else if (valid[1]) begin
      if (fill != 10'd1023) begin
        fill <= fill + 1'b1;
      end
      lag128_ready <= fill >= 10'd127;
      lag512_ready <= fill >= 10'd511;
    end
  end

  // stage valids and window fill
  always_ff @(posedge gated_clk) begin
    if (clear) begin
      valid[9:2] <= '0;
      full128 <= '0;
      full512 <= '0;
    end else begin
      valid[9:2] <= valid[8:1];
      full128 <= {full128[7:2], fill >= 10'd255};
      full512 <= {full512[7:2], fill == 10'd1023};
    end
  end

  // sample power
  always_ff @(posedge gated_clk) begin
    if (clear) begin
      square_i <= '0;
      square_q <= '0;
      energy[3] <= '0;
      energy[4] <= '0;
    end else begin
      square_i <= 23'(sample_i * sample_i);
      square_q <= 23'(sample_q * sample_q);
      energy[3] <= 16'((24'(square_i) + 24'(square_q) + 24'd128) >> 8);
      energy[4] <= energy[3];
    end
  end

  // lag of 128
  wifi_lag #(
    .LAG (128)
  ) u_path128 (
    .clk               (gated_clk),
    .clear             (clear),
    .sample_lead       (lead),
    .sample_valid      (valid[1]),
    .sample_i          (sample128_i),
    .sample_q          (sample128_q),
    .lag_ready         (lag128_ready),
    .product_valid     (valid[3]),
    .term_valid        (valid[4]),
    .energy            (energy[4]),
    .threshold         (cfg_t128),
    .power_min         (cfg_rmin128),
    .eligible          (eligible128),
    .lag_i             (unused_lag_i),
    .lag_q             (unused_lag_q),
    .power             (power128),
    .normalized_r      (normalized_r),
    .normalized_i      (normalized_i),
    .qualified         (qualified128),
    .lag_enable        (lag128_enable),
    .lag_write         (lag128_write),
    .lag_address       (lag128_address),
    .lag_write_data    (lag128_write_data),
    .lag_read_data     (lag128_read_data),
    .window_enable     (window128_enable),
    .window_write      (window128_write),
    .window_address    (window128_address),
    .window_write_data (window128_write_data),
    .window_read_data  (window128_read_data)
  );

  sram_256x48 u_lag128 (
    .clk        (memory_clk),
    .test_mode  (test_mode),
    .enable     (lag128_enable),
    .write      (lag128_write),
    .address    (lag128_address),
    .write_data (lag128_write_data),
    .read_data  (lag128_read_data)
  );

  sram_256x64 u_win128 (
    .clk        (memory_clk),
    .test_mode  (test_mode),
    .enable     (window128_enable),
    .write      (window128_write),
    .address    (window128_address),
    .write_data (window128_write_data),
    .read_data  (window128_read_data)
  );

  // lag of 512
  wifi_lag #(
    .LAG (512)
  ) u_path512 (
    .clk               (gated_clk),
    .clear             (clear),
    .sample_lead       (lead),
    .sample_valid      (valid[1]),
    .sample_i          (sample512_i),
    .sample_q          (sample512_q),
    .lag_ready         (lag512_ready),
    .product_valid     (valid[3]),
    .term_valid        (valid[4]),
    .energy            (energy[4]),
    .threshold         (cfg_t512),
    .power_min         (cfg_rmin512),
    .eligible          (eligible512),
    .lag_i             (lag512_i),
    .lag_q             (lag512_q),
    .power             (power512),
    .normalized_r      (unused_r),
    .normalized_i      (unused_i),
    .qualified         (qualified512),
    .lag_enable        (lag512_enable),
    .lag_write         (lag512_write),
    .lag_address       (lag512_address),
    .lag_write_data    (lag512_write_data),
    .lag_read_data     (lag512_read_data),
    .window_enable     (window512_enable),
    .window_write      (window512_write),
    .window_address    (window512_address),
    .window_write_data (window512_write_data),
    .window_read_data  (window512_read_data)
  );

  sram_256x48 u_lag512 (
    .clk        (memory_clk),
    .test_mode  (test_mode),
    .enable     (lag512_enable),
    .write      (lag512_write),
    .address    (lag512_address),
    .write_data (lag512_write_data),
    .read_data  (lag512_read_data)
  );

  sram_256x64 u_win512 (
    .clk        (memory_clk),
    .test_mode  (test_mode),
    .enable     (window512_enable),
    .write      (window512_write),
    .address    (window512_address),
    .write_data (window512_write_data),
    .read_data  (window512_read_data)
  );

  // tone veto
  tone_veto u_tone_veto (
    .clk            (gated_clk),
    .clear          (clear),
    .sample_valid   (valid[1]),
    .negative_i     (sample_i[11]),
    .negative_q     (sample_q[11]),
    .lag_negative_i (lag512_i[11]),
    .lag_negative_q (lag512_q[11]),
    .threshold      (cfg_veto),
    .veto           (veto)
  );

  // stored power of the 512 lag
  // The phase follows the index of the sample whose window sums are current.
  always_ff @(posedge gated_clk) begin
    if (clear) begin
      phase <= '0;
    end else if (lead && !started) begin
      phase <= smp_index[4:0];
    end else if (valid[5]) begin
      phase <= phase + 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      for (int k = 0; k < 16; k++) begin
        stored_power[k] <= '0;
      end
    end else if (valid[5] && phase == 5'd31) begin
      stored_power[0] <= power512;
      for (int k = 1; k < 16; k++) begin
        stored_power[k] <= stored_power[k-1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      power_recent <= 1'b0;
    end else begin
      power_recent <= {power512, 2'b00} >= 27'(stored_power[15]);
    end
  end

  // eligibility
  always_ff @(posedge gated_clk) begin
    if (clear) begin
      veto_delay <= '0;
      power_recent_delay <= '0;
    end else begin
      veto_delay <= {veto_delay[7:6], veto};
      power_recent_delay <= {power_recent_delay[7], power_recent};
    end
  end

  assign eligible128 = full128[8] & ~veto_delay[8];
  assign eligible512 = full512[8] & ~veto_delay[8] & power_recent_delay[8];

  // offset vector of the 128 lag
  always_ff @(posedge gated_clk) begin
    if (clear) begin
      for (int k = 7; k <= 9; k++) begin
        offset_r[k] <= '0;
        offset_i[k] <= '0;
      end
    end else begin
      offset_r[7] <= normalized_r;
      offset_i[7] <= normalized_i;
      for (int k = 8; k <= 9; k++) begin
        offset_r[k] <= offset_r[k-1];
        offset_i[k] <= offset_i[k-1];
      end
    end
  end

  // plateau counters
  assign run128 = valid[9] & qualified128;
  assign run512 = valid[9] & qualified512 & ~qualified128;
  assign detect = run128 && (12'(count128) + 12'd1 == 12'(cfg_stf_len));
  // WIFI_CTRL bit 1 reports the long field outside the window too, as without the window.
  assign long_field = run512 && (12'(count512) + 12'd1 == 12'(cfg_ltf_len)) && (ltf_window != '0 || cfg_ltf_alone);

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      count128 <= '0;
      count512 <= '0;
    end else if (valid[9]) begin
      if (!run128) begin
        count128 <= '0;
      end else if (count128 != 11'd2047) begin
        count128 <= count128 + 1'b1;
      end
      if (!run512) begin
        count512 <= '0;
      end else if (count512 != 11'd2047) begin
        count512 <= count512 + 1'b1;
      end
    end
  end

  // long field window
  // A long field is reported only in the 2,560 samples after a detection, the length of
  // both training fields, because a preamble's long field follows its short one. Several
  // BLE packets on the air together can pass the 512-lag metric without a short field.
  always_ff @(posedge gated_clk) begin
    if (clear) begin
      ltf_window <= '0;
    end else if (detect) begin
      ltf_window <= 12'd2560;
    end else if (valid[9] && ltf_window != '0) begin
      ltf_window <= ltf_window - 1'b1;
    end
  end

  // detection time
  // The index is loaded with the first sample and then follows the samples
  // leaving the compare stage.
  always_ff @(posedge gated_clk) begin
    if (clear) begin
      expected_index <= '0;
    end else if (lead && !started) begin
      expected_index <= smp_index;
    end else if (valid[9]) begin
      expected_index <= expected_index + 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      wifi_det <= 1'b0;
      wifi_ltf <= 1'b0;
      wifi_det_time <= '0;
    end else begin
      wifi_det <= detect;
      wifi_ltf <= long_field;
      if (detect) begin
        wifi_det_time <= expected_index;
      end
    end
  end

  // offset angle
  cordic_angle #(
    .WIDTH      (18),
    .ITERATIONS (16)
  ) u_cordic (
    .clk   (gated_clk),
    .clear (clear),
    .load  (detect),
    .x     (offset_r[9]),
    .y     (offset_i[9]),
    .valid (angle_valid),
    .angle (angle)
  );

  // offset delay
  // The angle is ready 16 cycles after the detection and is held three more
  // cycles to meet the fixed distance of 20 on the pins. Bit 0 of the angle
  // is a constant and is not delayed.
  always_ff @(posedge gated_clk) begin
    if (clear) begin
      angle_delay_valid <= '0;
      for (int k = 0; k < 3; k++) begin
        angle_delay[k] <= '0;
      end
      wifi_cfo_valid <= 1'b0;
      cfo_high <= '0;
    end else begin
      angle_delay_valid <= {angle_delay_valid[1:0], angle_valid};
      angle_delay[0] <= angle[15:1];
      angle_delay[1] <= angle_delay[0];
      angle_delay[2] <= angle_delay[1];
      wifi_cfo_valid <= angle_delay_valid[2];
      if (angle_delay_valid[2]) begin
        cfo_high <= angle_delay[2];
      end
    end
  end

  assign wifi_cfo = {cfo_high, angle[0]};

endmodule
