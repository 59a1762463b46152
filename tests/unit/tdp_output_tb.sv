`timescale 1ns / 1ps

module tdp_output_tb;
  import tdp_pkg::*;

  localparam int MAXIMUM_CASES = 32768;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real  period_ns = 7.27;

  logic [LANES-1:0]                   lane_valid;
  logic [LANES-1:0]                   lane_ready;
  logic [LANES-1:0][SOLVER_WIDTH-1:0] lane_i;
  logic [LANES-1:0][SOLVER_WIDTH-1:0] lane_q;
  logic [LANES-1:0][SOLVER_WIDTH-1:0] lane_v;
  logic [LANES-1:0]                   lane_saturated;
  logic [LANES-1:0][12:0]             lane_tag;
  logic [1:0][THRESHOLD_WIDTH-1:0]    threshold;
  logic                               result_valid;
  logic [RESULT_WIDTH-1:0]            result_data;
  logic                               result_ready;

  tdp_output dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_valid     (lane_valid),
    .lane_ready     (lane_ready),
    .lane_i         (lane_i),
    .lane_q         (lane_q),
    .lane_v         (lane_v),
    .lane_saturated (lane_saturated),
    .lane_tag       (lane_tag),
    .threshold      (threshold),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_ready   (result_ready),
    .scan_en        (1'b0)
  );

  always #(period_ns / 2.0) clk = ~clk;

  logic [79:0] inputs [MAXIMUM_CASES+1];
  logic [63:0] results [MAXIMUM_CASES];

  int count;
  int errors = 0;
  int checked = 0;
  int cycle = 0;

  // traffic controls, changed between phases
  int lane_gap = 6;
  int ready_percent = 70;
  bit lanes_on = 1'b0;
  bit corrupt = 1'b0;

  int next_case [LANES];
  int lane_wait [LANES];
  int expected_index = 0;
  int first_result_cycle = -1;
  int last_result_cycle = 0;
  int stall_run = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // lane drivers, case n on lane n mod LANES
  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n || !lanes_on) begin
        lane_valid[lane] <= 1'b0;
        next_case[lane] <= lane;
        lane_wait[lane] <= 0;
      end else if (lane_valid[lane]) begin
        if (lane_ready[lane]) begin
          lane_valid[lane] <= 1'b0;
          next_case[lane] <= next_case[lane] + LANES;
          lane_wait[lane] <= (lane_gap == 0) ? 0 : int'($urandom_range(0, lane_gap));
        end
      end else if (lane_wait[lane] > 0) begin
        lane_wait[lane] <= lane_wait[lane] - 1;
      end else if (next_case[lane] < count) begin
        lane_valid[lane] <= 1'b1;
        {lane_saturated[lane], lane_tag[lane], lane_v[lane], lane_q[lane], lane_i[lane]} <=
          inputs[next_case[lane] + 1][73:0];
      end
    end
  end

  // result port, in order and bit-exact
  logic                    held_valid = 1'b0;
  logic [RESULT_WIDTH-1:0] held_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      result_ready <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      if (held_valid && (!result_valid || result_data != held_data)) begin
        $display("ERROR cycle %0d: result changed while stalled", cycle);
        errors++;
      end
      held_valid <= result_valid && !result_ready;
      held_data <= result_data;
      if (result_valid && result_ready) begin
        if (expected_index >= count) begin
          $display("ERROR cycle %0d: extra result %h", cycle, result_data);
          errors++;
        end else begin
          logic [63:0] wanted;
          wanted = results[expected_index];
          if (corrupt && expected_index == count / 2) begin
            wanted[48] = ~wanted[48];
          end
          if (result_data !== wanted) begin
            if (errors < 10) begin
              $display("ERROR case %0d: got %h expected %h (input %h)", expected_index, result_data,
                       wanted, inputs[expected_index + 1]);
            end
            errors++;
          end
          checked++;
        end
        if (first_result_cycle < 0) begin
          first_result_cycle = cycle;
        end
        last_result_cycle = cycle;
        expected_index++;
      end
      result_ready <= ($urandom_range(0, 99) < ready_percent);
    end
  end

  task automatic reset_dut(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    lanes_on = 1'b0;
    repeat (cycles) @(posedge clk);
    #1;
    if (result_valid !== 1'b0) begin
      $display("ERROR: result_valid high in reset");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic run_file(input string name, input int gap, input int ready, input int limit);
    int timeout;
    string path;
    path = {"tests/cases/output_", name, "_inputs.hex"};
    $readmemh(path, inputs);
    path = {"tests/cases/output_", name, "_results.hex"};
    $readmemh(path, results);
    count = int'(inputs[0][79:32]);
    if (limit > 0 && limit < count) begin
      count = limit;
    end
    threshold[0] = inputs[0][15:0];
    threshold[1] = inputs[0][31:16];
    if (count <= 0 || count > MAXIMUM_CASES) begin
      $display("ERROR: no cases in %s", name);
      errors++;
      return;
    end
    reset_dut(3);
    lane_gap = gap;
    ready_percent = ready;
    expected_index = 0;
    first_result_cycle = -1;
    @(negedge clk);
    lanes_on = 1'b1;
    timeout = 0;
    while (expected_index < count && timeout < 200 * count + 1000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (40) @(posedge clk);
    if (expected_index != count) begin
      $display("ERROR %s: %0d of %0d results", name, expected_index, count);
      errors++;
    end
    $display("%s: %0d results, gap %0d, ready %0d%%, %0.2f cycles per result", name, expected_index, gap, ready,
             real'(last_result_cycle - first_result_cycle) / real'(expected_index - 1));
  endtask

  initial begin
    real rate;
    int rate_count;
    lane_valid = '0;
    result_ready = 1'b0;
    threshold = '0;
    corrupt = $test$plusargs("corrupt");

    run_file("directed", 8, 60, 0);
    run_file("random", 12, 70, 0);
    run_file("random", 0, 30, 5000);

    // sustained rate with free lanes and an always-ready port
    run_file("random", 0, 100, 4000);
    rate_count = expected_index;
    rate = real'(last_result_cycle - first_result_cycle) / real'(rate_count - 1);
    $display("FIGURE output_cycles_per_result %0.3f", rate);
    if (rate > 8.0) begin
      $display("ERROR: %0.3f cycles per result, more than 8", rate);
      errors++;
    end

    // reset in the middle of traffic clears the port on the next edge, never between edges
    reset_dut(2);
    ready_percent = 0;
    lane_gap = 0;
    @(negedge clk);
    lanes_on = 1'b1;
    repeat (30) @(posedge clk);
    #2;
    if (result_valid !== 1'b1) begin
      $display("ERROR: no result waiting before the reset");
      errors++;
    end
    rst_n = 1'b0;
    #1;
    if (result_valid !== 1'b1) begin
      $display("ERROR: result_valid fell between clock edges");
      errors++;
    end
    @(posedge clk);
    #1;
    if (result_valid !== 1'b0) begin
      $display("ERROR: result_valid still high after a clock edge in reset");
      errors++;
    end

    $display("%0d results checked", checked);
    if (errors == 0 && checked > 20000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(200ms);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
