# =============================================================================
# macro_place.tcl : SRAM stack against the west edge
# =============================================================================

source $::env(TILE_GEOMETRY_TCL)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# -----------------------------------------------------------------------------
# Macros by master, lane or bank number from the name
# -----------------------------------------------------------------------------

# The first number in a macro's path is its lane or bank (u_bank1.u_sram,
# g_lane1.u_coef1.u_sram).
proc tile_macro_index {inst} {
  if {![regexp {(\d+)} [$inst getName] -> index]} {
    utl::error FLW 901 "No lane or bank number in [$inst getName]."
  }
  return $index
}

set ::tile_macros [dict create bank {} coef {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(TILE_BANK_RAM)} {
    dict lappend ::tile_macros bank $inst
  } elseif {$master eq $::env(TILE_COEF_RAM)} {
    dict lappend ::tile_macros coef $inst
  }
}
foreach kind {bank coef} {
  set found {}
  foreach inst [dict get $::tile_macros $kind] {
    lappend found [list [tile_macro_index $inst] $inst]
  }
  set found [lsort -integer -index 0 $found]
  if {[lsearch -all -inline -index 0 -subindices $found *] ne {0 1}} {
    utl::error FLW 900 "Expected $kind RAMs 0 and 1, found [llength $found]: $found"
  }
  dict set ::tile_macros $kind [lsearch -all -inline -index 1 -subindices $found *]
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# IHP SRAM pins lie on the bottom edge in R0, so MX faces them north.
foreach entry $::tile_geometry(stack) {
  lassign $entry kind index orient x y
  set inst [lindex [dict get $::tile_macros $kind] $index]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "%-40s %-4s %9.3f %9.3f" [$inst getName] $orient $x $y]
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# Hard blockages around each macro: the pin edge and the east edge get a
# channel for pin access, and the bank pair stays free of cells between them.
proc tile_keep_out {block x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  return $blockage
}

set core [$block getCoreArea]
set core_x1 [ord::dbu_to_microns [$core xMin]]
set core_y1 [ord::dbu_to_microns [$core yMin]]
set core_y2 [ord::dbu_to_microns [$core yMax]]
set pin_halo  $::tile_geometry(pin_halo)
set east_halo $::tile_geometry(east_halo)

foreach kind {bank coef} {
  foreach inst [dict get $::tile_macros $kind] {
    set box [$inst getBBox]
    set x2 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMin]]
    set y2 [ord::dbu_to_microns [$box yMax]]
    if {[$inst getOrient] eq "MX"} {
      set y2 [expr {min($y2 + $pin_halo, $core_y2)}]
    } else {
      set y1 [expr {max($y1 - $pin_halo, $core_y1)}]
    }
    tile_keep_out $block $core_x1 $y1 [expr {$x2 + $east_halo}] $y2
  }
}

# Coefficient RAM 1 and bank 0 stand back to back as one wall across the
# tile. Its gap holds no cells, and neither does the channel beside it, which
# carries every net between the lanes and the banks, because the macros close
# both vertical layers.
set coef1 [lindex [dict get $::tile_macros coef] 1]
set bank0 [lindex [dict get $::tile_macros bank] 0]
set core_x2 [ord::dbu_to_microns [$core xMax]]
tile_keep_out $block $core_x1 \
  [ord::dbu_to_microns [[$coef1 getBBox] yMax]] $core_x2 \
  [ord::dbu_to_microns [[$bank0 getBBox] yMin]]
foreach inst [list $coef1 $bank0] {
  set box [$inst getBBox]
  set y1 [ord::dbu_to_microns [$box yMin]]
  set y2 [ord::dbu_to_microns [$box yMax]]
  if {$inst eq $coef1} {
    set y1 [expr {$y1 - $pin_halo}]
  } else {
    set y2 [expr {$y2 + $pin_halo}]
  }
  tile_keep_out $block [expr {[ord::dbu_to_microns [$box xMax]] + $east_halo}] $y1 $core_x2 $y2
}

# -----------------------------------------------------------------------------
# East end of the bank band
# -----------------------------------------------------------------------------

# Once repair sized the tile for extracted wires, placement put lane
# registers in the east end of the bank band (run T10), where each lane path
# to them crossed the wall by the long way round. A soft blockage there
# admits only buffers, the wall crossings among them.
set bank1 [lindex [dict get $::tile_macros bank] 1]
set band [odb::dbBlockage_create $block \
  [expr {[[$bank0 getBBox] xMax] + round($east_halo * $dbu)}] \
  [expr {[[$bank0 getBBox] yMax] + round($pin_halo * $dbu)}] \
  [$core xMax] \
  [expr {[[$bank1 getBBox] yMin] - round($pin_halo * $dbu)}]]
$band setSoft
