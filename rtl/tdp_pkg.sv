package tdp_pkg;

  // array size
  localparam int LANES = 3;
  localparam int COLUMNS = 160;
  localparam int COLUMN_WIDTH = 8;
  localparam int ROW_WIDTH = 9;
  localparam int ROWS_RESET = 480;

  // front-end initiation interval: the longest that leaves the lanes the only limit, so that a row of COLUMNS
  // pixels plus the row-start wait fits in the lanes' row time
  localparam int LANE_PERIOD = 36;
  localparam int ROW_START_WAIT = 24;

  function automatic int front_interval(input int lanes);
    return (COLUMNS * LANE_PERIOD / lanes - ROW_START_WAIT) / COLUMNS;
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

endpackage
