# =============================================================================
# post_resize.tcl : bank crossings and setup repair after global placement
# =============================================================================

source $::env(TILE_GEOMETRY_TCL)

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Nets across the bank pair
# -----------------------------------------------------------------------------

# The bank pair blocks Metal2 and Metal4, the only vertical layers, so a net
# with pins both north and south of it must pass through the east channel.
# The global router does not find that detour and overflows over the banks.
# Each such net gets a buffer in the channel that drives its far side.
set west_limit 0
set north_limit 0
set south_limit ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TILE_BANK_RAM)} {
    continue
  }
  set box [$inst getBBox]
  set west_limit [expr {max($west_limit, [$box xMax])}]
  set north_limit [expr {max($north_limit, [$box yMax])}]
  set south_limit [expr {$south_limit eq "" ? [$box yMin] : min($south_limit, [$box yMin])}]
}
set channel_x [expr {$west_limit + [ord::microns_to_dbu [expr {$::tile_geometry(east_halo) + 20.0}]]}]
set channel_step [ord::microns_to_dbu 15.0]

set crossings 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set sides [dict create north {} south {}]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$x > $west_limit} {
      set side east
    } elseif {$y >= $north_limit} {
      set side north
    } elseif {$y <= $south_limit} {
      set side south
    } else {
      set side east
    }
    if {[$iterm isOutputSignal]} {
      set driver $side
    } elseif {$side ne "east"} {
      dict lappend sides $side $iterm
    }
  }
  if {$driver ni {north south}} {
    continue
  }
  set far [expr {$driver eq "north" ? "south" : "north"}]
  if {[llength [dict get $sides $far]] == 0} {
    continue
  }
  set pins {}
  foreach iterm [dict get $sides $far] {
    lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  # The buffers are spread on a 15 um grid over the channel beside the
  # banks, because a single spot would gather every crossing net.
  set rows [expr {($north_limit - $south_limit) / $channel_step}]
  set x [expr {$channel_x + ($crossings / $rows) * $channel_step}]
  set y [expr {$south_limit + ($crossings % $rows) * $channel_step + $channel_step / 2}]
  set name [format "bank_crossing_%d" $crossings]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name $name -net_name $name \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr crossings
}
utl::info FLW 963 "Nets across the bank pair buffered in the east channel: $crossings."

# The channel buffers drive long wires, so the drivers are checked again.
estimate_parasitics -placement
if {$crossings > 0} {
  repair_design
}

# -----------------------------------------------------------------------------
# Setup repair
# -----------------------------------------------------------------------------

repair_timing_helper -setup
report_worst_slack -max
report_tns
