// ============================================================================
// fce_reset_ctrl.sv : soft reset pulses and reset synchronizers
// ============================================================================

module fce_reset_ctrl (
  input  logic       rst_n,
  input  logic       test_mode,

  input  logic       core_clk,
  input  logic       rx0_clk,
  input  logic       rx1_clk,
  input  logic       tx_ref,
  input  logic       spi_sclk,

  input  logic [3:0] soft_start,
  output logic [3:0] soft_active,

  output logic       reg_rst_n,
  output logic       core_rst_n,
  output logic       rx0_rst_n,
  output logic       rx1_rst_n,
  output logic       tx_rst_n,
  output logic       fifo_write_rst_n,
  output logic       fifo_read_rst_n,
  output logic       tx_flush,
  output logic       spi_rst_n
);

  localparam int CORE = 0;
  localparam int RX0  = 1;
  localparam int RX1  = 2;
  localparam int TX   = 3;

  // --------------------------------------------------------------------------
  // Register file reset
  // --------------------------------------------------------------------------

  fce_reset_sync u_reg_reset_sync (
    .clk       (core_clk),
    .request_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (reg_rst_n)
  );

  // --------------------------------------------------------------------------
  // Soft reset pulses
  // --------------------------------------------------------------------------

  logic [3:0][4:0] soft_count;
  logic [3:0]      soft_active_next;

  // A write to a domain already in soft reset is ignored, so every pulse
  // lasts exactly 32 cycles from the write that started it.
  for (genvar domain = 0; domain < 4; domain++) begin : gen_soft
    assign soft_active_next[domain] = soft_active[domain] ? (soft_count[domain] != 5'd31) : soft_start[domain];

    always_ff @(posedge core_clk or negedge reg_rst_n) begin
      if (!reg_rst_n) begin
        soft_active[domain] <= 1'b0;
        soft_count[domain]  <= '0;
      end else begin
        soft_active[domain] <= soft_active_next[domain];
        soft_count[domain]  <= soft_active[domain] ? soft_count[domain] + 5'd1 : 5'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Transmit FIFO flush on a core reset
  // --------------------------------------------------------------------------

  // RESET.CORE must not clear the FIFO's read side asynchronously under the
  // running transmit sequencer. It empties the FIFO through the read side in
  // step with tx_ref instead, and holds the request until the read side has
  // seen it, so a stopped tx_ref still gets its flush when it runs again.
  logic flush_request;
  logic flush_seen;

  always_ff @(posedge core_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      flush_request <= 1'b0;
    end else begin
      flush_request <= (soft_active_next[CORE] & ~test_mode) | (flush_request & ~flush_seen);
    end
  end

  fce_sync u_flush_sync (
    .clk      (tx_ref),
    .rst_n    (fifo_read_rst_n),
    .async_in (flush_request),
    .sync_out (tx_flush)
  );

  fce_sync u_flush_seen_sync (
    .clk      (core_clk),
    .rst_n    (reg_rst_n),
    .async_in (tx_flush),
    .sync_out (flush_seen)
  );

  // --------------------------------------------------------------------------
  // Domain reset requests
  // --------------------------------------------------------------------------

  // Each request combines the pad with exactly one flop, so it cannot glitch.
  // Test mode masks the flop because scan shift moves it.
  logic core_request_n;
  logic rx0_request_n;
  logic rx1_request_n;
  logic tx_request_n;

  assign core_request_n = rst_n & (test_mode | ~soft_active[CORE]);
  assign rx0_request_n  = rst_n & (test_mode | ~soft_active[RX0]);
  assign rx1_request_n  = rst_n & (test_mode | ~soft_active[RX1]);
  assign tx_request_n   = rst_n & (test_mode | ~soft_active[TX]);

  // --------------------------------------------------------------------------
  // Domain reset synchronizers
  // --------------------------------------------------------------------------

  fce_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .request_n (core_request_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  fce_reset_sync u_rx0_reset_sync (
    .clk       (rx0_clk),
    .request_n (rx0_request_n),
    .test_mode (test_mode),
    .rst_n     (rx0_rst_n)
  );

  fce_reset_sync u_rx1_reset_sync (
    .clk       (rx1_clk),
    .request_n (rx1_request_n),
    .test_mode (test_mode),
    .rst_n     (rx1_rst_n)
  );

  fce_reset_sync u_tx_reset_sync (
    .clk       (tx_ref),
    .request_n (tx_request_n),
    .test_mode (test_mode),
    .rst_n     (tx_rst_n)
  );

  // Both FIFO sides take the tx request, so that a transmit soft reset
  // clears both pointers together with the sequencer that reads them.
  fce_reset_sync u_fifo_write_reset_sync (
    .clk       (core_clk),
    .request_n (tx_request_n),
    .test_mode (test_mode),
    .rst_n     (fifo_write_rst_n)
  );

  fce_reset_sync u_fifo_read_reset_sync (
    .clk       (tx_ref),
    .request_n (tx_request_n),
    .test_mode (test_mode),
    .rst_n     (fifo_read_rst_n)
  );

  // Holds the SPI request and acknowledge logic. It releases on the second
  // SCLK edge, well before a request can be raised.
  fce_reset_sync u_spi_reset_sync (
    .clk       (spi_sclk),
    .request_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (spi_rst_n)
  );

endmodule
