# =============================================================================
# pins.tcl : tile ports on the east edge, grouped by interface
# =============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set east  [ord::dbu_to_microns [$die xMax]]
source $::env(TILE_GEOMETRY_TCL)
set middle $::tile_geometry(pin_middle)
set track 0.42

# The clock enters at mid height of the lane logic, where the top's tree
# ends, and the reset beside it.
set clock_y [expr {round($middle / $track) * $track}]
place_pin -pin_name core_clk -layer Metal3 -location [list $east $clock_y] \
  -pin_size {0.6 0.3} -force_to_die_boundary
place_pin -pin_name rst_n -layer Metal3 -location [list $east [expr {$clock_y + 6 * $track}]] \
  -pin_size {0.6 0.3} -force_to_die_boundary

# -----------------------------------------------------------------------------
# Interface groups
# -----------------------------------------------------------------------------

# Requests lie south of the clock and answers north of it, each group in a
# band of its own. The request bands take five tracks a pin, so that each
# input register finds a place within 50 um of its pin, and the answers
# three. Scan chain 0 holds the southern half of the flops, so its scan-in
# pin lies south of the requests, beside the chain's first flop.
set ports [dict create smp {} cfg {} chain {} part {} mon {} scan {}]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND} || $name in {core_clk rst_n}} {
    continue
  }
  if {[regexp {^(smp|cfg|part|mon)_} $name -> group]} {
    dict lappend ports $group $name
  } elseif {$name eq "scan_in\[0\]"} {
    dict lappend ports chain $name
  } elseif {[regexp {^(scan_|test_mode)} $name]} {
    dict lappend ports scan $name
  } else {
    utl::error FLW 950 "Port $name belongs to no interface group."
  }
}

set pitch     [dict create smp [expr {5 * $track}] cfg [expr {5 * $track}] chain [expr {5 * $track}] \
                 part [expr {3 * $track}] mon [expr {3 * $track}] scan [expr {3 * $track}]]
set gap       [expr {12 * $track}]
set south_end [expr {$clock_y - 2 * $gap}]
set north_end [expr {$clock_y + 2 * $gap}]
# The request pins are placed one by one in name order, because the pin
# placer packs a group tighter than its region and its registers would then
# crowd beyond reach.
foreach group {cfg smp chain} {
  set names [lsort -dictionary -decreasing [dict get $ports $group]]
  set low [expr {$south_end - [llength $names] * [dict get $pitch $group]}]
  set y $south_end
  foreach name $names {
    set y [expr {$y - [dict get $pitch $group]}]
    place_pin -pin_name $name -layer Metal3 -location [list $east $y] \
      -pin_size {0.6 0.3} -force_to_die_boundary
  }
  utl::info FLW 951 [format "%-5s %4d ports %8.2f to %8.2f um" $group [llength $names] $low $south_end]
  set south_end [expr {$low - $gap}]
}
foreach group {part mon scan} {
  set names [dict get $ports $group]
  set high [expr {$north_end + max(8, [llength $names]) * [dict get $pitch $group]}]
  set_io_pin_constraint -pin_names $names -region right:$north_end-$high
  utl::info FLW 951 [format "%-5s %4d ports %8.2f to %8.2f um" $group [llength $names] $north_end $high]
  set north_end [expr {$high + $gap}]
}
