`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_HALF_NS = 3.635;
  localparam real RING_HALF_NS = 20.0;
  localparam real RING_OFFSET_NS = 13.3;

  string phase = "before reset";

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(RING_OFFSET_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // every input starts unknown except the clocks and the mode pins
  logic        rst_n = 1'bx;
  logic        ring_rst_n = 1'bx;
  logic        pixel_in_valid = 1'bx;
  logic [95:0] pixel_in_data = 'x;
  logic        result_ready = 1'bx;
  logic        halo_west_in_valid = 1'bx;
  logic [27:0] halo_west_in_data = 'x;
  logic        halo_west_out_ready = 1'bx;
  logic        halo_east_in_valid = 1'bx;
  logic [27:0] halo_east_in_data = 'x;
  logic        halo_east_out_ready = 1'bx;
  logic        ring_in_valid = 1'bx;
  logic [7:0]  ring_in_data = 'x;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 'x;

  wire         pixel_in_ready;
  wire         result_valid;
  wire  [63:0] result_data;
  wire         halo_west_in_ready;
  wire         halo_west_out_valid;
  wire  [27:0] halo_west_out_data;
  wire         halo_east_in_ready;
  wire         halo_east_out_valid;
  wire  [27:0] halo_east_out_data;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  wire  [7:0]  scan_out;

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

  // core domain outputs
  reset_x_probe #(.NAME("pixel_in_ready"), .RISES(1'b1)) probe_pixel_in_ready (
    .clock (clk), .reset_n (rst_n), .value (pixel_in_ready));
  reset_x_probe #(.NAME("result_valid")) probe_result_valid (
    .clock (clk), .reset_n (rst_n), .value (result_valid));
  reset_x_probe #(.NAME("halo_west_in_ready"), .RISES(1'b1)) probe_halo_west_in_ready (
    .clock (clk), .reset_n (rst_n), .value (halo_west_in_ready));
  reset_x_probe #(.NAME("halo_west_out_valid"), .RISES(1'b1)) probe_halo_west_out_valid (
    .clock (clk), .reset_n (rst_n), .value (halo_west_out_valid));
  reset_x_probe #(.NAME("halo_east_in_ready"), .RISES(1'b1)) probe_halo_east_in_ready (
    .clock (clk), .reset_n (rst_n), .value (halo_east_in_ready));
  reset_x_probe #(.NAME("halo_east_out_valid"), .RISES(1'b1)) probe_halo_east_out_valid (
    .clock (clk), .reset_n (rst_n), .value (halo_east_out_valid));

  // ring domain output
  reset_x_probe #(.NAME("ring_out_valid"), .RISES(1'b1)) probe_ring_out_valid (
    .clock (ring_clk), .reset_n (ring_rst_n), .value (ring_out_valid));

  // chain ends carry no reset value, so only a known level is asked of them
  reset_x_probe #(.NAME("scan_out[7:0]"), .WIDTH(8), .LOW_IN_RESET(1'b0)) probe_scan_out (
    .clock (clk), .reset_n (rst_n), .value (scan_out));

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // move a pin off the clock edges
  task automatic off_edge();
    #1.3;
  endtask

  // hop count 1 makes the packet forwarded, because a consumed packet of unknown bytes would write an
  // unknown address and make the configuration unknown
  task automatic ring_bytes(input int first, input int last);
    for (int index = first; index <= last; index++) begin
      ring_in_valid = 1'b1;
      ring_in_data = index == 0 ? 8'd1 : 'x;
      @(posedge ring_clk);
      off_edge();
    end
  endtask

  int failed = 0;
  int wait_cycles;

  initial begin
    core_cycles(6);
    off_edge();

    // power-up with both resets and every input unknown
    phase = "power-up reset";
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_cycles(10);

    // links idle before the release
    pixel_in_valid = 1'b0;
    halo_west_in_valid = 1'b0;
    halo_east_in_valid = 1'b0;
    ring_in_valid = 1'b0;
    result_ready = 1'b1;
    halo_west_out_ready = 1'b1;
    halo_east_out_ready = 1'b0;
    ring_cycles(2);
    off_edge();
    ring_rst_n = 1'b1;
    ring_cycles(3);
    off_edge();
    rst_n = 1'b1;
    phase = "after power-up reset";
    core_cycles(100);
    ring_cycles(1);
    off_edge();
    phase = "first packet";
    ring_bytes(0, 7);
    ring_in_valid = 1'b0;
    phase = "after power-up reset";
    core_cycles(20);

    // one pixel of unknown samples starts a frame, which opens the halo inputs in edge mode
    phase = "first pixel";
    off_edge();
    pixel_in_valid = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge clk);
      wait_cycles = wait_cycles + 1;
    end while (pixel_in_ready !== 1'b1 && wait_cycles < 50);
    off_edge();
    pixel_in_valid = 1'b0;
    phase = "after first pixel";
    core_cycles(200);

    // core reset alone, with the east restart word still offered
    off_edge();
    phase = "core reset alone";
    rst_n = 1'b0;
    core_cycles(20);
    off_edge();
    rst_n = 1'b1;
    phase = "after core reset";
    core_cycles(200);

    // core reset alone again, once the east word is taken and pixel_in_ready is high
    off_edge();
    halo_east_out_ready = 1'b1;
    core_cycles(50);
    off_edge();
    phase = "second core reset";
    rst_n = 1'b0;
    core_cycles(20);
    off_edge();
    rst_n = 1'b1;
    phase = "after second core reset";
    core_cycles(200);

    // ring reset alone, three bytes into a forwarded packet
    ring_cycles(1);
    off_edge();
    phase = "packet before ring reset";
    ring_bytes(0, 2);
    phase = "ring reset alone";
    ring_rst_n = 1'b0;
    ring_bytes(3, 7);
    ring_in_valid = 1'b0;
    ring_cycles(1);
    off_edge();
    ring_rst_n = 1'b1;
    phase = "after ring reset";
    ring_cycles(3);
    off_edge();
    phase = "packet after ring reset";
    ring_bytes(0, 7);
    ring_in_valid = 1'b0;
    phase = "after ring reset";
    ring_cycles(10);

    // results
    $display("%-20s %8s %8s %8s %8s %8s", "output", "samples", "unknown", "in reset", "between", "rose");
    probe_pixel_in_ready.report();
    probe_result_valid.report();
    probe_halo_west_in_ready.report();
    probe_halo_west_out_valid.report();
    probe_halo_east_in_ready.report();
    probe_halo_east_out_valid.report();
    probe_ring_out_valid.report();
    probe_scan_out.report();
    failed = (probe_pixel_in_ready.failures() != 0)
           + (probe_result_valid.failures() != 0)
           + (probe_halo_west_in_ready.failures() != 0)
           + (probe_halo_west_out_valid.failures() != 0)
           + (probe_halo_east_in_ready.failures() != 0)
           + (probe_halo_east_out_valid.failures() != 0)
           + (probe_ring_out_valid.failures() != 0);
    // scan_out shows the last flop of each chain in functional mode, so it is reported but not judged
    $display("scan_out is not a control output: %0d failures reported, not counted", probe_scan_out.failures());
    $display("outputs: %0d passed, %0d failed", 7 - failed, failed);
    $display("simulated %0.1f ns", $realtime);
    if (failed == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
