module wifi_line #(
  parameter int WIDTH = 24,
  parameter int ROWS = 64
) (
  input  logic               clk,
  input  logic               clear,
  input  logic               lead,
  input  logic               take,
  input  logic [WIDTH-1:0]   entry,
  output logic [WIDTH-1:0]   delayed,
  output logic               memory_enable,
  output logic               memory_write,
  output logic [7:0]         memory_address,
  output logic [2*WIDTH-1:0] memory_write_data,
  input  logic [2*WIDTH-1:0] memory_read_data
);

  localparam int ROW_BITS = $clog2(ROWS);

  logic                lead_odd;
  logic [ROW_BITS-1:0] lead_row;
  logic [ROW_BITS-1:0] read_row;
  logic [ROW_BITS-1:0] write_row;
  logic [ROW_BITS-1:0] address;
  logic                take_odd;
  logic [WIDTH-1:0]    even_entry;
  logic [WIDTH-1:0]    odd_entry;
  logic [2*WIDTH-1:0]  captured;
  logic [2*WIDTH-1:0]  held;

  assign read_row = lead_row + ROW_BITS'(2);

  // pair position of the leading side
  always_ff @(posedge clk) begin
    if (clear) begin
      lead_odd <= 1'b0;
      lead_row <= '0;
      write_row <= '0;
    end else if (lead) begin
      lead_odd <= ~lead_odd;
      if (lead_odd) begin
        lead_row <= lead_row + 1'b1;
        write_row <= lead_row;
      end
    end
  end

  // entries of the pair being written
  always_ff @(posedge clk) begin
    if (clear) begin
      take_odd <= 1'b0;
      even_entry <= '0;
      odd_entry <= '0;
    end else if (take) begin
      take_odd <= ~take_odd;
      if (take_odd) begin
        odd_entry <= entry;
      end else begin
        even_entry <= entry;
      end
    end
  end

  // memory requests
  // A pair is read when the second entry of the pair two places before it
  // leads, and the finished pair is written on the following cycle. Entries
  // come at most one a cycle, so the two requests of a pair never collide
  // with those of the next.
  always_ff @(posedge clk) begin
    if (clear) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      address <= '0;
    end else if (lead && lead_odd) begin
      memory_enable <= 1'b1;
      memory_write <= 1'b0;
      address <= read_row;
    end else if (take && take_odd) begin
      memory_enable <= 1'b1;
      memory_write <= 1'b1;
      address <= write_row;
    end else begin
      memory_enable <= 1'b0;
    end
  end

  assign memory_address = 8'(address);

  // The even half is written from its own register, which the next even
  // entry replaces no earlier than the edge at which the memory takes it.
  assign memory_write_data = {odd_entry, even_entry};

  // read capture
  // Read data goes straight into this register, which has no reset so that
  // no gate sits in front of it. Its contents reach the output only after the
  // fill count has qualified them.
  always_ff @(posedge clk) begin
    captured <= memory_read_data;
  end

  // pair in use
  always_ff @(posedge clk) begin
    if (clear) begin
      held <= '0;
    end else if (take && take_odd) begin
      held <= captured;
    end
  end

  assign delayed = take_odd ? held[2*WIDTH-1:WIDTH] : held[WIDTH-1:0];

endmodule
