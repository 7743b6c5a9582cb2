module ring_writer (
  input  logic        clk,
  input  logic        rst,
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_odd,
  input  logic        write_go,
  output logic        pending,
  output logic [47:0] pending_data,
  output logic [11:0] written
);

  logic [23:0] early_sample;

  // pairing
  always_ff @(posedge clk) begin
    if (rst) begin
      early_sample <= '0;
    end else if (smp_valid & ~smp_odd) begin
      early_sample <= {smp_i, smp_q};
    end
  end

  // pending word
  // A new word completes no earlier than two cycles after the last one, and
  // a write waits at most one cycle, so one pending word suffices.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      pending_data <= '0;
    end else if (smp_valid & smp_odd) begin
      pending <= 1'b1;
      pending_data <= {smp_i, smp_q, early_sample};
    end else if (write_go) begin
      pending <= 1'b0;
    end
  end

  // next word to write
  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
    end else if (write_go) begin
      written <= written + 12'd1;
    end
  end

endmodule
