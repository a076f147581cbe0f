// ============================================================================
// fce_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module fce_reset_sync (
  input  logic clk,
  input  logic request_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge request_n) begin
    if (!request_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Test mode hands the pad reset straight to the flops so that scan controls it
  assign rst_n = test_mode ? request_n : second_stage;

endmodule
