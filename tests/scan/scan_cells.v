`timescale 1ns/10ps

// copies of sg13g2_sdfrbpq_1 and _2 that the run script binds to the netlist's scan flops
// They use the PDK's own primitives and add 100 ps from clock to Q. The PDK models switch Q with no delay,
// so a flop behind zero-delay clock tree buffers, a clock gate or the ring clock mux sees its clock a few
// delta cycles late and samples SCD after the previous flop has already changed.

module scan_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  reg notifier;
  wire data, reset, state, zero;

  ihp_mux2 (data, D, SCD, SCE);
  not (reset, RESET_B);
  buf (zero, 0);
  ihp_dff_r (state, notifier, CLK, data, reset, zero);
  buf #0.1 (Q, state);
endmodule

module scan_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  reg notifier;
  wire data, reset, state, zero;

  ihp_mux2 (data, D, SCD, SCE);
  not (reset, RESET_B);
  buf (zero, 0);
  ihp_dff_r (state, notifier, CLK, data, reset, zero);
  buf #0.1 (Q, state);
endmodule
