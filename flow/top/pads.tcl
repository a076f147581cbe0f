# =============================================================================
# pads.tcl : pad ring in pin order with I/O fillers
# =============================================================================

# -----------------------------------------------------------------------------
# Pad order
# -----------------------------------------------------------------------------

# West and east run south to north, north and south run west to east. A
# braced group is one lane, whose pads abut. Signal pads are named by their
# port, supply pads by their instance name after u_pad_. The first pad of
# the west and south rows sits against the southwest corner.
set pad_order {
  IO_WEST {
    core_clk
    vdd_west0 vss_west0 iovdd_west
    {rx0_data[0] rx0_data[1] rx0_clk rx0_frame rx0_data[2] rx0_data[3]}
    {rx1_data[0] rx1_data[1] rx1_clk rx1_frame rx1_data[2] rx1_data[3]}
    iovss_west vdd_west1 vss_west1
  }
  IO_SOUTH {
    rst_n
    vdd_south0 vss_south0 iovdd_south iovss_south vdd_south1 vss_south1
  }
  IO_EAST {
    vdd_east0 vss_east0 iovdd_east
    {tx0_data[0] tx0_data[1] tx0_clk tx0_frame tx0_data[2] tx0_data[3]}
    tx_ref
    {tx1_data[0] tx1_data[1] tx1_clk tx1_frame tx1_data[2] tx1_data[3]}
    iovss_east vdd_east1 vss_east1
  }
  IO_NORTH {
    vdd_north0 vss_north0
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
    iovdd_north scan_en test_mode
    {spi_sclk spi_cs_n spi_mosi spi_miso}
    iovss_north
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
    vdd_north1 vss_north1
  }
}
set corner_rows {IO_WEST IO_SOUTH}

# -----------------------------------------------------------------------------
# Supplies of the pad cells
# -----------------------------------------------------------------------------

add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

# -----------------------------------------------------------------------------
# Pads by query
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set pads [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_IOPad* [$master getName]]} {
    continue
  }
  set key ""
  set pad_term [$inst findITerm pad]
  if {$pad_term ne "NULL" && [$pad_term getNet] ne "NULL"} {
    foreach bterm [[$pad_term getNet] getBTerms] {
      set key [$bterm getName]
    }
  }
  if {$key eq ""} {
    regsub {^.*u_pad_} [$inst getName] {} key
  }
  if {[dict exists $pads $key]} {
    utl::error FLW 930 "Pads [[dict get $pads $key] getName] and [$inst getName] both claim $key."
  }
  dict set pads $key $inst
}

set planned {}
foreach {row items} $pad_order {
  foreach item $items {
    foreach name $item {
      if {![dict exists $pads $name]} {
        utl::error FLW 931 "No pad for $name in the design."
      }
      lappend planned $name
    }
  }
}
foreach name [dict keys $pads] {
  if {$name ni $planned} {
    utl::error FLW 932 "Pad [[dict get $pads $name] getName] ($name) has no place in the ring."
  }
}

# -----------------------------------------------------------------------------
# Rows
# -----------------------------------------------------------------------------

make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites \
  -horizontal_site IOLibSite \
  -vertical_site IOLibSite \
  -corner_site IOLibCSite \
  -offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Groups are spread with equal gaps along each row, so that every supply pad
# has an I/O filler on both sides. A row listed in corner_rows starts flush
# with the southwest corner.
set pad_width [ord::dbu_to_microns [[[dict get $pads core_clk] getMaster] getWidth]]
set row_boxes [dict create]
foreach row [$block getRows] {
  dict set row_boxes [$row getName] [$row getBBox]
}

foreach {row items} $pad_order {
  set box [dict get $row_boxes $row]
  if {$row in {IO_NORTH IO_SOUTH}} {
    set start [ord::dbu_to_microns [$box xMin]]
    set end   [ord::dbu_to_microns [$box xMax]]
  } else {
    set start [ord::dbu_to_microns [$box yMin]]
    set end   [ord::dbu_to_microns [$box yMax]]
  }

  set spread $items
  set position $start
  if {$row in $corner_rows} {
    foreach name [lindex $items 0] {
      place_pad -row $row -location $position [[dict get $pads $name] getName]
      set position [expr {$position + $pad_width}]
    }
    set spread [lrange $items 1 end]
  }

  set used 0
  foreach item $spread {
    incr used [llength $item]
  }
  set gap [expr {($end - $position - $used * $pad_width) / ([llength $spread] + 1)}]
  if {$gap < 1} {
    utl::error FLW 933 "Row $row has no room for its pads."
  }
  foreach item $spread {
    set position [expr {$position + $gap}]
    foreach name $item {
      place_pad -row $row -location [expr {floor($position)}] [[dict get $pads $name] getName]
      set position [expr {$position + $pad_width}]
    }
  }
}

place_corners sg13g2_Corner

set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

# Names of the bus pads hold escaped brackets, which the pattern match of
# place_bondpad never meets (40 bus pads had no bond pad in run C3), so the
# escapes are dropped.
set pad_names [lmap inst [dict values $pads] {string map {\\ {}} [$inst getName]}]
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pad_names \
  -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
set bonds 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(IO_BONDPAD_NAME)} {
    incr bonds
  }
}
if {$bonds != [llength $pad_names]} {
  utl::error FLW 934 "Bond pads: $bonds for [llength $pad_names] pads."
}

remove_io_rows
