// ============================================================================
// fce_top.sv : Petzite-FCE chip with pad ring
// ============================================================================

module fce_top (
  input  wire         core_clk,
  input  wire         rst_n,

  input  wire         rx0_clk,
  input  wire         rx0_frame,
  input  wire  [3:0]  rx0_data,
  input  wire         rx1_clk,
  input  wire         rx1_frame,
  input  wire  [3:0]  rx1_data,

  input  wire         tx_ref,
  output wire         tx0_clk,
  output wire         tx0_frame,
  output wire  [3:0]  tx0_data,
  output wire         tx1_clk,
  output wire         tx1_frame,
  output wire  [3:0]  tx1_data,

  input  wire         spi_sclk,
  input  wire         spi_cs_n,
  input  wire         spi_mosi,
  output wire         spi_miso,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire  [11:0] scan_in,
  output wire  [11:0] scan_out
);

  // ==========================================================================
  // Pad ring
  // ==========================================================================

  logic        core_clk_core;
  logic        rst_n_core;
  logic        rx0_clk_core;
  logic        rx0_frame_core;
  logic [3:0]  rx0_data_core;
  logic        rx1_clk_core;
  logic        rx1_frame_core;
  logic [3:0]  rx1_data_core;
  logic        tx_ref_core;
  logic        tx0_clk_core;
  logic        tx0_frame_core;
  logic [3:0]  tx0_data_core;
  logic        tx1_clk_core;
  logic        tx1_frame_core;
  logic [3:0]  tx1_data_core;
  logic        spi_sclk_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        scan_en_core;
  logic        test_mode_core;
  logic [11:0] scan_in_core;
  logic [11:0] scan_out_core;

  // Core clock and reset
  sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk),
    .p2c (core_clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  // Receive lanes
  sg13g2_IOPadIn u_pad_rx0_clk (
    .pad (rx0_clk),
    .p2c (rx0_clk_core)
  );

  sg13g2_IOPadIn u_pad_rx0_frame (
    .pad (rx0_frame),
    .p2c (rx0_frame_core)
  );

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_pad_rx0_data
    sg13g2_IOPadIn u_pad_rx0_data (
      .pad (rx0_data[bit_index]),
      .p2c (rx0_data_core[bit_index])
    );

  end

  sg13g2_IOPadIn u_pad_rx1_clk (
    .pad (rx1_clk),
    .p2c (rx1_clk_core)
  );

  sg13g2_IOPadIn u_pad_rx1_frame (
    .pad (rx1_frame),
    .p2c (rx1_frame_core)
  );

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_pad_rx1_data
    sg13g2_IOPadIn u_pad_rx1_data (
      .pad (rx1_data[bit_index]),
      .p2c (rx1_data_core[bit_index])
    );

  end

  // Transmit lanes
  sg13g2_IOPadIn u_pad_tx_ref (
    .pad (tx_ref),
    .p2c (tx_ref_core)
  );

  sg13g2_IOPadOut30mA u_pad_tx0_clk (
    .pad (tx0_clk),
    .c2p (tx0_clk_core)
  );

  sg13g2_IOPadOut30mA u_pad_tx0_frame (
    .pad (tx0_frame),
    .c2p (tx0_frame_core)
  );

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_pad_tx0_data
    sg13g2_IOPadOut30mA u_pad_tx0_data (
      .pad (tx0_data[bit_index]),
      .c2p (tx0_data_core[bit_index])
    );

  end

  sg13g2_IOPadOut30mA u_pad_tx1_clk (
    .pad (tx1_clk),
    .c2p (tx1_clk_core)
  );

  sg13g2_IOPadOut30mA u_pad_tx1_frame (
    .pad (tx1_frame),
    .c2p (tx1_frame_core)
  );

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_pad_tx1_data
    sg13g2_IOPadOut30mA u_pad_tx1_data (
      .pad (tx1_data[bit_index]),
      .c2p (tx1_data_core[bit_index])
    );

  end

  // SPI
  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (spi_sclk_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_core)
  );

  sg13g2_IOPadOut30mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_core)
  );

  // Test
  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  // The top's own chains stay unread until the flow stitches them
  for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : gen_pad_scan_in
    (* keep *) sg13g2_IOPadIn u_pad_scan_in (
      .pad (scan_in[bit_index]),
      .p2c (scan_in_core[bit_index])
    );

  end

  for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : gen_pad_scan_out
    sg13g2_IOPadOut30mA u_pad_scan_out (
      .pad (scan_out[bit_index]),
      .c2p (scan_out_core[bit_index])
    );

  end

  // Supplies, six on each side. Their supply pins are left out here because
  // the flow joins them by global connection.
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_north0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_north1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_east0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_east1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_south0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_south1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_west0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_west1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic [3:0] soft_start;
  logic [3:0] soft_active;
  logic       reg_rst_n;
  logic       core_rst_n;
  logic       rx0_rst_n;
  logic       rx1_rst_n;
  logic       tx_rst_n;
  logic       fifo_write_rst_n;
  logic       fifo_read_rst_n;
  logic       tx_flush;
  logic       spi_rst_n;

  fce_reset_ctrl u_reset (
    .rst_n            (rst_n_core),
    .test_mode        (test_mode_core),
    .core_clk         (core_clk_core),
    .rx0_clk          (rx0_clk_core),
    .rx1_clk          (rx1_clk_core),
    .tx_ref           (tx_ref_core),
    .spi_sclk         (spi_sclk_core),
    .soft_start       (soft_start),
    .soft_active      (soft_active),
    .reg_rst_n        (reg_rst_n),
    .core_rst_n       (core_rst_n),
    .rx0_rst_n        (rx0_rst_n),
    .rx1_rst_n        (rx1_rst_n),
    .tx_rst_n         (tx_rst_n),
    .fifo_write_rst_n (fifo_write_rst_n),
    .fifo_read_rst_n  (fifo_read_rst_n),
    .tx_flush         (tx_flush),
    .spi_rst_n        (spi_rst_n)
  );

  // test_mode masks soft resets here as at the synchronizers
  logic [3:0] soft_lane;

  assign soft_lane = soft_active & {4{~test_mode_core}};

  // ==========================================================================
  // Receive lanes and sample aligner
  // ==========================================================================

  logic [1:0]       lane_ready;
  logic [1:0]       lane_word_valid;
  logic [1:0][47:0] lane_word;

  fce_rx_lane u_rx0 (
    .scan_en           (scan_en_core),
    .rx_clk            (rx0_clk_core),
    .rx_rst_n          (rx0_rst_n),
    .rx_frame          (rx0_frame_core),
    .rx_data           (rx0_data_core),
    .core_clk          (core_clk_core),
    .reg_rst_n         (reg_rst_n),
    .soft_reset_active (soft_lane[1]),
    .lane_ready        (lane_ready[0]),
    .word_valid        (lane_word_valid[0]),
    .word              (lane_word[0])
  );

  fce_rx_lane u_rx1 (
    .scan_en           (scan_en_core),
    .rx_clk            (rx1_clk_core),
    .rx_rst_n          (rx1_rst_n),
    .rx_frame          (rx1_frame_core),
    .rx_data           (rx1_data_core),
    .core_clk          (core_clk_core),
    .reg_rst_n         (reg_rst_n),
    .soft_reset_active (soft_lane[2]),
    .lane_ready        (lane_ready[1]),
    .word_valid        (lane_word_valid[1]),
    .word              (lane_word[1])
  );

  logic [1:0]       rx_enable;
  logic [1:0]       slip;
  logic [15:0]      index;
  logic             smp_valid;
  logic [3:0][23:0] smp_data;
  logic [15:0]      smp_index;

  fce_aligner u_aligner (
    .core_clk   (core_clk_core),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en_core),
    .rx_enable  (rx_enable),
    .lane_ready (lane_ready),
    .word_valid (lane_word_valid),
    .word       (lane_word),
    .slip       (slip),
    .index      (index),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_index  (smp_index)
  );

  // ==========================================================================
  // SPI port, register file and page loader
  // ==========================================================================

  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [15:0] request_data;
  logic [15:0] read_data;

  fce_spi u_spi (
    .spi_sclk        (spi_sclk_core),
    .spi_cs_n        (spi_cs_n_core),
    .spi_mosi        (spi_mosi_core),
    .spi_miso        (spi_miso_core),
    .rst_n           (rst_n_core),
    .spi_rst_n       (spi_rst_n),
    .core_clk        (core_clk_core),
    .reg_rst_n       (reg_rst_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .read_data       (read_data)
  );

  logic             tx_empty_event;
  logic             tx_full_event;
  logic [3:0]       clip;
  logic [1:0]       entry_tile;
  logic             entry_page;
  logic [63:0]      entry;
  logic             append_request;
  logic             clear_request;
  logic             swap_request;
  logic [15:0]      swap_request_target;
  logic             monitor_clear;
  logic             append_refused;
  logic             clear_refused;
  logic             swap_refused;
  logic             swap_accepted;
  logic [15:0]      swap_accepted_target;

  logic [3:0]       cfg_append;
  logic [3:0]       cfg_clear;
  logic             cfg_page;
  logic             cfg_arm;
  logic [15:0]      cfg_target;
  logic [3:0]       cfg_done;
  logic [3:0]       cfg_refused;
  logic [3:0]       cfg_armed;
  logic [3:0][4:0]  cfg_count0;
  logic [3:0][4:0]  cfg_count1;
  logic [3:0]       part_valid;
  logic [3:0][191:0] part_data;
  logic [3:0][15:0] part_index;
  logic [3:0][5:0]  mon_cycles;
  logic [3:0][5:0]  mon_latency;
  logic [3:0]       mon_overrun;
  logic [3:0]       mon_page;

  fce_regfile u_regfile (
    .core_clk             (core_clk_core),
    .reg_rst_n            (reg_rst_n),
    .core_rst_n           (core_rst_n),
    .request              (request),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_data         (request_data),
    .read_data            (read_data),
    .soft_start           (soft_start),
    .soft_active          (soft_active),
    .rx_enable            (rx_enable),
    .slip                 (slip),
    .index                (index),
    .tx_empty_event       (tx_empty_event),
    .tx_full_event        (tx_full_event),
    .clip                 (clip),
    .entry_tile           (entry_tile),
    .entry_page           (entry_page),
    .entry                (entry),
    .append_request       (append_request),
    .clear_request        (clear_request),
    .swap_request         (swap_request),
    .swap_request_target  (swap_request_target),
    .monitor_clear        (monitor_clear),
    .append_refused       (append_refused),
    .clear_refused        (clear_refused),
    .swap_refused         (swap_refused),
    .swap_accepted        (swap_accepted),
    .swap_accepted_target (swap_accepted_target),
    .cfg_armed            (cfg_armed),
    .cfg_count0           (cfg_count0),
    .cfg_count1           (cfg_count1),
    .mon_cycles           (mon_cycles),
    .mon_latency          (mon_latency),
    .mon_overrun          (mon_overrun),
    .mon_page             (mon_page)
  );

  fce_loader u_loader (
    .core_clk             (core_clk_core),
    .core_rst_n           (core_rst_n),
    .append_request       (append_request),
    .clear_request        (clear_request),
    .swap_request         (swap_request),
    .swap_request_target  (swap_request_target),
    .entry_tile           (entry_tile),
    .entry_page           (entry_page),
    .index                (index),
    .append_refused       (append_refused),
    .clear_refused        (clear_refused),
    .swap_refused         (swap_refused),
    .swap_accepted        (swap_accepted),
    .swap_accepted_target (swap_accepted_target),
    .cfg_append           (cfg_append),
    .cfg_clear            (cfg_clear),
    .cfg_page             (cfg_page),
    .cfg_arm              (cfg_arm),
    .cfg_target           (cfg_target),
    .cfg_done             (cfg_done),
    .cfg_refused          (cfg_refused),
    .cfg_armed            (cfg_armed)
  );

  // ==========================================================================
  // Convolver tiles
  // ==========================================================================

  fce_tile u_tile0 (
    .core_clk    (core_clk_core),
    .rst_n       (core_rst_n),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data[0]),
    .smp_index   (smp_index),
    .cfg_append  (cfg_append[0]),
    .cfg_clear   (cfg_clear[0]),
    .cfg_page    (cfg_page),
    .cfg_entry   (entry),
    .cfg_arm     (cfg_arm),
    .cfg_target  (cfg_target),
    .cfg_done    (cfg_done[0]),
    .cfg_refused (cfg_refused[0]),
    .cfg_armed   (cfg_armed[0]),
    .cfg_count0  (cfg_count0[0]),
    .cfg_count1  (cfg_count1[0]),
    .part_valid  (part_valid[0]),
    .part_data   (part_data[0]),
    .part_index  (part_index[0]),
    .mon_clear   (monitor_clear),
    .mon_cycles  (mon_cycles[0]),
    .mon_latency (mon_latency[0]),
    .mon_overrun (mon_overrun[0]),
    .mon_page    (mon_page[0]),
    .scan_en     (scan_en_core),
    .test_mode   (test_mode_core),
    .scan_in     (scan_in_core[1:0]),
    .scan_out    (scan_out_core[1:0])
  );

  fce_tile u_tile1 (
    .core_clk    (core_clk_core),
    .rst_n       (core_rst_n),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data[1]),
    .smp_index   (smp_index),
    .cfg_append  (cfg_append[1]),
    .cfg_clear   (cfg_clear[1]),
    .cfg_page    (cfg_page),
    .cfg_entry   (entry),
    .cfg_arm     (cfg_arm),
    .cfg_target  (cfg_target),
    .cfg_done    (cfg_done[1]),
    .cfg_refused (cfg_refused[1]),
    .cfg_armed   (cfg_armed[1]),
    .cfg_count0  (cfg_count0[1]),
    .cfg_count1  (cfg_count1[1]),
    .part_valid  (part_valid[1]),
    .part_data   (part_data[1]),
    .part_index  (part_index[1]),
    .mon_clear   (monitor_clear),
    .mon_cycles  (mon_cycles[1]),
    .mon_latency (mon_latency[1]),
    .mon_overrun (mon_overrun[1]),
    .mon_page    (mon_page[1]),
    .scan_en     (scan_en_core),
    .test_mode   (test_mode_core),
    .scan_in     (scan_in_core[3:2]),
    .scan_out    (scan_out_core[3:2])
  );

  fce_tile u_tile2 (
    .core_clk    (core_clk_core),
    .rst_n       (core_rst_n),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data[2]),
    .smp_index   (smp_index),
    .cfg_append  (cfg_append[2]),
    .cfg_clear   (cfg_clear[2]),
    .cfg_page    (cfg_page),
    .cfg_entry   (entry),
    .cfg_arm     (cfg_arm),
    .cfg_target  (cfg_target),
    .cfg_done    (cfg_done[2]),
    .cfg_refused (cfg_refused[2]),
    .cfg_armed   (cfg_armed[2]),
    .cfg_count0  (cfg_count0[2]),
    .cfg_count1  (cfg_count1[2]),
    .part_valid  (part_valid[2]),
    .part_data   (part_data[2]),
    .part_index  (part_index[2]),
    .mon_clear   (monitor_clear),
    .mon_cycles  (mon_cycles[2]),
    .mon_latency (mon_latency[2]),
    .mon_overrun (mon_overrun[2]),
    .mon_page    (mon_page[2]),
    .scan_en     (scan_en_core),
    .test_mode   (test_mode_core),
    .scan_in     (scan_in_core[5:4]),
    .scan_out    (scan_out_core[5:4])
  );

  fce_tile u_tile3 (
    .core_clk    (core_clk_core),
    .rst_n       (core_rst_n),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data[3]),
    .smp_index   (smp_index),
    .cfg_append  (cfg_append[3]),
    .cfg_clear   (cfg_clear[3]),
    .cfg_page    (cfg_page),
    .cfg_entry   (entry),
    .cfg_arm     (cfg_arm),
    .cfg_target  (cfg_target),
    .cfg_done    (cfg_done[3]),
    .cfg_refused (cfg_refused[3]),
    .cfg_armed   (cfg_armed[3]),
    .cfg_count0  (cfg_count0[3]),
    .cfg_count1  (cfg_count1[3]),
    .part_valid  (part_valid[3]),
    .part_data   (part_data[3]),
    .part_index  (part_index[3]),
    .mon_clear   (monitor_clear),
    .mon_cycles  (mon_cycles[3]),
    .mon_latency (mon_latency[3]),
    .mon_overrun (mon_overrun[3]),
    .mon_page    (mon_page[3]),
    .scan_en     (scan_en_core),
    .test_mode   (test_mode_core),
    .scan_in     (scan_in_core[7:6]),
    .scan_out    (scan_out_core[7:6])
  );

  // ==========================================================================
  // Combiner and transmit path
  // ==========================================================================

  logic        combined_valid;
  logic [95:0] combined_word;
  logic        fifo_read;
  logic [95:0] fifo_data;
  logic [3:0]  fifo_level;

  fce_combiner u_combiner (
    .core_clk   (core_clk_core),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en_core),
    .part_valid (part_valid),
    .part_index (part_index),
    .part_data  (part_data),
    .word_valid (combined_valid),
    .word       (combined_word),
    .clip       (clip)
  );

  fce_async_fifo #(
    .WIDTH      (96),
    .ADDR_WIDTH (3)
  ) u_tx_fifo (
    .scan_en       (scan_en_core),
    .write_clk     (core_clk_core),
    .write_rst_n   (fifo_write_rst_n),
    .write         (combined_valid),
    .write_data    (combined_word),
    .write_dropped (tx_full_event),
    .read_clk      (tx_ref_core),
    .read_rst_n    (fifo_read_rst_n),
    .read          (fifo_read),
    .read_flush    (tx_flush),
    .read_data     (fifo_data),
    .read_level    (fifo_level)
  );

  fce_tx u_tx (
    .tx_ref            (tx_ref_core),
    .tx_rst_n          (tx_rst_n),
    .flush             (tx_flush),
    .fifo_level        (fifo_level),
    .fifo_data         (fifo_data),
    .fifo_read         (fifo_read),
    .tx0_clk           (tx0_clk_core),
    .tx0_frame         (tx0_frame_core),
    .tx0_data          (tx0_data_core),
    .tx1_clk           (tx1_clk_core),
    .tx1_frame         (tx1_frame_core),
    .tx1_data          (tx1_data_core),
    .core_clk          (core_clk_core),
    .reg_rst_n         (reg_rst_n),
    .soft_reset_active (soft_lane[3]),
    .empty_event       (tx_empty_event)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The top's own chains are stitched by the flow, which replaces these ties
  assign scan_out_core[11:8] = 4'd0;

endmodule
