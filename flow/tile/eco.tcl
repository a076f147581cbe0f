# =============================================================================
# eco.tcl : timing ECO on the routed tile, with parasitics as sign-off reads them
# =============================================================================

# The flow's last repair runs on placement estimates. Once routed, the tile
# read -0.444 ns of setup on its extracted nominal parasitics and -0.898 ns
# at sign-off (run S8), whose slow corner counts the extracted capacitance
# x1.12 and its fast corner x0.88. This stage extracts the routed tile the
# same way, sizes cells up in place on the failing paths, repairs hold at
# the fast corner, buffers the clock nets whose sinks see slow edges, and
# legalizes with every other cell locked, so that only changed and new
# cells move. Their nets are routed again, then fill and supplies. The
# stage report after it extracts the result and reads it with the same
# scaling.

# Round 1 reads the detailed router's database; round 2 reads round 1's
# result, sized again with the cells where round 1 left them, and round 3
# round 2's.
set eco_round [expr {[info exists ::env(TILE_ECO_ROUND)] ? $::env(TILE_ECO_ROUND) : 1}]
set eco_input [expr {[info exists ::env(TILE_ECO_INPUT)] ? $::env(TILE_ECO_INPUT) : "5_route_pre_eco.odb"}]
set eco_spef [expr {[info exists ::env(TILE_ECO_SPEF)] ? $::env(TILE_ECO_SPEF) : "before"}]
puts "ECO round $eco_round on $eco_input"

source $::env(SCRIPTS_DIR)/load.tcl
load_design $eco_input 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Sign-off times each mode with scan_en and test_mode held; the func mode's
# values serve for the ECO, whose moves change no path of the shift mode's
# scan paths by more than the size of a cell.
set_case_analysis 0 [get_ports {scan_en test_mode}]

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

eco_parasitics $eco_spef
eco_report "before the ECO (extracted, sign-off scaling)"
report_checks -path_delay max -group_path_count 3 -digits 3 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -digits 3

# Each cell's master and place before the ECO
set before [dict create]
set before_orient [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  dict set before_orient [$inst getName] [$inst getOrient]
}

# -----------------------------------------------------------------------------
# Late registers on port paths
# -----------------------------------------------------------------------------

