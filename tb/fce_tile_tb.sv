// =============================================================================
// fce_tile_tb.sv : tile testbench for sample overrun at the ports
// =============================================================================

`timescale 1ns/1ps

module fce_tile_tb;

  localparam int          SAMPLES     = 64;
  localparam int          MAX_ERRORS  = 20;
  localparam int          MAX_CYCLES  = 6000;
  localparam logic [15:0] FIRST_INDEX = 16'h01f0;
  localparam int          BUSY_CYCLES = 27;
  localparam int          IDLE_CYCLES = 9;

  // ---------------------------------------------------------------------------
  // Tile ports
  // ---------------------------------------------------------------------------

  logic         core_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         smp_valid = 1'b0;
  logic [23:0]  smp_data = '0;
  logic [15:0]  smp_index = '0;
  logic         cfg_append = 1'b0;
  logic         cfg_clear = 1'b0;
  logic         cfg_page = 1'b0;
  logic [63:0]  cfg_entry = '0;
  logic         cfg_arm = 1'b0;
  logic [15:0]  cfg_target = '0;
  logic         mon_clear = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [1:0]   scan_in = '0;

  logic         cfg_done;
  logic         cfg_refused;
  logic         cfg_armed;
  logic [4:0]   cfg_count0;
  logic [4:0]   cfg_count1;
  logic         part_valid;
  logic [191:0] part_data;
  logic [15:0]  part_index;
  logic [5:0]   mon_cycles;
  logic [5:0]   mon_latency;
  logic         mon_overrun;
  logic         mon_page;
  logic [1:0]   scan_out;

  fce_tile dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .smp_index   (smp_index),
    .cfg_append  (cfg_append),
    .cfg_clear   (cfg_clear),
    .cfg_page    (cfg_page),
    .cfg_entry   (cfg_entry),
    .cfg_arm     (cfg_arm),
    .cfg_target  (cfg_target),
    .cfg_done    (cfg_done),
    .cfg_refused (cfg_refused),
    .cfg_armed   (cfg_armed),
    .cfg_count0  (cfg_count0),
    .cfg_count1  (cfg_count1),
    .part_valid  (part_valid),
    .part_data   (part_data),
    .part_index  (part_index),
    .mon_clear   (mon_clear),
    .mon_cycles  (mon_cycles),
    .mon_latency (mon_latency),
    .mon_overrun (mon_overrun),
    .mon_page    (mon_page),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clock, cycle count and errors
  // ---------------------------------------------------------------------------

  real period = 1000.0 / 140.0;
  int  seed;
  int  cycle = 0;
  int  errors = 0;

  always #(period / 2.0) core_clk = ~core_clk;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endtask

  // Inputs change at the falling edge and count for the next rising one
  task automatic step(input int cycles = 1);
    repeat (cycles) @(negedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Tap entries and arithmetic
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] tap_entry(input bit valid, input int offset, input int link,
                                            input int base_i, input int slope_i);
    return {valid, 9'(offset), 2'(link), 16'(base_i), 16'd0, 10'(slope_i), 10'd0};
  endfunction

  function automatic logic signed [23:0] round_partial(input longint sum);
    longint shifted;
    shifted = (sum + 512) >>> 10;
    if (shifted > 64'sh7fffff)
      return 24'sh7fffff;
    if (shifted < -64'sh800000)
      return -24'sh800000;
    return 24'(shifted);
  endfunction

  function automatic longint sample_i(input logic [23:0] sample);
    return longint'($signed(sample[23:12]));
  endfunction

  function automatic longint sample_q(input logic [23:0] sample);
    return longint'($signed(sample[11:0]));
  endfunction

  // Page 1 gives link 0 the current sample at gain 1.0, link 1 the one
  // before it at gain 1.0 and link 2 the current sample at a gain that grows
  // with k. Every other slot holds an invalid tap at gain 1.0.
  localparam int SLOPE = 511;

  function automatic logic [191:0] expected_partial(input bit swapped, input logic [23:0] sample,
                                                    input bit has_previous, input logic [23:0] previous,
                                                    input int k);
    logic [3:0][47:0] links;
    longint           gain;
    links = '0;
    if (swapped) begin
      gain = (longint'(SLOPE) * k) >>> 10;
      if (gain > 32767) gain = 32767;
      links[0] = {round_partial(sample_i(sample) * 16384), round_partial(sample_q(sample) * 16384)};
      if (has_previous)
        links[1] = {round_partial(sample_i(previous) * 16384), round_partial(sample_q(previous) * 16384)};
      links[2] = {round_partial(sample_i(sample) * gain), round_partial(sample_q(sample) * gain)};
    end
    return links;
  endfunction

  // ---------------------------------------------------------------------------
  // Buffer model
  // ---------------------------------------------------------------------------

  // A sample arrives in the cycle after smp_valid is sampled. It is dropped
  // when the buffer holds an earlier one that its write slot has not taken
  // in that cycle. An accepted one is written in the next cycle, or once the
  // sample before it has run its occupancy, whichever comes later.
  typedef struct {
    logic [15:0]  index;
    logic [191:0] data;
    int           end_cycle;
  } partial_t;

  partial_t    pending_partials[$];
  bit          dropped_at[MAX_CYCLES];
  bit          cleared_at[MAX_CYCLES];
  bit          dropped_index[logic [15:0]];
  int          last_write = -1;
  int          slot_ready = 0;
  int          accepted = 0;
  int          drops = 0;
  int          drops_since_clear = 0;
  int          epochs_without_drop = 0;
  int          k_count = 0;
  int          first_write = -1;
  bit          swapped = 1'b0;
  bit          has_previous = 1'b0;
  logic [23:0] previous;
  logic [15:0] target;

  task automatic send_sample(input logic [15:0] index, input logic [23:0] sample);
    int       arrival;
    int       write_cycle;
    partial_t expected;

    arrival = cycle + 1;
    smp_valid = 1'b1;
    smp_index = index;
    smp_data  = sample;

    if (arrival < last_write) begin
      dropped_at[arrival] = 1'b1;
      dropped_index[index] = 1'b1;
      drops++;
      drops_since_clear++;
      if (index == target)
        fail("stimulus drops the swap target");
    end else begin
      write_cycle = (arrival + 1 > slot_ready) ? arrival + 1 : slot_ready;
      if (index == target)
        swapped = 1'b1;
      if (first_write < 0)
        first_write = write_cycle;
      expected.index       = index;
      expected.data        = expected_partial(swapped, sample, has_previous, previous, k_count);
      if (swapped)
        k_count++;
      previous      = sample;
      has_previous  = 1'b1;
      last_write    = write_cycle;
      slot_ready    = write_cycle + (swapped ? BUSY_CYCLES : IDLE_CYCLES);
      expected.end_cycle = slot_ready;
      pending_partials.push_back(expected);
      accepted++;
    end

    step();
    smp_valid = 1'b0;
  endtask

  task automatic clear_monitor();
    cleared_at[cycle + 1] = 1'b1;
    if (drops_since_clear == 0)
      epochs_without_drop++;
    drops_since_clear = 0;
    mon_clear = 1'b1;
    step();
    mon_clear = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Output checks, once a cycle after the rising edge
  // ---------------------------------------------------------------------------

  bit          checking = 1'b0;
  bit          overrun_expected = 1'b0;
  bit          overrun_wrong = 1'b0;
  bit          partial_seen = 1'b0;
  logic [15:0] last_part_index;
  int          partials = 0;
  int          partial_latency = -1;
  bit          armed_seen = 1'b0;
  bit          swap_seen = 1'b0;
  int          swap_cycle = -1;

  // A clear and a drop in one cycle would leave the bit set. A wrong
  // mon_overrun is reported where it starts.
  always @(negedge core_clk)
    if (checking) begin
      if (cleared_at[cycle - 1])
        overrun_expected = dropped_at[cycle - 1];
      else if (dropped_at[cycle - 1])
        overrun_expected = 1'b1;
      if (mon_overrun !== overrun_expected && !overrun_wrong)
        fail($sformatf("mon_overrun %b, expected %b", mon_overrun, overrun_expected));
      overrun_wrong = mon_overrun !== overrun_expected;

      if (part_valid !== 1'b1 && partial_seen)
        fail("part_valid fell");
      if (part_valid === 1'b1 && (!partial_seen || part_index !== last_part_index)) begin
        if (dropped_index.exists(part_index))
          fail($sformatf("partial of dropped index %h", part_index));
        else if (partial_seen && part_index <= last_part_index)
          fail($sformatf("part_index %h after %h", part_index, last_part_index));
        if (pending_partials.size() == 0) begin
          fail($sformatf("unexpected partial, index %h", part_index));
        end else begin
          partial_t expected;
          expected = pending_partials.pop_front();
          if (part_index !== expected.index)
            fail($sformatf("part_index %h, expected %h", part_index, expected.index));
          else if (part_data !== expected.data)
            fail($sformatf("part_data of index %h: %h, expected %h", part_index, part_data, expected.data));
          if (partial_latency < 0)
            partial_latency = cycle - expected.end_cycle;
          else if (cycle - expected.end_cycle != partial_latency)
            fail($sformatf("partial of index %h %0d cycles after its stream, others %0d",
                           part_index, cycle - expected.end_cycle, partial_latency));
        end
        partial_seen    = 1'b1;
        last_part_index = part_index;
        partials++;
      end

      // The swap clears cfg_armed and turns mon_page in one cycle
      if (armed_seen && !swap_seen && (cfg_armed !== 1'b1 || mon_page !== 1'b0)) begin
        swap_seen  = 1'b1;
        swap_cycle = cycle;
        if (cfg_armed !== 1'b0 || mon_page !== 1'b1)
          fail($sformatf("swap shows cfg_armed %b with mon_page %b", cfg_armed, mon_page));
      end
      if (swap_seen && (cfg_armed !== 1'b0 || mon_page !== 1'b1))
        fail($sformatf("after the swap cfg_armed %b, mon_page %b", cfg_armed, mon_page));
    end

  // ---------------------------------------------------------------------------
  // Configuration requests
  // ---------------------------------------------------------------------------

  task automatic request(input bit append, input bit page, input logic [63:0] entry,
                         input bit refuse_expected, input string what);
    int waited = 0;
    cfg_append = append;
    cfg_clear  = !append;
    cfg_page   = page;
    cfg_entry  = entry;
    step();
    cfg_append = 1'b0;
    cfg_clear  = 1'b0;
    while (cfg_done !== 1'b1) begin
      step();
      if (++waited > 50) begin
        fail({"no cfg_done for ", what});
        return;
      end
    end
    if (cfg_refused !== refuse_expected)
      fail($sformatf("%s: cfg_refused %b, expected %b", what, cfg_refused, refuse_expected));
    step();
    if (cfg_done !== 1'b0)
      fail({"cfg_done longer than a cycle for ", what});
  endtask

  task automatic check_counts(input bit page, input int lane0, input int lane1);
    cfg_page = page;
    step(3);
    if (cfg_count0 !== 5'(lane0) || cfg_count1 !== 5'(lane1))
      fail($sformatf("page %0d counts %0d and %0d, expected %0d and %0d",
                     page, cfg_count0, cfg_count1, lane0, lane1));
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    int          gap;
    int          sent;
    int          settle;
    logic [15:0] index;

    void'($value$plusargs("period_ns=%f", period));
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("fce_tile_tb: seed %0d, core period %0.3f ns", seed, period);
    foreach (dropped_at[c]) begin
      dropped_at[c] = 1'b0;
      cleared_at[c] = 1'b0;
    end
    target = FIRST_INDEX + 16'd1;

    // watchdog
    fork
      begin
        #(period * MAX_CYCLES);
        $display("BENCH FAIL watchdog after %0d cycles", cycle);
        $finish;
      end
    join_none

    // reset
    #1.0;
    rst_n = 1'b0;
    step(4);
    rst_n = 1'b1;
    step();
    checking = 1'b1;
    if (cfg_armed !== 1'b0 || mon_page !== 1'b0 || part_valid !== 1'b0 || mon_overrun !== 1'b0)
      fail("outputs not cleared by reset");
    check_counts(1'b1, 0, 0);

    // page 1 with 26 taps in each lane
    request(1'b1, 1'b0, tap_entry(1, 0, 0, 16384, 0), 1'b1, "append to the active page");
    request(1'b1, 1'b1, tap_entry(1, 0, 0, 16384, 0), 1'b0, "link 0 tap");
    request(1'b1, 1'b1, tap_entry(1, 0, 2, 0, SLOPE), 1'b0, "link 2 tap");
    request(1'b1, 1'b1, tap_entry(1, 1, 1, 16384, 0), 1'b0, "link 1 tap");
    for (int tap = 0; tap < 24; tap++)
      request(1'b1, 1'b1, tap_entry(0, 2 * tap + 2, 3, 16384, 0), 1'b0, "invalid even tap");
    for (int tap = 0; tap < 25; tap++)
      request(1'b1, 1'b1, tap_entry(0, 2 * tap + 3, 3, 16384, 0), 1'b0, "invalid odd tap");
    request(1'b1, 1'b1, tap_entry(1, 60, 0, 16384, 0), 1'b1, "27th even tap");
    check_counts(1'b1, 26, 26);
    check_counts(1'b0, 0, 0);

    // arm the swap at the second sample
    cfg_arm    = 1'b1;
    cfg_target = target;
    step();
    cfg_arm    = 1'b0;
    cfg_target = '0;
    if (cfg_armed !== 1'b0)
      fail("cfg_armed before its request was registered");
    step();
    if (cfg_armed !== 1'b1)
      fail("cfg_armed did not rise two edges after cfg_arm");
    armed_seen = 1'b1;
    request(1'b1, 1'b1, tap_entry(1, 4, 0, 16384, 0), 1'b1, "append while armed");
    step(20);
    if (cfg_armed !== 1'b1 || mon_page !== 1'b0)
      fail("swap applied before its target's stream");

    // first sample on page 0, then the target on page 1
    index = FIRST_INDEX;
    send_sample(index++, 24'($urandom));
    step(40);
    if (mon_cycles !== 6'(IDLE_CYCLES))
      fail($sformatf("mon_cycles %0d on an empty page, expected %0d", mon_cycles, IDLE_CYCLES));
    // The target's write slot starts at C0 three cycles before it would
    // reach C3, right after the empty page's stream
    if (!swap_seen)
      fail("swap not shown ahead of its target");
    else if (swap_cycle != first_write + IDLE_CYCLES - 2)
      fail($sformatf("swap shown at cycle %0d, expected %0d", swap_cycle, first_write + IDLE_CYCLES - 2));
    send_sample(index++, 24'($urandom));
    step(39);
    for (sent = 2; sent < 4; sent++) begin
      send_sample(index++, 24'($urandom));
      step(34);
    end

    // An idle tile takes two samples back to back and drops a third
    send_sample(index++, 24'($urandom));
    send_sample(index++, 24'($urandom));
    send_sample(index++, 24'($urandom));
    sent += 3;

    // samples faster than the tile, with monitor clears in the stream
    while (sent < SAMPLES) begin
      case ($urandom_range(0, 9))
        0:       gap = 1;
        1:       gap = 40;
        default: gap = $urandom_range(10, 20);
      endcase
      if (sent == 24 || sent == 44) begin
        gap = (gap < 10) ? 15 : gap;
        step(4);
        clear_monitor();
        step(gap - 6);
      end else begin
        step(gap - 1);
      end
      send_sample(index++, 24'($urandom));
      sent++;
    end

    // drain
    settle = 0;
    while (pending_partials.size() != 0 && settle < 200) begin
      step();
      settle++;
    end
    step(40);
    if (pending_partials.size() != 0)
      fail($sformatf("%0d accepted samples gave no partial, first index %h",
                     pending_partials.size(), pending_partials[0].index));
    if (mon_cycles !== 6'(BUSY_CYCLES))
      fail($sformatf("mon_cycles %0d, expected %0d", mon_cycles, BUSY_CYCLES));
    if (drops_since_clear == 0)
      epochs_without_drop++;
    if (epochs_without_drop != 0)
      fail("stimulus left a monitor clear without a later drop");

    // final clear
    clear_monitor();
    step(3);
    if (mon_overrun !== 1'b0)
      fail("mon_overrun still set after mon_clear");

    $display("fce_tile_tb: %0d samples, %0d accepted, %0d dropped, %0d partials, latency %0d, swap at cycle %0d",
             sent, accepted, drops, partials, partial_latency, swap_cycle);
    if (errors == 0 && partials == accepted && drops > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, %0d partials for %0d accepted samples, %0d drops",
               errors, partials, accepted, drops);
    $finish;
  end

endmodule
