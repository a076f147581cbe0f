# ============================================================================
# write_views.tcl : supply netlist or mode SDC of one database
# ============================================================================

# Inputs come from the environment, set by handoff.py
foreach name {HANDOFF_DB HANDOFF_VIEW HANDOFF_OUT} {
  if {![info exists ::env($name)]} {
    puts "handoff: error $name is not set"
    exit 1
  }
}
set view $::env(HANDOFF_VIEW)
set out  $::env(HANDOFF_OUT)

# ============================================================================
# Netlist with supply pins
# ============================================================================

# Filler cells hold no devices in the kit's CDL and are left out. Decaps,
# antenna diodes, pad fillers and bond pads stay, because LVS against the GDS
# needs them.
if {$view eq "netlist"} {
  read_db $::env(HANDOFF_DB)
  write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $out
  puts "handoff: done"
  exit 0
}

if {$view ne "sdc"} {
  puts "handoff: error unknown view $view"
  exit 1
}

# ============================================================================
# Mode constraints
# ============================================================================

foreach name {HANDOFF_LIBS HANDOFF_SPEF HANDOFF_SDC HANDOFF_VARS} {
  if {![info exists ::env($name)]} {
    puts "handoff: error $name is not set"
    exit 1
  }
}

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The tree is built, so budgets taken against the mean clock arrival see
# the propagated latency, as they do in sign-off.
set ::clock_tree_built 1
foreach {name value} $::env(HANDOFF_VARS) {
  set ::$name $value
  set ::env($name) $value
}

# Every message while the constraints are read counts against them
puts "handoff: sdc begin"
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}
puts "handoff: sdc end"

# Sign-off times every clock of the layout through its tree
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
write_sdc -no_timestamp -digits 6 $out
puts "handoff: done"
