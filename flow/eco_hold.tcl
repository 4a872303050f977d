# Second ECO round: setup sizing and hold on the extracted ECO database
#
# The first round times the routed database before its own edits are routed.
# Its clock driver resizes and rerouted nets move arrivals by up to 15 ps, and
# its hold repair covers only register pins, so the macros' data inputs can
# miss hold after it. This round extracts the routed result of the first,
# sizes cells on the few setup misses in the functional mode, and delays every
# register and macro input under the hold margin, the macro address pins
# excepted: they carry C0 and C1 through their muxes and take no delay.

source flow/common.tcl
source flow/$design/setup.tcl
source flow/$design/eco_setup.tcl
source flow/scan.tcl

read_views {slow fast}
read_db $build_dir/eco.odb
set ::clock_tree_built 1
# Read the constraints on the extracted parasitics
# The port budgets count from the register that at_mean_arrival picks from
# the session's clock arrivals when the constraints are read. Read ahead of
# the parasitics, it picks on wire-free delays, and can pick another register
# than sign-off, which reads the parasitics first (run record *Port budgets
# counted on the layout's parasitics*). The
# parasitics are read again below, after the constraints' set_load.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco.spef
}
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
set block [ord::get_db_block]

# Take the fillers out and note where every cell stands
# remove_fillers took over ten minutes on the 178,000 fillers, so they are
# destroyed directly.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fillers $inst
  }
}
foreach inst $fillers {
  odb::dbInst_destroy $inst
}
puts "eco_hold: [llength $fillers] fillers removed"
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Time on the extracted parasitics of the first round
# The extraction runs in a session of its own: in this one it dropped the
# router's patches, and the reroute then found 2,871 nets broken
# (checkConnectivity) and stopped. The resizer needs the global router to
# have run in the session.
global_route -congestion_report_file $report_dir/congestion_eco_hold_start.rpt
# Each corner reads the parasitics for itself: read once with two corners
# loaded, the fast corner was timed on other parasitics (run record *Third
# ECO round, timed as sign-off times it*).
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco.spef
}
report_timing_summary eco_hold_before

# Size cells on failing setup paths in the functional mode
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -max_passes 10 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
report_timing_summary eco_hold_sized
unset_case_analysis [get_ports scan_en]

# Bring the port registers back to the clk tree's mean
# Leaf buffers moved to their sinks left some leaves behind long parent wires,
# and port registers on them arrived up to 55 ps after the mean at SS, where
# the specification allows 5% of the period. A port register further from
# the mean than the margin (30 ps) takes its clock from the nearest leaf of the clk
# tree, behind the same clock gate if any, whose output is within half the
# margin of the mean. Arrivals are the
# latest over the loaded corners, which are those of SS.
set eco_port_skew_ps 30
proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}
proc port_registers {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$bterm getIoType] eq "INPUT" ? [$iterm isOutputSignal] : ![$iterm isOutputSignal]} continue
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]] getNet]
      } elseif {[$inst findITerm CLK] ne "NULL" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend found $inst
      }
    }
  }
  return $found
}
proc late_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}
# The net at the head of a clock net's buffers: the clock port's for the
# free tree, a clock gate's output for a gated one. A pin changes leaf only
# within one such tree, so that no register or macro changes its gating.
proc tree_source {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [$net getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set sum 0.0
set count 0
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      if {[clock_root $iterm] eq "clk"} {
        set sum [expr {$sum + [late_arrival $iterm]}]
        incr count
        incr registers
      }
    }
  }
  if {$registers && $driver ne "" && [string match clkbuf_* [$driver getName]]} {
    lappend leaves [list $net {*}[centre $driver] [late_arrival [$driver findITerm Y]] [tree_source $net]]
  }
}
set mean [expr {$sum / $count}]
set port_regs [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk axi_clk scan_en} || [$bterm getNet] eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  foreach inst [port_registers $bterm] {
    dict set port_regs [$inst getName] $inst
  }
}
set reclocked {}
set old_clock_nets {}
set reach_leaf [ord::microns_to_dbu 30.0]
foreach inst [dict values $port_regs] {
  set clock_pin [$inst findITerm CLK]
  if {[clock_root $clock_pin] ne "clk"} continue
  set offset [expr {[late_arrival $clock_pin] - $mean}]
  if {abs($offset) <= $eco_port_skew_ps} continue
  lassign [centre $inst] x y
  set source [tree_source [$clock_pin getNet]]
  set best ""
  set best_distance $reach_leaf
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y arrival leaf_source
    if {$leaf_source ne $source} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance && abs($arrival - $mean) <= $eco_port_skew_ps / 2.0} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts [format "eco_hold: %s stays %+.1f ps from the mean, no leaf within reach" [$inst getName] $offset]
    continue
  }
  lappend old_clock_nets [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $best
  lappend reclocked $inst
  puts [format "eco_hold: %s from %+.1f ps to %+.1f ps of the mean, on %s %.1f um away" [$inst getName] $offset \
    [expr {[late_arrival $clock_pin] - $mean}] [$best getName] [ord::dbu_to_microns [expr {int($best_distance)}]]]
}
puts [format "eco_hold: clk mean %.1f ps over %d registers, %d port registers, %d moved to another leaf" \
  $mean $count [dict size $port_regs] [llength $reclocked]]

