module ring (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic [31:0] smp_index,
  input  logic        ble_gnt_next,
  input  logic        wifi_gnt_next,
  input  logic        ble_rp_start,
  input  logic [31:0] ble_rp_ptr,
  input  logic        ble_rp_ready,
  input  logic        wifi_rp_start,
  input  logic [31:0] wifi_rp_ptr,
  input  logic        wifi_rp_ready,
  output logic        ble_rp_valid,
  output logic [47:0] ble_rp_data,
  output logic        ble_rp_err,
  output logic        wifi_rp_valid,
  output logic [47:0] wifi_rp_data,
  output logic        wifi_rp_err,
  output logic        ev_ble_rp_err,
  output logic        ev_wifi_rp_err
);

  // A read holds its buffer credit for six cycles, from the read decision
  // to the pop that returns it, so six entries sustain one beat a cycle.
  localparam int DEPTH = 6;

  logic        pending;
  logic [47:0] pending_data;
  logic [11:0] written;

  logic [10:0] read_word;
  logic        serve_wifi;
  logic        flush;
  logic        ble_clear;
  logic        wifi_clear;
  logic        ble_error;
  logic        wifi_error;
  logic [7:0]  captured_select;
  logic        word_valid;
  logic        word_first;
  logic        odd;

  logic        same_bank;
  logic        read_go;
  logic        write_go;
  logic [7:0]  read_select;
  logic [7:0]  write_select;

  logic [7:0]  bank_enable;
  logic [7:0]  bank_write;
  logic [7:0]  bank_address [8];
  logic [47:0] bank_write_data;
  logic [47:0] bank_read_data [8];
  logic [47:0] captured [8];
  logic [47:0] pair_pick [4];
  logic [47:0] pair_word [4];

  logic [47:0] word;
  logic [23:0] held;
  logic [47:0] beat;
  logic        push;
  logic        pop;
  logic        head_valid;
  logic [47:0] head_data;

  logic        ble_start;
  logic [31:0] ble_pointer;
  logic        ble_skid_valid;
  logic        wifi_start;
  logic [31:0] wifi_pointer;
  logic        wifi_skid_valid;

  // pairing and writes
  ring_writer u_writer (
    .clk          (clk),
    .rst          (rst),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_odd      (smp_index[0]),
    .write_go     (write_go),
    .pending      (pending),
    .pending_data (pending_data),
    .written      (written)
  );

  // replay control
  ring_reader #(
    .DEPTH (DEPTH)
  ) u_reader (
    .clk             (clk),
    .rst             (rst),
    .smp_index       (smp_index),
    .ble_start       (ble_start),
    .ble_pointer     (ble_pointer),
    .ble_grant_next  (ble_gnt_next),
    .ble_held        ({ble_rp_valid, ble_skid_valid}),
    .wifi_start      (wifi_start),
    .wifi_pointer    (wifi_pointer),
    .wifi_grant_next (wifi_gnt_next),
    .wifi_held       ({wifi_rp_valid, wifi_skid_valid}),
    .written         (written),
    .write_go        (write_go),
    .pop             (pop),
    .read_go         (read_go),
    .read_word       (read_word),
    .serve_wifi      (serve_wifi),
    .flush           (flush),
    .ble_clear       (ble_clear),
    .wifi_clear      (wifi_clear),
    .ble_error       (ble_error),
    .wifi_error      (wifi_error),
    .captured_select (captured_select),
    .word_valid      (word_valid),
    .word_first      (word_first),
    .odd             (odd)
  );

  // bank scheduling
  // A read takes its bank first and a colliding write waits one cycle.
  assign same_bank = read_word[2:0] == written[2:0];
  assign write_go = pending & ~(read_go & same_bank);

  for (genvar b = 0; b < 8; b++) begin : g_schedule
    assign read_select[b] = read_go & (read_word[2:0] == 3'(b));
    assign write_select[b] = write_go & (written[2:0] == 3'(b));

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
        bank_address[b] <= '0;
      end else begin
        bank_enable[b] <= read_select[b] | write_select[b];
        bank_write[b] <= write_select[b];
        bank_address[b] <= write_select[b] ? written[10:3] : read_word[10:3];
      end
    end

    // Read data arrives late in the cycle, so it is captured with no reset
    // and no enable in front of the flop; its valid bit travels beside it.
    always_ff @(posedge clk) begin
      captured[b] <= bank_read_data[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_write_data <= '0;
    end else begin
      bank_write_data <= pending_data;
    end
  end

  // banks
  sram_256x48 u_bank0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[0])
  );

  sram_256x48 u_bank1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[1])
  );

  sram_256x48 u_bank2 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[2])
  );

  sram_256x48 u_bank3 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[3])
  );

  sram_256x48 u_bank4 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[4])
  );

  sram_256x48 u_bank5 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[5])
  );

  sram_256x48 u_bank6 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[6])
  );

  sram_256x48 u_bank7 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[7])
  );

  // first read mux level
  // The two banks of a pair face each other across their channel. Each pair
  // registers its selected bank, or zero, in the channel, so the path to the
  // central buffer is only an OR of the four pair words.
  for (genvar p = 0; p < 4; p++) begin : g_pair
    assign pair_pick[p] = (captured[2 * p] & {48{captured_select[2 * p]}}) | (captured[2 * p + 1] & {48{captured_select[2 * p + 1]}});

    // No reset here: the select is reset, so the pair words load zero from
    // the second cycle of reset on. A reset of their own would be folded
    // into the select and put the late reset net in front of the long wire
    // from the channel.
    always_ff @(posedge clk) begin
      pair_word[p] <= pair_pick[p];
    end
  end

  // second level and realignment
  // A replay from an odd sample pairs the high half of each word with the
  // low half of the next.
  assign word = pair_word[0] | pair_word[1] | pair_word[2] | pair_word[3];
  assign beat = odd ? {word[23:0], held} : word;
  assign push = word_valid & ~word_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else if (word_valid) begin
      held <= word[47:24];
    end
  end

  // output buffer
  assign pop = head_valid & ~(serve_wifi ? wifi_skid_valid : ble_skid_valid);

  replay_buffer #(
    .DEPTH (DEPTH)
  ) u_buffer (
    .clk        (clk),
    .rst        (rst),
    .flush      (flush),
    .push       (push),
    .push_data  (beat),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  // replay ports
  replay_port u_ble_port (
    .clk           (clk),
    .rst           (rst),
    .rp_start      (ble_rp_start),
    .rp_ptr        (ble_rp_ptr),
    .rp_ready      (ble_rp_ready),
    .grant_next    (ble_gnt_next),
    .clear         (ble_clear),
    .error         (ble_error),
    .beat_valid    (head_valid & ~serve_wifi),
    .beat_data     (head_data),
    .start         (ble_start),
    .start_pointer (ble_pointer),
    .skid_valid    (ble_skid_valid),
    .rp_valid      (ble_rp_valid),
    .rp_data       (ble_rp_data),
    .rp_err        (ble_rp_err)
  );

  replay_port u_wifi_port (
    .clk           (clk),
    .rst           (rst),
    .rp_start      (wifi_rp_start),
    .rp_ptr        (wifi_rp_ptr),
    .rp_ready      (wifi_rp_ready),
    .grant_next    (wifi_gnt_next),
    .clear         (wifi_clear),
    .error         (wifi_error),
    .beat_valid    (head_valid & serve_wifi),
    .beat_data     (head_data),
    .start         (wifi_start),
    .start_pointer (wifi_pointer),
    .skid_valid    (wifi_skid_valid),
    .rp_valid      (wifi_rp_valid),
    .rp_data       (wifi_rp_data),
    .rp_err        (wifi_rp_err)
  );

  assign ev_ble_rp_err = ble_rp_err;
  assign ev_wifi_rp_err = wifi_rp_err;

endmodule
