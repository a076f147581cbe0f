// =============================================================================
// fce_tile_partial.sv : one link's lane-to-partial add, rounded and saturated
// =============================================================================

// The C9 add of the two lanes' sums of one link, with the rounding constant,
// the shift by 10 and the saturation to the 24-bit partial. It stands in a
// module of its own so that synthesis can keep its adders apart from the
// rest of the tile (see the tile's synthesis script): mapped with the rest,
// the adds became a ripple of about 30 gates, which missed setup on the
// routed tile (run T18, sign-off run S33: -0.14452 ns from
// g_lane1.u_lane1.sum_q to part_data).
module fce_tile_partial (
  input  logic [32:0] lane0_i,
  input  logic [32:0] lane0_q,
  input  logic [32:0] lane1_i,
  input  logic [32:0] lane1_q,
  output logic [47:0] partial
);

  function automatic logic [23:0] round_partial(input logic signed [34:0] total);
    logic signed [24:0] shifted;
    shifted = total[34:10];
    if (shifted > 25'sh7fffff)
      round_partial = 24'h7fffff;
    else if (shifted < -25'sh800000)
      round_partial = 24'h800000;
    else
      round_partial = shifted[23:0];
  endfunction

  logic [34:0] total_i;
  logic [34:0] total_q;

  assign total_i = 35'($signed(lane0_i)) + 35'($signed(lane1_i)) + 35'd512;
  assign total_q = 35'($signed(lane0_q)) + 35'($signed(lane1_q)) + 35'd512;
  assign partial = {round_partial(total_i), round_partial(total_q)};

endmodule
