`timescale 1ns / 1ps

module tdp_front_tb;

  localparam int MAX_PIXELS = 8192;
  localparam int MAX_RECORDS = 8192;
  localparam int MAX_WORDS = 1024;
  localparam int COLUMNS = 160;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        pixel_in_valid;
  logic [95:0] pixel_in_data;
  logic        pixel_in_ready;
  logic [8:0]  rows_per_frame;
  logic        flush_request;
  logic        frame_start;
  logic        frame_parity;
  logic        position_started;
  logic        position_early;
  logic [1:0]  edge_west;
  logic [1:0]  edge_east;
  logic [1:0]  bank_west = 2'b11;
  logic [1:0]  bank_east = 2'b11;
  logic        halo_enable;

  logic        step_valid;
  logic        step_ready;
  logic [95:0] step_data;
  logic [7:0]  step_column;
  logic        step_write;
  logic        step_output;
  logic        step_first;
  logic        step_last;
  logic        step_parity;
  logic        step_bank;
  logic [8:0]  step_row;
  logic        step_frame;
  logic        row_done;
  logic        west_busy;
  logic        east_busy;

  logic        halo_west_in_valid;
  logic [27:0] halo_west_in_data;
  logic        halo_west_in_ready;
  logic        halo_west_out_valid;
  logic [27:0] halo_west_out_data;
  logic        halo_west_out_ready;
  logic        halo_east_in_valid;
  logic [27:0] halo_east_in_data;
  logic        halo_east_in_ready;
  logic        halo_east_out_valid;
  logic [27:0] halo_east_out_data;
  logic        halo_east_out_ready;

  logic        window_valid;
  logic        window_ready;
  logic signed [3:0][14:0] window_west;
  logic signed [3:0][14:0] window_east;
  logic [95:0] window_centre;
  logic [7:0]  window_flags;
  logic        window_bank;

  tdp_pixel_in pixel_in (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .pixel_in_valid   (pixel_in_valid),
    .pixel_in_data    (pixel_in_data),
    .pixel_in_ready   (pixel_in_ready),
    .rows_per_frame   (rows_per_frame),
    .flush_request    (flush_request),
    .frame_start      (frame_start),
    .frame_parity     (frame_parity),
    .position_started (position_started),
    .position_early   (position_early),
    .step_valid       (step_valid),
    .step_ready       (step_ready),
    .step_data        (step_data),
    .step_column      (step_column),
    .step_write       (step_write),
    .step_output      (step_output),
    .step_first       (step_first),
    .step_last        (step_last),
    .step_parity      (step_parity),
    .step_bank        (step_bank),
    .step_row         (step_row),
    .step_frame       (step_frame),
    .row_done         (row_done),
    .east_busy        (east_busy)
  );

  tdp_window window (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .edge_west           (edge_west),
    .edge_east           (edge_east),
    .halo_enable         (halo_enable),
    .frame_start         (frame_start),
    .frame_parity        (frame_parity),
    .position_started    (position_started),
    .position_early      (position_early),
    .step_valid          (step_valid),
    .step_ready          (step_ready),
    .step_data           (step_data),
    .step_column         (step_column),
    .step_write          (step_write),
    .step_output         (step_output),
    .step_first          (step_first),
    .step_last           (step_last),
    .step_parity         (step_parity),
    .step_bank           (step_bank),
    .step_row            (step_row),
    .step_frame          (step_frame),
    .row_done            (row_done),
    .west_busy           (west_busy),
    .east_busy           (east_busy),
    .halo_west_in_valid  (halo_west_in_valid),
    .halo_west_in_data   (halo_west_in_data),
    .halo_west_in_ready  (halo_west_in_ready),
    .halo_west_out_valid (halo_west_out_valid),
    .halo_west_out_data  (halo_west_out_data),
    .halo_west_out_ready (halo_west_out_ready),
    .halo_east_in_valid  (halo_east_in_valid),
    .halo_east_in_data   (halo_east_in_data),
    .halo_east_in_ready  (halo_east_in_ready),
    .halo_east_out_valid (halo_east_out_valid),
    .halo_east_out_data  (halo_east_out_data),
    .halo_east_out_ready (halo_east_out_ready),
    .window_valid        (window_valid),
    .window_ready        (window_ready),
    .window_west         (window_west),
    .window_east         (window_east),
    .window_centre       (window_centre),
    .window_flags        (window_flags),
    .window_bank         (window_bank)
  );

  always #3.635 clk = !clk;

  // case data
  logic [95:0]  pixels [MAX_PIXELS];
  logic [224:0] expected [MAX_RECORDS];
  logic [47:0]  west_words [MAX_WORDS];
  logic [47:0]  east_words [MAX_WORDS];
  logic [15:0]  settings [7];

  string case_name;
  int seed;
  int gaps;
  int stalls;
  int halo_delay;
  int corrupt;
  int corrupt_halo;
  int corrupt_bit;
  int reset_at;
  int flush_early;
  int drop;
  int noise;
  int late;
  int banks;
  int late_index = -1;
  int late_wait = 0;
  int late_east;
  int late_east_index = -1;
  int late_east_wait = 0;
  int pixel_count;
  int record_count;
  int west_count;
  int east_count;
  int west_restarts;
  int east_restarts;
  int east_start;
  int errors = 0;
  int received = 0;
  int drain = 0;
  longint cycle = 0;
  longint first_accept = -1;
  longint last_accept = 0;

  initial begin
    string prefix;
    if (!$value$plusargs("case=%s", case_name)) case_name = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("gaps=%d", gaps)) gaps = 0;
    if (!$value$plusargs("stalls=%d", stalls)) stalls = 0;
    if (!$value$plusargs("halo_delay=%d", halo_delay)) halo_delay = 0;
    if (!$value$plusargs("corrupt=%d", corrupt)) corrupt = 0;
    if (!$value$plusargs("corrupt_halo=%d", corrupt_halo)) corrupt_halo = 0;
    if (!$value$plusargs("corrupt_bit=%d", corrupt_bit)) corrupt_bit = 5;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    if (!$value$plusargs("flush_early=%d", flush_early)) flush_early = 0;
    if (!$value$plusargs("drop=%d", drop)) drop = 0;
    if (!$value$plusargs("noise=%d", noise)) noise = 0;
    if (!$value$plusargs("late=%d", late)) late = -1;
    if (!$value$plusargs("late_east=%d", late_east)) late_east = -1;
    if (!$value$plusargs("banks=%d", banks)) banks = 0;
    void'($urandom(seed));
    prefix = "tests/cases/";
    $readmemh({prefix, "window_", case_name, "_config.hex"}, settings);
    $readmemh({prefix, "window_", case_name, ".hex"}, expected);
    if ((settings[5] != 0) || (settings[6] != 0)) begin
      $readmemh({prefix, "window_", case_name, "_pixels.hex"}, pixels);
      $readmemh({prefix, "window_", case_name, "_west.hex"}, west_words);
      $readmemh({prefix, "window_", case_name, "_east.hex"}, east_words);
    end else begin
      $readmemh({prefix, case_name, "_pixels.hex"}, pixels);
    end
    pixel_count = 32'(settings[3]) * COLUMNS;
    record_count = 32'(settings[4]);
    west_count = 32'(settings[5]);
    east_count = 32'(settings[6]);
    if (corrupt != 0) begin
      pixels[corrupt][40] = !pixels[corrupt][40];
    end
    if (corrupt_halo != 0) begin
      west_words[corrupt_halo][corrupt_bit] = !west_words[corrupt_halo][corrupt_bit];
    end
    // west record of input row late, held until 300 cycles after the block took that row's last pixel.
    // start records are not rows
    if (late >= 0) begin
      int headers = 0;
      for (int i = 0; i < west_count; i++) begin
        if ((west_words[i][27:24] == 4'b0001) && !west_words[i][10]) begin
          if (headers == late) late_index = i;
          headers++;
        end
      end
    end
    // east record of input row late_east, held in the same way, so that the row end waits for it
    if (late_east >= 0) begin
      int headers = 0;
      for (int i = 0; i < east_count; i++) begin
        if ((east_words[i][27:24] == 4'b0001) && !east_words[i][10]) begin
          if (headers == late_east) late_east_index = i;
          headers++;
        end
      end
    end
    // one restart word on each side after every reset, never an answer
    west_restarts = 1;
    east_restarts = 1;
    east_start = settings[2][0] ? 0 : 5;
    $display("case %s: %0d pixels, %0d records, rows per frame %0d, gaps %0d, stalls %0d, halo delay %0d",
             case_name, pixel_count, record_count, settings[0], gaps, stalls, halo_delay);
  end

  assign rows_per_frame = settings[0][8:0];

  // resets and watchdog
  logic config_rst_n = 1'b0;
  int reset_cycles = 0;
  int frames_seen = 0;

  int reset_hold = 0;
  logic reset_done = 1'b0;

  always @(posedge clk) begin
    if (cycle == 5) begin
      rst_n <= 1'b1;
      config_rst_n <= 1'b1;
    end
    if ((reset_at != 0) && !reset_done && (received == reset_at)) begin
      $display("core reset after %0d records at cycle %0d", received, cycle);
      rst_n <= 1'b0;
      reset_hold <= 6;
      reset_done <= 1'b1;
    end else if (reset_hold > 0) begin
      reset_hold <= reset_hold - 1;
      if (reset_hold == 1) begin
        rst_n <= 1'b1;
      end
    end
  end

  // ports low while the core is in reset, frame starts in order
  always @(posedge clk) begin
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (!rst_n && (reset_cycles >= 1)) begin
      if (pixel_in_ready || halo_west_in_ready || halo_east_in_ready || halo_west_out_valid || halo_east_out_valid) begin
        $display("ERROR: port handshake high in reset (%b%b%b%b%b) at cycle %0d", pixel_in_ready, halo_west_in_ready, halo_east_in_ready, halo_west_out_valid, halo_east_out_valid, cycle);
        errors++;
      end
    end
    if (!rst_n) begin
      frames_seen <= 0;
    end else if (frame_start) begin
      if (frame_parity !== 1'(frames_seen % 2)) begin
        $display("ERROR: frame %0d started with parity %0d", frames_seen, frame_parity);
        errors++;
      end
      frames_seen <= frames_seen + 1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 40 * longint'(pixel_count) + 20000) begin
      $display("BENCH FAIL: watchdog, %0d of %0d records", received, record_count);
      $finish;
    end
  end

  // with +banks=1 the west edge mode and with +banks=2 both load as the configuration loads them, from
  // reset in edge mode and on the edge after frame_start
  always @(posedge clk or negedge config_rst_n) begin
    if (!config_rst_n) begin
      halo_enable <= 1'b0;
      bank_west <= 2'b11;
      bank_east <= 2'b11;
    end else if (frame_start) begin
      halo_enable <= 1'b1;
      bank_west[frame_parity] <= settings[1][0];
      bank_east[frame_parity] <= settings[2][0];
    end
  end

  assign edge_west = (banks != 0) ? bank_west : {2{settings[1][0]}};
  assign edge_east = (banks > 1) ? bank_east : {2{settings[2][0]}};

  // pixel source
  int sent = 0;
  int flush_wait = 0;
  logic flushed = 1'b0;

  always @(posedge clk) begin
    int next;
    flush_request <= 1'b0;
    if (!rst_n) begin
      pixel_in_valid <= 1'b0;
      sent <= 0;
      flush_wait <= 0;
      flushed <= 1'b0;
    end else begin
      next = sent;
      if (pixel_in_valid && pixel_in_ready) begin
        next = sent + 1;
        if (first_accept < 0) first_accept <= cycle;
        last_accept <= cycle;
      end
      sent <= next;
      if (!(pixel_in_valid && !pixel_in_ready) || ($urandom_range(99) < drop)) begin
        pixel_in_valid <= (next < pixel_count) && ($urandom_range(99) >= gaps);
        pixel_in_data <= pixels[next];
      end
      if ((flush_early != 0) && (next == pixel_count / 2) && (sent != next)) begin
        flush_request <= 1'b1;
      end
      if ((next == pixel_count) && !flushed) begin
        flush_wait <= flush_wait + 1;
        if (flush_wait == 20) begin
          flush_request <= 1'b1;
          flushed <= 1'b1;
        end
      end
    end
  end

  // window sink

  always @(posedge clk) begin
    if (!rst_n) begin
      window_ready <= 1'b0;
      received = 0;
    end else begin
      if (window_valid && window_ready) begin
        if (received >= record_count) begin
          $display("ERROR: extra record %h", {window_bank, window_flags, window_centre, window_east, window_west});
          errors++;
        end else if ({window_bank, window_flags, window_centre, window_east, window_west} !== expected[received]) begin
          if (errors < 40) begin
            $display("ERROR: record %0d (row %0d, position %0d) got %h flags %h, expected %h flags %h", received,
                     received / COLUMNS, received % COLUMNS,
                     {window_bank, window_flags, window_centre, window_east, window_west}, window_flags,
                     expected[received], expected[received][223:216]);
          end
          errors++;
        end
        received++;
      end
      window_ready <= $urandom_range(99) >= stalls;
    end
  end

  // neighbours sending the model's halo words, each once the block has taken the pixels that it names, and
  // checking the own edge columns
  int west_sent = 0;
  int east_sent = 0;
  int west_pause = 0;
  int east_pause = 0;
  int west_checked = 0;
  int east_checked = 0;
  int west_restarts_seen = 0;
  int east_restarts_seen = 0;

  // the first frame after a reset leads the east output with the start record of pixel (0, 0)
  function automatic logic [27:0] own_word(int index, int column, int start);
    int row_index;
    int part;
    logic [95:0] pixel;
    row_index = (index < start) ? 0 : (index - start) / 5;
    part = index % 5;
    pixel = pixels[row_index * COLUMNS + ((index < start) ? 0 : column)];
    if (part == 0) begin
      return {4'b0001, 13'd0, 1'(index < start), 1'((row_index / settings[0]) % 2),
              9'(row_index % settings[0])};
    end
    return {2'b10, 2'(part - 1), pixel[24 * (part - 1) +: 24]};
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      west_sent <= 0;
      east_sent <= 0;
      west_pause <= 0;
      east_pause <= 0;
      west_checked = 0;
      east_checked = 0;
      west_restarts_seen = 0;
      east_restarts_seen = 0;
      halo_west_in_valid <= 1'b0;
      halo_east_in_valid <= 1'b0;
      halo_west_out_ready <= 1'b0;
      halo_east_out_ready <= 1'b0;
    end else begin
      int west_next;
      int east_next;
      west_next = west_sent;
      east_next = east_sent;
      if (halo_west_in_valid && halo_west_in_ready) west_next++;
      if (halo_east_in_valid && halo_east_in_ready) east_next++;
      west_sent <= west_next;
      east_sent <= east_next;

      if ((west_next == late_index) && (sent >= (late + 1) * COLUMNS)) begin
        late_wait <= late_wait + 1;
      end
      if (!(halo_west_in_valid && !halo_west_in_ready)) begin
        if ((west_next == late_index) && (late_wait < 300)) begin
          halo_west_in_valid <= 1'b0;
        end else if ((west_next != west_sent) && (west_words[west_next][27:24] == 4'b0001) && (halo_delay != 0)) begin
          west_pause <= $urandom_range(halo_delay);
          halo_west_in_valid <= 1'b0;
        end else if (west_pause > 0) begin
          west_pause <= west_pause - 1;
          halo_west_in_valid <= 1'b0;
        end else begin
          halo_west_in_valid <= ((west_next < west_count) && (sent >= 32'(west_words[west_next][47:28])))
                                || ((noise != 0) && settings[1][0]);
          halo_west_in_data <= settings[1][0] ? 28'($urandom) : west_words[west_next][27:0];
        end
      end
      if ((east_next == late_east_index) && (sent >= (late_east + 1) * COLUMNS)) begin
        late_east_wait <= late_east_wait + 1;
      end
      if (!(halo_east_in_valid && !halo_east_in_ready)) begin
        if ((east_next == late_east_index) && (late_east_wait < 300)) begin
          halo_east_in_valid <= 1'b0;
        end else if ((east_next != east_sent) && (east_words[east_next][27:24] == 4'b0001) && (halo_delay != 0)) begin
          east_pause <= $urandom_range(halo_delay);
          halo_east_in_valid <= 1'b0;
        end else if (east_pause > 0) begin
          east_pause <= east_pause - 1;
          halo_east_in_valid <= 1'b0;
        end else begin
          halo_east_in_valid <= ((east_next < east_count) && (sent >= 32'(east_words[east_next][47:28])))
                                || ((noise != 0) && settings[2][0]);
          halo_east_in_data <= settings[2][0] ? 28'($urandom) : east_words[east_next][27:0];
        end
      end

      if (halo_west_out_valid && halo_west_out_ready && (halo_west_out_data === 28'h2000000)) begin
        west_restarts_seen++;
      end else if (halo_west_out_valid && halo_west_out_ready) begin
        if (halo_west_out_data !== own_word(west_checked, 0, 0)) begin
          $display("ERROR: west halo word %0d got %h expected %h", west_checked, halo_west_out_data,
                   own_word(west_checked, 0, 0));
          errors++;
        end
        west_checked++;
      end
      if (halo_east_out_valid && halo_east_out_ready && (halo_east_out_data === 28'h2000000)) begin
        east_restarts_seen++;
      end else if (halo_east_out_valid && halo_east_out_ready) begin
        if (halo_east_out_data !== own_word(east_checked, COLUMNS - 1, east_start)) begin
          $display("ERROR: east halo word %0d got %h expected %h", east_checked, halo_east_out_data,
                   own_word(east_checked, COLUMNS - 1, east_start));
          errors++;
        end
        east_checked++;
      end
      halo_west_out_ready <= (halo_delay == 0) || ($urandom_range(99) >= 30);
      halo_east_out_ready <= (halo_delay == 0) || ($urandom_range(99) >= 30);
    end
  end

  // end of run
  always @(posedge clk) begin
    if (rst_n && flushed && (received == record_count) && !window_valid && (drain > 200)) begin
      if (!settings[1][0] && (west_checked != 5 * pixel_count / COLUMNS)) begin
        $display("ERROR: %0d west halo words sent, expected %0d", west_checked, 5 * pixel_count / COLUMNS);
        errors++;
      end
      if (!settings[2][0] && (east_checked != east_start + 5 * pixel_count / COLUMNS)) begin
        $display("ERROR: %0d east halo words sent, expected %0d", east_checked,
                 east_start + 5 * pixel_count / COLUMNS);
        errors++;
      end
      if ((settings[1][0] && (west_checked != 0)) || (settings[2][0] && (east_checked != 0))) begin
        $display("ERROR: halo words sent on an edge side");
        errors++;
      end
      if ((west_restarts_seen != west_restarts) || (east_restarts_seen != east_restarts)) begin
        $display("ERROR: %0d west and %0d east restart words sent, expected %0d and %0d", west_restarts_seen,
                 east_restarts_seen, west_restarts, east_restarts);
        errors++;
      end
      if ((noise != 0) && ((west_sent < pixel_count / 8) || (east_sent < pixel_count / 8))) begin
        $display("ERROR: edge side took only %0d west and %0d east words", west_sent, east_sent);
        errors++;
      end
      if (frames_seen != settings[3] / settings[0]) begin
        $display("ERROR: %0d frame starts, expected %0d", frames_seen, settings[3] / settings[0]);
        errors++;
      end
      $display("FIGURE cycles_per_pixel %0.2f", real'(last_accept - first_accept) / real'(pixel_count - 1));
      $display("records %0d, errors %0d", received, errors);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
    if (flushed && (drain <= 200)) begin
      drain <= drain + 1;
    end
  end

endmodule
