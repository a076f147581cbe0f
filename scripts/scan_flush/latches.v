// ============================================================================
// latches.v : IHP latch models for cycle simulation
// ============================================================================

// A latch that opens on the edge at which the next register captures must
// hand that register its old bit, as a flop does with its own clock-to-Q.
// The output therefore follows the state 1 ps late, after every register of
// that time step has sampled. Hold margin on such a path is left to timing.

`timescale 1ns/1ps

module sg13g2_dlhq_1 (
  input  D,
  input  GATE,
  output Q
);

  reg state;

  always @*
    if (GATE) state = D;

  assign #0.001 Q = state;

endmodule

module sg13g2_dlhrq_1 (
  input  D,
  input  RESET_B,
  input  GATE,
  output Q
);

  reg state;

  always @*
    if (!RESET_B) state = 1'b0;
    else if (GATE) state = D;

  assign #0.001 Q = state;

endmodule

module sg13g2_dlhr_1 (
  input  D,
  input  RESET_B,
  input  GATE,
  output Q,
  output Q_N
);

  reg state;

  always @*
    if (!RESET_B) state = 1'b0;
    else if (GATE) state = D;

  assign #0.001 Q   = state;
  assign #0.001 Q_N = ~state;

endmodule

module sg13g2_dllrq_1 (
  input  D,
  input  RESET_B,
  input  GATE_N,
  output Q
);

  reg state;

  always @*
    if (!RESET_B) state = 1'b0;
    else if (!GATE_N) state = D;

  assign #0.001 Q = state;

endmodule

module sg13g2_dllr_1 (
  input  D,
  input  RESET_B,
  input  GATE_N,
  output Q,
  output Q_N
);

  reg state;

  always @*
    if (!RESET_B) state = 1'b0;
    else if (!GATE_N) state = D;

  assign #0.001 Q   = state;
  assign #0.001 Q_N = ~state;

endmodule
