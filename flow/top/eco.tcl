# =============================================================================
# eco.tcl : timing ECO on the routed chip, with parasitics as sign-off reads them
# =============================================================================

# As the tile's ECO stage (flow/tile/eco.tcl): the routed chip is extracted
# in a session of its own (eco_extract.tcl), read with its capacitance x1.12
# at slow and x0.88 at fast as sign-off reads it, cells are sized up in
# place on the failing paths, hold is repaired at fast, the changed cells
# are legalized with every other cell locked, and their nets are routed
# again. Chip run C11, on the views of tile run T14a, read -0.392 ns of
# recovery on the reset fanout into u_spi and -0.189 ns from the tiles into
# the combiner in the flow's own extraction.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The flow's SDC leaves scan enable and test mode free, as the chip's
# repair stages do.

set eco_dir $::env(RESULTS_DIR)/eco
file mkdir $eco_dir

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The nominal extraction of eco_extract.tcl, read at each corner with its
# capacitance unit scaled (x1.12 slow, x0.88 fast).
proc eco_parasitics {tag} {
  global eco_dir
  foreach {corner unit} {slow 1.12 fast 0.88} {
    set in [open $eco_dir/$tag.spef r]
    set out [open $eco_dir/${tag}_$corner.spef w]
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
      error "ECO: $tag.spef has $replaced capacitance unit lines, not one"
    }
    read_spef -corner $corner $eco_dir/${tag}_$corner.spef
  }
}

proc eco_report {title} {
  puts "\n== $title"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  puts "setup endpoints failing: [sta::endpoint_violation_count max]"
  puts "hold endpoints failing: [sta::endpoint_violation_count min]"
}

eco_parasitics before
eco_report "before the ECO (extracted, sign-off scaling)"
report_checks -path_delay max -group_path_count 3 -digits 3 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -digits 3

# Each cell's master and place before the ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Core fill goes and comes back; the pad ring's fillers must stay.
proc eco_pad_fillers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_Filler* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
set pad_fillers [eco_pad_fillers]
remove_fillers
if {[eco_pad_fillers] != $pad_fillers} {
  error "ECO: remove_fillers took pad fillers ($pad_fillers before, [eco_pad_fillers] after)"
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# -----------------------------------------------------------------------------
# Clock pins fed straight from a pad
# -----------------------------------------------------------------------------

# In chip run C16 the forwarded clock's divider hung on the tx_ref pad's own
# net, which runs 455 um on to the tree's root buffer, and its clock pin saw
# 160 ps of slew at typ against sign-off's 150 (run S24; 0.244 ns at slow).
# A register clock pin on a net that a pad cell drives, over 0.2 ns of slew
# at slow, gets a buf_8 beside it.
set eco_pad_clocks 0
foreach pin [all_registers -clock_pins] {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1 || ![string match sg13g2_IOPad* [get_property [$driver instance] ref_name]]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew <= 0.200} {
    continue
  }
  lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
  puts [format "ECO: buf_8 before %s, %.3f ns of slew from %s" [get_full_name $pin] $slew [get_full_name $driver]]
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins [list $pin] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name eco_pad_clock_$eco_pad_clocks -net_name eco_pad_clock_net_$eco_pad_clocks
  incr eco_pad_clocks
}
puts "ECO: $eco_pad_clocks clock pins fed from a pad buffered"

# -----------------------------------------------------------------------------
# Tile clock pins
# -----------------------------------------------------------------------------

# The four branches of the H are drawn alike, but the router lays their
# 930 um wires differently: in chip run C22 the tile clock pins came 2.328
# to 2.436 ns after the pad at slow, and with the tile's own spread of
# 0.73 ns that put the chip-wide core_clk skew at 0.837 ns against 0.8.
# Each tile pin is measured at slow with no buffer after its leaf, with a
# buf_16 and with a buf_8 there (buf_4 left its slew over 0.15 ns), and the
# choice of the four that gives the smallest spread is kept; a buffer adds
# 0.1 to 0.12 ns, so only the four together bring the pins closer. A first
# try that buffered each early pin in turn toward the latest one (run C23)
# left 0.081 ns of spread; the best choice gave 0.061 ns (run C24), both
# with the capacitance scaled as sign-off scales it.
source $::env(TOP_CLOCK_REPORT)

