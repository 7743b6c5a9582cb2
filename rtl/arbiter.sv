module arbiter (
  input  logic       clk,
  input  logic       rst,
  input  logic       ble_req,
  input  logic       wifi_req,
  input  logic       cfg_prio,
  input  logic       inj_arm,
  input  logic [1:0] inj_bit,
  input  logic       err_clear,
  output logic       ble_gnt,
  output logic       wifi_gnt,
  output logic       ble_gnt_next,
  output logic       wifi_gnt_next,
  output logic [1:0] ant_sel,
  output logic       ant_err,
  output logic       ev_arb_err
);

  // state code words, parity in bit 3, odd parity
  localparam logic [3:0] IDLE = 4'b1000;
  localparam logic [3:0] BLE = 4'b0001;
  localparam logic [3:0] WIFI = 4'b0010;

  logic       ble_request;
  logic       wifi_request;
  logic       arm_sample;
  logic       arm_previous;
  logic [1:0] flip_bit;
  logic [3:0] state;
  logic [3:0] state_next;
  logic [3:0] flip;
  logic       state_error;
  logic       in_ble;
  logic       in_wifi;

  // port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ble_request <= 1'b0;
      wifi_request <= 1'b0;
    end else begin
      ble_request <= ble_req;
      wifi_request <= wifi_req;
    end
  end

  // injection edge detector
  // Both flops reset high, so that an arm bit still set from before a reset
  // of this domain does not inject when the reset ends.
  always_ff @(posedge clk) begin
    if (rst) begin
      arm_sample <= 1'b1;
      arm_previous <= 1'b1;
      flip_bit <= 2'd0;
    end else begin
      arm_sample <= inj_arm;
      arm_previous <= arm_sample;
      flip_bit <= inj_bit;
    end
  end

  always_comb begin
    flip = 4'd0;
    flip[flip_bit] = arm_sample & ~arm_previous;
  end

  // checker
  assign state_error = ~^state;

  // next state
  // Any odd-parity word other than BLE and WIFI acts as idle. After an
  // error the state stays idle one more cycle, so that a request still held
  // is granted three cycles after the drop, as a new request would be.
  assign in_ble = state == BLE;
  assign in_wifi = state == WIFI;

  always_comb begin
    if (state_error | ev_arb_err) begin
      state_next = IDLE;
    end else if (in_ble) begin
      state_next = ble_request ? BLE : IDLE;
    end else if (in_wifi) begin
      state_next = wifi_request ? WIFI : IDLE;
    end else if (ble_request & (~wifi_request | ~cfg_prio)) begin
      state_next = BLE;
    end else if (wifi_request) begin
      state_next = WIFI;
    end else begin
      state_next = IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      state <= state_next ^ flip;
    end
  end

  // grant and switch registers
  assign ble_gnt_next = in_ble & ~state_error;
  assign wifi_gnt_next = in_wifi & ~state_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      ble_gnt <= 1'b0;
      wifi_gnt <= 1'b0;
      ant_sel <= 2'b00;
    end else begin
      ble_gnt <= ble_gnt_next;
      wifi_gnt <= wifi_gnt_next;
      ant_sel <= {wifi_gnt_next, ble_gnt_next};
    end
  end

  // sticky error
  always_ff @(posedge clk) begin
    if (rst) begin
      ant_err <= 1'b0;
      ev_arb_err <= 1'b0;
    end else begin
      ant_err <= state_error | (ant_err & ~err_clear);
      ev_arb_err <= state_error;
    end
  end

endmodule
