# =============================================================================
# abstract.tcl : tile LEF abstract and one corner's timing view
# =============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

# The newest stage that has a database
set stages {6_final 5_route 4_cts 3_place}
if {[env_var_exists_and_non_empty TILE_ABSTRACT_SOURCE]} {
  set stages [list $::env(TILE_ABSTRACT_SOURCE)]
}
set stem ""
foreach candidate $stages {
  if {[file exists $::env(RESULTS_DIR)/$candidate.odb]} {
    set stem $candidate
    break
  }
}
if {$stem eq ""} {
  utl::error FLW 970 "No tile database among $stages in $::env(RESULTS_DIR)."
}
set stage [string index $stem 0]

# Exactly one corner a session. With two loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 971 "Views are written one corner a session, not for $::env(CORNERS)."
}
set view_corner $::env(CORNERS)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stem.odb
source $::env(PLATFORM_DIR)/setRC.tcl
puts "Abstract of $stem.odb at the $view_corner corner"

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------

# The nominal extraction is read with its capacitance scaled as sign-off
# scales it at this corner: x1.12 at slow, x0.88 at fast, x1 at typ.
if {$stage >= 6 && [file exists $::env(RESULTS_DIR)/$stem.spef]} {
  set unit [dict get {slow 1.12 typ 1 fast 0.88} $view_corner]
  set scaled $::env(RESULTS_DIR)/${stem}_view_$view_corner.spef
  set in [open $::env(RESULTS_DIR)/$stem.spef r]
  set spef_out [open $scaled w]
  set replaced 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF} $line]} {
      set line "*C_UNIT $unit PF"
      incr replaced
    }
    puts $spef_out $line
  }
  close $in
  close $spef_out
  if {$replaced != 1} {
    utl::error FLW 972 "$stem.spef has $replaced capacitance unit lines, not one."
  }
  read_spef $scaled
} else {
  estimate_parasitics -placement
}

# The view SDC has no set_driving_cell, because write_timing_model would
# count the clock driver into every arc.
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(TILE_VIEW_SDC)
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

set out $::env(TILE_ABSTRACT_DIR)
write_timing_model -library_name fce_tile_$view_corner -cell_name fce_tile $out/fce_tile_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/fce_tile.lef

  # TopMetal1 holds only the supply stripes, which are pins, so its blanket
  # obstruction is dropped to keep the stripes reachable from TopMetal2.
  #
  # The blanket obstruction of each other layer is the box around the
  # database's shapes, which ends 10 um inside the tile's west, south and
  # north edges. The tile's GDS holds density fill on Metal1 to Metal5 up to
  # 6 um from every edge (flow/tile/tile.mk), which the database lacks, so
  # those layers are obstructed over the whole tile: the chip's router would
  # otherwise run its wires through the tile's fill.
  set die [[ord::get_db_block] getDieArea]
  set whole [format "RECT 0 0 %.3f %.3f ;" [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    utl::error FLW 973 "The tile's die does not start at the origin."
  }
  set filled {Metal1 Metal2 Metal3 Metal4 Metal5}
  set file [open $out/fce_tile.lef]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set in_obs 0
  set layer ""
  set widened {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      if {$layer in $filled} {
        lappend kept $line "     $whole"
        lappend widened $layer
        continue
      }
    }
    if {$in_obs && $layer eq "TopMetal1"} {
      continue
    }
    if {$in_obs && $layer in $filled && [regexp {^\s*(RECT|POLYGON)\s} $line]} {
      continue
    }
    lappend kept $line
  }
  if {[lsort $widened] ne [lsort $filled]} {
    utl::error FLW 974 "The abstract obstructs [lsort $widened], not each of $filled once."
  }
  set file [open $out/fce_tile.lef w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  puts "Obstructions of $filled widened to the whole tile: $whole"
}
set file [open $out/SOURCE w]
puts $file $stem
close $file
puts "Views from $stem written to $out"
