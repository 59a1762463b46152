module tdp_gradient
  import tdp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         window_valid,
  output logic                         window_ready,
  input  logic signed      [3:0][14:0] window_west,
  input  logic signed      [3:0][14:0] window_east,
  input  logic            [95:0]       window_centre,
  input  logic             [7:0]       window_flags,
  input  logic                         window_bank,
  input  logic [1:0][15:0] [7:0]       weights,
  input  logic [1:0]      [15:0]       prior,
  output logic                         record_valid,
  input  logic                         record_ready,
  output logic           [192:0]       record_data
);

  localparam logic signed [17:0] K = 18'sd46341;

  function automatic logic signed [39:0] round_shift(input logic signed [39:0] value, input int amount);
    logic signed [39:0] biased;
    biased = value + (40'sd1 <<< (amount - 1)) - ((value < 0) ? 40'sd1 : 40'sd0);
    return biased >>> amount;
  endfunction

  // four-cycle slot; every register loads in one phase and holds for the slot
  logic [1:0] phase;
  logic       run;
  logic [3:0] load;
  logic       accept;
  logic [2:0] occupied;

  assign run = !record_valid || record_ready;
  assign window_ready = run && (phase == 2'd3);
  assign accept = window_valid && window_ready;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      load[p] = run && (phase == 2'(p));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      occupied <= '0;
      record_valid <= 1'b0;
    end else begin
      if (run) begin
        phase <= phase + 2'd1;
      end
      if (load[3]) begin
        occupied <= {occupied[1:0], accept};
      end
      if (load[2] && occupied[2]) begin
        record_valid <= 1'b1;
      end else if (record_ready) begin
        record_valid <= 1'b0;
      end
    end
  end

  // window capture: gradient magnitudes, differential samples, weights
  logic        [3:0][11:0] gradient_magnitude_next;
  logic        [3:0]       gradient_negative_next;
  logic        [3:0][12:0] difference_next;
  logic        [3:0][7:0]  weight_next;
  logic       [15:0][7:0]  table_selected;

  assign table_selected = weights[window_bank];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic signed [15:0] change;
      logic        [15:0] change_magnitude;
      logic        [11:0] tap_near;
      logic        [11:0] tap_far;
      logic         [7:0] weight_near;
      logic         [7:0] weight_far;

      change = 16'($signed(window_east[c])) - 16'($signed(window_west[c]));
      change_magnitude = change[15] ? -change : change;
      gradient_magnitude_next[c] = 12'((change_magnitude + 16'd4) >> 3);
      gradient_negative_next[c] = change[15];

      tap_near = window_centre[12 * (4 * (c / 2) + c % 2) +: 12];
      tap_far = window_centre[12 * (4 * (c / 2) + c % 2 + 2) +: 12];
      difference_next[c] = {1'b0, tap_near} - {1'b0, tap_far};
      weight_near = table_selected[tap_near[11:8]];
      weight_far = table_selected[tap_far[11:8]];
      weight_next[c] = (weight_near < weight_far) ? weight_near : weight_far;
    end
  end

  logic [3:0][11:0] gradient_magnitude;
  logic [3:0]       gradient_negative;
  logic [3:0][12:0] difference;
  logic [3:0][7:0]  weight;
  logic      [7:0]  flags_in;
  logic             bank_in;

  always_ff @(posedge clk) begin
    if (accept) begin
      gradient_magnitude <= gradient_magnitude_next;
      gradient_negative <= gradient_negative_next;
      difference <= difference_next;
      weight <= weight_next;
      flags_in <= window_flags;
      bank_in <= window_bank;
    end
  end

  // shared exponent and coefficient magnitudes |G|
  logic       [11:0] gradient_or;
  logic        [3:0] length;
  logic signed [3:0] exponent;
  logic   [3:0][7:0] coefficient;

  always_comb begin
    gradient_or = gradient_magnitude[0] | gradient_magnitude[1] | gradient_magnitude[2] | gradient_magnitude[3];
    length = '0;
    for (int i = 0; i < 12; i++) begin
      if (gradient_or[i]) begin
        length = 4'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load[0]) begin
      exponent <= $signed(length - 4'd8);
      for (int c = 0; c < 4; c++) begin
        logic [8:0] scaled;
        scaled = 9'({gradient_magnitude[c], 9'b0} >> length);
        coefficient[c] <= (scaled == 9'h1ff) ? 8'd255 : 8'((scaled + 9'd1) >> 1);
      end
    end
  end

  // channel pipeline, channel k = 2s + j enters in phase k
  logic              [7:0]  select_weight;
  logic signed      [12:0]  select_difference;
  logic                     select_negative;

  always_ff @(posedge clk) begin
    if (run) begin
      select_weight <= weight[phase];
      select_difference <= $signed(difference[phase]);
      select_negative <= gradient_negative[phase] ^ !phase[1];
    end
  end

  // PG = w*|G|, PD = w*D
  logic        [1:0] channel_b;
  logic       [15:0] product_g;
  logic signed [20:0] product_d;
  logic        [7:0] coefficient_b;
  logic signed [12:0] difference_b;
  logic              negative_b;
  logic        [7:0] weight_b;

  assign channel_b = phase - 2'd1;

  always_ff @(posedge clk) begin
    if (run) begin
      product_g <= select_weight * coefficient[channel_b];
      product_d <= $signed({1'b0, select_weight}) * select_difference;
      coefficient_b <= coefficient[channel_b];
      difference_b <= select_difference;
      negative_b <= select_negative;
      weight_b <= select_weight;
    end
  end

  // PGG = PG*|G|, PGD = PG*D in two halves, K products for subframe 1
  logic              [23:0] product_gg;
  logic signed       [20:0] product_gd_low;
  logic signed       [20:0] product_gd_high;
  logic signed       [37:0] term_d;
  logic              [31:0] term_g;
  logic                     negative_c;
  logic               [7:0] weight_c;
  logic                     subframe_c;

  assign subframe_c = !phase[1];

  always_ff @(posedge clk) begin
    if (run) begin
      product_gg <= product_g * coefficient_b;
      product_gd_low <= $signed({1'b0, product_g[7:0]}) * difference_b;
      product_gd_high <= $signed({1'b0, product_g[15:8]}) * difference_b;
      term_d <= subframe_c ? 38'(product_d) * 38'(K) : 38'(product_d) <<< 16;
      term_g <= subframe_c ? 32'(product_g) * 32'(K) : 32'(product_g);
      negative_c <= negative_b;
      weight_c <= weight_b;
    end
  end

  // accumulate the sums over the four channels
  logic        [1:0]  channel_d;
  logic        [31:0] sign_mask;
  logic signed [31:0] gd_high;
  logic signed [31:0] gd_low;
  logic signed [34:0] g_signed;

  assign channel_d = phase + 2'd1;
  assign sign_mask = {32{negative_c}};
  assign gd_high = (32'(product_gd_high) <<< 8) ^ sign_mask;
  assign gd_low = 32'(product_gd_low) ^ sign_mask;
  assign g_signed = negative_c ? -35'(term_g) : 35'(term_g);

  logic        [9:0]  sum_a11;
  logic        [9:0]  sum_a22;
  logic signed [8:0]  sum_a12;
  logic signed [17:0] sum_a13_centre;
  logic signed [17:0] sum_a23_centre;
  logic signed [34:0] sum_a13_rotated;
  logic signed [34:0] sum_a23_rotated;
  logic        [25:0] sum_a33;
  logic signed [38:0] sum_b1;
  logic signed [38:0] sum_b2;
  logic signed [31:0] sum_b3;

  always_ff @(posedge clk) begin
    if (run) begin
      if (channel_d == 2'd0) begin
        sum_a33 <= 26'(product_gg);
        sum_b3 <= gd_high + gd_low + 32'({negative_c, 1'b0});
      end else begin
        sum_a33 <= sum_a33 + 26'(product_gg);
        sum_b3 <= sum_b3 + gd_high + gd_low + 32'({negative_c, 1'b0});
      end
      case (channel_d)
        2'd0: begin
          sum_a11 <= {1'b0, weight_c, 1'b0};
          sum_a13_centre <= 18'(g_signed <<< 1);
          sum_b1 <= 39'(term_d);
        end
        2'd1: begin
          sum_a22 <= {1'b0, weight_c, 1'b0};
          sum_a23_centre <= 18'(g_signed <<< 1);
          sum_b2 <= 39'(term_d);
        end
        2'd2: begin
          sum_a11 <= sum_a11 + 10'(weight_c);
          sum_a22 <= sum_a22 + 10'(weight_c);
          sum_a12 <= $signed({1'b0, weight_c});
          sum_a13_rotated <= g_signed;
          sum_a23_rotated <= g_signed;
          sum_b1 <= sum_b1 + 39'(term_d);
          sum_b2 <= sum_b2 + 39'(term_d);
        end
        default: begin
          sum_a11 <= sum_a11 + 10'(weight_c);
          sum_a22 <= sum_a22 + 10'(weight_c);
          sum_a12 <= sum_a12 - $signed({1'b0, weight_c});
          sum_a13_rotated <= sum_a13_rotated - g_signed;
          sum_a23_rotated <= sum_a23_rotated + g_signed;
          sum_b1 <= sum_b1 - 39'(term_d);
          sum_b2 <= sum_b2 + 39'(term_d);
        end
      endcase
    end
  end

  // tag
  logic [12:0] tag;

  always_ff @(posedge clk) begin
    if (load[3]) begin
      tag <= {bank_in, exponent, flags_in[7:2], flags_in[1] | (weight[0] == '0) | (weight[1] == '0)
              | (weight[2] == '0) | (weight[3] == '0), flags_in[0]};
    end
  end

  // motion estimator
  logic        [12:0] record_tag;
  logic signed [23:0] prior_b;
  logic               motion_saturated;
  logic        [3:0]  weight_zero;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      weight_zero[c] = (weight[c] == '0);
    end
  end

  tdp_motion motion (
    .clk                (clk),
    .load               (load),
    .gradient_magnitude (gradient_magnitude[1:0]),
    .gradient_negative  (gradient_negative[1:0]),
    .difference         (difference),
    .weight_zero        (weight_zero),
    .exponent           (exponent),
    .prior_weight       (prior[record_tag[12]]),
    .prior_b            (prior_b),
    .saturated          (motion_saturated)
  );

  // record, written in two steps; a waiting record stops every phase, so neither step can overwrite it
  // A33 + L stays below 2^19 and B3 below 520,074, so neither saturates
  logic        [8:0][19:0] sums;
  logic signed      [24:0] b3_prior;
  logic                    b3_high;
  logic                    b3_low;

  always_ff @(posedge clk) begin
    if (load[3]) begin
      record_tag <= tag;
      sums[0] <= {2'b0, sum_a11, 8'b0};
      sums[1] <= {2'b0, sum_a22, 8'b0};
      sums[2] <= 20'(sum_a12 <<< 8);
      sums[3] <= 20'(40'(sum_a13_centre) + round_shift(40'(sum_a13_rotated), 15));
      sums[4] <= 20'(40'(sum_a23_centre) + round_shift(40'(sum_a23_rotated), 15));
      sums[5] <= 20'((sum_a33 + 26'd128) >> 8) + 20'(prior[tag[12]]);
      sums[6] <= 20'(round_shift(40'(sum_b1), 19));
      sums[7] <= 20'(round_shift(40'(sum_b2), 19));
      sums[8] <= 20'(round_shift(40'(sum_b3), 11));
    end else if (load[2]) begin
      record_tag[5] <= record_tag[5] | motion_saturated | b3_high | b3_low;
      if (b3_high) begin
        sums[8] <= 20'h7ffff;
      end else if (b3_low) begin
        sums[8] <= 20'h80000;
      end else begin
        sums[8] <= 20'(b3_prior);
      end
    end
  end

  assign b3_prior = 25'($signed(sums[8])) + 25'(prior_b);
  assign b3_high = (b3_prior > 25'sh7ffff);
  assign b3_low = (b3_prior < -25'sh80000);
  assign record_data = {record_tag, sums};

endmodule
