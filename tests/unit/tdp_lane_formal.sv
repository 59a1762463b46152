// Between its three pivot steps the lane's normalisation registers already hold what a load of the current pivot
// would give, and a bad pivot has already set the saturation flag. A normalise enable that is high in every busy
// step therefore changes no output.
module tdp_lane_normalise_check (
  input logic               clk,
  input logic               rst_n,
  input logic               scan_en,
  input logic               busy,
  input logic [5:0]         step,
  input logic signed [19:0] pivot,
  input logic [18:0]        shifted,
  input logic [4:0]         leading,
  input logic [17:0]        mantissa,
  input logic               pivot_bad,
  input logic [4:0]         exponent,
  input logic               out_saturated
);

  logic bad;
  logic between;
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign bad = pivot[19] || pivot == '0;
  assign between = busy && !(step == 6'd0 || step == 6'd10 || step == 6'd20);

  always_comb begin
    assume (!scan_en);
    if (!started) begin
      assume (!rst_n);
    end
    if (between) begin
      assert (mantissa == shifted[17:0]);
      assert (pivot_bad == bad);
      assert (exponent == (bad ? 5'd0 : 5'd18 - leading));
      if (bad) begin
        assert (out_saturated);
      end
    end
  end

endmodule

bind tdp_lane tdp_lane_normalise_check normalise_check (.*);

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic open_gate;

  always_latch begin
    if (!CLK) begin
      open_gate = GATE || SCE;
    end
  end

  assign GCLK = CLK && open_gate;

endmodule

// outputs left undriven, so that the script makes them free in every cycle
module tdp_mac (
  input  logic               clk,
  input  logic signed [19:0] multiplicand,
  input  logic signed [19:0] multiplier,
  input  logic signed [19:0] addend,
  input  logic               negate,
  input  logic        [4:0]  shift,
  output logic signed [19:0] result,
  output logic               saturated
);

endmodule
