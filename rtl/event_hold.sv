module event_hold (
  input  logic clk,
  input  logic rst,
  input  logic pulse,
  output logic held
);

  logic pulse_delayed;

  always_ff @(posedge clk) begin
    if (rst) begin
      pulse_delayed <= 1'b0;
    end else begin
      pulse_delayed <= pulse;
    end
  end

  // Two clk cycles hold exactly one aclk edge.
  assign held = pulse | pulse_delayed;

endmodule
