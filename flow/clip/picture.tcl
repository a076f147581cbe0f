# =============================================================================
# picture.tcl : places of the ECO's cells for the ECO picture
# =============================================================================

# Writes the die, the tiles and every cell that the 1.0 chip lacks (named
# clip_*, clip_weak_*, the new status flops, and repair buffers) to a text
# file that picture.py draws.
read_db $::env(CLIP_PICTURE_DB)
set block [ord::get_db_block]
set before [dict create]
set state [open $::env(CLIP_PICTURE_BEFORE) r]
while {[gets $state line] >= 0} {
  dict set before [lindex $line 0] 1
}
close $state
set out [open $::env(CLIP_PICTURE_OUT) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "tile [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    continue
  }
  if {[dict exists $before [$inst getName]] || [string match sg13g2_fill_* $master]} continue
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isSequential] ? "flop" : "gate"}]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst [$block getInsts] {
  if {[string match u_regfile.* [$inst getName]] || [string match u_combiner.* [$inst getName]]} {
    set box [$inst getBBox]
    puts $out "[lindex [split [$inst getName] .] 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
