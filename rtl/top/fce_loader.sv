// ============================================================================
// fce_loader.sv : tap entry, page clear and swap requests
// ============================================================================

module fce_loader (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        append_request,
  input  logic        clear_request,
  input  logic        swap_request,
  input  logic [15:0] swap_request_target,
  input  logic [1:0]  entry_tile,
  input  logic        entry_page,
  input  logic [15:0] index,

  output logic        append_refused,
  output logic        clear_refused,
  output logic        swap_refused,
  output logic        swap_accepted,
  output logic [15:0] swap_accepted_target,

  output logic [3:0]  cfg_append,
  output logic [3:0]  cfg_clear,
  output logic        cfg_page,
  output logic        cfg_arm,
  output logic [15:0] cfg_target,
  input  logic [3:0]  cfg_done,
  input  logic [3:0]  cfg_refused,
  input  logic [3:0]  cfg_armed
);

  // --------------------------------------------------------------------------
  // Append and clear
  // --------------------------------------------------------------------------

  logic       busy;
  logic [1:0] busy_tile;
  logic       busy_clear;
  logic       answer;
  logic       issue;
  logic [3:0] tile_select;

  assign answer      = busy & cfg_done[busy_tile];
  assign issue       = (append_request | clear_request) & ~busy;
  assign tile_select = 4'd1 << entry_tile;

  // A request that arrives while a tile has not yet answered the previous
  // one is refused, since a tile takes only one request at a time.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy           <= 1'b0;
      busy_tile      <= '0;
      busy_clear     <= 1'b0;
      cfg_append     <= '0;
      cfg_clear      <= '0;
      cfg_page       <= 1'b0;
      append_refused <= 1'b0;
      clear_refused  <= 1'b0;
    end else begin
      cfg_append <= append_request & ~busy ? tile_select : 4'd0;
      cfg_clear  <= clear_request & ~busy ? tile_select : 4'd0;

      if (!busy) begin
        cfg_page <= entry_page;
      end

      if (issue) begin
        busy       <= 1'b1;
        busy_tile  <= entry_tile;
        busy_clear <= clear_request;
      end else if (answer) begin
        busy <= 1'b0;
      end

      append_refused <= (append_request & busy) | (answer & ~busy_clear & cfg_refused[busy_tile]);
      clear_refused  <= (clear_request & busy) | (answer & busy_clear & cfg_refused[busy_tile]);
    end
  end

  // --------------------------------------------------------------------------
  // Page swap
  // --------------------------------------------------------------------------

  // The target must lie 2 to 32767 samples after INDEX, modulo 65536
  logic [15:0] distance;
  logic        swap_allowed;

  assign distance     = swap_request_target - index;
  assign swap_allowed = (cfg_armed == 4'd0) & (distance >= 16'd2) & ~distance[15];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_arm       <= 1'b0;
      cfg_target    <= '0;
      swap_refused  <= 1'b0;
      swap_accepted <= 1'b0;
    end else begin
      cfg_arm       <= swap_request & swap_allowed;
      swap_accepted <= swap_request & swap_allowed;
      swap_refused  <= swap_request & ~swap_allowed;
      if (swap_request & swap_allowed) begin
        cfg_target <= swap_request_target;
      end
    end
  end

  assign swap_accepted_target = cfg_target;

endmodule
