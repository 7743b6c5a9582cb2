module tone_veto (
  input  logic       clk,
  input  logic       clear,
  input  logic       sample_valid,
  input  logic       negative_i,
  input  logic       negative_q,
  input  logic       lag_negative_i,
  input  logic       lag_negative_q,
  input  logic [8:0] threshold,
  output logic       veto
);

  logic [63:0]  history_i;
  logic [63:0]  history_q;
  logic [63:0]  lag_history_i;
  logic [63:0]  lag_history_q;
  logic [1:0]   over;

  function automatic logic signed [8:0] half_term(input logic a_negative, input logic b_negative,
                                                  input logic c_negative, input logic d_negative,
                                                  input logic subtract);
    logic signed [8:0] first;
    logic signed [8:0] second;
    first = (a_negative ^ b_negative) ? -9'sd1 : 9'sd1;
    second = (c_negative ^ d_negative) ? -9'sd1 : 9'sd1;
    return subtract ? (first - second) >>> 1 : (first + second) >>> 1;
  endfunction

  // sign histories of the sample and of the sample 512 before it
  // Reset fills them with non-negative signs, which is what zero samples give.
  always_ff @(posedge clk) begin
    if (clear) begin
      history_i <= '0;
      history_q <= '0;
      lag_history_i <= '0;
      lag_history_q <= '0;
    end else if (sample_valid) begin
      history_i <= {history_i[62:0], negative_i};
      history_q <= {history_q[62:0], negative_q};
      lag_history_i <= {lag_history_i[62:0], lag_negative_i};
      lag_history_q <= {lag_history_q[62:0], lag_negative_q};
    end
  end

  for (genvar d = 0; d < 2; d++) begin : g_lag
    localparam int DISTANCE = 32 << d;

    logic signed [8:0]  enter_r;
    logic signed [8:0]  enter_i;
    logic signed [8:0]  leave_r;
    logic signed [8:0]  leave_i;
    logic signed [10:0] sum_r;
    logic signed [10:0] sum_i;
    logic [9:0]         size_r;
    logic [9:0]         size_i;
    logic [10:0]        full_size;
    logic [8:0]         size;

    assign enter_r = half_term(negative_i, history_i[DISTANCE-1], negative_q, history_q[DISTANCE-1], 1'b0);
    assign enter_i = half_term(negative_q, history_i[DISTANCE-1], negative_i, history_q[DISTANCE-1], 1'b1);
    assign leave_r = half_term(lag_negative_i, lag_history_i[DISTANCE-1], lag_negative_q, lag_history_q[DISTANCE-1], 1'b0);
    assign leave_i = half_term(lag_negative_q, lag_history_i[DISTANCE-1], lag_negative_i, lag_history_q[DISTANCE-1], 1'b1);

    // running sums
    // The sums are kept at half scale, since every term is -2, 0 or +2.
    // Before the first sample the window holds 512 zero samples, whose real
    // terms are all +2, so the real sum starts at 1024 (512 at half scale).
    always_ff @(posedge clk) begin
      if (clear) begin
        sum_r <= 11'sd512;
        sum_i <= 11'sd0;
      end else if (sample_valid) begin
        sum_r <= sum_r + 11'(enter_r) - 11'(leave_r);
        sum_i <= sum_i + 11'(enter_i) - 11'(leave_i);
      end
    end

    // absolute values
    always_ff @(posedge clk) begin
      if (clear) begin
        size_r <= '0;
        size_i <= '0;
      end else begin
        size_r <= 10'(sum_r < 0 ? -sum_r : sum_r);
        size_i <= 10'(sum_i < 0 ? -sum_i : sum_i);
      end
    end

    // max plus half the min, at full scale
    assign full_size = (size_r >= size_i) ? {size_r, 1'b0} + 11'(size_i)
                                          : {size_i, 1'b0} + 11'(size_r);

    // The threshold is held at the scale of a 128-sample window: the veto
    // compares |V| with 4 WIFI_VETO, which is the same as comparing
    // floor(|V| / 4) with WIFI_VETO, so only that quotient is kept.
    always_ff @(posedge clk) begin
      if (clear) begin
        size <= '0;
      end else begin
        size <= full_size[10:2];
      end
    end

    assign over[d] = size >= threshold;
  end

  // veto
  always_ff @(posedge clk) begin
    if (clear) begin
      veto <= 1'b0;
    end else begin
      veto <= |over;
    end
  end

endmodule
