module cic_decimator (
  input  logic        clk,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [12:0] in_i,
  input  logic [12:0] in_q,
  input  logic        in_decimate,
  input  logic        in_output,
  output logic        out_valid,
  output logic [13:0] out_i,
  output logic [13:0] out_q,
  output logic        out_output
);

  // Only 26 of the 28 wrapping bits are kept. w takes bits 25:12, and the low
  // bits of sums and differences depend only on the low bits of the operands.
  logic [1:0][25:0] input_word;
  logic [1:0][25:0] integrator1;
  logic [1:0][25:0] integrator2;
  logic [1:0][25:0] integrator3;
  logic             integrator_clk;

  // The comb delays form a queue. Each comb step subtracts the head and
  // appends its minuend, which leaves v, c1 and c2 in order after three steps.
  logic [1:0][25:0] comb_work;
  logic [1:0][25:0] comb_head;
  logic [1:0][25:0] comb_middle;
  logic [1:0][25:0] comb_tail;
  logic [1:0][25:0] minuend;
  logic             comb_clk;
  logic             comb_first;
  logic             comb_second;
  logic             comb_third;
  logic             comb_step;

  assign input_word[0] = {{13{in_i[12]}}, in_i};
  assign input_word[1] = {{13{in_q[12]}}, in_q};

  // integrators
  clock_gate u_integrator_gate (
    .clk(clk),
    .enable(in_valid || clear),
    .scan_en(scan_en),
    .gated_clk(integrator_clk)
  );

  always_ff @(posedge integrator_clk) begin
    if (clear) begin
      integrator1 <= '0;
      integrator2 <= '0;
      integrator3 <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        integrator1[c] <= integrator1[c] + input_word[c];
        integrator2[c] <= integrator2[c] + integrator1[c];
        integrator3[c] <= integrator3[c] + integrator2[c];
      end
    end
  end

  // combs
  always_ff @(posedge clk) begin
    if (clear) begin
      comb_first <= 1'b0;
      comb_second <= 1'b0;
      comb_third <= 1'b0;
      out_valid <= 1'b0;
      out_output <= 1'b0;
    end else begin
      comb_first <= in_valid & in_decimate;
      comb_second <= comb_first;
      comb_third <= comb_second;
      out_valid <= comb_third;
      if (in_valid & in_decimate) begin
        out_output <= in_output;
      end
    end
  end

  assign comb_step = comb_first | comb_second | comb_third;

  clock_gate u_comb_gate (
    .clk(clk),
    .enable(comb_step || clear),
    .scan_en(scan_en),
    .gated_clk(comb_clk)
  );

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      minuend[c] = comb_first ? integrator3[c] : comb_work[c];
    end
  end

  always_ff @(posedge comb_clk) begin
    if (clear) begin
      comb_work <= '0;
      comb_head <= '0;
      comb_middle <= '0;
      comb_tail <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        comb_work[c] <= minuend[c] - comb_head[c];
      end
      comb_head <= comb_middle;
      comb_middle <= comb_tail;
      comb_tail <= minuend;
    end
  end

  assign out_i = comb_work[0][25:12];
  assign out_q = comb_work[1][25:12];

endmodule
