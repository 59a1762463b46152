module tdp_pixel_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pixel_in_valid,
  input  logic [95:0] pixel_in_data,
  output logic        pixel_in_ready,

  input  logic [8:0]  rows_per_frame,
  input  logic        flush_request,
  output logic        frame_start,
  output logic        frame_parity,

  output logic        pixel_valid,
  input  logic        pixel_ready,
  output logic [95:0] pixel_data,
  output logic [7:0]  pixel_column,
  output logic        pixel_parity,
  output logic        pixel_write,
  output logic        pixel_output,
  output logic        pixel_first,
  output logic        pixel_last,
  input  logic        column0_done,

  output logic        west_send,
  output logic        east_send,
  output logic [8:0]  send_row,
  output logic        send_parity,
  input  logic        west_busy,
  input  logic        east_busy
);

  localparam logic [7:0] LAST_COLUMN = 8'd159;

  logic       running;
  logic       accept;
  logic       generate_flush;
  logic       advance;
  logic [7:0] column;
  logic [8:0] row;
  logic       line_parity;
  logic       previous_pending;
  logic       previous_single;
  logic       column0_wait;
  logic       flush_pending;
  logic       flushing;
  logic [1:0] spacing;
  logic       row_end;
  logic       frame_end;
  logic       row_output;

  logic [7:0] column_next;
  logic [8:0] row_next;
  logic       previous_pending_next;
  logic       column0_wait_next;
  logic       flushing_next;
  logic       full_next;
  logic [1:0] spacing_next;
  logic       ready_next;

  assign accept = pixel_in_valid && pixel_in_ready;
  assign generate_flush = flushing && !pixel_valid;
  assign advance = accept || generate_flush;
  assign row_end = (column == LAST_COLUMN);
  assign frame_end = row_end && (row == rows_per_frame - 9'd1) && !flushing;
  assign row_output = (row != 9'd0) || previous_pending;

  // next state for the registered ready
  always_comb begin
    column_next = column;
    if (advance) begin
      column_next = row_end ? 8'd0 : column + 8'd1;
    end
    row_next = row;
    previous_pending_next = previous_pending;
    if (advance && row_end) begin
      if (row == 9'd0) begin
        previous_pending_next = 1'b0;
      end
      if (frame_end) begin
        row_next = '0;
        previous_pending_next = 1'b1;
      end else if (!flushing) begin
        row_next = row + 9'd1;
      end
    end
    column0_wait_next = column0_wait && !column0_done;
    if (advance && row_end && row_output) begin
      column0_wait_next = 1'b1;
    end
    flushing_next = flushing;
    if (generate_flush && row_end) begin
      flushing_next = 1'b0;
    end else if (flush_pending && previous_pending && !flushing && !pixel_valid && !pixel_in_ready && (column == 8'd0) && (row == 9'd0) && !column0_wait) begin
      flushing_next = 1'b1;
    end
    full_next = (pixel_valid && !pixel_ready) || advance;
    spacing_next = accept ? 2'd3 : ((spacing != 2'd0) ? spacing - 2'd1 : 2'd0);
    ready_next = running && !flushing_next && !full_next && (spacing_next == 2'd0);
    if ((column_next == 8'd0) && (column0_wait_next || west_busy || west_send)) begin
      ready_next = 1'b0;
    end
    // hold the link while a flush is due at the frame start
    if (flush_pending && previous_pending_next && (row_next == 9'd0) && (column_next == 8'd0)) begin
      ready_next = 1'b0;
    end
    if ((column_next == LAST_COLUMN) && (east_busy || east_send)) begin
      ready_next = 1'b0;
    end
  end

  // Port flops have no asynchronous reset, so they move only on clock edges. They fall on the first
  // edge with rst_n low, because running is cleared asynchronously.
  always_ff @(posedge clk) begin
    pixel_in_ready <= ready_next;
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      frame_start <= 1'b0;
      frame_parity <= 1'b0;
      column <= '0;
      row <= '0;
      line_parity <= 1'b0;
      previous_pending <= 1'b0;
      previous_single <= 1'b0;
      column0_wait <= 1'b0;
      flush_pending <= 1'b0;
      flushing <= 1'b0;
      spacing <= '0;
    end else begin
      running <= 1'b1;
      frame_start <= !running || (accept && frame_end);
      column <= column_next;
      column0_wait <= column0_wait_next;
      flushing <= flushing_next;
      spacing <= spacing_next;

      if (flush_request) begin
        flush_pending <= 1'b1;
      end else if (flushing || (!previous_pending && (column == 8'd0) && (row == 9'd0))) begin
        flush_pending <= 1'b0;
      end

      row <= row_next;
      previous_pending <= previous_pending_next;
      if (advance && row_end && !flushing) begin
        line_parity <= !line_parity;
      end
      if (accept && frame_end) begin
        frame_parity <= !frame_parity;
        previous_single <= (rows_per_frame == 9'd1);
      end
    end
  end

  // pixel register toward the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_column <= '0;
      pixel_parity <= 1'b0;
      pixel_write <= 1'b0;
      pixel_output <= 1'b0;
      pixel_first <= 1'b0;
      pixel_last <= 1'b0;
      west_send <= 1'b0;
      east_send <= 1'b0;
      send_row <= '0;
      send_parity <= 1'b0;
    end else begin
      if (advance) begin
        pixel_valid <= 1'b1;
      end else if (pixel_ready) begin
        pixel_valid <= 1'b0;
      end
      if (advance) begin
        pixel_column <= column;
        pixel_parity <= line_parity;
        pixel_write <= accept;
        pixel_output <= row_output;
        pixel_first <= (row == 9'd1) || ((row == 9'd0) && previous_single);
        pixel_last <= (row == 9'd0);
        send_row <= row;
        send_parity <= frame_parity;
      end
      west_send <= accept && (column == 8'd0);
      east_send <= accept && row_end;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      pixel_data <= pixel_in_data;
    end
  end

endmodule
