module tdp_mac (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               issue,
  input  logic signed [19:0] operand_a,
  input  logic signed [19:0] operand_b,
  input  logic signed [19:0] addend,
  input  logic               negate,
  input  logic        [4:0]  shift,
  output logic               result_valid,
  output logic signed [19:0] result,
  output logic               saturated
);

  localparam int N = 20;
  localparam int W = 45;
  localparam int ROWS = N + 3;

  function automatic int rows_after(input int count, input int levels);
    int remaining;
    remaining = count;
    for (int level = 0; level < levels; level++) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
    end
    return remaining;
  endfunction

  function automatic int level_count(input int count);
    int levels;
    levels = 0;
    while (rows_after(count, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  // baugh-wooley correction, 2^20 - 2^39 modulo 2^W
  // the rounding half is added, not merged, because at shift 21 both have bit 20
  localparam logic [W-1:0] CORRECTION = (W'(1) << 20) - (W'(1) << 39);

  // operand select
  logic signed [19:0] multiplicand;
  logic        [W-1:0] addend_aligned;
  logic        [W-1:0] negate_row;
  logic        [W-1:0] half_row;

  assign multiplicand = negate ? ~operand_a : operand_a;
  assign addend_aligned = W'($signed(addend)) << shift;
  assign negate_row = negate ? W'($signed(operand_b)) : '0;
  assign half_row = (shift == 5'd0) ? '0 : (W'(1) << (shift - 5'd1));

  // partial products
  logic [W-1:0] tree [LEVELS+1][ROWS];

  always_comb begin
    for (int j = 0; j < N; j++) begin
      tree[0][j] = '0;
      for (int i = 0; i < N; i++) begin
        if ((i == N - 1) != (j == N - 1)) begin
          tree[0][j][i+j] = ~(multiplicand[i] & operand_b[j]);
        end else begin
          tree[0][j][i+j] = multiplicand[i] & operand_b[j];
        end
      end
    end
    tree[0][N] = CORRECTION + half_row;
    tree[0][N+1] = addend_aligned;
    tree[0][N+2] = negate_row;
  end

  // carry-save reduction
  for (genvar level = 0; level < LEVELS; level++) begin : reduce
    localparam int COUNT = rows_after(ROWS, level);
    localparam int GROUPS = COUNT / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : compress
      logic [W-1:0] x;
      logic [W-1:0] y;
      logic [W-1:0] z;
      logic [W-1:0] majority;

      assign x = tree[level][3*g];
      assign y = tree[level][3*g+1];
      assign z = tree[level][3*g+2];
      assign tree[level+1][2*g] = x ^ y ^ z;
      assign majority = (x & y) | (x & z) | (y & z);
      assign tree[level+1][2*g+1] = {majority[W-2:0], 1'b0};
    end

    for (genvar k = 3 * GROUPS; k < COUNT; k++) begin : pass
      assign tree[level+1][k - GROUPS] = tree[level][k];
    end

    for (genvar k = rows_after(ROWS, level + 1); k < ROWS; k++) begin : unused
      assign tree[level+1][k] = '0;
    end
  end

  // stage one registers
  logic         stage_valid;
  logic [W-1:0] stage_sum;
  logic [W-1:0] stage_carry;
  logic [4:0]   stage_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stage_sum <= tree[LEVELS][0];
      stage_carry <= tree[LEVELS][1];
      stage_shift <= shift;
    end
  end

  // final add
  logic signed [W-1:0] total;
  logic signed [W-1:0] quotient;
  logic        [W-1:0] fraction_mask;
  logic                exact;
  logic                round_down;
  logic signed [W-1:0] rounded;
  logic                too_large;
  logic                too_small;

  assign total = stage_sum + stage_carry;
  assign quotient = total >>> stage_shift;
  assign fraction_mask = (W'(1) << stage_shift) - W'(1);
  assign exact = (total & fraction_mask) == '0;

  // half_row pushed ties upward, so a negative tie lands one step too high
  assign round_down = (stage_shift != 5'd0) && exact && (total[W-1] || total == '0);
  assign rounded = quotient - W'(round_down);

  // saturate
  assign too_large = !rounded[W-1] && (rounded[W-2:N-1] != '0);
  assign too_small = rounded[W-1] && (rounded[W-2:N-1] != '1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      saturated <= too_large || too_small;
      if (too_large) begin
        result <= {1'b0, {(N-1){1'b1}}};
      end else if (too_small) begin
        result <= {1'b1, {(N-1){1'b0}}};
      end else begin
        result <= rounded[N-1:0];
      end
    end
  end

endmodule
