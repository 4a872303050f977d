# Third ECO round: the last misses, timed as sign-off times them
#
# The first two rounds read their SPEF once in a session with both corners
# loaded, and OpenSTA then times the fast corner on other parasitics: on the
# base layout of commit 04ebef8 they read hold at FF met where sign-off read
# -2.6 ps, and with the SPEF read for each corner the same session read
# sign-off's -2.56 ps. This round reads the extraction of the second round's
# database (the platform's rules, which gave a SPEF equal to sign-off's on
# that layout) for each corner, holds scan_en at 0 as the functional mode
# does, sizes cells on setup paths under the margin at SS, and delays the
# register and macro inputs under the hold margin at FF. Shift mode differs
# from the functional mode in its period and in scan_en alone, so its hold
# checks are those of the functional mode.

source flow/common.tcl
source flow/$design/setup.tcl
source flow/$design/eco_setup.tcl
source flow/$design/eco_final_setup.tcl
source flow/eco_route.tcl

set ::SIGNOFF_MODE func
read_views {slow fast}
read_db $build_dir/eco_hold.odb
set ::clock_tree_built 1
# Read the constraints on the extracted parasitics
# The port budgets count from the register that at_mean_arrival picks from
# the session's clock arrivals when the constraints are read. Read ahead of
# the parasitics, it picks on wire-free delays, and can pick another register
# than sign-off, which reads the parasitics first (run record *Port budgets
# counted on the layout's parasitics*). The
# parasitics are read again below, after the constraints' set_load.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco_hold.spef
}
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
set block [ord::get_db_block]

puts "eco_final: [eco_remove_fillers $block] fillers removed"
set before [eco_snapshot $block]

# Time on the second round's extraction, read for each corner
# The resizer needs the global router to have run in the session.
global_route -congestion_report_file $report_dir/congestion_eco_final_start.rpt
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco_hold.spef
}
report_timing_summary eco_final_before

# Split signal nets whose loads are over the slew limit at either corner
# The first two rounds strengthen drivers on their own timing, which left
# loads over Liberty's 320 ps at FF on both layouts of release 1.2's first
# build: in r2 a repair buffer's 87 loads on a 7.3 kohm net read 306 ps at
# SS and 320.3 ps at FF, while its driver's own edge was 24 ps, so a
# stronger driver would not have helped. The loads further from the driver
# than the middle one take a buffer at their centroid; sizing below then
# times the paths through it.
set slew_limit_ps [expr {320.0 * (1.0 - $eco_slew_margin / 100.0)}]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
  set driver ""
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set slew [get_property [get_pins $name] slew_max]
    set worst [expr {max($worst, $slew)}]
    lappend loads [list $iterm $name]
  }
  if {$worst <= $slew_limit_ps} continue
  if {$driver eq "" || [llength $loads] < 2 || [[[$driver getInst] getMaster] isBlock]} {
    puts [format "eco_final: %s has loads at %.1f ps and no driver cell to split from" [$net getName] $worst]
    continue
  }
  lassign [$driver getAvgXY] -> driver_x driver_y
  set far {}
  foreach load $loads {
    lassign [[lindex $load 0] getAvgXY] -> x y
    lappend far [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y [lindex $load 1]]
  }
  set far [lrange [lsort -integer -index 0 $far] [expr {[llength $far] / 2}] end]
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    incr sum_x [lindex $entry 1]
    incr sum_y [lindex $entry 2]
  }
  set x [ord::dbu_to_microns [expr {$sum_x / [llength $far]}]]
  set y [ord::dbu_to_microns [expr {$sum_y / [llength $far]}]]
  insert_buffer -load_pins [lmap entry $far { lindex $entry 3 }] -buffer_cell $eco_slew_buffer \
    -location [list $x $y] -buffer_name eco3_slew_$split -net_name eco3_slew_net_$split
  puts [format "eco_final: %s loads at %.1f ps, %d of %d loads behind eco3_slew_%d at %.1f %.1f um" \
    [$net getName] $worst [llength $far] [llength $loads] $split $x $y]
  incr split
}
puts "eco_final: $split nets split for slew"

# Size cells on setup paths under the margin
repair_timing -setup -setup_margin $eco_final_setup_margin_ps -repair_tns 100 -max_passes 10 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
report_timing_summary eco_final_sized

# Walk back from a pin through buffers and delay cells to the first logic cell
proc logic_driver {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# List the endpoints: register data pins and macro inputs
# A macro's address pin takes no delay of its own, since its muxed net carries
# C0 and C1: the inputs of its driving logic cell that are under the margin
# take it instead.
set endpoints [dict create]
foreach pin [all_registers -data_pins] {
  dict set endpoints [get_full_name $pin] $pin
}
set ahead {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set term [[$iterm getMTerm] getName]
    set name [$inst getName]/$term
    if {![$iterm isInputSignal] || $term eq $macro_clock_pin} {
      dict unset endpoints $name
      continue
    }
    if {![string match addr_in* $term]} {
      dict set endpoints $name [get_pins $name]
      continue
    }
    dict unset endpoints $name
    set slack [get_property [get_pins $name] slack_min]
    if {$slack >= $eco_final_hold_margin_ps} continue
    set driver [logic_driver $iterm]
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      puts [format "eco_final: %s keeps its hold slack %.1f ps, no logic cell drives it" $name $slack]
      continue
    }
    foreach input [$driver getITerms] {
      if {![$input isInputSignal]} continue
      set input_name [$driver getName]/[[$input getMTerm] getName]
      if {[get_property [get_pins $input_name] slack_min] < $eco_final_hold_margin_ps} {
        dict set endpoints $input_name [get_pins $input_name]
        lappend ahead $input_name
      }
    }
    puts [format "eco_final: %s at %.1f ps hold slack, delayed ahead of %s" $name $slack [$driver getName]]
  }
}

# Delay the endpoints under the hold margin
# One delay cell adds about 9 ps at FF. An endpoint with less setup slack at
# SS than the room keeps its miss and is reported.
set misses {}
foreach pin [dict values $endpoints] {
  set slack [get_property $pin slack_min]
  if {$slack < $eco_final_hold_margin_ps} {
    lappend misses [list [get_full_name $pin] $slack [get_property $pin slack_max]]
  }
}
puts "eco_final: [llength $misses] of [dict size $endpoints] endpoints under the hold margin"
set hold_fixed 0
set hold_cells 0
foreach miss $misses {
  lassign $miss name slack setup
  if {$setup < $eco_hold_setup_room_ps} {
    puts [format "eco_final: %s keeps its hold slack %.1f ps, setup slack %.1f ps" $name $slack $setup]
    continue
  }
  set count [expr {max(1, int(ceil(($eco_final_hold_margin_ps - $slack) / 9.0)))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -load_pins [list $name] -buffer_cell $eco_hold_cell \
      -buffer_name eco3_hold_${hold_fixed}_$index -net_name eco3_hold_net_${hold_fixed}_$index
    incr hold_cells
  }
  puts [format "eco_final: %s from %.1f ps hold slack (setup %.1f ps), %d delay cells" $name $slack $setup $count]
  incr hold_fixed
}
puts "eco_final: $hold_fixed endpoints delayed by $hold_cells cells"
report_timing_summary eco_final_delayed

# Legalize and route the changes
global_route -start_incremental
eco_legalize $block $before
set changed [eco_changed $block $before]
puts "eco_final: [llength $changed] cells new or changed"
eco_route $block [eco_nets_around $block $changed] eco_final
cell_census eco_final
eco_refill
check_antennas -report_file $report_dir/eco_final_antennas.rpt

write_db $build_dir/eco_final.odb
