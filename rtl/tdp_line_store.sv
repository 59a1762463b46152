module tdp_line_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_valid,
  input  logic [7:0]  request_column,
  input  logic        request_parity,
  input  logic        request_write,
  input  logic        request_reread,
  input  logic [95:0] request_data,

  output logic        column_valid,
  input  logic        column_taken,
  output logic [95:0] column_top,
  output logic [95:0] column_middle,
  output logic [95:0] column_bottom
);

  logic [7:0]  address;
  logic [95:0] write_data;
  logic        parity;
  logic        write;
  logic        reread;
  logic        read_cycle;
  logic        write_cycle;
  logic [1:0][1:0] enable;
  logic [1:0][1:0] write_enable;
  logic        read_enable;
  logic [1:0][1:0][47:0] read_data;
  logic [1:0][95:0] captured;
  logic [1:0][95:0] kept;
  logic [95:0] same_row;
  logic [95:0] other_row;

  // request registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
      parity <= 1'b0;
      write <= 1'b0;
      reread <= 1'b0;
    end else if (request_valid) begin
      address <= request_column;
      parity <= request_parity;
      write <= request_write;
      reread <= request_reread;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      write_data <= request_data;
    end
  end

  // read all four, then write the two of the row parity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_cycle <= 1'b0;
      write_cycle <= 1'b0;
      column_valid <= 1'b0;
      enable <= '0;
      write_enable <= '0;
      read_enable <= 1'b0;
    end else begin
      read_cycle <= request_valid;
      write_cycle <= read_cycle;
      read_enable <= request_valid;
      for (int p = 0; p < 2; p++) begin
        for (int s = 0; s < 2; s++) begin
          enable[p][s] <= request_valid || (read_cycle && write && (parity == p[0]));
          write_enable[p][s] <= read_cycle && write && (parity == p[0]);
        end
      end
      if (write_cycle) begin
        column_valid <= 1'b1;
      end else if (column_taken) begin
        column_valid <= 1'b0;
      end
    end
  end

  // memories sram[p][s]
  for (genvar p = 0; p < 2; p++) begin : gen_parity
    for (genvar s = 0; s < 2; s++) begin : gen_subframe
      tdp_sram_256x48 sram (
        .clk        (clk),
        .enable     (enable[p][s]),
        .write      (write_enable[p][s]),
        .read       (read_enable),
        .address    (address),
        .write_data (write_data[48*s +: 48]),
        .read_data  (read_data[p][s])
      );
    end
  end

  // The capture registers load every cycle with nothing in front of them, because the macro's
  // clock-to-output leaves no room for an enable. The macro holds its output until the next read,
  // and the next read is only requested after the column has been taken.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      captured[p] <= {read_data[p][1], read_data[p][0]};
    end
  end

  assign same_row = parity ? captured[1] : captured[0];
  assign other_row = parity ? captured[0] : captured[1];

  // columns 0 and 1 of row r-2
  always_ff @(posedge clk) begin
    if (column_valid && column_taken && !reread && (address[7:1] == 7'd0)) begin
      kept[address[0]] <= same_row;
    end
  end

  assign column_top = reread ? kept[address[0]] : same_row;
  assign column_middle = other_row;
  assign column_bottom = reread ? same_row : write_data;

endmodule
