module ring_reader #(
  parameter int DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] smp_index,
  input  logic        ble_start,
  input  logic [31:0] ble_pointer,
  input  logic        ble_grant_next,
  input  logic [1:0]  ble_held,
  input  logic        wifi_start,
  input  logic [31:0] wifi_pointer,
  input  logic        wifi_grant_next,
  input  logic [1:0]  wifi_held,
  input  logic [11:0] written,
  input  logic        write_go,
  input  logic        pop,
  output logic        read_go,
  output logic [10:0] read_word,
  output logic        serve_wifi,
  output logic        flush,
  output logic        ble_clear,
  output logic        wifi_clear,
  output logic        ble_error,
  output logic        wifi_error,
  output logic [7:0]  captured_select,
  output logic        word_valid,
  output logic        word_first,
  output logic        odd
);

  localparam int CREDIT_BITS = $clog2(DEPTH + 1);

  // how far a replay's next sample may lie behind now
  localparam logic [12:0] WINDOW = 13'd4032;

  logic                   accept;
  logic [31:0]            pointer;
  logic                   serve_next;
  logic                   keep;
  logic                   fault;
  logic                   error;
  logic                   active;
  logic                   read_first;
  logic [12:0]            delivered;
  logic [1:0]             held;
  logic [11:0]            available;
  logic [11:0]            available_start;
  logic [CREDIT_BITS-1:0] credit;

  logic                   check_valid;
  logic [31:0]            check_pointer;
  logic [16:0]            low_difference;
  logic                   checked_valid;
  logic [15:0]            checked_low;
  logic                   checked_low_borrow;
  logic                   high_equal;
  logic                   high_next;
  logic                   high_below;
  logic                   upper_zero;
  logic                   borrow;
  logic                   saturated;
  logic                   in_window;
  logic                   start_bad;

  logic [12:0]            lag;
  logic                   lag_valid;
  logic                   beyond;
  logic                   overrun;
  logic [1:0]             held_count;

  logic                   issued_valid;
  logic                   issued_first;
  logic [2:0]             issued_bank;
  logic                   reading_valid;
  logic                   reading_first;
  logic [2:0]             reading_bank;
  logic                   captured_valid;
  logic                   captured_first;

  // start and end of a replay
  // Only the granted radio's start passes its port, so at most one is high.
  assign accept = ble_start | wifi_start;
  assign pointer = wifi_start ? wifi_pointer : ble_pointer;
  assign serve_next = accept ? wifi_start : serve_wifi;
  assign keep = serve_next ? wifi_grant_next : ble_grant_next;
  assign fault = start_bad | overrun;
  assign flush = accept | ~keep | fault;
  assign error = fault & ~accept & keep;

  assign ble_clear = flush & ~serve_next;
  assign wifi_clear = flush & serve_next;
  assign ble_error = error & ~serve_wifi;
  assign wifi_error = error & serve_wifi;

  // reader
  // Reads start from the new pointer in the cycle after the start, before
  // the window check has finished; a failed check discards them unseen.
  // No read is made in the cycle that accepts a start. Reads of two replays
  // are then never adjacent, and adjacent reads of one replay go to adjacent
  // banks, so a write that waited for a read never meets another one.
  assign available_start = written + {11'd0, write_go} + ~pointer[12:1];
  assign read_go = active & ~accept & ~available[11] & (credit != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      serve_wifi <= 1'b0;
      active <= 1'b0;
      read_word <= '0;
      read_first <= 1'b0;
      odd <= 1'b0;
      delivered <= '0;
      available <= '0;
    end else begin
      serve_wifi <= serve_next;
      if (accept) begin
        active <= keep;
        read_word <= pointer[11:1];
        read_first <= pointer[0];
        odd <= pointer[0];
        delivered <= pointer[12:0];
        available <= available_start;
      end else begin
        active <= active & ~flush;
        if (read_go) begin
          read_word <= read_word + 11'd1;
          read_first <= 1'b0;
        end
        if (pop) begin
          delivered <= delivered + 13'd2;
        end
        available <= available + {11'd0, write_go} - {11'd0, read_go};
      end
    end
  end

  // output buffer credit
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      credit <= CREDIT_BITS'(DEPTH);
    end else begin
      credit <= credit - {{(CREDIT_BITS - 1){1'b0}}, read_go & ~read_first} + {{(CREDIT_BITS - 1){1'b0}}, pop};
    end
  end

  // reads in flight
  // The bank select is decoded to one flop a bank, so that each select bit
  // drives only its own bank's 48 gates in the first mux level.
  always_ff @(posedge clk) begin
    if (rst) begin
      issued_valid <= 1'b0;
      issued_first <= 1'b0;
      issued_bank <= '0;
      reading_valid <= 1'b0;
      reading_first <= 1'b0;
      reading_bank <= '0;
      captured_valid <= 1'b0;
      captured_first <= 1'b0;
      captured_select <= '0;
      word_valid <= 1'b0;
      word_first <= 1'b0;
    end else begin
      issued_valid <= read_go & ~flush;
      issued_first <= read_first;
      issued_bank <= read_word[2:0];
      reading_valid <= issued_valid & ~flush;
      reading_first <= issued_first;
      reading_bank <= issued_bank;
      captured_valid <= reading_valid & ~flush;
      captured_first <= reading_first;
      captured_select <= 8'd1 << reading_bank;
      word_valid <= captured_valid & ~flush;
      word_first <= captured_first;
    end
  end

  // window check at the start
  // The pointer is compared with now as it stood in the cycle of the start
  // at the pins. Until the count saturates it equals now, so the test
  // reduces to the pointer not lying ahead of now without wrapping. Only
  // the low half is subtracted; the high half of the difference is zero, or
  // borrows, by compares made for either borrow from the low half.
  assign low_difference = {1'b0, smp_index[15:0]} - {1'b0, check_pointer[15:0]};
  assign upper_zero = (checked_low_borrow ? high_next : high_equal) & (checked_low[15:12] == 4'd0);
  assign borrow = high_below | (checked_low_borrow & high_equal);
  assign in_window = saturated ? upper_zero & (checked_low[11:0] <= WINDOW[11:0]) : ~borrow;
  assign start_bad = checked_valid & ~in_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      check_pointer <= '0;
      checked_valid <= 1'b0;
      checked_low <= '0;
      checked_low_borrow <= 1'b0;
      high_equal <= 1'b0;
      high_next <= 1'b0;
      high_below <= 1'b0;
      saturated <= 1'b0;
    end else begin
      check_valid <= accept & keep;
      check_pointer <= pointer;
      checked_valid <= check_valid & ~flush;
      checked_low <= low_difference[15:0];
      checked_low_borrow <= low_difference[16];
      high_equal <= smp_index[31:16] == check_pointer[31:16];
      high_next <= smp_index[31:16] == check_pointer[31:16] + 16'd1;
      high_below <= smp_index[31:16] < check_pointer[31:16];
      saturated <= saturated | (&smp_index[11:6]);
    end
  end

  // window check while running
  // The radio's next sample is checked, not the reader's, so beats read
  // ahead do not hide a radio that has fallen behind. It lies behind the
  // beats handed to the port by those still held there, and the threshold
  // is lowered by two samples for each held beat instead of adding them.
  // The count needs no check here, since a replay that passed it at the
  // start only moves away from the first sample after reset.
  assign held = serve_wifi ? wifi_held : ble_held;

  always_comb begin
    case (held_count)
      2'd0: beyond = lag > WINDOW;
      2'd1: beyond = lag > WINDOW - 13'd2;
      default: beyond = lag > WINDOW - 13'd4;
    endcase
  end

  assign overrun = lag_valid & beyond;

  always_ff @(posedge clk) begin
    if (rst) begin
      lag <= '0;
      lag_valid <= 1'b0;
      held_count <= '0;
    end else begin
      lag <= smp_index[12:0] - delivered;
      lag_valid <= active & ~flush;
      held_count <= {held[1] & held[0], held[1] ^ held[0]};
    end
  end

endmodule
