module tdp_lane
  import tdp_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                in_valid,
  output logic                                in_ready,
  input  logic [8:0][SOLVER_WIDTH-1:0]        in_sums,
  input  logic [12:0]                         in_tag,
  output logic                                out_valid,
  input  logic                                out_ready,
  output logic signed [SOLVER_WIDTH-1:0]      out_i,
  output logic signed [SOLVER_WIDTH-1:0]      out_q,
  output logic signed [SOLVER_WIDTH-1:0]      out_v,
  output logic                                out_saturated,
  output logic [12:0]                         out_tag,
  input  logic                                scan_en
);

  localparam int N = SOLVER_WIDTH;

  // multiplicand sources
  localparam int P_SEED = 0;
  localparam int P_A12 = 1;
  localparam int P_A13 = 2;
  localparam int P_B1 = 3;
  localparam int P_B2 = 4;

  // multiplier sources
  localparam int Q_MANTISSA = 0;
  localparam int Q_RECIPROCAL = 1;
  localparam int Q_L21 = 2;
  localparam int Q_A22 = 3;
  localparam int Q_B1 = 4;

  // accumulate sources, none selected gives zero
  localparam int C_UNIT = 0;
  localparam int C_SEED = 1;
  localparam int C_A22 = 2;
  localparam int C_B2 = 3;
  localparam int C_A23 = 4;
  localparam int C_A33 = 5;
  localparam int C_B3 = 6;

  // result registers
  localparam int R_RECIPROCAL = 0;
  localparam int R_L21 = 1;
  localparam int R_PIVOT = 2;
  localparam int R_A12 = 3;
  localparam int R_A22 = 4;
  localparam int R_A23 = 5;
  localparam int R_B1 = 6;
  localparam int R_B2 = 7;
  localparam int R_A33 = 8;
  localparam int R_B3 = 9;

  // pivots are normalised at these steps, and each Newton step follows two and four cycles later
  localparam logic [5:0] PIVOT_ONE = 6'd0;
  localparam logic [5:0] PIVOT_TWO = 6'd10;
  localparam logic [5:0] PIVOT_THREE = 6'd20;

  typedef struct packed {
    logic [4:0] multiplicand;
    logic [4:0] multiplier;
    logic [6:0] addend;
    logic       negate;
    logic [4:0] shift;
    logic       scaled;
    logic [9:0] target;
    logic       newton;
    logic       last;
  } operation_t;

  function automatic operation_t operation(input logic [4:0] p, input logic [4:0] q, input logic [6:0] c,
                                           input logic negate, input logic [4:0] shift, input logic scaled,
                                           input int target);
    operation_t op;
    op = '0;
    op.multiplicand = p;
    op.multiplier = q;
    op.addend = c;
    op.negate = negate;
    op.shift = shift;
    op.scaled = scaled;
    op.target = 10'(1) << target;
    return op;
  endfunction

  function automatic logic [4:0] bit5(input int index);
    return 5'(1) << index;
  endfunction

  function automatic logic [6:0] bit7(input int index);
    return 7'(1) << index;
  endfunction

  // each entry issues at its step and writes its result two steps later. results overwrite inputs whose last use
  // has passed, so the registers change meaning along the solve (the label gives the result and its register).
  function automatic operation_t schedule(input logic [5:0] step);
    operation_t op;
    op = '0;
    case (step)
      6'd2, 6'd12, 6'd22: begin  // newton error, reciprocal
        op = operation(bit5(P_SEED), bit5(Q_MANTISSA), bit7(C_UNIT), 1'b1, 5'd18, 1'b0, R_RECIPROCAL);
        op.newton = 1'b1;
      end
      6'd4, 6'd14, 6'd24: begin  // reciprocal
        op = operation(bit5(P_SEED), bit5(Q_RECIPROCAL), bit7(C_SEED), 1'b0, 5'd18, 1'b0, R_RECIPROCAL);
        op.newton = 1'b1;
      end
      6'd6: op = operation(bit5(P_A12), bit5(Q_RECIPROCAL), '0, 1'b0, 5'd0, 1'b1, R_L21);  // l21, l21
      6'd7: op = operation(bit5(P_A13), bit5(Q_RECIPROCAL), '0, 1'b0, 5'd0, 1'b1, R_A22);  // l31, a22
      6'd8: op = operation(bit5(P_A12), bit5(Q_L21), bit7(C_A22), 1'b1, 5'd18, 1'b0, R_PIVOT);  // d2, pivot
      6'd9: op = operation(bit5(P_B1), bit5(Q_L21), bit7(C_B2), 1'b1, 5'd18, 1'b0, R_B2);  // z2, b2
      6'd10: op = operation(bit5(P_A13), bit5(Q_L21), bit7(C_A23), 1'b1, 5'd18, 1'b0, R_A12);  // u32, a12
      6'd11: op = operation(bit5(P_B1), bit5(Q_RECIPROCAL), '0, 1'b0, 5'd2, 1'b1, R_A23);  // y1, a23
      6'd13: op = operation(bit5(P_A13), bit5(Q_A22), bit7(C_A33), 1'b1, 5'd19, 1'b0, R_A33);  // d3p, a33
      6'd15: op = operation(bit5(P_B1), bit5(Q_A22), bit7(C_B3), 1'b1, 5'd18, 1'b0, R_B3);  // z3p, b3
      6'd16: op = operation(bit5(P_A12), bit5(Q_RECIPROCAL), '0, 1'b0, 5'd0, 1'b1, R_B1);  // l32, b1
      6'd17: op = operation(bit5(P_B2), bit5(Q_RECIPROCAL), '0, 1'b0, 5'd2, 1'b1, R_A33);  // y2, a33
      6'd18: op = operation(bit5(P_A12), bit5(Q_B1), bit7(C_A33), 1'b1, 5'd19, 1'b0, R_PIVOT);  // d3, pivot
      6'd19: op = operation(bit5(P_B2), bit5(Q_B1), bit7(C_B3), 1'b1, 5'd18, 1'b0, R_B2);  // z3, b2
      6'd26: op = operation(bit5(P_B2), bit5(Q_RECIPROCAL), '0, 1'b0, 5'd5, 1'b1, R_A12);  // x3, a12
      6'd28: op = operation(bit5(P_A12), bit5(Q_B1), bit7(C_A33), 1'b1, 5'd16, 1'b0, R_B2);  // x2, b2
      6'd30: op = operation(bit5(P_B2), bit5(Q_L21), bit7(C_A23), 1'b1, 5'd18, 1'b0, R_A23);  // x1p, a23
      6'd32: begin  // x1, a23
        op = operation(bit5(P_A12), bit5(Q_A22), bit7(C_A23), 1'b1, 5'd16, 1'b0, R_A23);
        op.last = 1'b1;
      end
      default: op = '0;
    endcase
    return op;
  endfunction

  function automatic logic [127:0][9:0] seed_table();
    logic [127:0][9:0] table_out;
    for (int i = 0; i < 128; i++) begin
      table_out[i] = 10'(((1 << 19) + 257 + 2 * i) / (2 * (257 + 2 * i)));
    end
    return table_out;
  endfunction

  localparam logic [127:0][9:0] SEED = seed_table();

  // handshake and step counter
  logic       busy;
  logic [5:0] step;
  logic       take;
  logic       finish;

  assign in_ready = !busy && !out_valid;
  assign take = in_valid && in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      out_valid <= 1'b0;
      step <= '0;
    end else begin
      if (take) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 6'd1;
      end
      if (finish) begin
        busy <= 1'b0;
        out_valid <= 1'b1;
      end else if (out_valid && out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  solved_in_time: assert property (@(posedge clk) !(busy && step >= 6'd40));

  // issue and write-back control
  operation_t next_issue;
  logic [4:0] issue_multiplicand;
  logic [4:0] issue_multiplier;
  logic [6:0] issue_addend;
  logic       issue_negate;
  logic [4:0] issue_shift;
  logic [9:0] issue_target;
  logic       issue_newton;
  logic       issue_last;
  logic [9:0] write_target;
  logic       write_newton;
  logic       write_last;
  logic [4:0] exponent;

  assign next_issue = busy ? schedule(step + 6'd1) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_multiplicand <= '0;
      issue_multiplier <= '0;
      issue_addend <= '0;
      issue_negate <= 1'b0;
      issue_shift <= '0;
      issue_target <= '0;
      issue_newton <= 1'b0;
      issue_last <= 1'b0;
      write_target <= '0;
      write_newton <= 1'b0;
      write_last <= 1'b0;
    end else begin
      issue_multiplicand <= next_issue.multiplicand;
      issue_multiplier <= next_issue.multiplier;
      issue_addend <= next_issue.addend;
      issue_negate <= next_issue.negate;
      issue_shift <= next_issue.shift + (next_issue.scaled ? exponent : 5'd0);
      issue_target <= next_issue.target;
      issue_newton <= next_issue.newton;
      issue_last <= next_issue.last;
      write_target <= issue_target;
      write_newton <= issue_newton;
      write_last <= issue_last;
    end
  end

  assign finish = write_last;

  // equation and result registers
  logic signed [N-1:0] pivot;
  logic signed [N-1:0] a12;
  logic signed [N-1:0] a13;
  logic signed [N-1:0] a22;
  logic signed [N-1:0] a23;
  logic signed [N-1:0] a33;
  logic signed [N-1:0] b1;
  logic signed [N-1:0] b2;
  logic signed [N-1:0] b3;
  logic signed [N-1:0] l21;
  logic signed [N-1:0] reciprocal;
  logic        [17:0]  mantissa;
  logic        [9:0]   seed;
  logic                pivot_bad;
  logic signed [N-1:0] mac_result;
  logic                mac_saturated;

  // Every register below loads under one enable, so it is clocked through its own gate instead of a hold
  // multiplexer. The enables come from registers and the take handshake, well ahead of the gates' latches.
  localparam int G_TAKE = 10;
  localparam int G_NORMALISE = 11;
  localparam int GATES = 12;
  localparam logic [9:0] TAKEN = ~((10'(1) << R_RECIPROCAL) | (10'(1) << R_L21));

  logic               normalise;
  logic [GATES-1:0]   load;
  logic [GATES-1:0]   load_clock;

  assign load = {normalise, take, write_target | (TAKEN & {10{take}})};

  for (genvar g = 0; g < GATES; g++) begin : gate
    tdp_clock_gate clock_gate (
      .clk       (clk),
      .enable    (load[g]),
      .scan_en   (scan_en),
      .gated_clk (load_clock[g])
    );
  end

  // equations, replaced by results along the solve
  always_ff @(posedge load_clock[R_PIVOT]) begin
    pivot <= take ? in_sums[0] : mac_result;
  end

  always_ff @(posedge load_clock[R_A22]) begin
    a22 <= take ? in_sums[1] : mac_result;
  end

  always_ff @(posedge load_clock[R_A12]) begin
    a12 <= take ? in_sums[2] : mac_result;
  end

  always_ff @(posedge load_clock[R_A23]) begin
    a23 <= take ? in_sums[4] : mac_result;
  end

  always_ff @(posedge load_clock[R_A33]) begin
    a33 <= take ? in_sums[5] : mac_result;
  end

  always_ff @(posedge load_clock[R_B1]) begin
    b1 <= take ? in_sums[6] : mac_result;
  end

  always_ff @(posedge load_clock[R_B2]) begin
    b2 <= take ? in_sums[7] : mac_result;
  end

  always_ff @(posedge load_clock[R_B3]) begin
    b3 <= take ? in_sums[8] : mac_result;
  end

  always_ff @(posedge load_clock[G_TAKE]) begin
    a13 <= in_sums[3];
    out_tag <= in_tag;
  end

  // results only
  always_ff @(posedge load_clock[R_L21]) begin
    l21 <= mac_result;
  end

  // a pivot at or below zero gives a zero reciprocal
  always_ff @(posedge load_clock[R_RECIPROCAL]) begin
    reciprocal <= pivot_bad ? '0 : mac_result;
  end

  // pivot normalisation and seed lookup
  logic        [18:0] shifted;
  logic        [4:0]  leading;

  assign normalise = busy && (step == PIVOT_ONE || step == PIVOT_TWO || step == PIVOT_THREE);

  always_comb begin
    shifted = pivot[18:0];
    leading = '0;
    if (shifted[18:3] == '0) begin
      shifted = shifted << 16;
      leading[4] = 1'b1;
    end
    if (shifted[18:11] == '0) begin
      shifted = shifted << 8;
      leading[3] = 1'b1;
    end
    if (shifted[18:15] == '0) begin
      shifted = shifted << 4;
      leading[2] = 1'b1;
    end
    if (shifted[18:17] == '0) begin
      shifted = shifted << 2;
      leading[1] = 1'b1;
    end
    if (!shifted[18]) begin
      shifted = shifted << 1;
      leading[0] = 1'b1;
    end
  end

  always_ff @(posedge load_clock[G_NORMALISE]) begin
    mantissa <= shifted[17:0];
    pivot_bad <= pivot[N-1] || pivot == '0;
    exponent <= (pivot[N-1] || pivot == '0) ? 5'd0 : 5'd18 - leading;
  end

  always_ff @(posedge clk) begin
    seed <= SEED[mantissa[17:11]];
  end

  // saturation flag
  always_ff @(posedge clk) begin
    if (take) begin
      out_saturated <= 1'b0;
    end else if (normalise && (pivot[N-1] || pivot == '0)) begin
      out_saturated <= 1'b1;
    end else if (write_target != '0 && mac_saturated && !(write_newton && pivot_bad)) begin
      out_saturated <= 1'b1;
    end
  end

  // operand select
  logic signed [N-1:0] seed_word;
  logic signed [N-1:0] multiplicand;
  logic signed [N-1:0] multiplier;
  logic signed [N-1:0] addend;

  assign seed_word = {2'b00, seed, 8'b0};

  assign multiplicand = ({N{issue_multiplicand[P_SEED]}} & seed_word)
                      | ({N{issue_multiplicand[P_A12]}} & a12)
                      | ({N{issue_multiplicand[P_A13]}} & a13)
                      | ({N{issue_multiplicand[P_B1]}} & b1)
                      | ({N{issue_multiplicand[P_B2]}} & b2);

  // the leading one of a normalised pivot is not stored. a bad pivot has no leading one, but its newton results are
  // discarded.
  assign multiplier = ({N{issue_multiplier[Q_MANTISSA]}} & {2'b01, mantissa})
                    | ({N{issue_multiplier[Q_RECIPROCAL]}} & reciprocal)
                    | ({N{issue_multiplier[Q_L21]}} & l21)
                    | ({N{issue_multiplier[Q_A22]}} & a22)
                    | ({N{issue_multiplier[Q_B1]}} & b1);

  assign addend = ({N{issue_addend[C_UNIT]}} & N'(1 << 18))
                | ({N{issue_addend[C_SEED]}} & seed_word)
                | ({N{issue_addend[C_A22]}} & a22)
                | ({N{issue_addend[C_B2]}} & b2)
                | ({N{issue_addend[C_A23]}} & a23)
                | ({N{issue_addend[C_A33]}} & a33)
                | ({N{issue_addend[C_B3]}} & b3);

  tdp_mac mac (
    .clk(clk),
    .multiplicand(multiplicand),
    .multiplier(multiplier),
    .addend(addend),
    .negate(issue_negate),
    .shift(issue_shift),
    .result(mac_result),
    .saturated(mac_saturated)
  );

  // solution
  assign out_i = a23;
  assign out_q = b2;
  assign out_v = a12;

endmodule
