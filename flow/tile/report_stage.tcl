# =============================================================================
# report_stage.tcl : tile figures after the clock tree
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TILE_STAGE)
# The ECO stage reports its database, 5_route, under its own label.
set label [expr {[info exists ::env(TILE_STAGE_LABEL)] ? $::env(TILE_STAGE_LABEL) : $stage}]
load_design $stage.odb $stage.sdc
if {![string match 3* $stage]} {
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]

# The figures are the func mode's, as at sign-off.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Before detailed routing the placement estimate serves, since the global
# route is not kept in the database.
# After routing, the nominal extraction is read at each corner with its
# capacitance scaled as sign-off scales it: x1.12 at slow, x0.88 at fast.
proc tile_read_scaled {spef} {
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

# Before detailed routing the placement estimate serves, since the global
# route is not kept in the database.
if {[string match {[34]*} $stage] || [string match 5_1* $stage]} {
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
  set parasitics estimated
} elseif {[string match 6* $stage] && [file exists $::env(RESULTS_DIR)/$stage.spef]} {
  tile_read_scaled $::env(RESULTS_DIR)/$stage.spef
  set parasitics spef_scaled
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stage.spef
  tile_read_scaled $::env(RESULTS_DIR)/$stage.spef
  set parasitics extracted_scaled
}

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

puts "\nSetup, slow corner"
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -digits 3
puts "\nHold, fast corner"
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3
puts "\nHold, slow corner"
report_checks -path_delay min -scenes slow -format end -group_path_count 5 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

proc tile_slack {scene side} {
  set scene [sta::find_scene $scene]
  return [list [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
               [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
lassign [tile_slack slow max] setup_wns setup_tns
lassign [tile_slack fast min] hold_wns hold_tns
lassign [tile_slack slow min] slow_hold_wns slow_hold_tns

# -----------------------------------------------------------------------------
# Area, overflow, DRC and run time
# -----------------------------------------------------------------------------

report_design_area
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match *fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

proc tile_log_lines {pattern} {
  set lines {}
  foreach log [glob -nocomplain $::env(LOG_DIR)/$pattern] {
    set file [open $log]
    lappend lines {*}[split [read $file] "\n"]
    close $file
  }
  return $lines
}

set overflow -
foreach line [tile_log_lines 5_1_grt.log] {
  if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
    set overflow $total
  }
}
if {[string match {[34]*} $stage]} {
  set overflow -
}

set drc -
if {![string match {[34]*} $stage] && ![string match 5_1* $stage]} {
  # The last ECO round repeats round 3 and writes its router report under
  # round 3's name.
  set report $::env(REPORTS_DIR)/[dict get {5_route 5_route_drc.rpt 6_final 5_6_eco_drc.rpt 5_4_eco 5_4_eco_drc.rpt 5_5_eco 5_5_eco_drc.rpt 5_6_eco 5_6_eco_drc.rpt 5_7_eco 5_6_eco_drc.rpt} $label]
  set drc 0
  if {[file exists $report]} {
    set file [open $report]
    set drc [regexp -all {violation type} [read $file]]
    close $file
  }
}

array set step_logs {3_place 3_*_place*.log 4_cts 4_1_cts.log 5_1_grt 5_1_grt.log 5_route {5_2_route.log 5_3_fillcell.log} 5_4_eco 5_4_eco.log 5_5_eco 5_5_eco.log 5_6_eco 5_6_eco.log 5_7_eco 5_7_eco.log 6_final 6_*.log}
set seconds 0
foreach pattern $step_logs($label) {
  foreach line [tile_log_lines $pattern] {
    if {[regexp {Elapsed time: (?:(\d+):)?(\d+):([\d.]+)} $line -> hours minutes secs]} {
      if {$hours eq ""} {
        set hours 0
      }
      set seconds [expr {$seconds + 3600 * $hours + 60 * $minutes + $secs}]
    }
  }
}

set row [format "%-8s %9.3f %10.3f %9.3f %9.3f %9.3f %8s %6s %8d %10.0f %6.1f %7.1f  %s" \
  $label $setup_wns $setup_tns $hold_wns $hold_tns $slow_hold_wns $overflow $drc $cells $cell_area \
  $utilization [expr {$seconds / 60.0}] $parasitics]
set figures $::env(TILE_FIGURES)
if {![file exists $figures]} {
  set file [open $figures w]
  puts $file [format "%-8s %9s %10s %9s %9s %9s %8s %6s %8s %10s %6s %7s  %s" \
    stage setup_wns setup_tns hold_wns hold_tns slowhold overflow drc cells cell_um2 util% minutes parasitics]
  close $file
}
set file [open $figures a]
puts $file $row
close $file
puts "\nFigures: $row"
