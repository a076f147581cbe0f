// ============================================================================
// flush_example.sv : small block for scan flush self-test
// ============================================================================

module flush_example (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,

  input  logic       load,
  input  logic [7:0] data_in,
  output logic [7:0] data_out,
  output logic       strobe
);

  logic [7:0] count;
  logic [7:0] held;
  logic       held_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 8'd1;
    end
  end

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (load),
    .SCE  (scan_en),
    .GCLK (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= data_in;
    end
  end

  // Launched on the falling edge
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_out <= '0;
      strobe   <= 1'b0;
    end else begin
      data_out <= held ^ count;
      strobe   <= &count;
    end
  end

  // Tied until the chains are stitched
  assign scan_out = 2'b00;

endmodule
