module nco_mixer (
  input  logic        clk,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [1:0]  in_flags,
  input  logic [31:0] freq,
  output logic        out_valid,
  output logic [12:0] out_i,
  output logic [12:0] out_q,
  output logic [1:0]  out_flags
);

  // quarter-wave sine table
  function automatic logic [8:0] quarter_sine(input logic [6:0] index);
    case (index)
      7'd0: quarter_sine = 9'd0;
      7'd1: quarter_sine = 9'd13;
      7'd2: quarter_sine = 9'd25;
      7'd3: quarter_sine = 9'd38;
      7'd4: quarter_sine = 9'd50;
      7'd5: quarter_sine = 9'd63;
      7'd6: quarter_sine = 9'd75;
      7'd7: quarter_sine = 9'd87;
      7'd8: quarter_sine = 9'd100;
      7'd9: quarter_sine = 9'd112;
      7'd10: quarter_sine = 9'd124;
      7'd11: quarter_sine = 9'd136;
      7'd12: quarter_sine = 9'd148;
      7'd13: quarter_sine = 9'd160;
      7'd14: quarter_sine = 9'd172;
      7'd15: quarter_sine = 9'd184;
      7'd16: quarter_sine = 9'd196;
      7'd17: quarter_sine = 9'd207;
      7'd18: quarter_sine = 9'd218;
      7'd19: quarter_sine = 9'd230;
      7'd20: quarter_sine = 9'd241;
      7'd21: quarter_sine = 9'd252;
      7'd22: quarter_sine = 9'd263;
      7'd23: quarter_sine = 9'd273;
      7'd24: quarter_sine = 9'd284;
      7'd25: quarter_sine = 9'd294;
      7'd26: quarter_sine = 9'd304;
      7'd27: quarter_sine = 9'd314;
      7'd28: quarter_sine = 9'd324;
      7'd29: quarter_sine = 9'd334;
      7'd30: quarter_sine = 9'd343;
      7'd31: quarter_sine = 9'd352;
      7'd32: quarter_sine = 9'd361;
      7'd33: quarter_sine = 9'd370;
      7'd34: quarter_sine = 9'd379;
      7'd35: quarter_sine = 9'd387;
      7'd36: quarter_sine = 9'd395;
      7'd37: quarter_sine = 9'd403;
      7'd38: quarter_sine = 9'd410;
      7'd39: quarter_sine = 9'd418;
      7'd40: quarter_sine = 9'd425;
      7'd41: quarter_sine = 9'd432;
      7'd42: quarter_sine = 9'd438;
      7'd43: quarter_sine = 9'd445;
      7'd44: quarter_sine = 9'd451;
      7'd45: quarter_sine = 9'd456;
      7'd46: quarter_sine = 9'd462;
      7'd47: quarter_sine = 9'd467;
      7'd48: quarter_sine = 9'd472;
      7'd49: quarter_sine = 9'd477;
      7'd50: quarter_sine = 9'd481;
      7'd51: quarter_sine = 9'd485;
      7'd52: quarter_sine = 9'd489;
      7'd53: quarter_sine = 9'd492;
      7'd54: quarter_sine = 9'd496;
      7'd55: quarter_sine = 9'd499;
      7'd56: quarter_sine = 9'd501;
      7'd57: quarter_sine = 9'd503;
      7'd58: quarter_sine = 9'd505;
      7'd59: quarter_sine = 9'd507;
      7'd60: quarter_sine = 9'd509;
      7'd61: quarter_sine = 9'd510;
      7'd62: quarter_sine = 9'd510;
      7'd63: quarter_sine = 9'd511;
      7'd64: quarter_sine = 9'd511;
      default: quarter_sine = 9'd0;
    endcase
  endfunction

  logic [31:0] phase;
  logic [1:0]  quadrant;
  logic [5:0]  offset;
  logic [8:0]  near_sine;
  logic [8:0]  far_sine;

  logic        table_valid;
  logic [11:0] table_i;
  logic [11:0] table_q;
  logic [1:0]  table_flags;
  logic [8:0]  cos_magnitude;
  logic [8:0]  sin_magnitude;
  logic        cos_negative;
  logic        sin_negative;

  logic               product_valid;
  logic [1:0]         product_flags;
  logic               product_cos_negative;
  logic               product_sin_negative;
  logic signed [21:0] i_cos;
  logic signed [21:0] q_sin;
  logic signed [21:0] q_cos;
  logic signed [21:0] i_sin;

  logic [21:0] sum_i;
  logic [21:0] sum_q;

  // table and phase
  assign quadrant = phase[31:30];
  assign offset = phase[29:24];
  assign near_sine = quarter_sine({1'b0, offset});
  assign far_sine = quarter_sine(7'd64 - {1'b0, offset});

  always_ff @(posedge clk) begin
    if (clear) begin
      phase <= 32'd0;
      table_valid <= 1'b0;
      table_i <= 12'd0;
      table_q <= 12'd0;
      table_flags <= 2'd0;
      cos_magnitude <= 9'd0;
      sin_magnitude <= 9'd0;
      cos_negative <= 1'b0;
      sin_negative <= 1'b0;
    end else begin
      if (in_valid) begin
        phase <= phase + freq;
      end
      table_valid <= in_valid;
      table_i <= in_i;
      table_q <= in_q;
      table_flags <= in_flags;
      cos_magnitude <= quadrant[0] ? near_sine : far_sine;
      sin_magnitude <= quadrant[0] ? far_sine : near_sine;
      cos_negative <= quadrant[1] ^ quadrant[0];
      sin_negative <= quadrant[1];
    end
  end

  // products
  always_ff @(posedge clk) begin
    if (clear) begin
      product_valid <= 1'b0;
      product_flags <= 2'd0;
      product_cos_negative <= 1'b0;
      product_sin_negative <= 1'b0;
      i_cos <= 22'sd0;
      q_sin <= 22'sd0;
      q_cos <= 22'sd0;
      i_sin <= 22'sd0;
    end else begin
      product_valid <= table_valid;
      product_flags <= table_flags;
      product_cos_negative <= cos_negative;
      product_sin_negative <= sin_negative;
      i_cos <= $signed(table_i) * $signed({1'b0, cos_magnitude});
      q_sin <= $signed(table_q) * $signed({1'b0, sin_magnitude});
      q_cos <= $signed(table_q) * $signed({1'b0, cos_magnitude});
      i_sin <= $signed(table_i) * $signed({1'b0, sin_magnitude});
    end
  end

  // signed sums
  // The table gives magnitudes, so each sign is applied as an inversion with
  // a carry into the sum.
  assign sum_i = (i_cos ^ {22{product_cos_negative}})
               + (q_sin ^ {22{product_sin_negative}})
               + {21'd0, product_cos_negative}
               + {21'd0, product_sin_negative};
  assign sum_q = (q_cos ^ {22{product_cos_negative}})
               + (i_sin ^ {22{~product_sin_negative}})
               + {21'd0, product_cos_negative}
               + {21'd0, ~product_sin_negative};

  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid <= 1'b0;
      out_flags <= 2'd0;
      out_i <= 13'd0;
      out_q <= 13'd0;
    end else begin
      out_valid <= product_valid;
      out_flags <= product_flags;
      out_i <= sum_i[21:9];
      out_q <= sum_q[21:9];
    end
  end

endmodule
