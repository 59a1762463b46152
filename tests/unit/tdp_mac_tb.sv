`timescale 1ns / 1ps

module tdp_mac_tb;

  localparam int OPERATIONS = 400000;

  logic               clk = 1'b0;
  logic signed [19:0] multiplicand;
  logic signed [19:0] multiplier;
  logic signed [19:0] addend;
  logic               negate;
  logic        [4:0]  shift;
  logic signed [19:0] result;
  logic               saturated;

  tdp_mac dut (
    .clk(clk),
    .multiplicand(multiplicand),
    .multiplier(multiplier),
    .addend(addend),
    .negate(negate),
    .shift(shift),
    .result(result),
    .saturated(saturated)
  );

  always #5 clk = !clk;

  function automatic longint round_shift(input longint value, input int amount);
    longint half;
    if (amount == 0) begin
      return value;
    end
    half = longint'(1) << (amount - 1);
    if (value >= 0) begin
      return (value + half) >>> amount;
    end
    return -((-value + half) >>> amount);
  endfunction

  function automatic logic signed [19:0] operand(input int kind);
    case (kind)
      0: return 20'sh80000;
      1: return 20'sh7ffff;
      2: return 20'sd0;
      3: return ($urandom_range(1) != 0) ? 20'sd1 : -20'sd1;
      4: return 20'(1 << $urandom_range(19));
      5: return 20'($signed(8'($urandom())));
      default: return 20'($urandom());
    endcase
  endfunction

  int errors = 0;
  int saturations = 0;
  int ties = 0;
  logic signed [19:0] expected;
  logic               expected_saturated;
  logic               pending = 1'b0;
  longint             exact_value;
  longint             rounded;
  string              operation;

  initial begin
    multiplicand = '0;
    multiplier = '0;
    addend = '0;
    negate = 1'b0;
    shift = '0;
    for (int n = 0; n <= OPERATIONS; n++) begin
      @(negedge clk);
      if (pending && (result !== expected || saturated !== expected_saturated)) begin
        errors++;
        if (errors <= 10) begin
          $display("mismatch %s: got %0d sat %0b, expected %0d sat %0b", operation, result, saturated, expected,
                   expected_saturated);
        end
      end
      multiplicand = operand($urandom_range(9));
      multiplier = operand($urandom_range(9));
      addend = operand($urandom_range(9));
      negate = 1'($urandom());
      // accumulate only at the shifts the solve uses, plain products at any shift
      if ($urandom_range(1) != 0) begin
        shift = 5'($urandom_range(2) == 0 ? 16 : 17 + $urandom_range(1, 2));
      end else begin
        shift = 5'($urandom_range(23));
        addend = '0;
      end
      exact_value = longint'(multiplicand) * longint'(multiplier);
      if (negate) begin
        exact_value = -exact_value;
      end
      exact_value = exact_value + (longint'(addend) <<< shift);
      if (shift != 0 && (exact_value & ((longint'(1) << shift) - 1)) == (longint'(1) << (shift - 1))) begin
        ties++;
      end
      rounded = round_shift(exact_value, int'(shift));
      expected_saturated = rounded > 524287 || rounded < -524288;
      if (rounded > 524287) begin
        rounded = 524287;
      end else if (rounded < -524288) begin
        rounded = -524288;
      end
      saturations += int'(expected_saturated);
      expected = 20'(rounded);
      $sformat(operation, "%0s%0d*%0d + %0d<<%0d", negate ? "-" : "", multiplicand, multiplier, addend, shift);
      pending = 1'b1;
    end
    $display("%0d operations, %0d saturated, %0d ties, %0d errors", OPERATIONS, saturations, ties, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