proc eco_tile_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_leaf_* [$inst getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend pins [list $inst $iterm]
      }
    }
  }
  if {[llength $pins] != 4} {
    error "ECO: [llength $pins] tile clock pins on the leaves of the H, not 4"
  }
  return $pins
}

proc eco_sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc eco_pin_arrival {iterm min_max} {
  clock_update
  set arrival [clock_arrival [eco_sta_pin $iterm] $min_max rise]
  if {$arrival eq ""} {
    error "ECO: no clock arrival at [[$iterm getInst] getName]"
  }
  return $arrival
}

# A buffer of the given master between the leaf and the tile pin, or none
# for an empty master; returns the buffer or NULL.
proc eco_tile_clock_buffer {leaf iterm master name} {
  set block [ord::get_db_block]
  set feed [[$leaf findITerm X] getNet]
  if {$master eq ""} {
    return NULL
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  $iterm disconnect
  $iterm connect $net
  lassign [$leaf getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc eco_tile_clock_unbuffer {leaf iterm buffer} {
  set net [[$buffer findITerm X] getNet]
  $iterm disconnect
  $iterm connect [[$leaf findITerm X] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

set tile_clock_pins [eco_tile_clock_pins]
set tile_clock_masters {"" sg13g2_buf_16 sg13g2_buf_8}
set options {}
foreach entry $tile_clock_pins {
  lassign $entry leaf iterm
  set tile [[$iterm getInst] getName]
  set figures {}
  foreach master $tile_clock_masters {
    set buffer [eco_tile_clock_buffer $leaf $iterm $master eco_tile_clock_$tile]
    set value [eco_pin_arrival $iterm max]
    set slew [get_property [eco_sta_pin $iterm] slew_max]
    puts [format "ECO: %s clock pin with %s: %.3f ns, slew %.3f ns (slow)" $tile \
      [expr {$master eq "" ? "no buffer" : $master}] $value $slew]
    if {$buffer ne "NULL"} {
      eco_tile_clock_unbuffer $leaf $iterm $buffer
    }
    lappend figures [expr {$slew <= 0.150 ? $value : ""}]
  }
  lappend options $figures
}
set best ""
set count [llength $tile_clock_masters]
for {set code 0} {$code < $count ** 4} {incr code} {
  set choice {}
  set values {}
  set buffers 0
  for {set pin 0} {$pin < 4} {incr pin} {
    set index [expr {($code / ($count ** $pin)) % $count}]
    lappend choice $index
    lappend values [lindex $options $pin $index]
    incr buffers [expr {$index > 0}]
  }
  if {"" in $values} {
    continue
  }
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  if {$best eq "" || $spread < [lindex $best 0] - 0.001 || \
      (abs($spread - [lindex $best 0]) <= 0.001 && $buffers < [lindex $best 2])} {
    set best [list $spread $choice $buffers]
  }
}
lassign $best spread choice buffers
puts [format "ECO: tile clock pins %s ns at slow, spread %.3f ns; best choice spread %.3f ns with %d buffers" \
  [join [lmap figures $options {format %.3f [lindex $figures 0]}] " "] \
  [expr {[tcl::mathfunc::max {*}[lmap figures $options {lindex $figures 0}]] - [tcl::mathfunc::min {*}[lmap figures $options {lindex $figures 0}]]}] \
  $spread $buffers]
foreach entry $tile_clock_pins index $choice {
  lassign $entry leaf iterm
  if {$index > 0} {
    set tile [[$iterm getInst] getName]
    set master [lindex $tile_clock_masters $index]
    eco_tile_clock_buffer $leaf $iterm $master eco_tile_clock_$tile
    puts "ECO: $master between [$leaf getName] and $tile"
  }
}
set arrivals [lmap entry $tile_clock_pins {eco_pin_arrival [lindex $entry 1] max}]
puts [format "ECO: tile clock pins after %s ns at slow, spread %.3f ns" \
  [join [lmap value $arrivals {format %.3f $value}] " "] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]

# -----------------------------------------------------------------------------
# Drivers over their capacitance limit
# -----------------------------------------------------------------------------

# Sign-off reads the extracted capacitance x1.12 at slow, antenna diodes
# included, which the placement-based repair never saw: chip run C27's
# u_rx0.word[27] (sdfrbpq_2) drove 616.9 fF against its 600 in sign-off run
# S34. Every core cell whose output is over its limit here, with the
# extraction scaled as sign-off scales it, gets a buf_8 beside it for all
# its loads. The pads' bond-side pins face the board's 8 pF and are always
# over their table's range; they are counted, so that a report that was not
# read fails the stage, and left alone.
sta::redirect_string_begin
report_check_types -max_capacitance -violators -digits 3
set text [sta::redirect_string_end]
set eco_cap_drivers [dict create]
set eco_cap_parsed 0
foreach line [split $text "\n"] {
  if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} continue
  incr eco_cap_parsed
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "output"} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$inst isDoNotTouch]} continue
  dict set eco_cap_drivers [get_full_name $pin] $pin
}
if {$eco_cap_parsed == 0} {
  error "ECO: the capacitance report listed no pin, not even the pads; it may not have been read"
}
set eco_cap_index 0
dict for {name pin} $eco_cap_drivers {
  set net [get_nets -of_objects $pin]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
  puts "ECO: buf_8 after $name over its capacitance limit, [llength $loads] loads"
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name eco_cap_$eco_cap_index -net_name eco_cap_net_$eco_cap_index
  incr eco_cap_index
}
puts "ECO: $eco_cap_index drivers over their capacitance limit buffered ($eco_cap_parsed pins over, pads included)"

# -----------------------------------------------------------------------------
# Slow stages of the paths near failing
# -----------------------------------------------------------------------------

# As round 3 of the tile's ECO. Chip run C31 read -0.433 ns after its ECO,
# from u_tile1/part_data[48] into u_combiner.pair_low[67], where an xor2_1
# (0.871 ns) and a nand3_1 (0.828 ns) each drove a long routed net to the
# combiner, with no larger size of either to take. Every cell on a path
# within 0.10 ns of failing at slow whose own delay there exceeds 0.28 ns
# into more than 20 fF gets a buffer beside it for all its loads: buf_8 above
# 70 fF, buf_4 below. Timing is read on the extraction before any change.
# Registers, clock gates, pads and tiles are left alone.
set eco_paths [find_timing_paths -path_delay max -group_path_count 1000 \
                 -endpoint_path_count 1 -slack_max 0.10]
puts "ECO: [llength $eco_paths] paths within 0.10 ns of failing"
set eco_slow_stages [dict create]
foreach path $eco_paths {
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [$pin is_driver] && ![$pin is_top_level_port]} {
      set delay [expr {$arrival - $previous}]
      set cap [expr {[[$pin net] capacitance slow max] * 1e15}]
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [$inst getMaster]
      if {$delay > 0.28 && $cap > 20.0 && ![$master isBlock] && ![$master isPad] \
            && ![$inst isDoNotTouch] && ![regexp {_(s?df|dl|s?lgcp)} [$master getName]]} {
        dict set eco_slow_stages [$inst getName] [list $pin $delay $cap [$master getName]]
      }
    }
    set previous $arrival
  }
}
set eco_stage_index 0
dict for {name entry} $eco_slow_stages {
  lassign $entry driver delay cap master
  set net [get_nets -of_objects $driver]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set cell [expr {$cap > 70.0 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
  lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] x y
  puts [format "ECO: %s after %s (%s, %.3f ns into %.1f fF, %d loads)" \
          $cell $name $master $delay $cap [llength $loads]]
  insert_buffer -buffer_cell $cell -net $net -load_pins $loads \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name eco_stage_$eco_stage_index -net_name eco_stage_net_$eco_stage_index
  incr eco_stage_index
}
puts "ECO: $eco_stage_index slow stages buffered"
eco_report "after buffering slow stages"

# -----------------------------------------------------------------------------
# Setup: sizing in place
# -----------------------------------------------------------------------------

set_dont_use [get_lib_cells {*/sg13g2_dlygate*}]
repair_timing -setup -skip_buffering -setup_margin 0.10 -sequence "sizeup,swap" -verbose
eco_report "after sizing"

# -----------------------------------------------------------------------------
# Hold at the fast corner
# -----------------------------------------------------------------------------

unset_dont_use [get_lib_cells {*/sg13g2_dlygate*}]
repair_timing -hold -hold_margin 0.05 -verbose
eco_report "after hold repair"

# -----------------------------------------------------------------------------
# Legalization: only changed and new cells move
# -----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO: [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# -----------------------------------------------------------------------------
# Routing, antennas, fill
# -----------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "ECO written"
