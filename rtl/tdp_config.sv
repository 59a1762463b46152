module tdp_config
  import tdp_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            config_rst_n,

  input  logic                                            write_request,
  input  logic [REGISTER_ADDRESS_WIDTH-1:0]               write_address,
  input  logic [REGISTER_DATA_WIDTH-1:0]                  write_data,
  output logic                                            write_acknowledge,

  input  logic                                            frame_start,
  input  logic                                            frame_parity,

  output logic [ROW_WIDTH-1:0]                            rows_per_frame,
  output logic [1:0][WEIGHT_LEVELS-1:0][WEIGHT_WIDTH-1:0] weights,
  output logic [1:0][LAMBDA_WIDTH-1:0]                    prior,
  output logic [1:0][THRESHOLD_WIDTH-1:0]                 threshold,
  output logic [1:0]                                      edge_west,
  output logic [1:0]                                      edge_east,
  output logic                                            halo_enable,
  output logic                                            flush_request,

  input  logic                                            scan_en
);

  localparam logic [7:0] ADDRESS_ROWS = 8'h10;
  localparam logic [7:0] ADDRESS_EDGE = 8'h11;
  localparam logic [7:0] ADDRESS_PRIOR = 8'h12;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h13;
  localparam logic [7:0] ADDRESS_FLUSH = 8'h14;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h15;

  localparam logic [WEIGHT_WIDTH-1:0] WEIGHT_RESET = 8'd255;
  localparam logic [ROW_WIDTH-1:0] ROWS_RESET_VALUE = ROW_WIDTH'(ROWS_RESET);
  localparam logic [LAMBDA_WIDTH-1:0] PRIOR_RESET = 16'd1024;

  // handshake, core side
  // Only the configuration reset acts here, so a write in flight during a core reset alone is still applied.
  // Address and data come from the ring side's hold registers, which are stable while the request is high.
  logic request_synced;
  logic write_strobe;

  tdp_sync request_sync (
    .clk   (clk),
    .rst_n (config_rst_n),
    .d     (write_request),
    .q     (request_synced)
  );

  always_ff @(posedge clk or negedge config_rst_n) begin
    if (!config_rst_n) begin
      write_acknowledge <= 1'b0;
    end else begin
      write_acknowledge <= request_synced;
    end
  end

  assign write_strobe = request_synced && !write_acknowledge;

  // address decode
  logic write_weight;
  logic write_rows;
  logic write_edge;
  logic write_prior;
  logic write_threshold;
  logic write_shadow;
  logic rows_valid;

  assign rows_valid = (write_data[ROW_WIDTH-1:0] >= ROW_WIDTH'(2))
                      && (write_data[ROW_WIDTH-1:0] <= ROW_WIDTH'(ROWS_RESET));
  assign write_weight = write_strobe && (write_address[7:4] == 4'h0);
  assign write_rows = write_strobe && (write_address == ADDRESS_ROWS) && rows_valid;
  assign write_edge = write_strobe && (write_address == ADDRESS_EDGE);
  assign write_prior = write_strobe && (write_address == ADDRESS_PRIOR);
  assign write_threshold = write_strobe && (write_address == ADDRESS_THRESHOLD);
  assign write_shadow = write_weight || write_rows || write_edge || write_prior || write_threshold;

  // shadow registers, each clocked only when written
  // Every gate is open during the configuration reset, so gated flops also see the reset in a simulation that
  // starts with the reset already low.
  logic [WEIGHT_LEVELS-1:0][WEIGHT_WIDTH-1:0] shadow_weights;
  logic [ROW_WIDTH-1:0]                       shadow_rows;
  logic                                       shadow_west;
  logic                                       shadow_east;
  logic [LAMBDA_WIDTH-1:0]                    shadow_prior;
  logic [THRESHOLD_WIDTH-1:0]                 shadow_threshold;
  logic                                       commit;

  for (genvar level = 0; level < WEIGHT_LEVELS; level++) begin : weight_shadow
    logic                    weight_clock;
    logic [WEIGHT_WIDTH-1:0] value;

    tdp_clock_gate gate (
      .clk       (clk),
      .enable    ((write_weight && (write_address[3:0] == 4'(level))) || !config_rst_n),
      .scan_en   (scan_en),
      .gated_clk (weight_clock)
    );

    always_ff @(posedge weight_clock or negedge config_rst_n) begin
      if (!config_rst_n) begin
        value <= (level == WEIGHT_LEVELS - 1) ? '0 : WEIGHT_RESET;
      end else begin
        value <= write_data[WEIGHT_WIDTH-1:0];
      end
    end

    assign shadow_weights[level] = value;
  end

  logic rows_clock;
  logic edge_clock;
  logic prior_clock;
  logic threshold_clock;

  tdp_clock_gate rows_gate (
    .clk       (clk),
    .enable    (write_rows || !config_rst_n),
    .scan_en   (scan_en),
    .gated_clk (rows_clock)
  );

  tdp_clock_gate edge_gate (
    .clk       (clk),
    .enable    (write_edge || !config_rst_n),
    .scan_en   (scan_en),
    .gated_clk (edge_clock)
  );

  tdp_clock_gate prior_gate (
    .clk       (clk),
    .enable    (write_prior || !config_rst_n),
    .scan_en   (scan_en),
    .gated_clk (prior_clock)
  );

  tdp_clock_gate threshold_gate (
    .clk       (clk),
    .enable    (write_threshold || !config_rst_n),
    .scan_en   (scan_en),
    .gated_clk (threshold_clock)
  );

  always_ff @(posedge rows_clock or negedge config_rst_n) begin
    if (!config_rst_n) begin
      shadow_rows <= ROWS_RESET_VALUE;
    end else begin
      shadow_rows <= write_data[ROW_WIDTH-1:0];
    end
  end

  always_ff @(posedge edge_clock or negedge config_rst_n) begin
    if (!config_rst_n) begin
      shadow_west <= 1'b1;
      shadow_east <= 1'b1;
    end else begin
      shadow_west <= write_data[0];
      shadow_east <= write_data[1];
    end
  end

  always_ff @(posedge prior_clock or negedge config_rst_n) begin
    if (!config_rst_n) begin
      shadow_prior <= PRIOR_RESET;
    end else begin
      shadow_prior <= write_data;
    end
  end

  always_ff @(posedge threshold_clock or negedge config_rst_n) begin
    if (!config_rst_n) begin
      shadow_threshold <= '0;
    end else begin
      shadow_threshold <= write_data;
    end
  end

  // commit flag, a frame start and a commit write in the same cycle leave it set for the next frame
  always_ff @(posedge clk or negedge config_rst_n) begin
    if (!config_rst_n) begin
      commit <= 1'b0;
    end else if (write_strobe && write_address == ADDRESS_COMMIT) begin
      commit <= 1'b1;
    end else if (frame_start || write_shadow) begin
      commit <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge config_rst_n) begin
    if (!config_rst_n) begin
      flush_request <= 1'b0;
    end else begin
      flush_request <= write_strobe && (write_address == ADDRESS_FLUSH);
    end
  end

  // working banks, one for each frame parity
  // The bank of the new frame takes the shadow set after a commit and otherwise the set of the frame before.
  // After a core reset the new parity can equal the last one, and the bank is then kept as it is.
  logic latest;

  always_ff @(posedge clk or negedge config_rst_n) begin
    if (!config_rst_n) begin
      latest <= 1'b0;
      halo_enable <= 1'b0;
    end else if (frame_start) begin
      latest <= frame_parity;
      halo_enable <= 1'b1;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : working
    logic                                       bank_clock;
    logic [WEIGHT_LEVELS-1:0][WEIGHT_WIDTH-1:0] bank_weights;
    logic [LAMBDA_WIDTH-1:0]                    bank_prior;
    logic [THRESHOLD_WIDTH-1:0]                 bank_threshold;
    logic                                       bank_west;
    logic                                       bank_east;

    tdp_clock_gate gate (
      .clk       (clk),
      .enable    ((frame_start && (frame_parity == 1'(bank)) && (commit || latest != 1'(bank))) || !config_rst_n),
      .scan_en   (scan_en),
      .gated_clk (bank_clock)
    );

    always_ff @(posedge bank_clock or negedge config_rst_n) begin
      if (!config_rst_n) begin
        for (int level = 0; level < WEIGHT_LEVELS; level++) begin
          bank_weights[level] <= (level == WEIGHT_LEVELS - 1) ? '0 : WEIGHT_RESET;
        end
        bank_prior <= PRIOR_RESET;
        bank_threshold <= '0;
        bank_west <= 1'b1;
        bank_east <= 1'b1;
      end else if (commit) begin
        bank_weights <= shadow_weights;
        bank_prior <= shadow_prior;
        bank_threshold <= shadow_threshold;
        bank_west <= shadow_west;
        bank_east <= shadow_east;
      end else begin
        bank_weights <= weights[1-bank];
        bank_prior <= prior[1-bank];
        bank_threshold <= threshold[1-bank];
        bank_west <= edge_west[1-bank];
        bank_east <= edge_east[1-bank];
      end
    end

    assign weights[bank] = bank_weights;
    assign prior[bank] = bank_prior;
    assign threshold[bank] = bank_threshold;
    assign edge_west[bank] = bank_west;
    assign edge_east[bank] = bank_east;
  end

  logic working_rows_clock;

  tdp_clock_gate working_rows_gate (
    .clk       (clk),
    .enable    ((frame_start && commit) || !config_rst_n),
    .scan_en   (scan_en),
    .gated_clk (working_rows_clock)
  );

  always_ff @(posedge working_rows_clock or negedge config_rst_n) begin
    if (!config_rst_n) begin
      rows_per_frame <= ROWS_RESET_VALUE;
    end else begin
      rows_per_frame <= shadow_rows;
    end
  end

endmodule