# Sign-off holds the registers on port paths within 0.5 ns of their mean
# clock arrival at every corner; in run S8 two of them (u_issue's
# write_pointer) stood 0.502 ns late at slow, each behind a chain of tree
# buffers that ends in a split buffer with that one sink. Such a register,
# over 0.45 ns late here, loses its split buffer, which takes about 0.13 ns
# off its arrival. Its clock net is then routed again. This runs before the
# global router's incremental session opens, which stops on a removed
# buffer's net (GRT-0703). Only the tree step's split buffers are removed:
# in run T20, round 2 removed a one-sink wall crossing buffer
# (wall_crossing_2611846, u_issue.write_pointer[0]) and the router laid the
# joined net across the RAM wall on Metal5, 34 to 55 shorts with the SRAM
# straps that no later round cleared.
proc eco_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  if {$latest eq "" || abs($latest) > 1e-6} {
    return ""
  }
  return [expr {$latest * 1e9}]
}
set eco_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {core_clk scan_en test_mode}} {
    lappend eco_inputs $port
  }
}
set eco_port_registers [dict create]
foreach path [find_timing_paths -from $eco_inputs -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path endpoint]
  if {![$pin is_top_level_port]} {
    dict set eco_port_registers [get_full_name [$pin instance]] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                -endpoint_path_count 100000 -unique_paths_to_endpoint] {
  set pin [get_property $path startpoint]
  if {![$pin is_top_level_port]} {
    dict set eco_port_registers [get_full_name [$pin instance]] 1
  }
}
set eco_arrivals {}
set eco_sum 0.0
foreach pin [all_registers -clock_pins] {
  if {![dict exists $eco_port_registers [get_full_name [$pin instance]]]} continue
  set arrival [eco_arrival $pin]
  if {$arrival eq ""} continue
  lappend eco_arrivals [list $pin $arrival]
  set eco_sum [expr {$eco_sum + $arrival}]
}
if {[llength $eco_arrivals] == 0} {
  error "ECO: no clock arrival at any register on a port path"
}
set eco_mean [expr {$eco_sum / [llength $eco_arrivals]}]
puts [format "ECO: %d registers on port paths, mean clock arrival %.3f ns" [llength $eco_arrivals] $eco_mean]
set eco_removed {}
set eco_rerouted {}
foreach entry $eco_arrivals {
  lassign $entry pin arrival
  if {$arrival <= $eco_mean + 0.45} continue
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  set inst [$driver instance]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set master [get_property $inst ref_name]
  puts [format "ECO: %s at %.3f ns (+%.3f), clock from %s (%s), %d sinks" \
    [get_full_name $pin] $arrival [expr {$arrival - $eco_mean}] [get_full_name $inst] $master [llength $loads]]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* $master]
      && [string match clock_split_* [get_full_name $inst]]} {
    lappend eco_removed [get_full_name $inst]
    lappend eco_rerouted [get_full_name [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==input"]]] \
      [get_full_name $net]
  }
}
if {[llength $eco_removed]} {
  remove_buffers {*}$eco_removed
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# -----------------------------------------------------------------------------
# Clock nets with slow edges
# -----------------------------------------------------------------------------

# A tree buffer that stands far from its sinks drives them through a long
# resistive wire (run S8: 213 ps at typ against 150, six registers fed from
# 280 um away). A buffer is put at the centre of those sinks. The limit at
# the slow corner is set so that the typical corner's 150 ps is met.
set eco_clock_slew 0.200
set eco_clock_nets [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $eco_clock_slew} {
    set net [get_nets -of_objects $pin]
    dict set eco_clock_nets [get_full_name $net] $net
  }
}
set eco_index 0
dict for {name net} $eco_clock_nets {
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set sx 0
  set sy 0
  foreach load $loads {
    set inst [sta::sta_to_db_inst [$load instance]]
    lassign [$inst getLocation] x y
    incr sx $x
    incr sy $y
  }
  set n [llength $loads]
  set x [expr {$sx / $n / 1000.0}]
  set y [expr {$sy / $n / 1000.0}]
  puts "ECO: clock net $name, $n sinks, buffer at $x $y"
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads \
    -location [list $x $y] -buffer_name eco_clock_$eco_index -net_name eco_clock_net_$eco_index
  incr eco_index
}

# -----------------------------------------------------------------------------
# Round 2: weak drivers of long nets
# -----------------------------------------------------------------------------

# Sign-off run S12 read 2.626 ns of slew at slow against 2.507 on the net of
# _46796_, and the worst setup path of T14a loses 1.21 ns in _46185_; both
# are xor2_1, which the library has in no larger size, driving routed nets
# of 100 um and more. In round 2, each driver with no larger size whose
# pins see over 1.2 ns of slew at slow (half the limit), read on the
# extracted nets before any change, gets a buf_4 beside it for all its
# loads.
if {$eco_round == 2} {
  set_max_transition 1.2 [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set text [sta::redirect_string_end]
  set weak [dict create]
  set parsed 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} continue
    incr parsed
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1 || [$driver is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$driver instance]]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || ![regexp {^(.*_)(\d+)$} $master -> stem drive]} continue
    set bigger 0
    foreach next {2 4 8 16} {
      if {$next > $drive && [[ord::get_db] findMaster $stem$next] ne "NULL"} {
        set bigger 1
      }
    }
    if {!$bigger} {
      dict set weak [$inst getName] $driver
    }
  }
  if {$parsed == 0} {
    error "ECO: no pin over 1.2 ns of slew was read; the slew report may not have been parsed"
  }
  set index 0
  dict for {name driver} $weak {
    set net [get_nets -of_objects $driver]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] x y
    puts "ECO: buffer after $name, [llength $loads] loads"
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_drive_$index -net_name eco_drive_net_$index
    incr index
  }
  # Back to the library's limits for the rest of the session.
  set_max_transition 10 [current_design]
  eco_report "after buffering weak drivers"
}

# -----------------------------------------------------------------------------
# Round 3: slow stages of the failing paths
# -----------------------------------------------------------------------------

