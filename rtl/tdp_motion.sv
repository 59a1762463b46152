module tdp_motion (
  input  logic                    clk,
  input  logic             [1:0]  phase,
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

  localparam logic signed [17:0] K = 18'sd46341;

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

  // masked channel gradients
  logic             [1:0] mask;
  logic       [1:0][11:0] masked;
  logic signed      [13:0] d00;
  logic signed      [13:0] d01;

  assign d00 = 14'($signed(difference[0]));
  assign d01 = 14'($signed(difference[1]));

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      mask[j] = !weight_zero[j] && !weight_zero[2] && !weight_zero[3];
      masked[j] = mask[j] ? gradient_magnitude[j] : '0;
    end
  end

  // temporal differences, signed by the gradient
  // R has no rounding ties because K is odd and |D10 -+ D11| < 2^15, so the rounding and the
  // subtraction of D0j merge into one floor; the sign of gx is folded in with a floor of the negation,
  // where -K*x - 1 is the complement of K*x
  logic signed [13:0] centre_input [2];
  logic signed [29:0] rotated_product [2];
  logic signed [31:0] temporal_sum [2];
  logic signed [13:0] centre_held [2];
  logic               negative_held [2];
  logic signed [14:0] temporal [2];
  logic        [24:0] denominator;

  always_comb begin
    centre_input[0] = gradient_negative[0] ? -d00 : d00;
    centre_input[1] = gradient_negative[1] ? -d01 : d01;
    for (int j = 0; j < 2; j++) begin
      temporal_sum[j] = (32'(rotated_product[j]) ^ {32{negative_held[j]}}) - (32'(centre_held[j]) <<< 16)
                        + 32'sd32768;
    end
  end

  // tN counts cycles from the window's acceptance and falls in phase N mod 4
  // two multipliers form the squares at t0 and the numerator products at t2, summed a cycle later
  logic signed [14:0] factor [2];
  logic signed [27:0] part [2];
  logic signed [27:0] part_held [2];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      factor[j] = (phase == 2'd0) ? $signed({3'b0, masked[j]}) : temporal[j];
      part[j] = $signed({1'b0, masked[j]}) * factor[j];
    end
  end

  always_ff @(posedge clk) begin
    if (load[0] || load[2]) begin
      part_held[0] <= part[0];
      part_held[1] <= part[1];
    end
    if (load[0]) begin
      for (int j = 0; j < 2; j++) begin
        rotated_product[j] <= 30'($signed(rotation[j]) * K);
        centre_held[j] <= centre_input[j];
        negative_held[j] <= gradient_negative[j];
      end
    end
    if (load[1]) begin
      denominator <= 25'(part_held[0] + part_held[1]);
      temporal[0] <= temporal_sum[0][30:16];
      temporal[1] <= temporal_sum[1][30:16];
    end
  end

  // numerator magnitude, with the sum and its negation formed side by side
  logic signed [27:0] numerator;
  logic signed [27:0] numerator_negated;
  logic        [26:0] numerator_magnitude;
  logic               numerator_negative;

  assign numerator = part_held[0] + part_held[1];
  assign numerator_negated = (~part_held[0]) + (~part_held[1]) + 28'sd2;

  always_ff @(posedge clk) begin
    if (load[3]) begin
      numerator_magnitude <= 27'(numerator[27] ? numerator_negated : numerator);
      numerator_negative <= numerator[27];
    end
  end

  // normalise the denominator to a mantissa in [2^18, 2^19)
  logic [4:0]  length;
  logic [4:0]  power_raw;
  logic [19:0] shifted;
  logic [20:0] rounded_sum;
  logic        carry_out;
  logic [17:0] mantissa;
  logic [5:0]  power;
  logic        zero;

  assign length = bit_length(denominator);
  assign power_raw = length - 5'd1;
  assign shifted = 20'({denominator, 19'b0} >> power_raw);
  assign rounded_sum = {1'b0, shifted} + 21'd1;
  assign carry_out = rounded_sum[20];

  always_ff @(posedge clk) begin
    if (load[2]) begin
      mantissa <= carry_out ? '0 : 18'(rounded_sum >> 1);
      power <= {1'b0, power_raw} + 6'(carry_out);
      zero <= (length == 5'd0);
    end
  end

  // newton step, error term plus half, taken modulo 2^23 because |2^28 - M*T| < 2^21
  // for every mantissa ne stays within 1105 and r within [2^17, 2^18), so neither step saturates
  logic        [9:0]  seed;
  logic        [22:0] error_product;
  logic signed [22:0] error_sum;

  assign error_product = 23'(mantissa * seed);

  always_ff @(posedge clk) begin
    if (load[3]) begin
      seed <= SEED[mantissa[17:11]];
    end
    if (load[0]) begin
      error_sum <= 23'sd512 - $signed({seed[4:0], 18'b0}) - $signed(error_product);
    end
  end

  // r = T*2^8 + c with c = floor((T*ne + 512) / 2^10), so num*r = (num*T << 8) + num*c
  logic signed [12:0] error_floor;
  logic               error_tie;
  logic signed [23:0] correction_product;
  logic signed [23:0] correction_sum;
  logic signed [11:0] correction_next;
  logic        [5:0]  shift;
  logic               zero_late;

  assign error_floor = error_sum[22:10];
  assign error_tie = (error_sum[9:0] == '0) && (error_sum[22] || error_sum == '0);
  assign correction_product = $signed({1'b0, seed}) * error_floor;
  assign correction_sum = correction_product - (error_tie ? $signed({14'b0, seed}) : 24'sd0) + 24'sd512;
  assign correction_next = 12'(correction_sum >>> 10);

  always_ff @(posedge clk) begin
    if (load[0]) begin
      shift <= power + 6'd8 - 6'($signed(exponent));
    end
    if (load[1]) begin
      zero_late <= zero;
    end
  end

  // two multipliers take the halves of |num|, by T at t4 and by c at t6; the factor is registered
  logic signed [11:0] scale;
  logic signed [25:0] scaled_low;
  logic signed [24:0] scaled_high;
  logic signed [25:0] seed_low;
  logic signed [24:0] seed_high;
  logic        [36:0] product_seed;
  logic signed [25:0] correction_low;
  logic signed [24:0] correction_high;
  logic               term_negative;

  assign scaled_low = $signed({1'b0, numerator_magnitude[13:0]}) * scale;
  assign scaled_high = $signed({1'b0, numerator_magnitude[26:14]}) * scale;

  always_ff @(posedge clk) begin
    if (load[3]) begin
      scale <= $signed({2'b0, SEED[mantissa[17:11]]});
    end else if (load[1]) begin
      scale <= correction_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load[0]) begin
      seed_low <= scaled_low;
      seed_high <= scaled_high;
    end
    if (load[1]) begin
      product_seed <= 37'((38'(seed_high) <<< 14) + 38'(seed_low));
    end
    if (load[2]) begin
      correction_low <= scaled_low;
      correction_high <= scaled_high;
      term_negative <= numerator_negative;
    end
  end

  // keep one bit below the rounding point, shift holds p + 8 - e
  logic        [44:0] product_sum;
  logic        [44:0] product;
  logic        [44:0] product_shifted;
  logic        [20:0] truncated;
  logic               overflow;

  assign product_sum = {product_seed, 8'b0} + 45'(correction_high <<< 14) + 45'(correction_low);
  assign product_shifted = product >> shift;

  always_ff @(posedge clk) begin
    if (load[3]) begin
      product <= product_sum;
    end
    if (load[0]) begin
      truncated <= product_shifted[20:0];
      overflow <= |product_shifted[44:21];
    end
  end

  // mn = (q >> 1) + q[0]; -2^19 is in range, so a negative term saturates only above it
  logic high_positive;
  logic high_negative;
  logic term_saturated;

  assign high_positive = overflow || truncated[20] || (truncated[19:0] == 20'hfffff);
  assign high_negative = overflow || (truncated[20] && (truncated[19:0] != '0));
  assign term_saturated = !zero_late && (term_negative ? high_negative : high_positive);

  // PB = round(L * mn, 13); one multiplier takes the halves of q >> 1 at t9 and t10, and the
  // odd bit, the saturated term and the zero term are applied in the sum so that no select
  // sits in front of the multiplier
  logic  [9:0] prior_factor;
  logic [25:0] prior_product;
  logic [25:0] prior_low;
  logic [25:0] prior_high;
  logic        term_sign;
  logic        term_zero;

  assign prior_factor = (phase == 2'd1) ? truncated[10:1] : truncated[20:11];
  assign prior_product = prior_weight * prior_factor;

  always_ff @(posedge clk) begin
    if (load[1]) begin
      prior_low <= prior_product;
      term_sign <= term_negative;
      term_zero <= zero_late;
      saturated <= term_saturated;
    end
    if (load[2]) begin
      prior_high <= prior_product;
    end
  end

  logic [35:0] prior_sum;
  logic [35:0] saturated_sum;
  logic [22:0] prior_magnitude;

  assign prior_sum = ({10'b0, prior_high} << 10) + 36'(prior_low) + (truncated[0] ? 36'(prior_weight) : 36'd0)
                     + 36'd4096;
  assign saturated_sum = ({1'b0, prior_weight, 19'b0}) - (term_sign ? 36'd0 : 36'(prior_weight)) + 36'd4096;

  always_comb begin
    if (term_zero) begin
      prior_magnitude = '0;
    end else if (saturated) begin
      prior_magnitude = 23'(saturated_sum >> 13);
    end else begin
      prior_magnitude = 23'(prior_sum >> 13);
    end
  end

  always_ff @(posedge clk) begin
    if (load[3]) begin
      prior_b <= term_sign ? -24'(prior_magnitude) : 24'(prior_magnitude);
    end
  end

endmodule
