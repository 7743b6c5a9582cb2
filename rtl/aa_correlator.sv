module aa_correlator (
  input  logic        clk,
  input  logic        clear,
  input  logic        enable,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [4:0]  in_soft,
  input  logic [31:0] access_address,
  input  logic [11:0] threshold,
  output logic        hit
);

  // The window shifts only when a soft sample arrives. Between samples the
  // partial sum of S[m+1] takes four entries a step, one from each quarter
  // of the window, over 32 steps, so it is ready when d[m+1] arrives. Soft
  // samples must be at least 33 cycles apart.
  localparam logic [4:0] LAST_STEP = 5'd31;

  logic [125:0][4:0]     window;
  logic                  window_clk;
  logic                  step_clk;
  logic                  rotating;
  logic [4:0]            rotation_step;
  logic [4:0]            read_step;
  logic [3:0][31:0][4:0] quarter;
  logic [3:0][4:0]       step_entry;
  logic [3:0]            ring_weight;
  logic [3:0][11:0]      term;
  logic [11:0]           partial;
  logic [11:0]           newest_term;
  logic                  sum_valid;
  logic [11:0]           sum;
  logic [11:0]           sum_previous;

  // window
  // Position p holds d[m-p] and takes access address bit (126 - p) / 4.
  // d[m-126] is read from position 125 on the edge that brings d[m+1], so
  // no flop holds position 126.
  clock_gate u_window_gate (
    .clk(clk),
    .enable(in_valid || clear),
    .scan_en(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (clear) begin
      window <= '0;
    end else begin
      window <= {window[124:0], in_soft};
    end
  end

  // step reads
  // Step k reads position 32 r + 30 - k of quarter r. The entries are
  // registered one step ahead, and the sample's own edge reads step 0 from
  // the window before it shifts. Step 31 of quarter 0 reads zero. read_step is
  // a copy of rotation_step that keeps the multiplexer load off the weight
  // selects, which start the path into the partial sum.
  for (genvar r = 0; r < 4; r++) begin : g_quarter
    for (genvar i = 0; i < 32; i++) begin : g_entry
      if (32 * r + 29 - i >= 0) begin : g_stored
        assign quarter[r][i] = window[32 * r + 29 - i];
      end else begin : g_past
        assign quarter[r][i] = 5'd0;
      end
    end
  end

  // terms
  assign ring_weight[0] = access_address[{2'd3, rotation_step[4:2]}];
  assign ring_weight[1] = access_address[{2'd2, rotation_step[4:2]}];
  assign ring_weight[2] = access_address[{2'd1, rotation_step[4:2]}];
  assign ring_weight[3] = access_address[{2'd0, rotation_step[4:2]}];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      term[r] = ring_weight[r] ? 12'(signed'(step_entry[r])) : -12'(signed'(step_entry[r]));
    end
  end

  assign newest_term = access_address[31] ? 12'(signed'(in_soft)) : -12'(signed'(in_soft));

  // partial sum
  // Without a sample or clear, this clock runs only while rotating is set.
  clock_gate u_step_gate (
    .clk(clk),
    .enable(in_valid || rotating || clear),
    .scan_en(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (clear) begin
      rotating <= 1'b0;
      rotation_step <= 5'd0;
      read_step <= 5'd0;
      partial <= 12'd0;
      step_entry <= '0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        step_entry[r] <= quarter[r][read_step];
      end
      if (in_valid) begin
        rotating <= 1'b1;
        rotation_step <= 5'd0;
        read_step <= 5'd0;
        partial <= 12'd0;
      end else begin
        rotation_step <= rotation_step + 5'd1;
        read_step <= read_step + 5'd1;
        partial <= partial + term[0] + term[1] + term[2] + term[3];
        if (rotation_step == LAST_STEP) begin
          rotating <= 1'b0;
        end
      end
    end
  end

  // threshold crossing
  // sum_previous takes S[m-1] on the edge that brings S[m], one cycle before
  // the compare reads both. The compare takes the lane's enable as the
  // configuration has it, not as delayed to clear, since a reset of the
  // configuration replaces the threshold and access address with its enable.
  always_ff @(posedge window_clk) begin
    if (clear) begin
      sum <= 12'd0;
      sum_previous <= 12'd0;
    end else begin
      sum <= partial + newest_term;
      sum_previous <= sum;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      sum_valid <= 1'b0;
      hit <= 1'b0;
    end else begin
      sum_valid <= in_valid;
      hit <= enable && sum_valid && $signed(sum) >= $signed(threshold) && $signed(sum_previous) < $signed(threshold);
    end
  end

endmodule
