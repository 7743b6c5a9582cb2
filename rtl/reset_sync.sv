module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic sync_first;
  logic sync_second;

  // The flops have no clear, as the raw reset is only sampled.
  always_ff @(posedge clk) begin
    sync_first <= reset_n;
    sync_second <= sync_first;
  end

  // In test mode the reset follows the pin, so scan controls it.
  assign reset = test_mode ? ~reset_n : ~sync_second;

endmodule
