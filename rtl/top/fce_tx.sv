// ============================================================================
// fce_tx.sv : transmit lane serializers and forwarded clock
// ============================================================================

module fce_tx (
  input  logic        tx_ref,
  input  logic        tx_rst_n,
  input  logic        flush,

  input  logic [3:0]  fifo_level,
  input  logic [95:0] fifo_data,
  output logic        fifo_read,

  output logic        tx0_clk,
  output logic        tx0_frame,
  output logic [3:0]  tx0_data,
  output logic        tx1_clk,
  output logic        tx1_frame,
  output logic [3:0]  tx1_data,

  input  logic        core_clk,
  input  logic        reg_rst_n,
  input  logic        soft_reset_active,
  output logic        empty_event
);

  // Words queued before a drain starts
  localparam logic [3:0] START_LEVEL = 4'd4;

  // --------------------------------------------------------------------------
  // Forwarded clock
  // --------------------------------------------------------------------------

  logic divider;
  logic forward_clk;

  always_ff @(posedge tx_ref or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  // Generated clock tx_fwd is defined at this buffer's output
  fce_clock_buffer u_fwd_gate (
    .clk          (divider),
    .buffered_clk (forward_clk)
  );

  // The tx_ref pad passes a falling edge later than a rising one. These
  // delays give the forwarded clock, launched on rising edges, the same lag
  // as the data launched on falling edges.
  fce_delay_line u_fwd_delay0 (
    .signal_in  (forward_clk),
    .signal_out (tx0_clk)
  );

  fce_delay_line u_fwd_delay1 (
    .signal_in  (forward_clk),
    .signal_out (tx1_clk)
  );

  // --------------------------------------------------------------------------
  // Word sequencing
  // --------------------------------------------------------------------------

  // A beat is launched at every falling edge. The beat index is
  // {pair, divider}: even beats leave while divider is 0, so beat 0 is
  // centred on the next rising forwarded edge.
  logic [2:0]  pair;
  logic        word_end;
  logic        draining;
  logic        start;
  logic        next_word;
  logic        send;
  logic        underrun;
  logic        empty_toggle;
  logic        frame_next;
  logic [47:0] lane0_shift;
  logic [47:0] lane1_shift;

  // A stopped stream starts in the first divider phase with four words
  // queued rather than at a word boundary, so every start has the same
  // latency to within two tx_ref periods.
  assign word_end  = divider & (pair == 3'd5);
  assign start     = divider & ~draining & (fifo_level >= START_LEVEL);
  assign next_word = word_end & draining & (fifo_level != 4'd0);
  assign send      = start | next_word;
  assign fifo_read = send;

  // Only a drain that runs dry raises TX_EMPTY. Idle words sent while the
  // FIFO fills after a reset or an underrun do not raise it again. A flush
  // stops the drain without raising it, and the word in flight finishes.
  assign underrun  = word_end & draining & (fifo_level == 4'd0) & ~flush;

  always_ff @(posedge tx_ref or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      pair         <= '0;
      draining     <= 1'b0;
      empty_toggle <= 1'b0;
      frame_next   <= 1'b0;
      lane0_shift  <= '0;
      lane1_shift  <= '0;
    end else begin
      if (send | word_end) begin
        pair <= '0;
      end else if (divider) begin
        pair <= pair + 3'd1;
      end

      if (send) begin
        draining <= 1'b1;
      end else if (underrun | flush) begin
        draining <= 1'b0;
      end

      if (underrun) begin
        empty_toggle <= ~empty_toggle;
      end

      frame_next <= send;

      // The shift registers empty themselves, so a lane with no word sends
      // an idle word of zeros.
      if (send) begin
        lane0_shift <= fifo_data[95:48];
        lane1_shift <= fifo_data[47:0];
      end else begin
        lane0_shift <= {lane0_shift[43:0], 4'd0};
        lane1_shift <= {lane1_shift[43:0], 4'd0};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Launch registers
  // --------------------------------------------------------------------------

  always_ff @(negedge tx_ref or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      tx0_frame <= 1'b0;
      tx0_data  <= '0;
      tx1_frame <= 1'b0;
      tx1_data  <= '0;
    end else begin
      tx0_frame <= frame_next;
      tx0_data  <= lane0_shift[47:44];
      tx1_frame <= frame_next;
      tx1_data  <= lane1_shift[47:44];
    end
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic empty_synced;
  logic empty_seen;
  logic reset_released;

  fce_sync u_empty_sync (
    .clk      (core_clk),
    .rst_n    (reg_rst_n),
    .async_in (empty_toggle),
    .sync_out (empty_synced)
  );

  fce_sync u_reset_view_sync (
    .clk      (core_clk),
    .rst_n    (reg_rst_n),
    .async_in (tx_rst_n),
    .sync_out (reset_released)
  );

  always_ff @(posedge core_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      empty_seen <= 1'b0;
    end else begin
      empty_seen <= empty_synced;
    end
  end

  // The soft reset request is checked as well, because the toggle clears
  // as soon as the request rises and the view follows two cycles later.
  assign empty_event = reset_released & ~soft_reset_active & (empty_synced ^ empty_seen);

endmodule
