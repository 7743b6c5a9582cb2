module ble_hits #(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [LANES-1:0]    hit,
  input  logic [LANES*32-1:0] hit_time,
  output logic                ble_hit_valid,
  output logic [2:0]          ble_hit_lane,
  output logic [31:0]         ble_hit_time
);

  // Hits of one instant share one time, and the sets come more than 30 cycles
  // apart, so one time register serves every entry and drives ble_hit_time.
  logic [LANES-1:0] pending;
  logic [LANES-1:0] waiting;
  logic [LANES-1:0] first;
  logic [2:0]       first_lane;
  logic [31:0]      arriving_time;

  assign waiting = pending | hit;

  // lowest waiting lane
  always_comb begin
    first = '0;
    first_lane = 3'd0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (waiting[k]) begin
        first = '0;
        first[k] = 1'b1;
        first_lane = 3'(k);
      end
    end
  end

  always_comb begin
    arriving_time = 32'd0;
    for (int k = 0; k < LANES; k++) begin
      arriving_time = arriving_time | (hit_time[k*32 +: 32] & {32{hit[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      ble_hit_valid <= 1'b0;
      ble_hit_lane <= 3'd0;
      ble_hit_time <= 32'd0;
    end else begin
      pending <= waiting & ~first;
      ble_hit_valid <= |waiting;
      ble_hit_lane <= first_lane;
      if (|hit) begin
        ble_hit_time <= arriving_time;
      end
    end
  end

endmodule
