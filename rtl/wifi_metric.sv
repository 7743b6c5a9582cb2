module wifi_metric #(
  parameter int SUM_WIDTH = 25,
  parameter int POWER_WIDTH = 25
) (
  input  logic                        clk,
  input  logic                        clear,
  input  logic signed [SUM_WIDTH-1:0] sum_r,
  input  logic signed [SUM_WIDTH-1:0] sum_i,
  input  logic [POWER_WIDTH-1:0]      power,
  input  logic [7:0]                  threshold,
  input  logic [24:0]                 power_min,
  input  logic                        eligible,
  output logic signed [17:0]          normalized_r,
  output logic signed [17:0]          normalized_i,
  output logic                        qualified
);

  localparam int MAX_SHIFT = POWER_WIDTH - 16;

  logic [3:0]                  shift;
  logic signed [SUM_WIDTH-1:0] shifted_r;
  logic signed [SUM_WIDTH-1:0] shifted_i;
  logic [POWER_WIDTH-1:0]      shifted_power;
  logic [15:0]                 normalized_power;
  logic [7:0]                  threshold_held;
  logic [2:0]                  power_enough;

  logic signed [8:0] high_r;
  logic signed [8:0] high_i;
  logic signed [9:0] low_r;
  logic signed [9:0] low_i;
  logic [17:0]       high_squares;
  logic [18:0]       low_squares;
  logic signed [18:0] crosses;
  logic [23:0]       scaled_power;

  logic [11:0] scaled_high;
  logic [11:0] scaled_low;
  logic [23:0] scaled_high_square;
  logic [23:0] scaled_low_square;
  logic [35:0] magnitude;
  logic [22:0] scaled_high_part;
  logic [23:0] scaled_cross;
  logic [11:0] scaled_low_part;

  // normalization shift
  always_comb begin
    shift = '0;
    for (int k = 1; k <= MAX_SHIFT; k++) begin
      if (power[15+k]) begin
        shift = 4'(k);
      end
    end
  end

  assign shifted_r = sum_r >>> shift;
  assign shifted_i = sum_i >>> shift;
  assign shifted_power = power >> shift;

  function automatic logic signed [17:0] saturate(input logic signed [SUM_WIDTH-1:0] value);
    if (value > SUM_WIDTH'(131071)) begin
      return 18'sd131071;
    end else if (value < -SUM_WIDTH'(131072)) begin
      return -18'sd131072;
    end else begin
      return value[17:0];
    end
  endfunction

  // normalized values
  always_ff @(posedge clk) begin
    if (clear) begin
      normalized_r <= '0;
      normalized_i <= '0;
      normalized_power <= '0;
      threshold_held <= '0;
      power_enough[0] <= 1'b0;
    end else begin
      normalized_r <= saturate(shifted_r);
      normalized_i <= saturate(shifted_i);
      normalized_power <= shifted_power[15:0];
      threshold_held <= threshold;
      power_enough[0] <= 25'(power) >= power_min;
    end
  end

  // magnitude parts and threshold times power
  // Each 18-bit value is split into a signed high and an unsigned low half,
  // and the parts of both squares are added up at once.
  assign high_r = normalized_r[17:9];
  assign high_i = normalized_i[17:9];
  assign low_r = signed'({1'b0, normalized_r[8:0]});
  assign low_i = signed'({1'b0, normalized_i[8:0]});

  always_ff @(posedge clk) begin
    if (clear) begin
      high_squares <= '0;
      low_squares <= '0;
      crosses <= '0;
      scaled_power <= '0;
      power_enough[1] <= 1'b0;
    end else begin
      high_squares <= 18'(high_r * high_r) + 18'(high_i * high_i);
      low_squares <= 19'(low_r * low_r) + 19'(low_i * low_i);
      crosses <= 19'(high_r * low_r) + 19'(high_i * low_i);
      scaled_power <= threshold_held * normalized_power;
      power_enough[1] <= power_enough[0];
    end
  end

  // magnitude and parts of the threshold square
  // The square of the scaled power u = h 2^12 + l is taken as
  // 2^13 (h^2 2^11 + h l) + l^2, and only ceil(l^2 / 2^13) of the last term
  // is kept, which the final compare in units of 2^16 allows. Bit 1 of a
  // square is always zero and is not stored.
  assign scaled_high = scaled_power[23:12];
  assign scaled_low = scaled_power[11:0];
  assign scaled_high_square = scaled_high * scaled_high;
  assign scaled_low_square = scaled_low * scaled_low;

  always_ff @(posedge clk) begin
    if (clear) begin
      magnitude <= '0;
      power_enough[2] <= 1'b0;
      scaled_high_part <= '0;
      scaled_cross <= '0;
      scaled_low_part <= '0;
    end else begin
      magnitude <= (36'(high_squares) << 18) + (36'(crosses) << 10) + 36'(low_squares);
      power_enough[2] <= power_enough[1];
      scaled_high_part <= {scaled_high_square[23:2], scaled_high_square[0]};
      scaled_cross <= scaled_high * scaled_low;
      scaled_low_part <= 12'((25'(scaled_low_square) + 25'd8191) >> 13);
    end
  end

  // compare
  // 2^16 M >= u^2 holds exactly when 8 M >= h^2 2^11 + h l + ceil(l^2 / 2^13).
  always_ff @(posedge clk) begin
    if (clear) begin
      qualified <= 1'b0;
    end else begin
      qualified <= eligible && power_enough[2]
                   && ({magnitude, 3'b000} >= (39'({scaled_high_part[22:1], 1'b0, scaled_high_part[0]}) << 11)
                                             + 39'(scaled_cross) + 39'(scaled_low_part));
    end
  end

endmodule
