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

  // K = 46341 = 181 * 2^8 + 5
  localparam logic signed [8:0] K_HIGH = 9'sd181;
  localparam logic signed [3:0] K_LOW = 4'sd5;

  // rounding to nearest, ties away from zero, is a carry into the kept bits
  function automatic logic round_up(input logic signed [39:0] value, input int amount);
    logic [39:0] below;
    below = value & ((40'd1 << (amount - 1)) - 40'd1);
    return value[amount - 1] && (!value[39] || below != '0);
  endfunction

  // four-cycle slot; every register loads in one phase and holds for the slot
  // tN counts cycles from the window's acceptance and falls in phase N mod 4
  logic [1:0] phase;
  logic       run;
  logic [3:0] load;
  logic       accept;
  logic [3:0] occupied;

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
        occupied <= {occupied[2:0], accept};
      end
      if (load[0] && occupied[3]) begin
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
  logic signed [1:0][13:0] rotation_next;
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
    rotation_next[0] = 14'($signed(difference_next[2])) - 14'($signed(difference_next[3]));
    rotation_next[1] = 14'($signed(difference_next[2])) + 14'($signed(difference_next[3]));
  end

  logic [3:0][11:0] gradient_magnitude;
  logic [3:0]       gradient_negative;
  logic [3:0][12:0] difference;
  logic [3:0][7:0]  weight;
  logic signed [1:0][13:0] rotation;
  logic      [3:0]  weight_zero;
  logic      [7:0]  flags_in;
  logic             bank_in;

  always_ff @(posedge clk) begin
    if (accept) begin
      gradient_magnitude <= gradient_magnitude_next;
      gradient_negative <= gradient_negative_next;
      difference <= difference_next;
      weight <= weight_next;
      rotation <= rotation_next;
      for (int c = 0; c < 4; c++) begin
        weight_zero[c] <= (weight_next[c] == '0);
      end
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

  // channel pipeline, subframe 1 first so that its K products finish with the other sums
  // stage A in phase k takes channel 2 ^ k: (1,0), (1,1), (0,0), (0,1)
  logic              [1:0] channel_a;
  logic              [7:0] select_weight;
  logic signed      [12:0] select_difference;
  logic                    select_negative;

  assign channel_a = phase ^ 2'd2;

  always_ff @(posedge clk) begin
    if (run) begin
      select_weight <= weight[channel_a];
      select_difference <= $signed(difference[channel_a]);
      select_negative <= gradient_negative[channel_a] ^ !channel_a[1];
    end
  end

  // PG = w*G, PD = w*D
  logic        [1:0]  channel_b;
  logic signed [8:0]  coefficient_signed;
  logic signed [16:0] product_g;
  logic signed [20:0] product_d;
  logic signed [8:0]  coefficient_b;
  logic signed [12:0] difference_b;

  assign channel_b = (phase - 2'd1) ^ 2'd2;
  assign coefficient_signed = select_negative ? -$signed({1'b0, coefficient[channel_b]})
                                              : $signed({1'b0, coefficient[channel_b]});

  always_ff @(posedge clk) begin
    if (run) begin
      product_g <= 17'($signed({1'b0, select_weight}) * coefficient_signed);
      product_d <= 21'($signed({1'b0, select_weight}) * select_difference);
      coefficient_b <= coefficient_signed;
      difference_b <= select_difference;
    end
  end

  // PGD = PG*D in two halves; the K multiplier takes PD10, PD11 in phases 2 and 3, then PG10, PG11
  logic signed [16:0] held_g [2];
  logic signed [20:0] rotation_input;
  logic signed [21:0] product_gd_high;
  logic signed [20:0] product_gd_low;
  logic signed [28:0] product_k_high;
  logic signed [23:0] product_k_low;
  logic signed [16:0] product_g_c;
  logic signed [8:0]  coefficient_c;
  logic signed [20:0] passed_d_c;

  always_ff @(posedge clk) begin
    if (load[2]) begin
      held_g[0] <= product_g;
    end
    if (load[3]) begin
      held_g[1] <= product_g;
    end
  end

  always_comb begin
    case (phase)
      2'd0: rotation_input = 21'(held_g[0]);
      2'd1: rotation_input = 21'(held_g[1]);
      default: rotation_input = product_d;
    endcase
  end

  always_ff @(posedge clk) begin
    if (run) begin
      product_gd_high <= 22'($signed(product_g[16:8]) * difference_b);
      product_gd_low <= 21'($signed({1'b0, product_g[7:0]}) * difference_b);
      product_k_high <= 29'(rotation_input * K_HIGH);
      product_k_low <= 24'(rotation_input * K_LOW);
      product_g_c <= product_g;
      coefficient_c <= coefficient_b;
      passed_d_c <= product_d;
    end
  end

  // PGG = PG*G, and the halves joined
  logic        [23:0] product_gg;
  logic signed [29:0] product_gd;
  logic signed [37:0] product_k;
  logic signed [20:0] passed_d;
  logic signed [16:0] passed_g;

  always_ff @(posedge clk) begin
    if (run) begin
      product_gg <= 24'(product_g_c * coefficient_c);
      product_gd <= (30'(product_gd_high) <<< 8) + 30'(product_gd_low);
      product_k <= (38'(product_k_high) <<< 8) + 38'(product_k_low);
      passed_d <= passed_d_c;
      passed_g <= product_g_c;
    end
  end

  // sums; phase 0 starts a pixel, phase 3 completes it
  logic        [25:0] sum_a33;
  logic signed [30:0] sum_b3;
  logic signed [38:0] sum_b1;
  logic signed [38:0] sum_b2;
  logic signed [33:0] sum_a13_rotated;
  logic signed [33:0] sum_a23_rotated;
  logic signed [17:0] sum_a13_centre;
  logic signed [17:0] sum_a23_centre;

  always_ff @(posedge clk) begin
    if (load[0]) begin
      sum_a33 <= 26'(product_gg);
      sum_b3 <= 31'(product_gd);
    end else if (run) begin
      sum_a33 <= sum_a33 + 26'(product_gg);
      sum_b3 <= sum_b3 + 31'(product_gd);
    end
    if (load[0]) begin
      sum_b1 <= 39'(product_k);
      sum_b2 <= 39'(product_k);
    end
    if (load[1]) begin
      sum_b1 <= sum_b1 - 39'(product_k);
      sum_b2 <= sum_b2 + 39'(product_k);
    end
    if (load[2]) begin
      sum_a13_rotated <= 34'(product_k);
      sum_a23_rotated <= 34'(product_k);
      sum_a13_centre <= 18'(passed_g) <<< 1;
      sum_b1 <= sum_b1 + (39'(passed_d) <<< 16);
    end
    if (load[3]) begin
      sum_a13_rotated <= sum_a13_rotated - 34'(product_k);
      sum_a23_rotated <= sum_a23_rotated + 34'(product_k);
      sum_a23_centre <= 18'(passed_g) <<< 1;
      sum_b2 <= sum_b2 + (39'(passed_d) <<< 16);
    end
  end

  // tag and weight sums, taken at t3 and held again at t7
  logic        [41:0] tag;
  logic        [41:0] tag_late;
  logic         [9:0] tag_a11;
  logic         [9:0] tag_a22;
  logic signed  [8:0] tag_a12;

  always_ff @(posedge clk) begin
    if (load[3]) begin
      tag[12:0] <= {bank_in, exponent, flags_in[7:2], flags_in[1] | (|weight_zero), flags_in[0]};
      tag[22:13] <= {1'b0, weight[0], 1'b0} + 10'(weight[2]) + 10'(weight[3]);
      tag[32:23] <= {1'b0, weight[1], 1'b0} + 10'(weight[2]) + 10'(weight[3]);
      tag[41:33] <= {1'b0, weight[2]} - {1'b0, weight[3]};
      tag_late <= tag;
    end
  end

  assign tag_a11 = tag_late[22:13];
  assign tag_a22 = tag_late[32:23];
  assign tag_a12 = $signed(tag_late[41:33]);

  // motion estimator
  logic signed [23:0] prior_b;
  logic               motion_saturated;
  logic        [15:0] prior_weight;

  assign prior_weight = prior[tag_late[12]];

  tdp_motion motion (
    .clk                (clk),
    .phase              (phase),
    .load               (load),
    .gradient_magnitude (gradient_magnitude[1:0]),
    .gradient_negative  (gradient_negative[1:0]),
    .difference         (difference[1:0]),
    .rotation           (rotation),
    .weight_zero        (weight_zero),
    .exponent           (exponent),
    .prior_weight       (prior_weight),
    .prior_b            (prior_b),
    .saturated          (motion_saturated)
  );

  // rounded sums wait four cycles for the motion term
  // A33 + L stays below 2^19 and B3 below 520,074, so neither saturates
  logic        [12:0]      staged_tag;
  logic        [8:0][19:0] staged;

  always_ff @(posedge clk) begin
    if (load[0]) begin
      staged_tag <= tag_late[12:0];
      staged[0] <= {2'b0, tag_a11, 8'b0};
      staged[1] <= {2'b0, tag_a22, 8'b0};
      staged[2] <= 20'(tag_a12 <<< 8);
      staged[3] <= 20'(sum_a13_centre) + 20'(sum_a13_rotated >>> 15) + 20'(round_up(40'(sum_a13_rotated), 15));
      staged[4] <= 20'(sum_a23_centre) + 20'(sum_a23_rotated >>> 15) + 20'(round_up(40'(sum_a23_rotated), 15));
      staged[5] <= 20'(sum_a33 >> 8) + 20'(prior_weight) + 20'(sum_a33[7]);
      staged[6] <= 20'(sum_b1 >>> 19) + 20'(round_up(40'(sum_b1), 19));
      staged[7] <= 20'(sum_b2 >>> 19) + 20'(round_up(40'(sum_b2), 19));
      staged[8] <= 20'(sum_b3 >>> 11) + 20'(round_up(40'(sum_b3), 11));
    end
  end

  // record; a waiting record stops every phase, so the next one cannot overwrite it
  logic             [12:0] record_tag;
  logic        [8:0][19:0] sums;
  logic signed      [24:0] b3_prior;
  logic                    b3_high;
  logic                    b3_low;

  assign b3_prior = 25'($signed(staged[8])) + 25'(prior_b);
  assign b3_high = (b3_prior > 25'sh7ffff);
  assign b3_low = (b3_prior < -25'sh80000);

  always_ff @(posedge clk) begin
    if (load[0]) begin
      record_tag <= staged_tag | {7'b0, motion_saturated | b3_high | b3_low, 5'b0};
      sums[7:0] <= staged[7:0];
      if (b3_high) begin
        sums[8] <= 20'h7ffff;
      end else if (b3_low) begin
        sums[8] <= 20'h80000;
      end else begin
        sums[8] <= 20'(b3_prior);
      end
    end
  end

  assign record_data = {record_tag, sums};

endmodule
