module cordic_angle #(
  parameter int WIDTH = 18,
  parameter int ITERATIONS = 16
) (
  input  logic                    clk,
  input  logic                    clear,
  input  logic                    load,
  input  logic signed [WIDTH-1:0] x,
  input  logic signed [WIDTH-1:0] y,
  output logic                    valid,
  output logic signed [15:0]      angle
);

  // The vector grows by at most 1.65 over the iterations and by sqrt(2)
  // from the corner of the input square, so two bits above the input suffice.
  localparam int INNER = WIDTH + 2;
  localparam int STAGES = ITERATIONS / 2;

  // Each stage runs two iterations on one vector in two cycles. Loads come
  // at least two cycles apart, so a stage is always free when the next
  // vector reaches it. The angle is accumulated with the vector.

  function automatic logic [15:0] step_angle(input int i);
    case (i)
      0:       return 16'd8192;
      1:       return 16'd4836;
      2:       return 16'd2555;
      3:       return 16'd1297;
      4:       return 16'd651;
      5:       return 16'd326;
      6:       return 16'd163;
      7:       return 16'd81;
      8:       return 16'd41;
      9:       return 16'd20;
      10:      return 16'd10;
      11:      return 16'd5;
      12:      return 16'd3;
      13:      return 16'd1;
      14:      return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  logic signed [INNER-1:0]  entry_x;
  logic signed [INNER-1:0]  entry_y;
  logic                     entry_flip;
  logic [15:1]              last_angle;
  logic                     last_valid;
  logic [15:1]              angle_high;

  // half-turn rotation into the right half plane
  // Plus and minus half a turn are the same 16-bit angle.
  assign entry_flip = x < 0;
  assign entry_x = entry_flip ? -INNER'(x) : INNER'(x);
  assign entry_y = entry_flip ? -INNER'(y) : INNER'(y);

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    logic signed [INNER-1:0] stage_x;
    logic signed [INNER-1:0] stage_y;
    logic [15:0]             stage_angle;
    logic                    busy;
    logic                    second;
    logic                    up;
    logic signed [INNER-1:0] shifted_x;
    logic signed [INNER-1:0] shifted_y;
    logic [15:0]             step;
    logic signed [INNER-1:0] next_x;
    logic signed [INNER-1:0] next_y;
    logic [15:0]             next_angle;
    logic                    arrive;
    logic signed [INNER-1:0] arrive_x;
    logic signed [INNER-1:0] arrive_y;
    logic [15:0]             arrive_angle;

    if (k == 0) begin : g_first
      assign arrive = load;
      assign arrive_x = entry_x;
      assign arrive_y = entry_y;
      assign arrive_angle = {entry_flip, 15'd0};
    end else begin : g_next
      assign arrive = g_stage[k-1].busy & g_stage[k-1].second;
      assign arrive_x = g_stage[k-1].next_x;
      assign arrive_y = g_stage[k-1].next_y;
      assign arrive_angle = g_stage[k-1].next_angle;
    end

    // iteration 2k, then 2k+1
    assign up = stage_y >= 0;
    assign shifted_x = second ? stage_x >>> (2 * k + 1) : stage_x >>> (2 * k);
    assign shifted_y = second ? stage_y >>> (2 * k + 1) : stage_y >>> (2 * k);
    assign step = second ? step_angle(2 * k + 1) : step_angle(2 * k);
    assign next_x = up ? stage_x + shifted_y : stage_x - shifted_y;
    assign next_y = up ? stage_y - shifted_x : stage_y + shifted_x;
    assign next_angle = up ? stage_angle + step : stage_angle - step;

    always_ff @(posedge clk) begin
      if (clear) begin
        stage_x <= '0;
        stage_y <= '0;
        stage_angle <= '0;
        busy <= 1'b0;
        second <= 1'b0;
      end else if (arrive) begin
        stage_x <= arrive_x;
        stage_y <= arrive_y;
        stage_angle <= arrive_angle;
        busy <= 1'b1;
        second <= 1'b0;
      end else if (busy) begin
        stage_x <= next_x;
        stage_y <= next_y;
        stage_angle <= next_angle;
        busy <= ~second;
        second <= ~second;
      end
    end
  end

  assign last_angle = g_stage[STAGES-1].next_angle[15:1];
  assign last_valid = g_stage[STAGES-1].busy & g_stage[STAGES-1].second;

  // Every vector adds or takes away each step angle, so bit 0 of the angle
  // is the parity of the odd steps and needs no register.
  function automatic logic odd_steps();
    logic parity;
    parity = 1'b0;
    for (int i = 0; i < ITERATIONS; i++) begin
      parity = parity ^ step_angle(i)[0];
    end
    return parity;
  endfunction

  always_ff @(posedge clk) begin
    if (clear) begin
      valid <= 1'b0;
      angle_high <= '0;
    end else begin
      valid <= last_valid;
      angle_high <= last_angle;
    end
  end

  assign angle = {angle_high, odd_steps()};

endmodule
