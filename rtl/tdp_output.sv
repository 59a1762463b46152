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
  input  logic [LANES-1:0][12:0]                    lane_tag,

  input  logic [1:0][THRESHOLD_WIDTH-1:0]            threshold,

  output logic                                       result_valid,
  output logic [RESULT_WIDTH-1:0]                    result_data,
  input  logic                                       result_ready
);

  localparam int LANE_WIDTH = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int VECTOR_WIDTH = 24;
  localparam int ANGLE_WIDTH = 20;
  localparam int PRODUCT_WIDTH = 21;
  localparam int SUM_WIDTH = 25;
  localparam int FIELD = RESULT_FIELD_WIDTH;

  typedef logic signed [VECTOR_WIDTH-1:0] vector_t;
  typedef logic [ANGLE_WIDTH-1:0]         angle_t;

  // arctangent table, 2^20 * atan(2^-i) / (2 pi)
  localparam angle_t ARCTANGENT [16] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753, 20'd10417, 20'd5213, 20'd2607, 20'd1304,
    20'd652,    20'd326,   20'd163,   20'd81,    20'd41,    20'd20,   20'd10,   20'd5
  };

  // angle step of two iterations, indexed by {second half, step, first direction, second direction}
  function automatic angle_t angle_step(input logic [4:0] index);
    angle_t first;
    angle_t second;
    first = ARCTANGENT[{index[4:2], 1'b0}];
    second = ARCTANGENT[{index[4:2], 1'b1}];
    first = index[1] ? -first : first;
    second = index[0] ? -second : second;
    return first + second;
  endfunction

  localparam angle_t [31:0] ANGLE_STEP = '{
    angle_step(5'd31), angle_step(5'd30), angle_step(5'd29), angle_step(5'd28),
    angle_step(5'd27), angle_step(5'd26), angle_step(5'd25), angle_step(5'd24),
    angle_step(5'd23), angle_step(5'd22), angle_step(5'd21), angle_step(5'd20),
    angle_step(5'd19), angle_step(5'd18), angle_step(5'd17), angle_step(5'd16),
    angle_step(5'd15), angle_step(5'd14), angle_step(5'd13), angle_step(5'd12),
    angle_step(5'd11), angle_step(5'd10), angle_step(5'd9),  angle_step(5'd8),
    angle_step(5'd7),  angle_step(5'd6),  angle_step(5'd5),  angle_step(5'd4),
    angle_step(5'd3),  angle_step(5'd2),  angle_step(5'd1),  angle_step(5'd0)
  };

  // round(v, shift) is the floor shift plus a carry, ties away from zero
  function automatic logic round_carry(input vector_t value, input logic [3:0] shift);
    logic carry;
    carry = 1'b0;
    for (int position = 1; position < 16; position++) begin
      if (shift == 4'(position)) begin
        carry = value[position-1] && (!value[VECTOR_WIDTH-1] || ((value & ((vector_t'(1) <<< (position - 1)) - 1)) != '0));
      end
    end
    return carry;
  endfunction

  // one vectoring iteration, the direction taken from the sign of y
  function automatic logic [2*VECTOR_WIDTH-1:0] rotate(input vector_t x, input vector_t y, input logic [3:0] shift);
    vector_t x_shifted;
    vector_t y_shifted;
    vector_t x_next;
    vector_t y_next;
    logic    negative;
    logic    x_carry;
    logic    y_carry;
    negative = y[VECTOR_WIDTH-1];
    x_carry = round_carry(y, shift) ^ negative;
    y_carry = round_carry(x, shift) ^ !negative;
    x_shifted = x >>> shift;
    y_shifted = y >>> shift;
    x_next = x + (y_shifted ^ {VECTOR_WIDTH{negative}}) + {{(VECTOR_WIDTH-1){1'b0}}, x_carry};
    y_next = y + (x_shifted ^ {VECTOR_WIDTH{!negative}}) + {{(VECTOR_WIDTH-1){1'b0}}, y_carry};
    return {x_next, y_next};
  endfunction

  logic [1:0]            step;
  logic                  advance;
  logic                  stall;
  logic                  transfer;
  logic [LANE_WIDTH-1:0] lane_select;
  logic                  capture;

  logic                  first_valid;
  vector_t               first_x;
  vector_t               first_y;
  angle_t                first_z;
  logic [SOLVER_WIDTH-1:0] first_velocity;
  logic [3:0]            first_exponent;
  logic [7:0]            first_flags;
  logic                  first_bank;

  logic                  second_valid;
  vector_t               second_x;
  vector_t               second_y;
  angle_t                second_z;
  logic [FIELD-1:0]      second_velocity;
  logic [7:0]            second_flags;
  logic                  second_bank;

  logic                  final_valid;
  logic [19:0]           final_x;
  logic                  final_x_large;
  angle_t                final_z;
  logic signed [PRODUCT_WIDTH-1:0] final_product;
  logic [FIELD-1:0]      final_velocity;
  logic [7:0]            final_flags;
  logic                  final_bank;

  // step counter and lane order
  // the stages move together every fourth cycle, and the port register frees a slot one cycle after the hand-over
  assign stall = (step == 2'd3) && final_valid && result_valid;
  assign transfer = (step == 2'd3) && final_valid && !result_valid;
  assign advance = (step == 2'd3) && !stall;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_ready[lane] = advance && (lane_select == LANE_WIDTH'(lane));
    end
  end

  assign capture = advance && lane_valid[lane_select];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 2'd0;
      lane_select <= '0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      final_valid <= 1'b0;
    end else begin
      if (!stall) begin
        step <= step + 2'd1;
      end
      if (capture) begin
        lane_select <= (lane_select == LANE_WIDTH'(LANES - 1)) ? '0 : lane_select + 1'b1;
      end
      if (advance) begin
        first_valid <= capture;
        second_valid <= first_valid;
        final_valid <= second_valid;
      end
    end
  end

  // lane capture
  vector_t                 load_x;
  vector_t                 load_y;
  logic [SOLVER_WIDTH-1:0] selected_i;
  logic [SOLVER_WIDTH-1:0] selected_q;

  assign selected_i = lane_i[lane_select];
  assign selected_q = lane_q[lane_select];

  always_comb begin
    load_x = vector_t'(signed'(selected_i)) <<< 2;
    load_y = vector_t'(signed'(selected_q)) <<< 2;
    if (selected_i[SOLVER_WIDTH-1]) begin
      load_x = -load_x;
      load_y = -load_y;
    end
  end

  // iterations 0 to 7, two a cycle
  logic [3:0] first_shift;
  vector_t    first_x_middle;
  vector_t    first_y_middle;
  vector_t    first_x_next;
  vector_t    first_y_next;
  angle_t     first_z_next;

  assign first_shift = {1'b0, step, 1'b0};
  assign {first_x_middle, first_y_middle} = rotate(first_x, first_y, first_shift);
  assign {first_x_next, first_y_next} = rotate(first_x_middle, first_y_middle, first_shift | 4'd1);
  assign first_z_next = first_z + ANGLE_STEP[{1'b0, step, first_y[VECTOR_WIDTH-1], first_y_middle[VECTOR_WIDTH-1]}];

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (step == 2'd3) begin
        first_x <= load_x;
        first_y <= load_y;
        first_z <= selected_i[SOLVER_WIDTH-1] ? angle_t'(1 << 19) : '0;
      end else begin
        first_x <= first_x_next;
        first_y <= first_y_next;
        first_z <= first_z_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      first_velocity <= lane_v[lane_select];
      first_exponent <= lane_tag[lane_select][11:8];
      first_flags <= lane_tag[lane_select][7:0] | {2'b0, lane_saturated[lane_select], 5'b0};
      first_bank <= lane_tag[lane_select][12];
    end
  end

  // velocity, rnd(V, 1 + e) saturated to 16 bits
  logic [3:0]                         velocity_shift;
  logic signed [SOLVER_WIDTH+6:0]     velocity_wide;
  logic signed [SOLVER_WIDTH+6:0]     velocity_floor;
  logic                               velocity_carry;
  logic signed [SOLVER_WIDTH+7:0]     velocity_rounded;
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
  assign velocity_rounded = 28'(velocity_floor) + 28'(velocity_carry);

  always_comb begin
    velocity = velocity_rounded[FIELD-1:0];
    velocity_saturated = 1'b0;
    if (velocity_rounded > 28'sd32767) begin
      velocity = 16'h7FFF;
      velocity_saturated = 1'b1;
    end else if (velocity_rounded < -28'sd32768) begin
      velocity = 16'h8000;
      velocity_saturated = 1'b1;
    end
  end

  // iterations 8 to 15
  logic [3:0] second_shift;
  vector_t    second_x_middle;
  vector_t    second_y_middle;
  vector_t    second_x_next;
  vector_t    second_y_next;
  angle_t     second_z_next;

  assign second_shift = {1'b1, step, 1'b0};
  assign {second_x_middle, second_y_middle} = rotate(second_x, second_y, second_shift);
  assign {second_x_next, second_y_next} = rotate(second_x_middle, second_y_middle, second_shift | 4'd1);
  assign second_z_next = second_z + ANGLE_STEP[{1'b1, step, second_y[VECTOR_WIDTH-1], second_y_middle[VECTOR_WIDTH-1]}];

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (step == 2'd3) begin
        second_x <= first_x_next;
        second_y <= first_y_next;
        second_z <= first_z_next;
      end else begin
        second_x <= second_x_next;
        second_y <= second_y_next;
        second_z <= second_z_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      second_velocity <= velocity;
      second_flags <= first_flags | {2'b0, velocity_saturated, 5'b0};
      second_bank <= first_bank;
    end
  end

  // gain correction, x * 39797 one signed-digit nibble a cycle from the least significant end
  // 39797 = 5 - 9*16 - 4*256 + 10*4096. Negative terms are inverted x with their +1 corrections
  // moved into the start value, which also holds 2^18 to round at bit 19.
  localparam int PRODUCT_START = (1 << 18) + 9 * 16 + 4 * 256;

  logic signed [SUM_WIDTH-1:0] term_first;
  logic signed [SUM_WIDTH-1:0] term_second;
  logic signed [SUM_WIDTH-1:0] product_sum;
  logic signed [SUM_WIDTH-1:0] x_extended;

  assign x_extended = SUM_WIDTH'(final_x);

  always_comb begin
    case (step)
      2'd0: begin
        term_first = x_extended;
        term_second = x_extended <<< 2;
      end
      2'd1: begin
        term_first = ~x_extended;
        term_second = ~x_extended <<< 3;
      end
      2'd2: begin
        term_first = ~x_extended <<< 2;
        term_second = '0;
      end
      default: begin
        term_first = x_extended <<< 1;
        term_second = x_extended <<< 3;
      end
    endcase
  end

  assign product_sum = SUM_WIDTH'(final_product) + term_first + term_second;

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (step == 2'd3) begin
        final_x <= second_x_next[19:0];
        final_x_large <= second_x_next[VECTOR_WIDTH-1:20] != '0;
        final_z <= second_z_next;
        final_product <= PRODUCT_WIDTH'(PRODUCT_START);
      end else begin
        final_product <= PRODUCT_WIDTH'(product_sum >>> 4);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      final_velocity <= second_velocity;
      final_flags <= second_flags;
      final_bank <= second_bank;
    end
  end

  // result word
  logic [SUM_WIDTH-8:0] product_rounded;
  logic                 amplitude_saturated;
  logic [FIELD-1:0]     amplitude;
  logic [FIELD-1:0]     phase;
  logic                 below_threshold;
  logic [7:0]           flags;

  assign product_rounded = product_sum[SUM_WIDTH-1:7];
  assign amplitude_saturated = final_x_large || (product_rounded[SUM_WIDTH-8:FIELD] != '0);
  assign amplitude = amplitude_saturated ? '1 : product_rounded[FIELD-1:0];
  assign phase = FIELD'((final_z + angle_t'(8)) >> 4);
  assign below_threshold = amplitude < threshold[final_bank];
  assign flags = final_flags | {2'b0, amplitude_saturated, 5'b0};

  always_ff @(posedge clk) begin
    if (transfer) begin
      result_data <= {7'b0, below_threshold, flags, final_velocity, amplitude, phase};
    end
  end

  // port valid has a synchronous reset, so it changes only on clock edges
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (transfer) begin
      result_valid <= 1'b1;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
