module tdp_motion
  import tdp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         run,
  input  logic        [INTERVAL-1:0]   phase_front,
  input  logic        [INTERVAL-1:0]   phase_back,
  input  logic        [INTERVAL-1:0]   load,
  input  logic             [1:0][11:0] gradient_magnitude,
  input  logic             [1:0]       gradient_negative,
  input  logic             [3:0][12:0] difference,
  input  logic             [3:0]       weight_zero,
  input  logic signed           [3:0]  exponent,
  input  logic                 [15:0]  prior_weight,
  output logic signed          [23:0]  prior_b,
  output logic                         saturated
);

  // tN counts cycles from the gradient unit's window, as there: channel c's magnitude, differential sample and
  // weight are written at t2+c, the exponent at t6, and the prior term is read at t21
  localparam int T_SQUARE = 5;
  localparam int T_ROTATE = 6;
  localparam int T_PRODUCT = 8;
  localparam int T_LENGTH = 8;
  localparam int T_NORMAL = 9;
  localparam int T_SEED = 10;
  localparam int T_ERROR = 11;
  localparam int T_SCALE_SEED = 12;
  localparam int T_CORRECTION = 13;
  localparam int T_SCALE_CORRECTION = 15;
  localparam int T_PRIOR = 17;

  function automatic logic [127:0][9:0] seed_table();
    for (int i = 0; i < 128; i++) begin
      seed_table[i] = 10'((((1 << 19) / (257 + 2 * i)) + 1) >> 1);
    end
  endfunction

  localparam logic [127:0][9:0] SEED = seed_table();

  function automatic int at(input int t);
    return t % INTERVAL;
  endfunction

  // the second multiplier's selects, each a flop of its own that is set in the cycles of its steps, so that the
  // wide operand selects come straight from a flop. They move with the phase and hold with it in a stall.
  localparam int SELECT_MANTISSA = 0;
  localparam int SELECT_NUMERATOR = 1;
  localparam int SELECT_ERROR = 2;
  localparam int SELECT_PRIOR = 3;
  localparam int SELECT_SEED = 4;
  localparam int SELECT_CORRECTION = 5;
  localparam int SELECT_UPPER = 6;
  localparam int SELECT_LOWER = 7;
  localparam int SELECTS = 8;

  function automatic logic [SELECTS-1:0][INTERVAL-1:0] select_steps();
    select_steps = '0;
    select_steps[SELECT_MANTISSA][at(T_ERROR)] = 1'b1;
    select_steps[SELECT_NUMERATOR][at(T_SCALE_SEED)] = 1'b1;
    select_steps[SELECT_NUMERATOR][at(T_SCALE_CORRECTION)] = 1'b1;
    select_steps[SELECT_ERROR][at(T_CORRECTION)] = 1'b1;
    select_steps[SELECT_PRIOR][at(T_PRIOR)] = 1'b1;
    select_steps[SELECT_PRIOR][at(T_PRIOR + 1)] = 1'b1;
    select_steps[SELECT_SEED][at(T_ERROR)] = 1'b1;
    select_steps[SELECT_SEED][at(T_SCALE_SEED)] = 1'b1;
    select_steps[SELECT_SEED][at(T_CORRECTION)] = 1'b1;
    select_steps[SELECT_CORRECTION][at(T_SCALE_CORRECTION)] = 1'b1;
    select_steps[SELECT_UPPER][at(T_PRIOR)] = 1'b1;
    select_steps[SELECT_LOWER][at(T_PRIOR + 1)] = 1'b1;
  endfunction

  localparam logic [SELECTS-1:0][INTERVAL-1:0] STEPS = select_steps();

  logic [SELECTS-1:0] select;

  // each flop takes its steps one phase early, from the phase of the cycle before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < SELECTS; k++) begin
        select[k] <= STEPS[k][0];
      end
    end else if (run) begin
      for (int k = 0; k < SELECTS; k++) begin
        select[k] <= |(phase_back & {STEPS[k][0], STEPS[k][INTERVAL-1:1]});
      end
    end
  end

  for (genvar k = 0; k < SELECTS; k++) begin : select_check
    select_agrees: assert property (@(posedge clk) select[k] == |(phase_back & STEPS[k]));
  end

  // clock gates
  logic [INTERVAL-1:0] clock_at;
  logic                clock_square;
  logic                clock_rotate;
  logic                clock_denominator;
  logic                clock_numerator;
  logic                clock_reciprocal;

  for (genvar p = 0; p < INTERVAL; p++) begin : gate
    tdp_clock_gate phase_gate (
      .clk       (clk),
      .enable    (load[p]),
      .scan_en   (scan_en),
      .gated_clk (clock_at[p])
    );
  end

  tdp_clock_gate square_gate (
    .clk       (clk),
    .enable    (load[at(T_SQUARE)] || load[at(T_SQUARE + 1)] || load[at(T_PRODUCT)] || load[at(T_PRODUCT + 1)]),
    .scan_en   (scan_en),
    .gated_clk (clock_square)
  );

  tdp_clock_gate rotate_gate (
    .clk       (clk),
    .enable    (load[at(T_ROTATE)] || load[at(T_ROTATE + 1)]),
    .scan_en   (scan_en),
    .gated_clk (clock_rotate)
  );

  tdp_clock_gate denominator_gate (
    .clk       (clk),
    .enable    (load[at(T_SQUARE + 1)] || load[at(T_SQUARE + 2)]),
    .scan_en   (scan_en),
    .gated_clk (clock_denominator)
  );

  tdp_clock_gate numerator_gate (
    .clk       (clk),
    .enable    (load[at(T_PRODUCT + 1)] || load[at(T_PRODUCT + 2)]),
    .scan_en   (scan_en),
    .gated_clk (clock_numerator)
  );

  tdp_clock_gate reciprocal_gate (
    .clk       (clk),
    .enable    (load[at(T_ERROR)] || load[at(T_SCALE_SEED)] || load[at(T_CORRECTION)] ||
                load[at(T_SCALE_CORRECTION)] || load[at(T_PRIOR)] || load[at(T_PRIOR + 1)]),
    .scan_en   (scan_en),
    .gated_clk (clock_reciprocal)
  );

  // temporal differences at t7+j: R = round(K (D10 -+ D11), 16) - D0j
  // R has no rounding ties because K is odd and |D10 -+ D11| < 2^15, so the rounding and the subtraction of D0j
  // merge into one floor
  logic        [30:0]      rotate_sum;
  logic        [30:0]      rotate_carry;
  // the bits below the kept field only carry into it
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [30:0]      rotate_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [14:0]      temporal [2];

  always_ff @(posedge clock_rotate) begin
    logic                  second;
    logic [13:0]           rotation;
    logic [12:0]           centre;
    logic [15:0][WIDE-1:0] rows;
    logic [1:0][WIDE-1:0]  pair;

    second = phase_front[at(T_ROTATE + 1)];
    rotation = 14'(add(WIDE'($signed(difference[2])),
                       second ? WIDE'($signed(difference[3])) : ~WIDE'($signed(difference[3])), !second));
    centre = second ? difference[1] : difference[0];
    rows = rows_of_k(WIDE'(rotation), 14);
    rows[8] = ~(WIDE'($signed(centre)) << 16);
    rows[9] = WIDE'(32769);
    pair = reduce(rows);
    rotate_sum <= pair[0][30:0];
    rotate_carry <= pair[1][30:0];
  end

  tdp_add #(
    .WIDTH (31)
  ) rotate_add (
    .a        (rotate_sum),
    .b        (rotate_carry),
    .carry_in (1'b0),
    .sum      (rotate_total)
  );

  for (genvar j = 0; j < 2; j++) begin : temporal_channel
    logic signed [14:0] held;

    always_ff @(posedge clock_at[(T_ROTATE + 1 + j) % INTERVAL]) begin
      held <= rotate_total[30:16];
    end

    assign temporal[j] = held;
  end

  // one multiplier: squares |gx0j|^2 from t5, then |gx0j| * R from t8, negated for a negative gradient
  // a channel whose weights include a zero adds nothing
  logic [1:0]  mask;
  logic [27:0] square_sum;
  logic [27:0] square_carry;

  assign mask[0] = !weight_zero[0] && !weight_zero[2] && !weight_zero[3];
  assign mask[1] = !weight_zero[1] && !weight_zero[2] && !weight_zero[3];

  always_ff @(posedge clock_square) begin
    logic [14:0]          factor;
    logic [11:0]          magnitude;
    logic                 negate;
    logic [1:0][WIDE-1:0] pair;

    factor = '0;
    magnitude = '0;
    negate = 1'b0;
    for (int j = 0; j < 2; j++) begin
      factor |= phase_front[at(T_SQUARE + j)] ? 15'(gradient_magnitude[j]) : '0;
      factor |= phase_front[at(T_PRODUCT + j)] ? temporal[j] : '0;
      magnitude |= (phase_front[at(T_SQUARE + j)] || phase_front[at(T_PRODUCT + j)]) ? gradient_magnitude[j] : '0;
      negate |= phase_front[at(T_PRODUCT + j)] && gradient_negative[j];
    end
    pair = reduce(signed_rows(WIDE'(factor), 15, 16'(magnitude), 12, 1'b0, negate));
    square_sum <= pair[0][27:0];
    square_carry <= pair[1][27:0];
  end

  // sums a cycle after issue: denominator at t7, numerator at t10
  logic [24:0] denominator;
  logic [27:0] numerator;
  logic [27:0] channel_sum;
  logic [27:0] channel_carry;
  logic [27:0] channel_total;

  always_comb begin
    logic                  kept;
    logic                  accumulate;
    logic [WIDE-1:0]       partial;
    logic [15:0][WIDE-1:0] rows;
    logic [1:0][WIDE-1:0]  pair;

    kept = ((phase_front[at(T_SQUARE + 1)] || phase_front[at(T_PRODUCT + 1)]) && mask[0]) ||
           ((phase_front[at(T_SQUARE + 2)] || phase_front[at(T_PRODUCT + 2)]) && mask[1]);
    accumulate = phase_front[at(T_SQUARE + 2)] || phase_front[at(T_PRODUCT + 2)];
    partial = phase_front[at(T_SQUARE + 2)] ? WIDE'(denominator) : WIDE'(numerator);
    rows = '0;
    rows[0] = kept ? WIDE'(square_sum) : '0;
    rows[1] = kept ? WIDE'(square_carry) : '0;
    rows[2] = accumulate ? partial : '0;
    pair = reduce(rows);
    channel_sum = pair[0][27:0];
    channel_carry = pair[1][27:0];
  end

  tdp_add #(
    .WIDTH (28)
  ) channel_add (
    .a        (channel_sum),
    .b        (channel_carry),
    .carry_in (1'b0),
    .sum      (channel_total)
  );

  always_ff @(posedge clock_denominator) begin
    denominator <= channel_total[24:0];
  end

  always_ff @(posedge clock_numerator) begin
    numerator <= channel_total;
  end

  // normalise the denominator to a mantissa in [2^18, 2^19): leading one at t8, shift and round at t9
  logic [4:0]  length;
  logic [17:0] mantissa;
  logic [5:0]  power;
  logic        zero;

  always_ff @(posedge clock_at[(T_LENGTH) % INTERVAL]) begin
    length <= bit_length(denominator);
  end

  always_ff @(posedge clock_at[(T_NORMAL) % INTERVAL]) begin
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

  // seed at t10, with the shift that places the product: p + 8 - e, one bit kept below the rounding point
  logic [9:0] seed;
  logic [5:0] shift;

  always_ff @(posedge clock_at[(T_SEED) % INTERVAL]) begin
    seed <= SEED[mantissa[17:11]];
    shift <= power + 6'd8 - 6'($signed(exponent));
  end

  // |num| at t11 for its two products
  logic [26:0] numerator_late;
  logic        negative_late;
  logic        zero_late;

  always_ff @(posedge clock_at[(T_ERROR) % INTERVAL]) begin
    numerator_late <= 27'(add(WIDE'(numerator) ^ {WIDE{numerator[27]}}, '0, numerator[27]));
    negative_late <= numerator[27];
    zero_late <= zero;
  end

  // second multiplier, t11 to t18: newton error term, num*T, its correction, num*c, then L*mn in two halves.
  // its adder completes each product a cycle after issue.
  // r = T*2^8 + c with c = floor((T*ne + 512) / 2^10), so num*r = (num*T << 8) + num*c
  logic        [22:0] error;
  logic        [36:0] product_seed;
  logic signed [11:0] correction;
  logic        [20:0] truncated;
  logic        [44:0] reciprocal_sum;
  logic        [44:0] reciprocal_carry;
  logic        [44:0] reciprocal_total;

  always_ff @(posedge clock_reciprocal) begin
    logic [WIDE-1:0]       multiplicand;
    logic [11:0]           multiplier;
    logic signed [12:0]    error_floor;
    logic                  error_tie;
    logic                  error_row;
    logic                  correction_row;
    logic                  prior_first;
    logic                  prior_second;
    logic [15:0][WIDE-1:0] rows;
    logic [1:0][WIDE-1:0]  pair;

    error_floor = error[22:10];
    error_tie = (error[9:0] == '0) && (error[22] || error == '0);
    multiplicand = '0;
    multiplicand |= select[SELECT_MANTISSA] ? WIDE'(mantissa) : '0;
    multiplicand |= select[SELECT_NUMERATOR] ? WIDE'(numerator_late) : '0;
    multiplicand |= select[SELECT_ERROR] ? WIDE'(error_floor) : '0;
    multiplicand |= select[SELECT_PRIOR] ? WIDE'(prior_weight) : '0;
    multiplier = '0;
    multiplier |= select[SELECT_SEED] ? 12'(seed) : '0;
    multiplier |= select[SELECT_CORRECTION] ? correction : '0;
    multiplier |= select[SELECT_UPPER] ? 12'(truncated[20:11]) : '0;
    multiplier |= select[SELECT_LOWER] ? 12'(truncated[10:1]) : '0;
    rows = signed_rows(multiplicand, 28, 16'(multiplier), 12, 1'b1, select[SELECT_MANTISSA]);

    // 512 - (T << 18) - m*T, with each subtracted row complemented and its one gathered in the constant.
    // num*c takes num*T << 8 as a row of its own, so that the joined product needs only the adder.
    // the upper half of L*mn carries the rounding half 2^12 as 4 << 10, and the lower half adds it with the odd bit.
    error_row = select[SELECT_MANTISSA];
    correction_row = select[SELECT_ERROR];
    prior_first = select[SELECT_UPPER];
    prior_second = select[SELECT_LOWER];
    rows[13] = '0;
    rows[13] |= error_row ? ~(WIDE'(seed[4:0]) << 18) : '0;
    rows[13] |= (correction_row && error_tie) ? ~WIDE'(seed) : '0;
    rows[13] |= select[SELECT_CORRECTION] ? WIDE'(product_seed) << 8 : '0;
    rows[13] |= prior_first ? WIDE'(4) : '0;
    rows[13] |= prior_second ? WIDE'(reciprocal_sum) << 10 : '0;
    rows[14] = '0;
    rows[14] |= error_row ? WIDE'(512 + 1) : '0;
    rows[14] |= correction_row ? WIDE'(512) + WIDE'(error_tie) : '0;
    rows[14] |= prior_second ? WIDE'(reciprocal_carry) << 10 : '0;
    rows[15] = (prior_second && truncated[0]) ? WIDE'(prior_weight) : '0;
    pair = reduce(rows);
    reciprocal_sum <= pair[0][44:0];
    reciprocal_carry <= pair[1][44:0];
  end

  tdp_add #(
    .WIDTH (45)
  ) reciprocal_add (
    .a        (reciprocal_sum),
    .b        (reciprocal_carry),
    .carry_in (1'b0),
    .sum      (reciprocal_total)
  );

  always_ff @(posedge clock_at[(T_ERROR + 1) % INTERVAL]) begin
    error <= reciprocal_total[22:0];
  end

  always_ff @(posedge clock_at[(T_SCALE_SEED + 1) % INTERVAL]) begin
    product_seed <= reciprocal_total[36:0];
  end

  always_ff @(posedge clock_at[(T_CORRECTION + 1) % INTERVAL]) begin
    correction <= reciprocal_total[21:10];
  end

  // shift holds p + 8 - e, and one bit is kept below the rounding point. The shifted product overflows when a bit
  // at 21 + shift or above is set, which a mask from the shift register finds without waiting for the shifter.
  logic        overflow;
  logic [44:0] overflow_mask;

  always_comb begin
    for (int i = 0; i < 45; i++) begin
      overflow_mask[i] = 7'(i) >= 7'd21 + 7'(shift);
    end
  end

  always_ff @(posedge clock_at[(T_SCALE_CORRECTION + 1) % INTERVAL]) begin
    truncated <= 21'(reciprocal_total >> shift);
    overflow <= |(reciprocal_total & overflow_mask);
  end

  // mn = (q >> 1) + q[0]; -2^19 is in range, so a negative term saturates only above it
  logic term_sign;
  logic term_zero;
  logic high_positive;
  logic high_negative;

  assign high_positive = overflow || truncated[20] || (truncated[19:0] == 20'hfffff);
  assign high_negative = overflow || (truncated[20] && (truncated[19:0] != '0));

  always_ff @(posedge clock_at[(T_PRIOR) % INTERVAL]) begin
    term_sign <= negative_late;
    term_zero <= zero_late;
    saturated <= !zero_late && (negative_late ? high_negative : high_positive);
  end

  // PB = round(L * mn, 13): magnitude at t19, sign at t20
  logic [22:0] prior_magnitude;
  logic [35:0] limit_sum;
  logic [35:0] limit_carry;
  /* verilator lint_off UNUSEDSIGNAL */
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
  ) limit_add (
    .a        (limit_sum),
    .b        (limit_carry),
    .carry_in (1'b0),
    .sum      (limit)
  );

  always_ff @(posedge clock_at[(T_PRIOR + 2) % INTERVAL]) begin
    if (term_zero) begin
      prior_magnitude <= '0;
    end else if (saturated) begin
      prior_magnitude <= limit[35:13];
    end else begin
      prior_magnitude <= reciprocal_total[35:13];
    end
  end

  always_ff @(posedge clock_at[(T_PRIOR + 3) % INTERVAL]) begin
    prior_b <= 24'(add(WIDE'(prior_magnitude) ^ {WIDE{term_sign}}, '0, term_sign));
  end

endmodule
