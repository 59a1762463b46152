module tdp_dispatch
  import tdp_pkg::*;
#(
  parameter int WIDTH = 193,
  parameter int DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        pixel_valid,
  output logic                        pixel_ready,
  input  logic [WIDTH-1:0]            pixel_data,
  output logic [LANES-1:0]            lane_valid,
  input  logic [LANES-1:0]            lane_ready,
  output logic [LANES-1:0][WIDTH-1:0] lane_data,
  input  logic                        scan_en
);

  // The queue has a whole number of entries per lane. Pixel n is written to entry n mod ENTRIES and handed to lane
  // n mod LANES, so every entry feeds one lane only and the lanes need no read multiplexer.
  localparam int ROUNDS = (DEPTH + LANES - 1) / LANES;
  localparam int ENTRIES = ROUNDS * LANES;
  localparam int POINTER_WIDTH = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;
  localparam int LANE_WIDTH = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int ROUND_WIDTH = (ROUNDS > 1) ? $clog2(ROUNDS) : 1;

  logic [ENTRIES-1:0][WIDTH-1:0] queue;
  logic [ENTRIES-1:0]            full;
  logic [POINTER_WIDTH-1:0]      write_pointer;
  logic [LANE_WIDTH-1:0]         next_lane;
  logic [LANES-1:0][ROUND_WIDTH-1:0] lane_round;
  logic [LANES-1:0][ROUNDS-1:0]  lane_full;
  logic                          push;
  logic [LANES-1:0]              take;

  // queue entries, each clocked only when written
  assign pixel_ready = !full[write_pointer];
  assign push = pixel_valid && pixel_ready;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : slot
    logic             entry_clock;
    logic [WIDTH-1:0] record;

    tdp_clock_gate gate (
      .clk       (clk),
      .enable    (push && (write_pointer == POINTER_WIDTH'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      record <= pixel_data;
    end

    assign queue[entry] = record;
  end

  // round-robin hand-over
  // the next lane is strictly the one after the last, never any free lane, so that lanes finish in pixel order
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int round = 0; round < ROUNDS; round++) begin
        lane_full[lane][round] = full[round * LANES + lane];
      end
      lane_valid[lane] = (next_lane == LANE_WIDTH'(lane)) && lane_full[lane][lane_round[lane]];
      lane_data[lane] = queue[lane_round[lane] * LANES + lane];
      take[lane] = lane_valid[lane] && lane_ready[lane];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= '0;
      write_pointer <= '0;
      next_lane <= '0;
      lane_round <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (push && write_pointer == POINTER_WIDTH'(entry)) begin
          full[entry] <= 1'b1;
        end else if (take[entry % LANES] && lane_round[entry % LANES] == ROUND_WIDTH'(entry / LANES)) begin
          full[entry] <= 1'b0;
        end
      end
      if (|take) begin
        next_lane <= (next_lane == LANE_WIDTH'(LANES - 1)) ? '0 : next_lane + 1'b1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (take[lane]) begin
          lane_round[lane] <= (lane_round[lane] == ROUND_WIDTH'(ROUNDS - 1)) ? '0 : lane_round[lane] + 1'b1;
        end
      end
    end
  end

endmodule
