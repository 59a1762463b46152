`timescale 1ns/1ps

module scan_tb;

  localparam integer CHAINS = 8;
  localparam integer MAX_CYCLES = 8192;

  real    period_ns;
  integer extra_cycles;
  integer cycles;
  integer seed;
  integer length [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  reg     [CHAINS-1:0] sent [0:MAX_CYCLES-1];
  reg     [31:0] state [0:CHAINS-1];
  reg     [CHAINS-1:0] expected;
  reg     [CHAINS-1:0] observed;
  integer cycle;
  integer chain;
  integer longest;
  integer failed;
  integer value;
  reg     [8*16-1:0] name;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b1;
  reg ring_rst_n = 1'b1;
  reg scan_mode = 1'b1;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  // functional ports
  wire halo_east_in_ready;
  wire halo_east_out_valid;
  wire halo_west_in_ready;
  wire halo_west_out_valid;
  wire pixel_in_ready;
  wire result_valid;
  wire ring_out_valid;
  wire [27:0] halo_east_out_data;
  wire [27:0] halo_west_out_data;
  wire [63:0] result_data;
  wire [7:0] ring_out_data;

  neuquen_tdp dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pixel_in_valid(1'b0),
    .pixel_in_data(96'd0),
    .pixel_in_ready(pixel_in_ready),
    .result_ready(1'b0),
    .result_valid(result_valid),
    .result_data(result_data),
    .halo_east_in_valid(1'b0),
    .halo_east_in_data(28'd0),
    .halo_east_in_ready(halo_east_in_ready),
    .halo_east_out_ready(1'b0),
    .halo_east_out_valid(halo_east_out_valid),
    .halo_east_out_data(halo_east_out_data),
    .halo_west_in_valid(1'b0),
    .halo_west_in_data(28'd0),
    .halo_west_in_ready(halo_west_in_ready),
    .halo_west_out_ready(1'b0),
    .halo_west_out_valid(halo_west_out_valid),
    .halo_west_out_data(halo_west_out_data),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // pattern bit of one chain
  // a lone 1 in zeros, then a lone 0 in ones, at a spacing that differs per chain, then an xorshift sequence
  function next_bit;
    input integer chain;
    input integer cycle;
    reg [31:0] value;
    begin
      if (cycle < 96) begin
        next_bit = (cycle % (5 + chain)) == 2;
      end else if (cycle < 192) begin
        next_bit = (cycle % (5 + chain)) != 2;
      end else begin
        value = state[chain];
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        state[chain] = value;
        next_bit = value[7];
      end
    end
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 40.0;
    if (!$value$plusargs("extra=%d", extra_cycles)) extra_cycles = 400;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    longest = 0;
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(name, "length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN FAIL: no +length%0d given", chain);
        $finish;
      end
      length[chain] = value;
      $sformat(name, "invert%0d=%%d", chain);
      if (!$value$plusargs(name, value)) value = 0;
      invert[chain] = value;
      if (length[chain] > longest) longest = length[chain];
      state[chain] = 32'h9e3779b9 * (seed * CHAINS + chain + 1);
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
    end
    cycles = longest + extra_cycles;
    if (longest < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles is outside 1 to %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $display("shifting %0d cycles at %0.1f ns with scan_mode=1 scan_en=1 rst_n=1 ring_rst_n=1 ring_clk=0",
             cycles, period_ns);

    // shift
    // scan_in changes and scan_out is sampled at the falling edge, half a period from either rising edge
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 4.0);
      observed = scan_out;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        sent[cycle][chain] = next_bit(chain, cycle);
        if (cycle >= length[chain]) begin
          expected[chain] = sent[cycle - length[chain]][chain] ^ (invert[chain] != 0);
          checked[chain] = checked[chain] + 1;
          if (observed[chain] !== 1'b0 && observed[chain] !== 1'b1) begin
            unknown[chain] = unknown[chain] + 1;
          end else if (observed[chain] !== expected[chain]) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (mismatches[chain] <= 3)
              $display("mismatch chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, observed[chain], expected[chain]);
          end
        end
      end
      scan_in = sent[cycle];
      #(period_ns / 4.0);
      clk = 1'b1;
    end

    // verdict
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d mismatches, %0d unknown",
               chain, length[chain], checked[chain], mismatches[chain], unknown[chain]);
      if (mismatches[chain] != 0 || unknown[chain] != 0 || checked[chain] < extra_cycles) failed = 1;
    end
    if (failed) $display("SCAN FAIL");
    else $display("SCAN PASS");
    $finish;
  end

endmodule
