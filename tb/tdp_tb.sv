module tdp_tb;

  import tdp_pkg::LANES;

  localparam int MAX_PIXELS = 8192;
  localparam int MAX_EVENTS = 256;
  localparam int MAX_RECORDS = 128;
  localparam int MAX_WORDS = 1024;

  localparam logic [7:0] PACKET = 8'd1;
  localparam logic [7:0] CORE_RESET = 8'd2;
  localparam logic [7:0] RING_RESET = 8'd3;
  localparam logic [7:0] IDLE_CHECK = 8'd4;
  localparam logic [7:0] RESUME = 8'd5;
  localparam logic [7:0] RESUME_AFTER_BYTE3 = 8'd6;
  localparam logic [7:0] RESUME_CYCLES = 8'd7;
  localparam logic [7:0] END = 8'hFF;

  // clocks and resets
  real  period_ns = 7.27;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // in scan mode the ring domain runs on clk, so the bench's ring side follows clk as well
  logic ring_tick = 1'b0;

  // ports
  logic        pixel_in_valid = 1'b0;
  logic [95:0] pixel_in_data = '0;
  logic        pixel_in_ready;
  logic        result_valid;
  logic [63:0] result_data;
  logic        result_ready = 1'b0;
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
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  neuquen_tdp dut (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .rst_n               (rst_n),
    .ring_rst_n          (ring_rst_n),
    .pixel_in_valid      (pixel_in_valid),
    .pixel_in_data       (pixel_in_data),
    .pixel_in_ready      (pixel_in_ready),
    .result_valid        (result_valid),
    .result_data         (result_data),
    .result_ready        (result_ready),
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
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // case data
  string       test = "smoke";
  int          seed = 1;
  logic [95:0] pixels [MAX_PIXELS];
  logic [63:0] expected [MAX_PIXELS];
  logic [95:0] events [MAX_EVENTS];
  logic [255:0] west_records [MAX_RECORDS];
  logic [255:0] east_records [MAX_RECORDS];
  logic [27:0] west_out_words [MAX_WORDS];
  logic [27:0] east_out_words [MAX_WORDS];
  logic [31:0] info [8];

  int pixel_total = 0;
  int result_total = 0;
  int measure_from = 0;
  int measure_to = 0;
  int record_total [2];
  int out_total [2];

  // restart words on the halo outputs are counted apart from the records, because an answer to a neighbour's
  // restart word may fall between any two records
  localparam logic [27:0] RESTART_WORD = 28'h2000000;
  logic [27:0] out_records [2][$];
  int          restart_total [2] = '{0, 0};
  int          restart_seen [2] = '{0, 0};
  bit          restart_first [2] = '{1'b1, 1'b1};

  // test knobs
  bit  long_backpressure = 1'b0;
  bit  short_backpressure = 1'b0;
  int  halo_delay_max = 16;

  // progress
  longint cycle = 0;
  longint last_progress = 0;
  longint from_cycle = 0;
  longint to_cycle = 0;
  int     errors = 0;
  int     max_errors = 10;
  int     pixel_index = 0;
  int     pixel_limit = 0;
  int     result_index = 0;
  bit     streaming = 1'b0;

  function automatic void fail(string message);
    $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
    errors++;
    if (errors >= max_errors) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // own generator so that runs repeat exactly for a seed
  logic [31:0] random_state = 32'h1;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (limit == 0) ? 0 : random_state % limit;
  endfunction

  // clocks, ring_clk 3.7 ns late so that its edges drift across the clk cycle
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.27;
    end
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
      if (scan_mode) begin
        ring_tick = clk;
      end
    end
  end

  initial begin
    #3.7;
    forever begin
      #20.0;
      ring_clk = !ring_clk;
      if (!scan_mode) begin
        ring_tick = ring_clk;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // pixel source, one pixel every four cycles at most as the link allows
  int pixel_spacing = 0;
  bit pixel_taken = 1'b0;

  always @(posedge clk) begin
    if (pixel_in_ready && pixel_spacing > 0 && rst_n) begin
      fail("pixel_in_ready high within three cycles of a transfer");
    end
    if (pixel_in_valid && pixel_in_ready && rst_n) begin
      pixel_index = pixel_index + 1;
      pixel_taken = 1'b1;
      pixel_spacing = 3;
      last_progress = cycle;
    end else if (pixel_spacing > 0) begin
      pixel_spacing = pixel_spacing - 1;
    end
  end

  // an offered pixel is sometimes withdrawn, which the link allows
  always @(negedge clk) begin
    if (pixel_in_valid && !pixel_taken && pixel_index < pixel_limit) begin
      pixel_in_valid <= !(short_backpressure && random_below(16) == 0);
      pixel_in_data <= pixels[pixel_index];
    end else if (streaming && pixel_index < pixel_limit && pixel_spacing == 0
                 && !(short_backpressure && random_below(8) == 0)) begin
      pixel_in_valid <= 1'b1;
      pixel_in_data <= pixels[pixel_index];
    end else begin
      pixel_in_valid <= 1'b0;
    end
    pixel_taken = 1'b0;
  end

  // result sink and check
  int ready_run = 0;

  always @(posedge clk) begin
    if (result_valid && result_ready && rst_n) begin
      last_progress = cycle;
      if (result_index >= result_total) begin
        fail($sformatf("unexpected result %h after the last expected one", result_data));
      end else if (result_data !== expected[result_index]) begin
        fail($sformatf("result %0d: got %h, expected %h (flags, velocity, amplitude, phase)",
                       result_index, result_data, expected[result_index]));
      end
      result_index = result_index + 1;
      if (result_index == measure_from) begin
        from_cycle = cycle;
      end
      if (result_index == measure_to) begin
        to_cycle = cycle;
      end
    end
  end

  always @(negedge clk) begin
    if (long_backpressure) begin
      if (ready_run == 0) begin
        result_ready <= !result_ready;
        ready_run = result_ready ? 1 + random_below(300) : 1 + random_below(40);
      end
      ready_run--;
    end else if (short_backpressure) begin
      result_ready <= (random_below(5) != 0);
    end else begin
      result_ready <= 1'b1;
    end
  end

  // ring source
  typedef struct packed {
    logic [7:0]  hop;
    logic [7:0]  address;
    logic [15:0] data;
    logic [31:0] pad;
    int          gap;
    int          length;
    int          number;
    longint      start;
  } packet_t;

  packet_t     ring_queue [$];
  packet_t     ring_current;
  packet_t     forwarded [$];
  int          ring_byte = 0;
  int          ring_sent = 0;
  int          ring_numbered = 0;
  int          ring_reset_delay = -1;
  int          ring_reset_hold = 0;
  int          ring_reset_drop = 0;
  bit          ring_reset_done = 1'b1;
  bit          ring_reset_active = 1'b0;
  int          ring_garbage = 0;

  longint      ring_cycle = 0;
  longint      byte3_edge = 0;
  int          ring_gap = 0;

  function automatic logic [7:0] packet_byte(packet_t packet, int index);
    case (index)
      0: return packet.hop;
      1: return packet.address;
      2: return packet.data[15:8];
      3: return packet.data[7:0];
      default: return packet.pad[8 * (index - 4) +: 8];
    endcase
  endfunction

  // A ring reset aborts the packet on the wire and the packets queued before it, as an upstream instance in
  // the same reset would. While it is low, bytes of a packet that would set T to 0xFFFF are sent, so that input
  // taken in reset shows in flag bit 8 of every result.
  always @(negedge ring_tick) begin
    if (ring_reset_delay == 0) begin
      ring_rst_n = 1'b0;
      ring_reset_active = 1'b1;
      ring_garbage = 0;
      ring_reset_delay = -1;
      if (ring_byte != 0 && ring_current.hop != 0) begin
        void'(forwarded.pop_back());
      end
      ring_byte = 0;
      while (ring_queue.size() > 0 && ring_queue[0].number < ring_reset_drop) begin
        void'(ring_queue.pop_front());
      end
    end else if (ring_reset_delay > 0) begin
      ring_reset_delay--;
    end

    if (ring_reset_active) begin
      if (ring_reset_hold == 0) begin
        ring_rst_n = 1'b1;
        ring_reset_active = 1'b0;
        ring_reset_done = 1'b1;
      end else begin
        ring_reset_hold--;
      end
    end

    if (ring_reset_active) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= (ring_garbage % 8 == 1) ? 8'h13 : (ring_garbage % 8 == 2 || ring_garbage % 8 == 3) ? 8'hFF : 8'h00;
      ring_garbage++;
    end else if (!ring_rst_n) begin
      ring_in_valid <= 1'b0;
    end else if (ring_byte == 0 && ring_queue.size() > 0 && ring_gap < ring_queue[0].gap) begin
      ring_in_valid <= 1'b0;
      ring_gap++;
    end else if (ring_byte != 0 || ring_queue.size() > 0) begin
      if (ring_byte == 0) begin
        ring_current = ring_queue.pop_front();
        ring_current.start = ring_cycle + 1;
        ring_gap = 0;
        if (ring_current.hop != 0) begin
          forwarded.push_back(ring_current);
        end
      end
      ring_in_valid <= 1'b1;
      ring_in_data <= packet_byte(ring_current, ring_byte);
      if (ring_byte == 3) begin
        byte3_edge = ring_cycle + 1;
      end
      ring_byte = (ring_byte + 1) % 8;
      if (ring_byte == ring_current.length) begin
        ring_byte = 0;
      end
      if (ring_byte == 0) begin
        ring_sent++;
      end
    end else begin
      ring_in_valid <= 1'b0;
      ring_gap = 0;
    end
  end

  // ring forwarding check: every byte one ring clock cycle after it arrived
  logic [7:0] ring_bytes [8];
  int         ring_out_count = 0;

  always @(posedge ring_tick) begin
    ring_cycle = ring_cycle + 1;
    if (!ring_rst_n) begin
      ring_out_count = 0;
    end else if (ring_out_valid) begin
      if (ring_out_count == 0 && (forwarded.size() == 0 || forwarded[0].start + 1 != ring_cycle)) begin
        fail("ring_out packet does not start one ring cycle after its input");
      end
      ring_bytes[ring_out_count % 8] = ring_out_data;
      ring_out_count++;
      if (ring_out_count == 8) begin
        ring_out_count = 0;
        if (forwarded.size() == 0) begin
          fail($sformatf("ring_out packet %h %h %h %h not sent to any other instance",
                         ring_bytes[0], ring_bytes[1], ring_bytes[2], ring_bytes[3]));
        end else begin
          packet_t packet;
          packet = forwarded.pop_front();
          for (int i = 0; i < 8; i++) begin
            logic [7:0] want;
            want = (i == 0) ? packet.hop - 8'd1 : packet_byte(packet, i);
            if (ring_bytes[i] !== want) begin
              fail($sformatf("ring_out byte %0d: got %h, expected %h", i, ring_bytes[i], want));
            end
          end
        end
      end
    end else if (ring_out_count != 0) begin
      fail($sformatf("ring_out packet cut after %0d bytes", ring_out_count));
      ring_out_count = 0;
    end
  end

  // emulated neighbours: side 0 west, side 1 east
  logic [1:0]       source_valid = '0;
  logic [1:0][27:0] source_data = '0;
  logic [1:0]       source_ready;
  logic [1:0]       sink_valid;
  logic [1:0][27:0] sink_data;
  logic [1:0]       sink_ready = '0;
  int               record_index [2] = '{0, 0};
  int               word_index [2] = '{0, 0};
  int               record_wait [2] = '{0, 0};
  bit               record_late [2] = '{1'b0, 1'b0};
  int               sink_index [2] = '{0, 0};

  assign halo_west_in_valid = source_valid[0];
  assign halo_west_in_data = source_data[0];
  assign halo_east_in_valid = source_valid[1];
  assign halo_east_in_data = source_data[1];
  assign source_ready = {halo_east_in_ready, halo_west_in_ready};
  assign halo_west_out_ready = sink_ready[0];
  assign halo_east_out_ready = sink_ready[1];
  assign sink_valid = {halo_east_out_valid, halo_west_out_valid};
  assign sink_data = {halo_east_out_data, halo_west_out_data};

  function automatic logic [255:0] record(int side, int index);
    return (side == 0) ? west_records[index] : east_records[index];
  endfunction

  function automatic logic [27:0] out_word(int side, int index);
    return (side == 0) ? west_out_words[index] : east_out_words[index];
  endfunction

  // after every core reset the first word on each halo output is a restart word
  always @(negedge rst_n) begin
    restart_first = '{1'b1, 1'b1};
  end

  always @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (source_valid[side] && source_ready[side] && rst_n) begin
        word_index[side]++;
        if (word_index[side] == int'(record(side, record_index[side])[199:192])) begin
          word_index[side] = 0;
          record_index[side]++;
          record_wait[side] = random_below(halo_delay_max + 1);
        end
      end else if (!source_valid[side] && record_wait[side] > 0) begin
        record_wait[side]--;
      end

      // a late record waits 300 cycles once its trigger is reached
      if (record_index[side] < record_total[side] && word_index[side] == 0 && !record_late[side]
          && record(side, record_index[side])[201] && pixel_index >= int'(record(side, record_index[side])[255:224])) begin
        record_late[side] = 1'b1;
        record_wait[side] = 300;
      end
      if (word_index[side] == 0 && !record(side, record_index[side])[201]) begin
        record_late[side] = 1'b0;
      end

      if (sink_valid[side] && sink_ready[side] && rst_n) begin
        if (sink_data[side] === RESTART_WORD) begin
          restart_seen[side]++;
          if (sink_index[side] % 5 != 0) begin
            fail($sformatf("restart word inside a record on the %s output", side ? "east" : "west"));
          end
        end else begin
          if (restart_first[side]) begin
            fail($sformatf("halo word %h before the restart word on the %s output", sink_data[side],
                           side ? "east" : "west"));
          end
          if (sink_index[side] >= out_records[side].size()) begin
            fail($sformatf("unexpected halo word %h on the %s output", sink_data[side], side ? "east" : "west"));
          end else if (sink_data[side] !== out_records[side][sink_index[side]]) begin
            fail($sformatf("halo word %0d on the %s output: got %h, expected %h", sink_index[side],
                           side ? "east" : "west", sink_data[side], out_records[side][sink_index[side]]));
          end
          sink_index[side]++;
        end
        restart_first[side] = 1'b0;
      end
    end
  end

  always @(negedge clk) begin
    for (int side = 0; side < 2; side++) begin
      logic [255:0] entry;
      entry = record(side, record_index[side]);
      if (source_valid[side] && !(source_ready[side] && rst_n) && random_below(16) != 0) begin
        source_valid[side] <= 1'b1;
      end else if (streaming && record_index[side] < record_total[side]
                   && pixel_index >= int'(entry[255:224])
                   && ((entry[200] && word_index[side] == 0) || (record_wait[side] == 0 && random_below(4) != 0))) begin
        source_valid[side] <= 1'b1;
        source_data[side] <= entry[32 * (5 - word_index[side]) +: 28];
      end else begin
        source_valid[side] <= 1'b0;
      end
      sink_ready[side] <= (random_below(4) != 0);
    end
  end

  // port rules: outputs change only on clock edges, are low from the first edge in reset, and an output valid
  // holds with its data until the transfer. The first edge is not judged, because outputs start unknown.
  realtime     clk_edge = 0.0;
  realtime     ring_edge = 0.0;
  logic        rst_n_at_edge = 1'b1;
  logic        ring_rst_n_at_edge = 1'b1;
  bit          first_frame_started = 1'b0;
  logic        result_waiting = 1'b0;
  logic [63:0] result_held = '0;
  logic [1:0]  halo_waiting = '0;
  logic [1:0][27:0] halo_held = '0;

  always @(posedge clk) begin
    clk_edge = $realtime;
    if (!rst_n_at_edge) begin
      if (pixel_in_ready || result_valid || halo_west_in_ready || halo_east_in_ready
          || halo_west_out_valid || halo_east_out_valid) begin
        fail($sformatf("port output high in reset: pixel_in_ready %b result_valid %b halo in ready %b%b halo out valid %b%b",
                       pixel_in_ready, result_valid, halo_west_in_ready, halo_east_in_ready,
                       halo_west_out_valid, halo_east_out_valid));
      end
    end
    if (rst_n && streaming && !first_frame_started && (halo_west_in_ready || halo_east_in_ready)) begin
      fail("halo input ready before the first frame start after a configuration reset");
    end
    if (pixel_in_valid && pixel_in_ready && rst_n) begin
      first_frame_started = 1'b1;
    end

    if (rst_n && rst_n_at_edge && result_waiting && (!result_valid || result_data !== result_held)) begin
      fail($sformatf("result changed before its transfer: valid %b data %h, held %h", result_valid, result_data,
                     result_held));
    end
    result_waiting = result_valid && !result_ready;
    result_held = result_data;
    for (int side = 0; side < 2; side++) begin
      if (rst_n && rst_n_at_edge && halo_waiting[side] && (!sink_valid[side] || sink_data[side] !== halo_held[side])) begin
        fail($sformatf("%s halo output changed before its transfer", side ? "east" : "west"));
      end
      halo_waiting[side] = sink_valid[side] && !sink_ready[side];
      halo_held[side] = sink_data[side];
    end
    rst_n_at_edge = rst_n;
  end

  always @(posedge ring_tick) begin
    ring_edge = $realtime;
    if (!ring_rst_n_at_edge && ring_out_valid) begin
      fail("ring_out_valid high in ring reset");
    end
    ring_rst_n_at_edge = ring_rst_n;
  end

  always @(pixel_in_ready or result_valid or halo_west_in_ready or halo_east_in_ready
           or halo_west_out_valid or halo_east_out_valid) begin
    if ($realtime != clk_edge && $realtime > 0.0) begin
      fail("port output changed between clk edges");
    end
  end

  always @(ring_out_valid) begin
    if ($realtime != ring_edge && $realtime > 0.0) begin
      fail("ring_out_valid changed between ring clock edges");
    end
  end

  // events
  task automatic wait_pixels(int count);
    while (pixel_index < count) begin
      @(posedge clk);
    end
  endtask

  task automatic queue_packet(logic [95:0] event_word);
    packet_t packet;
    packet.hop = event_word[55:48];
    packet.address = event_word[47:40];
    packet.data = event_word[39:24];
    packet.pad = random_below(32'hFFFF_FFFF);
    packet.gap = int'(event_word[63:56]);
    packet.length = (event_word[23:0] == 0) ? 8 : int'(event_word[23:0]);
    packet.number = ring_numbered++;
    packet.start = 0;
    ring_queue.push_back(packet);
  endtask

  task automatic wait_ring_idle();
    while (ring_queue.size() > 0 || ring_byte != 0) begin
      @(posedge ring_tick);
    end
  endtask

  task automatic core_reset(int delay, int hold, int restart);
    repeat (delay) @(posedge ring_tick);
    @(negedge clk);
    rst_n = 1'b0;
    pixel_index = restart;
    result_index = restart;
    repeat (hold) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int delay, int hold);
    wait (ring_reset_done);
    ring_reset_done = 1'b0;
    ring_reset_drop = ring_numbered;
    ring_reset_hold = hold;
    ring_reset_delay = delay;
  endtask

  task automatic idle_check(int count);
    longint quiet;
    quiet = cycle;
    while (cycle - quiet < 3000) begin
      @(posedge clk);
      if (result_valid || pixel_in_valid) begin
        quiet = cycle;
      end
    end
    if (result_index != count) begin
      fail($sformatf("%0d results before the flush, expected %0d", result_index, count));
    end
  endtask

  // the source stops at the next idle check so that no pixel of the next frame is offered before the flush
  function automatic int next_pause(int from);
    for (int e = from; e < MAX_EVENTS; e++) begin
      if (events[e][95:88] == END) begin
        break;
      end
      if (events[e][95:88] == IDLE_CHECK) begin
        return int'(events[e][87:64]);
      end
    end
    return pixel_total;
  endfunction

  task automatic run_events(bit before_release);
    static int next = 0;
    pixel_limit = next_pause(next);
    while (1) begin
      logic [95:0] event_word;
      logic [7:0]  kind;
      int          trigger;
      event_word = events[next];
      kind = event_word[95:88];
      trigger = int'(event_word[87:64]);
      if (kind == END || (before_release && trigger != 0)) begin
        break;
      end
      next++;
      wait_pixels(trigger);
      case (kind)
        PACKET: queue_packet(event_word);
        CORE_RESET: core_reset(int'(event_word[63:56]), int'(event_word[39:24]), int'(event_word[23:0]));
        RING_RESET: ring_reset(int'(event_word[63:56]), int'(event_word[39:24]));
        IDLE_CHECK: idle_check(int'(event_word[23:0]));
        RESUME: begin
          wait_ring_idle();
          repeat (int'(event_word[63:56])) @(posedge ring_tick);
          pixel_limit = next_pause(next);
        end
        RESUME_AFTER_BYTE3: begin
          // the shortest wait after which a write must be in force: 2 ring cycles and 4 core cycles
          wait_ring_idle();
          while (ring_cycle < byte3_edge + 2) begin
            @(posedge ring_tick);
          end
          repeat (4) @(posedge clk);
          pixel_limit = next_pause(next);
        end
        RESUME_CYCLES: begin
          wait_ring_idle();
          repeat (int'(event_word[63:56])) @(posedge clk);
          pixel_limit = next_pause(next);
        end
        default: fail($sformatf("unknown event %h", event_word));
      endcase
    end
  endtask

  // watchdog
  longint cycle_limit = 100000;

  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles, %0d of %0d pixels taken, %0d of %0d results", cycle, pixel_index,
                     pixel_total, result_index, result_total));
      $finish;
    end
    if (streaming && cycle - last_progress > 40000) begin
      fail($sformatf("watchdog: no pixel or result for 40000 cycles, %0d of %0d pixels taken, %0d of %0d results, halo records taken %0d of %0d west and %0d of %0d east",
                     pixel_index, pixel_total, result_index, result_total, record_index[0], record_total[0],
                     record_index[1], record_total[1]));
      $finish;
    end
  end

  // main sequence
  initial begin
    string prefix;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    random_state = 32'h9E3779B9 ^ seed;

    case (test)
      "smoke", "workload", "saturated", "config_midframe", "core_reset", "ring_reset", "ahead", "start_write",
      "edge_switch", "edge_record", "edge_restart": ;
      "frames": scan_mode = 1'b1;
      "backpressure": long_backpressure = 1'b1;
      "halo_delay": halo_delay_max = 400;
      "edges": short_backpressure = 1'b1;
      default: begin
        fail($sformatf("unknown test %s", test));
        $finish;
      end
    endcase
    if (test == "core_reset" || test == "ring_reset" || test == "config_midframe" || test == "frames"
        || test == "halo_delay") begin
      short_backpressure = 1'b1;
    end

    prefix = {"tests/cases/bench_", test};
    $readmemh({prefix, "_pixels.hex"}, pixels);
    $readmemh({prefix, "_results.hex"}, expected);
    $readmemh({prefix, "_events.hex"}, events);
    $readmemh({prefix, "_west.hex"}, west_records);
    $readmemh({prefix, "_east.hex"}, east_records);
    $readmemh({prefix, "_west_out.hex"}, west_out_words);
    $readmemh({prefix, "_east_out.hex"}, east_out_words);
    $readmemh({prefix, "_info.hex"}, info);
    pixel_total = int'(info[0]);
    result_total = int'(info[1]);
    measure_from = int'(info[2]);
    measure_to = int'(info[3]);
    record_total[0] = int'(info[4]);
    record_total[1] = int'(info[5]);
    out_total[0] = int'(info[6]);
    out_total[1] = int'(info[7]);
    for (int side = 0; side < 2; side++) begin
      for (int i = 0; i < out_total[side]; i++) begin
        if (out_word(side, i) === RESTART_WORD) begin
          restart_total[side]++;
        end else begin
          out_records[side].push_back(out_word(side, i));
        end
      end
    end
    if (pixel_total == 0 || result_total == 0 || pixel_total > MAX_PIXELS) begin
      fail($sformatf("case %s not read", test));
      $finish;
    end
    cycle_limit = 40 * longint'(pixel_total) + 100000;

    // both domains in reset clear the configuration, then the table is written while the core is held
    repeat (4) @(posedge ring_tick);
    @(negedge ring_tick);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_tick);

    // A configuration reset pulse between two clk edges, while a write of T = 0xFFFF is handed over, must leave
    // no write behind. The reset synchronisers are bypassed in scan mode, so the pulse reaches the core side
    // with no clk edge inside it. The request is seen by the core from 3 to 8 cycles after the ring is idle.
    if (scan_mode) begin
      queue_packet({PACKET, 24'd0, 8'd1, 8'd0, 8'h13, 16'hFFFF, 24'd4});
      wait_ring_idle();
      repeat (5) @(posedge clk);
      #1.0;
      ring_rst_n = 1'b0;
      #1.0;
      ring_rst_n = 1'b1;
      repeat (12) @(posedge clk);
    end

    run_events(1'b1);
    wait_ring_idle();
    repeat (40) @(posedge ring_tick);
    @(negedge clk);
    rst_n = 1'b1;
    streaming = 1'b1;
    last_progress = cycle;

    run_events(1'b0);

    // completion
    while (result_index < result_total) begin
      @(posedge clk);
    end
    wait_ring_idle();
    repeat (3000) @(posedge clk);
    for (int side = 0; side < 2; side++) begin
      if (sink_index[side] != out_records[side].size() || restart_seen[side] != restart_total[side]) begin
        fail($sformatf("%0d record words and %0d restart words on the %s halo output, expected %0d and %0d",
                       sink_index[side], restart_seen[side], side ? "east" : "west", out_records[side].size(),
                       restart_total[side]));
      end
      if (record_index[side] != record_total[side]) begin
        fail($sformatf("%0d of %0d records taken on the %s halo input", record_index[side], record_total[side],
                       side ? "east" : "west"));
      end
    end
    if (forwarded.size() != 0) begin
      fail($sformatf("%0d ring packets not forwarded", forwarded.size()));
    end

    // throughput over whole frames after the first
    if (test == "workload") begin
      real per_pixel;
      per_pixel = LANES * real'(to_cycle - from_cycle) / real'(measure_to - measure_from);
      $display("FIGURE lane_cycles_per_pixel %0.2f", per_pixel);
      $display("FIGURE lanes %0d", LANES);
      if (per_pixel > 40.0) begin
        fail($sformatf("lane_cycles_per_pixel %0.2f above 40", per_pixel));
      end
    end
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d pixels, %0d results, %0d ring packets, %0d cycles", test, pixel_index, result_index,
             ring_sent, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
