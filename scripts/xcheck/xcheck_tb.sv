// ============================================================================
// xcheck_tb.sv : four-state reset check of the chip
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam real CORE_PERIOD = 7.142;
  localparam real RX_PERIOD   = 33.333;
  localparam real TX_PERIOD   = 16.666;

  // rst_n is held for the minimum of the Petzite-FCE Interface Specification,
  // section 9.2. Checks start two periods of the slowest running clock later,
  // when every domain synchronizer has released, plus one for its phase.
  localparam real RESET_LOW   = 250.0;
  localparam real SYNC_WAIT   = 3.0 * RX_PERIOD;
  localparam int  RUN_CYCLES  = 400;

  // ==========================================================================
  // Chip
  // ==========================================================================

  logic        core_clk;
  logic        rst_n;
  logic        rx0_clk;
  logic        rx1_clk;
  logic        tx_ref;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        scan_en;
  logic        test_mode;
  logic        rx0_frame;
  logic        rx1_frame;
  logic [3:0]  rx0_data;
  logic [3:0]  rx1_data;
  logic [11:0] scan_in;

  wire         tx0_clk;
  wire         tx0_frame;
  wire  [3:0]  tx0_data;
  wire         tx1_clk;
  wire         tx1_frame;
  wire  [3:0]  tx1_data;
  wire         spi_miso;
  wire  [11:0] scan_out;

  fce_top dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .rx0_clk   (rx0_clk),
    .rx0_frame (rx0_frame),
    .rx0_data  (rx0_data),
    .rx1_clk   (rx1_clk),
    .rx1_frame (rx1_frame),
    .rx1_data  (rx1_data),
    .tx_ref    (tx_ref),
    .tx0_clk   (tx0_clk),
    .tx0_frame (tx0_frame),
    .tx0_data  (tx0_data),
    .tx1_clk   (tx1_clk),
    .tx1_frame (tx1_frame),
    .tx1_data  (tx1_data),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Every pin is unknown until power-up. The receive clocks start out of
  // phase, since the lanes are asynchronous.
  localparam real POWER_UP = 1.0;

  initial begin
    #(POWER_UP);
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(POWER_UP);
    tx_ref = 1'b0;
    forever #(TX_PERIOD / 2.0) tx_ref = ~tx_ref;
  end

  initial begin
    #(POWER_UP);
    rx0_clk = 1'b0;
    forever #(RX_PERIOD / 2.0) rx0_clk = ~rx0_clk;
  end

  initial begin
    #(POWER_UP);
    rx1_clk = 1'b0;
    #5.3;
    forever #(RX_PERIOD / 2.0) rx1_clk = ~rx1_clk;
  end

  // ==========================================================================
  // Probes
  // ==========================================================================

  int    failures = 0;
  int    samples  = 0;
  bit    checking = 1'b0;
  string unknown_names[$];

  // Each signal is reported at its first unknown value only
  task automatic probe(input string name, input logic [255:0] value);
    bit known_before;
    if ($isunknown(value)) begin
      failures++;
      known_before = 1'b0;
      foreach (unknown_names[index]) begin
        if (unknown_names[index] == name) begin
          known_before = 1'b1;
        end
      end
      if (!known_before) begin
        unknown_names.push_back(name);
        $display("xcheck: %0.3f ns %s is unknown (%0h)", $realtime, name, value);
      end
    end
  endtask

  task automatic probe_outputs;
    probe("tx0_clk",   tx0_clk);
    probe("tx0_frame", tx0_frame);
    probe("tx0_data",  tx0_data);
    probe("tx1_clk",   tx1_clk);
    probe("tx1_frame", tx1_frame);
    probe("tx1_data",  tx1_data);
    probe("spi_miso",  spi_miso);
    probe("scan_out",  scan_out);
  endtask

  // Tile ports exist in the RTL and in every netlist
  `define PROBE_TILE(tile) \
    probe(`"tile.cfg_done`",    dut.tile.cfg_done); \
    probe(`"tile.cfg_refused`", dut.tile.cfg_refused); \
    probe(`"tile.cfg_armed`",   dut.tile.cfg_armed); \
    probe(`"tile.cfg_count0`",  dut.tile.cfg_count0); \
    probe(`"tile.cfg_count1`",  dut.tile.cfg_count1); \
    probe(`"tile.part_valid`",  dut.tile.part_valid); \
    probe(`"tile.part_index`",  dut.tile.part_index); \
    probe(`"tile.part_data`",   dut.tile.part_data); \
    probe(`"tile.mon_cycles`",  dut.tile.mon_cycles); \
    probe(`"tile.mon_latency`", dut.tile.mon_latency); \
    probe(`"tile.mon_overrun`", dut.tile.mon_overrun); \
    probe(`"tile.mon_page`",    dut.tile.mon_page); \
    probe(`"tile.scan_out`",    dut.tile.scan_out);

  task automatic probe_state;
    `PROBE_TILE(u_tile0)
    `PROBE_TILE(u_tile1)
    `PROBE_TILE(u_tile2)
    `PROBE_TILE(u_tile3)

