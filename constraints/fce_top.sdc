# ============================================================================
# fce_top.sdc : chip constraints, func and shift modes
# ============================================================================

# The mode comes from FCE_MODE (func or shift), func when unset.
set mode func
if {[info exists ::env(FCE_MODE)]} {
    set mode $::env(FCE_MODE)
}
if {$mode ni {func shift}} {
    error "fce_top.sdc: unknown mode '$mode'"
}

# ============================================================================
# Clocks
# ============================================================================

# ----------------------------------------------------------------------------
# Pad clocks
# ----------------------------------------------------------------------------

# Scan shift drives every clock pin at 25 MHz
if {$mode eq "func"} {
    create_clock -name core_clk -period 7.142  [get_ports core_clk]
    create_clock -name rx_clk0  -period 33.333 [get_ports rx0_clk]
    create_clock -name rx_clk1  -period 33.333 [get_ports rx1_clk]
    create_clock -name tx_ref   -period 16.666 [get_ports tx_ref]
    create_clock -name spi_sclk -period 100.0  [get_ports spi_sclk]
} else {
    create_clock -name core_clk -period 40.0   [get_ports core_clk]
    create_clock -name rx_clk0  -period 40.0   [get_ports rx0_clk]
    create_clock -name rx_clk1  -period 40.0   [get_ports rx1_clk]
    create_clock -name tx_ref   -period 40.0   [get_ports tx_ref]
    create_clock -name spi_sclk -period 40.0   [get_ports spi_sclk]
}

# ----------------------------------------------------------------------------
# Forwarded transmit clock
# ----------------------------------------------------------------------------

# The divider register toggles on rising tx_ref edges. Its clock is defined on
# the buffer behind it, because the tree builder stops on a clock defined at a
# register output.
set forward_root [get_pins u_tx.u_fwd_gate.u_cell/X]
create_generated_clock -name tx_fwd -source [get_ports tx_ref] -divide_by 2 $forward_root

# The lane clocks as they leave their pads, against which the lane data is
# timed
create_generated_clock -name tx_fwd0 -source $forward_root -master_clock tx_fwd -divide_by 1 [get_ports tx0_clk]
create_generated_clock -name tx_fwd1 -source $forward_root -master_clock tx_fwd -divide_by 1 [get_ports tx1_clk]

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    set_clock_uncertainty -setup 0.20 [get_clocks core_clk]
    set_clock_uncertainty -setup 1.00 [get_clocks {rx_clk0 rx_clk1}]
    set_clock_uncertainty -setup 0.50 [get_clocks tx_ref]
    set_clock_uncertainty -setup 1.00 [get_clocks {tx_fwd tx_fwd0 tx_fwd1}]
    set_clock_uncertainty -setup 3.00 [get_clocks spi_sclk]
} else {
    set_clock_uncertainty -setup 1.20 [get_clocks {core_clk rx_clk0 rx_clk1 tx_ref spi_sclk}]
    set_clock_uncertainty -setup 2.40 [get_clocks {tx_fwd tx_fwd0 tx_fwd1}]
}
set_clock_uncertainty -hold 0.05 [all_clocks]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Test controls
# ============================================================================

