# =============================================================================
# pre_global_place.tcl : seed the fenced logic, hold the bond-side nets
# =============================================================================

source $::env(TOP_FENCES)
fence_seed

# Port nets join a pad's bond pin to its bond pad. Repair would otherwise
# buffer each output pad's 8 pF board load there, outside the pad.
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
    incr held
  }
}
utl::info FLW 964 "Port nets held from repair: $held."
