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
  localparam int UNITS = 4;
  localparam int X_WIDTH = 23;
  localparam int Y_WIDTH = 23;
  localparam int ANGLE_WIDTH = 20;
  localparam int PRODUCT_WIDTH = 21;
  localparam int SUM_WIDTH = 25;
  localparam int FIELD = RESULT_FIELD_WIDTH;

  typedef logic [ANGLE_WIDTH-1:0] angle_t;

  // y shrinks as the vector turns towards the axis. Entering iteration i it stays below x * 2^(1 - i) with x below
  // 2^22.3, and each unit keeps about 0.8 bit above that bound.
  localparam int UNIT_Y_WIDTH [UNITS] = '{23, 21, 17, 13};

  // arctangent table, 2^20 * atan(2^-i) / (2 pi)
  localparam angle_t ARCTANGENT [16] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753, 20'd10417, 20'd5213, 20'd2607, 20'd1304,
    20'd652,    20'd326,   20'd163,   20'd81,    20'd41,    20'd20,   20'd10,   20'd5
  };

  // angle of four iterations, indexed by {group, directions}, a direction bit set for a negative y
  typedef angle_t angle_table_t [64];

  function automatic angle_table_t angle_groups();
    angle_table_t table_out;
    for (int index = 0; index < 64; index++) begin
      table_out[index] = '0;
      for (int j = 0; j < 4; j++) begin
        if (index[j]) begin
          table_out[index] = table_out[index] - ARCTANGENT[4 * (index / 16) + j];
        end else begin
          table_out[index] = table_out[index] + ARCTANGENT[4 * (index / 16) + j];
        end
      end
    end
    return table_out;
  endfunction

  localparam angle_table_t ANGLE_GROUP = angle_groups();

  logic                  advance;
  logic                  stall;
  logic                  transfer;
  logic                  result_pending;
  logic [LANE_WIDTH-1:0] lane_select;
  logic                  capture;
  logic [UNITS:0]        stage_valid;

  // step phases and lane order
  // the step is kept as one-hot rings, one copy per select group, so that every select comes straight from a flop
  // with few loads. The copies feed back on themselves only, which keeps synthesis from merging them.
  localparam int PHASE_CONTROL = 0;
  localparam int PHASE_ANGLE = 1;
  localparam int PHASE_FIRST = 2;
  localparam int PHASE_UNIT = 3;
  localparam int PHASE_COPIES = PHASE_UNIT + 2 * UNITS;

  (* keep *) logic [PHASE_COPIES-1:0][3:0] step_phase;

  // all stages move together every fourth cycle, and a result waiting for the port holds them all
  assign stall = step_phase[PHASE_CONTROL][3] && stage_valid[UNITS] && (result_valid || result_pending);
  assign transfer = step_phase[PHASE_CONTROL][3] && stage_valid[UNITS] && !result_valid && !result_pending;
  assign advance = step_phase[PHASE_CONTROL][3] && !stall;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_ready[lane] = advance && (lane_select == LANE_WIDTH'(lane));
    end
  end

  assign capture = advance && lane_valid[lane_select];

  // clocks of the rotation registers (held in a stall), of the fields loaded every fourth cycle and of the port
  logic rotate_clock;
  logic advance_clock;
  logic result_clock;

  tdp_clock_gate rotate_gate (
    .clk       (clk),
    .enable    (!stall),
    .scan_en   (scan_en),
    .gated_clk (rotate_clock)
  );

  tdp_clock_gate advance_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (advance_clock)
  );

  tdp_clock_gate result_gate (
    .clk       (clk),
    .enable    (transfer || result_pending),
    .scan_en   (scan_en),
    .gated_clk (result_clock)
  );

  always_ff @(posedge rotate_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int copy = 0; copy < PHASE_COPIES; copy++) begin
        step_phase[copy] <= 4'b0001;
      end
    end else begin
      for (int copy = 0; copy < PHASE_COPIES; copy++) begin
        step_phase[copy] <= {step_phase[copy][2:0], step_phase[copy][3]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_select <= '0;
      stage_valid <= '0;
    end else begin
      if (capture) begin
        lane_select <= (lane_select == LANE_WIDTH'(LANES - 1)) ? '0 : lane_select + 1'b1;
      end
      if (advance) begin
        stage_valid <= {stage_valid[UNITS-1:0], capture};
      end
    end
  end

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

  // rotation units, one iteration a cycle, unit k doing iterations 4k to 4k+3
  logic [UNITS:0][X_WIDTH-1:0] unit_x_out;
  logic [UNITS-1:0][Y_WIDTH-1:0] unit_y_out;
  logic [UNITS:0][15:0]        unit_directions_out;

  assign unit_x_out[0] = load_x;
  assign unit_y_out[0] = load_y;
  assign unit_directions_out[0] = '0;

  for (genvar unit = 0; unit < UNITS; unit++) begin : rotation
    localparam int W = UNIT_Y_WIDTH[unit];
    localparam int SIGN_LOW = (W - 1 - 4 * unit > 0) ? W - 1 - 4 * unit : 0;

    logic [X_WIDTH-1:0]   x;
    logic signed [W-1:0]  y;
    logic [15:0]          directions;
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
    logic [3:0]           x_phase;
    logic [3:0]           y_phase;

    assign negative = y[W-1];
    assign x_phase = step_phase[PHASE_UNIT + 2 * unit];
    assign y_phase = step_phase[PHASE_UNIT + 2 * unit + 1];

    // round(v, i) is the floor shift plus a carry, ties away from zero, and x is never negative
    always_comb begin
      x_shifted = '0;
      y_shifted = '0;
      x_round = 1'b0;
      y_round = 1'b0;
      for (int s = 0; s < 4; s++) begin
        x_shifted = x_shifted | (W'(x >> (4 * unit + s)) & {W{y_phase[s]}});
        y_option = y >>> (4 * unit + s);
        y_shifted = y_shifted | (y_option & {W{x_phase[s]}});
        if (4 * unit + s > 0) begin
          x_round = x_round | (x[4 * unit + s - 1] && y_phase[s]);
          y_round = y_round | (x_phase[s] && y[((4 * unit + s - 1) < W) ? (4 * unit + s - 1) : W - 1]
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
      for (int s = 0; s < 3; s++) begin
        if (y_phase[s]) begin
          sticky_next = (y_next & W'((64'd1 << (4 * unit + s)) - 64'd1)) != '0;
        end
      end
      if (y_phase[3] && unit > 0) begin
        sticky_next = (W'(unit_y_out[unit]) & W'((64'd1 << ((4 * unit + 63) % 64)) - 64'd1)) != '0;
      end
    end

    assign x_next = x + (X_WIDTH'(y_shifted) ^ {X_WIDTH{negative}}) + X_WIDTH'(y_round ^ negative);
    // the y adder takes its sign from an inverted copy of the sign flop to halve the load on the sign.
    assign y_next = y + (x_shifted ^ {W{positive}}) + W'(x_round ^ positive);

    always_ff @(posedge rotate_clock) begin
      if (x_phase[3]) begin
        x <= unit_x_out[unit];
      end else begin
        x <= x_next;
      end
      if (y_phase[3]) begin
        y <= W'(unit_y_out[unit]);
        positive <= !unit_y_out[unit][W-1];
      end else begin
        y <= y_next;
        positive <= !y_next[W-1];
      end
      sticky <= sticky_next;
    end

    // direction bits load from the control copy, which only has the stall logic besides
    always_ff @(posedge rotate_clock) begin
      if (step_phase[PHASE_CONTROL][3]) begin
        directions <= unit_directions_out[unit];
      end else begin
        for (int s = 0; s < 3; s++) begin
          if (y_phase[s]) begin
            directions[4 * unit + s] <= negative;
          end
        end
      end
    end

    assign unit_x_out[unit+1] = x_next;
    if (unit + 1 < UNITS) begin : pass
      localparam int NEXT_W = UNIT_Y_WIDTH[unit+1];

      assign unit_y_out[unit+1] = Y_WIDTH'(y_next);

      y_fits_next_unit: assert property (@(posedge clk)
        !advance || !stage_valid[unit] || &y_next[W-1:NEXT_W-1] || !(|y_next[W-1:NEXT_W-1]));
    end

    always_comb begin
      unit_directions_out[unit+1] = directions;
      unit_directions_out[unit+1][4 * unit + 3] = negative;
    end
  end

  logic first_negative;

  always_ff @(posedge advance_clock) begin
    first_negative <= load_negative;
  end

  logic [SOLVER_WIDTH-1:0] first_velocity;
  logic [3:0]              first_exponent;
  logic [7:0]              first_flags;
  logic                    first_bank;

  always_ff @(posedge advance_clock) begin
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
  logic [UNITS-1:1][FIELD-1:0] side_velocity;
  logic [UNITS-1:1][7:0]       side_flags;
  logic [UNITS-1:1]            side_bank;
  logic [UNITS-1:1]            side_negative;

  always_ff @(posedge advance_clock) begin
    side_velocity[1] <= velocity;
    side_flags[1] <= first_flags | {2'b0, velocity_saturated, 5'b0};
    side_bank[1] <= first_bank;
    side_negative[1] <= first_negative;
    for (int unit = 2; unit < UNITS; unit++) begin
      side_velocity[unit] <= side_velocity[unit-1];
      side_flags[unit] <= side_flags[unit-1];
      side_bank[unit] <= side_bank[unit-1];
      side_negative[unit] <= side_negative[unit-1];
    end
  end

  // final stage, angle sum and gain correction
  logic [19:0]      final_x;
  logic [2:0]       final_x_top;
  logic [15:0]      final_directions;
  angle_t           final_z;
  logic signed [PRODUCT_WIDTH-1:0] final_product;
  logic [FIELD-1:0] final_velocity;
  logic [7:0]       final_flags;
  logic             final_bank;

  always_ff @(posedge advance_clock) begin
    final_x <= unit_x_out[UNITS][19:0];
    final_x_top <= unit_x_out[UNITS][X_WIDTH-1:20];
    final_directions <= unit_directions_out[UNITS];
    final_velocity <= side_velocity[UNITS-1];
    final_flags <= side_flags[UNITS-1];
    final_bank <= side_bank[UNITS-1];
  end

  // phase angle, with the rounding half of the phase added to the first group
  angle_t           angle_start;
  angle_t           angle_next;
  angle_t [3:0]     angle_term;
  angle_t           angle_add;

  assign angle_start = (ANGLE_GROUP[{2'd0, unit_directions_out[UNITS][3:0]}] + angle_t'(8))
                       ^ {side_negative[UNITS-1], 19'b0};
  // the three later groups are looked up at once from the stored directions and then picked by step
  always_comb begin
    angle_term[0] = '0;
    for (int group = 1; group < 4; group++) begin
      angle_term[group] = ANGLE_GROUP[16 * group + int'(final_directions[4 * group +: 4])];
    end
  end

  always_comb begin
    angle_add = '0;
    for (int s = 0; s < 3; s++) begin
      angle_add = angle_add | (angle_term[s+1] & {ANGLE_WIDTH{step_phase[PHASE_ANGLE][s]}});
    end
  end

  assign angle_next = final_z + angle_add;

  always_ff @(posedge rotate_clock) begin
    if (step_phase[PHASE_ANGLE][3]) begin
      final_z <= angle_start;
    end else begin
      final_z <= angle_next;
    end
  end

  // gain correction, x * 39797 one signed-digit nibble a cycle from the least significant end
  // 39797 = 5 - 9*16 - 4*256 + 10*4096. Negative terms use inverted x, and their +1 corrections are moved into the
  // start value together with the 2^18 that rounds at bit 19.
  localparam int PRODUCT_START = (1 << 18) + 9 * 16 + 4 * 256;

  logic signed [SUM_WIDTH-1:0] term_first;
  logic signed [SUM_WIDTH-1:0] term_second;
  logic signed [SUM_WIDTH-1:0] product_sum;
  logic signed [SUM_WIDTH-1:0] x_extended;

  assign x_extended = SUM_WIDTH'(final_x);

  assign term_first = (x_extended & {SUM_WIDTH{step_phase[PHASE_FIRST][0]}})
                      | (~x_extended & {SUM_WIDTH{step_phase[PHASE_FIRST][1]}})
                      | ((~x_extended <<< 2) & {SUM_WIDTH{step_phase[PHASE_FIRST][2]}})
                      | ((x_extended <<< 1) & {SUM_WIDTH{step_phase[PHASE_FIRST][3]}});
  assign term_second = ((x_extended <<< 2) & {SUM_WIDTH{step_phase[PHASE_FIRST][0]}})
                       | ((~x_extended <<< 3) & {SUM_WIDTH{step_phase[PHASE_FIRST][1]}})
                       | ((x_extended <<< 3) & {SUM_WIDTH{step_phase[PHASE_FIRST][3]}});

  assign product_sum = SUM_WIDTH'(final_product) + term_first + term_second;

  always_ff @(posedge rotate_clock) begin
    if (step_phase[PHASE_FIRST][3]) begin
      final_product <= PRODUCT_WIDTH'(PRODUCT_START);
    end else begin
      final_product <= PRODUCT_WIDTH'(product_sum >>> 4);
    end
  end

  // result word
  logic [SUM_WIDTH-8:0] product_rounded;
  logic                 amplitude_saturated;
  logic [FIELD-1:0]     amplitude;
  logic [FIELD-1:0]     phase;
  logic [55:0]          result_word;
  logic                 result_bank;
  logic                 below_threshold;

  assign product_rounded = product_sum[SUM_WIDTH-1:7];
  assign phase = final_z[ANGLE_WIDTH-1:4];

  // the amplitude is loaded unsaturated and saturated in the following cycle, together with its flag, to keep the
  // saturation select off the end of the product adder. result_valid waits for that cycle anyway.
  always_ff @(posedge result_clock) begin
    if (result_pending) begin
      result_word[2*FIELD-1:FIELD] <= amplitude;
      result_word[3*FIELD+5] <= result_word[3*FIELD+5] || amplitude_saturated;
    end else begin
      result_word <= {final_flags, final_velocity, product_rounded[FIELD-1:0], phase};
      amplitude_saturated <= (final_x_top != '0) || (product_rounded[SUM_WIDTH-8:FIELD] != '0);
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
