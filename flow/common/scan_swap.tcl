# =============================================================================
# scan_swap.tcl : replace flops with their scan twins
# =============================================================================

# Runs by odb before the power grid exists. The scan data inputs stay open
# until the chains are stitched by location after global placement.
set ::scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

proc scan_swap {scan_enable} {
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set enable_term [$block findBTerm $scan_enable]
  if {$enable_term eq "NULL"} {
    utl::error FLW 910 "No port $scan_enable for the scan enable."
  }
  set enable_net [$enable_term getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    $enable_term connect $enable_net
  }

  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $::scan_twins $name]} {
      if {[$master isSequential] && [$master getType] eq "CORE" && ![string match *lgcp* $name]
          && ![string match sg13g2_sdf* $name]} {
        lappend left "[$inst getName] ($name)"
      }
      continue
    }

    # Note every connection, then rebuild the instance on the twin
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $name]] $inst_name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    incr swapped
  }

  if {[llength $left] > 0} {
    utl::error FLW 911 "Sequential cells without a scan twin: [join [lrange $left 0 9] {, }]"
  }
  utl::info FLW 912 "Scan swap: $swapped flops replaced by scan twins."
  return $swapped
}
