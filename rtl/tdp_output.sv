module tdp_output
  import tdp_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  input  logic [LANES-1:0]                           lane_valid,
  output logic [LANES-1:0]                           lane_ready,
  input  logic [LANES-1:0][SOLVER_WIDTH-1:0]         lane_i,
  input  logic [LANES-1:0][SOLVER_WIDTH-1:0]         lane_q,
  input  logic [LANES-1:0][SOLVER_WIDTH-1:0]         lane_v,
  input  logic [LANES-1:0]                           lane_saturated,
  input  logic [LANES-1:0][12:0]                     lane_tag,

  input  logic [1:0][THRESHOLD_WIDTH-1:0]            threshold,

  output logic                                       result_valid,
  output logic [RESULT_WIDTH-1:0]                    result_data,
  input  logic                                       result_ready,

  input  logic                                       scan_en
);

  localparam int LANE_WIDTH = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int STEPS = 8;
  localparam int LAST = STEPS - 1;
  localparam int UNITS = 2;
  localparam int X_WIDTH = 23;
  localparam int Y_WIDTH = 23;
  localparam int ANGLE_WIDTH = 20;
  localparam int PRODUCT_WIDTH = 20;
  localparam int SUM_WIDTH = 23;
  localparam int FIELD = RESULT_FIELD_WIDTH;

  typedef logic [ANGLE_WIDTH-1:0] angle_t;

  // every stage takes a result at most once in STEPS cycles, and the lanes must not deliver faster
  initial begin
    assert (INTERVAL >= STEPS) else $fatal(1, "INTERVAL %0d is below the %0d output steps", INTERVAL, STEPS);
  end

  // y shrinks as the vector turns towards the axis. Entering iteration i it stays below x * 2^(1 - i) with x below
  // 2^22.3, and each unit keeps about 0.8 bit above that bound.
  localparam int UNIT_Y_WIDTH [UNITS] = '{23, 17};

  // arctangent table, 2^20 * atan(2^-i) / (2 pi)
  localparam angle_t ARCTANGENT [16] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753, 20'd10417, 20'd5213, 20'd2607, 20'd1304,
    20'd652,    20'd326,   20'd163,   20'd81,    20'd41,    20'd20,   20'd10,   20'd5
  };

  // angle of two iterations, indexed by {pair, directions}, a direction bit set for a negative y
  typedef angle_t angle_table_t [32];

  function automatic angle_table_t angle_pairs();
    angle_table_t table_out;
    for (int index = 0; index < 32; index++) begin
      table_out[index] = '0;
      for (int j = 0; j < 2; j++) begin
        if (index[j]) begin
          table_out[index] = table_out[index] - ARCTANGENT[2 * (index / 4) + j];
        end else begin
          table_out[index] = table_out[index] + ARCTANGENT[2 * (index / 4) + j];
        end
      end
    end
    return table_out;
  endfunction

  localparam angle_table_t ANGLE_PAIR = angle_pairs();

  // step rings
  // every stage keeps one-hot rings of its own, one copy per select group, so that every select comes straight from
  // a flop with few loads. The copies feed back on themselves only, which keeps synthesis from merging them.
  localparam logic [STEPS-1:0] WAITING = STEPS'(1) << LAST;

  function automatic logic [STEPS-1:0] next_step(input logic [STEPS-1:0] phase);
    return {phase[STEPS-2:0], phase[LAST]};
  endfunction

  // stage handshake
  // stage k < UNITS is rotation unit k and stage UNITS sums the angle and corrects the gain. A stage waits at its
  // last step while it is empty or while the next stage cannot take its result, so a lane result is taken as soon
  // as the first unit is free, and a result waiting for the port holds the stages behind it.
  logic [UNITS:0]        stage_full;
  logic [UNITS:0]        stage_last;
  logic [UNITS:0]        stage_free;
  logic [UNITS:0]        stage_take;
  logic [UNITS:0]        stage_pass;
  logic                  transfer;
  logic                  result_pending;
  logic [LANE_WIDTH-1:0] lane_select;
  logic                  capture;

  assign transfer = stage_full[UNITS] && stage_last[UNITS] && !result_valid && !result_pending;
  assign stage_pass[UNITS] = transfer;

  for (genvar stage = 0; stage <= UNITS; stage++) begin : handshake
    assign stage_free[stage] = stage_last[stage] && (!stage_full[stage] || stage_pass[stage]);

    if (stage == 0) begin : from_lanes
      assign stage_take[stage] = stage_free[stage] && lane_valid[lane_select];
    end else begin : from_unit
      assign stage_take[stage] = stage_free[stage] && stage_full[stage-1] && stage_last[stage-1];
      assign stage_pass[stage-1] = stage_take[stage];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_ready[lane] = stage_free[0] && (lane_select == LANE_WIDTH'(lane));
    end
  end

  assign capture = stage_take[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_select <= '0;
      stage_full <= '0;
    end else begin
      if (capture) begin
        lane_select <= (lane_select == LANE_WIDTH'(LANES - 1)) ? '0 : lane_select + 1'b1;
      end
      for (int stage = 0; stage <= UNITS; stage++) begin
        if (stage_take[stage]) begin
          stage_full[stage] <= 1'b1;
        end else if (stage_pass[stage]) begin
          stage_full[stage] <= 1'b0;
        end
      end
    end
  end

  // clocks of each stage's rings and running registers (held while it waits), of the banks it loads when it takes a
  // result, and of the port
  logic [UNITS:0] step_clock;
  logic [UNITS:0] load_clock;
  logic [UNITS:0] stepping;
  logic           result_clock;

  for (genvar stage = 0; stage <= UNITS; stage++) begin : clocks
    assign stepping[stage] = !stage_last[stage] || stage_take[stage];

    tdp_clock_gate step_gate (
      .clk       (clk),
      .enable    (stepping[stage]),
      .scan_en   (scan_en),
      .gated_clk (step_clock[stage])
    );

    tdp_clock_gate load_gate (
      .clk       (clk),
      .enable    (stage_take[stage]),
      .scan_en   (scan_en),
      .gated_clk (load_clock[stage])
    );
  end

  tdp_clock_gate result_gate (
    .clk       (clk),
    .enable    (transfer || result_pending),
    .scan_en   (scan_en),
    .gated_clk (result_clock)
  );

  // lane capture
  logic [SOLVER_WIDTH-1:0] selected_i;
  logic [SOLVER_WIDTH-1:0] selected_q;
  logic [X_WIDTH-1:0]      load_x;
  logic [Y_WIDTH-1:0]      load_y;
  logic                    load_negative;

  assign selected_i = lane_i[lane_select];
  assign selected_q = lane_q[lane_select];
  assign load_negative = selected_i[SOLVER_WIDTH-1];

  always_comb begin
    load_x = X_WIDTH'(signed'({selected_i, 2'b0}));
    load_y = Y_WIDTH'(signed'({selected_q, 2'b0}));
    if (load_negative) begin
      load_x = -load_x;
      load_y = -load_y;
    end
  end

  // rotation units, one iteration a cycle, unit k doing iterations 8k to 8k+7
  logic [UNITS:0][X_WIDTH-1:0]   unit_x_out;
  logic [UNITS-1:0][Y_WIDTH-1:0] unit_y_out;
  logic [UNITS:1][15:0]          unit_directions_out;

  assign unit_x_out[0] = load_x;
  assign unit_y_out[0] = load_y;

  for (genvar unit = 0; unit < UNITS; unit++) begin : rotation
    localparam int W = UNIT_Y_WIDTH[unit];
    localparam int FIRST = STEPS * unit;
    localparam int SIGN_LOW = (W - 1 - FIRST > 0) ? W - 1 - FIRST : 0;
    localparam int ENTRY_STICKY = (FIRST > 0) ? FIRST - 1 : 0;
    // the first unit leaves reset one step early, so lane_ready stays low in reset and rises on the first edge after
    localparam logic [STEPS-1:0] RESET_PHASE = (unit == 0) ? WAITING >> 1 : WAITING;

    (* keep *) logic [STEPS-1:0] control_phase;
    (* keep *) logic [STEPS-1:0] x_phase;
    (* keep *) logic [STEPS-1:0] y_phase;

    logic [X_WIDTH-1:0]   x;
    logic signed [W-1:0]  y;
    logic [LAST-1:0]      turns;
    logic                 negative;
    logic                 positive;
    logic                 sticky;
    logic                 sticky_next;
    logic [W-1:0]         x_shifted;
    logic signed [W-1:0]  y_shifted;
    logic signed [W-1:0]  y_option;
    logic                 x_round;
    logic                 y_round;
    logic [X_WIDTH-1:0]   x_next;
    logic signed [W-1:0]  y_next;

    // the rings run on the free clock with an enable, so that a reset applied while a stage waits reaches them
    // in simulation as well, where the asynchronous branch would otherwise wait for a gated edge
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        control_phase <= RESET_PHASE;
        x_phase <= RESET_PHASE;
        y_phase <= RESET_PHASE;
      end else if (stepping[unit]) begin
        control_phase <= next_step(control_phase);
        x_phase <= next_step(x_phase);
        y_phase <= next_step(y_phase);
      end
    end

    assign stage_last[unit] = control_phase[LAST];
    assign negative = y[W-1];

    // round(v, i) is the floor shift plus a carry, ties away from zero, and x is never negative
    always_comb begin
      x_shifted = '0;
      y_shifted = '0;
      x_round = 1'b0;
      y_round = 1'b0;
      for (int s = 0; s < STEPS; s++) begin
        x_shifted = x_shifted | (W'(x >> (FIRST + s)) & {W{y_phase[s]}});
        y_option = y >>> (FIRST + s);
        y_shifted = y_shifted | (y_option & {W{x_phase[s]}});
        if (FIRST + s > 0) begin
          x_round = x_round | (x[FIRST + s - 1] && y_phase[s]);
          y_round = y_round | (x_phase[s] && y[((FIRST + s - 1) < W) ? (FIRST + s - 1) : W - 1]
                    && (positive || sticky));
        end
      end

      // these bits copy the sign at every shift of the unit. Taking them straight from the sign lets synthesis see
      // that they cancel in the x adder.
      for (int position = SIGN_LOW; position < W; position++) begin
        y_shifted[position] = negative;
      end
    end

    // the bits of y below the round bit of the next iteration are gathered here from the adder's early low bits, so
    // that the round carry into the x adder does not wait for them.
    always_comb begin
      sticky_next = 1'b0;
      for (int s = 0; s < LAST; s++) begin
        if (y_phase[s]) begin
          sticky_next = (y_next & W'((64'd1 << (FIRST + s)) - 64'd1)) != '0;
        end
      end
      if (y_phase[LAST] && unit > 0) begin
        sticky_next = (W'(unit_y_out[unit]) & W'((64'd1 << ENTRY_STICKY) - 64'd1)) != '0;
      end
    end

    assign x_next = x + (X_WIDTH'(y_shifted) ^ {X_WIDTH{negative}}) + X_WIDTH'(y_round ^ negative);
    // the y adder takes its sign from an inverted copy of the sign flop to halve the load on the sign.
    assign y_next = y + (x_shifted ^ {W{positive}}) + W'(x_round ^ positive);

    always_ff @(posedge step_clock[unit]) begin
      if (x_phase[LAST]) begin
        x <= unit_x_out[unit];
      end else begin
        x <= x_next;
      end
      if (y_phase[LAST]) begin
        y <= W'(unit_y_out[unit]);
        positive <= !unit_y_out[unit][W-1];
      end else begin
        y <= y_next;
        positive <= !y_next[W-1];
      end
      sticky <= sticky_next;
    end

    // direction bits of the unit shift in one an iteration, so the first seven are in place at the last step
    always_ff @(posedge step_clock[unit]) begin
      turns <= {negative, turns[LAST-1:1]};
    end

    assign unit_x_out[unit+1] = x_next;

    if (unit == 0) begin : first
      assign unit_directions_out[unit+1] = 16'({negative, turns});
    end else begin : later
      logic [FIRST-1:0] earlier;

      always_ff @(posedge load_clock[unit]) begin
        earlier <= unit_directions_out[unit][FIRST-1:0];
      end

      assign unit_directions_out[unit+1] = 16'({negative, turns, earlier});
    end

    if (unit + 1 < UNITS) begin : pass
      localparam int NEXT_W = UNIT_Y_WIDTH[unit+1];

      assign unit_y_out[unit+1] = Y_WIDTH'(y_next);

      y_fits_next_unit: assert property (@(posedge clk)
        !stage_take[unit+1] || &y_next[W-1:NEXT_W-1] || !(|y_next[W-1:NEXT_W-1]));
    end
  end

  logic first_negative;

  always_ff @(posedge load_clock[0]) begin
    first_negative <= load_negative;
  end

  logic [SOLVER_WIDTH-1:0] first_velocity;
  logic [3:0]              first_exponent;
  logic [7:0]              first_flags;
  logic                    first_bank;

  always_ff @(posedge load_clock[0]) begin
    first_velocity <= lane_v[lane_select];
    first_exponent <= lane_tag[lane_select][11:8];
    first_flags <= lane_tag[lane_select][7:0] | {2'b0, lane_saturated[lane_select], 5'b0};
    first_bank <= lane_tag[lane_select][12];
  end

  // velocity, rnd(V, 1 + e) saturated to 16 bits
  logic [3:0]                         velocity_shift;
  logic signed [SOLVER_WIDTH+6:0]     velocity_wide;
  logic signed [SOLVER_WIDTH+6:0]     velocity_floor;
  logic                               velocity_carry;
  logic                               velocity_fits;
  logic [FIELD-1:0]                   velocity_rounded;
  logic [FIELD-1:0]                   velocity;
  logic                               velocity_saturated;

  assign velocity_shift = first_exponent + 4'd8;
  assign velocity_wide = {first_velocity, 7'b0};
  assign velocity_floor = velocity_wide >>> velocity_shift;

  always_comb begin
    velocity_carry = 1'b0;
    for (int position = 1; position < 16; position++) begin
      if (velocity_shift == 4'(position)) begin
        velocity_carry = velocity_wide[position-1] && (!velocity_wide[SOLVER_WIDTH+6]
                         || ((velocity_wide & ((27'sd1 <<< (position - 1)) - 27'sd1)) != '0));
      end
    end
  end
  // the floor fits 16 bits when its top bits all copy the sign, and the carry can then only overflow at 7FFF
  assign velocity_fits = (&velocity_floor[SOLVER_WIDTH+6:FIELD-1]) || !(|velocity_floor[SOLVER_WIDTH+6:FIELD-1]);
  assign velocity_rounded = velocity_floor[FIELD-1:0] + FIELD'(velocity_carry);

  always_comb begin
    velocity = velocity_rounded;
    velocity_saturated = 1'b0;
    if (!velocity_fits) begin
      velocity = velocity_floor[SOLVER_WIDTH+6] ? 16'h8000 : 16'h7FFF;
      velocity_saturated = 1'b1;
    end else if (velocity_carry && velocity_floor[FIELD-1:0] == 16'h7FFF) begin
      velocity = 16'h7FFF;
      velocity_saturated = 1'b1;
    end
  end

  // result fields travel beside the rotation units
  logic [FIELD-1:0] side_velocity;
  logic [7:0]       side_flags;
  logic             side_bank;
  logic             side_negative;

  always_ff @(posedge load_clock[1]) begin
    side_velocity <= velocity;
    side_flags <= first_flags | {2'b0, velocity_saturated, 5'b0};
    side_bank <= first_bank;
    side_negative <= first_negative;
  end

  // final stage, angle sum and gain correction
  (* keep *) logic [STEPS-1:0] final_phase;
  (* keep *) logic [STEPS-1:0] angle_phase;
  (* keep *) logic [STEPS-1:0] gain_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_phase <= WAITING;
      angle_phase <= WAITING;
      gain_phase <= WAITING;
    end else if (stepping[UNITS]) begin
      final_phase <= next_step(final_phase);
      angle_phase <= next_step(angle_phase);
      gain_phase <= next_step(gain_phase);
    end
  end

  assign stage_last[UNITS] = final_phase[LAST];

  logic [19:0]      final_x;
  logic [2:0]       final_x_top;
  logic [15:0]      final_directions;
  angle_t           final_z;
  logic signed [PRODUCT_WIDTH-1:0] final_product;
  logic [FIELD-1:0] final_velocity;
  logic [7:0]       final_flags;
  logic             final_bank;

  always_ff @(posedge load_clock[UNITS]) begin
    final_x <= unit_x_out[UNITS][19:0];
    final_x_top <= unit_x_out[UNITS][X_WIDTH-1:20];
    final_directions <= unit_directions_out[UNITS];
    final_velocity <= side_velocity;
    final_flags <= side_flags;
    final_bank <= side_bank;
  end

  // phase angle, with the rounding half of the phase added to the first pair
  angle_t           angle_start;
  angle_t           angle_next;
  angle_t           angle_add;

  assign angle_start = (ANGLE_PAIR[{3'd0, unit_directions_out[UNITS][1:0]}] + angle_t'(8))
                       ^ {side_negative, 19'b0};

  // the seven later pairs come from the stored directions, one a step
  always_comb begin
    angle_add = '0;
    for (int s = 0; s < LAST; s++) begin
      angle_add = angle_add | (ANGLE_PAIR[4 * (s + 1) + int'(final_directions[2 * s + 2 +: 2])]
                  & {ANGLE_WIDTH{angle_phase[s]}});
    end
  end

  assign angle_next = final_z + angle_add;

  always_ff @(posedge step_clock[UNITS]) begin
    if (angle_phase[LAST]) begin
      final_z <= angle_start;
    end else begin
      final_z <= angle_next;
    end
  end

  // gain correction, x * 39797 one signed radix-4 digit a cycle from the least significant end
  // A digit of -1 adds inverted x, and its +1 correction is moved into the start value together with the 2^18 that
  // rounds at bit 19. The sum of the last step is x * 39797 / 2^14, so the amplitude starts at bit 5.
  localparam int GAIN_DIGIT [STEPS] = '{1, 1, -1, 2, -1, -1, 2, 2};
  localparam int AMPLITUDE_LOW = 19 - 2 * LAST;

  function automatic int gain_start();
    int start;
    start = 1 << 18;
    for (int s = 0; s < STEPS; s++) begin
      if (GAIN_DIGIT[s] < 0) begin
        start = start + (1 << (2 * s));
      end
    end
    return start;
  endfunction

  function automatic int gain_value();
    int value;
    value = 0;
    for (int s = 0; s < STEPS; s++) begin
      value = value + GAIN_DIGIT[s] * (1 << (2 * s));
    end
    return value;
  endfunction

  localparam int PRODUCT_START = gain_start();

  initial begin
    assert (gain_value() == 39797) else $fatal(1, "gain digits give %0d", gain_value());
  end

  logic                        gain_once;
  logic                        gain_twice;
  logic                        gain_inverted;
  logic signed [SUM_WIDTH-1:0] gain_term;
  logic signed [SUM_WIDTH-1:0] product_sum;
  logic signed [SUM_WIDTH-1:0] x_extended;

  always_comb begin
    gain_once = 1'b0;
    gain_twice = 1'b0;
    gain_inverted = 1'b0;
    for (int s = 0; s < STEPS; s++) begin
      gain_once = gain_once | (gain_phase[s] && GAIN_DIGIT[s] == 1);
      gain_twice = gain_twice | (gain_phase[s] && GAIN_DIGIT[s] == 2);
      gain_inverted = gain_inverted | (gain_phase[s] && GAIN_DIGIT[s] == -1);
    end
  end

  assign x_extended = SUM_WIDTH'(final_x);
  assign gain_term = (x_extended & {SUM_WIDTH{gain_once}})
                     | ((x_extended <<< 1) & {SUM_WIDTH{gain_twice}})
                     | (~x_extended & {SUM_WIDTH{gain_inverted}});

  assign product_sum = SUM_WIDTH'(final_product) + gain_term;

  always_ff @(posedge step_clock[UNITS]) begin
    if (gain_phase[LAST]) begin
      final_product <= PRODUCT_WIDTH'(PRODUCT_START);
    end else begin
      final_product <= PRODUCT_WIDTH'(product_sum >>> 2);
    end
  end

  // result word
  logic [SUM_WIDTH-AMPLITUDE_LOW-1:0] product_rounded;
  logic                               amplitude_saturated;
  logic [FIELD-1:0]                   amplitude;
  logic [FIELD-1:0]                   phase;
  logic [55:0]                        result_word;
  logic                               result_bank;
  logic                               below_threshold;

  assign product_rounded = product_sum[SUM_WIDTH-1:AMPLITUDE_LOW];
  assign phase = final_z[ANGLE_WIDTH-1:4];

  // the amplitude is loaded unsaturated and saturated in the following cycle, together with its flag, to keep the
  // saturation select off the end of the product adder. result_valid waits for that cycle anyway.
  always_ff @(posedge result_clock) begin
    if (result_pending) begin
      result_word[2*FIELD-1:FIELD] <= amplitude;
      result_word[3*FIELD+5] <= result_word[3*FIELD+5] || amplitude_saturated;
    end else begin
      result_word <= {final_flags, final_velocity, product_rounded[FIELD-1:0], phase};
      amplitude_saturated <= (final_x_top != '0) || (product_rounded[SUM_WIDTH-AMPLITUDE_LOW-1:FIELD] != '0);
      result_bank <= final_bank;
    end
  end

  assign amplitude = amplitude_saturated ? '1 : result_word[2*FIELD-1:FIELD];

  // threshold flag
  always_ff @(posedge clk) begin
    if (result_pending) begin
      below_threshold <= amplitude < threshold[result_bank];
    end
  end

  assign result_data = {7'b0, below_threshold, result_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
    end else begin
      result_pending <= transfer;
    end
  end

  // port valid has a synchronous reset, so it changes only on clock edges
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (result_pending) begin
      result_valid <= 1'b1;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
