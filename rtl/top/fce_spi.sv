// ============================================================================
// fce_spi.sv : SPI mode 0 slave and register handshake
// ============================================================================

module fce_spi (
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        spi_rst_n,

  input  logic        core_clk,
  input  logic        reg_rst_n,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [15:0] request_data,
  input  logic [15:0] read_data
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h03;

  // --------------------------------------------------------------------------
  // Bit counter and shift register
  // --------------------------------------------------------------------------

  // Cleared by spi_cs_n high or by the pad reset, with no synchronizer,
  // because SCLK is idle whenever either is asserted and the first transfer
  // after a reset must count from its first edge. A transfer cut short
  // leaves the hold register and the toggles untouched.
  logic        transfer_clear;
  logic [5:0]  bit_count;
  logic [22:0] shift;
  logic        is_write;
  logic        is_read;
  logic [7:0]  command;

  assign transfer_clear = spi_cs_n | ~rst_n;
  assign command        = {shift[6:0], spi_mosi};

  always_ff @(posedge spi_sclk or posedge transfer_clear) begin
    if (transfer_clear) begin
      bit_count <= '0;
      shift     <= '0;
      is_write  <= 1'b0;
      is_read   <= 1'b0;
    end else begin
      if (bit_count != 6'd40) begin
        bit_count <= bit_count + 6'd1;
      end
      if (bit_count < 6'd32) begin
        shift <= {shift[21:0], spi_mosi};
      end
      if (bit_count == 6'd7) begin
        is_write <= (command == COMMAND_WRITE);
        is_read  <= (command == COMMAND_READ);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request hold register
  // --------------------------------------------------------------------------

  logic        write_done;
  logic        read_done;
  logic        request_toggle;
  logic        hold_write;
  logic [7:0]  hold_address;
  logic [15:0] hold_data;

  assign write_done = is_write & (bit_count == 6'd31);
  assign read_done  = is_read & (bit_count == 6'd15);

  always_ff @(posedge spi_sclk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      request_toggle <= 1'b0;
      hold_write     <= 1'b0;
      hold_address   <= '0;
      hold_data      <= '0;
    end else begin
      if (write_done | read_done) begin
        request_toggle <= ~request_toggle;
        hold_write     <= write_done;
      end
      if (write_done) begin
        hold_address <= shift[22:15];
        hold_data    <= {shift[14:0], spi_mosi};
      end
      if (read_done) begin
        hold_address <= {shift[6:0], spi_mosi};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic        acknowledge_toggle;
  logic        acknowledge_synced;
  logic [15:0] response;
  logic [15:0] out_shift;

  fce_sync u_acknowledge_sync (
    .clk      (spi_sclk),
    .rst_n    (spi_rst_n),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_synced)
  );

  // The response is loaded on the 24th rise only once the core has answered
  // this request. The register then shifts on every rise up to the 40th, so
  // its top bit is zero before and after the data.
  always_ff @(posedge spi_sclk or posedge transfer_clear) begin
    if (transfer_clear) begin
      out_shift <= '0;
    end else if (is_read & (bit_count == 6'd23) & (acknowledge_synced == request_toggle)) begin
      out_shift <= response;
    end else if (bit_count != 6'd40) begin
      out_shift <= {out_shift[14:0], 1'b0};
    end
  end

  always_ff @(negedge spi_sclk or posedge transfer_clear) begin
    if (transfer_clear) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= out_shift[15];
    end
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic request_synced;
  logic request_seen;

  fce_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (reg_rst_n),
    .async_in (request_toggle),
    .sync_out (request_synced)
  );

  always_ff @(posedge core_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_seen    <= 1'b0;
      request         <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
    end else begin
      request_seen <= request_synced;
      request      <= request_synced ^ request_seen;
      if (request_synced ^ request_seen) begin
        request_write   <= hold_write;
        request_address <= hold_address;
        request_data    <= hold_data;
      end
    end
  end

  // Every request is acknowledged, and a read also leaves its register value
  always_ff @(posedge core_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      acknowledge_toggle <= 1'b0;
      response           <= '0;
    end else if (request) begin
      acknowledge_toggle <= request_seen;
      if (!request_write) begin
        response <= read_data;
      end
    end
  end

endmodule
