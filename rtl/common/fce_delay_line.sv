// ============================================================================
// fce_delay_line.sv : chain of standard delay cells
// ============================================================================

module fce_delay_line #(
  parameter int STAGES = 1
) (
  input  logic signal_in,
  output logic signal_out
);

  logic [STAGES:0] tap;

  assign tap[0] = signal_in;

  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
    sg13g2_dlygate4sd3_1 u_cell (
      .A (tap[stage]),
      .X (tap[stage+1])
    );
  end

  assign signal_out = tap[STAGES];

endmodule
