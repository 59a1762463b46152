module tdp_motion (
  input  logic                    clk,
  input  logic             [3:0]  load,
  input  logic        [1:0][11:0] gradient_magnitude,
  input  logic             [1:0]  gradient_negative,
  input  logic        [3:0][12:0] difference,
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
  logic signed      [13:0] d10;
  logic signed      [13:0] d11;

  assign d00 = 14'($signed(difference[0]));
  assign d01 = 14'($signed(difference[1]));
  assign d10 = 14'($signed(difference[2]));
  assign d11 = 14'($signed(difference[3]));

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      mask[j] = !weight_zero[j] && !weight_zero[2] && !weight_zero[3];
      masked[j] = mask[j] ? gradient_magnitude[j] : '0;
    end
  end

  // temporal differences, signed by the gradient
  // R has no rounding ties because K is odd and |D10 -+ D11| < 2^15, so the rounding and the
  // subtraction of D0j merge into one floor; the sign of gx is folded in with a floor of the negation
  logic signed [14:0] rotated_input [2];
  logic signed [13:0] centre_input [2];
  logic signed [31:0] temporal_sum [2];
  logic signed [14:0] temporal [2];
  logic signed [24:0] denominator;

  always_comb begin
    rotated_input[0] = gradient_negative[0] ? 15'(d11 - d10) : 15'(d10 - d11);
    rotated_input[1] = gradient_negative[1] ? 15'(-d10 - d11) : 15'(d10 + d11);
    centre_input[0] = gradient_negative[0] ? -d00 : d00;
    centre_input[1] = gradient_negative[1] ? -d01 : d01;
    for (int j = 0; j < 2; j++) begin
      temporal_sum[j] = 32'(rotated_input[j]) * 32'(K) - (32'(centre_input[j]) <<< 16)
                        + 32'sd32768 - 32'(gradient_negative[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (load[0]) begin
      denominator <= 25'(masked[0] * masked[0]) + 25'(masked[1] * masked[1]);
      temporal[0] <= temporal_sum[0][30:16];
      temporal[1] <= temporal_sum[1][30:16];
    end
  end

  // numerator
  logic signed [27:0] numerator;

  always_ff @(posedge clk) begin
    if (load[1]) begin
      numerator <= $signed({1'b0, masked[0]}) * temporal[0] + $signed({1'b0, masked[1]}) * temporal[1];
    end
  end

  logic [26:0] numerator_magnitude;
  logic        numerator_negative;

  always_ff @(posedge clk) begin
    if (load[2]) begin
      numerator_magnitude <= 27'(numerator[27] ? -numerator : numerator);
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
    if (load[1]) begin
      mantissa <= carry_out ? '0 : 18'(rounded_sum >> 1);
      power <= {1'b0, power_raw} + 6'(carry_out);
      zero <= (length == 5'd0);
    end
  end

  // seed
  logic [9:0] seed;

  always_ff @(posedge clk) begin
    if (load[2]) begin
      seed <= SEED[mantissa[17:11]];
    end
  end

  // newton step, error term plus half, taken modulo 2^23 because |2^28 - M*T| < 2^21
  logic signed [22:0] error_sum;

  always_ff @(posedge clk) begin
    if (load[3]) begin
      error_sum <= 23'sd512 - 23'({seed[4:0], 18'b0}) - 23'({5'b0, mantissa} * {13'b0, seed});
    end
  end

  // reciprocal r = T*2^8 + floor((T*ne + 512) / 2^10), always in [2^17, 2^18)
  logic signed [12:0] error_floor;
  logic               error_tie;
  logic signed [29:0] reciprocal_sum;
  logic        [17:0] reciprocal;
  logic        [5:0]  shift;
  logic               zero_late;

  assign error_floor = error_sum[22:10];
  assign error_tie = (error_sum[9:0] == '0) && (error_sum[22] || error_sum == '0);

  assign reciprocal_sum = 30'($signed({1'b0, seed}) * error_floor) - (error_tie ? 30'(seed) : 30'd0)
                          + 30'sd512 + 30'({seed, 18'b0});

  always_ff @(posedge clk) begin
    if (load[0]) begin
      reciprocal <= 18'(reciprocal_sum >>> 10);
      shift <= power + 6'd8 - 6'($signed(exponent));
      zero_late <= zero;
    end
  end

  // motion term, magnitude times reciprocal in two halves
  logic [35:0] product_low;
  logic [35:0] product_high;
  logic        term_negative;

  always_ff @(posedge clk) begin
    if (load[1]) begin
      product_low <= numerator_magnitude * reciprocal[8:0];
      product_high <= numerator_magnitude * reciprocal[17:9];
      term_negative <= numerator_negative;
    end
  end

  // keep one bit below the rounding point, shift holds p + 8 - e
  logic [44:0] product;
  logic [44:0] product_shifted;
  logic [20:0] truncated;
  logic        overflow;

  assign product = {9'b0, product_high} << 9;
  assign product_shifted = (product + 45'(product_low)) >> shift;

  always_ff @(posedge clk) begin
    if (load[2]) begin
      truncated <= product_shifted[20:0];
      overflow <= |product_shifted[44:21];
    end
  end

  logic [20:0] term_rounded;
  logic [19:0] term_magnitude;
  logic        term_saturated;
  logic        term_sign;

  assign term_rounded = 21'(({1'b0, truncated} + 22'd1) >> 1);

  // -2^19 is in range, so a negative term saturates only above it
  always_comb begin
    term_saturated = 1'b0;
    term_magnitude = term_rounded[19:0];
    if (zero_late) begin
      term_magnitude = '0;
    end else if (term_negative) begin
      if (overflow || term_rounded > 21'h80000) begin
        term_saturated = 1'b1;
        term_magnitude = 20'h80000;
      end
    end else if (overflow || term_rounded >= 21'h80000) begin
      term_saturated = 1'b1;
      term_magnitude = 20'h7ffff;
    end
  end

  logic [19:0] motion_magnitude;

  always_ff @(posedge clk) begin
    if (load[3]) begin
      motion_magnitude <= term_magnitude;
      term_sign <= term_negative;
      saturated <= term_saturated;
    end
  end

  // prior term PB = round(L * mn, 13), magnitude in two halves
  logic [25:0] prior_low;
  logic [25:0] prior_high;

  always_ff @(posedge clk) begin
    if (load[0]) begin
      prior_low <= prior_weight * motion_magnitude[9:0];
      prior_high <= prior_weight * motion_magnitude[19:10];
    end
  end

  logic [35:0] prior_sum;
  logic [22:0] prior_magnitude;

  assign prior_sum = ({10'b0, prior_high} << 10) + 36'(prior_low) + 36'd4096;
  assign prior_magnitude = 23'(prior_sum >> 13);

  always_ff @(posedge clk) begin
    if (load[1]) begin
      prior_b <= term_sign ? -24'(prior_magnitude) : 24'(prior_magnitude);
    end
  end

endmodule