# Scan enable and test mode are static in each mode: both low in func and
# both high while the chains shift.
set test_level [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $test_level [get_ports scan_en]
set_case_analysis $test_level [get_ports test_mode]

if {$mode eq "shift"} {
    # The tester holds rst_n high while the chains shift, because test mode
    # hands the pad reset straight to every register.
    set_case_analysis 1 [get_ports rst_n]

    # The tester holds spi_cs_n low while the chains shift, because it clears
    # the SPI bit counter and shift registers asynchronously.
    set_case_analysis 0 [get_ports spi_cs_n]
}

# ============================================================================
# Board
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 8.0 [all_outputs]

# The library's default fanout limit of 8, stated for repair
set_max_fanout 8 [current_design]

# ============================================================================
# Pin timing
# ============================================================================

# Windows are given against the clock at its package pin, so every path below
# includes the clock's insertion delay inside the chip.

# ----------------------------------------------------------------------------
# Receive lanes
# ----------------------------------------------------------------------------

# Data is valid from 3.0 ns before to 3.0 ns after each rx clock edge
foreach lane {0 1} {
    set lane_inputs [get_ports [list rx${lane}_frame rx${lane}_data[*]]]
    set_input_delay -clock rx_clk$lane -min 3.0                               $lane_inputs
    set_input_delay -clock rx_clk$lane -max 13.667                            $lane_inputs
    set_input_delay -clock rx_clk$lane -min 3.0    -clock_fall -add_delay     $lane_inputs
    set_input_delay -clock rx_clk$lane -max 13.667 -clock_fall -add_delay     $lane_inputs
}

# ----------------------------------------------------------------------------
# Transmit lanes
# ----------------------------------------------------------------------------

# Data must be valid from 3.5 ns before to 3.5 ns after each forwarded edge
foreach lane {0 1} {
    set lane_outputs [get_ports [list tx${lane}_frame tx${lane}_data[*]]]
    set_output_delay -clock tx_fwd$lane -min -3.5                             $lane_outputs
    set_output_delay -clock tx_fwd$lane -max 3.5                              $lane_outputs
    set_output_delay -clock tx_fwd$lane -min -3.5 -clock_fall -add_delay      $lane_outputs
    set_output_delay -clock tx_fwd$lane -max 3.5  -clock_fall -add_delay      $lane_outputs
}

# ----------------------------------------------------------------------------
# SPI
# ----------------------------------------------------------------------------

# Inputs are valid 10 ns either side of each SCLK rise. MISO changes on the
# fall and must be valid 10 ns ahead of the next rise.
if {$mode eq "func"} {
    set_input_delay -clock spi_sclk -min 10.0 [get_ports {spi_mosi spi_cs_n}]
    set_input_delay -clock spi_sclk -max 90.0 [get_ports {spi_mosi spi_cs_n}]
} else {
    set_input_delay -clock spi_sclk -min 10.0 [get_ports spi_mosi]
    set_input_delay -clock spi_sclk -max 30.0 [get_ports spi_mosi]
}
set_output_delay -clock spi_sclk -min 0.0  [get_ports spi_miso]
set_output_delay -clock spi_sclk -max 10.0 [get_ports spi_miso]

if {$mode eq "func"} {
    # spi_cs_n clears the MISO register, which is clocked on the SCLK fall.
    # STA checks the release against the fall 50 ns after the launching rise,
    # but spi_cs_n changes only while SCLK is idle low (mode 0) and is valid
    # 10 ns before the next rise, and the first SCLK edge of a transfer is a
    # rise. The first fall after a release therefore comes one period later,
    # 150 ns after the launching rise. Removal stays at the fall before it.
    # The testbench asserts these conditions at the pins in every run.
    set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -fall_to [get_clocks spi_sclk]
    set_multicycle_path -hold  1 -from [get_ports spi_cs_n] -fall_to [get_clocks spi_sclk]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 7 run through the tiles and 8 to 10 through the top's core_clk
# registers. Chain 11 starts in the rx_clk0 segment and ends in the spi_sclk
# segment.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]

set_input_delay  -clock core_clk -min 10.0 $core_scan_inputs
set_input_delay  -clock core_clk -max 20.0 $core_scan_inputs
set_input_delay  -clock rx_clk0  -min 10.0 [get_ports {scan_in[11]}]
set_input_delay  -clock rx_clk0  -max 20.0 [get_ports {scan_in[11]}]
set_output_delay -clock core_clk -min 0.0  $core_scan_outputs
set_output_delay -clock core_clk -max 8.0  $core_scan_outputs
set_output_delay -clock spi_sclk -min 0.0  [get_ports {scan_out[11]}]
set_output_delay -clock spi_sclk -max 8.0  [get_ports {scan_out[11]}]

if {$mode eq "func"} {
    # Scan data has no meaning while scan_en is low, and the scan flops'
    # SCD checks in the Liberty do not depend on SCE
    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to   [get_ports {scan_out[*]}]
}

# ============================================================================
# Asynchronous inputs and clock crossings
# ============================================================================

# Every crossing between clocks with no fixed phase is bounded by the delay
# the synchronizers allow, and has no hold check.
set crossing_delay 7.0

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n asserts asynchronously and is released through a synchronizer in each
# domain, so it is bounded like a crossing
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold                                -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Receive lanes and core_clk
# ----------------------------------------------------------------------------

# Lane 0 word, word toggle and reset view into core_clk
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks rx_clk0] -to [get_clocks core_clk]
set_false_path -hold                                -from [get_clocks rx_clk0] -to [get_clocks core_clk]

# Soft reset request into the lane 0 reset synchronizer
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk0]
set_false_path -hold                                -from [get_clocks core_clk] -to [get_clocks rx_clk0]

# Lane 1 word, word toggle and reset view into core_clk
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks rx_clk1] -to [get_clocks core_clk]
set_false_path -hold                                -from [get_clocks rx_clk1] -to [get_clocks core_clk]

# Soft reset request into the lane 1 reset synchronizer
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk1]
set_false_path -hold                                -from [get_clocks core_clk] -to [get_clocks rx_clk1]

# ----------------------------------------------------------------------------
# Transmit FIFO and core_clk
# ----------------------------------------------------------------------------

# FIFO words, write pointer and reset requests into tx_ref
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_ref]
set_false_path -hold                                -from [get_clocks core_clk] -to [get_clocks tx_ref]

# Read pointer, underrun toggle and reset views into core_clk
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks tx_ref] -to [get_clocks core_clk]
set_false_path -hold                                -from [get_clocks tx_ref] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# SPI and core_clk
# ----------------------------------------------------------------------------

# Request toggle and held command into core_clk
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_false_path -hold                                -from [get_clocks spi_sclk] -to [get_clocks core_clk]

# Acknowledge toggle and read response into spi_sclk
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_false_path -hold                                -from [get_clocks core_clk] -to [get_clocks spi_sclk]

# ----------------------------------------------------------------------------
# Scan chain 11
# ----------------------------------------------------------------------------

# Chain 11 joins the rx_clk0, rx_clk1, tx_ref and spi_sclk segments in turn
# through lockup latches. The tester drives every clock pin in phase while the
# chains shift, so these pairs are timed together there. In func the same
# paths reach only scan data pins and are bounded like any other crossing.
# The paths exist only once the flow has stitched chain 11, whose lockup
# latches it names scan_lockup_*, so the bounds wait for those cells.
if {$mode eq "func" && [llength [get_cells -quiet scan_lockup_*]] > 0} {
    set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks rx_clk0] -to [get_clocks rx_clk1]
    set_false_path -hold                                -from [get_clocks rx_clk0] -to [get_clocks rx_clk1]
    set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks rx_clk1] -to [get_clocks tx_ref]
    set_false_path -hold                                -from [get_clocks rx_clk1] -to [get_clocks tx_ref]
    set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks tx_ref]  -to [get_clocks spi_sclk]
    set_false_path -hold                                -from [get_clocks tx_ref]  -to [get_clocks spi_sclk]
}
