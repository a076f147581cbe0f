# =============================================================================
# report_stage.tcl : chip figures of one stage from the clock tree on
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_CLOCK_REPORT)
source $::env(TOP_COMMON_FLOW)/scaled_spef.tcl
set stage $::env(TOP_STAGE)
# The ECO stage reports its database, 5_route, under its own label.
set label [expr {[info exists ::env(TOP_STAGE_LABEL)] ? $::env(TOP_STAGE_LABEL) : $stage}]
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The figures are the func mode's, as at sign-off.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The global route is not kept in the database, so the placement estimate
# serves until the design is routed.
if {[string match {4*} $stage] || [string match 5_1* $stage]} {
  set_wire_rc -clock -resistance $::env(TOP_CLOCK_WIRE_RES) -capacitance $::env(TOP_CLOCK_WIRE_CAP)
  estimate_parasitics -placement
  set parasitics estimated
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stage.spef
  read_scaled_spef $::env(RESULTS_DIR)/$stage.spef
  set parasitics extracted_scaled
}

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

puts "\nSetup, slow corner"
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 3
puts "\nHold, fast corner"
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3
report_checks -path_delay min -scenes fast -group_path_count 20 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

proc top_slack {scene side} {
  set scene [sta::find_scene $scene]
  return [list [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
               [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
lassign [top_slack slow max] setup_wns setup_tns
lassign [top_slack fast min] hold_wns hold_tns

top_clock_report $::env(REPORTS_DIR)/top_clocks_$stage.rpt

# -----------------------------------------------------------------------------
# Area, overflow and DRC
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set tile_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] eq "fce_tile"} {
    set tile_area [expr {$tile_area + $area}]
  } elseif {[$master isCore] && ![string match sg13g2_fill* [$master getName]]
            && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $tile_area) / $core_area}]

proc top_log_lines {pattern} {
  set lines {}
  foreach log [glob -nocomplain $::env(LOG_DIR)/$pattern] {
    set file [open $log]
    lappend lines {*}[split [read $file] "\n"]
    close $file
  }
  return $lines
}

set overflow -
if {![string match 4* $stage]} {
  foreach line [top_log_lines 5_1_grt.log] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      set overflow $total
    }
  }
}

set drc -
if {![string match 4* $stage] && ![string match 5_1* $stage]} {
  set drc 0
  set report $::env(REPORTS_DIR)/[expr {$label eq "5_4_eco" ? "5_4_eco_drc.rpt" : "5_route_drc.rpt"}]
  if {[file exists $report]} {
    set file [open $report]
    set drc [regexp -all {violation type} [read $file]]
    close $file
  }
}

set row [format "%-8s %9.3f %10.3f %9.3f %9.3f %8s %6s %8d %10.0f %6.1f  %s" \
  $label $setup_wns $setup_tns $hold_wns $hold_tns $overflow $drc $cells $cell_area $utilization $parasitics]
set figures $::env(TOP_FIGURES)
if {![file exists $figures]} {
  set file [open $figures w]
  puts $file [format "%-8s %9s %10s %9s %9s %8s %6s %8s %10s %6s  %s" \
    stage setup_wns setup_tns hold_wns hold_tns overflow drc cells cell_um2 util% parasitics]
  close $file
}
set file [open $figures a]
puts $file $row
close $file
puts "\nFigures: $row"
