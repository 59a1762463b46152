module tdp_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [1:0]  edge_west,
  input  logic [1:0]  edge_east,
  input  logic        halo_enable,
  input  logic        frame_start,
  input  logic        frame_parity,
  input  logic        position_started,
  input  logic        position_early,

  input  logic        step_valid,
  output logic        step_ready,
  input  logic [95:0] step_data,
  input  logic [7:0]  step_column,
  input  logic        step_write,
  input  logic        step_output,
  input  logic        step_first,
  input  logic        step_last,
  input  logic        step_parity,
  input  logic        step_bank,
  input  logic [8:0]  step_row,
  input  logic        step_frame,
  output logic        row_done,
  output logic        west_busy,
  output logic        east_busy,

  input  logic        halo_west_in_valid,
  input  logic [27:0] halo_west_in_data,
  output logic        halo_west_in_ready,
  output logic        halo_west_out_valid,
  output logic [27:0] halo_west_out_data,
  input  logic        halo_west_out_ready,
  input  logic        halo_east_in_valid,
  input  logic [27:0] halo_east_in_data,
  output logic        halo_east_in_ready,
  output logic        halo_east_out_valid,
  output logic [27:0] halo_east_out_data,
  input  logic        halo_east_out_ready,

  output logic        window_valid,
  input  logic        window_ready,
  output logic signed [3:0][14:0] window_west,
  output logic signed [3:0][14:0] window_east,
  output logic [95:0] window_centre,
  output logic [7:0]  window_flags,
  output logic        window_bank
);

  localparam logic [7:0] LAST_COLUMN = 8'd159;

  typedef enum logic [2:0] {
    IDLE,
    EAST_TAKE,
    EAST_EMIT,
    WEST_TAKE,
    WEST_EMIT
  } state_t;

  state_t      state;
  logic        take;
  logic        reread;
  logic [1:0]  reread_flight;
  logic        parity;
  logic [3:0]  in_flight;
  logic [7:0]  column;
  logic        write;
  logic        output_row;
  logic        first;
  logic        last;
  logic        bank;
  logic [8:0]  row;
  logic        frame;
  logic        west_send;
  logic        east_send;

  logic [95:0] column_top;
  logic [95:0] column_middle;
  logic [95:0] column_bottom;

  logic        east_emit;
  logic        west_emit;
  logic        west_take;
  logic        east_take;
  logic        west_available;
  logic        east_available;
  logic [2:0][3:0][12:0] west_rows;
  logic [2:0][3:0][12:0] east_rows;
  logic [2:0]  west_good;
  logic [2:0]  east_good;

  logic        difference_valid;
  logic [2:0][3:0][12:0] difference;
  logic [2:0][3:0][12:0] column_difference;
  logic [2:0][3:0][12:0] sum_rows;
  logic [2:0][3:0] source_difference;
  logic [2:0][3:0] source_east;
  logic [2:0][3:0] source_west;
  logic [3:0]  first_copy;
  logic [3:0]  last_copy;
  logic [1:0]  settled;
  logic        operands_ready;
  logic signed [3:0][14:0] partial_sum;
  logic signed [3:0][12:0] bottom_row;
  logic signed [3:0][14:0] column_sum;
  logic        window_free;
  logic        difference_move;
  logic        west_halo;
  logic        east_halo;
  logic        west_mismatch;
  logic        east_mismatch;
  logic        west_use;
  logic        east_use;
  logic        use_west;
  logic        use_east;
  logic        mismatch_west;
  logic        mismatch_east;

  logic signed [3:0][14:0] previous_west;
  logic signed [3:0][14:0] kept_sum0;
  logic signed [3:0][14:0] kept_sum1;
  logic [95:0] previous_centre;

  logic        step_clock;
  logic        move_clock;
  logic        emit_clock;
  logic        east_clock;
  logic        centre_clock;
  logic        kept0_clock;
  logic        kept1_clock;

  assign take = step_valid && step_ready;
  assign window_free = !window_valid || window_ready;
  assign difference_move = difference_valid && window_free;
  assign reread = difference_move && (column == LAST_COLUMN);

  // the halo words are sent from the line store's write register, so the next column waits
  // until both sides have sent theirs
  assign step_ready = (state == IDLE) && (in_flight == 4'd0) && !west_busy && !east_busy
                      && (!difference_valid || (difference_move && (column != LAST_COLUMN)));

  // step held for the rest of its column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      reread_flight <= '0;
      west_send <= 1'b0;
      east_send <= 1'b0;
    end else begin
      in_flight <= {in_flight[2:0], take};
      reread_flight <= {reread_flight[0], reread};
      west_send <= take && step_write && (step_column == 8'd0);
      east_send <= take && step_write && (step_column == LAST_COLUMN);
    end
  end

  tdp_clock_gate step_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (step_clock)
  );

  always_ff @(posedge step_clock or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      write <= 1'b0;
      parity <= 1'b0;
      output_row <= 1'b0;
      first <= 1'b0;
      last <= 1'b0;
      bank <= 1'b0;
      row <= '0;
      frame <= 1'b0;
    end else begin
      column <= step_column;
      write <= step_write;
      parity <= step_parity;
      output_row <= step_output;
      first <= step_first;
      last <= step_last;
      bank <= step_bank;
      row <= step_row;
      frame <= step_frame;
    end
  end

  // a register for each copy, since synthesis merges equal bits of one register
  for (genvar k = 0; k < 4; k++) begin : gen_edge_copy
    always_ff @(posedge step_clock or negedge rst_n) begin
      if (!rst_n) begin
        first_copy[k] <= 1'b0;
        last_copy[k] <= 1'b0;
      end else begin
        first_copy[k] <= step_first;
        last_copy[k] <= step_last;
      end
    end
  end

  tdp_line_store line_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .request_valid  (take || reread),
    .request_column (take ? step_column : 8'd0),
    .request_parity (take ? step_parity : parity),
    .request_write  (take && step_write),
    .request_data   (step_data),
    .column_top     (column_top),
    .column_middle  (column_middle),
    .column_bottom  (column_bottom)
  );

  tdp_halo halo (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .halo_enable         (halo_enable),
    .edge_west           (edge_west),
    .edge_east           (edge_east),
    .row_bank            (step_frame),
    .frame_start         (frame_start),
    .frame_parity        (frame_parity),
    .position_started    (position_started),
    .position_early      (position_early),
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
    .west_send           (west_send),
    .east_send           (east_send),
    .send_data           (column_bottom),
    .send_row            (row),
    .send_parity         (frame),
    .west_busy           (west_busy),
    .east_busy           (east_busy),
    .west_take           (west_take),
    .east_take           (east_take),
    .take_row            (row),
    .take_parity         (frame),
    .take_flush          (!write),
    .west_available      (west_available),
    .east_available      (east_available),
    .west_rows           (west_rows),
    .west_good           (west_good),
    .east_rows           (east_rows),
    .east_good           (east_good)
  );

  // tap differences of the three rows
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int j = 0; j < 2; j++) begin
        column_difference[0][2*s + j] = {1'b0, column_top[48*s + 12*j +: 12]} - {1'b0, column_top[48*s + 12*(j + 2) +: 12]};
        column_difference[1][2*s + j] = {1'b0, column_middle[48*s + 12*j +: 12]} - {1'b0, column_middle[48*s + 12*(j + 2) +: 12]};
        column_difference[2][2*s + j] = {1'b0, column_bottom[48*s + 12*j +: 12]} - {1'b0, column_bottom[48*s + 12*(j + 2) +: 12]};
      end
    end
  end

  // the difference registers load every cycle, because the capture and write registers hold
  // their column until the next request
  always_ff @(posedge clk) begin
    difference <= column_difference;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
    end else if (in_flight[3]) begin
      difference_valid <= 1'b1;
    end else if (difference_move) begin
      difference_valid <= 1'b0;
    end
  end

  // column sum over two cycles, with the frame edge rows replicated
  // the first cycle selects the rows and adds the top to twice the middle, so a column's window leaves a cycle
  // after its differences. the row sources follow the state a cycle late, so an emit at the row end waits two
  // cycles for its halo rows to reach the operand registers. each row of each sum has its own one-hot copy of
  // the source, which would otherwise fan out to 156 multiplexers
  for (genvar r = 0; r < 3; r++) begin : gen_source_row
    for (genvar k = 0; k < 4; k++) begin : gen_source
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          source_difference[r][k] <= 1'b1;
          source_east[r][k] <= 1'b0;
          source_west[r][k] <= 1'b0;
        end else begin
          source_difference[r][k] <= (state != EAST_EMIT) && (state != WEST_EMIT);
          source_east[r][k] <= (state == EAST_EMIT);
          source_west[r][k] <= (state == WEST_EMIT);
        end
      end

      assign sum_rows[r][k] = ({13{source_difference[r][k]}} & difference[r][k])
                              | ({13{source_east[r][k]}} & east_rows[2 - r][k])
                              | ({13{source_west[r][k]}} & west_rows[2 - r][k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      logic [12:0] top;
      top = first_copy[k] ? sum_rows[1][k] : sum_rows[0][k];
      partial_sum[k] <= {{2{top[12]}}, top} + {sum_rows[1][k][12], sum_rows[1][k], 1'b0};
      bottom_row[k] <= last_copy[k] ? sum_rows[1][k] : sum_rows[2][k];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      column_sum[k] = partial_sum[k] + {{2{bottom_row[k][12]}}, bottom_row[k]};
    end
  end

  // strip edge rule and halo row check
  assign west_halo = !edge_west[bank];
  assign east_halo = !edge_east[bank];
  assign west_mismatch = west_halo && (!west_good[1] || (!first && !west_good[2]) || (!last && !west_good[0]));
  assign east_mismatch = east_halo && (!east_good[1] || (!first && !east_good[2]) || (!last && !east_good[0]));
  assign west_use = west_halo && !west_mismatch;
  assign east_use = east_halo && !east_mismatch;

  // the halo rows and checks settle on the side's take, a cycle ahead of its emit
  always_ff @(posedge clk) begin
    use_west <= west_use;
    use_east <= east_use;
    mismatch_west <= west_mismatch;
    mismatch_east <= east_mismatch;
  end

  // end of row, column 159 then column 0
  assign east_take = (state == EAST_TAKE) && east_available;
  assign west_take = (state == WEST_TAKE) && west_available;

  // column 0's centre pixel is reread into previous_centre as column 159's window leaves it
  assign east_emit = (state == EAST_EMIT) && operands_ready && window_free && (reread_flight == 2'd0);
  assign west_emit = (state == WEST_EMIT) && operands_ready && window_free;

  assign operands_ready = settled[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      settled <= 2'b00;
      row_done <= 1'b0;
    end else begin
      row_done <= 1'b0;
      settled <= {settled[0], 1'b1};
      case (state)
        IDLE: begin
          if (difference_move && (column == LAST_COLUMN)) begin
            state <= EAST_TAKE;
          end
        end
        EAST_TAKE: begin
          if (east_available) begin
            state <= EAST_EMIT;
            settled <= 2'b00;
          end
        end
        EAST_EMIT: begin
          if (east_emit) begin
            state <= WEST_TAKE;
          end
        end
        WEST_TAKE: begin
          if (west_available) begin
            state <= WEST_EMIT;
            settled <= 2'b00;
          end
        end
        WEST_EMIT: begin
          if (west_emit) begin
            state <= IDLE;
            row_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // window record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else if (difference_move) begin
      window_valid <= output_row && (column >= 8'd2);
    end else if (east_emit || west_emit) begin
      window_valid <= output_row;
    end else if (window_ready) begin
      window_valid <= 1'b0;
    end
  end

  // column 159 keeps its own column sum as the east column on the strip edge, and the bank
  // cannot change at the row end because no step is taken before column 0's window leaves
  tdp_clock_gate move_gate (
    .clk       (clk),
    .enable    (difference_move),
    .scan_en   (scan_en),
    .gated_clk (move_clock)
  );

  tdp_clock_gate emit_gate (
    .clk       (clk),
    .enable    (difference_move || east_emit || west_emit),
    .scan_en   (scan_en),
    .gated_clk (emit_clock)
  );

  tdp_clock_gate east_gate (
    .clk       (clk),
    .enable    (difference_move || (east_emit && use_east) || west_emit),
    .scan_en   (scan_en),
    .gated_clk (east_clock)
  );

  tdp_clock_gate centre_gate (
    .clk       (clk),
    .enable    (difference_move || east_emit),
    .scan_en   (scan_en),
    .gated_clk (centre_clock)
  );

  tdp_clock_gate kept0_gate (
    .clk       (clk),
    .enable    (difference_move && (column == 8'd0)),
    .scan_en   (scan_en),
    .gated_clk (kept0_clock)
  );

  tdp_clock_gate kept1_gate (
    .clk       (clk),
    .enable    (difference_move && (column == 8'd1)),
    .scan_en   (scan_en),
    .gated_clk (kept1_clock)
  );

  always_ff @(posedge move_clock) begin
    previous_west <= window_east;
  end

  // the emit clock fires in an emit state only for that state's emit, so the state's flop selects the data
  always_ff @(posedge emit_clock) begin
    window_west <= source_west[0][0] ? (use_west ? column_sum : kept_sum0) : previous_west;
    window_centre <= previous_centre;
    window_bank <= bank;
    if (source_east[0][0]) begin
      window_flags <= {last, first, 1'b0, mismatch_east, !use_east, 3'd0};
    end else if (source_west[0][0]) begin
      window_flags <= {last, first, 1'b0, mismatch_west, 1'b0, !use_west, 1'b0, 1'b1};
    end else begin
      window_flags <= {last, first, 6'd0};
    end
  end

  always_ff @(posedge east_clock) begin
    window_east <= source_west[0][1] ? kept_sum1 : column_sum;
  end

  always_ff @(posedge centre_clock) begin
    previous_centre <= column_middle;
  end

  always_ff @(posedge kept0_clock) begin
    kept_sum0 <= column_sum;
  end

  always_ff @(posedge kept1_clock) begin
    kept_sum1 <= column_sum;
  end

endmodule
