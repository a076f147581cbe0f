# =============================================================================
# scaled_spef.tcl : nominal extraction read at each corner, scaled
# =============================================================================

# Sign-off extracts with the maximum RC at slow and the minimum at fast. The
# flow's nominal extraction is read at each corner with its capacitance scaled
# to match, x1.12 at slow and x0.88 at fast.
proc read_scaled_spef {spef} {
  foreach {corner unit} {slow 1.12 fast 0.88} {
    set scaled [file rootname $spef]_$corner.spef
    set in [open $spef r]
    set out [open $scaled w]
    set replaced 0
    while {[gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT 1 PF} $line]} {
        set line "*C_UNIT $unit PF"
        incr replaced
      }
      puts $out $line
    }
    close $in
    close $out
    if {$replaced != 1} {
      error "$spef has $replaced capacitance unit lines, not one"
    }
    read_spef -corner $corner $scaled
  }
}
