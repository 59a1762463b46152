module tdp_hazard_tb;

  import tdp_pkg::LANES;
  import tdp_pkg::INTERVAL;
  import tdp_pkg::COLUMNS;

  localparam int N = INTERVAL;
  localparam int MAX_PIXELS = 8192;
  localparam int MAX_EVENTS = 256;
  localparam int MAX_RECORDS = 128;
  localparam int MAX_WORDS = 1024;
  localparam int NEVER = 32'h7FFF_FFFF;

  localparam logic [7:0] PACKET = 8'h01;
  localparam logic [7:0] CORE_RESET = 8'h02;
  localparam logic [7:0] DRAIN = 8'h10;
  localparam logic [7:0] FRAME_START = 8'h11;
  localparam logic [7:0] STALL = 8'h12;
  localparam logic [7:0] BACKPRESSURE = 8'h13;
  localparam logic [7:0] END = 8'hFF;

  localparam int HOLD = 0;
  localparam int PERIODIC = 1;
  localparam int SPARSE = 2;
  localparam int RUNS = 3;

  localparam logic [27:0] RESTART_WORD = 28'h2000000;

  // run selection
  string hazard = "";
  int    phase = 0;
  int    seed = 1;
  bit    pair = 1'b0;

  // the partner is clocked only in the row wait run, so that it costs nothing elsewhere
  real  period_ns = 7.27;
  logic clk = 1'b0;
  logic partner_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic partner_ring_clk = 1'b0;
  logic [1:0] rst_n = '1;
  logic ring_rst_n = 1'b1;

  initial begin
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
      if (pair) begin
        partner_clk = clk;
      end
    end
  end

  initial begin
    #3.7;
    forever begin
      #20.0;
      ring_clk = !ring_clk;
      if (pair) begin
        partner_ring_clk = ring_clk;
      end
    end
  end

  // unit 0 is the block under test, unit 1 its west partner in the row wait run
  logic [1:0]       pixel_valid = '0;
  logic [1:0][95:0] pixel_data = '0;
  logic [1:0]       pixel_ready;
  logic [1:0]       result_valid;
  logic [1:0][63:0] result_data;
  logic [1:0]       result_ready = '0;

  // halo sides of unit 0, west first
  logic [1:0]       source_valid = '0;
  logic [1:0][27:0] source_data = '0;
  logic [1:0]       source_ready;
  logic [1:0]       sink_valid;
  logic [1:0][27:0] sink_data;
  logic [1:0]       sink_ready = '0;

  logic        partner_west_in_ready;
  logic        partner_west_out_valid;
  logic [27:0] partner_west_out_data;
  logic        partner_east_in_ready;
  logic        partner_east_out_valid;
  logic [27:0] partner_east_out_data;

  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        partner_ring_valid;
  logic [7:0]  partner_ring_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  neuquen_tdp dut (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .rst_n               (rst_n[0]),
    .ring_rst_n          (ring_rst_n),
    .pixel_in_valid      (pixel_valid[0]),
    .pixel_in_data       (pixel_data[0]),
    .pixel_in_ready      (pixel_ready[0]),
    .result_valid        (result_valid[0]),
    .result_data         (result_data[0]),
    .result_ready        (result_ready[0]),
    .halo_west_in_valid  (pair ? partner_east_out_valid : source_valid[0]),
    .halo_west_in_data   (pair ? partner_east_out_data : source_data[0]),
    .halo_west_in_ready  (source_ready[0]),
    .halo_west_out_valid (sink_valid[0]),
    .halo_west_out_data  (sink_data[0]),
    .halo_west_out_ready (pair ? partner_east_in_ready : sink_ready[0]),
    .halo_east_in_valid  (source_valid[1]),
    .halo_east_in_data   (source_data[1]),
    .halo_east_in_ready  (source_ready[1]),
    .halo_east_out_valid (sink_valid[1]),
    .halo_east_out_data  (sink_data[1]),
    .halo_east_out_ready (sink_ready[1]),
    .ring_in_valid       (pair ? partner_ring_valid : ring_in_valid),
    .ring_in_data        (pair ? partner_ring_data : ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .scan_en             (1'b0),
    .scan_mode           (1'b0),
    .scan_in             (8'd0),
    .scan_out            ()
  );

  neuquen_tdp partner (
    .clk                 (partner_clk),
    .ring_clk            (partner_ring_clk),
    .rst_n               (rst_n[1]),
    .ring_rst_n          (ring_rst_n),
    .pixel_in_valid      (pixel_valid[1]),
    .pixel_in_data       (pixel_data[1]),
    .pixel_in_ready      (pixel_ready[1]),
    .result_valid        (result_valid[1]),
    .result_data         (result_data[1]),
    .result_ready        (result_ready[1]),
    .halo_west_in_valid  (1'b0),
    .halo_west_in_data   (28'd0),
    .halo_west_in_ready  (partner_west_in_ready),
    .halo_west_out_valid (partner_west_out_valid),
    .halo_west_out_data  (partner_west_out_data),
    .halo_west_out_ready (1'b1),
    .halo_east_in_valid  (pair && sink_valid[0]),
    .halo_east_in_data   (pair ? sink_data[0] : 28'd0),
    .halo_east_in_ready  (partner_east_in_ready),
    .halo_east_out_valid (partner_east_out_valid),
    .halo_east_out_data  (partner_east_out_data),
    .halo_east_out_ready (pair && source_ready[0]),
    .ring_in_valid       (pair && ring_in_valid),
    .ring_in_data        (pair ? ring_in_data : 8'd0),
    .ring_out_valid      (partner_ring_valid),
    .ring_out_data       (partner_ring_data),
    .scan_en             (1'b0),
    .scan_mode           (1'b0),
    .scan_in             (8'd0),
    .scan_out            ()
  );

  // case data
  logic [95:0]  pixels [MAX_PIXELS];
  logic [95:0]  partner_pixels [MAX_PIXELS];
  logic [63:0]  expected [MAX_PIXELS];
  logic [63:0]  partner_expected [MAX_PIXELS];
  logic [95:0]  events [MAX_EVENTS];
  logic [255:0] west_records [MAX_RECORDS];
  logic [255:0] east_records [MAX_RECORDS];
  logic [27:0]  west_out_words [MAX_WORDS];
  logic [27:0]  east_out_words [MAX_WORDS];
  logic [31:0]  info [9];

  int units = 1;
  int pixel_total = 0;
  int result_total = 0;
  int rows = 0;
  int record_total [2] = '{0, 0};
  int out_total [2] = '{0, 0};

  function automatic logic [95:0] pixel_word(int unit, int index);
    return unit == 0 ? pixels[index] : partner_pixels[index];
  endfunction

  function automatic logic [63:0] expected_word(int unit, int index);
    return unit == 0 ? expected[index] : partner_expected[index];
  endfunction

  function automatic logic [255:0] record(int side, int index);
    return side == 0 ? west_records[index] : east_records[index];
  endfunction

  // failures
  int errors = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
    errors++;
    if (errors >= 10) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  logic [31:0] random_state = 32'h1;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (limit == 0) ? 0 : random_state % limit;
  endfunction

  // progress
  longint edge_number = 0;
  longint last_progress = 0;
  bit     streaming = 1'b0;
  int     pixel_index [2] = '{0, 0};
  int     result_index [2] = '{0, 0};
  longint last_transfer [2] = '{-1, -1};
  longint previous_transfer [2] = '{-1, -1};
  int     spacing [2] = '{0, 0};

  // event state shared by the sequencer and the drivers
  int     drain_trigger = NEVER;
  longint drain_end = -1;
  bit     armed = 1'b0;
  bit     armed_done = 1'b0;
  logic [95:0] armed_event;
  longint armed_edge = -1;
  longint stall_end = -1;
  longint reset_release = -1;
  longint reset_fall = -1;
  bit     frame_gate = 1'b0;
  int     frame_gate_index = 0;
  longint frame_reference = -1;

  // back-pressure segment
  int     pressure_pattern = HOLD;
  longint pressure_start = -1;
  longint pressure_end = -1;
  int     pressure_low = 0;
  int     pressure_high = 0;
  bit     run_high = 1'b0;
  int     run_left = 0;
  int     hold_taken = 0;
  int     hold_taken_most = 0;

  // the block must run at one pixel every N cycles up to the hazard, or the phase means nothing
  function automatic void check_regular(longint reference, longint earlier, string what);
    if (reference - earlier != N) begin
      fail($sformatf("%s: pixel transfers %0d cycles apart before the hazard, expected %0d", what,
                     reference - earlier, N));
    end
  endfunction

  // ring source
  typedef struct {
    logic [7:0]  hop;
    logic [7:0]  address;
    logic [15:0] data;
    int          gap;
    int          length;
  } packet_t;

  packet_t ring_queue [$];
  packet_t ring_current;
  int      ring_byte = 0;
  int      ring_gap = 0;
  int      ring_sent = 0;

  function automatic logic [7:0] packet_byte(packet_t packet, int index);
    case (index)
      0: return packet.hop;
      1: return packet.address;
      2: return packet.data[15:8];
      3: return packet.data[7:0];
      default: return 8'(random_below(256));
    endcase
  endfunction

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_in_valid <= 1'b0;
    end else if (ring_byte == 0 && ring_queue.size() > 0 && ring_gap < ring_queue[0].gap) begin
      ring_in_valid <= 1'b0;
      ring_gap++;
    end else if (ring_byte != 0 || ring_queue.size() > 0) begin
      if (ring_byte == 0) begin
        ring_current = ring_queue.pop_front();
        ring_gap = 0;
      end
      ring_in_valid <= 1'b1;
      ring_in_data <= packet_byte(ring_current, ring_byte);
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

  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_out_valid) begin
      fail($sformatf("ring_out_valid high with data %h, but no packet goes past this instance", ring_out_data));
    end
  end

  // halo emulation state
  int     record_index [2] = '{0, 0};
  int     word_index [2] = '{0, 0};
  int     record_wait [2] = '{0, 0};
  bit     source_taken [2] = '{1'b0, 1'b0};
  longint placed_edge [2] = '{-1, -1};
  int     placed_tries [2] = '{0, 0};
  int     placed_taken [2] = '{0, 0};
  logic [27:0] out_records [2][$];
  int     restart_total [2] = '{0, 0};
  int     restart_seen [2] = '{0, 0};
  bit     restart_first [2] = '{1'b1, 1'b1};
  int     sink_index [2] = '{0, 0};

  // row start measurement of the row wait run
  longint row_end_edge [2] = '{-1, -1};
  int     wait_count [2] = '{0, 0};
  longint wait_sum [2] = '{0, 0};
  int     wait_most [2] = '{0, 0};
  int     wait_least [2] = '{NEVER, NEVER};
  longint west_row_end = -1;
  int     lag_most = 0;
  int     sustained_count = 0;
  longint sustained_sum = 0;
  int     sustained_most = 0;

  // result throughput
  int     measure_from = 0;
  int     measure_to = 0;
  longint from_edge = -1;
  longint to_edge = -1;

  // reset bookkeeping for the port rules
  int     reset_edges [2] = '{0, 0};
  int     release_edges [2] = '{0, 0};
  longint release_edge = -1;
  longint first_after_reset = -1;
  bit     pending_first [2] = '{1'b0, 1'b0};

  function automatic logic [5:0] controls(int unit);
    if (unit == 0) begin
      return {pixel_ready[0], result_valid[0], source_ready, sink_valid};
    end
    return {pixel_ready[1], result_valid[1], partner_west_in_ready, partner_east_in_ready, partner_west_out_valid,
            partner_east_out_valid};
  endfunction

  // output hold rule
  logic [1:0]       result_waiting = '0;
  logic [1:0][63:0] result_held = '0;
  logic [1:0]       sink_waiting = '0;
  logic [1:0][27:0] sink_held = '0;

  // monitor
  always @(posedge clk) begin
    edge_number++;

    for (int unit = 0; unit < units; unit++) begin
      logic [5:0] control;
      control = controls(unit);

      // at power-up a synchroniser stage that starts low sees no falling edge in a two-state simulator, so the
      // outputs may take one more edge to go low there; every later reset is judged from its second edge
      if (!rst_n[unit]) begin
        reset_edges[unit]++;
        release_edges[unit] = 0;
        if (reset_edges[unit] >= (streaming ? 2 : 3) && control != 0) begin
          fail($sformatf("unit %0d control outputs %b high in reset (pixel ready, result valid, halo in ready, halo out valid)",
                         unit, control));
        end
      end else begin
        if (reset_edges[unit] > 0) begin
          release_edges[unit]++;
          if (control != 0) begin
            fail($sformatf("unit %0d control outputs %b high %0d edges after the reset release", unit, control,
                           release_edges[unit]));
          end
          if (release_edges[unit] == 3) begin
            reset_edges[unit] = 0;
          end
        end
      end

      // pixel link
      if (rst_n[unit] && spacing[unit] > 0 && pixel_ready[unit]) begin
        fail($sformatf("unit %0d pixel_in_ready high %0d cycles after a transfer", unit, N - spacing[unit]));
      end
      if (!rst_n[unit]) begin
        spacing[unit] = 0;
      end else if (pixel_valid[unit] && pixel_ready[unit]) begin
        int column;
        column = pixel_index[unit] % COLUMNS;
        if (pair && rows > 0) begin
          if (column == COLUMNS - 1) begin
            row_end_edge[unit] = edge_number;
            if (unit == 1) begin
              west_row_end = edge_number;
            end
          end else if (column == 0 && row_end_edge[unit] >= 0 && (pixel_index[unit] / COLUMNS) % rows != 0) begin
            int gap;
            gap = int'(edge_number - row_end_edge[unit]) - N;
            $display("row start unit %0d frame %0d row %0d: %0d cycles after pixel (r, 159) less N = %0d%s",
                     unit, pixel_index[unit] / (rows * COLUMNS), (pixel_index[unit] / COLUMNS) % rows, gap + N,
                     gap, unit == 0 ? $sformatf(", west took (r, 159) %0d cycles before the east",
                                                row_end_edge[0] - west_row_end) : "");
            // frame 1 is stopped before each row end, which leaves the wait of the halo alone
            if (unit == 0 && pixel_index[unit] < rows * COLUMNS) begin
              sustained_count++;
              sustained_sum += gap;
              sustained_most = gap > sustained_most ? gap : sustained_most;
            end else if (pixel_index[unit] >= rows * COLUMNS) begin
              wait_count[unit]++;
              wait_sum[unit] += gap;
              wait_most[unit] = gap > wait_most[unit] ? gap : wait_most[unit];
              wait_least[unit] = gap < wait_least[unit] ? gap : wait_least[unit];
              if (unit == 0 && int'(row_end_edge[0] - west_row_end) > lag_most) begin
                lag_most = int'(row_end_edge[0] - west_row_end);
              end
            end
          end
        end
        if (pending_first[unit]) begin
          pending_first[unit] = 1'b0;
          first_after_reset = edge_number - release_edge;
          $display("first pixel after the reset taken %0d cycles after the release", first_after_reset);
        end
        if (pressure_pattern == HOLD && edge_number >= pressure_start && edge_number < pressure_end) begin
          hold_taken++;
          if (edge_number >= pressure_start + (pressure_end - pressure_start) / 2) begin
            fail($sformatf("pixel taken %0d cycles into a %0d-cycle result hold", edge_number - pressure_start,
                           pressure_end - pressure_start));
          end
        end
        pixel_index[unit]++;
        previous_transfer[unit] = last_transfer[unit];
        last_transfer[unit] = edge_number;
        last_progress = edge_number;
        spacing[unit] = N - 1;
      end else if (spacing[unit] > 0) begin
        spacing[unit]--;
      end

      // result link
      if (rst_n[unit] && result_waiting[unit] && (!result_valid[unit] || result_data[unit] !== result_held[unit])) begin
        fail($sformatf("unit %0d result changed before its transfer: valid %b data %h, held %h", unit,
                       result_valid[unit], result_data[unit], result_held[unit]));
      end
      if (rst_n[unit] && result_valid[unit] && result_ready[unit]) begin
        last_progress = edge_number;
        if (result_index[unit] >= result_total) begin
          fail($sformatf("unit %0d unexpected result %h after the last expected one", unit, result_data[unit]));
        end else if (result_data[unit] !== expected_word(unit, result_index[unit])) begin
          fail($sformatf("unit %0d result %0d: got %h, expected %h (flags, velocity, amplitude, phase)", unit,
                         result_index[unit], result_data[unit], expected_word(unit, result_index[unit])));
        end
        result_index[unit]++;
        if (unit == 0 && result_index[0] == measure_from) begin
          from_edge = edge_number;
        end
        if (unit == 0 && result_index[0] == measure_to) begin
          to_edge = edge_number;
        end
      end
      result_waiting[unit] = rst_n[unit] && result_valid[unit] && !result_ready[unit];
      result_held[unit] = result_data[unit];
    end

    // halo words of unit 0
    for (int side = 0; side < 2; side++) begin
      bit into_partner;
      into_partner = pair && side == 0;

      source_taken[side] = !into_partner && rst_n[0] && source_valid[side] && source_ready[side];
      if (source_taken[side]) begin
        logic [255:0] entry;
        entry = record(side, record_index[side]);
        if (entry[202]) begin
          placed_taken[side]++;
          $display("%s restart word taken %0d cycles after pixel %0d, %0d tries before", side ? "east" : "west",
                   edge_number - last_transfer[0], pixel_index[0] - 1, placed_tries[side]);
        end
        word_index[side]++;
        if (word_index[side] == int'(entry[199:192])) begin
          word_index[side] = 0;
          record_index[side]++;
          record_wait[side] = random_below(17);
          placed_edge[side] = -1;
          placed_tries[side] = 0;
        end
      end else if (!source_valid[side] && record_wait[side] > 0) begin
        record_wait[side]--;
      end

      if (rst_n[0] && sink_waiting[side] && (!sink_valid[side] || sink_data[side] !== sink_held[side])) begin
        fail($sformatf("%s halo output changed before its transfer", side ? "east" : "west"));
      end
      if (into_partner) begin
        sink_waiting[side] = 1'b0;
      end else begin
        sink_waiting[side] = rst_n[0] && sink_valid[side] && !sink_ready[side];
      end
      sink_held[side] = sink_data[side];

      if (!into_partner && rst_n[0] && sink_valid[side] && sink_ready[side]) begin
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

    // the outer side of the partner is in edge mode and sends nothing but restart words
    if (pair) begin
      if (rst_n[1] && partner_west_out_valid && partner_west_out_data !== RESTART_WORD) begin
        fail($sformatf("west instance sends halo word %h on its edge side", partner_west_out_data));
      end
    end
  end

  // drivers, half a cycle ahead of the edge that samples them
  always @(negedge clk) begin
    longint next;
    logic [1:0] offer;
    bit transfer_next;
    next = edge_number + 1;

    // pixel sources
    for (int unit = 0; unit < units; unit++) begin
      offer[unit] = streaming && pixel_index[unit] < pixel_total;
      if (drain_trigger <= pixel_index[unit] && (drain_end < 0 || next < drain_end)) begin
        offer[unit] = 1'b0;
      end
      if (unit == 0 && next < stall_end) begin
        offer[unit] = 1'b0;
      end
      if (unit == 0 && frame_gate && pixel_index[0] == frame_gate_index) begin
        if (frame_reference < 0) begin
          frame_reference = last_transfer[0];
          check_regular(frame_reference, previous_transfer[0], "frame start");
        end
        offer[unit] = offer[unit] && next - frame_reference >= N && (next - frame_reference) % N == phase
                      && pixel_ready[0];
      end
    end
    transfer_next = offer[0] && pixel_ready[0] && rst_n[0];

    // the phase counts from the transfer that brings the pixel count to the trigger
    if (armed && armed_edge < 0) begin
      int trigger;
      trigger = int'(armed_event[87:64]);
      if (pixel_index[0] == trigger - 1 && transfer_next) begin
        check_regular(next, last_transfer[0], "hazard");
        armed_edge = next + phase;
      end
    end
    if (armed && armed_edge == next) begin
      case (armed_event[95:88])
        CORE_RESET: begin
          rst_n[0] = 1'b0;
          reset_fall = next;
          reset_release = next + int'(armed_event[39:24]);
          $display("core reset from %0d cycles after pixel %0d for %0d cycles", next - last_transfer[0],
                   pixel_index[0] - 1, reset_release - next);
          pixel_index[0] = int'(armed_event[23:0]);
          result_index[0] = int'(armed_event[23:0]);
          restart_first = '{1'b1, 1'b1};
        end
        STALL: begin
          stall_end = next + int'(armed_event[39:24]);
          offer[0] = 1'b0;
        end
        BACKPRESSURE: begin
          pressure_pattern = int'(armed_event[47:40]);
          pressure_start = next;
          pressure_end = next + int'(armed_event[39:24]);
          pressure_low = int'(armed_event[63:56]);
          pressure_high = int'(armed_event[55:48]);
          run_high = 1'b1;
          run_left = 0;
          hold_taken = 0;
        end
        default: ;
      endcase
      armed = 1'b0;
    end
    if (reset_release == next) begin
      rst_n[0] = 1'b1;
      reset_release = -1;
      release_edge = next;
      pending_first[0] = 1'b1;
      armed_done = 1'b1;
    end
    if (stall_end >= 0 && next >= stall_end) begin
      stall_end = -1;
      armed_done = 1'b1;
    end
    if (pressure_end >= 0 && next >= pressure_end) begin
      if (pressure_pattern == HOLD) begin
        $display("%0d pixels taken in a %0d-cycle result hold", hold_taken, pressure_end - pressure_start);
        hold_taken_most = hold_taken > hold_taken_most ? hold_taken : hold_taken_most;
      end
      pressure_end = -1;
      pressure_start = -1;
      pressure_pattern = -1;
      armed_done = 1'b1;
    end
    transfer_next = offer[0] && pixel_ready[0] && rst_n[0];

    for (int unit = 0; unit < units; unit++) begin
      pixel_valid[unit] <= offer[unit];
      pixel_data[unit] <= pixel_word(unit, pixel_index[unit] < pixel_total ? pixel_index[unit] : 0);
    end

    // result sinks
    result_ready[1] <= 1'b1;
    if (pressure_start >= 0 && next >= pressure_start && next < pressure_end) begin
      case (pressure_pattern)
        HOLD: result_ready[0] <= 1'b0;
        PERIODIC: result_ready[0] <= (next - pressure_start) % (pressure_low + pressure_high) >= pressure_low;
        SPARSE: result_ready[0] <= random_below(16) == 0;
        default: begin
          if (run_left == 0) begin
            run_high = !run_high;
            run_left = run_high ? 1 + random_below(8) : 1 + random_below(120);
          end
          run_left--;
          result_ready[0] <= run_high;
        end
      endcase
    end else begin
      result_ready[0] <= 1'b1;
    end

    // emulated neighbours, with a placed restart word offered only in the cycle of its phase
    for (int side = 0; side < 2; side++) begin
      logic [255:0] entry;
      int trigger;
      entry = record(side, record_index[side]);
      trigger = int'(entry[255:224]);
      sink_ready[side] <= random_below(4) != 0;
      if (pair && side == 0) begin
        continue;
      end
      if (source_valid[side] && !source_taken[side]) begin
        source_valid[side] <= 1'b1;
      end else if (!streaming || record_index[side] >= record_total[side] || pixel_index[0] < trigger - 1) begin
        source_valid[side] <= 1'b0;
      end else if (entry[202]) begin
        if (placed_edge[side] < 0 && transfer_next) begin
          if (placed_tries[side] == 0) begin
            check_regular(next, last_transfer[0], "restart word");
          end
          placed_edge[side] = next + phase;
        end
        if (placed_edge[side] == next) begin
          if (source_ready[side] && rst_n[0]) begin
            source_valid[side] <= 1'b1;
            source_data[side] <= entry[32 * 5 +: 28];
          end else begin
            placed_tries[side]++;
            placed_edge[side] = -1;
            source_valid[side] <= 1'b0;
          end
        end else begin
          source_valid[side] <= 1'b0;
        end
      end else if (pixel_index[0] >= trigger
                   && ((entry[200] && word_index[side] == 0) || (record_wait[side] == 0 && random_below(4) != 0))) begin
        source_valid[side] <= 1'b1;
        source_data[side] <= entry[32 * (5 - word_index[side]) +: 28];
      end else begin
        source_valid[side] <= 1'b0;
      end
    end
  end

  // sequencer
  task automatic wait_pixels(int count);
    while (pixel_index[0] < count) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_ring_idle();
    while (ring_queue.size() > 0 || ring_byte != 0) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic queue_packet(logic [95:0] event_word);
    packet_t packet;
    packet.hop = event_word[55:48];
    packet.address = event_word[47:40];
    packet.data = event_word[39:24];
    packet.gap = int'(event_word[63:56]);
    packet.length = (event_word[23:0] == 0) ? 8 : int'(event_word[23:0]);
    if (!pair && packet.hop != 0) begin
      fail($sformatf("packet with hop count %0d in a run of one instance", packet.hop));
    end
    ring_queue.push_back(packet);
  endtask

  function automatic bit passed(int trigger);
    if (pixel_index[0] >= trigger) begin
      fail($sformatf("event at pixel %0d reached at pixel %0d", trigger, pixel_index[0]));
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic run_events(bit before_release);
    static int next_event = 0;
    while (next_event < MAX_EVENTS) begin
      logic [95:0] event_word;
      logic [7:0]  kind;
      int          trigger;
      event_word = events[next_event];
      kind = event_word[95:88];
      trigger = int'(event_word[87:64]);
      if (kind == END || (before_release && trigger != 0)) begin
        break;
      end
      next_event++;
      case (kind)
        PACKET: begin
          wait_pixels(trigger);
          queue_packet(event_word);
        end
        DRAIN: begin
          if (!passed(trigger + 1)) begin
            drain_end = -1;
            drain_trigger = trigger;
            while (pixel_index[0] < trigger || (units > 1 && pixel_index[1] < trigger)) begin
              @(negedge clk);
            end
            drain_end = edge_number + 1 + int'(event_word[39:24]);
            while (edge_number + 1 < drain_end) begin
              @(negedge clk);
            end
            drain_trigger = NEVER;
          end
        end
        FRAME_START: begin
          if (!passed(trigger)) begin
            frame_reference = -1;
            frame_gate_index = trigger;
            frame_gate = 1'b1;
            wait_pixels(trigger + 1);
            $display("frame start %0d cycles after the last pixel of the frame, %0d intervals and %0d cycles",
                     last_transfer[0] - frame_reference, (last_transfer[0] - frame_reference) / N,
                     (last_transfer[0] - frame_reference) % N);
            frame_gate = 1'b0;
          end
        end
        // armed two pixels ahead, so that the drivers see the reference transfer coming
        CORE_RESET, STALL, BACKPRESSURE: begin
          if (!passed(trigger - 1)) begin
            armed_done = 1'b0;
            armed_edge = -1;
            armed_event = event_word;
            armed = 1'b1;
            while (!armed_done) begin
              @(negedge clk);
            end
          end
        end
        default: fail($sformatf("unknown event %h", event_word));
      endcase
    end
  endtask

  // watchdog
  always @(posedge clk) begin
    if (streaming && edge_number - last_progress > 20000) begin
      fail($sformatf("watchdog: no transfer for 20000 cycles, %0d of %0d pixels and %0d of %0d results, west records %0d of %0d",
                     pixel_index[0], pixel_total, result_index[0], result_total, record_index[0], record_total[0]));
      $finish;
    end
  end

  // main sequence
  initial begin
    string prefix;
    if ($test$plusargs("interval")) begin
      $display("INTERVAL %0d", N);
      $finish;
    end
    void'($value$plusargs("hazard=%s", hazard));
    void'($value$plusargs("phase=%d", phase));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E3779B9 ^ seed;
    case (hazard)
      "bank_switch", "core_reset", "halo_restart", "pixel_stall", "queue_full", "workload": ;
      "row_wait": begin
        pair = 1'b1;
        units = 2;
      end
      default: begin
        fail($sformatf("unknown hazard '%s'", hazard));
        $finish;
      end
    endcase
    if (phase < 0 || phase >= N) begin
      fail($sformatf("phase %0d outside 0 to %0d", phase, N - 1));
      $finish;
    end

    prefix = {"tests/cases/hazard_", hazard};
    $readmemh({prefix, "_pixels.hex"}, pixels);
    $readmemh({prefix, "_results.hex"}, expected);
    $readmemh({prefix, "_events.hex"}, events);
    $readmemh({prefix, "_west.hex"}, west_records);
    $readmemh({prefix, "_east.hex"}, east_records);
    $readmemh({prefix, "_west_out.hex"}, west_out_words);
    $readmemh({prefix, "_east_out.hex"}, east_out_words);
    $readmemh({prefix, "_info.hex"}, info);
    if (pair) begin
      $readmemh({prefix, "_partner_pixels.hex"}, partner_pixels);
      $readmemh({prefix, "_partner_results.hex"}, partner_expected);
    end
    pixel_total = int'(info[0]);
    result_total = int'(info[1]);
    measure_from = int'(info[2]);
    measure_to = int'(info[3]);
    record_total[0] = int'(info[4]);
    record_total[1] = int'(info[5]);
    out_total[0] = int'(info[6]);
    out_total[1] = int'(info[7]);
    rows = int'(info[8]);
    if (pixel_total == 0 || result_total == 0 || pixel_total > MAX_PIXELS || rows == 0
        || (pair && partner_pixels[pixel_total - 1] == '0)) begin
      fail($sformatf("case %s not read", prefix));
      $finish;
    end
    for (int side = 0; side < 2; side++) begin
      for (int i = 0; i < out_total[side]; i++) begin
        logic [27:0] word;
        word = side == 0 ? west_out_words[i] : east_out_words[i];
        if (word === RESTART_WORD) begin
          restart_total[side]++;
        end else begin
          out_records[side].push_back(word);
        end
      end
    end
    $display("hazard %s phase %0d of interval %0d, seed %0d, %0d pixels, %0d results", hazard, phase, N, seed,
             pixel_total, result_total);

    // unreset datapath state starts random, and the lanes' multiply-accumulate assertion samples it from the
    // first edge on, so the block's own assertions are held off until the power-up reset is released
    $assertoff;

    // the resets fall ahead of the first edge, as a power-up reset would, so the synchronisers see the assertion
    #0.5;
    rst_n = '0;
    ring_rst_n = 1'b0;

    // both domains in reset clear the configuration, then the registers are written with the core held
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    run_events(1'b1);
    wait_ring_idle();
    repeat (40) @(posedge ring_clk);
    @(negedge clk);
    rst_n = '1;
    $asserton;
    streaming = 1'b1;
    last_progress = edge_number;

    run_events(1'b0);

    // completion
    while (result_index[0] < result_total || (pair && result_index[1] < result_total)) begin
      @(posedge clk);
    end
    wait_ring_idle();
    repeat (3000) @(posedge clk);

    if (!pair) begin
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
    end
    if (hazard == "halo_restart" && placed_taken[0] == 0) begin
      fail("no restart word placed on the west input");
    end
    if (hazard == "queue_full") begin
      $display("FIGURE pixels_taken_in_hold %0d", hold_taken_most);
    end

    if (hazard == "workload") begin
      real per_pixel;
      if (from_edge < 0 || to_edge <= from_edge) begin
        fail("throughput window not seen");
      end else begin
        per_pixel = LANES * real'(to_edge - from_edge) / real'(measure_to - measure_from);
        $display("FIGURE lane_cycles_per_pixel %0.2f", per_pixel);
        if (per_pixel > 40.0) begin
          fail($sformatf("lane_cycles_per_pixel %0.2f above 40", per_pixel));
        end
      end
    end

    if (pair) begin
      real mean;
      if (wait_count[0] == 0 || wait_count[1] == 0) begin
        fail("no row start measured");
      end else begin
        mean = real'(wait_sum[0]) / wait_count[0];
        $display("FIGURE row_start_wait %0d", wait_most[0]);
        $display("FIGURE row_start_wait_least %0d", wait_least[0]);
        $display("FIGURE row_start_wait_mean %0.2f", mean);
        $display("FIGURE west_row_start_wait %0d", wait_most[1]);
        $display("FIGURE west_lead_most %0d", lag_most);
        if (sustained_count > 0) begin
          $display("FIGURE row_start_gap_sustained_mean %0.2f", real'(sustained_sum) / sustained_count);
          $display("FIGURE row_start_gap_sustained_most %0d", sustained_most);
        end
        if (COLUMNS * N + wait_most[0] > COLUMNS * 36 / LANES) begin
          fail($sformatf("row of %0d pixels at %0d cycles and a wait of %0d exceeds the lanes' %0d cycles", COLUMNS,
                         N, wait_most[0], COLUMNS * 36 / LANES));
        end
      end
    end

    $display("%s phase %0d: %0d pixels, %0d results, %0d ring packets, %0d cycles", hazard, phase, pixel_index[0],
             result_index[0], ring_sent, edge_number);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
