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
