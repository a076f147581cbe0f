# =============================================================================
# decap.tcl : decap cells in place of fillers, at the places decap_plan.py found
# =============================================================================

# Reads the final database and the plan (env TOP_DECAP_PLAN: master and the
# lower left corner in um of each decap). The fillers under each decap go,
# the decap takes the row's orientation, the gaps left at the ends of the
# decaps get fillers again, and the supplies are joined. The database before
# the change is kept as 6_final_pre_decap.odb.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set db [ord::get_db]

set plan_file $::env(TOP_DECAP_PLAN)
if {![file exists $plan_file]} {
  error "decap: no plan $plan_file"
}

# Fillers by row and left edge
set site [[$db findMaster sg13g2_fill_1] getWidth]
set fillers [dict create]
set filler_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_fill_* [$master getName]]} continue
  lassign [$inst getLocation] x y
  dict set fillers "$y,$x" $inst
  incr filler_count
}
utl::info FLW 1050 "decap: $filler_count fillers in the database"

set plan [open $plan_file r]
set placed 0
set removed 0
set skipped 0
while {[gets $plan line] >= 0} {
  if {[llength $line] != 3} {
    error "decap: unreadable plan line '$line'"
  }
  lassign $line name x_um y_um
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "decap: no master $name"
  }
  set x [ord::microns_to_dbu $x_um]
  set y [ord::microns_to_dbu $y_um]
  set width [$master getWidth]
  # Fillers that overlap the decap start at most 8 sites before it.
  set under {}
  for {set start [expr {$x - 8 * $site}]} {$start < $x + $width} {incr start $site} {
    if {![dict exists $fillers "$y,$start"]} continue
    set inst [dict get $fillers "$y,$start"]
    set end [expr {$start + [[$inst getMaster] getWidth]}]
    if {$end > $x} {
      lappend under $start $inst
    }
  }
  if {[llength $under] == 0} {
    incr skipped
    continue
  }
  # Every site under the decap must have been a filler's.
  set covered 0
  foreach {start inst} $under {
    set end [expr {$start + [[$inst getMaster] getWidth]}]
    set covered [expr {$covered + min($end, $x + $width) - max($start, $x)}]
  }
  if {$covered != $width} {
    incr skipped
    continue
  }
  set orient [[lindex $under 1] getOrient]
  foreach {start inst} $under {
    dict unset fillers "$y,$start"
    odb::dbInst_destroy $inst
    incr removed
  }
  set decap [odb::dbInst_create $block $master "DECAP_$placed"]
  $decap setOrient $orient
  $decap setLocation $x $y
  $decap setPlacementStatus PLACED
  incr placed
}
close $plan
utl::info FLW 1051 "decap: $placed decaps placed, $removed fillers removed, $skipped places skipped"
if {$placed == 0} {
  error "decap: no decap was placed"
}

filler_placement -prefix DECAP_FILL_ {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
utl::info FLW 1052 "decap: database and DEF written"
