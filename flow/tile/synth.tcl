# =============================================================================
# synth.tcl : tile synthesis with inferred scan clock gates
# =============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

set adders [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$adders
synth -top $::env(DESIGN_NAME) -run fine: {*}$adders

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