# Take delay cells off the macro address nets
# The first round counted the address pins among the register pins. Hold
# delay there adds to C0 and C1 (finding R10), so its cells come out, and an
# address pin that then misses hold is delayed ahead of its mux: at the
# inputs under the margin of the first cell behind the net's buffers. Those
# inputs need less setup room than other endpoints, since only their own
# paths take the delay.
set address_pins {}
set address_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match addr_in* [[$iterm getMTerm] getName]]} continue
    lappend address_pins [$inst getName]/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    while {1} {
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] getName] ne $eco_hold_cell} break
      lappend address_cells [$driver getName]
      set net [[$driver findITerm A] getNet]
    }
  }
}
# Each cell's loads join its input net in the database. The resizer's
# remove_buffers stops here on the routed nets (GRT-0703).
set merged_nets {}
foreach name $address_cells {
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach term [$output_net getITerms] {
    if {![$term isOutputSignal]} {
      lappend loads $term
    }
  }
  odb::dbInst_destroy $inst
  foreach term $loads {
    $term disconnect
    $term connect $input_net
  }
  odb::dbNet_destroy $output_net
  lappend merged_nets [$input_net getName]
}
puts "eco_hold: [llength $address_cells] delay cells taken off [llength $address_pins] macro address pins"
set ahead {}
foreach name $address_pins {
  set pin [get_pins $name]
  if {[get_property $pin slack_min] >= 0.0} continue
  set net [[[$block findInst [lindex [split $name /] 0]] findITerm [lindex [split $name /] 1]] getNet]
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal]} continue
    set input [get_pins [$driver getName]/[[$iterm getMTerm] getName]]
    if {[get_property $input slack_min] < $eco_hold_margin_ps} {
      lappend ahead [get_full_name $input]
    }
  }
  puts [format "eco_hold: %s misses hold by %.1f ps without its delay, delayed ahead of %s" \
    $name [expr {-[get_property $pin slack_min]}] [$driver getName]]
}

# List the endpoints under the hold margin
# Register data pins, and every macro input but the clock and the address.
# The macros count among the registers, so their address pins are taken out.
set endpoints [dict create]
foreach pin [all_registers -data_pins] {
  dict set endpoints [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set term [[$iterm getMTerm] getName]
    set name [$inst getName]/$term
    if {[string match addr_in* $term] || $term eq $macro_clock_pin} {
      dict unset endpoints $name
    } elseif {[$iterm isInputSignal]} {
      dict set endpoints $name [get_pins $name]
    }
  }
}
foreach name $ahead {
  dict set endpoints $name [get_pins $name]
}
set endpoints [dict values $endpoints]
set misses {}
foreach pin $endpoints {
  set slack [get_property $pin slack_min]
  if {$slack < $eco_hold_margin_ps} {
    lappend misses [list [get_full_name $pin] $slack [get_property $pin slack_max]]
  }
}
set mux_setup_room_ps 40
puts "eco_hold: [llength $misses] of [llength $endpoints] endpoints under the hold margin"

# Delay each one by enough cells for its miss
# A delay cell adds about 10 ps at FF; 9 ps is counted for each.
set hold_fixed 0
set hold_cells 0
foreach miss $misses {
  lassign $miss name slack setup
  if {$setup < ($name in $ahead ? $mux_setup_room_ps : $eco_hold_setup_room_ps)} {
    puts [format "eco_hold: %s keeps its hold miss, setup slack %.1f ps" $name $setup]
    continue
  }
  set count [expr {max(1, int(ceil(($eco_hold_margin_ps - $slack) / 9.0)))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -load_pins [list $name] -buffer_cell $eco_hold_cell \
      -buffer_name eco2_hold_${hold_fixed}_$index -net_name eco2_hold_net_${hold_fixed}_$index
    incr hold_cells
  }
  incr hold_fixed
}
puts "eco_hold: $hold_fixed endpoints delayed by $hold_cells cells"
report_timing_summary eco_hold_delayed

# Legalize the new and resized cells with the others locked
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

# Reroute the nets of the changed cells and of their neighbours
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
lappend changed {*}$reclocked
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
foreach net $old_clock_nets {
  dict set touched [$net getName] $net
}
foreach name $merged_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
puts "eco_hold: [llength $changed] cells changed, [dict size $nearby] with their neighbours"
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_hold: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_hold.rpt

# Route, and route again where a pin has lost its access (DRT-1231)
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report_dir/eco_hold_drc.rpt -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
    error $message
  }
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_hold: no cell $inst_name for the pin without access"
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
  puts "eco_hold: $pin_name has no access point, [dict size $nets] nets around it routed again, attempt [expr {$attempt + 1}]"
}
puts "eco_hold: routed"
cell_census eco_hold

# Fill the rows with every flavour of the filler cells
set fillers {}
foreach cell $fill_cells {
  foreach tag $vt_tags {
    lappend fillers [regsub {_[A-Z]+$} $cell _$tag]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
check_antennas -report_file $report_dir/eco_hold_antennas.rpt

write_db $build_dir/eco_hold.odb
