# ECO stage on the routed database

source flow/common.tcl
source flow/$design/setup.tcl
source flow/$design/eco_setup.tcl

read_views {slow fast}
read_db $build_dir/route.odb
set ::clock_tree_built 1
# Read the constraints on the extracted parasitics
# The port budgets count from the register that at_mean_arrival picks from
# the session's clock arrivals when the constraints are read. Read ahead of
# the parasitics, it picks on wire-free delays, and can pick another register
# than sign-off, which reads the parasitics first (run record *Port budgets
# counted on the layout's parasitics*). The
# parasitics are read again below, after the constraints' set_load.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route.spef
}
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
set block [ord::get_db_block]

# Note where every cell stands
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Time on the extracted parasitics
# The resizer's moves call on the global router, which stops them (a crash in
# addDirtyNet) until it has run once in the session. On the routed nets it
# only loads their state, in seconds.
global_route -congestion_report_file $report_dir/congestion_eco_start.rpt
# Each corner reads the parasitics for itself: read once with two corners
# loaded, the fast corner was timed on other parasitics (run record *Third
# ECO round, timed as sign-off times it*).
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route.spef
}
report_timing_summary eco_before

# Size cells on failing setup paths in the functional mode
# Sign-off holds scan_en at 0 there. Only sizes and threshold implants change,
# because a new buffer's net would be estimated from global routes that the
# router does not hold for routed nets (RSZ-0074).
set_case_analysis 0 [get_ports scan_en]
report_timing_summary eco_func
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -max_passes 10 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
report_timing_summary eco_sized
unset_case_analysis [get_ports scan_en]

# Find the next larger cell of the same kind and implant
proc stronger_cell {master} {
  if {![regexp {^(.*?)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} $master -> base suffix]} {
    return ""
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set best ""
  set best_area 1e9
  foreach cell [get_lib_cells */${base}x*$suffix] {
    set name [get_name $cell]
    if {![regexp "^${base}x\[0-9p\]+f?${suffix}\$" $name]} continue
    set cell_area [get_property $cell area]
    if {$cell_area > $area && $cell_area < $best_area} {
      set best $name
      set best_area $cell_area
    }
  }
  return $best
}

# Strengthen the drivers of nets over the slew limit
# Each driver takes the next size up, or two sizes where its loads are more
# than 15% over the limit less the margin.
set slew_limit_ps [expr {320.0 * (1.0 - $eco_slew_margin / 100.0)}]
set strengthened 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$driver eq "" || $worst <= $slew_limit_ps || [[$driver getMaster] isBlock]} continue
  set master [[$driver getMaster] getName]
  set new [stronger_cell $master]
  if {$new eq ""} {
    puts [format "eco: no larger cell for %s (%s), loads at %.1f ps" [$driver getName] $master $worst]
    continue
  }
  set next [stronger_cell $new]
  if {$worst > 1.15 * $slew_limit_ps && $next ne ""} {
    set new $next
  }
  replace_cell [$driver getName] $new
  puts [format "eco: %s from %s to %s, loads at %.1f ps" [$driver getName] $master $new $worst]
  incr strengthened
}
puts "eco: $strengthened drivers strengthened for slew"

# Make the engine's own edits
source flow/$design/eco.tcl

# Delay the data into the registers that miss hold
# Each endpoint under the margin at either corner takes one delay cell ahead
# of its pin, where its setup slack can pay for it.
# The endpoints are listed before any insertion changes the timing. The
# macros' address pins take no delay (their muxed nets carry C0 and C1), so
# all_registers, which lists the macros too, is filtered.
set misses {}
foreach pin [all_registers -data_pins] {
  if {[string match */addr_in* [get_full_name $pin]]} continue
  set slack [get_property $pin slack_min]
  if {$slack < $eco_hold_margin_ps} {
    lappend misses [list [get_full_name $pin] $slack [get_property $pin slack_max]]
  }
}
puts "eco: [llength $misses] register pins under the hold margin"
set hold_fixed 0
foreach miss $misses {
  lassign $miss name slack setup
  if {$setup < $eco_hold_setup_room_ps} {
    puts [format "eco: %s keeps its hold miss, setup slack %.1f ps" $name $setup]
    continue
  }
  set count [expr {$slack < -10.0 ? 2 : 1}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -load_pins [list $name] -buffer_cell $eco_hold_cell \
      -buffer_name eco_hold_${hold_fixed}_$index -net_name eco_hold_net_${hold_fixed}_$index
  }
  incr hold_fixed
}
puts "eco: $hold_fixed hold endpoints delayed"

# Legalize and reroute the nets of every cell that is new, moved or resized
# Unchanged cells are locked while the legalizer runs, so that only new and
# resized cells move and fewer routed neighbours are disturbed.
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set changed {}
set rows [dict create]
set row_height [ord::microns_to_dbu 0.27]
set reach [ord::microns_to_dbu 1.0]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [expr {[$box yMin] / $row_height}] $inst
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  lappend changed $inst
}

# Take in the neighbours of each changed cell
# Their pins can lose access to the new cells' shapes, which stops the router
# on nets that were not rerouted (DRT-1231).
set nearby [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  foreach near_row [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    if {![dict exists $rows $near_row]} continue
    foreach other [dict get $rows $near_row] {
      set other_box [$other getBBox]
      if {[$other_box xMax] >= [$box xMin] - $reach && [$other_box xMin] <= [$box xMax] + $reach} {
        dict set nearby [$other getName] $other
      }
    }
  }
}
set touched {}
foreach inst [dict values $nearby] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [llength $changed] cells changed, [dict size $nearby] with their neighbours"
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

# Route, and route again where a pin has lost its access
# The router can stop on a pin that a new neighbour has left without an access
# point (DRT-1231). Its error names only the message, so the router's output
# is kept to find the pin. The nets of that cell and of its neighbours lose
# their wires, and the router starts again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
    error $message
  }
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name for the pin without access"
  }
  set box [$inst getBBox]
  set nets [dict create]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[[$other getMaster] isBlock] || [$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach
        || [$other_box yMax] < [$box yMin] - $row_height || [$other_box yMin] > [$box yMax] + $row_height} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: $pin_name has no access point, [dict size $nets] nets around it routed again, attempt [expr {$attempt + 1}]"
}
puts "eco: routed"
cell_census eco

# Fill the rows
# Each gap takes a filler of its neighbours' threshold implant, so every
# flavour of the filler cells is offered.
set fillers {}
foreach cell $fill_cells {
  foreach tag $vt_tags {
    lappend fillers [regsub {_[A-Z]+$} $cell _$tag]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
check_antennas -report_file $report_dir/eco_antennas.rpt

write_db $build_dir/eco.odb
