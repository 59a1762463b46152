`timescale 1ns / 1ps

module tdp_gradient_tb;

  localparam int WINDOWS = 24000;
  localparam int CONFIGS = 64;
  localparam int TIMEOUT = 2000000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.635 clk = !clk;

  logic                        window_valid = 1'b0;
  logic                        window_ready;
  logic signed     [3:0][14:0] window_west = '0;
  logic signed     [3:0][14:0] window_east = '0;
  logic           [95:0]       window_centre = '0;
  logic            [7:0]       window_flags = '0;
  logic                        window_bank = 1'b0;
  logic [1:0][15:0][7:0]       weights = '0;
  logic [1:0]     [15:0]       prior = '0;
  logic                        record_valid;
  logic                        record_ready = 1'b0;
  logic          [192:0]       record_data;

  tdp_gradient dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .window_valid  (window_valid),
    .window_ready  (window_ready),
    .window_west   (window_west),
    .window_east   (window_east),
    .window_centre (window_centre),
    .window_flags  (window_flags),
    .window_bank   (window_bank),
    .weights       (weights),
    .prior         (prior),
    .record_valid  (record_valid),
    .record_ready  (record_ready),
    .record_data   (record_data)
  );

  // vectors
  logic [287:0] configs [CONFIGS];
  logic [427:0] windows [WINDOWS];

  initial begin
    $readmemh("tests/cases/gradient_config.hex", configs);
    $readmemh("tests/cases/gradient_windows.hex", windows);
  end

  // expected records in order of acceptance
  logic [192:0] expected [$];
  int           sent = 0;
  int           received = 0;
  int           errors = 0;
  int           stalls = 0;
  int           corrupt = -1;
  longint       cycles = 0;
  longint       first_accept = -1;
  longint       last_accept = 0;
  longint       first_record = -1;

  // a record that is not taken must stay, unchanged
  logic         held_valid = 1'b0;
  logic [192:0] held_data;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (held_valid && (!record_valid || record_data !== held_data)) begin
      $display("FAIL: record %h changed while it waited", held_data);
      errors <= errors + 1;
    end
    held_valid <= rst_n && record_valid && !record_ready;
    held_data <= record_data;
    if (rst_n && record_valid && !record_ready) begin
      stalls <= stalls + 1;
    end
    if (rst_n && record_valid && record_ready) begin
      if (expected.size() == 0) begin
        $display("FAIL: record without a window: %h", record_data);
        errors <= errors + 1;
      end else begin
        if (record_data !== expected[0]) begin
          if (errors < 10) begin
            $display("FAIL: record %0d is %h, expected %h", received, record_data, expected[0]);
          end
          errors <= errors + 1;
        end
        void'(expected.pop_front());
      end
      received <= received + 1;
    end
    if (rst_n && record_valid && first_record < 0) begin
      first_record <= cycles;
    end
  end

  // back-pressure: long ready, random, and long stalled stretches
  int pressure = 0;
  bit steady = 1'b0;

  always @(negedge clk) begin
    if (!steady && $urandom_range(999) == 0) begin
      pressure = $urandom_range(3);
    end
    case (pressure)
      0: record_ready <= 1'b1;
      1: record_ready <= ($urandom_range(99) < 60);
      2: record_ready <= ($urandom_range(99) < 10);
      default: record_ready <= ($urandom_range(99) < 95);
    endcase
  end

  task automatic apply_config(input int index);
    logic [287:0] line;
    line = configs[index];
    for (int bank = 0; bank < 2; bank++) begin
      for (int i = 0; i < 16; i++) begin
        weights[bank][i] = line[128 * bank + 8 * i +: 8];
      end
    end
    prior[0] = line[271:256];
    prior[1] = line[287:272];
  endtask

  initial begin
    int config_index;
    int gap;
    int interval_expected;
    logic take;
    logic [427:0] line;

    void'($value$plusargs("corrupt=%d", corrupt));
    steady = $test$plusargs("steady");
    if ($value$plusargs("interval_expected=%d", interval_expected) && interval_expected != tdp_pkg::INTERVAL) begin
      $display("FAIL: built for an interval of %0d, expected %0d", tdp_pkg::INTERVAL, interval_expected);
      errors++;
    end
    config_index = -1;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int i = 0; i < WINDOWS; i++) begin
      line = windows[i];
      if ($isunknown(line)) begin
        $display("FAIL: window %0d missing from the vectors", i);
        errors++;
        break;
      end

      // a configuration changes only with no window in flight
      if (int'(line[425:418]) != config_index) begin
        window_valid = 1'b0;
        while (expected.size() != 0) begin
          @(negedge clk);
        end
        config_index = int'(line[425:418]);
        apply_config(config_index);
        @(negedge clk);
      end

      gap = (!steady && $urandom_range(9) == 0) ? $urandom_range(12) : 0;
      if (gap != 0) begin
        window_valid = 1'b0;
        repeat (gap) @(negedge clk);
      end

      window_bank = line[417];
      window_flags = line[416:409];
      window_centre = line[408:313];
      window_west = line[312:253];
      window_east = line[252:193];
      if (i == corrupt) begin
        window_centre[0] = !window_centre[0];
      end
      window_valid = 1'b1;
      forever begin
        #1;
        take = window_ready;
        @(posedge clk);
        if (take) begin
          break;
        end
        @(negedge clk);
      end
      expected.push_back(line[192:0]);
      if (first_accept < 0) begin
        first_accept = cycles;
      end
      last_accept = cycles;
      sent++;
      @(negedge clk);
      window_valid = 1'b0;
      window_centre = 'x;
      window_west = 'x;
      window_east = 'x;
    end
    window_valid = 1'b0;
  end

  // end of test
  initial begin
    wait (rst_n);
    while ((sent < WINDOWS || expected.size() != 0) && cycles < TIMEOUT && errors < 10) begin
      @(negedge clk);
    end
    if (cycles >= TIMEOUT) begin
      $display("FAIL: timeout after %0d cycles, %0d windows sent, %0d records received", cycles, sent, received);
      errors++;
    end
    $display("interval %0d, windows %0d, records %0d, stalled cycles %0d, cycles per accepted window %0.2f, latency %0d cycles",
             tdp_pkg::INTERVAL, sent, received, stalls, real'(last_accept - first_accept) / real'(sent - 1),
             first_record - first_accept);
    if (errors == 0 && received == WINDOWS) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
