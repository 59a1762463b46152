module tdp_lane_formal_top (
  input          rst_n,
  input          in_valid,
  input  [179:0] in_sums,
  input  [12:0]  in_tag,
  input          out_ready,
  input          scan_en
);

  // clk toggles in every solver step, so that k-induction sees whole cycles
  (* gclk *) wire global_clock;
  reg clk = 1'b0;

  always @(posedge global_clock) begin
    clk <= !clk;
  end

  wire        in_ready;
  wire        out_valid;
  wire [19:0] out_i;
  wire [19:0] out_q;
  wire [19:0] out_v;
  wire        out_saturated;
  wire [12:0] out_tag;

  tdp_lane lane (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_sums       (in_sums),
    .in_tag        (in_tag),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_i         (out_i),
    .out_q         (out_q),
    .out_v         (out_v),
    .out_saturated (out_saturated),
    .out_tag       (out_tag),
    .scan_en       (scan_en)
  );

endmodule
