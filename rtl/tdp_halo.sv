module tdp_halo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        halo_enable,
  input  logic [1:0]  edge_west,
  input  logic [1:0]  edge_east,
  input  logic        row_bank,
  input  logic        frame_begin,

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

  input  logic        west_send,
  input  logic        east_send,
  input  logic [95:0] send_data,
  input  logic [8:0]  send_row,
  input  logic        send_parity,
  output logic        west_busy,
  output logic        east_busy,

  input  logic        west_take,
  input  logic        east_take,
  input  logic [8:0]  take_row,
  input  logic        take_parity,
  input  logic        take_flush,
  output logic        west_available,
  output logic        east_available,
  output logic [2:0][3:0][12:0] west_rows,
  output logic [2:0]  west_good,
  output logic [2:0][3:0][12:0] east_rows,
  output logic [2:0]  east_good
);

  localparam logic [3:0] HEADER = 4'b0001;
  localparam logic [3:0] RESTART = 4'b0010;
  localparam logic [1:0] DATA = 2'b10;

  logic       running;
  logic [1:0] edge_mode;
  logic       ready_bank;
  logic       frame_late;
  logic [1:0] ready_edge;
  logic [1:0] in_valid;
  logic [1:0][27:0] in_data;
  logic [1:0] in_ready;
  logic [1:0] out_valid;
  logic [1:0][27:0] out_data;
  logic [1:0] out_ready;
  logic [1:0] send;
  logic [1:0] take;
  logic [1:0] available;
  logic [1:0][2:0][3:0][12:0] rows;
  logic [1:0][2:0] good;
  logic [1:0] restart_pending;

  // the bank of a new frame loads an edge after the window steps to the frame's first pixel. a word
  // is judged a cycle after it is taken, by the frame of the last pixel taken with it, so ready and
  // the words both use the bank selected a cycle earlier, which is loaded by then
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      ready_bank <= 1'b0;
      frame_late <= 1'b0;
    end else begin
      running <= 1'b1;
      ready_bank <= row_bank;
      frame_late <= frame_begin;
    end
  end

  // side 0 is west, side 1 is east
  assign edge_mode = {edge_east[row_bank], edge_west[row_bank]};
  assign ready_edge = {edge_east[ready_bank], edge_west[ready_bank]};

  // register every input word at its port before decoding it, because the input budget leaves no
  // time for the tap subtraction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= {halo_east_in_valid && in_ready[1], halo_west_in_valid && in_ready[0]};
    end
  end

  always_ff @(posedge clk) begin
    in_data <= {halo_east_in_data, halo_west_in_data};
  end

  assign out_ready = {halo_east_out_ready, halo_west_out_ready};
  assign send = {east_send, west_send};
  assign take = {east_take, west_take};
  assign halo_west_in_ready = in_ready[0];
  assign halo_east_in_ready = in_ready[1];
  assign halo_west_out_valid = out_valid[0];
  assign halo_east_out_valid = out_valid[1];
  assign halo_west_out_data = out_data[0];
  assign halo_east_out_data = out_data[1];
  assign west_busy = out_valid[0] || restart_pending[0];
  assign east_busy = out_valid[1] || restart_pending[1];
  assign west_available = available[0];
  assign east_available = available[1];
  assign west_rows = rows[0];
  assign east_rows = rows[1];
  assign west_good = good[0];
  assign east_good = good[1];

  for (genvar side = 0; side < 2; side++) begin : gen_side
    logic        accept;
    logic [27:0] word;
    logic        collecting;
    logic [1:0]  word_index;
    logic        collecting_next;
    logic [1:0]  word_index_next;
    logic        last_next;
    logic        data_word;
    logic [25:0] pair;
    logic [3:0][12:0] record;
    logic        record_full;
    logic        record_done;
    logic        record_full_next;
    logic [8:0]  record_row;
    logic        record_parity;
    logic        dummy;
    logic        match;
    logic        restart_word;
    logic        header_word;
    logic        header_collect;
    logic        seeking;
    logic        awaiting;
    logic        started;
    logic        announced;
    logic        offset;
    logic        first_row;
    logic        consume;
    logic        drop;
    logic        restart_load;
    logic        edge_before;
    logic        frame_check;
    logic        frame_restart;
    logic [2:0]  send_index;
    logic        out_transfer;
    logic        header_clock;
    logic        pair_clock;
    logic        record_clock;
    logic        rows_clock;
    logic        out_clock;
    logic [2:0][3:0][12:0] kept_rows;
    logic [27:0] sent_word;

    assign accept = in_valid[side];
    assign word = in_data[side];
    assign restart_word = accept && (word[27:24] == RESTART);
    assign header_word = accept && !ready_edge[side] && (word[27:24] == HEADER);
    assign header_collect = !seeking || (!awaiting && (word[8:0] == 9'd0));
    assign data_word = collecting && (word[27:24] == {DATA, word_index});
    assign record_done = accept && !ready_edge[side] && data_word && (word_index == 2'd3);
    assign record_full_next = record_done || (record_full && !consume && !drop);

    always_comb begin
      collecting_next = collecting;
      word_index_next = word_index;
      if (accept) begin
        if (ready_edge[side]) begin
          collecting_next = 1'b0;
        end else if (word[27:24] == HEADER) begin
          collecting_next = header_collect;
          word_index_next = '0;
        end else if (data_word) begin
          word_index_next = word_index + 2'd1;
          if (word_index == 2'd3) begin
            collecting_next = 1'b0;
          end
        end else begin
          collecting_next = 1'b0;
        end
      end
    end

    // a word taken now is judged next cycle, so ready falls while the next word can complete a record
    assign last_next = collecting_next && (word_index_next == 2'd3);

    always_ff @(posedge clk) begin
      in_ready[side] <= running && halo_enable && ((edge_mode[side] && ready_edge[side]) ||
                        (!record_full_next && !(in_ready[side] && last_next)));
    end

    record_not_overrun: assert property (@(posedge clk) !(accept && record_full && !ready_edge[side]));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        collecting <= 1'b0;
        word_index <= '0;
        record_full <= 1'b0;
      end else begin
        record_full <= record_full_next;
        collecting <= collecting_next;
        word_index <= word_index_next;
      end
    end

    // after a restart word the side takes only the neighbour's first row 0 and learns the
    // neighbour's parity from it. after an own reset it also waits for the neighbour's restart
    // word first, so that a word left on the link from before the reset is never taken. a side
    // leaving edge mode seeks row 0 again, because its parity was never learned.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        seeking <= 1'b1;
        awaiting <= 1'b1;
        started <= 1'b0;
        announced <= 1'b1;
        offset <= 1'b0;
        edge_before <= 1'b0;
        frame_check <= 1'b0;
        frame_restart <= 1'b0;
        restart_pending[side] <= 1'b1;
      end else begin
        // the bank of a new frame is loaded on the edge after frame_start, which can be the edge of
        // frame_begin, so leaving edge mode is judged a cycle later. frame_late keeps the frame
        // start in step with the registered words
        frame_check <= frame_late;
        frame_restart <= frame_late && restart_word;
        if (frame_check) begin
          edge_before <= edge_mode[side];
        end

        // a restart word registered with the frame start was taken after pixel (0, 0), so that
        // frame started before it, except in the first frame after an own reset
        if (restart_word) begin
          seeking <= 1'b1;
          awaiting <= 1'b0;
          started <= awaiting && (frame_late || started);
        end else if (frame_check && !frame_restart && edge_before && !edge_mode[side] && !awaiting) begin
          seeking <= 1'b1;
          started <= 1'b0;
        end else begin
          if (frame_late) begin
            started <= 1'b1;
          end
          if (consume && seeking) begin
            seeking <= 1'b0;
            offset <= record_parity ^ take_parity;
          end
        end

        // answer a neighbour's restart unless it answers our own, and never on an edge side
        if (restart_word) begin
          announced <= 1'b0;
        end
        if (restart_word && !announced && !ready_edge[side]) begin
          restart_pending[side] <= 1'b1;
        end else if (restart_load) begin
          restart_pending[side] <= 1'b0;
        end
      end
    end

    // subtract tap pairs as the data words arrive
    tdp_clock_gate header_gate (
      .clk       (clk),
      .enable    (header_word && header_collect),
      .scan_en   (scan_en),
      .gated_clk (header_clock)
    );

    tdp_clock_gate pair_gate (
      .clk       (clk),
      .enable    (accept && data_word && !word_index[0]),
      .scan_en   (scan_en),
      .gated_clk (pair_clock)
    );

    tdp_clock_gate record_gate (
      .clk       (clk),
      .enable    (accept && data_word && word_index[0]),
      .scan_en   (scan_en),
      .gated_clk (record_clock)
    );

    always_ff @(posedge header_clock) begin
      record_row <= word[8:0];
      record_parity <= word[9];
    end

    always_ff @(posedge pair_clock) begin
      pair <= {1'b0, word[23:12], 1'b0, word[11:0]};
    end

    always_ff @(posedge record_clock) begin
      record[3] <= pair[25:13] - {1'b0, word[23:12]};
      record[2] <= pair[12:0] - {1'b0, word[11:0]};
      record[1:0] <= record[3:2];
    end

    // three rows, newest first
    assign dummy = take_flush || edge_mode[side];
    assign first_row = (take_row == 9'd0);
    assign available[side] = dummy || (seeking ? (record_full || !first_row || !started) : record_full);
    assign consume = take[side] && !dummy && record_full && (!seeking || first_row);
    // a record held from halo mode is never used in edge mode and must not outlive it, or it would be
    // taken for row 0 once the side leaves edge mode
    assign drop = take[side] && edge_mode[side];
    assign match = (record_row == take_row) && ((record_parity ^ offset) == take_parity);

    tdp_clock_gate rows_gate (
      .clk       (clk),
      .enable    (take[side]),
      .scan_en   (scan_en),
      .gated_clk (rows_clock)
    );

    always_ff @(posedge rows_clock) begin
      kept_rows[2] <= kept_rows[1];
      kept_rows[1] <= kept_rows[0];
      kept_rows[0] <= record;
    end

    assign rows[side] = kept_rows;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        good[side] <= '1;
      end else if (take[side]) begin
        good[side] <= {good[side][1:0], dummy || (seeking ? consume : match)};
      end
    end

    // transmit header then four data words, or a restart word alone
    assign out_transfer = out_valid[side] && out_ready[side];
    assign restart_load = running && restart_pending[side] && !out_valid[side] && !send[side];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        send_index <= '0;
      end else if (send[side]) begin
        send_index <= '0;
      end else if (restart_load) begin
        send_index <= 3'd4;
      end else if (out_transfer) begin
        send_index <= send_index + 3'd1;
      end
    end

    tdp_clock_gate out_gate (
      .clk       (clk),
      .enable    (send[side] || restart_load || out_transfer),
      .scan_en   (scan_en),
      .gated_clk (out_clock)
    );

    always_ff @(posedge clk) begin
      if (!running) begin
        out_valid[side] <= 1'b0;
      end else if ((send[side] && !edge_mode[side]) || restart_load) begin
        out_valid[side] <= 1'b1;
      end else if (out_transfer && (send_index == 3'd4)) begin
        out_valid[side] <= 1'b0;
      end
    end

    always_ff @(posedge out_clock) begin
      if (send[side]) begin
        sent_word <= {HEADER, 14'd0, send_parity, send_row};
      end else if (restart_load) begin
        sent_word <= {RESTART, 24'd0};
      end else begin
        sent_word <= {DATA, send_index[1:0], send_data[24*send_index[1:0] +: 24]};
      end
    end

    assign out_data[side] = sent_word;
  end

endmodule
