`timescale 1ns / 1ps

module tdp_lane_tb;

  import tdp_pkg::*;

  localparam int MAX_CASES = 32768;
  localparam int PERIOD_LIMIT = 40;
  localparam int STEADY_CASES = 2000;

  // case word: sums 8 to 0, tag, then the expected x1, x2, x3 and saturation
  localparam int SAT_BIT = 0;
  localparam int V_LSB = 1;
  localparam int Q_LSB = 21;
  localparam int I_LSB = 41;
  localparam int TAG_LSB = 61;
  localparam int SUMS_LSB = 74;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [8:0][SOLVER_WIDTH-1:0] in_sums = '0;
  logic [12:0] in_tag = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic signed [SOLVER_WIDTH-1:0] out_i;
  logic signed [SOLVER_WIDTH-1:0] out_q;
  logic signed [SOLVER_WIDTH-1:0] out_v;
  logic out_saturated;
  logic [12:0] out_tag;
  logic scan_en = 1'b0;

  tdp_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_sums(in_sums),
    .in_tag(in_tag),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_i(out_i),
    .out_q(out_q),
    .out_v(out_v),
    .out_saturated(out_saturated),
    .out_tag(out_tag),
    .scan_en(scan_en)
  );

  always #3.635 clk = !clk;

  // vectors
  logic [255:0] cases [MAX_CASES];
  logic [255:0] loaded [MAX_CASES];
  int total = 0;

  task automatic load(input string path);
    int count;
    for (int n = 0; n < MAX_CASES; n++) begin
      loaded[n] = '1;
    end
    $readmemh(path, loaded);
    count = 0;
    while (count < MAX_CASES && loaded[count] !== '1) begin
      count++;
    end
    if (count == 0) begin
      $display("FAIL: no cases in %s", path);
      $finish;
    end
    for (int n = 0; n < count && total < MAX_CASES; n++) begin
      cases[total] = loaded[n];
      total++;
    end
    $display("%0d cases from %s", count, path);
  endtask

  // stimulus
  logic steady = 1'b1;
  int   next_case = 0;

  initial begin
    string corner_path;
    string random_path;
    if (!$value$plusargs("corner=%s", corner_path)) begin
      corner_path = "tests/cases/lane_corner.hex";
    end
    if (!$value$plusargs("random=%s", random_path)) begin
      random_path = "tests/cases/lane_random.hex";
    end
    load(corner_path);
    load(random_path);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int n = 0; n < total; n++) begin
      steady = n < STEADY_CASES;
      while (!steady && $urandom_range(99) < 30) begin
        in_valid = 1'b0;
        @(negedge clk);
      end
      in_valid = 1'b1;
      in_sums = cases[n][SUMS_LSB +: 9 * SOLVER_WIDTH];
      in_tag = cases[n][TAG_LSB +: 13];
      next_case = n;
      do begin
        @(posedge clk);
      end while (!in_ready);
      @(negedge clk);
      in_valid = 1'b0;
    end
  end

  always @(negedge clk) begin
    out_ready <= steady || ($urandom_range(99) < 60);
  end

  // checks
  int   cycle = 0;
  int   errors = 0;
  int   handed = 0;
  int   saturated_count = 0;
  int   take_cycle = -1;
  int   handover_cycle = -1;
  int   latency_max = 0;
  int   period_min = 1 << 30;
  int   period_max = 0;
  int   waits = 0;
  int   stalls = 0;
  int   pending_case = -1;
  logic held = 1'b0;
  logic [SOLVER_WIDTH*3+14-1:0] held_value;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("error at cycle %0d: %s", cycle, message);
    end
  endtask

  // The period counts from one take to the next, less the cycles spent waiting for out_ready or in_valid, so that
  // it is checked under back-pressure as well.
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (in_ready && pending_case >= 0) begin
        fail("in_ready high while a pixel is held");
      end
      if (in_valid && in_ready) begin
        if (take_cycle >= 0) begin
          period_min = (cycle - take_cycle - waits < period_min) ? cycle - take_cycle - waits : period_min;
          period_max = (cycle - take_cycle - waits > period_max) ? cycle - take_cycle - waits : period_max;
          if (cycle - take_cycle - waits > PERIOD_LIMIT) begin
            fail($sformatf("period %0d cycles", cycle - take_cycle - waits));
          end
        end
        pending_case = next_case;
        take_cycle = cycle;
        waits = 0;
      end else if ((out_valid && !out_ready) || (in_ready && !in_valid)) begin
        waits++;
      end

      if (handover_cycle >= 0 && cycle == handover_cycle + 1 && !in_ready) begin
        fail("in_ready low after the hand-over");
      end
      if (!out_valid && pending_case >= 0 && cycle - 1 - take_cycle == PERIOD_LIMIT + 1) begin
        fail($sformatf("no solution %0d cycles after the equations", PERIOD_LIMIT + 1));
      end

      // hold under back-pressure
      if (out_valid && held && {out_i, out_q, out_v, out_saturated, out_tag} !== held_value) begin
        fail("solution changed while held");
      end
      held = out_valid && !out_ready;
      held_value = {out_i, out_q, out_v, out_saturated, out_tag};
      if (out_valid && !out_ready) begin
        stalls++;
      end

      // hand-over
      if (out_valid && !$past(out_valid)) begin
        latency_max = (cycle - 1 - take_cycle > latency_max) ? cycle - 1 - take_cycle : latency_max;
      end
      if (out_valid && out_ready) begin
        if (pending_case < 0) begin
          fail("solution without a pixel");
        end else begin
          logic [255:0] word;
          word = cases[pending_case];
          if (out_i !== word[I_LSB +: 20] || out_q !== word[Q_LSB +: 20] || out_v !== word[V_LSB +: 20]
              || out_saturated !== word[SAT_BIT] || out_tag !== word[TAG_LSB +: 13]) begin
            fail($sformatf("case %0d: got %0d %0d %0d sat %0b tag %h, expected %0d %0d %0d sat %0b tag %h",
                           pending_case, out_i, out_q, out_v, out_saturated, out_tag,
                           $signed(word[I_LSB +: 20]), $signed(word[Q_LSB +: 20]), $signed(word[V_LSB +: 20]),
                           word[SAT_BIT], word[TAG_LSB +: 13]));
          end
          saturated_count += int'(word[SAT_BIT]);
          handed++;
          pending_case = -1;
          handover_cycle = cycle;
        end
      end
    end

    if (handed == total && total > 0) begin
      $display("%0d solves checked, %0d saturated, %0d stall cycles", handed, saturated_count, stalls);
      $display("equations to solution %0d cycles, period %0d to %0d cycles", latency_max, period_min, period_max);
      if (errors == 0 && period_max > 0 && period_max <= PERIOD_LIMIT) begin
        $display("PASS");
      end else begin
        $display("FAIL: %0d errors", errors);
      end
      $finish;
    end
    if (cycle > 100 * MAX_CASES) begin
      $display("FAIL: watchdog after %0d solves", handed);
      $finish;
    end
  end

endmodule
