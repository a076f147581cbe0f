# =============================================================================
# eco_check.tcl : timing of the routed clip ECO, stop on a miss
# =============================================================================

# Reads the final database with the flow's extraction at each corner, its
# capacitance scaled as the chip's own ECO reads it (x1.12 slow, x0.88
# fast), and fails on negative setup or hold slack. Flat timing and the
# signoff command judge the chip afterwards.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

foreach {corner unit} {slow 1.12 fast 0.88} {
  set in [open $::env(RESULTS_DIR)/6_final.spef r]
  set out [open $::env(RESULTS_DIR)/6_final_check_$corner.spef w]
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
    error "ECO check: 6_final.spef has $replaced capacitance unit lines, not one"
  }
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_check_$corner.spef
}

report_checks -path_delay max -group_path_count 3 -digits 3 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -digits 3
report_checks -path_delay max -to [get_pins {u_regfile.status*/D}] -digits 3
report_checks -path_delay min -through [get_pins {u_regfile.status*/SCD}] -digits 3

# Clock arrival at a new status flop and at the last 1.0 one
foreach bit {7 8 11} {
  set pins [get_pins -quiet "u_regfile.status\\\[$bit\\\]*/D"]
  if {[llength $pins]} {
    report_checks -path_delay max -to $pins -format full_clock_expanded -digits 3
  } else {
    puts "ECO check: no pin u_regfile.status\[$bit\]/D to report"
  }
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO check: worst setup %.3f ns, worst hold %.3f ns" $setup $hold]
puts "ECO check: setup endpoints failing [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
if {$setup < 0 || $hold < 0} {
  error "ECO check: timing missed"
}
