# ============================================================================
# estimate.tcl : netlist and estimated parasitics of an unrouted database
# ============================================================================

foreach name {TARGETS_DB TARGETS_OUT} {
  if {![info exists ::env($name)]} {
    puts "targets: error $name is not set"
    exit 1
  }
}
set libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# The slow views serve only to link the design. Wire estimates take the
# platform's layer values, as the flow does before extraction.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $libs/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $libs/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(TARGETS_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Physical cells stay out of the netlist, as the flow leaves them out of
# its final one
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach type {COVER* RING PAD_SPACER CORE_SPACER CORE_FEEDTHRU CORE_ANTENNACELL CORE_WELLTAP ENDCAP*} {
      if {[string match $type [$master getType]]} {
        lappend physical [$master getName]
        break
      }
    }
  }
}

# A net named like an instance makes its inner SPEF nodes (net:1) read as
# pins of that instance, so such nets are renamed in this session. The flow
# holds the chip's port nets by marking them special, and estimation skips
# special nets, so the mark is cleared on signal nets here as well.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
  if {[$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
    $net clearSpecial
  }
}

write_verilog -remove_cells $physical $::env(TARGETS_OUT).v
estimate_parasitics -placement -spef_file $::env(TARGETS_OUT).spef

puts "targets: done"
exit 0
