module tdp_gradient
  import tdp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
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

  localparam int WIDE = 48;

  // rounding to nearest, ties away from zero, is a carry into the kept bits
  function automatic logic round_up(input logic signed [39:0] value, input int amount);
    logic [39:0] below;
    below = value & ((40'd1 << (amount - 1)) - 40'd1);
    return value[amount - 1] && (!value[39] || below != '0);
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

  // four-cycle slot; every register loads in one phase and holds for the slot
  // tN counts cycles from the capture of the window and falls in phase N mod 4
  // a record that would land on a waiting one stops every phase for a cycle, so the stall and window_ready
  // come from registered state only
  logic       run;
  logic [3:0] load;
  logic       accept;
  logic       taken;
  logic [4:0] occupied;

  // phase copies
  // the phase is kept as one-hot rings, one copy per select group, so that every select comes straight from a
  // flop with few loads. the copies feed back on themselves only, which keeps synthesis from merging them.
  localparam int STEP_CONTROL = 0;
  localparam int STEP_CHANNEL_A = 1;
  localparam int STEP_CHANNEL_B = 2;
  localparam int STEP_A33 = 3;
  localparam int STEP_B3 = 4;
  localparam int STEP_B1 = 5;
  localparam int STEP_B2 = 6;
  localparam int STEP_A13_HOLD = 7;
  localparam int STEP_A13_INVERT = 8;
  localparam int STEP_A23 = 9;
  localparam int STEP_MOTION = 10;
  localparam int MOTION_STEPS = 4;
  localparam int STEPS = STEP_MOTION + MOTION_STEPS;

  (* keep *) logic [STEPS-1:0][3:0] step;

  assign run = !(record_valid && occupied[4] && step[STEP_CONTROL][0]);
  assign window_ready = step[STEP_CONTROL][1];
  assign accept = window_valid && window_ready;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      load[p] = run && step[STEP_CONTROL][p];
    end
  end

  for (genvar k = 1; k < STEPS; k++) begin : copy
    step_copy_agrees: assert property (@(posedge clk) step[k] == step[STEP_CONTROL]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= {STEPS{4'b0001}};
      taken <= 1'b0;
      occupied <= '0;
      record_valid <= 1'b0;
    end else begin
      if (run) begin
        for (int k = 0; k < STEPS; k++) begin
          step[k] <= {step[k][2:0], step[k][3]};
        end
      end
      if (load[1]) begin
        taken <= accept;
      end
      if (load[3]) begin
        occupied <= {occupied[3:0], taken};
      end
      if (load[0] && occupied[4]) begin
        record_valid <= 1'b1;
      end else if (record_ready) begin
        record_valid <= 1'b0;
      end
    end
  end

  // clock gates by load phase
  logic       clock_window;
  logic       clock_run;
  logic       clock_phase_0;
  logic       clock_phase_2;
  logic       clock_phase_3;
  logic       clock_b1;
  logic       clock_b2;
  logic       clock_rotated;
  logic       clock_record;

  tdp_clock_gate window_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (clock_window)
  );

  tdp_clock_gate run_gate (
    .clk       (clk),
    .enable    (run),
    .scan_en   (scan_en),
    .gated_clk (clock_run)
  );

  tdp_clock_gate phase_0_gate (
    .clk       (clk),
    .enable    (load[0]),
    .scan_en   (scan_en),
    .gated_clk (clock_phase_0)
  );

  tdp_clock_gate phase_2_gate (
    .clk       (clk),
    .enable    (load[2]),
    .scan_en   (scan_en),
    .gated_clk (clock_phase_2)
  );

  tdp_clock_gate phase_3_gate (
    .clk       (clk),
    .enable    (load[3]),
    .scan_en   (scan_en),
    .gated_clk (clock_phase_3)
  );

  tdp_clock_gate b1_gate (
    .clk       (clk),
    .enable    (run && !step[STEP_CONTROL][3]),
    .scan_en   (scan_en),
    .gated_clk (clock_b1)
  );

  tdp_clock_gate b2_gate (
    .clk       (clk),
    .enable    (run && !step[STEP_CONTROL][2]),
    .scan_en   (scan_en),
    .gated_clk (clock_b2)
  );

  tdp_clock_gate rotated_gate (
    .clk       (clk),
    .enable    (load[2] || load[3]),
    .scan_en   (scan_en),
    .gated_clk (clock_rotated)
  );

  tdp_clock_gate record_gate (
    .clk       (clk),
    .enable    (load[0] && occupied[4]),
    .scan_en   (scan_en),
    .gated_clk (clock_record)
  );

  // window registers
  logic [3:0][14:0] west_in;
  logic [3:0][14:0] east_in;
  logic     [95:0]  centre_in;
  logic      [7:0]  flags_window;
  logic             bank_window;

  always_ff @(posedge clock_window) begin
    west_in <= window_west;
    east_in <= window_east;
    centre_in <= window_centre;
    flags_window <= window_flags;
    bank_window <= window_bank;
  end

  // horizontal change at t-2
  logic [3:0][15:0] change;

  always_ff @(posedge clock_phase_2) begin
    for (int c = 0; c < 4; c++) begin
      change[c] <= 16'(add(WIDE'($signed(east_in[c])), ~WIDE'($signed(west_in[c])), 1'b1));
    end
  end

  // capture at t-1: gradient magnitudes, differential samples, weights
  logic        [3:0][11:0] gradient_magnitude;
  logic        [3:0]       gradient_negative;
  logic        [3:0][12:0] difference;
  logic        [3:0][7:0]  weight;
  logic signed [1:0][13:0] rotation;
  logic        [3:0]       weight_zero;
  logic        [7:0]       flags_in;
  logic                    bank_in;

  always_ff @(posedge clock_phase_3) begin
    logic [15:0][7:0]      table_selected;
    logic [3:0][12:0]      difference_next;
    logic [15:0][WIDE-1:0] rows;
    logic [1:0][WIDE-1:0]  pair;

    table_selected = weights[bank_window];
    for (int c = 0; c < 4; c++) begin
      logic [11:0] tap_near;
      logic [11:0] tap_far;
      logic  [7:0] weight_near;
      logic  [7:0] weight_far;
      logic  [7:0] weight_next;

      // |change| + 4 is ~change + 5 for a negative change
      gradient_magnitude[c] <= 12'(add(WIDE'(change[c] ^ {16{change[c][15]}}), change[c][15] ? WIDE'(5) : WIDE'(4),
                                       1'b0) >> 3);
      gradient_negative[c] <= change[c][15];

      tap_near = centre_in[12 * (4 * (c / 2) + c % 2) +: 12];
      tap_far = centre_in[12 * (4 * (c / 2) + c % 2 + 2) +: 12];
      difference_next[c] = 13'(add(WIDE'(tap_near), ~WIDE'(tap_far), 1'b1));
      weight_near = table_selected[tap_near[11:8]];
      weight_far = table_selected[tap_far[11:8]];
      weight_next = (weight_near < weight_far) ? weight_near : weight_far;
      weight[c] <= weight_next;
      weight_zero[c] <= (weight_next == '0);
    end
    difference <= difference_next;

    // D2 -+ D3 straight from the four taps, with the ones of both complements in the carry and a constant row
    rows = '0;
    rows[0] = WIDE'(centre_in[48 +: 12]);
    rows[1] = ~WIDE'(centre_in[72 +: 12]);
    rows[2] = ~WIDE'(centre_in[60 +: 12]);
    rows[3] = WIDE'(centre_in[84 +: 12]);
    rows[4] = WIDE'(1);
    pair = reduce(rows);
    rotation[0] <= 14'(add(pair[0], pair[1], 1'b1));
    rows[2] = WIDE'(centre_in[60 +: 12]);
    rows[3] = ~WIDE'(centre_in[84 +: 12]);
    pair = reduce(rows);
    rotation[1] <= 14'(add(pair[0], pair[1], 1'b1));
    flags_in <= flags_window;
    bank_in <= bank_window;
  end

  // shared exponent and coefficient magnitudes |G| at t0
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

  always_ff @(posedge clock_phase_0) begin
    exponent <= $signed(length - 4'd8);
    for (int c = 0; c < 4; c++) begin
      logic [8:0] scaled;
      logic [8:0] rounded;

      scaled = 9'({gradient_magnitude[c], 9'b0} >> length);
      rounded = 9'(add(WIDE'(scaled[8:1]), '0, scaled[0]));
      coefficient[c] <= rounded[8] ? 8'd255 : rounded[7:0];
    end
  end

  // channel pipeline, subframe 1 first so that its K products finish with the other sums
  // stage A in phase k takes channel 2 ^ k: (1,0), (1,1), (0,0), (0,1)
  logic        [7:0] select_weight;
  logic       [12:0] select_difference;
  logic              select_negative;

  always_ff @(posedge clock_run) begin
    logic [7:0]  weight_any;
    logic [12:0] difference_any;
    logic        negative_any;

    weight_any = '0;
    difference_any = '0;
    negative_any = 1'b0;
    for (int p = 0; p < 4; p++) begin
      weight_any |= step[STEP_CHANNEL_A][p] ? weight[p ^ 2] : '0;
      difference_any |= step[STEP_CHANNEL_A][p] ? difference[p ^ 2] : '0;
      negative_any |= step[STEP_CHANNEL_A][p] && (gradient_negative[p ^ 2] ^ (p >= 2));
    end
    select_weight <= weight_any;
    select_difference <= difference_any;
    select_negative <= negative_any;
  end

  // PG = w*G and PD = w*D; G is formed as ~|G| + 1 for a negative coefficient, with the one as a row of w
  logic signed [16:0] product_g;
  logic signed [20:0] product_d;
  logic        [7:0]  coefficient_b;
  logic               negative_b;
  logic       [12:0]  difference_b;
  logic        [7:0]  coefficient_any;

  always_comb begin
    coefficient_any = '0;
    for (int p = 0; p < 4; p++) begin
      coefficient_any |= step[STEP_CHANNEL_B][p] ? coefficient[(p + 3) % 4 ^ 2] : '0;
    end
  end

  always_ff @(posedge clock_run) begin
    logic [15:0][WIDE-1:0] rows;
    logic [1:0][WIDE-1:0]  pair;

    rows = signed_rows(WIDE'(coefficient_any), 9, 16'(select_weight), 8, 1'b0, select_negative);
    pair = reduce(rows);
    product_g <= 17'(add(pair[0], pair[1], 1'b0));

    pair = reduce(signed_rows(WIDE'(select_difference), 13, 16'(select_weight), 8, 1'b0, 1'b0));
    product_d <= 21'(add(pair[0], pair[1], 1'b0));

    coefficient_b <= coefficient_any;
    negative_b <= select_negative;
    difference_b <= select_difference;
  end

  // carry-save PG*D, PG*G and K products; the K multiplier takes PD10, PD11 in phases 2 and 3, then PG10, PG11
  logic signed [16:0] held_first;
  logic signed [16:0] held_second;
  logic signed [20:0] rotation_input;
  logic        [29:0] product_gd_sum;
  logic        [29:0] product_gd_carry;
  logic        [23:0] product_gg_sum;
  logic        [23:0] product_gg_carry;
  logic        [37:0] product_k_sum;
  logic        [37:0] product_k_carry;
  logic signed [16:0] product_g_c;
  logic signed [20:0] passed_d_c;

  always_ff @(posedge clock_phase_2) begin
    held_first <= product_g;
  end

  always_ff @(posedge clock_phase_3) begin
    held_second <= product_g;
  end

  always_comb begin
    if (step[STEP_CHANNEL_B][0]) begin
      rotation_input = 21'(held_first);
    end else if (step[STEP_CHANNEL_B][1]) begin
      rotation_input = 21'(held_second);
    end else begin
      rotation_input = product_d;
    end
  end

  always_ff @(posedge clock_run) begin
    logic [15:0][WIDE-1:0] rows;
    logic [1:0][WIDE-1:0]  pair;

    rows = signed_rows(WIDE'(product_g), 17, 16'(difference_b), 13, 1'b1, 1'b0);
    pair = reduce(rows);
    product_gd_sum <= pair[0][29:0];
    product_gd_carry <= pair[1][29:0];

    // PG*G = +-(PG*|G|)
    rows = signed_rows(WIDE'(product_g), 17, 16'(coefficient_b), 8, 1'b0, negative_b);
    pair = reduce(rows);
    product_gg_sum <= pair[0][23:0];
    product_gg_carry <= pair[1][23:0];

    rows = rows_of_k(WIDE'(rotation_input), 21);
    pair = reduce(rows);
    product_k_sum <= pair[0][37:0];
    product_k_carry <= pair[1][37:0];

    product_g_c <= product_g;
    passed_d_c <= product_d;
  end

  // products completed
  logic        [23:0] product_gg;
  logic signed [29:0] product_gd;
  logic signed [37:0] product_k;
  logic signed [20:0] passed_d;
  logic signed [16:0] passed_g;

  always_ff @(posedge clock_run) begin
    product_gg <= 24'(add(WIDE'(product_gg_sum), WIDE'(product_gg_carry), 1'b0));
    product_gd <= 30'(add(WIDE'(product_gd_sum), WIDE'(product_gd_carry), 1'b0));
    product_k <= 38'(add(WIDE'(product_k_sum), WIDE'(product_k_carry), 1'b0));
    passed_d <= passed_d_c;
    passed_g <= product_g_c;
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

  always_ff @(posedge clock_run) begin
    sum_a33 <= 26'(add(step[STEP_A33][0] ? '0 : WIDE'(sum_a33), WIDE'(product_gg), 1'b0));
    sum_b3 <= 31'(add(step[STEP_B3][0] ? '0 : WIDE'(sum_b3), WIDE'(product_gd), 1'b0));
  end

  always_ff @(posedge clock_b1) begin
    logic [WIDE-1:0] operand;

    if (step[STEP_B1][1]) begin
      operand = ~WIDE'(product_k);
    end else if (step[STEP_B1][2]) begin
      operand = WIDE'(passed_d) << 16;
    end else begin
      operand = WIDE'(product_k);
    end
    sum_b1 <= 39'(add(step[STEP_B1][0] ? '0 : WIDE'(sum_b1), operand, step[STEP_B1][1]));
  end

  always_ff @(posedge clock_b2) begin
    sum_b2 <= 39'(add(step[STEP_B2][0] ? '0 : WIDE'(sum_b2), step[STEP_B2][3] ? WIDE'(passed_d) << 16 : WIDE'(product_k),
                      1'b0));
  end

  always_ff @(posedge clock_rotated) begin
    sum_a13_rotated <= 34'(add(step[STEP_A13_HOLD][3] ? WIDE'(sum_a13_rotated) : '0,
                               step[STEP_A13_INVERT][3] ? ~WIDE'(product_k) : WIDE'(product_k),
                               step[STEP_A13_INVERT][3]));
    sum_a23_rotated <= 34'(add(step[STEP_A23][3] ? WIDE'(sum_a23_rotated) : '0, WIDE'(product_k), 1'b0));
  end

  always_ff @(posedge clock_phase_2) begin
    sum_a13_centre <= 18'(passed_g) <<< 1;
  end

  always_ff @(posedge clock_phase_3) begin
    sum_a23_centre <= 18'(passed_g) <<< 1;
  end

  // tag and weight sums, taken at t3 and held again at t7
  logic        [41:0] tag;
  logic        [41:0] tag_late;
  logic         [9:0] tag_a11;
  logic         [9:0] tag_a22;
  logic signed  [8:0] tag_a12;

  always_ff @(posedge clock_phase_3) begin
    tag[12:0] <= {bank_in, exponent, flags_in[7:2], flags_in[1] | (|weight_zero), flags_in[0]};
    tag[22:13] <= {1'b0, weight[0], 1'b0} + 10'(weight[2]) + 10'(weight[3]);
    tag[32:23] <= {1'b0, weight[1], 1'b0} + 10'(weight[2]) + 10'(weight[3]);
    tag[41:33] <= {1'b0, weight[2]} - {1'b0, weight[3]};
    tag_late <= tag;
  end

  assign tag_a11 = tag_late[22:13];
  assign tag_a22 = tag_late[32:23];
  assign tag_a12 = $signed(tag_late[41:33]);

  // motion estimator; its prior weight is selected by a bank bit held from t12 to t15
  logic signed [23:0] prior_b;
  logic               motion_saturated;
  logic               bank_motion;
  logic        [12:0] staged_tag;

  always_ff @(posedge clock_phase_3) begin
    bank_motion <= staged_tag[12];
  end

  tdp_motion motion (
    .clk                (clk),
    .scan_en            (scan_en),
    .step               (step[STEP_MOTION +: MOTION_STEPS]),
    .load               (load),
    .gradient_magnitude (gradient_magnitude[1:0]),
    .gradient_negative  (gradient_negative[1:0]),
    .difference         (difference[1:0]),
    .rotation           (rotation),
    .weight_zero        (weight_zero),
    .exponent           ($signed(tag[11:8])),
    .prior_weight       (prior[bank_motion]),
    .prior_b            (prior_b),
    .saturated          (motion_saturated)
  );

  // rounded sums at t8, held from t12 until the motion term is ready at t16
  // A33 + L stays below 2^19 and B3 below 520,074, so neither saturates
  logic        [15:0]      prior_weight;
  logic        [8:0][19:0] staged;
  logic        [12:0]      held_tag;
  logic        [8:0][19:0] held;

  assign prior_weight = prior[tag_late[12]];

  always_ff @(posedge clock_phase_0) begin
    staged_tag <= tag_late[12:0];
    staged[0] <= {2'b0, tag_a11, 8'b0};
    staged[1] <= {2'b0, tag_a22, 8'b0};
    staged[2] <= 20'(tag_a12 <<< 8);
    staged[3] <= 20'(add(WIDE'(sum_a13_centre), WIDE'(sum_a13_rotated >>> 15), round_up(40'(sum_a13_rotated), 15)));
    staged[4] <= 20'(add(WIDE'(sum_a23_centre), WIDE'(sum_a23_rotated >>> 15), round_up(40'(sum_a23_rotated), 15)));
    staged[5] <= 20'(add(WIDE'(sum_a33 >> 8), WIDE'(prior_weight), sum_a33[7]));
    staged[6] <= 20'(add(WIDE'(sum_b1 >>> 19), '0, round_up(40'(sum_b1), 19)));
    staged[7] <= 20'(add(WIDE'(sum_b2 >>> 19), '0, round_up(40'(sum_b2), 19)));
    staged[8] <= 20'(add(WIDE'(sum_b3 >>> 11), '0, round_up(40'(sum_b3), 11)));
    held_tag <= staged_tag;
    held <= staged;
  end

  // record at t16; a waiting record stops every phase, so the next one cannot overwrite it
  logic             [12:0] record_tag;
  logic        [8:0][19:0] sums;
  logic             [24:0] b3_prior;
  logic                    b3_high;
  logic                    b3_low;

  assign b3_prior = 25'(add(WIDE'($signed(held[8])), WIDE'(prior_b), 1'b0));
  assign b3_high = !b3_prior[24] && (b3_prior[23:19] != '0);
  assign b3_low = b3_prior[24] && (b3_prior[23:19] != '1);

  always_ff @(posedge clock_record) begin
    record_tag <= held_tag | {7'b0, motion_saturated | b3_high | b3_low, 5'b0};
    sums[7:0] <= held[7:0];
    if (b3_high) begin
      sums[8] <= 20'h7ffff;
    end else if (b3_low) begin
      sums[8] <= 20'h80000;
    end else begin
      sums[8] <= 20'(b3_prior);
    end
  end

  assign record_data = {record_tag, sums};

endmodule
