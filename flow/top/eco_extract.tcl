# =============================================================================
# eco_extract.tcl : nominal extraction of the routed chip for the ECO stage
# =============================================================================

# Extraction reorders the database's wires, after which the detailed router
# reads some routed nets of SRAM and port pins as non-orthogonal wires and
# stops (DRT-1010). It therefore runs in a session of its own, which writes
# only the parasitics; eco.tcl reads them into a fresh copy of the database.

source $::env(SCRIPTS_DIR)/load.tcl
set eco_input [expr {[info exists ::env(TOP_ECO_INPUT)] ? $::env(TOP_ECO_INPUT) : "5_route_pre_eco.odb"}]
set eco_spef [expr {[info exists ::env(TOP_ECO_SPEF)] ? $::env(TOP_ECO_SPEF) : "before"}]
load_design $eco_input 5_route.sdc
file mkdir $::env(RESULTS_DIR)/eco
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco/$eco_spef.spef
puts "ECO parasitics written"
