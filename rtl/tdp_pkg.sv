package tdp_pkg;

  // array size
  localparam int LANES = 3;
  localparam int COLUMNS = 160;
  localparam int COLUMN_WIDTH = 8;
  localparam int ROW_WIDTH = 9;
  localparam int ROWS_RESET = 480;

  // front-end initiation interval: the longest that leaves the lanes the only limit, so that a row of COLUMNS
  // pixels plus the row-start wait fits in the lanes' row time. the front end's schedule needs at least eight
  // cycles, which five lanes would want shorter.
  localparam int LANE_PERIOD = 36;
  localparam int ROW_START_WAIT = 24;
  localparam int SHORTEST_INTERVAL = 8;

  function automatic int front_interval(input int lanes);
    int interval;
    interval = (COLUMNS * LANE_PERIOD / lanes - ROW_START_WAIT) / COLUMNS;
    return (interval < SHORTEST_INTERVAL) ? SHORTEST_INTERVAL : interval;
  endfunction

  localparam int INTERVAL = front_interval(LANES);
  localparam int INTERVAL_WIDTH = $clog2(INTERVAL);

  // pixel link
  localparam int TAP_WIDTH = 12;
  localparam int TAPS = 4;
  localparam int SUBFRAMES = 2;
  localparam int SUBFRAME_WIDTH = TAPS * TAP_WIDTH;
  localparam int PIXEL_WIDTH = SUBFRAMES * SUBFRAME_WIDTH;

  // result link
  localparam int RESULT_FIELD_WIDTH = 16;
  localparam int RESULT_WIDTH = 4 * RESULT_FIELD_WIDTH;

  // halo link
  localparam int HALO_WIDTH = 28;

  // ring link
  localparam int RING_WIDTH = 8;
  localparam int REGISTER_ADDRESS_WIDTH = 8;
  localparam int REGISTER_DATA_WIDTH = 16;

  // line store memories
  localparam int SRAM_WORDS = 256;
  localparam int SRAM_ADDRESS_WIDTH = 8;
  localparam int SRAM_DATA_WIDTH = 48;

  // differential samples and solver
  localparam int DIFFERENCE_WIDTH = TAP_WIDTH + 1;
  localparam int SOLVER_WIDTH = 20;

  // record from the gradient unit to the lanes: tag, then nine sums
  localparam int SUMS = 9;
  localparam int SUMS_WIDTH = SUMS * SOLVER_WIDTH;
  localparam int TAG_WIDTH = 13;
  localparam int RECORD_WIDTH = TAG_WIDTH + SUMS_WIDTH;

  // configuration
  localparam int WEIGHT_WIDTH = 8;
  localparam int WEIGHT_LEVELS = 16;
  localparam int WEIGHT_INDEX_WIDTH = 4;
  localparam int LAMBDA_WIDTH = 16;
  localparam int THRESHOLD_WIDTH = 16;

  // front-end arithmetic; operands are zero- or sign-extended to WIDE bits and callers keep the low bits they need
  localparam int WIDE = 48;

  // han-carlson prefix adder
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

  // rounding to nearest, ties away from zero, is a carry into the kept bits
  function automatic logic round_up(input logic signed [39:0] value, input int amount);
    logic [39:0] below;
    below = value & ((40'd1 << (amount - 1)) - 40'd1);
    return value[amount - 1] && (!value[39] || below != '0);
  endfunction

  function automatic logic [4:0] bit_length(input logic [24:0] value);
    bit_length = '0;
    for (int i = 0; i < 25; i++) begin
      if (value[i]) begin
        bit_length = 5'(i + 1);
      end
    end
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

endpackage
