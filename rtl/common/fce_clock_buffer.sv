// ============================================================================
// fce_clock_buffer.sv : fixed buffer for a generated clock root
// ============================================================================

module fce_clock_buffer (
  input  logic clk,
  output logic buffered_clk
);

  sg13g2_buf_2 u_cell (
    .A (clk),
    .X (buffered_clk)
  );

endmodule