`ifndef NETLIST
    // Domain resets
    probe("reg_rst_n",        dut.reg_rst_n);
    probe("core_rst_n",       dut.core_rst_n);
    probe("rx0_rst_n",        dut.rx0_rst_n);
    probe("rx1_rst_n",        dut.rx1_rst_n);
    probe("tx_rst_n",         dut.tx_rst_n);
    probe("fifo_write_rst_n", dut.fifo_write_rst_n);
    probe("fifo_read_rst_n",  dut.fifo_read_rst_n);
    probe("spi_rst_n",        dut.spi_rst_n);
    probe("soft_active",      dut.soft_active);

    // Registers and sample path
    probe("rx_enable",        dut.rx_enable);
    probe("lane_ready",       dut.lane_ready);
    probe("lane_word_valid",  dut.lane_word_valid);
    probe("slip",             dut.slip);
    probe("index",            dut.index);
    probe("smp_valid",        dut.smp_valid);
    probe("smp_index",        dut.smp_index);
    probe("cfg_append",       dut.cfg_append);
    probe("cfg_clear",        dut.cfg_clear);
    probe("cfg_arm",          dut.cfg_arm);
    probe("request",          dut.request);
    probe("monitor_clear",    dut.monitor_clear);

    // Combiner and transmit FIFO
    probe("combined_valid",   dut.combined_valid);
    probe("combined_word",    dut.combined_word);
    probe("fifo_read",        dut.fifo_read);
    probe("fifo_level",       dut.fifo_level);
    probe("tx_full_event",    dut.tx_full_event);
    probe("tx_empty_event",   dut.tx_empty_event);

    // Transmit sequencer
    probe("u_tx.divider",     dut.u_tx.divider);
    probe("u_tx.pair",        dut.u_tx.pair);
    probe("u_tx.draining",    dut.u_tx.draining);
    probe("u_tx.frame_next",  dut.u_tx.frame_next);
    probe("u_tx.lane0_shift", dut.u_tx.lane0_shift);
    probe("u_tx.lane1_shift", dut.u_tx.lane1_shift);

    // SPI read shifter
    probe("u_spi.out_shift",  dut.u_spi.out_shift);
    probe("u_spi.bit_count",  dut.u_spi.bit_count);
`endif
  endtask

  // Pins are watched at every change as well, so that a short unknown pulse
  // between two samples is caught
  always @(tx0_clk or tx0_frame or tx0_data or tx1_clk or tx1_frame or tx1_data
           or spi_miso or scan_out) begin
    if (checking) begin
      probe_outputs();
    end
  end

  // The forwarded clocks must run, or the check has seen nothing
  int tx_edges = 0;

  always @(posedge tx0_clk or posedge tx1_clk) begin
    if (checking) begin
      tx_edges++;
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      probe_outputs();
      probe_state();
    end
  end

