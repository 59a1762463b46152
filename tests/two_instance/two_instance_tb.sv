module two_instance_tb;

  localparam int MAX_PIXELS = 8192;
  localparam int WEST = 0;
  localparam int EAST = 1;

  real  period_ns = 7.27;
  int   seed = 1;
  int   errors = 0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [1:0] rst_n = '0;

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

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.27;
    end
    forever begin
      #(period_ns / 2.0);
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

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ports of both instances, index 0 west and 1 east
  logic [1:0]       pixel_valid = '0;
  logic [1:0][95:0] pixel_data = '0;
  logic [1:0]       pixel_ready;
  logic [1:0]       result_valid;
  logic [1:0][63:0] result_data;
  logic [1:0]       result_ready = '0;
  logic [1:0]       outer_in_ready;
  logic [1:0]       outer_out_valid;
  logic [1:0][27:0] outer_out_data;

  // the shared boundary, with a stall on each direction that both ends see
  logic        eastward_valid;
  logic [27:0] eastward_data;
  logic        eastward_ready;
  logic        westward_valid;
  logic [27:0] westward_data;
  logic        westward_ready;
  logic        eastward_stall = 1'b0;
  logic        westward_stall = 1'b0;

  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_middle_valid;
  logic [7:0]  ring_middle_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  neuquen_tdp west_instance (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .rst_n               (rst_n[WEST]),
    .ring_rst_n          (ring_rst_n),
    .pixel_in_valid      (pixel_valid[WEST]),
    .pixel_in_data       (pixel_data[WEST]),
    .pixel_in_ready      (pixel_ready[WEST]),
    .result_valid        (result_valid[WEST]),
    .result_data         (result_data[WEST]),
    .result_ready        (result_ready[WEST]),
    .halo_west_in_valid  (1'b0),
    .halo_west_in_data   (28'd0),
    .halo_west_in_ready  (outer_in_ready[WEST]),
    .halo_west_out_valid (outer_out_valid[WEST]),
    .halo_west_out_data  (outer_out_data[WEST]),
    .halo_west_out_ready (1'b1),
    .halo_east_in_valid  (westward_valid && !westward_stall),
    .halo_east_in_data   (westward_data),
    .halo_east_in_ready  (westward_ready),
    .halo_east_out_valid (eastward_valid),
    .halo_east_out_data  (eastward_data),
    .halo_east_out_ready (eastward_ready && !eastward_stall),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_middle_valid),
    .ring_out_data       (ring_middle_data),
    .scan_en             (1'b0),
    .scan_mode           (1'b0),
    .scan_in             (8'd0),
    .scan_out            ()
  );

  neuquen_tdp east_instance (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .rst_n               (rst_n[EAST]),
    .ring_rst_n          (ring_rst_n),
    .pixel_in_valid      (pixel_valid[EAST]),
    .pixel_in_data       (pixel_data[EAST]),
    .pixel_in_ready      (pixel_ready[EAST]),
    .result_valid        (result_valid[EAST]),
    .result_data         (result_data[EAST]),
    .result_ready        (result_ready[EAST]),
    .halo_west_in_valid  (eastward_valid && !eastward_stall),
    .halo_west_in_data   (eastward_data),
    .halo_west_in_ready  (eastward_ready),
    .halo_west_out_valid (westward_valid),
    .halo_west_out_data  (westward_data),
    .halo_west_out_ready (westward_ready && !westward_stall),
    .halo_east_in_valid  (1'b0),
    .halo_east_in_data   (28'd0),
    .halo_east_in_ready  (outer_in_ready[EAST]),
    .halo_east_out_valid (outer_out_valid[EAST]),
    .halo_east_out_data  (outer_out_data[EAST]),
    .halo_east_out_ready (1'b1),
    .ring_in_valid       (ring_middle_valid),
    .ring_in_data        (ring_middle_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .scan_en             (1'b0),
    .scan_mode           (1'b0),
    .scan_in             (8'd0),
    .scan_out            ()
  );

  // case data
  logic [95:0] west_pixels [MAX_PIXELS];
  logic [95:0] east_pixels [MAX_PIXELS];
  logic [63:0] west_results [MAX_PIXELS];
  logic [63:0] east_results [MAX_PIXELS];
  logic [31:0] config_writes [64];
  logic [31:0] info [10];
  int          pixel_total [2];
  int          pixel_index [2] = '{0, 0};
  int          result_index [2] = '{0, 0};
  int          spacing [2] = '{0, 0};
  bit          taken [2] = '{1'b0, 1'b0};
  bit          streaming = 1'b0;
  bit [1:0]    held = '0;
  int          resume_wait = -1;
  bit          resume_check = 1'b0;
  longint      last_progress = 0;

  function automatic logic [95:0] pixel(int side, int index);
    return (side == WEST) ? west_pixels[index] : east_pixels[index];
  endfunction

  function automatic logic [63:0] expected(int side, int index);
    return (side == WEST) ? west_results[index] : east_results[index];
  endfunction

  // pixel sources and result sinks with random gaps and back-pressure
  always @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      // the east's first pixel after its own reset must come within 80 pixels of the west's frame 3 start
      if (pixel_valid[side] && pixel_ready[side] && rst_n[side] && side == EAST && resume_check) begin
        resume_check = 1'b0;
        $display("east takes pixel (0, 0) of frame 3 with the west at pixel %0d of frame 3",
                 pixel_index[WEST] - int'(info[8]));
        if (pixel_index[WEST] < int'(info[8]) - 79 || pixel_index[WEST] > int'(info[8]) + 80) begin
          fail($sformatf("east resumed with the west at pixel %0d, outside %0d to %0d", pixel_index[WEST],
                         int'(info[8]) - 79, int'(info[8]) + 80));
        end
      end
      if (pixel_valid[side] && pixel_ready[side] && rst_n[side]) begin
        pixel_index[side]++;
        taken[side] = 1'b1;
        spacing[side] = 3;
        last_progress = cycle;
      end else if (spacing[side] > 0) begin
        spacing[side]--;
      end

      if (result_valid[side] && result_ready[side] && rst_n[side]) begin
        last_progress = cycle;
        if (result_index[side] >= pixel_total[side]) begin
          fail($sformatf("%s instance: unexpected result %h", side ? "east" : "west", result_data[side]));
        end else if (result_data[side] !== expected(side, result_index[side])) begin
          fail($sformatf("%s instance result %0d: got %h, expected %h", side ? "east" : "west", result_index[side],
                         result_data[side], expected(side, result_index[side])));
        end
        result_index[side]++;
      end

      // the outer sides are in edge mode and send nothing but the restart word after a core reset
      if (outer_out_valid[side] && outer_out_data[side] !== 28'h2000000) begin
        fail($sformatf("%s instance sends halo word %h on its edge side", side ? "east" : "west",
                       outer_out_data[side]));
      end
    end
  end

  always @(negedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (pixel_valid[side] && !taken[side] && !held[side] && random_below(16) != 0) begin
        pixel_data[side] <= pixel(side, pixel_index[side]);
      end else if (streaming && !held[side] && pixel_index[side] < pixel_total[side] && spacing[side] == 0
                   && random_below(6) != 0) begin
        pixel_valid[side] <= 1'b1;
        pixel_data[side] <= pixel(side, pixel_index[side]);
      end else begin
        pixel_valid[side] <= 1'b0;
      end
      taken[side] = 1'b0;
      result_ready[side] <= (random_below(4) != 0);
    end
  end

  // link stalls in bursts of up to 60 cycles
  int eastward_run = 0;
  int westward_run = 0;

  always @(negedge clk) begin
    if (eastward_run == 0) begin
      eastward_stall <= (random_below(3) == 0);
      eastward_run = 1 + random_below(60);
    end
    eastward_run--;
    if (westward_run == 0) begin
      westward_stall <= (random_below(3) == 0);
      westward_run = 1 + random_below(60);
    end
    westward_run--;
  end

  // ring: packets back to back into the west instance; every packet is consumed by one of the two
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
        default: ring_in_data <= random_below(256);
      endcase
      ring_byte = (ring_byte + 1) % 8;
    end else begin
      ring_in_valid <= 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      fail("a ring packet left the east instance");
    end
  end

  task automatic wait_ring_idle();
    while (ring_queue.size() > 0 || ring_byte != 0) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic wait_pixels(int side, int count);
    while (pixel_index[side] < count) begin
      @(posedge clk);
    end
  endtask

  // a reset drops the pixels and results inside an instance, so its stream restarts at a new index
  task automatic core_reset(logic [1:0] which, int west_restart, int east_restart);
    @(negedge clk);
    rst_n = rst_n & ~which;
    if (which[WEST]) begin
      pixel_index[WEST] = west_restart;
      result_index[WEST] = west_restart;
    end
    if (which[EAST]) begin
      pixel_index[EAST] = east_restart;
      result_index[EAST] = east_restart;
    end
    repeat (300) @(posedge clk);
    @(negedge clk);
    rst_n = rst_n | which;
  endtask

  always @(posedge clk) begin
    if (streaming && cycle - last_progress > 40000) begin
      fail($sformatf("deadlock: pixels %0d and %0d taken, results %0d and %0d", pixel_index[WEST], pixel_index[EAST],
                     result_index[WEST], result_index[EAST]));
      $finish;
    end
    if (cycle > 600000) begin
      fail("watchdog");
      $finish;
    end
  end

  initial begin
    int writes;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resume_wait=%d", resume_wait));
    random_state = 32'h9E3779B9 ^ seed;
    $readmemh("tests/cases/pair_west_pixels.hex", west_pixels);
    $readmemh("tests/cases/pair_east_pixels.hex", east_pixels);
    $readmemh("tests/cases/pair_west_results.hex", west_results);
    $readmemh("tests/cases/pair_east_results.hex", east_results);
    $readmemh("tests/cases/pair_config.hex", config_writes);
    $readmemh("tests/cases/pair_info.hex", info);
    pixel_total[WEST] = int'(info[0]);
    pixel_total[EAST] = int'(info[3]);
    writes = int'(info[7]);
    if (pixel_total[WEST] == 0 || pixel_total[EAST] == 0 || writes == 0) begin
      fail("case files not read");
      $finish;
    end

    // configure both instances while their cores are held
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    for (int i = 0; i < writes; i++) begin
      ring_queue.push_back(config_writes[i]);
    end
    wait_ring_idle();
    repeat (40) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 2'b11;
    streaming = 1'b1;
    last_progress = cycle;

    // the east instance alone in mid-frame, then both together
    wait_pixels(EAST, int'(info[4]));
    held[EAST] = 1'b1;
    resume_check = 1'b1;
    core_reset(2'b10, 0, int'(info[5]));

    // the east's pixels resume once the west is near the end of frame 2, or with resume_wait that many cycles
    // after the west's last pixel of frame 2
    fork
      begin
        if (resume_wait >= 0) begin
          wait_pixels(WEST, int'(info[8]));
          repeat (resume_wait) @(posedge clk);
        end else begin
          wait_pixels(WEST, int'(info[9]));
        end
        $display("east pixels resume at cycle %0d, west at pixel %0d", cycle, pixel_index[WEST]);
        held[EAST] = 1'b0;
      end
    join_none

    wait_pixels(WEST, int'(info[2]));
    core_reset(2'b11, int'(info[1]), int'(info[6]));

    wait_pixels(WEST, pixel_total[WEST]);
    wait_pixels(EAST, pixel_total[EAST]);
    ring_queue.push_back({8'd0, 8'h14, 16'd0});
    ring_queue.push_back({8'd1, 8'h14, 16'd0});
    while (result_index[WEST] < pixel_total[WEST] || result_index[EAST] < pixel_total[EAST]) begin
      @(posedge clk);
    end
    repeat (3000) @(posedge clk);

    $display("two instances: %0d and %0d results, %0d cycles", result_index[WEST], result_index[EAST], cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
