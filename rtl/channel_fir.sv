module channel_fir (
  input  logic        clk,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [13:0] in_i,
  input  logic [13:0] in_q,
  input  logic        in_output,
  output logic        product_valid,
  output logic [28:0] product_r,
  output logic [28:0] product_i
);

  // Taps 0 and 32 are zero, so the taps are read as soon as w[k-1] is in the
  // history, I and then Q through one multiplier. w[k] waits in the comb, which
  // holds it for 17 cycles, until the last read, and its arrival starts the
  // cross product with z[m-1].
  localparam logic [3:0] LAST_TAP = 4'd12;
  localparam logic [4:0] LAST_READ = 5'd25;
  localparam logic [4:0] TAKE_FILTERED_R = 5'd15;
  localparam logic [4:0] TAKE_FILTERED_I = 5'd28;
  localparam logic [2:0] LAST_CROSS_READ = 3'd3;
  localparam logic [2:0] TAKE_CROSS_R = 3'd4;
  localparam logic [2:0] LAST_CROSS_STEP = 3'd5;

  function automatic logic [14:0] tap_coefficient(input logic [3:0] k);
    case (k)
      4'd0: tap_coefficient = -15'sd44;
      4'd1: tap_coefficient = -15'sd86;
      4'd2: tap_coefficient = -15'sd90;
      4'd3: tap_coefficient = 15'sd191;
      4'd4: tap_coefficient = 15'sd381;
      4'd5: tap_coefficient = 15'sd370;
      4'd6: tap_coefficient = -15'sd665;
      4'd7: tap_coefficient = -15'sd1248;
      4'd8: tap_coefficient = -15'sd1176;
      4'd9: tap_coefficient = 15'sd2273;
      4'd10: tap_coefficient = 15'sd5044;
      4'd11: tap_coefficient = 15'sd7327;
      default: tap_coefficient = 15'sd8211;
    endcase
  endfunction

  // saturation to 14 bits
  function automatic logic [13:0] saturate(input logic [29:0] value);
    if (value[29] != value[28]) begin
      saturate = value[29] ? 14'h2000 : 14'h1FFF;
    end else begin
      saturate = value[28:15];
    end
  endfunction

  logic [30:0][13:0] history_i;
  logic [30:0][13:0] history_q;
  logic              history_clk;
  logic              shift_allowed;
  logic              shift;
  logic              arrival_waiting;

  logic       reading;
  logic [4:0] step;
  logic       read_q;
  logic [3:0] tap;
  logic       output_pending;
  logic       crossing;
  logic [2:0] cross_step;

  logic [13:0] filtered_r;
  logic [13:0] filtered_i;
  logic [13:0] previous_r;
  logic [13:0] previous_i;
  logic [28:0] cross_r;
  logic        take_filtered;
  logic        take_previous;
  logic        take_cross_r;
  logic        filtered_clk;
  logic        previous_clk;
  logic        cross_r_clk;

  logic [13:0] near_tap_i;
  logic [13:0] near_tap_q;
  logic [13:0] far_tap_i;
  logic [13:0] far_tap_q;

  logic               read_active;
  logic               read_first;
  logic               read_negate;
  logic signed [14:0] operand_near;
  logic signed [14:0] operand_far;
  logic signed [14:0] read_coefficient;

  logic               pair_active;
  logic               pair_first;
  logic signed [14:0] pair;
  logic signed [14:0] coefficient;

  logic               multiply_active;
  logic               multiply_first;
  logic signed [22:0] high_product;
  logic signed [22:0] low_product;

  logic signed [29:0] accumulator;

  // history
  assign shift_allowed = !reading || step >= LAST_READ;
  assign shift = (in_valid || arrival_waiting) && shift_allowed;

  clock_gate u_history_gate (
    .clk(clk),
    .enable(shift || clear),
    .scan_en(scan_en),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (clear) begin
      history_i <= '0;
      history_q <= '0;
    end else begin
      history_i <= {history_i[29:0], in_i};
      history_q <= {history_q[29:0], in_q};
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (clear) begin
      arrival_waiting <= 1'b0;
      reading <= 1'b0;
      step <= 5'd0;
      read_q <= 1'b0;
      tap <= 4'd0;
      output_pending <= 1'b0;
      crossing <= 1'b0;
      cross_step <= 3'd0;
    end else begin
      arrival_waiting <= (in_valid || arrival_waiting) && !shift_allowed;
      if (in_valid && !in_output) begin
        reading <= 1'b1;
        step <= 5'd0;
        read_q <= 1'b0;
        tap <= 4'd0;
      end else if (reading) begin
        step <= step + 5'd1;
        if (tap == LAST_TAP) begin
          read_q <= 1'b1;
          tap <= 4'd0;
        end else begin
          tap <= tap + 4'd1;
        end
        if (step == TAKE_FILTERED_I) begin
          reading <= 1'b0;
        end
      end
      if (in_valid && in_output) begin
        output_pending <= 1'b1;
      end else if (output_pending && !reading && !crossing) begin
        output_pending <= 1'b0;
      end
      if (output_pending && !reading && !crossing) begin
        crossing <= 1'b1;
        cross_step <= 3'd0;
      end else if (crossing) begin
        cross_step <= cross_step + 3'd1;
        if (cross_step == LAST_CROSS_STEP) begin
          crossing <= 1'b0;
        end
      end
    end
  end

  // tap pairs
  // Tap t of the pair (t, 32 - t) sits at history position t - 1.
  always_comb begin
    case (tap)
      4'd0: begin
        near_tap_i = history_i[0];
        near_tap_q = history_q[0];
        far_tap_i = history_i[30];
        far_tap_q = history_q[30];
      end
      4'd1: begin
        near_tap_i = history_i[1];
        near_tap_q = history_q[1];
        far_tap_i = history_i[29];
        far_tap_q = history_q[29];
      end
      4'd2: begin
        near_tap_i = history_i[2];
        near_tap_q = history_q[2];
        far_tap_i = history_i[28];
        far_tap_q = history_q[28];
      end
      4'd3: begin
        near_tap_i = history_i[4];
        near_tap_q = history_q[4];
        far_tap_i = history_i[26];
        far_tap_q = history_q[26];
      end
      4'd4: begin
        near_tap_i = history_i[5];
        near_tap_q = history_q[5];
        far_tap_i = history_i[25];
        far_tap_q = history_q[25];
      end
      4'd5: begin
        near_tap_i = history_i[6];
        near_tap_q = history_q[6];
        far_tap_i = history_i[24];
        far_tap_q = history_q[24];
      end
      4'd6: begin
        near_tap_i = history_i[8];
        near_tap_q = history_q[8];
        far_tap_i = history_i[22];
        far_tap_q = history_q[22];
      end
      4'd7: begin
        near_tap_i = history_i[9];
        near_tap_q = history_q[9];
        far_tap_i = history_i[21];
        far_tap_q = history_q[21];
      end
      4'd8: begin
        near_tap_i = history_i[10];
        near_tap_q = history_q[10];
        far_tap_i = history_i[20];
        far_tap_q = history_q[20];
      end
      4'd9: begin
        near_tap_i = history_i[12];
        near_tap_q = history_q[12];
        far_tap_i = history_i[18];
        far_tap_q = history_q[18];
      end
      4'd10: begin
        near_tap_i = history_i[13];
        near_tap_q = history_q[13];
        far_tap_i = history_i[17];
        far_tap_q = history_q[17];
      end
      4'd11: begin
        near_tap_i = history_i[14];
        near_tap_q = history_q[14];
        far_tap_i = history_i[16];
        far_tap_q = history_q[16];
      end
      default: begin
        near_tap_i = history_i[15];
        near_tap_q = history_q[15];
        far_tap_i = 14'd0;
        far_tap_q = 14'd0;
      end
    endcase
  end

  // operands, taps then cross product
  always_comb begin
    read_active = 1'b0;
    read_first = 1'b0;
    read_negate = 1'b0;
    operand_near = 15'sd0;
    operand_far = 15'sd0;
    read_coefficient = 15'sd0;
    if (reading && step <= LAST_READ) begin
      read_active = 1'b1;
      read_first = tap == 4'd0;
      operand_near = read_q ? $signed({near_tap_q[13], near_tap_q}) : $signed({near_tap_i[13], near_tap_i});
      operand_far = read_q ? $signed({far_tap_q[13], far_tap_q}) : $signed({far_tap_i[13], far_tap_i});
      read_coefficient = tap_coefficient(tap);
    end else if (crossing && cross_step <= LAST_CROSS_READ) begin
      read_active = 1'b1;
      read_first = !cross_step[0];
      case (cross_step[1:0])
        2'd0: begin
          operand_near = $signed({filtered_r[13], filtered_r});
          read_coefficient = $signed({previous_r[13], previous_r});
        end
        2'd1: begin
          operand_near = $signed({filtered_i[13], filtered_i});
          read_coefficient = $signed({previous_i[13], previous_i});
        end
        2'd2: begin
          operand_near = $signed({filtered_i[13], filtered_i});
          read_coefficient = $signed({previous_r[13], previous_r});
        end
        default: begin
          read_negate = 1'b1;
          operand_far = $signed({filtered_r[13], filtered_r});
          read_coefficient = $signed({previous_i[13], previous_i});
        end
      endcase
    end
  end

  // pair sums
  always_ff @(posedge clk) begin
    if (clear) begin
      pair_active <= 1'b0;
      pair_first <= 1'b0;
      pair <= 15'sd0;
      coefficient <= 15'sd0;
    end else begin
      pair_active <= read_active;
      pair_first <= read_first;
      pair <= read_negate ? operand_near - operand_far : operand_near + operand_far;
      coefficient <= read_coefficient;
    end
  end

  // result gates
  assign take_filtered = reading && (step == TAKE_FILTERED_R || step == TAKE_FILTERED_I);
  assign take_previous = crossing && cross_step == LAST_CROSS_READ;
  assign take_cross_r = crossing && cross_step == TAKE_CROSS_R;

  clock_gate u_filtered_gate (
    .clk(clk),
    .enable(take_filtered || clear),
    .scan_en(scan_en),
    .gated_clk(filtered_clk)
  );

  clock_gate u_previous_gate (
    .clk(clk),
    .enable(take_previous || clear),
    .scan_en(scan_en),
    .gated_clk(previous_clk)
  );

  clock_gate u_cross_r_gate (
    .clk(clk),
    .enable(take_cross_r || clear),
    .scan_en(scan_en),
    .gated_clk(cross_r_clk)
  );

  always_ff @(posedge filtered_clk) begin
    if (clear) begin
      filtered_r <= 14'd0;
      filtered_i <= 14'd0;
    end else if (step == TAKE_FILTERED_R) begin
      filtered_r <= saturate(accumulator);
    end else begin
      filtered_i <= saturate(accumulator);
    end
  end

  always_ff @(posedge previous_clk) begin
    if (clear) begin
      previous_r <= 14'd0;
      previous_i <= 14'd0;
    end else begin
      previous_r <= filtered_r;
      previous_i <= filtered_i;
    end
  end

  always_ff @(posedge cross_r_clk) begin
    if (clear) begin
      cross_r <= 29'd0;
    end else begin
      cross_r <= accumulator[28:0];
    end
  end

  // split products
  always_ff @(posedge clk) begin
    if (clear) begin
      multiply_active <= 1'b0;
      multiply_first <= 1'b0;
      high_product <= 23'sd0;
      low_product <= 23'sd0;
    end else begin
      multiply_active <= pair_active;
      multiply_first <= pair_first;
      high_product <= pair * $signed(coefficient[14:7]);
      low_product <= pair * $signed({1'b0, coefficient[6:0]});
    end
  end

  // accumulate
  always_ff @(posedge clk) begin
    if (clear) begin
      accumulator <= 30'sd0;
      product_valid <= 1'b0;
    end else begin
      if (multiply_active) begin
        accumulator <= (multiply_first ? 30'sd0 : accumulator) + (30'(high_product) <<< 7) + 30'(low_product);
      end
      product_valid <= crossing && cross_step == LAST_CROSS_STEP;
    end
  end

  assign product_r = cross_r;
  assign product_i = accumulator[28:0];

endmodule
