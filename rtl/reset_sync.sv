module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic sync_first;
  logic sync_second;
  logic released;

  // The flops have no clear, as the raw reset is only sampled.
  always_ff @(posedge clk) begin
    sync_first <= reset_n;
    sync_second <= sync_first;
  end

  // In test mode the reset follows the pin, so scan controls it. The bypass is a
  // mux cell so that synthesis cannot fold the raw reset into the functional
  // path, where a crossing check would see it reach the flops directly.
  sg13g2_mux2_2 u_bypass (
    .A0(sync_second),
    .A1(reset_n),
    .S(test_mode),
    .X(released)
  );

  assign reset = ~released;

endmodule
