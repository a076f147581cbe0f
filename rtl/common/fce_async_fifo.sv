// ============================================================================
// fce_async_fifo.sv : Gray-pointer FIFO between two clocks
// ============================================================================

module fce_async_fifo #(
  parameter int WIDTH      = 96,
  parameter int ADDR_WIDTH = 3
) (
  input  logic                  scan_en,

  input  logic                  write_clk,
  input  logic                  write_rst_n,
  input  logic                  write,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  write_dropped,

  input  logic                  read_clk,
  input  logic                  read_rst_n,
  input  logic                  read,
  input  logic                  read_flush,
  output logic [WIDTH-1:0]      read_data,
  output logic [ADDR_WIDTH:0]   read_level
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic                  read_side_ready;
  logic [ADDR_WIDTH:0]   write_binary;
  logic [ADDR_WIDTH:0]   write_binary_next;
  logic [ADDR_WIDTH:0]   write_gray;
  logic [ADDR_WIDTH:0]   read_gray_synced;
  logic [ADDR_WIDTH:0]   read_gray;
  logic                  full;
  logic                  accept;

  // Writes wait until the read side is seen out of reset, because either
  // side can leave a shared reset first.
  fce_sync u_read_ready_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .async_in (read_rst_n),
    .sync_out (read_side_ready)
  );

  fce_sync #(
    .WIDTH (ADDR_WIDTH + 1)
  ) u_read_gray_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  assign full          = (write_gray == {~read_gray_synced[ADDR_WIDTH:ADDR_WIDTH-1], read_gray_synced[ADDR_WIDTH-2:0]});
  assign accept        = write & read_side_ready & ~full;
  assign write_dropped = write & read_side_ready & full;

  assign write_binary_next = write_binary + (ADDR_WIDTH + 1)'(accept);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0][WIDTH-1:0] entry;

  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    logic             entry_write;
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    assign entry_write = accept & (write_binary[ADDR_WIDTH-1:0] == index);

    fce_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entry[index] = value;
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic [ADDR_WIDTH:0] read_binary;
  logic [ADDR_WIDTH:0] read_binary_next;
  logic [ADDR_WIDTH:0] write_gray_synced;
  logic [ADDR_WIDTH:0] write_binary_synced;

  fce_sync #(
    .WIDTH (ADDR_WIDTH + 1)
  ) u_write_gray_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

  always_comb begin
    write_binary_synced[ADDR_WIDTH] = write_gray_synced[ADDR_WIDTH];
    for (int bit_index = ADDR_WIDTH - 1; bit_index >= 0; bit_index--) begin
      write_binary_synced[bit_index] = write_binary_synced[bit_index+1] ^ write_gray_synced[bit_index];
    end
  end

  // A flush moves the read pointer onto the write pointer and reads as empty
  assign read_level       = read_flush ? '0 : write_binary_synced - read_binary;
  assign read_binary_next = read_flush ? write_binary_synced
                          : read_binary + (ADDR_WIDTH + 1)'(read & (read_level != '0));

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  assign read_data = entry[read_binary[ADDR_WIDTH-1:0]];

endmodule
