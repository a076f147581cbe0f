# =============================================================================
# post_global_place.tcl : SRAM output registers beside their pins
# =============================================================================

# The SRAMs leave about 1.8 ns of the cycle after clock to DOUT at the slow
# corner, so each DOUT register is moved to the first free rows outside the
# macro's pin keep-out, under its own pin. Detailed placement then only
# legalizes it.

source $::env(TILE_GEOMETRY_TCL)

set block [ord::get_db_block]
set pin_halo [ord::microns_to_dbu $::tile_geometry(pin_halo)]
set core [$block getCoreArea]

# Row origins and orientations by height
set row_orient [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_orient $y [$row getOrient]
}
set row_heights [lsort -integer [dict keys $row_orient]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]

  # Rows outward from the pin edge, nearest first
  if {[$macro getOrient] eq "MX"} {
    set rows {}
    foreach y $row_heights {
      if {$y >= [$box yMax] + $pin_halo} {
        lappend rows $y
      }
    }
  } else {
    set rows {}
    foreach y [lreverse $row_heights] {
      if {$y + $row_height <= [$box yMin] - $pin_halo} {
        lappend rows $y
      }
    }
  }

  # DOUT registers in pin order
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set sinks {}
    foreach sink [[$iterm getNet] getITerms] {
      if {$sink ne $iterm} {
        lappend sinks $sink
      }
    }
    if {[llength $sinks] == 0} {
      continue
    }
    set sink [lindex $sinks 0]
    if {[llength $sinks] != 1 || ![[[$sink getInst] getMaster] isSequential]} {
      utl::warn FLW 960 "[$macro getName]/[[$iterm getMTerm] getName] does not drive exactly one register."
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lappend registers [list $pin_x [$sink getInst]]
  }
  set registers [lsort -integer -index 0 $registers]

  # Greedy packing: each register goes to the nearest row with room at its pin
  set row_end [lrepeat [llength $rows] [$core xMin]]
  foreach entry $registers {
    lassign $entry pin_x inst
    set width [[$inst getMaster] getWidth]
    set x [expr {$pin_x - $width / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    for {set index 0} {$index < [llength $rows]} {incr index} {
      if {$x >= [lindex $row_end $index]} {
        break
      }
    }
    if {$index == [llength $rows] || $index > 3} {
      set index 0
      set x [lindex $row_end 0]
    }
    set y [lindex $rows $index]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lset row_end $index [expr {$x + $width}]
    incr moved
  }
}
utl::info FLW 961 "SRAM output registers moved beside their pins: $moved."
