module neuquen_tdp
  import tdp_pkg::*;
(
  input  logic                    clk,
  input  logic                    ring_clk,
  input  logic                    rst_n,
  input  logic                    ring_rst_n,

  input  logic                    pixel_in_valid,
  input  logic [PIXEL_WIDTH-1:0]  pixel_in_data,
  output logic                    pixel_in_ready,

  output logic                    result_valid,
  output logic [RESULT_WIDTH-1:0] result_data,
  input  logic                    result_ready,

  input  logic                    halo_west_in_valid,
  input  logic [HALO_WIDTH-1:0]   halo_west_in_data,
  output logic                    halo_west_in_ready,
  output logic                    halo_west_out_valid,
  output logic [HALO_WIDTH-1:0]   halo_west_out_data,
  input  logic                    halo_west_out_ready,

  input  logic                    halo_east_in_valid,
  input  logic [HALO_WIDTH-1:0]   halo_east_in_data,
  output logic                    halo_east_in_ready,
  output logic                    halo_east_out_valid,
  output logic [HALO_WIDTH-1:0]   halo_east_out_data,
  input  logic                    halo_east_out_ready,

  input  logic                    ring_in_valid,
  input  logic [RING_WIDTH-1:0]   ring_in_data,
  output logic                    ring_out_valid,
  output logic [RING_WIDTH-1:0]   ring_out_data,

  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [7:0]              scan_in,
  output logic [7:0]              scan_out
);

  // chains are stitched to these ports after placement
  assign scan_out = '0;

  // clocks and resets
  logic ring_clock;
  logic core_rst_n;
  logic ring_domain_rst_n;
  logic config_rst_n;

  tdp_clock_mux ring_clock_mux (
    .clk_0   (ring_clk),
    .clk_1   (clk),
    .select  (scan_mode),
    .clk_out (ring_clock)
  );

  tdp_reset_sync core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  tdp_reset_sync ring_reset_sync (
    .clk       (ring_clock),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_domain_rst_n)
  );

  // configuration survives a reset of either domain alone
  tdp_reset_sync config_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n | ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (config_rst_n)
  );

  // configuration
  logic [8:0]                             rows_per_frame;
  logic [1:0][WEIGHT_LEVELS-1:0][WEIGHT_WIDTH-1:0] weights;
  logic [1:0][LAMBDA_WIDTH-1:0]           prior;
  logic [1:0][THRESHOLD_WIDTH-1:0]        threshold;
  logic [1:0]                             edge_west;
  logic [1:0]                             edge_east;
  logic                                   halo_enable;
  logic                                   flush_request;
  logic                                   frame_start;
  logic                                   frame_parity;
  logic                                   position_started;
  logic                                   position_early;
  logic                                   write_request;
  logic [REGISTER_ADDRESS_WIDTH-1:0]      write_address;
  logic [REGISTER_DATA_WIDTH-1:0]         write_data;
  logic                                   write_acknowledge;

  tdp_ring ring (
    .ring_clk          (ring_clock),
    .ring_rst_n        (ring_domain_rst_n),
    .config_rst_n      (config_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .write_request     (write_request),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_acknowledge (write_acknowledge)
  );

  tdp_config configuration (
    .clk               (clk),
    .config_rst_n      (config_rst_n),
    .write_request     (write_request),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_acknowledge (write_acknowledge),
    .frame_start       (frame_start),
    .frame_parity      (frame_parity),
    .rows_per_frame    (rows_per_frame),
    .weights           (weights),
    .prior             (prior),
    .threshold         (threshold),
    .edge_west         (edge_west),
    .edge_east         (edge_east),
    .halo_enable       (halo_enable),
    .flush_request     (flush_request),
    .scan_en           (scan_en)
  );

  // pixel input and window
  logic                    step_valid;
  logic                    step_ready;
  logic [PIXEL_WIDTH-1:0]  step_data;
  logic [7:0]              step_column;
  logic                    step_write;
  logic                    step_output;
  logic                    step_first;
  logic                    step_last;
  logic                    step_parity;
  logic                    step_bank;
  logic [8:0]              step_row;
  logic                    step_frame;
  logic                    row_done;
  logic                    west_busy;
  logic                    east_busy;

  tdp_pixel_in pixel_in (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .pixel_in_valid   (pixel_in_valid),
    .pixel_in_data    (pixel_in_data),
    .pixel_in_ready   (pixel_in_ready),
    .rows_per_frame   (rows_per_frame),
    .flush_request    (flush_request),
    .frame_start      (frame_start),
    .frame_parity     (frame_parity),
    .position_started (position_started),
    .position_early   (position_early),
    .step_valid       (step_valid),
    .step_ready       (step_ready),
    .step_data        (step_data),
    .step_column      (step_column),
    .step_write       (step_write),
    .step_output      (step_output),
    .step_first       (step_first),
    .step_last        (step_last),
    .step_parity      (step_parity),
    .step_bank        (step_bank),
    .step_row         (step_row),
    .step_frame       (step_frame),
    .row_done         (row_done),
    .east_busy        (east_busy),
    .scan_en          (scan_en)
  );

  logic                   window_valid;
  logic                   window_ready;
  logic signed [3:0][14:0] window_west;
  logic signed [3:0][14:0] window_east;
  logic [PIXEL_WIDTH-1:0] window_centre;
  logic [7:0]             window_flags;
  logic                   window_bank;

  tdp_window window (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .edge_west           (edge_west),
    .edge_east           (edge_east),
    .halo_enable         (halo_enable),
    .frame_start         (frame_start),
    .frame_parity        (frame_parity),
    .position_started    (position_started),
    .position_early      (position_early),
    .step_valid          (step_valid),
    .step_ready          (step_ready),
    .step_data           (step_data),
    .step_column         (step_column),
    .step_write          (step_write),
    .step_output         (step_output),
    .step_first          (step_first),
    .step_last           (step_last),
    .step_parity         (step_parity),
    .step_bank           (step_bank),
    .step_row            (step_row),
    .step_frame          (step_frame),
    .row_done            (row_done),
    .west_busy           (west_busy),
    .east_busy           (east_busy),
    .halo_west_in_valid  (halo_west_in_valid),
    .halo_west_in_data   (halo_west_in_data),
    .halo_west_in_ready  (halo_west_in_ready),
    .halo_west_out_valid (halo_west_out_valid),
    .halo_west_out_data  (halo_west_out_data),
    .halo_west_out_ready (halo_west_out_ready),
    .halo_east_in_valid  (halo_east_in_valid),
    .halo_east_in_data   (halo_east_in_data),
    .halo_east_in_ready  (halo_east_in_ready),
    .halo_east_out_valid (halo_east_out_valid),
    .halo_east_out_data  (halo_east_out_data),
    .halo_east_out_ready (halo_east_out_ready),
    .window_valid        (window_valid),
    .window_ready        (window_ready),
    .window_west         (window_west),
    .window_east         (window_east),
    .window_centre       (window_centre),
    .window_flags        (window_flags),
    .window_bank         (window_bank),
    .scan_en             (scan_en)
  );

  // gradient unit and motion estimator
  logic                    record_valid;
  logic                    record_ready;
  logic [RECORD_WIDTH-1:0] record_data;

  tdp_gradient gradient (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .window_valid  (window_valid),
    .window_ready  (window_ready),
    .window_west   (window_west),
    .window_east   (window_east),
    .window_centre (window_centre),
    .window_flags  (window_flags),
    .window_bank   (window_bank),
    .weights       (weights),
    .prior         (prior),
    .record_valid  (record_valid),
    .record_ready  (record_ready),
    .record_data   (record_data)
  );

  // dispatch and lanes
  logic [LANES-1:0]                   lane_in_valid;
  logic [LANES-1:0]                   lane_in_ready;
  logic [LANES-1:0][RECORD_WIDTH-1:0] lane_in_data;
  logic [LANES-1:0]                   lane_out_valid;
  logic [LANES-1:0]                   lane_out_ready;
  logic [LANES-1:0][SOLVER_WIDTH-1:0] lane_i;
  logic [LANES-1:0][SOLVER_WIDTH-1:0] lane_q;
  logic [LANES-1:0][SOLVER_WIDTH-1:0] lane_v;
  logic [LANES-1:0]                   lane_saturated;
  logic [LANES-1:0][TAG_WIDTH-1:0]    lane_tag;

  tdp_dispatch #(
    .WIDTH (RECORD_WIDTH)
  ) dispatch (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .pixel_valid (record_valid),
    .pixel_ready (record_ready),
    .pixel_data  (record_data),
    .lane_valid  (lane_in_valid),
    .lane_ready  (lane_in_ready),
    .lane_data   (lane_in_data),
    .scan_en     (scan_en)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    tdp_lane solver (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .in_valid      (lane_in_valid[lane]),
      .in_ready      (lane_in_ready[lane]),
      .in_sums       (lane_in_data[lane][SUMS_WIDTH-1:0]),
      .in_tag        (lane_in_data[lane][RECORD_WIDTH-1:SUMS_WIDTH]),
      .out_valid     (lane_out_valid[lane]),
      .out_ready     (lane_out_ready[lane]),
      .out_i         (lane_i[lane]),
      .out_q         (lane_q[lane]),
      .out_v         (lane_v[lane]),
      .out_saturated (lane_saturated[lane]),
      .out_tag       (lane_tag[lane]),
      .scan_en       (scan_en)
    );
  end

  // phase, amplitude and result port
  tdp_output result_stage (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lane_valid     (lane_out_valid),
    .lane_ready     (lane_out_ready),
    .lane_i         (lane_i),
    .lane_q         (lane_q),
    .lane_v         (lane_v),
    .lane_saturated (lane_saturated),
    .lane_tag       (lane_tag),
    .threshold      (threshold),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_ready   (result_ready),
    .scan_en        (scan_en)
  );

endmodule
