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

  // a pixel is taken at phase 0 and tN counts cycles from there. a register written at tN is clocked in phase
  // N mod INTERVAL and holds until the next pixel writes it INTERVAL cycles later, so every resource is used and
  // every register is read within eight cycles of being written. that sets SHORTEST_INTERVAL.
  localparam int T_CHANGE = 1;
  localparam int T_MAGNITUDE = 2;
  localparam int T_DIFFERENCE = 2;
  localparam int T_LENGTH = 6;
  localparam int T_TAG = 7;
  localparam int T_COEFFICIENT = 7;
  localparam int T_WEIGHT_SUMS = 8;
  localparam int T_FIRST = 8;
  localparam int T_SECOND = 12;
  localparam int T_ROTATE = 14;
  localparam int T_TAG_LATE = 14;
  localparam int T_WEIGHT_LATE = 15;
  localparam int T_ROUND = 18;
  localparam int T_RECORD = 21;

  function automatic int at(input int t);
    return t % INTERVAL;
  endfunction

  function automatic logic [INTERVAL-1:0] span(input int first, input int last);
    span = '0;
    for (int t = first; t <= last; t++) begin
      span[at(t)] = 1'b1;
    end
  endfunction

  localparam logic [INTERVAL-1:0] ACCUMULATE = span(T_SECOND + 3, T_SECOND + 5);

  initial begin
    assert (INTERVAL >= SHORTEST_INTERVAL) else $fatal(1, "INTERVAL %0d is below the schedule", INTERVAL);
    assert (at(T_RECORD) != 0) else $fatal(1, "the record must not land in the phase that takes a window");
  end

  // sequence control
  // a record that would land on a waiting one stops every phase for a cycle, so the stall and window_ready
  // come from registered state only. the phase is kept as one-hot rings, one copy per select group, so that
  // every select comes straight from a flop with few loads.
  localparam int COPY_CHANNEL = 0;
  localparam int COPY_COEFFICIENT = 1;
  localparam int COPY_MULTIPLY = 2;
  localparam int COPY_ROTATE = 3;
  localparam int COPY_MOTION_FRONT = 4;
  localparam int COPY_MOTION_BACK = 5;
  localparam int COPIES = 6;

  logic [INTERVAL-1:0] phase;
  logic [INTERVAL-1:0] phase_copy [COPIES];
  logic [INTERVAL-1:0] load;
  logic                accumulating;
  logic [T_RECORD:1]   age;
  logic                run;
  logic                accept;
  logic                record_load;

  assign run = !(record_valid && phase[at(T_RECORD)] && age[T_RECORD]);
  assign load = run ? phase : '0;
  assign window_ready = phase[0];
  assign accept = window_valid && window_ready;
  assign record_load = load[at(T_RECORD)] && age[T_RECORD];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= INTERVAL'(1);
      for (int k = 0; k < COPIES; k++) begin
        phase_copy[k] <= INTERVAL'(1);
      end
      accumulating <= ACCUMULATE[0];
      age <= '0;
      record_valid <= 1'b0;
    end else begin
      if (run) begin
        phase <= {phase[INTERVAL-2:0], phase[INTERVAL-1]};
        for (int k = 0; k < COPIES; k++) begin
          phase_copy[k] <= {phase_copy[k][INTERVAL-2:0], phase_copy[k][INTERVAL-1]};
        end
        accumulating <= |(phase & span(T_SECOND + 2, T_SECOND + 4));
        age <= {age[T_RECORD-1:1], accept};
      end
      if (record_load) begin
        record_valid <= 1'b1;
      end else if (record_ready) begin
        record_valid <= 1'b0;
      end
    end
  end

  for (genvar k = 0; k < COPIES; k++) begin : copy
    phase_copy_agrees: assert property (@(posedge clk) phase_copy[k] == phase);
  end

  accumulating_agrees: assert property (@(posedge clk) accumulating == |(phase & ACCUMULATE));

  // clock gates
  logic [INTERVAL-1:0] clock_at;
  logic                clock_window;
  logic                clock_change;
  logic                clock_or;
  logic                clock_select;
  logic                clock_multiply;
  logic                clock_accumulate;
  logic                clock_pair;
  logic                clock_rotate;
  logic                clock_rotated;
  logic                clock_record;

  for (genvar p = 0; p < INTERVAL; p++) begin : gate
    tdp_clock_gate phase_gate (
      .clk       (clk),
      .enable    (load[p]),
      .scan_en   (scan_en),
      .gated_clk (clock_at[p])
    );
  end

  tdp_clock_gate window_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (clock_window)
  );

  tdp_clock_gate change_gate (
    .clk       (clk),
    .enable    (|(load & span(T_CHANGE, T_CHANGE + 3))),
    .scan_en   (scan_en),
    .gated_clk (clock_change)
  );

  tdp_clock_gate or_gate (
    .clk       (clk),
    .enable    (|(load & span(T_MAGNITUDE, T_MAGNITUDE + 3))),
    .scan_en   (scan_en),
    .gated_clk (clock_or)
  );

  tdp_clock_gate select_gate (
    .clk       (clk),
    .enable    (|(load & span(T_FIRST, T_SECOND + 3))),
    .scan_en   (scan_en),
    .gated_clk (clock_select)
  );

  tdp_clock_gate multiply_gate (
    .clk       (clk),
    .enable    (|(load & span(T_FIRST + 1, T_SECOND + 4))),
    .scan_en   (scan_en),
    .gated_clk (clock_multiply)
  );

  tdp_clock_gate accumulate_gate (
    .clk       (clk),
    .enable    (|(load & span(T_SECOND + 2, T_SECOND + 5))),
    .scan_en   (scan_en),
    .gated_clk (clock_accumulate)
  );

  tdp_clock_gate pair_gate (
    .clk       (clk),
    .enable    (|(load & span(T_ROTATE, T_ROTATE + 3))),
    .scan_en   (scan_en),
    .gated_clk (clock_pair)
  );

  tdp_clock_gate rotate_gate (
    .clk       (clk),
    .enable    (|(load & span(T_ROTATE + 1, T_ROTATE + 4))),
    .scan_en   (scan_en),
    .gated_clk (clock_rotate)
  );

  tdp_clock_gate rotated_gate (
    .clk       (clk),
    .enable    (|(load & span(T_ROTATE + 2, T_ROTATE + 5))),
    .scan_en   (scan_en),
    .gated_clk (clock_rotated)
  );

  tdp_clock_gate record_gate (
    .clk       (clk),
    .enable    (record_load),
    .scan_en   (scan_en),
    .gated_clk (clock_record)
  );

  // window registers at t0
  logic signed [3:0][14:0] west_in;
  logic signed [3:0][14:0] east_in;
  logic            [95:0]  centre_in;
  logic             [7:0]  flags_in;
  logic                    bank_in;

  always_ff @(posedge clock_window) begin
    west_in <= window_west;
    east_in <= window_east;
    centre_in <= window_centre;
    flags_in <= window_flags;
    bank_in <= window_bank;
  end

  // channel unit: channel c at t1+c selects its column sums and taps, then at t2+c forms the horizontal change's
  // magnitude, the differential sample D and the weight w (two table reads and their minimum)
  // channel c is subframe c / 2 and pair c % 2
  logic signed [15:0]      change;
  logic        [11:0]      tap_near;
  logic        [11:0]      tap_far;
  logic        [3:0][12:0] difference;
  logic        [3:0][7:0]  weight;
  logic        [3:0]       weight_zero;
  logic        [12:0]      difference_next;
  logic        [7:0]       weight_next;

  always_ff @(posedge clock_change) begin
    logic [14:0] east_any;
    logic [14:0] west_any;
    logic [11:0] near_any;
    logic [11:0] far_any;

    east_any = '0;
    west_any = '0;
    near_any = '0;
    far_any = '0;
    for (int c = 0; c < 4; c++) begin
      east_any |= phase_copy[COPY_CHANNEL][at(T_CHANGE + c)] ? east_in[c] : '0;
      west_any |= phase_copy[COPY_CHANNEL][at(T_CHANGE + c)] ? west_in[c] : '0;
      near_any |= phase_copy[COPY_CHANNEL][at(T_CHANGE + c)] ? centre_in[12 * (4 * (c / 2) + c % 2) +: 12] : '0;
      far_any |= phase_copy[COPY_CHANNEL][at(T_CHANGE + c)] ? centre_in[12 * (4 * (c / 2) + c % 2 + 2) +: 12] : '0;
    end
    change <= 16'(add(WIDE'($signed(east_any)), ~WIDE'($signed(west_any)), 1'b1));
    tap_near <= near_any;
    tap_far <= far_any;
  end

  always_comb begin
    logic       [7:0] weight_near;
    logic       [7:0] weight_far;

    difference_next = 13'(add(WIDE'(tap_near), ~WIDE'(tap_far), 1'b1));
    weight_near = bank_in ? weights[1][tap_near[11:8]] : weights[0][tap_near[11:8]];
    weight_far = bank_in ? weights[1][tap_far[11:8]] : weights[0][tap_far[11:8]];
    weight_next = (weight_near < weight_far) ? weight_near : weight_far;
  end

  for (genvar c = 0; c < 4; c++) begin : channel
    logic [12:0] difference_held;
    logic  [7:0] weight_held;
    logic        zero_held;

    always_ff @(posedge clock_at[(T_DIFFERENCE + c) % INTERVAL]) begin
      difference_held <= difference_next;
      weight_held <= weight_next;
      zero_held <= (weight_next == '0);
    end

    assign difference[c] = difference_held;
    assign weight[c] = weight_held;
    assign weight_zero[c] = zero_held;
  end

  // gradient magnitudes at t2+c; |change| + 4 is ~change + 5 for a negative change
  logic [3:0][11:0] gradient_magnitude;
  logic [3:0]       gradient_negative;
  logic     [11:0]  magnitude_next;
  logic     [11:0]  gradient_or;

  assign magnitude_next = 12'(add(WIDE'(change ^ {16{change[15]}}), change[15] ? WIDE'(5) : WIDE'(4), 1'b0) >> 3);

  for (genvar c = 0; c < 4; c++) begin : magnitude
    logic [11:0] magnitude_held;
    logic        negative_held;

    always_ff @(posedge clock_at[(T_MAGNITUDE + c) % INTERVAL]) begin
      magnitude_held <= magnitude_next;
      negative_held <= change[15];
    end

    assign gradient_magnitude[c] = magnitude_held;
    assign gradient_negative[c] = negative_held;
  end

  always_ff @(posedge clock_or) begin
    gradient_or <= (phase_copy[COPY_CHANNEL][at(T_MAGNITUDE)] ? '0 : gradient_or) | magnitude_next;
  end

  // shared exponent at t6
  logic        [3:0] length;
  logic signed [3:0] exponent;

  always_ff @(posedge clock_at[(T_LENGTH) % INTERVAL]) begin
    logic [3:0] length_next;

    length_next = '0;
    for (int i = 0; i < 12; i++) begin
      if (gradient_or[i]) begin
        length_next = 4'(i + 1);
      end
    end
    length <= length_next;
    exponent <= $signed(length_next - 4'd8);
  end

  // coefficient magnitudes |G| at t7+c; subframe 0 counts its gradient negative
  logic [3:0][7:0] coefficient;
  logic [3:0]      coefficient_negative;
  logic [7:0]      coefficient_next;

  always_comb begin
    logic [11:0] magnitude_any;
    logic  [8:0] scaled;
    logic  [8:0] rounded;

    magnitude_any = '0;
    for (int c = 0; c < 4; c++) begin
      magnitude_any |= phase_copy[COPY_COEFFICIENT][at(T_COEFFICIENT + c)] ? gradient_magnitude[c] : '0;
    end
    scaled = 9'({magnitude_any, 9'b0} >> length);
    rounded = 9'(add(WIDE'(scaled[8:1]), '0, scaled[0]));
    coefficient_next = rounded[8] ? 8'd255 : rounded[7:0];
  end

  for (genvar c = 0; c < 4; c++) begin : scale
    logic [7:0] coefficient_held;
    logic       negative_held;

    always_ff @(posedge clock_at[(T_COEFFICIENT + c) % INTERVAL]) begin
      coefficient_held <= coefficient_next;
      negative_held <= gradient_negative[c] ^ (c < 2);
    end

    assign coefficient[c] = coefficient_held;
    assign coefficient_negative[c] = negative_held;
  end

  // tag and weight sums, copied once more so that each copy is read within the interval
  logic [12:0] tag;
  logic [12:0] tag_late;
  logic  [9:0] sum_a11;
  logic  [9:0] sum_a22;
  logic  [8:0] sum_a12;
  logic  [9:0] sum_a11_late;
  logic  [9:0] sum_a22_late;
  logic  [8:0] sum_a12_late;

  always_ff @(posedge clock_at[(T_TAG) % INTERVAL]) begin
    tag <= {bank_in, exponent, flags_in[7:2], flags_in[1] | (|weight_zero), flags_in[0]};
  end

  always_ff @(posedge clock_at[(T_WEIGHT_SUMS) % INTERVAL]) begin
    sum_a11 <= {1'b0, weight[0], 1'b0} + 10'(weight[2]) + 10'(weight[3]);
    sum_a22 <= {1'b0, weight[1], 1'b0} + 10'(weight[2]) + 10'(weight[3]);
    sum_a12 <= {1'b0, weight[2]} - {1'b0, weight[3]};
  end

  always_ff @(posedge clock_at[(T_TAG_LATE) % INTERVAL]) begin
    tag_late <= tag;
  end

  always_ff @(posedge clock_at[(T_WEIGHT_LATE) % INTERVAL]) begin
    sum_a11_late <= sum_a11;
    sum_a22_late <= sum_a22;
    sum_a12_late <= sum_a12;
  end

  // two shared multipliers, each over eight cycles, with the operands selected a cycle ahead of the partial
  // products and the product completed a cycle after them
  // from t8+c: PG = w*G and PD = w*D; from t12+c: PG*G and PD*G, accumulated over the channels
  // G enters as |G| and its sign negates the product
  logic signed [16:0] product_g [4];
  logic signed [20:0] product_d [4];
  logic        [7:0]  multiplier;
  logic signed [16:0] operand_g;
  logic signed [20:0] operand_d;
  logic               negate_g;
  logic               negate_d;

  always_ff @(posedge clock_select) begin
    logic [7:0]  multiplier_any;
    logic [16:0] operand_g_any;
    logic [20:0] operand_d_any;
    logic        negate_g_any;
    logic        negate_d_any;
    logic  [3:0] select_first;
    logic  [3:0] select_second;

    multiplier_any = '0;
    operand_g_any = '0;
    operand_d_any = '0;
    negate_g_any = 1'b0;
    negate_d_any = 1'b0;
    for (int c = 0; c < 4; c++) begin
      select_first[c] = phase_copy[COPY_MULTIPLY][at(T_FIRST + c)];
      select_second[c] = phase_copy[COPY_MULTIPLY][at(T_SECOND + c)];
      multiplier_any |= select_first[c] ? weight[c] : '0;
      multiplier_any |= select_second[c] ? coefficient[c] : '0;
      operand_g_any |= select_first[c] ? 17'(coefficient[c]) : '0;
      operand_g_any |= select_second[c] ? product_g[c] : '0;
      operand_d_any |= select_first[c] ? 21'($signed(difference[c])) : '0;
      operand_d_any |= select_second[c] ? product_d[c] : '0;
      negate_g_any |= (select_first[c] || select_second[c]) && coefficient_negative[c];
      negate_d_any |= select_second[c] && coefficient_negative[c];
    end
    multiplier <= multiplier_any;
    operand_g <= operand_g_any;
    operand_d <= operand_d_any;
    negate_g <= negate_g_any;
    negate_d <= negate_d_any;
  end

  logic [25:0] multiply_g_sum;
  logic [25:0] multiply_g_carry;
  logic [30:0] multiply_d_sum;
  logic [30:0] multiply_d_carry;

  always_ff @(posedge clock_multiply) begin
    logic [1:0][WIDE-1:0] pair;

    pair = reduce(signed_rows(WIDE'(operand_g), 17, 16'(multiplier), 8, 1'b0, negate_g));
    multiply_g_sum <= pair[0][25:0];
    multiply_g_carry <= pair[1][25:0];
    pair = reduce(signed_rows(WIDE'(operand_d), 21, 16'(multiplier), 8, 1'b0, negate_d));
    multiply_d_sum <= pair[0][30:0];
    multiply_d_carry <= pair[1][30:0];
  end

  // products completed; the second-level products add into the sums
  logic        [25:0]      sum_a33;
  logic signed [30:0]      sum_b3;
  logic        [25:0]      total_g_sum;
  logic        [25:0]      total_g_carry;
  logic        [30:0]      total_d_sum;
  logic        [30:0]      total_d_carry;
  logic        [25:0]      total_g;
  logic        [30:0]      total_d;

  always_comb begin
    logic [15:0][WIDE-1:0] rows;
    logic [1:0][WIDE-1:0]  pair;

    rows = '0;
    rows[0] = WIDE'(multiply_g_sum);
    rows[1] = WIDE'(multiply_g_carry);
    rows[2] = accumulating ? WIDE'(sum_a33) : '0;
    pair = reduce(rows);
    total_g_sum = pair[0][25:0];
    total_g_carry = pair[1][25:0];
    rows[0] = WIDE'(multiply_d_sum);
    rows[1] = WIDE'(multiply_d_carry);
    rows[2] = accumulating ? WIDE'(sum_b3) : '0;
    pair = reduce(rows);
    total_d_sum = pair[0][30:0];
    total_d_carry = pair[1][30:0];
  end

  tdp_add #(
    .WIDTH (26)
  ) total_g_add (
    .a        (total_g_sum),
    .b        (total_g_carry),
    .carry_in (1'b0),
    .sum      (total_g)
  );

  tdp_add #(
    .WIDTH (31)
  ) total_d_add (
    .a        (total_d_sum),
    .b        (total_d_carry),
    .carry_in (1'b0),
    .sum      (total_d)
  );

  for (genvar c = 0; c < 4; c++) begin : product
    logic signed [16:0] g_held;
    logic signed [20:0] d_held;

    always_ff @(posedge clock_at[(T_FIRST + 2 + c) % INTERVAL]) begin
      g_held <= total_g[16:0];
      d_held <= total_d[20:0];
    end

    assign product_g[c] = g_held;
    assign product_d[c] = d_held;
  end

  always_ff @(posedge clock_accumulate) begin
    sum_a33 <= total_g;
    sum_b3 <= total_d;
  end

  // K products of subframe 1: the pair PG10 -+ PG11 at t14 and t15, PD10 -+ PD11 at t16 and t17, each compressed
  // with PD0j << 16 a cycle later, added the cycle after, and rounded the next: A13, A23 at 15 bits with 2 PG0j
  // from t17, B1, B2 at 19 bits at t19 and t20
  logic        [INTERVAL-1:0] rotate_phase;
  logic signed [21:0]         rotate_pair;
  logic        [39:0]         rotate_sum;
  logic        [39:0]         rotate_carry;
  logic signed [39:0]         rotated;

  assign rotate_phase = phase_copy[COPY_ROTATE];

  always_ff @(posedge clock_pair) begin
    logic [21:0] near;
    logic [21:0] far;
    logic        subtract;

    if (rotate_phase[at(T_ROTATE)] || rotate_phase[at(T_ROTATE + 1)]) begin
      near = 22'(product_g[2]);
      far = 22'(product_g[3]);
    end else begin
      near = 22'(product_d[2]);
      far = 22'(product_d[3]);
    end
    subtract = rotate_phase[at(T_ROTATE)] || rotate_phase[at(T_ROTATE + 2)];
    rotate_pair <= 22'(add(WIDE'($signed(near)), subtract ? ~WIDE'($signed(far)) : WIDE'($signed(far)), subtract));
  end

  always_ff @(posedge clock_rotate) begin
    logic [15:0][WIDE-1:0] rows;
    logic [1:0][WIDE-1:0]  pair;

    rows = rows_of_k(WIDE'(rotate_pair), 22);
    rows[8] = '0;
    rows[8] |= rotate_phase[at(T_ROTATE + 3)] ? WIDE'(product_d[0]) << 16 : '0;
    rows[8] |= rotate_phase[at(T_ROTATE + 4)] ? WIDE'(product_d[1]) << 16 : '0;
    pair = reduce(rows);
    rotate_sum <= pair[0][39:0];
    rotate_carry <= pair[1][39:0];
  end

  logic [39:0] rotated_total;

  tdp_add #(
    .WIDTH (40)
  ) rotated_add (
    .a        (rotate_sum),
    .b        (rotate_carry),
    .carry_in (1'b0),
    .sum      (rotated_total)
  );

  always_ff @(posedge clock_rotated) begin
    rotated <= $signed(rotated_total);
  end

  logic signed [19:0] sum_a13;
  logic signed [19:0] sum_a23;
  logic signed [19:0] sum_b1;
  logic signed [19:0] sum_b2;
  logic signed [19:0] rounded_next;

  always_comb begin
    logic [WIDE-1:0] centre;
    logic            early;

    early = rotate_phase[at(T_ROTATE + 3)] || rotate_phase[at(T_ROTATE + 4)];
    centre = '0;
    centre |= rotate_phase[at(T_ROTATE + 3)] ? WIDE'(product_g[0]) << 1 : '0;
    centre |= rotate_phase[at(T_ROTATE + 4)] ? WIDE'(product_g[1]) << 1 : '0;
    if (early) begin
      rounded_next = 20'(add(centre, WIDE'(rotated >>> 15), round_up(rotated, 15)));
    end else begin
      rounded_next = 20'(add(WIDE'(rotated >>> 19), '0, round_up(rotated, 19)));
    end
  end

  always_ff @(posedge clock_at[(T_ROTATE + 3) % INTERVAL]) begin
    sum_a13 <= rounded_next;
  end

  always_ff @(posedge clock_at[(T_ROTATE + 4) % INTERVAL]) begin
    sum_a23 <= rounded_next;
  end

  always_ff @(posedge clock_at[(T_ROTATE + 5) % INTERVAL]) begin
    sum_b1 <= rounded_next;
  end

  always_ff @(posedge clock_at[(T_ROTATE + 6) % INTERVAL]) begin
    sum_b2 <= rounded_next;
  end

  // A33 + L and B3 at t18; A33 + L stays below 2^19 and B3 below 520,074, so neither saturates
  logic        [15:0] prior_weight;
  logic        [19:0] sum_a33_prior;
  logic signed [19:0] sum_b3_rounded;

  assign prior_weight = prior[tag_late[12]];

  always_ff @(posedge clock_at[(T_ROUND) % INTERVAL]) begin
    sum_a33_prior <= 20'(add(WIDE'(sum_a33 >> 8), WIDE'(prior_weight), sum_a33[7]));
    sum_b3_rounded <= 20'(add(WIDE'(sum_b3 >>> 11), '0, round_up(40'(sum_b3), 11)));
  end

  // motion estimator, prior term ready at t20
  logic signed [23:0] prior_b;
  logic               motion_saturated;

  tdp_motion motion (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .run                (run),
    .phase_front        (phase_copy[COPY_MOTION_FRONT]),
    .phase_back         (phase_copy[COPY_MOTION_BACK]),
    .load               (load),
    .gradient_magnitude (gradient_magnitude[1:0]),
    .gradient_negative  (gradient_negative[1:0]),
    .difference         (difference),
    .weight_zero        (weight_zero),
    .exponent           (exponent),
    .prior_weight       (prior_weight),
    .prior_b            (prior_b),
    .saturated          (motion_saturated)
  );

  // record at t21; a waiting record stops every phase, so the next one cannot overwrite it
  logic             [12:0] record_tag;
  logic        [8:0][19:0] sums;
  logic             [24:0] b3_prior;
  logic                    b3_high;
  logic                    b3_low;

  assign b3_prior = 25'(add(WIDE'(sum_b3_rounded), WIDE'(prior_b), 1'b0));
  assign b3_high = !b3_prior[24] && (b3_prior[23:19] != '0);
  assign b3_low = b3_prior[24] && (b3_prior[23:19] != '1);

  always_ff @(posedge clock_record) begin
    record_tag <= tag_late | {7'b0, motion_saturated | b3_high | b3_low, 5'b0};
    sums[0] <= {2'b0, sum_a11_late, 8'b0};
    sums[1] <= {2'b0, sum_a22_late, 8'b0};
    sums[2] <= 20'($signed(sum_a12_late) <<< 8);
    sums[3] <= sum_a13;
    sums[4] <= sum_a23;
    sums[5] <= sum_a33_prior;
    sums[6] <= sum_b1;
    sums[7] <= sum_b2;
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
