// ============================================================================
// fce_rx_lane.sv : receive lane deserializer and word handshake
// ============================================================================

module fce_rx_lane (
  input  logic        scan_en,

  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        rx_frame,
  input  logic [3:0]  rx_data,

  input  logic        core_clk,
  input  logic        reg_rst_n,
  input  logic        soft_reset_active,
  output logic        lane_ready,
  output logic        word_valid,
  output logic [47:0] word
);

  // --------------------------------------------------------------------------
  // Pad capture
  // --------------------------------------------------------------------------

  logic       rise_frame;
  logic [3:0] rise_data;
  logic [3:0] fall_data;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rise_frame <= 1'b0;
      rise_data  <= '0;
    end else begin
      rise_frame <= rx_frame;
      rise_data  <= rx_data;
    end
  end

  always_ff @(negedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      fall_data <= '0;
    end else begin
      fall_data <= rx_data;
    end
  end

  // --------------------------------------------------------------------------
  // Deserializer
  // --------------------------------------------------------------------------

  // Each rising edge completes one pair of beats: the rising beat captured
  // one edge earlier and the falling beat between them. pair_count is 0
  // while no word is open.
  logic [39:0] shift;
  logic [2:0]  pair_count;
  logic        word_done;
  logic        hold_clk;
  logic [47:0] hold;
  logic        word_toggle;

  assign word_done = ~rise_frame & (pair_count == 3'd5);

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      shift       <= '0;
      pair_count  <= '0;
      word_toggle <= 1'b0;
    end else begin
      shift <= {shift[31:0], rise_data, fall_data};

      if (rise_frame) begin
        pair_count <= 3'd1;
      end else if (word_done) begin
        pair_count <= 3'd0;
      end else if (pair_count != 3'd0) begin
        pair_count <= pair_count + 3'd1;
      end

      if (word_done) begin
        word_toggle <= ~word_toggle;
      end
    end
  end

  fce_clock_gate u_hold_gate (
    .clk         (rx_clk),
    .enable      (word_done),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      hold <= '0;
    end else begin
      hold <= {shift, rise_data, fall_data};
    end
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic toggle_synced;
  logic toggle_seen;
  logic reset_released;

  fce_sync u_toggle_sync (
    .clk      (core_clk),
    .rst_n    (reg_rst_n),
    .async_in (word_toggle),
    .sync_out (toggle_synced)
  );

  fce_sync u_reset_view_sync (
    .clk      (core_clk),
    .rst_n    (reg_rst_n),
    .async_in (rx_rst_n),
    .sync_out (reset_released)
  );

  // The soft reset request is checked as well as the synchronized view,
  // because the lane clears its toggle as soon as the request rises and the
  // view follows two cycles later.
  assign lane_ready = reset_released & ~soft_reset_active;

  always_ff @(posedge core_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_synced;
    end
  end

  assign word_valid = lane_ready & (toggle_synced ^ toggle_seen);
  assign word       = hold;

endmodule
