// =============================================================================
// fce_tile_pages.sv : tap counts, append and clear of pages
// =============================================================================

module fce_tile_pages #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  append,
  input  logic                  clear,
  input  logic                  page,
  input  logic                  parity,
  input  logic                  active,
  input  logic                  armed,
  output logic                  done,
  output logic                  refused,

  input  logic [LANES-1:0]      busy,
  output logic [LANES-1:0]      write,
  output logic [5:0]            write_address,

  output logic [LANES-1:0][4:0] taps_page0,
  output logic [LANES-1:0][4:0] taps_page1
);

  localparam logic [4:0] MAX_TAPS = 5'd26;

  // ---------------------------------------------------------------------------
  // Request checks
  // ---------------------------------------------------------------------------

  logic [LANES-1:0] lane_select;
  logic [4:0]       append_taps;
  logic             append_refused;
  logic             clear_refused;

  // With one lane every tap goes to lane 0, whatever its offset parity
  always_comb begin
    lane_select = '0;
    append_taps = 5'd0;
    for (int lane = 0; lane < LANES; lane++)
      if (LANES == 1 || parity == lane[0]) begin
        lane_select[lane] = 1'b1;
        append_taps       = page ? taps_page1[lane] : taps_page0[lane];
      end
  end

  assign append_refused = (page == active) | armed | (append_taps == MAX_TAPS);
  assign clear_refused  = (page == active) | armed;

  // ---------------------------------------------------------------------------
  // Entry write
  // ---------------------------------------------------------------------------

  // An accepted entry waits for a cycle in which its lane reads no tap
  logic             pending;
  logic             pending_page;
  logic [LANES-1:0] pending_lane;
  logic [4:0]       write_taps;

  assign write   = pending_lane & ~busy & {LANES{pending}};

  always_comb begin
    write_taps = 5'd0;
    for (int lane = 0; lane < LANES; lane++)
      if (pending_lane[lane])
        write_taps = pending_page ? taps_page1[lane] : taps_page0[lane];
  end

  assign write_address = {pending_page, write_taps};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pending      <= 1'b0;
      pending_page <= 1'b0;
      pending_lane <= '0;
    end else if (append && !append_refused) begin
      pending      <= 1'b1;
      pending_page <= page;
      pending_lane <= lane_select;
    end else if (|write) begin
      pending      <= 1'b0;
    end

  // ---------------------------------------------------------------------------
  // Tap counts
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      taps_page0 <= '0;
      taps_page1 <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (write[lane] && !pending_page)
          taps_page0[lane] <= taps_page0[lane] + 5'd1;
        if (write[lane] && pending_page)
          taps_page1[lane] <= taps_page1[lane] + 5'd1;
        if (clear && !clear_refused && !page)
          taps_page0[lane] <= 5'd0;
        if (clear && !clear_refused && page)
          taps_page1[lane] <= 5'd0;
      end
    end

  // ---------------------------------------------------------------------------
  // Answer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      done    <= 1'b0;
      refused <= 1'b0;
    end else begin
      done    <= (append & append_refused) | clear | (|write);
      refused <= (append & append_refused) | (clear & clear_refused);
    end

endmodule
