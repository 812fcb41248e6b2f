// Clock gate and latch models for the scan shift bench

// Yosys builds no model from a clock gate's statetable and writes latches as plain always
// blocks, so these cells are written by hand from the functions in the kit's Liberty.

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_latched;

  // Hold the enable while the clock is high
  always_latch
    if (!CLK) enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable_latched;

  always_latch
    if (!CLK) enable_latched = GATE;

  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_dlhq_1 (input D, input GATE, output Q);
  reg state;

  always_latch
    if (GATE) state = D;

  assign Q = state;
endmodule

module sg13g2_dlhr_1 (input D, input GATE, input RESET_B, output Q, output Q_N);
  reg state;

  always_latch
    if (!RESET_B) state = 1'b0;
    else if (GATE) state = D;

  assign Q = state;
  assign Q_N = ~state;
endmodule

module sg13g2_dlhrq_1 (input D, input GATE, input RESET_B, output Q);
  reg state;

  always_latch
    if (!RESET_B) state = 1'b0;
    else if (GATE) state = D;

  assign Q = state;
endmodule

module sg13g2_dllr_1 (input D, input GATE_N, input RESET_B, output Q, output Q_N);
  reg state;

  always_latch
    if (!RESET_B) state = 1'b0;
    else if (!GATE_N) state = D;

  assign Q = state;
  assign Q_N = ~state;
endmodule

module sg13g2_dllrq_1 (input D, input GATE_N, input RESET_B, output Q);
  reg state;

  always_latch
    if (!RESET_B) state = 1'b0;
    else if (!GATE_N) state = D;

  assign Q = state;
endmodule
