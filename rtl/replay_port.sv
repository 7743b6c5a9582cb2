module replay_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        rp_start,
  input  logic [31:0] rp_ptr,
  input  logic        rp_ready,
  input  logic        grant_next,
  input  logic        clear,
  input  logic        error,
  input  logic        beat_valid,
  input  logic [47:0] beat_data,
  output logic        start,
  output logic [31:0] start_pointer,
  output logic        skid_valid,
  output logic        rp_valid,
  output logic [47:0] rp_data,
  output logic        rp_err
);

  logic        start_pin;
  logic        grant;
  logic        granted;
  logic [47:0] skid_data;
  logic        accept;
  logic        load;

  // port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      start_pin <= 1'b0;
      start_pointer <= '0;
      grant <= 1'b0;
      granted <= 1'b0;
    end else begin
      start_pin <= rp_start;
      start_pointer <= rp_ptr;
      grant <= grant_next;
      granted <= grant;
    end
  end

  // The reader accepts a start in the cycle after the pins' start and reads
  // the grant of the cycle after that, so the start needs the grant of
  // both the pins' cycle and the accept cycle. grant is the port's own copy
  // of the arbiter's grant register.
  assign start = start_pin & granted & grant;

  // output and skid registers
  // The ready pin drives only the load enable of the output registers and
  // the skid valid bit. The beat source sees the registered skid state, so
  // a beat arriving while the radio stalls parks in the skid register.
  assign accept = beat_valid & ~skid_valid;
  assign load = rp_ready | ~rp_valid;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      rp_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (load) begin
        rp_valid <= skid_valid | accept;
      end
      skid_valid <= (skid_valid | accept) & ~load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rp_data <= '0;
    end else if (load) begin
      rp_data <= skid_valid ? skid_data : beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_data <= '0;
    end else if (~skid_valid) begin
      skid_data <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rp_err <= 1'b0;
    end else begin
      rp_err <= error;
    end
  end

endmodule
