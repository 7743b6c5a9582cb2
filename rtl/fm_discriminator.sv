module fm_discriminator (
  input  logic        clk,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [28:0] in_r,
  input  logic [28:0] in_i,
  output logic        out_valid,
  output logic [4:0]  out_soft
);

  localparam logic [3:0] LAST_ITERATION = 4'd11;

  // arctangent table
  function automatic logic [15:0] arctangent(input logic [3:0] i);
    case (i)
      4'd0: arctangent = 16'd8192;
      4'd1: arctangent = 16'd4836;
      4'd2: arctangent = 16'd2555;
      4'd3: arctangent = 16'd1297;
      4'd4: arctangent = 16'd651;
      4'd5: arctangent = 16'd326;
      4'd6: arctangent = 16'd163;
      4'd7: arctangent = 16'd81;
      4'd8: arctangent = 16'd41;
      4'd9: arctangent = 16'd20;
      4'd10: arctangent = 16'd10;
      default: arctangent = 16'd5;
    endcase
  endfunction

  logic signed [29:0] x;
  logic signed [29:0] y;
  logic [15:0]        angle;
  logic [3:0]         iteration;
  logic               busy;
  logic               folding;
  logic               done;
  logic               vector_clk;
  logic signed [29:0] start_r;
  logic signed [29:0] start_i;
  logic signed [6:0]  coarse;

  assign start_r = 30'(signed'(in_r));
  assign start_i = 30'(signed'(in_i));

  // vectoring
  // The half turn for x < 0 takes its own cycle after the load, which keeps
  // the negation off the path from the filter.
  always_ff @(posedge clk) begin
    if (clear) begin
      iteration <= 4'd0;
      busy <= 1'b0;
      folding <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && !folding && iteration == LAST_ITERATION;
      if (in_valid) begin
        busy <= 1'b1;
        folding <= 1'b1;
        iteration <= 4'd0;
      end else if (folding) begin
        folding <= 1'b0;
      end else if (busy) begin
        iteration <= iteration + 4'd1;
        if (iteration == LAST_ITERATION) begin
          busy <= 1'b0;
        end
      end
    end
  end

  clock_gate u_vector_gate (
    .clk(clk),
    .enable(in_valid || busy || clear),
    .scan_en(scan_en),
    .gated_clk(vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    if (clear) begin
      x <= 30'sd0;
      y <= 30'sd0;
      angle <= 16'd0;
    end else if (in_valid) begin
      x <= start_r;
      y <= start_i;
      angle <= 16'd0;
    end else if (folding) begin
      if (x < 0) begin
        x <= -x;
        y <= -y;
        angle <= 16'h8000;
      end
    end else if (y >= 0) begin
      x <= x + (y >>> iteration);
      y <= y - (x >>> iteration);
      angle <= angle + arctangent(iteration);
    end else begin
      x <= x - (y >>> iteration);
      y <= y + (x >>> iteration);
      angle <= angle - arctangent(iteration);
    end
  end

  // soft sample
  assign coarse = $signed(angle[15:9]);

  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid <= 1'b0;
      out_soft <= 5'd0;
    end else begin
      out_valid <= done;
      if (done) begin
        if (coarse > 7'sd15) begin
          out_soft <= 5'sd15;
        end else if (coarse < -7'sd15) begin
          out_soft <= -5'sd15;
        end else begin
          out_soft <= coarse[4:0];
        end
      end
    end
  end

endmodule
