module sample_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        rf_valid,
  input  logic [11:0] rf_i,
  input  logic [11:0] rf_q,
  output logic        smp_valid,
  output logic [11:0] smp_i,
  output logic [11:0] smp_q,
  output logic [31:0] smp_index
);

  logic        port_valid;
  logic [11:0] port_i;
  logic [11:0] port_q;

  // port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_i <= '0;
      port_q <= '0;
    end else begin
      port_valid <= rf_valid;
      port_i <= rf_i;
      port_q <= rf_q;
    end
  end

  // spine
  always_ff @(posedge clk) begin
    if (rst) begin
      smp_valid <= 1'b0;
      smp_i <= '0;
      smp_q <= '0;
      smp_index <= '0;
    end else begin
      smp_valid <= port_valid;
      smp_i <= port_i;
      smp_q <= port_q;
      if (smp_valid) begin
        smp_index <= smp_index + 32'd1;
      end
    end
  end

endmodule
