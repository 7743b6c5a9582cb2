module aa_correlator (
  input  logic        clk,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [4:0]  in_soft,
  input  logic [31:0] access_address,
  input  logic [11:0] threshold,
  output logic        hit
);

  // Between soft samples the window rotates once around as four rings, each
  // passing its last entry to the sum, so the partial sum of S[m+1] is ready
  // when d[m+1] arrives. The first ring is one entry short and rests on the
  // last step.
  localparam logic [4:0] LAST_STEP = 5'd31;

  logic [30:0][4:0] first_ring;
  logic [95:0][4:0] other_rings;
  logic             first_ring_clk;
  logic             other_rings_clk;
  logic             rotating;
  logic [4:0]       rotation_step;
  logic             first_ring_active;
  logic [3:0][4:0]  ring_last;
  logic [3:0]       ring_weight;
  logic [3:0][11:0] term;
  logic [11:0]      partial;
  logic [11:0]      newest_term;
  logic             sum_valid;
  logic [11:0]      sum;
  logic [11:0]      sum_previous;

  assign first_ring_active = rotation_step != LAST_STEP;

  // window
  clock_gate u_first_ring_gate (
    .clk(clk),
    .enable(in_valid || (rotating && first_ring_active) || clear),
    .scan_en(scan_en),
    .gated_clk(first_ring_clk)
  );

  clock_gate u_other_rings_gate (
    .clk(clk),
    .enable(in_valid || rotating || clear),
    .scan_en(scan_en),
    .gated_clk(other_rings_clk)
  );

  always_ff @(posedge first_ring_clk) begin
    if (clear) begin
      first_ring <= '0;
    end else begin
      first_ring <= {first_ring[29:0], in_valid ? in_soft : first_ring[30]};
    end
  end

  always_ff @(posedge other_rings_clk) begin
    if (clear) begin
      other_rings <= '0;
    end else begin
      other_rings[95:65] <= other_rings[94:64];
      other_rings[64] <= in_valid ? other_rings[63] : other_rings[95];
      other_rings[63:33] <= other_rings[62:32];
      other_rings[32] <= in_valid ? other_rings[31] : other_rings[63];
      other_rings[31:1] <= other_rings[30:0];
      other_rings[0] <= in_valid ? first_ring[30] : other_rings[31];
    end
  end

  // ring terms
  // Position p holds d[m-p] and takes access address bit (126 - p) / 4.
  assign ring_last[0] = first_ring[30];
  assign ring_last[1] = other_rings[31];
  assign ring_last[2] = other_rings[63];
  assign ring_last[3] = other_rings[95];

  assign ring_weight[0] = access_address[{2'd3, rotation_step[4:2]}];
  assign ring_weight[1] = access_address[{2'd2, rotation_step[4:2]}];
  assign ring_weight[2] = access_address[{2'd1, rotation_step[4:2]}];
  assign ring_weight[3] = access_address[{2'd0, rotation_step[4:2]}];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      term[r] = ring_weight[r] ? 12'(signed'(ring_last[r])) : -12'(signed'(ring_last[r]));
    end
    if (!first_ring_active) begin
      term[0] = 12'd0;
    end
  end

  assign newest_term = access_address[31] ? 12'(signed'(in_soft)) : -12'(signed'(in_soft));

  // partial sum
  always_ff @(posedge clk) begin
    if (clear) begin
      rotating <= 1'b0;
      rotation_step <= 5'd0;
      partial <= 12'd0;
    end else if (in_valid) begin
      rotating <= 1'b1;
      rotation_step <= 5'd0;
      partial <= 12'd0;
    end else if (rotating) begin
      rotation_step <= rotation_step + 5'd1;
      partial <= partial + term[0] + term[1] + term[2] + term[3];
      if (rotation_step == LAST_STEP) begin
        rotating <= 1'b0;
      end
    end
  end

  // threshold crossing
  always_ff @(posedge clk) begin
    if (clear) begin
      sum_valid <= 1'b0;
      sum <= 12'd0;
      sum_previous <= 12'd0;
      hit <= 1'b0;
    end else begin
      sum_valid <= in_valid;
      if (in_valid) begin
        sum <= partial + newest_term;
      end
      if (sum_valid) begin
        sum_previous <= sum;
      end
      hit <= sum_valid && $signed(sum) >= $signed(threshold) && $signed(sum_previous) < $signed(threshold);
    end
  end

endmodule
