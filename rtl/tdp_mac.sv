module tdp_mac (
  input  logic               clk,
  input  logic signed [19:0] multiplicand,
  input  logic signed [19:0] multiplier,
  input  logic signed [19:0] addend,
  input  logic               negate,
  input  logic        [4:0]  shift,
  output logic signed [19:0] result,
  output logic               saturated
);

  localparam int N = 20;
  localparam int W = 41;
  localparam int DIGITS = N / 2;
  localparam int LOG_W = $clog2(W);

  function automatic logic [2*W-1:0] compress(input logic [W-1:0] x, input logic [W-1:0] y, input logic [W-1:0] z);
    logic [W-2:0] majority;
    majority = (x[W-2:0] & y[W-2:0]) | (x[W-2:0] & z[W-2:0]) | (y[W-2:0] & z[W-2:0]);
    return {majority, 1'b0, x ^ y ^ z};
  endfunction

  // booth radix-4 digits, sign flipped for a negated product
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-1:0] digit_negative;

  for (genvar k = 0; k < DIGITS; k++) begin : encode
    logic high;
    logic middle;
    logic low;

    assign high = multiplier[2*k+1];
    assign middle = multiplier[2*k];
    if (k == 0) begin : first
      assign low = 1'b0;
    end else begin : other
      assign low = multiplier[2*k-1];
    end

    assign digit_one[k] = middle ^ low;
    assign digit_two[k] = (high & !middle & !low) | (!high & middle & low);
    assign digit_negative[k] = high ^ negate;
  end

  // partial product rows
  // every row carries its inverted sign bit, and the constant that completes the sign extension of all rows sits in
  // the free bits above them (row 0 takes 2^20 + 2^21 as the pattern s, s, ~s). each row also holds the negation
  // carry of the row below it, and the carry of the top row needs a row of its own.
  logic [W-1:0] rows [DIGITS];
  logic [W-1:0] top_carry;

  for (genvar k = 0; k < DIGITS; k++) begin : select
    logic [N:0] magnitude;
    logic [N:0] signed_row;

    assign magnitude = ({N+1{digit_one[k]}} & {multiplicand[N-1], multiplicand})
                     | ({N+1{digit_two[k]}} & {multiplicand, 1'b0});
    assign signed_row = magnitude ^ {N+1{digit_negative[k]}};

    if (k == 0) begin : first
      assign rows[k] = W'({!signed_row[N], signed_row[N], signed_row});
    end else if (k < DIGITS - 1) begin : middle
      assign rows[k] = W'({1'b1, !signed_row[N], signed_row[N-1:0], 1'b0, digit_negative[k-1]}) << (2 * k - 2);
    end else begin : last
      assign rows[k] = {{(W-2*k-N-1){1'b1}}, !signed_row[N], signed_row[N-1:0], 1'b0, digit_negative[k-1], {(2*k-2){1'b0}}};
    end
  end

  assign top_carry = W'(digit_negative[DIGITS-1]) << (2 * (DIGITS - 1));

  // The solve accumulates only at shifts of 16, 18 and 19, so the accumulate operand takes one of three positions
  // instead of passing a barrel shifter. A nonzero accumulate operand at any other shift is an error.
  accumulate_position: assert property (@(posedge clk) shift == 5'd16 || shift == 5'd18 || shift == 5'd19
                                                       || addend == '0);

  // accumulate operand with the rounding half less one below it
  logic [W-1:0] addend_row;
  logic [W-1:0] addend_shifted;
  logic [W-1:0] below_half;

  always_comb begin
    case (shift)
      5'd16: addend_shifted = W'(addend) << 16;
      5'd18: addend_shifted = W'(addend) << 18;
      5'd19: addend_shifted = W'(addend) << 19;
      default: addend_shifted = '0;
    endcase
  end

  assign below_half = ~('1 << shift) >> 1;
  assign addend_row = addend_shifted | below_half;

  // carry-save tree, the accumulate operand joins at the second level
  logic [2*W-1:0] level_one [3];
  logic [2*W-1:0] level_two [3];
  logic [2*W-1:0] level_three [2];
  logic [2*W-1:0] level_four;
  logic [2*W-1:0] level_five;

  assign level_one[0] = compress(rows[0], rows[1], rows[2]);
  assign level_one[1] = compress(rows[3], rows[4], rows[5]);
  assign level_one[2] = compress(rows[6], rows[7], rows[8]);

  assign level_two[0] = compress(level_one[0][W-1:0], level_one[0][2*W-1:W], level_one[1][W-1:0]);
  assign level_two[1] = compress(level_one[1][2*W-1:W], level_one[2][W-1:0], level_one[2][2*W-1:W]);
  assign level_two[2] = compress(rows[9], top_carry, addend_row);

  assign level_three[0] = compress(level_two[0][W-1:0], level_two[0][2*W-1:W], level_two[1][W-1:0]);
  assign level_three[1] = compress(level_two[1][2*W-1:W], level_two[2][W-1:0], level_two[2][2*W-1:W]);

  assign level_four = compress(level_three[0][W-1:0], level_three[0][2*W-1:W], level_three[1][W-1:0]);
  assign level_five = compress(level_four[W-1:0], level_four[2*W-1:W], level_three[1][2*W-1:W]);

  // stage one registers
  logic [W-1:0] stage_sum;
  logic [W-1:0] stage_carry;
  logic [4:0]   stage_shift;

  always_ff @(posedge clk) begin
    stage_sum <= level_five[W-1:0];
    stage_carry <= level_five[2*W-1:W];
    stage_shift <= shift;
  end

  // final add, with and without a carry in
  logic [W-1:0] propagate;
  logic [W-1:0] generate_bit;
  logic [W-1:0] group_generate [LOG_W+2];
  logic [W-1:0] group_propagate [LOG_W+2];
  logic [W-1:0] total;
  logic [W-1:0] total_plus_one;

  assign propagate = stage_sum ^ stage_carry;
  assign generate_bit = stage_sum & stage_carry;
  assign group_generate[0] = generate_bit;
  assign group_propagate[0] = propagate;

  // han-carlson prefix tree, with the odd bits as a kogge-stone tree and the even bits one step behind
  for (genvar level = 0; level <= LOG_W; level++) begin : prefix
    for (genvar i = 0; i < W; i++) begin : node
      localparam int DISTANCE = (level == 0 || level == LOG_W) ? 1 : (1 << level);
      localparam bit ODD = (i % 2) == 1;
      localparam bit ACTIVE = (level == LOG_W) ? (!ODD && i > 0) : (ODD && i >= DISTANCE);
      if (ACTIVE) begin : combine
        assign group_generate[level+1][i] = group_generate[level][i]
                                          | (group_propagate[level][i] & group_generate[level][i-DISTANCE]);
        assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][i-DISTANCE];
      end else begin : pass
        assign group_generate[level+1][i] = group_generate[level][i];
        assign group_propagate[level+1][i] = group_propagate[level][i];
      end
    end
  end

  assign total = propagate ^ {group_generate[LOG_W+1][W-2:0], 1'b0};
  assign total_plus_one = propagate ^ {group_generate[LOG_W+1][W-2:0] | group_propagate[LOG_W+1][W-2:0], 1'b1};

  // stage one added the half less one, so the carry in completes the rounding of a non-negative total and is left
  // out for a negative one, which rounds ties away from zero. a shift of zero adds nothing. both totals are shifted
  // because the sign that chooses between them is the last bit out of the adder.
  logic         carry_in;
  logic [N-1:0] quotient;
  logic [N-1:0] quotient_plus_one;

  assign carry_in = stage_shift != 5'd0 && !total[W-1];
  assign quotient = N'($signed(total) >>> stage_shift);
  assign quotient_plus_one = N'($signed(total_plus_one) >>> stage_shift);

  // the range is tested on the total before the carry in. the carry in can only push a total of all ones below the
  // range over its top, and that pattern shows on sum ^ carry without the adder.
  logic [W-N:0] range_mask;
  logic [W-1:0] high_mask;
  logic         high_zero;
  logic         high_one;
  logic         low_ones;
  logic         in_range;

  for (genvar k = 0; k <= W - N; k++) begin : thermometer
    assign range_mask[k] = stage_shift <= 5'(k);
  end

  assign high_mask = {range_mask, {(N-1){1'b0}}};
  assign high_zero = (total & high_mask) == '0;
  assign high_one = (total | ~high_mask) == '1;
  assign low_ones = (propagate | high_mask) == '1;
  assign in_range = (high_zero || high_one) && !(carry_in && low_ones);

  // shift and saturate
  always_comb begin
    saturated = !in_range;
    if (in_range) begin
      result = carry_in ? quotient_plus_one : quotient;
    end else begin
      result = {total[W-1], {(N-1){!total[W-1]}}};
    end
  end

endmodule
