# Macro clock taps

# Time the tree before the macros join it
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latencies [dict get [::clock_arrival::latencies $macro_masters] clk]
set corners {slow fast}

proc mean_latency {pins} {
  global latencies corners
  set sums [dict create]
  set count 0
  foreach pin $pins {
    if {![dict exists $latencies $pin]} continue
    foreach corner $corners {
      set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
      dict set sums $corner [expr {$sum + [dict get $latencies $pin $corner]}]
    }
    incr count
  }
  if {!$count} {
    return {}
  }
  dict map {corner sum} $sums { expr {1e12 * $sum / $count} }
}

proc register_clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $pin] && ![string match ICG* [get_property $cell ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Find each macro's launching registers
# A macro is tapped about 20 ps ahead of the mean clock of the registers that
# launch into it, and never after it, so that the macros' 50 ps input hold
# is partly paid by the clock. The nearest leaf, which served before, could
# hang behind a moved leaf's long wire and came 90 ps late at FF.
set macro_targets [dict create]
foreach entry $macro_clocks {
  set inst [[lindex $entry 0] getInst]
  set name [$inst getName]
  set inputs [get_pins $name/* -filter "direction == input && name != $macro_clock_pin"]
  set launch [register_clock_pins [get_fanin -to $inputs -flat -startpoints_only -only_cells]]
  set capture [register_clock_pins [get_fanout -from [get_pins $name/rd_out*] -flat -endpoints_only -only_cells]]
  set target [mean_latency $launch]
  if {![llength $target]} {
    error "clock: no register launches into $name"
  }
  dict set macro_targets $name [list $target [mean_latency $capture] [llength $launch] [llength $capture]]
}

# Measure the ungated clk trunk nets
# A trunk net drives tree buffers only. Its arrival is taken at its driver's
# output, and its pins stand for where its wires run.
proc pin_arrival {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  dict map {corner seconds} [dict get $arrivals clk] { expr {1e12 * $seconds} }
}

sta::worst_slack_cmd max
set trunks {}
foreach net [$block getNets] {
  set driver ""
  set points {}
  set others 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {![string match BUF* [[$inst getMaster] getName]]} {
      incr others
    }
  }
  if {$driver eq "" || $others || [llength [$net getITerms]] < 2} continue
  if {![string match BUF* [[$driver getMaster] getName]] || [buffered_root $net] ne "clk"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [pin_arrival [$inst getName]/[[$iterm getMTerm] getName]]]
  }
  lappend trunks [list $net $points]
}
puts "clock: [llength $trunks] clk trunk nets to tap"

# Give each macro a buffer of its own on a trunk 5 to 35 ps ahead of its registers
# A macro's 25 fF clock pin on a register leaf slowed the leaf and took the
# macro 20 ps past its registers, and the nearest leaf could hang behind a
# moved leaf's long wire (90 ps late at FF). The macro's own buffer taps a
# trunk whose arrival, with the buffer's delay, comes about 20 ps before the
# registers that launch into the macro, so that the clock pays part of the
# macros' 50 ps input hold. Among the trunks in the window the one passing
# nearest is taken, with at most two macros on a trunk.
set macro_buffer BUFx16f_ASAP7_75t_L
set macro_lead_ps 20.0
set macro_window_ps 15.0
# A tap more than 30 um from its macro is taken only where no trunk passes
# nearer. A 53 um wire from the buffer gave the macro pin a 102 ps slew at SS
# on placement parasitics, against the 60 ps clock pin limit at TT.
set macro_reach [ord::microns_to_dbu 30.0]
set buffer_delay [dict create slow 42.0 fast 27.0]
set buffer_slope [dict create slow 0.2 fast 0.15]
set tapped [dict create]
# Count lateness three times over early error
proc tap_error {lead} {
  global macro_lead_ps
  expr {$lead < 0 ? $macro_lead_ps + 3 * -$lead : abs($lead - $macro_lead_ps)}
}

proc pick_trunk {target x y residual {skip {}}} {
  global trunks corners macro_lead_ps macro_window_ps macro_reach tapped buffer_delay buffer_slope
  set best ""
  set best_score 1e12
  set best_error 1e12
  set best_distance 0
  set best_point {}
  foreach trunk $trunks {
    lassign $trunk net points
    if {$net in $skip || ([dict exists $tapped $net] && [dict get $tapped $net] >= 2)} continue
    if {![regexp {^clknet_([2-9]|\d\d)_} [$net getName]]} continue
    foreach point $points {
      lassign $point point_x point_y arrival
      set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
      set error 0.0
      foreach corner $corners {
        set delay [expr {[dict get $buffer_delay $corner] + [dict get $residual $corner] \
          + [dict get $buffer_slope $corner] * [ord::dbu_to_microns $distance]}]
        set lead [expr {[dict get $target $corner] - [dict get $arrival $corner] - $delay}]
        set error [expr {max($error, [tap_error $lead])}]
      }
      if {$distance > $macro_reach} {
        set score [expr {1e15 + $distance}]
      } elseif {$error <= $macro_window_ps} {
        set score $distance
      } else {
        set score [expr {1e9 + $error * 1e3 + $distance}]
      }
      if {$score < $best_score} {
        set best $net
        set best_score $score
        set best_error $error
        set best_distance $distance
        set best_point $point
      }
    }
  }
  # A retap stays within reach
  if {[llength $skip] && $best_score >= 1e15} {
    return [list "" 0 0.0 {} 1e12]
  }
  return [list $best [expr {$best_score < 1e9}] [ord::dbu_to_microns [expr {int($best_distance)}]] $best_point \
    $best_error]
}

proc macro_arrival {name} {
  global macro_clock_pin
  sta::worst_slack_cmd max
  pin_arrival $name/$macro_clock_pin
}

# Place each macro buffer at the trunk and let it drive the wire to the macro
# A buffer beside the macro made the trunk carry the long wire, and its delay
# then depended on the distance.
proc tap_macro {name buffer trunk point} {
  global tapped
  set old [[$buffer findITerm A] getNet]
  if {$old ne "NULL"} {
    dict incr tapped $old -1
    [$buffer findITerm A] disconnect
  }
  dict incr tapped $trunk
  [$buffer findITerm A] connect $trunk
  set master [$buffer getMaster]
  $buffer setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] \
    [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
}

set master [[ord::get_db] findMaster $macro_buffer]
set macro_buffers [dict create]
foreach entry $macro_clocks {
  lassign $entry pin old_net
  set inst [$pin getInst]
  set name [$inst getName]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [pick_trunk [lindex [dict get $macro_targets $name] 0] $x $y {slow 0.0 fast 0.0}] trunk in_window distance point
  set index [dict size $macro_buffers]
  set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  tap_macro $name $buffer $trunk $point
  dict set macro_buffers $name [list $buffer $x $y $point]
  puts [format "clock: %s on its own buffer from %s, %.1f um away%s" $name [$trunk getName] $distance \
    [expr {$in_window ? "" : ", outside the window"}]]
}

# Retap the macros that miss the window, with their measured buffer delay
# Each macro ends on the best tap that it was measured on. A trunk is tried
# once for each macro: with the measured delay carried from one tap to the
# next, a macro that misses everywhere in reach swapped between two trunks
# every round. A macro stops moving when no untried trunk is predicted to do
# better than its best measured tap, so the search ends once every macro has
# stopped, and the rounds only bound it.
set best_taps [dict create]
set tried [dict create]
set settled [dict create]
dict for {name entry} $macro_buffers {
  dict set tried $name [list [[[lindex $entry 0] findITerm A] getNet]]
}
for {set round 1} {$round <= 8} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set moved 0
  dict for {name entry} $macro_buffers {
    lassign $entry buffer x y point
    set target [lindex [dict get $macro_targets $name] 0]
    set arrival [macro_arrival $name]
    set trunk [[$buffer findITerm A] getNet]
    set trunk_arrival [lindex $point 2]
    set delay [dict create]
    set residual [dict create]
    set miss 0
    foreach corner $corners {
      set lead [expr {[dict get $target $corner] - [dict get $arrival $corner]}]
      if {abs($lead - $macro_lead_ps) > $macro_window_ps} {
        set miss 1
      }
      dict set delay $corner [expr {[dict get $arrival $corner] - [dict get $trunk_arrival $corner]}]
      dict set residual $corner [expr {[dict get $delay $corner] - [dict get $buffer_delay $corner] \
        - [dict get $buffer_slope $corner] * [ord::dbu_to_microns [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]]}]
    }
    set score 0.0
    foreach corner $corners {
      set lead [expr {[dict get $target $corner] - [dict get $arrival $corner]}]
      set score [expr {max($score, [tap_error $lead])}]
    }
    if {![dict exists $best_taps $name] || $score < [lindex [dict get $best_taps $name] 0]} {
      dict set best_taps $name [list $score $trunk $point]
    }
    if {!$miss || [dict exists $settled $name]} continue
    dict incr tapped $trunk -1
    lassign [pick_trunk $target $x $y $residual [dict get $tried $name]] next in_window distance next_point predicted
    dict incr tapped $trunk
    set best_score [lindex [dict get $best_taps $name] 0]
    if {$next eq "" || $predicted >= $best_score} {
      dict set settled $name 1
      puts [format "clock: round %d, %s stays, best measured error %.1f ps%s" $round $name $best_score \
        [expr {$next eq "" ? ", no untried trunk in reach" : [format ", next trunk %s predicted %.1f ps" [$next getName] $predicted]}]]
      continue
    }
    set point $next_point
    dict lappend tried $name $next
    tap_macro $name $buffer $next $point
    dict set macro_buffers $name [list $buffer $x $y $point]
    incr moved
    puts [format "clock: round %d, %s moved to %s, %.1f um away, buffer delay %.1f/%.1f ps%s" $round $name \
      [$next getName] $distance [dict get $delay slow] [dict get $delay fast] \
      [expr {$in_window ? "" : ", outside the window"}]]
  }
  if {!$moved} break
}
dict for {name entry} $macro_buffers {
  lassign $entry buffer x y point
  lassign [dict get $best_taps $name] score trunk best_point
  if {$trunk ne [[$buffer findITerm A] getNet]} {
    tap_macro $name $buffer $trunk $best_point
    puts [format "clock: %s back on %s" $name [$trunk getName]]
  }
}
detailed_placement
estimate_parasitics -placement

# Report each macro against its registers
set latencies [dict get [::clock_arrival::latencies $macro_masters] clk]
foreach entry $macro_clocks {
  set name [[[lindex $entry 0] getInst] getName]
  lassign [dict get $macro_targets $name] launch_mean capture_mean launch_count capture_count
  set arrival [macro_arrival $name]
  set line [format "clock: %s, clock pin slew %.1f ps" $name [get_property [get_pins $name/$macro_clock_pin] slew_max]]
  foreach corner $corners {
    append line [format " | %s %.1f ps, %+.1f against %d launching, %+.1f against %d capturing" \
      $corner [dict get $arrival $corner] \
      [expr {[dict get $arrival $corner] - [dict get $launch_mean $corner]}] $launch_count \
      [expr {[llength $capture_mean] ? [dict get $arrival $corner] - [dict get $capture_mean $corner] : 0.0}] \
      $capture_count]
  }
  puts $line
}