# Sign-off run S16 read -0.184 ns on T14c, on three paths whose slowest
# stages are gates of the adder rows driving routed nets of 33 to 133 fF:
# nand2_2 (0.41 to 0.55 ns), xor2_1 and xnor2_1 (0.47 to 0.86 ns) and
# o21ai_1 (0.81 ns), none with a larger size to take or one that legalization
# would carry away from its row. In round 3, every cell on a path within
# 0.10 ns of failing at slow whose own delay there exceeds 0.28 ns into more
# than 20 fF gets a buffer beside it for all its loads: buf_8 above 70 fF,
# buf_4 below. Timing is read on the extracted nets before any change.
# Registers, clock gates and blocks are left alone.
if {$eco_round == 3} {
  set eco_paths [find_timing_paths -path_delay max -group_path_count 1000 \
                   -endpoint_path_count 1 -slack_max 0.10]
  puts "ECO: [llength $eco_paths] paths within 0.10 ns of failing"
  set slow_stages [dict create]
  foreach path $eco_paths {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [$pin is_driver] && ![$pin is_top_level_port]} {
        set delay [expr {$arrival - $previous}]
        set cap [expr {[[$pin net] capacitance slow max] * 1e15}]
        set inst [sta::sta_to_db_inst [$pin instance]]
        set master [[$inst getMaster] getName]
        if {$delay > 0.28 && $cap > 20.0 && ![$inst isBlock] \
              && ![regexp {_(s?df|dl|s?lgcp)} $master]} {
          dict set slow_stages [$inst getName] [list $pin $delay $cap $master]
        }
      }
      set previous $arrival
    }
  }
  if {[llength $eco_paths] && [dict size $slow_stages] == 0} {
    puts "ECO: no stage over 0.28 ns into 20 fF on the paths near failing"
  }
  set index 0
  dict for {name entry} $slow_stages {
    lassign $entry driver delay cap master
    set net [get_nets -of_objects $driver]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set cell [expr {$cap > 70.0 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    lassign [[sta::sta_to_db_inst [$driver instance]] getLocation] x y
    puts [format "ECO: %s after %s (%s, %.3f ns into %.1f fF, %d loads)" \
            $cell $name $master $delay $cap [llength $loads]]
    insert_buffer -buffer_cell $cell -net $net -load_pins $loads \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_stage_$index -net_name eco_stage_net_$index
    incr index
  }
  eco_report "after buffering slow stages"
}

# -----------------------------------------------------------------------------
# Setup: sizing in place
# -----------------------------------------------------------------------------

set_dont_use [get_lib_cells {*/sg13g2_dlygate*}]
repair_timing -setup -skip_buffering -setup_margin 0.10 -sequence "sizeup,swap" -verbose
eco_report "after sizing"

# Rounds 2 and 3: sizes whose cells legalization would move more than 6 um
# are taken back and kept (round 1 moved some up to 89 um in the dense adder
# rows); sizing then tries the other cells of the path.
if {$eco_round >= 2} {
  set eco_db [ord::get_db]
  set eco_kept {}
  set eco_far [ord::microns_to_dbu 6.0]
  foreach pass {1 2 3 4} {
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
      lassign [dict get $before $name] master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set taken 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name]} continue
      lassign [dict get $before $name] master location
      if {$master eq [[$inst getMaster] getName]} continue
      lassign $location x0 y0
      lassign [$inst getLocation] x y
      if {abs($x - $x0) + abs($y - $y0) > $eco_far} {
        puts "ECO: pass $pass takes back $name ($master), moved [expr {(abs($x - $x0) + abs($y - $y0)) / 1000.0}] um"
        $inst swapMaster [$eco_db findMaster $master]
        $inst setLocation $x0 $y0
        $inst setOrient [dict get $before_orient $name]
        $inst setDoNotTouch 1
        lappend eco_kept $inst
        incr taken
      }
    }
    puts "ECO: pass $pass, $taken sizes taken back"
    if {$taken == 0} break
    repair_timing -setup -skip_buffering -setup_margin 0.10 -sequence "sizeup,swap" -verbose
    eco_report "after sizing, pass $pass"
  }
}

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
foreach name $eco_rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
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

set route_args [list -output_drc $::env(REPORTS_DIR)/5_[expr {$eco_round + 3}]_eco_drc.rpt -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_[expr {$eco_round + 3}]_eco_antennas.log
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {[info exists eco_kept]} {
  foreach inst $eco_kept {
    $inst setDoNotTouch 0
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "ECO written"
