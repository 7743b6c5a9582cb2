module wifi_lag #(
  parameter int LAG = 128,
  // LAG terms of at most 2^15 in size fit in 16 + log2(LAG) bits.
  localparam int SUM_WIDTH = $clog2(LAG) + 16
) (
  input  logic                clk,
  input  logic                clear,
  input  logic                sample_lead,
  input  logic                sample_valid,
  input  logic signed [11:0]  sample_i,
  input  logic signed [11:0]  sample_q,
  input  logic                lag_ready,
  input  logic                product_valid,
  input  logic                term_valid,
  input  logic [15:0]         energy,
  input  logic [7:0]          threshold,
  input  logic [24:0]         power_min,
  input  logic                eligible,
  output logic signed [11:0]  lag_i,
  output logic signed [11:0]  lag_q,
  output logic [SUM_WIDTH-1:0] power,
  output logic signed [17:0]  normalized_r,
  output logic signed [17:0]  normalized_i,
  output logic                qualified,
  output logic                lag_enable,
  output logic                lag_write,
  output logic [7:0]          lag_address,
  output logic [47:0]         lag_write_data,
  input  logic [47:0]         lag_read_data,
  output logic                window_enable,
  output logic                window_write,
  output logic [7:0]          window_address,
  output logic [63:0]         window_write_data,
  input  logic [63:0]         window_read_data
);

  localparam int ROWS = LAG / 2;

  logic [23:0]        lag_entry;

  logic [3:0][11:0]   partial_ii;
  logic [3:0][11:0]   partial_qq;
  logic [3:0][11:0]   partial_qi;
  logic [3:0][11:0]   partial_iq;
  logic [34:0]        partial_square_i;
  logic [34:0]        partial_square_q;
  logic               window_ready_partial;

  logic signed [23:0] product_ii;
  logic signed [23:0] product_qq;
  logic signed [23:0] product_qi;
  logic signed [23:0] product_iq;
  logic [22:0]        lag_square_i;
  logic [22:0]        lag_square_q;
  logic               window_ready_product;

  logic signed [24:0] sum_real;
  logic signed [24:0] sum_imag;
  logic signed [16:0] rounded_real;
  logic signed [16:0] rounded_imag;
  logic signed [15:0] term_r;
  logic signed [15:0] term_i;
  logic [15:0]        lag_energy;
  logic               window_ready_term;

  logic [31:0]        window_entry;
  logic signed [15:0] leaving_r;
  logic signed [15:0] leaving_i;

  logic signed [SUM_WIDTH-1:0] sum_r;
  logic signed [SUM_WIDTH-1:0] sum_i;

  // lag line
  wifi_line #(
    .WIDTH (24),
    .ROWS  (ROWS)
  ) u_lag_control (
    .clk               (clk),
    .clear             (clear),
    .lead              (sample_lead),
    .take              (sample_valid),
    .entry             ({sample_i, sample_q}),
    .delayed           (lag_entry),
    .memory_enable     (lag_enable),
    .memory_write      (lag_write),
    .memory_address    (lag_address),
    .memory_write_data (lag_write_data),
    .memory_read_data  (lag_read_data)
  );

  assign lag_i = lag_ready ? lag_entry[23:12] : 12'sd0;
  assign lag_q = lag_ready ? lag_entry[11:0] : 12'sd0;

  // partial products
  // Each operand is split as 64 h + l, with h its signed top six bits and l
  // its low six bits taken as unsigned. The 6-bit products are registered
  // and summed in the next stage, so that neither stage holds a full
  // multiplier.
  function automatic logic [3:0][11:0] parts(input logic signed [11:0] a, input logic signed [11:0] b);
    logic signed [5:0] a_high;
    logic signed [5:0] b_high;
    logic signed [6:0] a_low;
    logic signed [6:0] b_low;
    a_high = a[11:6];
    b_high = b[11:6];
    a_low = {1'b0, a[5:0]};
    b_low = {1'b0, b[5:0]};
    return {12'(a_high * b_high), 12'(a_high * b_low), 12'(a_low * b_high), 12'(a_low * b_low)};
  endfunction

  function automatic logic signed [23:0] product(input logic [3:0][11:0] part);
    return (24'(signed'(part[3])) <<< 12) + (24'(signed'(part[2])) <<< 6) + (24'(signed'(part[1])) <<< 6) + 24'(part[0]);
  endfunction

  // h squared is at most 1024, so its part keeps 11 bits.
  function automatic logic [34:0] square_parts(input logic signed [11:0] a);
    logic signed [5:0] a_high;
    logic signed [6:0] a_low;
    a_high = a[11:6];
    a_low = {1'b0, a[5:0]};
    return {11'(a_high * a_high), 12'(a_high * a_low), 12'(a_low * a_low)};
  endfunction

  function automatic logic [22:0] square(input logic [34:0] part);
    return 23'((24'(part[34:24]) << 12) + (24'(signed'(part[23:12])) <<< 7) + 24'(part[11:0]));
  endfunction

  always_ff @(posedge clk) begin
    if (clear) begin
      partial_ii <= '0;
      partial_qq <= '0;
      partial_qi <= '0;
      partial_iq <= '0;
      partial_square_i <= '0;
      partial_square_q <= '0;
      window_ready_partial <= 1'b0;
    end else begin
      partial_ii <= parts(sample_i, lag_i);
      partial_qq <= parts(sample_q, lag_q);
      partial_qi <= parts(sample_q, lag_i);
      partial_iq <= parts(sample_i, lag_q);
      partial_square_i <= square_parts(lag_i);
      partial_square_q <= square_parts(lag_q);
      window_ready_partial <= lag_ready;
    end
  end

  // products
  // Each square carries half of the rounding constant of the power, so that
  // the power is a sum of two operands in the next stage.
  always_ff @(posedge clk) begin
    if (clear) begin
      product_ii <= '0;
      product_qq <= '0;
      product_qi <= '0;
      product_iq <= '0;
      lag_square_i <= '0;
      lag_square_q <= '0;
      window_ready_product <= 1'b0;
    end else begin
      product_ii <= product(partial_ii);
      product_qq <= product(partial_qq);
      product_qi <= product(partial_qi);
      product_iq <= product(partial_iq);
      lag_square_i <= square(partial_square_i) + 23'd64;
      lag_square_q <= square(partial_square_q) + 23'd64;
      window_ready_product <= window_ready_partial;
    end
  end

  // rounded terms
  assign sum_real = 25'(product_ii) + 25'(product_qq) + 25'sd128;
  assign sum_imag = 25'(product_qi) - 25'(product_iq) + 25'sd128;
  assign rounded_real = sum_real[24:8];
  assign rounded_imag = sum_imag[24:8];

  function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? -16'sd32768 : 16'sd32767;
    end else begin
      return value[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (clear) begin
      term_r <= '0;
      term_i <= '0;
      lag_energy <= '0;
      window_ready_term <= 1'b0;
    end else begin
      term_r <= saturate(rounded_real);
      term_i <= saturate(rounded_imag);
      lag_energy <= 16'((24'(lag_square_i) + 24'(lag_square_q)) >> 8);
      window_ready_term <= window_ready_product;
    end
  end

  // window line
  wifi_line #(
    .WIDTH (32),
    .ROWS  (ROWS)
  ) u_window_control (
    .clk               (clk),
    .clear             (clear),
    .lead              (product_valid),
    .take              (term_valid),
    .entry             ({term_r, term_i}),
    .delayed           (window_entry),
    .memory_enable     (window_enable),
    .memory_write      (window_write),
    .memory_address    (window_address),
    .memory_write_data (window_write_data),
    .memory_read_data  (window_read_data)
  );

  assign leaving_r = window_ready_term ? window_entry[31:16] : 16'sd0;
  assign leaving_i = window_ready_term ? window_entry[15:0] : 16'sd0;

  // window sums
  always_ff @(posedge clk) begin
    if (clear) begin
      sum_r <= '0;
      sum_i <= '0;
      power <= '0;
    end else if (term_valid) begin
      sum_r <= sum_r + SUM_WIDTH'(term_r) - SUM_WIDTH'(leaving_r);
      sum_i <= sum_i + SUM_WIDTH'(term_i) - SUM_WIDTH'(leaving_i);
      power <= power + SUM_WIDTH'(energy) - SUM_WIDTH'(lag_energy);
    end
  end

  // metric
  wifi_metric #(
    .SUM_WIDTH   (SUM_WIDTH),
    .POWER_WIDTH (SUM_WIDTH)
  ) u_metric (
    .clk          (clk),
    .clear        (clear),
    .sum_r        (sum_r),
    .sum_i        (sum_i),
    .power        (power),
    .threshold    (threshold),
    .power_min    (power_min),
    .eligible     (eligible),
    .normalized_r (normalized_r),
    .normalized_i (normalized_i),
    .qualified    (qualified)
  );

endmodule
