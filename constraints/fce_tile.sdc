# ============================================================================
# fce_tile.sdc : convolver tile constraints, func and shift modes
# ============================================================================

# The mode comes from FCE_MODE (func or shift), func when unset.
set mode func
if {[info exists ::env(FCE_MODE)]} {
    set mode $::env(FCE_MODE)
}
if {$mode ni {func shift}} {
    error "fce_tile.sdc: unknown mode '$mode'"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    create_clock -name core_clk -period 7.142 [get_ports core_clk]
    set_clock_uncertainty -setup 0.20 [get_clocks core_clk]
} else {
    create_clock -name core_clk -period 40.0 [get_ports core_clk]
    set_clock_uncertainty -setup 1.20 [get_clocks core_clk]
}
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Scan enable and test mode are static in each mode: both low in func and
# both high while the chains shift.
set test_level [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $test_level [get_ports scan_en]
set_case_analysis $test_level [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# Each output drives a wire of the top. In chip run C7 the extracted loads
# on the tiles' outputs reached 0.27 pF (part_data into the combiner), where
# the tile's output buffers, sized for 0.05 pF, gave 1.7 ns of slew at the
# pin; the load is set to that figure so that repair sizes them for it.
set_load 0.3 [all_outputs]

# The library's default fanout limit of 8, stated for repair
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set requests [get_ports {smp_valid smp_data[*] smp_index[*] cfg_append cfg_clear cfg_page cfg_entry[*] cfg_arm cfg_target[*] mon_clear scan_en test_mode}]
set answers  [get_ports {cfg_done cfg_refused cfg_armed cfg_count0[*] cfg_count1[*] part_valid part_data[*] part_index[*] mon_cycles[*] mon_latency[*] mon_overrun mon_page}]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Every port is registered at the tile edge, so the tile needs little of the
# cycle. The top takes 4.0 ns for the wire to the central band and the
# combiner's first adder, and the tile keeps 2.9 ns of the 6.9 ns left after
# uncertainty.
set_input_delay  {*}$outside -min 0.0 $requests
set_input_delay  {*}$outside -max 4.0 $requests
set_output_delay {*}$outside -min 0.0 $answers
set_output_delay {*}$outside -max 4.0 $answers

# The reset reaches every register of the tile directly. The top delivers it
# by 2.5 ns, which leaves 4.4 ns for the reset tree.
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$outside -max 2.5 [get_ports rst_n]

# In shift the scan ports follow from the chip's 20 ns input and 8 ns output
# budgets, with 8 ns for the input pad and wire and 12 ns for the way out. In
# func they take the ordinary budget.
if {$mode eq "shift"} {
    set_input_delay  {*}$outside -min 0.0  $scan_inputs
    set_input_delay  {*}$outside -max 28.0 $scan_inputs
    set_output_delay {*}$outside -min 0.0  $scan_outputs
    set_output_delay {*}$outside -max 20.0 $scan_outputs
} else {
    set_input_delay  {*}$outside -min 0.0 $scan_inputs
    set_input_delay  {*}$outside -max 4.0 $scan_inputs
    set_output_delay {*}$outside -min 0.0 $scan_outputs
    set_output_delay {*}$outside -max 4.0 $scan_outputs
}