`ifdef TRAFFIC
  // ==========================================================================
  // Traffic
  // ==========================================================================

  localparam real SPI_HALF     = 50.0;
  localparam int  SWAP_INDEX   = 16;
  localparam int  WORDS        = 60;
  localparam int  LONG_OFFSET  = 300;

  bit traffic  = 1'b0;
  int frames   = 0;
  int nonzero  = 0;

  task automatic spi_write(input logic [7:0] address, input logic [15:0] data);
    logic [31:0] outgoing;
    outgoing = {8'h02, address, data};
    spi_cs_n = 1'b0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      spi_mosi = outgoing[bit_index];
      #(SPI_HALF);
      spi_sclk = 1'b1;
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4 * SPI_HALF);
  endtask

  // Entry words that already hold the right value are not written again,
  // which keeps the netlist run short. All of them reset to zero.
  logic [63:0] written_entry = '0;

  task automatic append_tap(input int offset, input int link);
    logic [63:0] entry;
    entry = {1'b1, 9'(offset), 2'(link), 16'sd16384, 16'sd0, 10'sd0, 10'sd0};
    for (int word = 0; word < 3; word++) begin
      if (entry[16 * word +: 16] != written_entry[16 * word +: 16]) begin
        spi_write(8'(8'h09 + word), entry[16 * word +: 16]);
      end
    end
    spi_write(8'h0C, entry[63:48]);
    written_entry = entry;
  endtask

  // Each lane sends random words. Data changes a quarter period after each
  // rx clock edge, centred on the next one, and beat 0 falls on a rise.
  wire [1:0] rx_clock = {rx1_clk, rx0_clk};

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    int          next_beat = 0;
    logic [47:0] word;

    always @(rx_clock[lane]) begin
      if (traffic && !(next_beat == 0 && rx_clock[lane] !== 1'b0)) begin
        #(RX_PERIOD / 4.0);
        if (next_beat == 0) begin
          word = {$urandom, $urandom};
        end
        if (lane == 0) begin
          rx0_frame = (next_beat == 0);
          rx0_data  = word[47 - 4 * next_beat -: 4];
        end else begin
          rx1_frame = (next_beat == 0);
          rx1_data  = word[47 - 4 * next_beat -: 4];
        end
        next_beat = (next_beat + 1) % 12;
      end
    end
  end

  always @(posedge tx0_clk) begin
    if (traffic) begin
      frames += tx0_frame;
      nonzero += (tx0_data != 4'd0);
    end
  end

  // Taps at offset 1 pass each sample through. Taps at a long offset read
  // delay line rows that were never written, which must still add zero.
  task automatic run_traffic;
    for (int tile = 0; tile < 4; tile++) begin
      spi_write(8'h08, 16'(4 | tile));
      append_tap(1, tile);
      append_tap(LONG_OFFSET, (tile + 1) % 4);
    end
    spi_write(8'h05, 16'(SWAP_INDEX));
    spi_write(8'h01, 16'h0003);
    traffic = 1'b1;
    #(WORDS * 28 * CORE_PERIOD);
  endtask
`endif

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    $display("xcheck: %s", `ifdef NETLIST "netlist" `else "RTL" `endif);

    // Inputs at their idle levels and rst_n asserted
    #(POWER_UP);
    rst_n     = 1'b0;
    spi_sclk  = 1'b0;
    spi_cs_n  = 1'b1;
    spi_mosi  = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    rx0_frame = 1'b0;
    rx1_frame = 1'b0;
    rx0_data  = 4'd0;
    rx1_data  = 4'd0;
    scan_in   = 12'd0;

    #(RESET_LOW);
    rst_n = 1'b1;
    #(SYNC_WAIT);
    checking = 1'b1;
    wait (samples == RUN_CYCLES);

`ifdef TRAFFIC
    run_traffic();
`endif
    checking = 1'b0;

    if (samples < RUN_CYCLES) begin
      $display("xcheck: FAIL %0d samples taken, %0d expected", samples, RUN_CYCLES);
    end else if (failures > 0) begin
      $display("xcheck: FAIL %0d unknown values in %0d signals after release", failures, unknown_names.size());
    end else if (tx_edges == 0) begin
      $display("xcheck: FAIL tx0_clk and tx1_clk never rose after release");
`ifdef TRAFFIC
    end else if (frames == 0 || nonzero == 0) begin
      $display("xcheck: FAIL traffic sent %0d frames and %0d nonzero beats on lane 0", frames, nonzero);
`endif
    end else begin
      $display("xcheck: PASS %0d samples and %0d forwarded clock edges after release, every output and probe defined",
               samples, tx_edges);
`ifdef TRAFFIC
      $display("xcheck: traffic sent %0d frames and %0d nonzero beats on lane 0", frames, nonzero);
`endif
    end
    $finish;
  end

endmodule
