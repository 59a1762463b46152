module tdp_dispatch
  import tdp_pkg::*;
#(
  parameter int WIDTH = 256,
  parameter int DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        pixel_valid,
  output logic                        pixel_ready,
  input  logic [WIDTH-1:0]            pixel_data,
  output logic [LANES-1:0]            lane_valid,
  input  logic [LANES-1:0]            lane_ready,
  output logic [LANES-1:0][WIDTH-1:0] lane_data
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int LANE_WIDTH = (LANES > 1) ? $clog2(LANES) : 1;

  logic [DEPTH-1:0][WIDTH-1:0] queue;
  logic [POINTER_WIDTH-1:0]    write_pointer;
  logic [POINTER_WIDTH-1:0]    read_pointer;
  logic [POINTER_WIDTH:0]      count;
  logic [LANE_WIDTH-1:0]       next_lane;
  logic                        push;
  logic                        pop;

  // queue
  assign pixel_ready = (count != DEPTH[POINTER_WIDTH:0]);
  assign push = pixel_valid && pixel_ready;
  assign pop = |(lane_valid & lane_ready);

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= pixel_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_WIDTH + 1)'(push) - (POINTER_WIDTH + 1)'(pop);
    end
  end

  // round-robin hand-over
  // the next lane is strictly the one after the last, never any free lane, so that lanes finish in pixel order
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane] = (count != '0) && (next_lane == LANE_WIDTH'(lane));
      lane_data[lane] = queue[read_pointer];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_lane <= '0;
    end else if (pop) begin
      next_lane <= (next_lane == LANE_WIDTH'(LANES - 1)) ? '0 : next_lane + 1'b1;
    end
  end

endmodule
