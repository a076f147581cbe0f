# =============================================================================
# checks.tcl : constraint, macro and supply checks of a flow
# =============================================================================

# Each check stops the flow with an error, so that a stage never saves a
# database that breaks one of them.

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Reading the SDC again under a tee catches every object that it names and
# the design lacks, which OpenSTA reports only as a warning.
proc check_sdc_matches {sdc_file} {
  if {![file readable $sdc_file]} {
    utl::error FLW 930 "SDC $sdc_file is not readable."
  }
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc_file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 931 "SDC $sdc_file does not read: $message"
  }
  set misses [regexp -all -inline -line {^.*STA-[0-9]+.*not found.*$} $log]
  if {[llength $misses] > 0} {
    utl::error FLW 932 "SDC names objects that the design lacks:\n[join $misses \n]"
  }
  utl::info FLW 933 "SDC check: every object named in $sdc_file exists."
}

proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set log [utl::teeStringEnd]
  if {[regexp -line {^.*(unconstrained endpoint|unclocked|no clock|loop|generated clock).*$} $log line]} {
    utl::error FLW 934 "Timing setup check failed: $line"
  }
  utl::info FLW 935 "Timing setup check: every endpoint constrained, every register clocked."
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set site  [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set grid [[ord::get_db] getTech]
  set manufacturing [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] == 0} {
    utl::error FLW 940 "No macros found."
  }

  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
      lappend faults "$name is off the site grid in x"
    }
    if {[$box xMin] % $manufacturing != 0 || [$box yMin] % $manufacturing != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    utl::error FLW 941 "Illegal macro placement:\n[join $faults \n]"
  }
  utl::info FLW 942 "Macro check: [llength $macros] macros inside the core, on grid, apart."
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

# Before placement only fixed instances (the macros) are held to the grid.
proc check_supplies {nets {stage placed}} {
  set block [ord::get_db_block]

  # Logical: every supply pin of every instance is on a supply net
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW 950 "[llength $open] supply pins unconnected, first: [join [lrange $open 0 9] {, }]"
  }

  # Physical: the grid reaches every instance
  set options [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
  foreach net $nets {
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      utl::error FLW 951 "Power grid check of $net failed: $message"
    }
  }
  utl::info FLW 952 "Supply check: every supply pin connected, grid reaches all instances of $nets."
}
