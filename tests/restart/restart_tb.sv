module restart_tb;

  localparam int INSTANCES = 3;
  localparam int COLUMNS = 160;
  localparam int MAX_FRAMES = 36;
  localparam int MAX_ROWS = 4;
  localparam int MAX_PIXELS = INSTANCES * MAX_FRAMES * MAX_ROWS * COLUMNS;
  localparam int WEST = 0;
  localparam int EAST = 1;
  localparam logic [27:0] RESTART = 28'h2000000;
  localparam logic [7:0] ROWS_ADDRESS = 8'h10;
  localparam logic [7:0] EDGE_ADDRESS = 8'h11;
  localparam logic [7:0] FLUSH_ADDRESS = 8'h14;
  localparam logic [7:0] COMMIT_ADDRESS = 8'h15;
  localparam int STOP_CYCLES = 20000;
  localparam int READY_EDGE = 4;

  string  case_name = "";
  string  set_name = "";
  int     errors = 0;
  int     alternates_used = 0;
  logic   clk = 1'b0;
  logic   ring_clk = 1'b0;
  logic   ring_rst_n = 1'b0;
  logic [INSTANCES-1:0] rst_n = '0;
  longint cycle = 0;
  longint last_progress = 0;
  bit     streaming = 1'b0;
  bit     trace = 1'b0;
  logic [2:0] last_ready = '0;
  logic [2:0] last_valid = '0;

  int count = 2;

  function automatic string name(int tile);
    if (count == 3) begin
      return (tile == 0) ? "W" : (tile == 1) ? "M" : "E";
    end
    return (tile == 0) ? "A" : "B";
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= 10) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  initial begin
    forever begin
      #3.635;
      clk = !clk;
    end
  end

  initial begin
    #3.7;
    forever begin
      #20.0;
      ring_clk = !ring_clk;
    end
  end

  // case data
  logic [95:0] pixels [MAX_PIXELS];
  logic [63:0] results [MAX_PIXELS];
  logic [63:0] alternates [INSTANCES * MAX_FRAMES * MAX_ROWS * 2];
  logic [7:0]  info [3 + INSTANCES * MAX_FRAMES];
  int          strips;
  int          rows;
  int          frames;
  int          frame_size;

  // run set-up: instances in use, the data strip of the westmost, and emulated neighbours
  int first_strip = 0;
  bit emulate_west = 1'b0;
  bit emulate_east = 1'b0;
  int stray_kind = 0;

  function automatic int strip(int tile);
    return tile + first_strip;
  endfunction

  function automatic int at(int frame, int row, int column);
    return frame * frame_size + row * COLUMNS + column;
  endfunction

  function automatic logic [95:0] pixel_of(int strip_index, int index);
    return pixels[strip_index * frames * frame_size + index];
  endfunction

  function automatic logic [1:0] edge_of(int tile, int frame);
    return info[3 + strip(tile) * frames + frame][1:0];
  endfunction

  function automatic bit edge_side(int tile, int frame, int side);
    logic [1:0] value;
    value = edge_of(tile, frame);
    return value[side];
  endfunction

  // ports, index 0 westmost
  logic [INSTANCES-1:0]       pixel_valid = '0;
  logic [INSTANCES-1:0][95:0] pixel_data = '0;
  logic [INSTANCES-1:0]       pixel_ready;
  logic [INSTANCES-1:0]       result_valid;
  logic [INSTANCES-1:0][63:0] result_data;
  logic [INSTANCES-1:0]       result_ready = '0;
  logic [INSTANCES-1:0]       west_in_valid;
  logic [INSTANCES-1:0][27:0] west_in_data;
  logic [INSTANCES-1:0]       west_in_ready;
  logic [INSTANCES-1:0]       west_out_valid;
  logic [INSTANCES-1:0][27:0] west_out_data;
  logic [INSTANCES-1:0]       west_out_ready;
  logic [INSTANCES-1:0]       east_in_valid;
  logic [INSTANCES-1:0][27:0] east_in_data;
  logic [INSTANCES-1:0]       east_in_ready;
  logic [INSTANCES-1:0]       east_out_valid;
  logic [INSTANCES-1:0][27:0] east_out_data;
  logic [INSTANCES-1:0]       east_out_ready;
  logic [INSTANCES:0]         ring_valid;
  logic [INSTANCES:0][7:0]    ring_data;
  logic                       ring_in_valid = 1'b0;
  logic [7:0]                 ring_in_data = '0;

  // emulated neighbours, index 0 west of the westmost instance, 1 east of the eastmost
  logic [1:0]       emulated_valid = '0;
  logic [1:0][27:0] emulated_data = '0;
  logic [1:0]       emulated_ready;

  assign ring_valid[0] = ring_in_valid;
  assign ring_data[0] = ring_in_data;

  for (genvar tile = 0; tile < INSTANCES; tile++) begin : gen_instance
    neuquen_tdp block (
      .clk                 (clk),
      .ring_clk            (ring_clk),
      .rst_n               (rst_n[tile]),
      .ring_rst_n          (ring_rst_n),
      .pixel_in_valid      (pixel_valid[tile]),
      .pixel_in_data       (pixel_data[tile]),
      .pixel_in_ready      (pixel_ready[tile]),
      .result_valid        (result_valid[tile]),
      .result_data         (result_data[tile]),
      .result_ready        (result_ready[tile]),
      .halo_west_in_valid  (west_in_valid[tile]),
      .halo_west_in_data   (west_in_data[tile]),
      .halo_west_in_ready  (west_in_ready[tile]),
      .halo_west_out_valid (west_out_valid[tile]),
      .halo_west_out_data  (west_out_data[tile]),
      .halo_west_out_ready (west_out_ready[tile]),
      .halo_east_in_valid  (east_in_valid[tile]),
      .halo_east_in_data   (east_in_data[tile]),
      .halo_east_in_ready  (east_in_ready[tile]),
      .halo_east_out_valid (east_out_valid[tile]),
      .halo_east_out_data  (east_out_data[tile]),
      .halo_east_out_ready (east_out_ready[tile]),
      .ring_in_valid       (ring_valid[tile]),
      .ring_in_data        (ring_data[tile]),
      .ring_out_valid      (ring_valid[tile+1]),
      .ring_out_data       (ring_data[tile+1]),
      .scan_en             (1'b0),
      .scan_mode           (1'b0),
      .scan_in             (8'd0),
      .scan_out            ()
    );
  end

  // boundaries between instances in use are joined, the outer sides are tied off or emulated
  always_comb begin
    for (int tile = 0; tile < INSTANCES; tile++) begin
      west_in_valid[tile] = 1'b0;
      west_in_data[tile] = '0;
      west_out_ready[tile] = 1'b1;
      east_in_valid[tile] = 1'b0;
      east_in_data[tile] = '0;
      east_out_ready[tile] = 1'b1;
      if (tile > 0 && tile < count) begin
        west_in_valid[tile] = east_out_valid[tile-1];
        west_in_data[tile] = east_out_data[tile-1];
        west_out_ready[tile] = east_in_ready[tile-1];
      end else if (tile == 0 && emulate_west) begin
        west_in_valid[tile] = emulated_valid[WEST];
        west_in_data[tile] = emulated_data[WEST];
      end
      if (tile + 1 < count) begin
        east_in_valid[tile] = west_out_valid[tile+1];
        east_in_data[tile] = west_out_data[tile+1];
        east_out_ready[tile] = west_in_ready[tile+1];
      end else if (tile == count - 1 && emulate_east) begin
        east_in_valid[tile] = emulated_valid[EAST];
        east_in_data[tile] = emulated_data[EAST];
      end
    end
    emulated_ready[WEST] = west_in_ready[0];
    emulated_ready[EAST] = east_in_ready[count-1];
  end

  // stream state of each instance
  int     next_index [INSTANCES] = '{0, 0, 0};
  int     stop_at [INSTANCES] = '{0, 0, 0};
  int     final_index = 0;
  bit     hold [INSTANCES] = '{1'b0, 1'b0, 1'b0};
  int     result_index [INSTANCES] = '{0, 0, 0};
  bit     resuming [INSTANCES] = '{1'b0, 1'b0, 1'b0};
  longint reset_edge [INSTANCES] = '{0, 0, 0};
  longint released_at [INSTANCES] = '{0, 0, 0};
  int     slack = 0;
  bit     loose [INSTANCES][2][MAX_FRAMES * MAX_ROWS];
  logic [1:0] committed_edge [INSTANCES];
  longint start_cycle [INSTANCES][MAX_FRAMES];

  function automatic bit joined(int tile, int side);
    return (side == WEST) ? (tile > 0 && tile < count) : (tile + 1 < count);
  endfunction

  function automatic int neighbour(int tile, int side);
    return (side == WEST) ? tile - 1 : tile + 1;
  endfunction

  // an instance resumed after a reset, or entering halo mode, must start its frame between the neighbour's pixel
  // (R-1, 80) of the frame before and its pixel (0, 80), and a resumed one only at a frame that the neighbour
  // starts at or after the first edge of the reset
  function automatic void check_start(int tile, int frame);
    for (int side = 0; side < 2; side++) begin
      int other;
      bit entering;
      if (!joined(tile, side) || edge_side(tile, frame, side)) begin
        continue;
      end
      other = neighbour(tile, side);
      entering = resuming[tile] || frame == 0 || edge_side(tile, frame - 1, side);
      if (!entering || resuming[other]) begin
        continue;
      end
      $display("- %s takes (0, 0) of frame %0d at cycle %0d, %s at pixel %0d of frame %0d", name(tile), frame, cycle,
               name(other), next_index[other] - frame * frame_size, frame);
      if (next_index[other] < frame * frame_size - 79 || next_index[other] > frame * frame_size + 80) begin
        fail($sformatf("scenario: %s takes (0, 0) of frame %0d with %s at pixel %0d of its frame %0d",
                       name(tile), frame, name(other), next_index[other] % frame_size,
                       next_index[other] / frame_size));
      end
      if (resuming[tile] && next_index[other] > frame * frame_size &&
          start_cycle[other][frame] < reset_edge[tile]) begin
        fail($sformatf("scenario: %s is resumed at frame %0d, which %s started at cycle %0d, before the reset at %0d",
                       name(tile), frame, name(other), start_cycle[other][frame], reset_edge[tile]));
      end
    end
  endfunction

  function automatic void check_result(int tile, logic [63:0] data);
    int index, frame, row, order, column;
    logic [63:0] exact;
    string alternative = "";
    index = result_index[tile];
    if (index >= final_index) begin
      fail($sformatf("%s: unexpected result %h", name(tile), data));
      return;
    end
    frame = index / frame_size;
    row = (index % frame_size) / COLUMNS;
    order = index % COLUMNS;
    column = (order == COLUMNS - 1) ? 0 : order + 1;
    exact = results[strip(tile) * frames * frame_size + index];
    if (data === exact) begin
      return;
    end
    for (int side = 0; side < 2; side++) begin
      if (column == ((side == WEST) ? 0 : COLUMNS - 1) && loose[tile][side][index / COLUMNS] &&
          data === alternates[((strip(tile) * frames + frame) * rows + row) * 2 + side]) begin
        alternates_used++;
        return;
      end
    end
    if ((column == 0 && loose[tile][WEST][index / COLUMNS]) ||
        (column == COLUMNS - 1 && loose[tile][EAST][index / COLUMNS])) begin
      alternative = " or its edge rule";
    end
    fail($sformatf("%s frame %0d row %0d column %0d: got %h, expected %h%s", name(tile), frame, row, column, data,
                   exact, alternative));
  endfunction

  // emulated neighbours send a restart word, a start record from the west, and a record of every row, as an
  // instance in step with the one in use would
  logic [27:0] emulated_words [2][$];
  longint      emulated_time [2][$];

  function automatic void emulate_record(int side, int frame, int row, int column, bit start);
    logic [95:0] word;
    longint      when;
    word = pixel_of(strip(0) + ((side == WEST) ? -1 : count), at(frame, row, column));
    when = cycle + 4;
    emulated_words[side].push_back({4'b0001, 13'd0, start, frame[0], row[8:0]});
    emulated_time[side].push_back(when);
    for (int k = 0; k < 4; k++) begin
      emulated_words[side].push_back({2'b10, k[1:0], word[24*k +: 24]});
      emulated_time[side].push_back(when);
      // words that do not continue the record, in row 0 after power-up and in one later row
      if (k == 0 && !start && stray_kind != 0 && ((frame == 0 && row == 0) || (frame == 1 && row == 1))) begin
        emulated_words[side].push_back((stray_kind == 1) ? 28'hF30E0E3 : {4'b1010, 24'hA5C3F0});
        emulated_time[side].push_back(when);
      end
    end
  endfunction

  always @(negedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (emulated_words[side].size() > 0 && emulated_time[side][0] <= cycle) begin
        emulated_valid[side] <= 1'b1;
        emulated_data[side] <= emulated_words[side][0];
      end else begin
        emulated_valid[side] <= 1'b0;
      end
    end
  end

  // transfers
  always @(posedge clk) begin
    cycle = cycle + 1;

    // pixel (0, 0) after a release waits for nothing, so ready rises at a fixed edge and stays high until it is taken
    for (int tile = 0; tile < count; tile++) begin
      if (released_at[tile] != 0 && rst_n[tile] && pixel_ready[tile] !== (cycle - released_at[tile] > READY_EDGE)) begin
        fail($sformatf("%s pixel_in_ready %b after edge %0d from the release, pixel (0, 0) not taken", name(tile),
                       pixel_ready[tile], cycle - released_at[tile] - 1));
        released_at[tile] = 0;
      end
    end

    for (int tile = 0; tile < count; tile++) begin
      if (pixel_valid[tile] && pixel_ready[tile] && rst_n[tile]) begin
        int index;
        index = next_index[tile];
        if (index % frame_size == 0) begin
          start_cycle[tile][index / frame_size] = cycle;
          if (committed_edge[tile] !== edge_of(tile, index / frame_size)) begin
            fail($sformatf("scenario: %s starts frame %0d with edge mode %0d, the case has %0d", name(tile),
                           index / frame_size, committed_edge[tile], edge_of(tile, index / frame_size)));
          end
          check_start(tile, index / frame_size);
          resuming[tile] = 1'b0;
        end
        if (tile == 0 && emulate_west && index % COLUMNS == COLUMNS - 1) begin
          emulate_record(WEST, index / frame_size, (index % frame_size) / COLUMNS, COLUMNS - 1, 1'b0);
        end
        if (tile == 0 && emulate_west && index == 0) begin
          emulate_record(WEST, 0, 0, 0, 1'b1);
        end
        if (tile == count - 1 && emulate_east && index % COLUMNS == 0) begin
          emulate_record(EAST, index / frame_size, (index % frame_size) / COLUMNS, 0, 1'b0);
        end
        next_index[tile] = index + 1;
        released_at[tile] = 0;
        last_progress = cycle;
      end
      if (result_valid[tile] && result_ready[tile] && rst_n[tile]) begin
        check_result(tile, result_data[tile]);
        result_index[tile]++;
        last_progress = cycle;
      end
    end

    for (int side = 0; side < 2; side++) begin
      if (emulated_valid[side] && emulated_ready[side]) begin
        void'(emulated_words[side].pop_front());
        void'(emulated_time[side].pop_front());
      end
    end

    if (trace) begin
      for (int tile = 0; tile < count; tile++) begin
        if (pixel_ready[tile] !== last_ready[tile] || pixel_valid[tile] !== last_valid[tile]) begin
          $display("- cycle %0d %s pixel valid %b ready %b", cycle, name(tile), pixel_valid[tile], pixel_ready[tile]);
        end
        last_ready[tile] = pixel_ready[tile];
        last_valid[tile] = pixel_valid[tile];
      end
      for (int tile = 0; tile + 1 < count; tile++) begin
        if (east_out_valid[tile] && east_out_ready[tile]) begin
          $display("- cycle %0d %s to %s %h", cycle, name(tile), name(tile + 1), east_out_data[tile]);
        end
        if (west_out_valid[tile+1] && west_out_ready[tile+1]) begin
          $display("- cycle %0d %s to %s %h", cycle, name(tile + 1), name(tile), west_out_data[tile+1]);
        end
      end
    end

    // the outer sides are in edge mode and send nothing but the restart word after a core reset
    if (!emulate_west && west_out_valid[0] && rst_n[0] && west_out_data[0] !== RESTART) begin
      fail($sformatf("%s sends halo word %h on its outer west side", name(0), west_out_data[0]));
    end
    if (!emulate_east && east_out_valid[count-1] && rst_n[count-1] && east_out_data[count-1] !== RESTART) begin
      fail($sformatf("%s sends halo word %h on its outer east side", name(count - 1), east_out_data[count-1]));
    end

    if (streaming && cycle - last_progress > STOP_CYCLES) begin
      string state = "";
      for (int tile = 0; tile < count; tile++) begin
        state = {state, $sformatf(" %s pixel %0d:%0d:%0d result %0d:%0d;", name(tile),
                                  next_index[tile] / frame_size, (next_index[tile] % frame_size) / COLUMNS,
                                  next_index[tile] % COLUMNS, result_index[tile] / frame_size,
                                  result_index[tile] % frame_size)};
      end
      fail($sformatf("stop: no transfer for %0d cycles, next frame:row:column%s", STOP_CYCLES, state));
      $finish;
    end
  end

  // with a slack set, no stream is fed more than that many pixels ahead of another, a reset one counted at its
  // last pixel until it is resumed
  function automatic bit ahead(int tile);
    for (int other = 0; other < count; other++) begin
      if (slack > 0 && other != tile && next_index[tile] >= next_index[other] + slack) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    for (int tile = 0; tile < INSTANCES; tile++) begin
      pixel_valid[tile] <= tile < count && rst_n[tile] && !hold[tile] && !ahead(tile) &&
                               next_index[tile] < stop_at[tile] && next_index[tile] < final_index;
      pixel_data[tile] <= pixel_of(strip(tile), next_index[tile]);
      result_ready[tile] <= tile < count && rst_n[tile];
    end
  end

  // ring: packets back to back into the westmost instance
  logic [31:0] ring_queue [$];
  logic [31:0] ring_current;
  int          ring_byte = 0;

  always @(negedge ring_clk) begin
    if (ring_byte != 0 || ring_queue.size() > 0) begin
      if (ring_byte == 0) begin
        ring_current = ring_queue.pop_front();
      end
      ring_in_valid <= 1'b1;
      case (ring_byte)
        0: ring_in_data <= ring_current[31:24];
        1: ring_in_data <= ring_current[23:16];
        2: ring_in_data <= ring_current[15:8];
        3: ring_in_data <= ring_current[7:0];
        default: ring_in_data <= 8'd0;
      endcase
      ring_byte = (ring_byte + 1) % 8;
    end else begin
      ring_in_valid <= 1'b0;
    end
  end

  task automatic ring_write(int tile, logic [7:0] address, logic [15:0] data);
    ring_queue.push_back({tile[7:0], address, data});
  endtask

  // a write reaches the register at most 2 ring cycles and 4 core cycles after its byte 3
  task automatic ring_wait();
    while (ring_queue.size() > 0 || ring_byte != 0) begin
      @(posedge ring_clk);
    end
    repeat (4) @(posedge ring_clk);
    step(8);
  endtask

  // every scenario step starts 1 ns after a rising clock edge, clear of the bench's own edges
  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic wait_taken(int tile, int index);
    while (next_index[tile] < index) begin
      step();
    end
  endtask

  // the instances start at the cycles given, counted from the first
  task automatic start_streams(int delay [INSTANCES]);
    int last = 0;
    for (int tile = 0; tile < count; tile++) begin
      last = (delay[tile] > last) ? delay[tile] : last;
    end
    for (int time_step = 0; time_step <= last; time_step++) begin
      for (int tile = 0; tile < count; tile++) begin
        if (delay[tile] == time_step) begin
          stop_at[tile] = final_index;
        end
      end
      step();
    end
  endtask

  task automatic power_up(int last_frame, int delay [INSTANCES]);
    final_index = last_frame * frame_size;
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    for (int tile = 0; tile < count; tile++) begin
      ring_write(tile, ROWS_ADDRESS, 16'(rows));
      ring_write(tile, EDGE_ADDRESS, 16'(edge_of(tile, 0)));
      ring_write(tile, COMMIT_ADDRESS, 16'd0);
      committed_edge[tile] = edge_of(tile, 0);
    end
    ring_wait();
    repeat (40) @(posedge ring_clk);
    step();
    for (int tile = 0; tile < count; tile++) begin
      rst_n[tile] = 1'b1;
      released_at[tile] = cycle;
    end
    if (emulate_west) begin
      emulated_words[WEST].push_back(RESTART);
      emulated_time[WEST].push_back(cycle);
    end
    if (emulate_east) begin
      emulated_words[EAST].push_back(RESTART);
      emulated_time[EAST].push_back(cycle);
    end
    streaming = 1'b1;
    last_progress = cycle;
    step(10);
    start_streams(delay);
  endtask

  function automatic string positions();
    string text = ",";
    for (int tile = 0; tile < count; tile++) begin
      text = {text, $sformatf(" %s %0d:%0d:%0d", name(tile), next_index[tile] / frame_size,
                              (next_index[tile] % frame_size) / COLUMNS, next_index[tile] % COLUMNS)};
    end
    return text;
  endfunction

  // rows needed from a neighbour reset alone may count as missing from the row in progress at the reset, so the
  // results from the output row above it on may take the edge rule until the resumed frame
  function automatic int last_row(int tile);
    return (next_index[tile] > 0) ? (next_index[tile] - 1) / COLUMNS : 0;
  endfunction

  function automatic void allow_missing(int tile, int side, int first);
    for (int row = (first > 0) ? first : 0; row < MAX_FRAMES * MAX_ROWS; row++) begin
      loose[tile][side][row] = 1'b1;
    end
  endfunction

  function automatic void require_pairing(int tile, int side, int frame);
    for (int row = frame * rows; row < MAX_FRAMES * MAX_ROWS; row++) begin
      loose[tile][side][row] = 1'b0;
    end
  endfunction

  task automatic reset_assert(int tile);
    rst_n[tile] = 1'b0;
    hold[tile] = 1'b1;
    resuming[tile] = 1'b1;
    reset_edge[tile] = cycle + 1;
    released_at[tile] = 0;
    for (int side = 0; side < 2; side++) begin
      allow_missing(tile, side, last_row(tile) - 1);
      if (joined(tile, side)) begin
        int other;
        int first;
        other = neighbour(tile, side);
        first = (last_row(other) < last_row(tile)) ? last_row(other) : last_row(tile);
        allow_missing(other, 1 - side, first - 1);
      end
    end
    $display("- %s reset at cycle %0d, next pixel %0d:%0d:%0d%s", name(tile), cycle, next_index[tile] / frame_size,
             (next_index[tile] % frame_size) / COLUMNS, next_index[tile] % COLUMNS, positions());
  endtask

  task automatic reset_release(int tile);
    rst_n[tile] = 1'b1;
    released_at[tile] = cycle;
    $display("- %s released at cycle %0d", name(tile), cycle);
  endtask

  // instances reset alone are resumed together at a frame once every other halo neighbour is within lead pixels
  // of its start, and from that frame on every result must use the halo
  task automatic resume(bit [INSTANCES-1:0] which, int frame, int lead);
    bit waiting;
    for (int tile = 0; tile < count; tile++) begin
      if (!which[tile]) begin
        continue;
      end
      next_index[tile] = frame * frame_size;
      result_index[tile] = frame * frame_size;
      for (int side = 0; side < 2; side++) begin
        require_pairing(tile, side, frame);
        if (joined(tile, side)) begin
          require_pairing(neighbour(tile, side), 1 - side, frame);
        end
      end
    end
    do begin
      waiting = 1'b0;
      for (int tile = 0; tile < count; tile++) begin
        for (int side = 0; side < 2; side++) begin
          if (which[tile] && joined(tile, side) && !edge_side(tile, frame, side) &&
              !which[neighbour(tile, side)] && next_index[neighbour(tile, side)] < frame * frame_size - lead) begin
            waiting = 1'b1;
          end
        end
      end
      if (waiting) begin
        step();
      end
    end while (waiting);
    for (int tile = 0; tile < count; tile++) begin
      if (which[tile]) begin
        hold[tile] = 1'b0;
      end
    end
  endtask

  // both streams stop before a frame, the edge modes of that frame are written and committed, and the
  // instances take its pixel (0, 0) at the cycles given
  task automatic change_edges(int frame, int delay [INSTANCES]);
    for (int tile = 0; tile < count; tile++) begin
      stop_at[tile] = frame * frame_size;
    end
    for (int tile = 0; tile < count; tile++) begin
      wait_taken(tile, frame * frame_size);
    end
    step(200);
    for (int tile = 0; tile < count; tile++) begin
      ring_write(tile, EDGE_ADDRESS, 16'(edge_of(tile, frame)));
      ring_write(tile, COMMIT_ADDRESS, 16'd0);
    end
    ring_wait();
    for (int tile = 0; tile < count; tile++) begin
      committed_edge[tile] = edge_of(tile, frame);
    end
    step(20);
    start_streams(delay);
  endtask

  task automatic finish_run();
    for (int tile = 0; tile < count; tile++) begin
      wait_taken(tile, final_index);
    end
    for (int tile = 0; tile < count; tile++) begin
      ring_write(tile, FLUSH_ADDRESS, 16'd0);
    end
    for (int tile = 0; tile < count; tile++) begin
      while (result_index[tile] < final_index) begin
        step();
      end
    end
    streaming = 1'b0;
    step(3000);
  endtask

  function automatic string start_gap(int frame);
    string text = "";
    for (int tile = 1; tile < count; tile++) begin
      text = {text, $sformatf(" %s-%s %0d", name(tile), name(0),
                              start_cycle[tile][frame] - start_cycle[0][frame])};
    end
    return text;
  endfunction

  // scenarios
  // B is reset after its pixel (1, 150), A's pixel (0, 0) of the next frame waits in its input register for B to
  // take A's last record, and B is released 5 cycles after that pixel is taken
  task automatic held_pixel_reset(int frame, int resumed);
    longint taken;
    wait_taken(1, at(frame, 1, 150) + 1);
    reset_assert(1);
    taken = cycle;
    while (next_index[0] < at(frame + 1, 0, 0) + 1 && cycle < taken + 3000) begin
      step();
    end
    $display("- A at pixel %0d:%0d:%0d", next_index[0] / frame_size, (next_index[0] % frame_size) / COLUMNS,
             next_index[0] % COLUMNS);
    step(5);
    reset_release(1);
    resume(3'b010, resumed, 40);
  endtask

  task automatic held_pixel();
    power_up(10, '{0, 0, 0});
    held_pixel_reset(2, 3);
    held_pixel_reset(5, 7);
    finish_run();
  endtask

  task automatic row_zero_cut(int lag);
    int frame = 2;
    int cut [7] = '{1, 3, 6, 10, 15, 21, 30};
    power_up(23, '{0, 0, lag});
    foreach (cut[i]) begin
      wait_taken(1, at(frame, 0, 0) + 1);
      step(cut[i]);
      reset_assert(1);
      step(300);
      reset_release(1);
      resume(3'b010, frame + 1, 40);
      frame += 3;
    end
    finish_run();
  endtask

  // the instance reset alone takes pixel (0, 0) of its resumed frame from 1 cycle after its neighbour to 6
  // cycles before it, so that its first record header meets the neighbour's own frame start
  task automatic resume_phase();
    int frame = 1;
    power_up(34, '{0, 0, 0});
    for (int round = 0; round < 16; round++) begin
      int tile = (round < 8) ? 1 : 0;
      int other = 1 - tile;
      int ahead = round % 8 - 1;
      int delay [INSTANCES] = '{0, 0, 0};
      wait_taken(tile, at(frame, 1, 60) + 1);
      reset_assert(tile);
      step(300);
      reset_release(tile);
      stop_at[tile] = (frame + 1) * frame_size;
      stop_at[other] = (frame + 1) * frame_size;
      wait_taken(other, (frame + 1) * frame_size);
      resume(tile == 0 ? 3'b001 : 3'b010, frame + 1, frame_size);
      step(150);
      delay[other] = (ahead > 0) ? ahead : 0;
      delay[tile] = (ahead < 0) ? -ahead : 0;
      start_streams(delay);
      wait_taken(0, (frame + 1) * frame_size + 1);
      wait_taken(1, (frame + 1) * frame_size + 1);
      $display("- frame %0d:%s", frame + 1, start_gap(frame + 1));
      frame += 2;
    end
    finish_run();
  endtask

  task automatic early_release();
    int frame = 3;
    longint released;
    power_up(11, '{0, 0, 0});

    // W leads M by about 50 pixels, as far as its wait for M's record of each row allows
    wait_taken(1, at(1, 0, 1));
    hold[1] = 1'b1;
    step(60 * tdp_pkg::INTERVAL);
    hold[1] = 1'b0;

    // W is reset after its pixel (0, 30) and released 2 cycles before M takes (0, 0) of the same frame
    wait_taken(0, at(frame, 0, 30) + 1);
    if (next_index[1] >= frame * frame_size) begin
      fail("scenario: M has started the frame before W's reset");
    end
    reset_assert(0);
    stop_at[1] = frame * frame_size;
    wait_taken(1, frame * frame_size);
    step(150);
    reset_release(0);
    released = cycle;
    step();
    stop_at[1] = final_index;
    wait_taken(1, frame * frame_size + 1);
    $display("- M takes (0, 0) of frame %0d %0d cycles after W's release", frame, start_cycle[1][frame] - released);
    resume(3'b001, frame, frame_size);

    // M and E reset 20 cycles apart, in reset over W's start of the frame, released 22 and 2 cycles before it
    frame = 6;
    wait_taken(1, at(frame - 1, 1, 100) + 1);
    reset_assert(1);
    step(20);
    reset_assert(2);
    stop_at[0] = frame * frame_size;
    wait_taken(0, frame * frame_size);
    step(150);
    reset_release(1);
    step(20);
    reset_release(2);
    step();
    stop_at[0] = final_index;
    resume(3'b110, frame, frame_size);

    // W and M reset 20 cycles apart in mid-frame and resumed at the next frame
    frame = 9;
    wait_taken(0, at(frame - 1, 1, 50) + 1);
    reset_assert(0);
    step(20);
    reset_assert(1);
    step(300);
    reset_release(0);
    step(20);
    reset_release(1);
    resume(3'b011, frame, 40);
    finish_run();
  endtask

  task automatic edge_join();
    int gap [16] = '{0, 2, 3, 4, 9, 13, 17, 21, 25, 30, 40, -3, -13, -19, -25, -40};
    power_up(33, '{0, 0, 0});
    foreach (gap[i]) begin
      int frame = 2 * i + 1;
      int delay [INSTANCES] = '{0, 0, 0};
      delay[(gap[i] >= 0) ? 0 : 1] = (gap[i] >= 0) ? gap[i] : -gap[i];
      change_edges(frame, delay);
      wait_taken(0, frame * frame_size + 1);
      wait_taken(1, frame * frame_size + 1);
      $display("- frame %0d in halo mode:%s", frame, start_gap(frame));
      change_edges(frame + 1, '{0, 0, 0});
    end
    finish_run();
  endtask

  task automatic edge_reset_pair();
    power_up(8, '{0, 0, 0});
    wait_taken(1, at(1, 1, 60) + 1);
    reset_assert(1);
    step(300);
    reset_release(1);
    resume(3'b010, 2, 40);
    change_edges(4, '{0, 0, 0});
    wait_taken(0, at(5, 1, 40) + 1);
    reset_assert(0);
    step(300);
    reset_release(0);
    resume(3'b001, 6, 40);
    finish_run();
  endtask

  task automatic edge_reset_trio();
    power_up(8, '{0, 0, 0});
    wait_taken(1, at(1, 1, 60) + 1);
    reset_assert(1);
    step(300);
    reset_release(1);
    resume(3'b010, 2, 40);
    change_edges(4, '{0, 0, 0});
    finish_run();
  endtask

  // A waits at the start of a frame F while B takes (0, 0), takes B's record of row 0 and holds it for its own
  // row 0. B is reset alone d cycles later for 10 cycles and resumed at F from its release, and A takes (0, 0) of
  // F 3 cycles after the release and is held at (0, 79) until B has taken (0, 0).
  task automatic held_record_west();
    int frame = 2;
    int cut [4] = '{8, 11, 15, 25};
    power_up(14, '{0, 0, 0});
    foreach (cut[i]) begin
      stop_at[0] = frame * frame_size;
      wait_taken(1, frame * frame_size + 1);
      if (next_index[0] != frame * frame_size) begin
        fail($sformatf("scenario: A has not ended frame %0d when B starts frame %0d", frame - 1, frame));
      end
      step(cut[i]);
      reset_assert(1);
      step(10);
      reset_release(1);
      resume(3'b010, frame, frame_size);
      step(2);
      stop_at[0] = frame * frame_size + 80;
      wait_taken(1, frame * frame_size + 1);
      stop_at[0] = final_index;
      $display("- frame %0d:%s", frame, start_gap(frame));
      frame += 3;
    end
    finish_run();
  endtask

  // A is brought a row ahead of B, waits at (0, 158) of F until B has ended frame F-1 and is reset d cycles after
  // its pixel (0, 159) of F, while B holds A's record of row 0 of F. B waits at the start of F until A's release,
  // A is resumed at F 4 cycles after B's pixel (0, 0), and up to the end of F neither stream is fed more than the
  // slack ahead of the other.
  task automatic held_record_east(int slack_after);
    int frame = 2;
    int cut [5] = '{4, 6, 8, 10, 12};
    power_up(17, '{0, 0, 0});
    foreach (cut[i]) begin
      slack = 0;
      hold[1] = 1'b1;
      step(200 * tdp_pkg::INTERVAL);
      hold[1] = 1'b0;
      stop_at[0] = at(frame, 0, 159);
      stop_at[1] = frame * frame_size;
      wait_taken(0, at(frame, 0, 159));
      wait_taken(1, frame * frame_size);

      // B uses A's record of its last row before it can take the next one
      step(40);
      stop_at[0] = final_index;
      wait_taken(0, at(frame, 0, 159) + 1);
      step(cut[i]);
      reset_assert(0);
      step(10);
      reset_release(0);
      stop_at[1] = final_index;
      wait_taken(1, frame * frame_size + 1);
      slack = slack_after;
      step(3);
      resume(3'b001, frame, frame_size);
      wait_taken(0, frame * frame_size + 1);
      $display("- frame %0d:%s", frame, start_gap(frame));
      wait_taken(0, (frame + 1) * frame_size);
      wait_taken(1, (frame + 1) * frame_size);
      frame += 3;
    end
    finish_run();
  endtask

  // the three streams are fed within 20 pixels of each other, W and E wait at the start of F until M has taken
  // (0, 0), M is reset 6 cycles later for 10 cycles and resumed at F from its release, and E and W take (0, 0) of
  // F 1 and 2 pixels after M
  task automatic held_record_trio();
    int frame = 2;
    slack = 20;
    power_up(15, '{0, 0, 0});
    for (int round = 0; round < 4; round++) begin
      stop_at[0] = frame * frame_size;
      stop_at[2] = frame * frame_size;
      wait_taken(1, frame * frame_size + 1);
      step(6);
      reset_assert(1);
      step(4);
      stop_at[2] = final_index;
      step(6);
      reset_release(1);
      resume(3'b010, frame, frame_size);
      step(5);
      stop_at[0] = final_index;
      wait_taken(1, frame * frame_size + 1);
      $display("- frame %0d:%s", frame, start_gap(frame));
      frame += 3;
    end
    finish_run();
  endtask

  task automatic stray();
    power_up(3, '{0, 0, 0});
    finish_run();
  endtask

  initial begin
    trace = $test$plusargs("trace");
    if (!$value$plusargs("case=%s", case_name)) begin
      fail("no +case=NAME");
      $finish;
    end
    case (case_name)
      "held_pixel", "resume_phase", "held_record_west", "held_record_east", "held_record_slack": set_name = "pair";
      "row_zero_cut", "row_zero_lag", "early_release", "held_record_trio": begin
        set_name = "trio";
        count = 3;
      end
      "edge_join": set_name = "switch";
      "edge_reset_pair": set_name = "join_pair";
      "edge_reset_trio": begin
        set_name = "join_trio";
        count = 3;
      end
      "stray_unknown", "stray_index": begin
        set_name = "trio";
        count = 1;
        first_strip = 1;
        emulate_west = 1'b1;
        emulate_east = 1'b1;
        stray_kind = (case_name == "stray_unknown") ? 1 : 2;
      end
      default: begin
        fail($sformatf("no case %s", case_name));
        $finish;
      end
    endcase
    $readmemh($sformatf("tests/cases/restart_%s_pixels.hex", set_name), pixels);
    $readmemh($sformatf("tests/cases/restart_%s_results.hex", set_name), results);
    $readmemh($sformatf("tests/cases/restart_%s_alternate.hex", set_name), alternates);
    $readmemh($sformatf("tests/cases/restart_%s_info.hex", set_name), info);
    strips = int'(info[0]);
    rows = int'(info[1]);
    frames = int'(info[2]);
    frame_size = rows * COLUMNS;
    if (strips < count + first_strip || rows < 2 || rows > MAX_ROWS || frames < 2 || frames > MAX_FRAMES ||
        results[strips * frames * frame_size - 1] == '0 || alternates[strips * frames * rows * 2 - 1] == '0) begin
      fail($sformatf("case files of %s not read", set_name));
      $finish;
    end

    case (case_name)
      "held_pixel": held_pixel();
      "row_zero_cut": row_zero_cut(0);
      "row_zero_lag": row_zero_cut(300);
      "early_release": early_release();
      "resume_phase": resume_phase();
      "edge_join": edge_join();
      "edge_reset_pair": edge_reset_pair();
      "edge_reset_trio": edge_reset_trio();
      "held_record_west": held_record_west();
      "held_record_east": held_record_east(20);
      "held_record_slack": held_record_east(300);
      "held_record_trio": held_record_trio();
      default: stray();
    endcase

    $display("restart %s: %0d instances, results %0d %0d %0d, %0d edge-rule results, %0d cycles", case_name, count,
             result_index[0], result_index[1], result_index[2], alternates_used, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    fail("time limit");
    $finish;
  end

endmodule
