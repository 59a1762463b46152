module tdp_halo (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        edge_west,
  input  logic        edge_east,
  input  logic [8:0]  rows_per_frame,
  input  logic        frame_parity,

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

  output logic        west_record_valid,
  input  logic        west_pop,
  output logic [2:0][95:0] west_rows,
  output logic [2:0]  west_good,
  output logic        east_record_valid,
  input  logic        east_pop,
  output logic [2:0][95:0] east_rows,
  output logic [2:0]  east_good
);

  localparam logic [3:0] HEADER = 4'b0001;
  localparam logic [1:0] DATA = 2'b10;

  logic       running;
  logic [1:0] edge_mode;
  logic [1:0] in_valid;
  logic [1:0][27:0] in_data;
  logic [1:0] in_ready;
  logic [1:0] out_valid;
  logic [1:0][27:0] out_data;
  logic [1:0] out_ready;
  logic [1:0] send;
  logic [1:0] pop;
  logic [1:0] record_valid;
  logic [1:0][2:0][95:0] rows;
  logic [1:0][2:0] good;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // side 0 is west, side 1 is east
  assign edge_mode = {edge_east, edge_west};
  assign in_valid = {halo_east_in_valid, halo_west_in_valid};
  assign in_data = {halo_east_in_data, halo_west_in_data};
  assign out_ready = {halo_east_out_ready, halo_west_out_ready};
  assign send = {east_send, west_send};
  assign pop = {east_pop, west_pop};
  assign halo_west_in_ready = in_ready[0];
  assign halo_east_in_ready = in_ready[1];
  assign halo_west_out_valid = out_valid[0];
  assign halo_east_out_valid = out_valid[1];
  assign halo_west_out_data = out_data[0];
  assign halo_east_out_data = out_data[1];
  assign west_busy = out_valid[0];
  assign east_busy = out_valid[1];
  assign west_record_valid = record_valid[0];
  assign east_record_valid = record_valid[1];
  assign west_rows = rows[0];
  assign east_rows = rows[1];
  assign west_good = good[0];
  assign east_good = good[1];

  for (genvar side = 0; side < 2; side++) begin : gen_side
    logic        accept;
    logic [3:0]  word_type;
    logic [23:0] payload;
    logic [8:0]  expect_row;
    logic        expect_parity;
    logic        collecting;
    logic [1:0]  word_index;
    logic [3:0][23:0] assembly;
    logic        push;
    logic        push_good;
    logic        header_match;
    logic        record_valid_next;
    logic [95:0] hold;
    logic [2:0]  send_index;
    logic        out_transfer;
    logic        push_good_record;

    assign accept = in_valid[side] && in_ready[side];
    assign word_type = in_data[side][27:24];
    assign payload = in_data[side][23:0];
    assign header_match = (payload[8:0] == expect_row) && (payload[9] == expect_parity);

    // receive: one record per expected row, good or not
    always_comb begin
      push = 1'b0;
      push_good = 1'b0;
      if (accept && !edge_mode[side]) begin
        if (word_type == HEADER) begin
          push = !header_match;
        end else if (collecting && (word_type == {DATA, word_index}) && (word_index == 2'd3)) begin
          push = 1'b1;
          push_good = 1'b1;
        end
      end
      record_valid_next = (record_valid[side] && !pop[side]) || push;
    end

    always_ff @(posedge clk) begin
      in_ready[side] <= running && (edge_mode[side] || !record_valid_next);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        expect_row <= '0;
        expect_parity <= 1'b0;
        collecting <= 1'b0;
        word_index <= '0;
        record_valid[side] <= 1'b0;
        good[side] <= '0;
      end else if (edge_mode[side]) begin
        expect_row <= '0;
        expect_parity <= frame_parity;
        collecting <= 1'b0;
        record_valid[side] <= 1'b0;
      end else begin
        record_valid[side] <= record_valid_next;
        if (push) begin
          if (expect_row == rows_per_frame - 9'd1) begin
            expect_row <= '0;
            expect_parity <= !expect_parity;
          end else begin
            expect_row <= expect_row + 9'd1;
          end
        end
        if (accept) begin
          if (word_type == HEADER) begin
            collecting <= header_match;
            word_index <= '0;
          end else if (collecting && (word_type == {DATA, word_index})) begin
            collecting <= (word_index != 2'd3);
            word_index <= word_index + 2'd1;
          end else begin
            collecting <= 1'b0;
          end
        end
        if (pop[side]) begin
          good[side] <= {good[side][1:0], push_good_record};
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        push_good_record <= 1'b0;
      end else if (push) begin
        push_good_record <= push_good;
      end
    end

    always_ff @(posedge clk) begin
      if (accept && collecting && (word_type == {DATA, word_index})) begin
        assembly[word_index] <= payload;
      end
      if (pop[side]) begin
        rows[side][2] <= rows[side][1];
        rows[side][1] <= rows[side][0];
        rows[side][0] <= assembly;
      end
    end

    // transmit header then four data words
    assign out_transfer = out_valid[side] && out_ready[side];

    always_ff @(posedge clk) begin
      if (send[side] && !edge_mode[side]) begin
        hold <= send_data;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        send_index <= '0;
      end else if (send[side]) begin
        send_index <= '0;
      end else if (out_transfer) begin
        send_index <= send_index + 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!running || edge_mode[side]) begin
        out_valid[side] <= 1'b0;
      end else if (send[side]) begin
        out_valid[side] <= 1'b1;
      end else if (out_transfer && (send_index == 3'd4)) begin
        out_valid[side] <= 1'b0;
      end
      if (send[side]) begin
        out_data[side] <= {HEADER, 14'd0, send_parity, send_row};
      end else if (out_transfer) begin
        out_data[side] <= {DATA, send_index[1:0], hold[24*send_index[1:0] +: 24]};
      end
    end
  end

endmodule
