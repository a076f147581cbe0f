# =============================================================================
# synth.tcl : tile synthesis with inferred scan clock gates
# =============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

# The lane-to-partial adds (fce_tile_partial) are mapped apart from the rest.
# With the rest, the generic ABC pass of the fine step turned their
# prefix adders into a ripple of about 30 gates (T18's worst path, 6.2 ns
# from g_lane1.u_lane1.sum_q to part_data at slow, setup -0.14452 ns in
# sign-off run S33). On their own they take yosys's Brent-Kung carry tree,
# skip that pass and are mapped to cells apart. The rest keeps its
# Kogge-Stone map and the generic pass, which T18 was built with.
# The front end names one module for each instance (fce_tile_partial$...).
set partial {fce_tile_partial$*}
set adders [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
hierarchy -top $::env(DESIGN_NAME)
set partials [llength [regexp -all -inline -line {^fce_tile_partial\$[^/\s]+$} [tee -q -s result.string select -list $partial]]]
if {$partials != 4} {
  error "synth: $partials instances of fce_tile_partial, not 4"
}
setattr -mod -set keep_hierarchy 1 $partial
synth -flatten -run :fine {*}$adders

# The fine step of synth, as the installed yosys runs it, with the partial
# module's own map and no generic ABC pass there.
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v $::env(DESIGN_NAME)
techmap $partial
opt -fast
abc $::env(DESIGN_NAME)
opt -fast
hierarchy -check
check

# The partial modules are mapped to cells on their own: mapped together
# with the rest, the area recovery of the liberty pass relaxes every path
# to the tile's slowest (the lanes' accumulator loops, about 5.3 ns) and
# gave the ripple back.
abc {*}$abc_args $partial
opt_clean $partial
setattr -mod -unset keep_hierarchy $partial
flatten
hierarchy -top $::env(DESIGN_NAME)

# The partial modules' wire names are hidden, so that the registers keep
# the names that the flat synthesis gives them (the lanes' sum_i and sum_q
# and the rest), which the constraints and scripts use.
yosys rename -hide $::env(DESIGN_NAME)/w:g_link*
opt_clean

chformal -remove
delete t:\$print
renames -wire
opt -purge

techmap -map $::env(LATCH_MAP_FILE)

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

set gate $::env(TILE_CLOCK_GATE)
select -set instantiated t:$gate
clockgate -pos $gate GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(TILE_CLOCK_GATE_MIN)

# The pass ties the test enable low. Scan shift must clock every register,
# so each inferred gate takes its test enable from the scan enable port.
set inferred [tee -q -s result.string select -list t:$gate @instantiated %d]
yosys cd $::env(DESIGN_NAME)
foreach path $inferred {
  set cell [lindex [split $path /] end]
  yosys connect -port $cell SCE $::env(TILE_SCAN_ENABLE)
}
yosys cd
puts "Clock gates: [llength $inferred] inferred"

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
