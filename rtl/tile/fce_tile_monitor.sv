// =============================================================================
// fce_tile_monitor.sv : sample occupancy, latency and overrun
// =============================================================================

module fce_tile_monitor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       write,
  input  logic       marker,
  input  logic       sample_end,
  input  logic       overrun,
  output logic [5:0] cycles,
  output logic [5:0] latency,
  output logic       overrun_seen
);

  // Times are taken modulo 64, which is above the largest span measured
  logic [5:0] now;
  logic [5:0] write_time;
  logic [5:0] marker_write_time;
  logic [5:0] occupancy;
  logic [5:0] delay;

  assign occupancy = now - write_time + 6'd1;
  assign delay     = now - marker_write_time + 6'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      now               <= 6'd0;
      write_time        <= 6'd0;
      marker_write_time <= 6'd0;
    end else begin
      now <= now + 6'd1;
      if (write)
        write_time <= now;
      if (marker)
        marker_write_time <= write_time;
    end

  // ---------------------------------------------------------------------------
  // Largest values since clear
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cycles       <= 6'd0;
      latency      <= 6'd0;
      overrun_seen <= 1'b0;
    end else begin
      if (clear)
        cycles <= marker ? occupancy : 6'd0;
      else if (marker && occupancy > cycles)
        cycles <= occupancy;

      if (clear)
        latency <= sample_end ? delay : 6'd0;
      else if (sample_end && delay > latency)
        latency <= delay;

      if (clear)
        overrun_seen <= overrun;
      else if (overrun)
        overrun_seen <= 1'b1;
    end

endmodule
