module tdp_halo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        halo_enable,
  input  logic [1:0]  edge_west,
  input  logic [1:0]  edge_east,
  input  logic        row_bank,

  input  logic        frame_start,
  input  logic        frame_parity,
  input  logic        position_started,
  input  logic        position_early,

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

  typedef enum logic [1:0] {
    TRACKING,
    OWN_PAIRING,
    NEIGHBOUR_PAIRING,
    NORMAL
  } link_state_t;

  logic       running;
  logic       frame_check;
  logic       port_bank;
  logic       start_due;
  logic [1:0] edge_mode;
  logic [1:0] port_edge;
  logic [1:0] in_valid;
  logic [1:0] in_offered;
  logic [1:0][27:0] in_data;
  logic [1:0] in_ready;
  logic [1:0] out_valid;
  logic [1:0][27:0] out_data;
  logic [1:0] out_ready;
  logic [1:0] send;
  logic [1:0] start_send;
  logic [1:0] take;
  logic [1:0] available;
  logic [1:0][2:0][3:0][12:0] rows;
  logic [1:0][2:0] good;
  logic [1:0] restart_pending;
  logic       next_parity;

  // the bank of a new frame is loaded on the edge after frame_start, so the port's frame and its edge
  // mode are judged a cycle later, in step with a word taken on the edge after pixel (0, 0)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      frame_check <= 1'b0;
      port_bank <= 1'b1;
      start_due <= 1'b1;
    end else begin
      running <= 1'b1;
      frame_check <= frame_start;
      port_bank <= frame_parity;
      if (west_send) begin
        start_due <= 1'b0;
      end
    end
  end

  // side 0 is west, side 1 is east
  assign edge_mode = {edge_east[row_bank], edge_west[row_bank]};
  assign port_edge = {edge_east[port_bank], edge_west[port_bank]};

  // frame parity of the next pixel at the port
  assign next_parity = position_started ? frame_parity : !frame_parity;

  // register every input word at its port before decoding it, because the input budget leaves no
  // time for the tap subtraction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_offered <= '0;
    end else begin
      in_valid <= {halo_east_in_valid && in_ready[1], halo_west_in_valid && in_ready[0]};
      in_offered <= {halo_east_in_valid, halo_west_in_valid};
    end
  end

  always_ff @(posedge clk) begin
    in_data <= {halo_east_in_data, halo_west_in_data};
  end

  assign out_ready = {halo_east_out_ready, halo_west_out_ready};
  assign send = {east_send, west_send};
  assign start_send = {west_send && start_due && !edge_mode[1], 1'b0};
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
    link_state_t state;
    link_state_t state_frame;
    link_state_t state_next;
    logic        accept;
    logic [27:0] word;
    logic        restart_word;
    logic        restart_offered;
    logic        header_word;
    logic        zero_header;
    logic        start_header;
    logic        data_word;
    logic        collecting;
    logic [1:0]  word_index;
    logic        collecting_next;
    logic [1:0]  word_index_next;
    logic        collect;
    logic        last_next;
    logic        record_done;
    logic        record_full;
    logic        record_full_next;
    logic        kept;
    logic        kept_next;
    logic        entering_own;
    logic        held;
    logic        pairing_states;
    logic        classified;
    logic        classify;
    logic        pending_start;
    logic        zero_done;
    logic        pair_current;
    logic        offset;
    logic [25:0] pair;
    logic [3:0][12:0] record;
    logic [8:0]  record_row;
    logic        record_parity;
    logic        first_row;
    logic        dummy;
    logic        consume;
    logic        match;
    logic [2:0]  send_index;
    logic        out_transfer;
    logic        restart_load;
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
    assign restart_offered = in_offered[side] && !accept && (word[27:24] == RESTART);
    assign header_word = accept && (word[27:24] == HEADER);
    assign zero_header = header_word && (word[8:0] == 9'd0);
    assign start_header = header_word && word[10];
    assign data_word = accept && collecting && !(entering_own && !kept) && (word[27:24] == {DATA, word_index});
    
    // a frame start seen at the port moves the link before the word judged in the same cycle
    always_comb begin
      state_frame = state;
      if (frame_check) begin
        if (port_edge[side]) begin
          state_frame = TRACKING;
        end else if (state == TRACKING) begin
          state_frame = OWN_PAIRING;
        end
      end
    end

    // which headers start a record in each state
    assign entering_own = (state == TRACKING) && (state_frame == OWN_PAIRING);
    assign pairing_states = (state_frame == OWN_PAIRING) || (state_frame == NEIGHBOUR_PAIRING);
    assign held = record_full || (entering_own && kept && !collecting);
    assign collect = !restart_word && (pairing_states ? (zero_header && !start_header && !held)
                                                      : (header_word && !start_header));
    assign classify = (state_frame == NEIGHBOUR_PAIRING) && zero_header && !classified && !restart_word;

    // a header always starts a record and a restart word ends one, other words are ignored. on entering
    // own pairing the east side goes on with the row-0 record that it kept while tracking
    always_comb begin
      collecting_next = collecting && !(entering_own && !kept);
      word_index_next = word_index;
      if (restart_word || (header_word && !collect)) begin
        collecting_next = 1'b0;
      end else if (collect) begin
        collecting_next = 1'b1;
        word_index_next = '0;
      end else if (data_word) begin
        word_index_next = word_index + 2'd1;
        if (word_index == 2'd3) begin
          collecting_next = 1'b0;
        end
      end
    end

    assign record_done = data_word && (word_index == 2'd3);
    assign first_row = (take_row == 9'd0);
    assign dummy = take_flush || edge_mode[side];
    assign match = (record_row == take_row) && ((record_parity ^ offset) == take_parity);

    // link state and the record held for the window
    always_comb begin
      state_next = state_frame;
      kept_next = kept;
      record_full_next = record_full;
      if ((state != TRACKING) && (state_frame == TRACKING)) begin
        record_full_next = 1'b0;
      end
      if (entering_own) begin
        kept_next = 1'b0;
        record_full_next = kept && !collecting;
      end

      if ((state_frame == TRACKING) && header_word) begin
        kept_next = (side == 1) && zero_header && !start_header;
      end
      if (record_done && (state_frame != TRACKING)) begin
        record_full_next = 1'b1;
      end

      if (consume) begin
        record_full_next = 1'b0;
        state_next = NORMAL;
      end

      // a row-0 record held while the neighbour restarts is dropped, so that the restart word is taken at
      // once and ahead of the neighbour's new row-0 record, not at the own row 0 end
      if (restart_offered && (record_row == 9'd0)) begin
        record_full_next = 1'b0;
      end

      if (restart_word) begin
        kept_next = 1'b0;
        record_full_next = 1'b0;
        if (state_frame != TRACKING) begin
          state_next = NEIGHBOUR_PAIRING;
        end
      end
    end

    // a word taken now is judged next cycle, so ready falls while the next word can complete a record
    assign last_next = collecting_next && (word_index_next == 2'd3);

    always_ff @(posedge clk) begin
      in_ready[side] <= running && halo_enable && ((state_next == TRACKING) ||
                        (!record_full_next && !(in_ready[side] && last_next)));
    end

    record_not_overrun: assert property (@(posedge clk) !(accept && record_full && (state == NORMAL)));

    // row 0 of the port's frame has ended once its take is done
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        zero_done <= 1'b0;
      end else if (frame_start) begin
        zero_done <= 1'b0;
      end else if (take[side] && first_row && !take_flush) begin
        zero_done <= 1'b1;
      end
    end

    // the neighbour's frame started at the header pairs with the port's frame of the next pixel while
    // fewer than 80 R of its pixels are taken and its row 0 has not ended, or else with the frame after it
    assign pair_current = position_started && position_early && (frame_start || !zero_done);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= TRACKING;
        collecting <= 1'b0;
        word_index <= '0;
        record_full <= 1'b0;
        kept <= 1'b0;
        classified <= 1'b0;
        pending_start <= 1'b0;
        offset <= 1'b0;
      end else begin
        state <= state_next;
        collecting <= collecting_next;
        word_index <= word_index_next;
        record_full <= record_full_next;
        kept <= kept_next;

        if (frame_check) begin
          pending_start <= 1'b0;
        end
        if (restart_word) begin
          classified <= 1'b0;
        end else if (classify) begin
          classified <= 1'b1;
          pending_start <= !pair_current;
          offset <= word[9] ^ next_parity ^ (position_started && !pair_current);
        end
        if (consume && (state == OWN_PAIRING)) begin
          offset <= record_parity ^ take_parity;
        end
      end
    end

    // subtract tap pairs as the data words arrive
    tdp_clock_gate header_gate (
      .clk       (clk),
      .enable    (collect),
      .scan_en   (scan_en),
      .gated_clk (header_clock)
    );

    tdp_clock_gate pair_gate (
      .clk       (clk),
      .enable    (data_word && !word_index[0]),
      .scan_en   (scan_en),
      .gated_clk (pair_clock)
    );

    tdp_clock_gate record_gate (
      .clk       (clk),
      .enable    (data_word && word_index[0]),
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

    // a side waits at a row end only for a record that is sure to come
    always_comb begin
      case (state)
        TRACKING: begin
          available[side] = 1'b1;
          consume = 1'b0;
        end
        OWN_PAIRING: begin
          available[side] = dummy || !first_row || record_full;
          consume = take[side] && !dummy && first_row && record_full;
        end
        NEIGHBOUR_PAIRING: begin
          available[side] = dummy || !first_row || !classified || pending_start || record_full;
          consume = take[side] && !dummy && first_row && classified && !pending_start && record_full;
        end
        default: begin
          available[side] = dummy || record_full;
          consume = take[side] && !dummy && record_full;
        end
      endcase
    end

    // three rows, newest first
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
        good[side] <= {good[side][1:0], dummy || (consume && ((state == OWN_PAIRING) || match))};
      end
    end

    // transmit header then four data words, or a restart word alone
    assign out_transfer = out_valid[side] && out_ready[side];
    assign restart_load = running && restart_pending[side] && !out_valid[side] && !send[side] && !start_send[side];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        restart_pending[side] <= 1'b1;
      end else if (restart_load) begin
        restart_pending[side] <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        send_index <= '0;
      end else if (send[side] || start_send[side]) begin
        send_index <= '0;
      end else if (restart_load) begin
        send_index <= 3'd4;
      end else if (out_transfer) begin
        send_index <= send_index + 3'd1;
      end
    end

    tdp_clock_gate out_gate (
      .clk       (clk),
      .enable    (send[side] || start_send[side] || restart_load || out_transfer),
      .scan_en   (scan_en),
      .gated_clk (out_clock)
    );

    always_ff @(posedge clk) begin
      if (!running) begin
        out_valid[side] <= 1'b0;
      end else if (((send[side] || start_send[side]) && !edge_mode[side]) || restart_load) begin
        out_valid[side] <= 1'b1;
      end else if (out_transfer && (send_index == 3'd4)) begin
        out_valid[side] <= 1'b0;
      end
    end

    always_ff @(posedge out_clock) begin
      if (send[side] || start_send[side]) begin
        sent_word <= {HEADER, 13'd0, start_send[side], send_parity, send_row};
      end else if (restart_load) begin
        sent_word <= {RESTART, 24'd0};
      end else begin
        sent_word <= {DATA, send_index[1:0], send_data[24*send_index[1:0] +: 24]};
      end
    end

    assign out_data[side] = sent_word;
  end

endmodule
