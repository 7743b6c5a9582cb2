module replay_buffer #(
  parameter int DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        push,
  input  logic [47:0] push_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [47:0] head_data
);

  logic [47:0]      entry [DEPTH];
  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;

  // one-hot pointers
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

  // entries
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    always_ff @(posedge clk) begin
      if (rst | flush) begin
        filled[k] <= 1'b0;
      end else if (push & write_select[k]) begin
        filled[k] <= 1'b1;
      end else if (pop & read_select[k]) begin
        filled[k] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry[k] <= '0;
      end else if (push & write_select[k]) begin
        entry[k] <= push_data;
      end
    end
  end

  // head
  assign head_valid = |(filled & read_select);

  always_comb begin
    head_data = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head_data = head_data | (entry[k] & {48{read_select[k]}});
    end
  end

endmodule
