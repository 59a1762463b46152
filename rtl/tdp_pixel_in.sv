module tdp_pixel_in
  import tdp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pixel_in_valid,
  input  logic [95:0] pixel_in_data,
  output logic        pixel_in_ready,

  input  logic [8:0]  rows_per_frame,
  input  logic        flush_request,
  output logic        frame_start,
  output logic        frame_parity,
  output logic        position_started,
  output logic        position_early,

  output logic        step_valid,
  input  logic        step_ready,
  output logic [95:0] step_data,
  output logic [7:0]  step_column,
  output logic        step_write,
  output logic        step_output,
  output logic        step_first,
  output logic        step_last,
  output logic        step_parity,
  output logic        step_bank,
  output logic [8:0]  step_row,
  output logic        step_frame,
  input  logic        row_done,
  input  logic        east_busy
);

  localparam logic [7:0] LAST_COLUMN = 8'd159;

  logic       running;
  logic       accept;
  logic       generate_flush;
  logic       advance;
  logic       row_end;
  logic       frame_end;
  logic [7:0] column;
  logic [8:0] row;
  logic       line_parity;
  logic       pending;
  logic       row_wait;
  logic       flush_pending;
  logic       flushing;
  logic       flush_due;
  logic [INTERVAL_WIDTH-1:0] spacing;

  logic [7:0] column_next;
  logic [8:0] row_next;
  logic       pending_next;
  logic       row_wait_next;
  logic       flushing_next;
  logic       step_valid_next;
  logic [INTERVAL_WIDTH-1:0] spacing_next;
  logic       ready_next;
  logic       step_clock;
  logic       data_clock;

  assign accept = pixel_in_valid && pixel_in_ready;
  assign generate_flush = flushing && !step_valid && (spacing == '0);
  assign advance = accept || generate_flush;
  assign row_end = (column == LAST_COLUMN);
  assign frame_end = row_end && (row == rows_per_frame - 9'd1);
  assign flush_due = flush_pending && pending && (row == 9'd0) && (column == 8'd0);

  // position of the next pixel
  always_comb begin
    column_next = column;
    row_next = row;
    pending_next = pending;
    if (advance) begin
      column_next = row_end ? 8'd0 : column + 8'd1;
    end
    if (advance && row_end) begin
      if (row == 9'd0) begin
        pending_next = 1'b0;
      end
      if (generate_flush) begin
        row_next = '0;
      end else if (frame_end) begin
        row_next = '0;
        pending_next = 1'b1;
      end else begin
        row_next = row + 9'd1;
      end
    end
  end

  // link control
  always_comb begin
    row_wait_next = row_wait && !row_done;
    if (advance && row_end) begin
      row_wait_next = 1'b1;
    end
    flushing_next = flushing;
    if (generate_flush && row_end) begin
      flushing_next = 1'b0;
    end else if (flush_due && !pixel_in_ready && !row_wait) begin
      flushing_next = 1'b1;
    end
    step_valid_next = (step_valid && !step_ready) || advance;
    spacing_next = advance ? INTERVAL_WIDTH'(INTERVAL - 1) : ((spacing != '0) ? spacing - 1'b1 : '0);

    ready_next = running && !flushing_next && !step_valid_next && (spacing_next == '0);
    if ((column_next == 8'd0) && row_wait_next) begin
      ready_next = 1'b0;
    end
    if ((column_next == LAST_COLUMN) && east_busy) begin
      ready_next = 1'b0;
    end
    // keep the link closed while a flush waits at the frame boundary
    if (flush_pending && pending_next && (row_next == 9'd0) && (column_next == 8'd0)) begin
      ready_next = 1'b0;
    end
  end

  // the port flop has no asynchronous reset so that it moves only on clock edges, and it falls
  // on the first edge with rst_n low because running is cleared asynchronously
  always_ff @(posedge clk) begin
    pixel_in_ready <= ready_next;
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      frame_start <= 1'b0;
      frame_parity <= 1'b1;
      position_started <= 1'b0;
      position_early <= 1'b1;
      column <= '0;
      row <= '0;
      line_parity <= 1'b0;
      pending <= 1'b0;
      row_wait <= 1'b0;
      flush_pending <= 1'b0;
      flushing <= 1'b0;
      spacing <= '0;
    end else begin
      running <= 1'b1;
      frame_start <= accept && (row == 9'd0) && (column == 8'd0);

      // place of the next pixel in its frame, for the halo links, with a flush row counted as no pixel
      position_started <= !flushing_next && ((row_next != 9'd0) || (column_next != 8'd0));
      position_early <= ({row_next, 1'b0} + {9'd0, column_next >= 8'd80}) < {1'b0, rows_per_frame};
      column <= column_next;
      row <= row_next;
      pending <= pending_next;
      row_wait <= row_wait_next;
      flushing <= flushing_next;
      spacing <= spacing_next;

      if (accept && (row == 9'd0) && (column == 8'd0)) begin
        frame_parity <= !frame_parity;
      end
      if (accept && row_end) begin
        line_parity <= !line_parity;
      end

      if (flush_request) begin
        flush_pending <= 1'b1;
      end else if (flushing || (!pending && (row == 9'd0) && (column == 8'd0))) begin
        flush_pending <= 1'b0;
      end
    end
  end

  // step toward the window
  tdp_clock_gate step_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (step_clock)
  );

  tdp_clock_gate data_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= step_valid_next;
    end
  end

  always_ff @(posedge step_clock or negedge rst_n) begin
    if (!rst_n) begin
      step_column <= '0;
      step_write <= 1'b0;
      step_output <= 1'b0;
      step_first <= 1'b0;
      step_last <= 1'b0;
      step_parity <= 1'b0;
      step_bank <= 1'b0;
      step_row <= '0;
      step_frame <= 1'b0;
    end else begin
      step_column <= column;
      step_write <= accept;
      step_output <= (row != 9'd0) || pending;
      step_first <= (row == 9'd1) && accept;
      step_last <= (row == 9'd0);
      step_parity <= line_parity;
      step_row <= row;

      // frame parity of the centre row and of the incoming row
      if (accept && (row == 9'd0) && (column == 8'd0)) begin
        step_bank <= frame_parity;
        step_frame <= !frame_parity;
      end else if (accept && (row == 9'd0)) begin
        step_bank <= !frame_parity;
        step_frame <= frame_parity;
      end else begin
        step_bank <= frame_parity;
        step_frame <= frame_parity;
      end
    end
  end

  always_ff @(posedge data_clock) begin
    step_data <= pixel_in_data;
  end

endmodule
