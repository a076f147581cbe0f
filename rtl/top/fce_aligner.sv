// ============================================================================
// fce_aligner.sv : pairs receive lane words into sample ticks
// ============================================================================

module fce_aligner (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  input  logic [1:0]           rx_enable,
  input  logic [1:0]           lane_ready,
  input  logic [1:0]           word_valid,
  input  logic [1:0][47:0]     word,

  output logic [1:0]           slip,
  output logic [15:0]          index,

  output logic                 smp_valid,
  output logic [3:0][23:0]     smp_data,
  output logic [15:0]          smp_index
);

  // Pairing window, in cycles between the two lanes' first words
  localparam logic [3:0] PAIR_WINDOW = 4'd14;

  // The combiner sees the partials of busy and idle tiles together for
  // T - 18 - d cycles after ticks T apart, so ticks keep at least 27 apart.
  localparam logic [4:0] TICK_SPACING = 5'd27;

  // --------------------------------------------------------------------------
  // Pairing control
  // --------------------------------------------------------------------------

  logic [1:0]      rx_enable_seen;
  logic [1:0]      lane_ready_seen;
  logic [1:0]      lane_reset;
  logic            searching;
  logic [1:0]      held;
  logic [1:0][3:0] age;
  logic [1:0]      filled;
  logic [1:0]      arrive;
  logic [1:0]      fresh;
  logic [1:0]      fresh_paired;
  logic [1:0]      overflow;
  logic            restart;
  logic            pair_found;
  logic [4:0]      since_tick;
  logic            tick;

  assign arrive = word_valid & rx_enable;

  // A held word is still a pairing partner if it arrived at most
  // PAIR_WINDOW cycles before the other lane's word.
  for (genvar lane = 0; lane < 2; lane++) begin : gen_fresh
    assign fresh[lane]        = held[lane] & (age[lane] < PAIR_WINDOW);
    assign fresh_paired[lane] = age[lane] < PAIR_WINDOW;
  end

  always_comb begin
    pair_found = 1'b0;
    case (rx_enable)
      2'b01:   pair_found = arrive[0];
      2'b10:   pair_found = arrive[1];
      2'b11:   pair_found = (arrive[0] & (arrive[1] | fresh[1])) | (arrive[1] & fresh[0]);
      default: pair_found = 1'b0;
    endcase
  end

  // A due tick waits in the lane FIFOs until the spacing allows it. A lane
  // change restarts pairing with the other lane's next word, which can come
  // 11 cycles after the last tick.
  assign tick = ~searching & (rx_enable != 2'b00) & (since_tick == TICK_SPACING)
              & (~rx_enable[0] | filled[0])
              & (~rx_enable[1] | filled[1]);

  // While paired, a lane holds at most one word between ticks, so a second
  // word before the tick is a slip. A word that arrives in the tick cycle
  // goes to the other slot, which is why each FIFO has two.
  //
  // A pause of the leading lane leaves no second word. The lagging lane's
  // word waits instead, and would be paired with the next sample. A word
  // that finds the other lane's word waiting longer than the pairing window
  // is therefore a slip as well, charged to the lane that is still sending.
  for (genvar lane = 0; lane < 2; lane++) begin : gen_overflow
    assign overflow[lane] = ~searching & ((arrive[lane] & filled[lane] & ~tick)
                          | (arrive[1-lane] & ~filled[1-lane] & filled[lane] & ~fresh_paired[lane]));
  end

  // An enabled lane in reset holds pairing in restart. A disabled lane only
  // restarts it when its reset begins, because its clock may be stopped and
  // would then hold the other lane in restart for good.
  assign lane_reset = (~lane_ready & rx_enable) | (lane_ready_seen & ~lane_ready);
  assign restart    = (lane_reset != 2'b00) | (rx_enable != rx_enable_seen) | (overflow != 2'b00);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_enable_seen  <= '0;
      lane_ready_seen <= '0;
      searching       <= 1'b1;
    end else begin
      rx_enable_seen  <= rx_enable;
      lane_ready_seen <= lane_ready;
      if (restart) begin
        searching <= 1'b1;
      end else if (pair_found) begin
        searching <= 1'b0;
      end
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : gen_age
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        held[lane] <= 1'b0;
        age[lane]  <= '0;
      end else begin
        if (restart | ~searching) begin
          held[lane] <= 1'b0;
        end else if (arrive[lane]) begin
          held[lane] <= 1'b1;
        end

        if (arrive[lane]) begin
          age[lane] <= '0;
        end else if (age[lane] != 4'd15) begin
          age[lane] <= age[lane] + 4'd1;
        end
      end
    end
  end

  assign slip = overflow;

  // Cycles since the last tick, kept through restarts
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      since_tick <= TICK_SPACING;
    end else if (tick & ~restart) begin
      since_tick <= 5'd1;
    end else if (since_tick != TICK_SPACING) begin
      since_tick <= since_tick + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Lane FIFOs
  // --------------------------------------------------------------------------

  logic [1:0][47:0] head;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    logic             write_pointer;
    logic             read_pointer;
    logic             push;
    logic             pop;
    logic             replace;
    logic             write_slot;
    logic [1:0][47:0] entry;

    // While searching, a lane keeps only its latest word, in the slot that
    // the next pop reads.
    assign replace    = searching & arrive[lane] & ~restart;
    assign push       = ~searching & arrive[lane] & ~restart;
    assign pop        = tick & rx_enable[lane] & ~restart;
    assign write_slot = searching ? read_pointer : write_pointer;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        filled[lane]  <= 1'b0;
      end else if (restart) begin
        write_pointer <= read_pointer;
        filled[lane]  <= 1'b0;
      end else if (replace) begin
        write_pointer <= ~read_pointer;
        filled[lane]  <= 1'b1;
      end else begin
        write_pointer <= write_pointer ^ push;
        read_pointer  <= read_pointer ^ pop;
        filled[lane]  <= push | (filled[lane] & ~pop);
      end
    end

    for (genvar slot = 0; slot < 2; slot++) begin : gen_entry
      logic        entry_write;
      logic        entry_clk;
      logic [47:0] value;

      assign entry_write = (replace | push) & (write_slot == 1'(slot));

      fce_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= word[lane];
      end

      assign entry[slot] = value;
    end

    assign head[lane] = rx_enable[lane] ? entry[read_pointer] : '0;
  end

  // --------------------------------------------------------------------------
  // Sample output
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      index     <= 16'hFFFF;
      smp_valid <= 1'b0;
      smp_index <= '0;
      smp_data  <= '0;
    end else begin
      smp_valid <= tick & ~restart;
      if (tick & ~restart) begin
        index     <= index + 16'd1;
        smp_index <= index + 16'd1;
        smp_data  <= {head[1][23:0], head[1][47:24], head[0][23:0], head[0][47:24]};
      end
    end
  end

endmodule
