module tdp_motion (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic        [3:0][3:0] step,
  input  logic             [3:0]  load,
  input  logic        [1:0][11:0] gradient_magnitude,
  input  logic             [1:0]  gradient_negative,
  input  logic        [1:0][12:0] difference,
  input  logic signed [1:0][13:0] rotation,
  input  logic             [3:0]  weight_zero,
  input  logic signed      [3:0]  exponent,
  input  logic             [15:0] prior_weight,
  output logic signed      [23:0] prior_b,
  output logic                    saturated
);

  localparam int WIDE = 48;

  function automatic logic [127:0][9:0] seed_table();
    for (int i = 0; i < 128; i++) begin
      seed_table[i] = 10'((((1 << 19) / (257 + 2 * i)) + 1) >> 1);
    end
  endfunction

  localparam logic [127:0][9:0] SEED = seed_table();

  function automatic logic [4:0] bit_length(input logic [24:0] value);
    bit_length = '0;
    for (int i = 0; i < 25; i++) begin
      if (value[i]) begin
        bit_length = 5'(i + 1);
      end
    end
  endfunction

  // han-carlson prefix adder; callers keep only the low bits they need
  function automatic logic [WIDE-1:0] add(input logic [WIDE-1:0] a, input logic [WIDE-1:0] b, input logic carry);
    logic [WIDE-1:0] propagate;
    logic [WIDE-1:0] group_generate;
    logic [WIDE-1:0] group_propagate;

    propagate = a ^ b;
    group_generate = a & b;
    group_generate[0] = group_generate[0] | (propagate[0] & carry);
    group_propagate = propagate;
    for (int distance = 1; distance < WIDE; distance = distance * 2) begin
      for (int i = WIDE - 1; i >= distance; i--) begin
        if (i % 2 == 1) begin
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - distance]);
          group_propagate[i] = group_propagate[i] & group_propagate[i - distance];
        end
      end
    end
    for (int i = 2; i < WIDE; i += 2) begin
      group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - 1]);
    end
    return propagate ^ {group_generate[WIDE-2:0], carry};
  endfunction

  // carry-save tree from sixteen rows to two; unused rows are zero and fold away
  function automatic logic [1:0][WIDE-1:0] full_add(input logic [WIDE-1:0] x, input logic [WIDE-1:0] y,
                                                    input logic [WIDE-1:0] z);
    full_add[0] = x ^ y ^ z;
    full_add[1] = {(x[WIDE-2:0] & y[WIDE-2:0]) | (x[WIDE-2:0] & z[WIDE-2:0]) | (y[WIDE-2:0] & z[WIDE-2:0]), 1'b0};
  endfunction

  function automatic logic [1:0][WIDE-1:0] reduce(input logic [15:0][WIDE-1:0] rows);
    logic [10:0][WIDE-1:0] first;
    logic  [7:0][WIDE-1:0] second;
    logic  [5:0][WIDE-1:0] third;
    logic  [3:0][WIDE-1:0] fourth;
    logic  [2:0][WIDE-1:0] fifth;
    logic  [1:0][WIDE-1:0] pair;

    for (int g = 0; g < 5; g++) begin
      pair = full_add(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
      first[2 * g] = pair[0];
      first[2 * g + 1] = pair[1];
    end
    first[10] = rows[15];
    for (int g = 0; g < 3; g++) begin
      pair = full_add(first[3 * g], first[3 * g + 1], first[3 * g + 2]);
      second[2 * g] = pair[0];
      second[2 * g + 1] = pair[1];
    end
    second[6] = first[9];
    second[7] = first[10];
    for (int g = 0; g < 2; g++) begin
      pair = full_add(second[3 * g], second[3 * g + 1], second[3 * g + 2]);
      third[2 * g] = pair[0];
      third[2 * g + 1] = pair[1];
    end
    third[4] = second[6];
    third[5] = second[7];
    for (int g = 0; g < 2; g++) begin
      pair = full_add(third[3 * g], third[3 * g + 1], third[3 * g + 2]);
      fourth[2 * g] = pair[0];
      fourth[2 * g + 1] = pair[1];
    end
    pair = full_add(fourth[0], fourth[1], fourth[2]);
    fifth[0] = pair[0];
    fifth[1] = pair[1];
    fifth[2] = fourth[3];
    pair = full_add(fifth[0], fifth[1], fifth[2]);
    reduce[0] = pair[0];
    reduce[1] = pair[1];
  endfunction

  // partial products of x by the bits of an unsigned y
  function automatic logic [15:0][WIDE-1:0] rows_of(input logic [WIDE-1:0] x, input logic [15:0] y);
    for (int i = 0; i < 16; i++) begin
      rows_of[i] = y[i] ? (x << i) : '0;
    end
  endfunction

  // partial products of a signed x of the given width by the bits of y; the top bit of y can count negative and
  // the whole product can be negated. every row keeps its sign bit inverted, so it needs no extension, and the row
  // after the last gathers the constant that restores the extensions and the ones of the complemented rows.
  function automatic logic [15:0][WIDE-1:0] signed_rows(input logic [WIDE-1:0] x, input int width,
                                                        input logic [15:0] y, input int count,
                                                        input logic top_negative, input logic negate);
    logic [WIDE-1:0] correction;

    correction = '0;
    for (int i = 0; i < 16; i++) begin
      logic [WIDE-1:0] field;
      logic            complement;

      field = '0;
      if (i < count) begin
        for (int b = 0; b < WIDE; b++) begin
          if (b < width) begin
            field[b] = x[b] & y[i];
          end
        end
        complement = negate ^ (top_negative && i == count - 1);
        if (complement) begin
          field = field ^ ((WIDE'(1) << width) - WIDE'(1));
          correction = correction + (WIDE'(1) << i);
        end
        field[width - 1] = !field[width - 1];
        correction = correction - (WIDE'(1) << (width - 1 + i));
      end
      signed_rows[i] = field << i;
    end
    signed_rows[count] = correction;
  endfunction

  // rows of x * 46341 for a signed x of the given width
  function automatic logic [15:0][WIDE-1:0] rows_of_k(input logic [WIDE-1:0] x, input int width);
    logic [WIDE-1:0] field;

    field = '0;
    for (int b = 0; b < WIDE; b++) begin
      if (b < width) begin
        field[b] = x[b];
      end
    end
    field[width - 1] = !field[width - 1];
    rows_of_k = '0;
    rows_of_k[0] = field;
    rows_of_k[1] = field << 2;
    rows_of_k[2] = field << 8;
    rows_of_k[3] = field << 10;
    rows_of_k[4] = field << 12;
    rows_of_k[5] = field << 13;
    rows_of_k[6] = field << 15;
    rows_of_k[7] = -((WIDE'(46341)) << (width - 1));
  endfunction

  // tN counts cycles from the capture of the window and falls in phase N mod 4. every register loads in one
  // phase and holds for the slot, and a multiplier shared by two steps is used in two different phases.

  // one-hot phase copies
  localparam int STEP_SQUARE = 0;
  localparam int STEP_PRIOR_Y = 1;
  localparam int STEP_PRIOR_SUM = 2;
  localparam int STEP_PRIOR_CARRY = 3;

  // clock gates by load phase
  logic [3:0] clock_load;
  logic       clock_even;
  logic       clock_early;
  logic       clock_middle;

  for (genvar p = 0; p < 4; p++) begin : gate
    tdp_clock_gate load_gate (
      .clk       (clk),
      .enable    (load[p]),
      .scan_en   (scan_en),
      .gated_clk (clock_load[p])
    );
  end

  tdp_clock_gate even_gate (
    .clk       (clk),
    .enable    (load[0] || load[2]),
    .scan_en   (scan_en),
    .gated_clk (clock_even)
  );

  tdp_clock_gate early_gate (
    .clk       (clk),
    .enable    (load[0] || load[1]),
    .scan_en   (scan_en),
    .gated_clk (clock_early)
  );

  tdp_clock_gate middle_gate (
    .clk       (clk),
    .enable    (load[1] || load[2]),
    .scan_en   (scan_en),
    .gated_clk (clock_middle)
  );

  // masked channel gradients
  logic       [1:0] mask;
  logic [1:0][11:0] masked;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      mask[j] = !weight_zero[j] && !weight_zero[2] && !weight_zero[3];
      masked[j] = mask[j] ? gradient_magnitude[j] : '0;
    end
  end

  // squares at t0 and numerator products at t2 share one carry-save multiplier per channel
  logic signed [1:0][14:0] temporal;
  logic        [1:0][27:0] part_sum;
  logic        [1:0][27:0] part_carry;
  logic        [1:0][31:0] rotated_sum;
  logic        [1:0][31:0] rotated_carry;

  always_ff @(posedge clock_even) begin
    for (int j = 0; j < 2; j++) begin
      logic [WIDE-1:0]      factor;
      logic [1:0][WIDE-1:0] part;

      factor = step[STEP_SQUARE][0] ? WIDE'(masked[j]) : WIDE'($signed(temporal[j]));
      part = reduce(signed_rows(factor, 15, 16'(masked[j]), 12, 1'b0, 1'b0));
      part_sum[j] <= part[0][27:0];
      part_carry[j] <= part[1][27:0];
    end
  end

  // rotation by K, complemented already for a negative gradient
  // the gradient sign is applied here rather than at t1 to take its fanout off the temporal adder. the sign and
  // the difference are loaded at t-1 and hold until after t1.
  logic [1:0] negative_rotated;

  always_ff @(posedge clock_load[0]) begin
    for (int j = 0; j < 2; j++) begin
      logic [1:0][WIDE-1:0] pair;

      pair = reduce(rows_of_k(WIDE'(rotation[j]), 14));
      rotated_sum[j] <= pair[0][31:0] ^ {32{gradient_negative[j]}};
      rotated_carry[j] <= pair[1][31:0] ^ {32{gradient_negative[j]}};
      negative_rotated[j] <= gradient_negative[j];
    end
  end

  // temporal differences, signed by the gradient, and the denominator at t1
  // R has no rounding ties because K is odd and |D10 -+ D11| < 2^15, so the rounding and the subtraction of D0j
  // merge into one floor. the sign of gx is folded in as complements: ~(s + c) = ~s + ~c + 1, and
  // -(-D << 16) - 1 = ~(D << 16) for a positive gradient. both units meet the constant 32769.
  logic [24:0]      denominator;
  logic [27:0]      channel_sum;
  logic [27:0]      channel_carry;
  logic [27:0]      channel_total;
  logic [1:0][30:0] temporal_sum;
  logic [1:0][30:0] temporal_carry;
  // the bits below the kept field only carry into it, so their unused warning is waived
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][30:0] temporal_total;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    logic [15:0][WIDE-1:0] rows;
    logic [1:0][WIDE-1:0]  pair;

    rows = '0;
    rows[0] = WIDE'(part_sum[0]);
    rows[1] = WIDE'(part_carry[0]);
    rows[2] = WIDE'(part_sum[1]);
    rows[3] = WIDE'(part_carry[1]);
    pair = reduce(rows);
    channel_sum = pair[0][27:0];
    channel_carry = pair[1][27:0];

    for (int j = 0; j < 2; j++) begin
      logic [WIDE-1:0] negative;

      negative = {WIDE{negative_rotated[j]}};
      rows = '0;
      rows[0] = {{(WIDE - 32){negative_rotated[j]}}, rotated_sum[j]};
      rows[1] = {{(WIDE - 32){negative_rotated[j]}}, rotated_carry[j]};
      rows[2] = (WIDE'($signed(difference[j])) << 16) ^ ~negative;
      rows[3] = WIDE'(32769);
      pair = reduce(rows);
      temporal_sum[j] = pair[0][30:0];
      temporal_carry[j] = pair[1][30:0];
    end
  end

  // the wide adders are instances so that synthesis maps each one on its own and keeps the prefix. inside this
  // module they would be relaxed to its longest path and come out as ripple carry.
  tdp_add #(
    .WIDTH (28)
  ) channel_add (
    .a        (channel_sum),
    .b        (channel_carry),
    .carry_in (1'b0),
    .sum      (channel_total)
  );

  for (genvar j = 0; j < 2; j++) begin : temporal_add
    tdp_add #(
      .WIDTH (31)
    ) adder (
      .a        (temporal_sum[j]),
      .b        (temporal_carry[j]),
      .carry_in (1'b0),
      .sum      (temporal_total[j])
    );
  end

  always_ff @(posedge clock_load[1]) begin
    denominator <= channel_total[24:0];
    for (int j = 0; j < 2; j++) begin
      temporal[j] <= temporal_total[j][30:16];
    end
  end

  // numerator at t3 from the same sum, its magnitude at t5
  logic [27:0] numerator;

  always_ff @(posedge clock_load[3]) begin
    numerator <= channel_total;
  end

  // normalise the denominator to a mantissa in [2^18, 2^19): leading one at t2, shift and round at t3
  logic [4:0]  length;
  logic [17:0] mantissa;
  logic [5:0]  power;
  logic        zero;

  always_ff @(posedge clock_load[2]) begin
    length <= bit_length(denominator);
  end

  always_ff @(posedge clock_load[3]) begin
    logic [4:0]  power_raw;
    logic [18:0] shifted;
    logic [18:0] rounded;

    power_raw = length - 5'd1;
    shifted = 19'({denominator, 19'b0} >> power_raw);
    rounded = 19'(add(WIDE'(shifted[18:1]), '0, shifted[0]));
    mantissa <= rounded[18] ? '0 : rounded[17:0];
    power <= {1'b0, power_raw} + 6'(rounded[18]);
    zero <= (length == 5'd0);
  end

  // seed at t4, newton error term at t5 and t6, taken modulo 2^23 because |2^28 - M*T| < 2^21
  // for every mantissa ne stays within 1105 and r within [2^17, 2^18), so neither step saturates
  logic [9:0]  seed;
  logic [22:0] error_partial_sum;
  logic [22:0] error_partial_carry;
  logic [22:0] error_sum;

  always_ff @(posedge clock_load[0]) begin
    seed <= SEED[mantissa[17:11]];
  end

  // 512 - (T << 18) - m*T, with each subtracted row complemented and its one gathered in the constant
  always_ff @(posedge clock_load[1]) begin
    logic [15:0][WIDE-1:0] rows;
    logic [1:0][WIDE-1:0]  pair;

    rows = signed_rows(WIDE'(mantissa), 19, 16'(seed), 10, 1'b0, 1'b1);
    rows[11] = ~(WIDE'(seed[4:0]) << 18);
    rows[12] = WIDE'(512 + 1);
    pair = reduce(rows);
    error_partial_sum <= pair[0][22:0];
    error_partial_carry <= pair[1][22:0];
  end

  logic [22:0] error_total;

  tdp_add #(
    .WIDTH (23)
  ) error_add (
    .a        (error_partial_sum),
    .b        (error_partial_carry),
    .carry_in (1'b0),
    .sum      (error_total)
  );

  always_ff @(posedge clock_load[2]) begin
    error_sum <= error_total;
  end

  // r = T*2^8 + c with c = floor((T*ne + 512) / 2^10), so num*r = (num*T << 8) + num*c
  logic [21:0] correction_sum;
  logic [21:0] correction_carry;

  always_ff @(posedge clock_load[3]) begin
    logic signed [12:0]    error_floor;
    logic                  error_tie;
    logic [15:0][WIDE-1:0] rows;
    logic [1:0][WIDE-1:0]  pair;

    error_floor = error_sum[22:10];
    error_tie = (error_sum[9:0] == '0) && (error_sum[22] || error_sum == '0);
    rows = signed_rows(WIDE'(error_floor), 13, 16'(seed), 10, 1'b0, 1'b0);
    rows[11] = error_tie ? ~WIDE'(seed) : '0;
    rows[12] = WIDE'(512) + WIDE'(error_tie);
    pair = reduce(rows);
    correction_sum <= pair[0][21:0];
    correction_carry <= pair[1][21:0];
  end

  // |num| is kept from t5 to t9 for its two products, by T at t6 and by c at t9, on one multiplier
  logic [26:0]        numerator_late;
  logic               negative_late;
  logic               zero_late;
  logic signed [11:0] scale;
  logic [44:0]        scaled_sum;
  logic [44:0]        scaled_carry;

  always_ff @(posedge clock_load[1]) begin
    numerator_late <= 27'(add(WIDE'(numerator) ^ {WIDE{numerator[27]}}, '0, numerator[27]));
    negative_late <= numerator[27];
    zero_late <= zero;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] correction_total;
  /* verilator lint_on UNUSEDSIGNAL */

  tdp_add #(
    .WIDTH (22)
  ) correction_add (
    .a        (correction_sum),
    .b        (correction_carry),
    .carry_in (1'b0),
    .sum      (correction_total)
  );

  always_ff @(posedge clock_early) begin
    if (step[STEP_SQUARE][1]) begin
      scale <= $signed({2'b0, seed});
    end else begin
      scale <= correction_total[21:10];
    end
  end

  always_ff @(posedge clock_middle) begin
    logic [15:0][WIDE-1:0] rows;
    logic [1:0][WIDE-1:0]  pair;

    rows = signed_rows(WIDE'(numerator_late), 28, 16'(scale), 12, 1'b1, 1'b0);
    pair = reduce(rows);
    scaled_sum <= pair[0][44:0];
    scaled_carry <= pair[1][44:0];
  end

  // joined product at t10, shifted at t11; shift holds p + 8 - e and one bit is kept below the rounding point
  logic [36:0] product_seed;
  logic [36:0] product_seed_total;
  logic [44:0] product_sum;
  logic [44:0] product_carry;
  logic [44:0] product_total;
  logic [5:0]  shift;
  logic [44:0] product;
  logic [20:0] truncated;
  logic        overflow;

  always_comb begin
    logic [15:0][WIDE-1:0] rows;
    logic [1:0][WIDE-1:0]  pair;

    rows = '0;
    rows[0] = WIDE'(product_seed) << 8;
    rows[1] = WIDE'(scaled_sum);
    rows[2] = WIDE'(scaled_carry);
    pair = reduce(rows);
    product_sum = pair[0][44:0];
    product_carry = pair[1][44:0];
  end

  tdp_add #(
    .WIDTH (45)
  ) product_add (
    .a        (product_sum),
    .b        (product_carry),
    .carry_in (1'b0),
    .sum      (product_total)
  );

  tdp_add #(
    .WIDTH (37)
  ) product_seed_add (
    .a        (scaled_sum[36:0]),
    .b        (scaled_carry[36:0]),
    .carry_in (1'b0),
    .sum      (product_seed_total)
  );

  always_ff @(posedge clock_load[2]) begin
    product <= product_total;
  end

  always_ff @(posedge clock_load[3]) begin
    logic [44:0] product_shifted;

    product_seed <= product_seed_total;
    shift <= power + 6'd8 - 6'($signed(exponent));
    product_shifted = product >> shift;
    truncated <= product_shifted[20:0];
    overflow <= |product_shifted[44:21];
  end

  // mn = (q >> 1) + q[0]; -2^19 is in range, so a negative term saturates only above it
  logic term_negative;
  logic term_zero_early;
  logic high_positive;
  logic high_negative;
  logic term_saturated;

  always_ff @(posedge clock_load[1]) begin
    term_negative <= negative_late;
    term_zero_early <= zero_late;
  end

  assign high_positive = overflow || truncated[20] || (truncated[19:0] == 20'hfffff);
  assign high_negative = overflow || (truncated[20] && (truncated[19:0] != '0));
  assign term_saturated = !term_zero_early && (term_negative ? high_negative : high_positive);

  // PB = round(L * mn, 13); one multiplier takes the upper half of q >> 1 at t12 and the lower half at t13,
  // where the odd bit and the rounding half join the tree
  logic [35:0] prior_sum;
  logic [35:0] prior_carry;
  logic        term_sign;
  logic        term_zero;

  always_ff @(posedge clock_early) begin
    logic [15:0][WIDE-1:0] rows;
    logic [1:0][WIDE-1:0]  pair;

    rows = rows_of(WIDE'(prior_weight), step[STEP_PRIOR_Y][1] ? 16'(truncated[10:1]) : 16'(truncated[20:11]));
    rows[10] = step[STEP_PRIOR_SUM][1] ? WIDE'(prior_sum) << 10 : '0;
    rows[11] = step[STEP_PRIOR_CARRY][1] ? WIDE'(prior_carry) << 10 : '0;
    rows[12] = (step[STEP_PRIOR_Y][1] && truncated[0]) ? WIDE'(prior_weight) : '0;
    rows[13] = step[STEP_PRIOR_Y][1] ? WIDE'(4096) : '0;
    pair = reduce(rows);
    prior_sum <= pair[0][35:0];
    prior_carry <= pair[1][35:0];
  end

  always_ff @(posedge clock_load[0]) begin
    term_sign <= term_negative;
    term_zero <= term_zero_early;
    saturated <= term_saturated;
  end

  // magnitude at t14, sign at t15
  logic [22:0] prior_magnitude;
  logic [35:0] limit_sum;
  logic [35:0] limit_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] total;
  logic [35:0] limit;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    logic [15:0][WIDE-1:0] rows;
    logic [1:0][WIDE-1:0]  pair;

    rows = '0;
    rows[0] = WIDE'(prior_weight) << 19;
    rows[1] = term_sign ? '0 : ~WIDE'(prior_weight);
    rows[2] = WIDE'(4096) + WIDE'(!term_sign);
    pair = reduce(rows);
    limit_sum = pair[0][35:0];
    limit_carry = pair[1][35:0];
  end

  tdp_add #(
    .WIDTH (36)
  ) total_add (
    .a        (prior_sum),
    .b        (prior_carry),
    .carry_in (1'b0),
    .sum      (total)
  );

  tdp_add #(
    .WIDTH (36)
  ) limit_add (
    .a        (limit_sum),
    .b        (limit_carry),
    .carry_in (1'b0),
    .sum      (limit)
  );

  always_ff @(posedge clock_load[2]) begin
    if (term_zero) begin
      prior_magnitude <= '0;
    end else if (saturated) begin
      prior_magnitude <= limit[35:13];
    end else begin
      prior_magnitude <= total[35:13];
    end
  end

  always_ff @(posedge clock_load[3]) begin
    prior_b <= 24'(add(WIDE'(prior_magnitude) ^ {WIDE{term_sign}}, '0, term_sign));
  end

endmodule
