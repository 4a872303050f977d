# Clock tree report at one corner

source flow/common.tcl
source flow/$design/setup.tcl
source flow/scan.tcl
set corner $::env(CORNER)
set stage $::env(REPORT_STAGE)
set port_skew_limit_ps 30

read_views $corner
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_constraints
set spef $build_dir/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
report_worst_slack -max > /dev/null
set file $report_dir/tree_${stage}_$corner.txt
set channel [open $file w]
puts $channel "Clock trees of the $stage database at the $corner corner"

proc note {line} {
  global channel stage corner
  puts "tree: $stage $corner $line"
  puts $channel $line
}

proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

# Compare the two trees
set means [dict create]
foreach clock {clk axi_clk} {
  dict set means $clock [mean_clock_arrival $clock]
}
note [format "mean insertion clk %.1f ps, axi_clk %.1f ps, axi_clk - clk %+.1f ps" \
  [dict get $means clk] [dict get $means axi_clk] [expr {[dict get $means axi_clk] - [dict get $means clk]}]]

# Find the port registers
# The walk passes through buffers, the hold buffers included.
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
      } elseif {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

set registers [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getName] in {clk axi_clk scan_en} || [$bterm getNet] eq "NULL"} continue
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach name [port_registers $bterm] {
    dict set registers $name 1
  }
}

# Measure each port register against its clock's mean
set block [ord::get_db_block]
set worst 0.0
set worst_name ""
set outside 0
foreach name [dict keys $registers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  set root [clock_root $clock_pin]
  if {![dict exists $means $root]} continue
  set offset [expr {[arrival [get_pins $name/CLK]] - [dict get $means $root]}]
  if {abs($offset) > $port_skew_limit_ps} {
    incr outside
  }
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_name $name
  }
}
note [format "port registers %d, worst %+.1f ps from the mean at %s, %d beyond %.0f ps" \
  [dict size $registers] $worst $worst_name $outside $port_skew_limit_ps]

# Check the clock pin slew
set worst_slew 0.0
set worst_slew_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
note [format "worst clock pin slew %.1f ps at %s" $worst_slew $worst_slew_pin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins [$inst getName]/$macro_clock_pin]
  note [format "macro %s clock slew %.1f ps, arrival %+.1f ps from the clk mean" [$inst getName] \
    [get_property $pin slew_max] [expr {[arrival $pin] - [dict get $means clk]}]]
}

# Walk a clock net up to its port
# Each buffer and each clock gate on the way counts as one level, and so do
# the delay buffers at the axi_clk pin. The result is {port levels gates},
# with an empty port where another cell drives the clock.
set tree_cache [dict create]
proc tree_position {net} {
  global tree_cache
  set name [$net getName]
  if {[dict exists $tree_cache $name]} {
    return [dict get $tree_cache $name]
  }
  set position [list "" 0 0]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set position [list [$bterm getName] 0 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    set input ""
    set gate [string match ICG* $master]
    if {[string match BUF* $master]} {
      set input [$driver findITerm A]
    } elseif {$gate} {
      set input [$driver findITerm CLK]
    }
    if {$input ne "" && [$input getNet] ne "NULL"} {
      lassign [tree_position [$input getNet]] port levels gates
      set position [list $port [expr {$levels + 1}] [expr {$gates + $gate}]]
    }
  }
  dict set tree_cache $name $position
  return $position
}

# Gather the register clock pins of each tree
# The macros are left out here and reported below.
set tree_pins [dict create]
set leaf_buffers [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  lassign [tree_position $net] port levels gates
  dict lappend tree_pins $port [list [$inst getName] $levels $gates]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      dict set leaf_buffers $port [[$iterm getInst] getName] $net
    }
  }
}

# Report insertion, depth and leaves of each tree
foreach clock {clk axi_clk} {
  if {![dict exists $tree_pins $clock]} {
    error "tree: no register is clocked from $clock"
  }
  set arrivals {}
  set depths {}
  set gated 0
  foreach entry [dict get $tree_pins $clock] {
    lassign $entry name levels gates
    lappend arrivals [arrival [get_pins $name/CLK]]
    lappend depths $levels
    if {$gates} {
      incr gated
    }
  }
  set count [llength $arrivals]
  note [format "%s insertion over %d registers: mean %.1f ps, min %.1f ps, max %.1f ps" $clock $count \
    [expr {[tcl::mathop::+ {*}$arrivals] / $count}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  note [format "%s levels from the port to the registers: min %d, max %d, with a clock gate counted as a level (%d registers behind one)" \
    $clock [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] $gated]
  set fanouts {}
  set register_fanouts {}
  dict for {name net} [dict get $leaf_buffers $clock] {
    set loads 0
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    lappend fanouts $loads
    lappend register_fanouts $registers
  }
  set leaves [llength $fanouts]
  note [format "%s leaf buffers %d, fanout mean %.1f, max %d (registers alone mean %.1f, max %d)" $clock $leaves \
    [expr {double([tcl::mathop::+ {*}$fanouts]) / $leaves}] [tcl::mathfunc::max {*}$fanouts] \
    [expr {double([tcl::mathop::+ {*}$register_fanouts]) / $leaves}] [tcl::mathfunc::max {*}$register_fanouts]]
}
if {[dict exists $tree_pins ""]} {
  note "[llength [dict get $tree_pins {}]] registers have a clock that no buffer or gate chain leads to a port"
}

# Compare each macro with the registers around it
# The registers that launch into its inputs (its clock pin aside) and those
# that capture from its outputs are averaged. Other macros among them are
# only counted. A positive difference means the macro is clocked after them.
proc register_mean {cells} {
  set sum 0.0
  set count 0
  set macros 0
  foreach cell $cells {
    if {[string match fakeram* [get_property $cell ref_name]]} {
      incr macros
      continue
    }
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        set sum [expr {$sum + [arrival $pin]}]
        incr count
      }
    }
  }
  list $count [expr {$count ? $sum / $count : 0.0}] $macros
}
set macro_format "%-24s %6s %10s %6s %6s %10s %6s %6s %7s"
note "macro clock pins against the mean clock arrival of their registers (ps), diff is the macro's"
note "arrival less the mean, macros counts the other macros that launch into it and capture from it"
note [format $macro_format macro clock launching mean diff capturing mean diff macros]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set clock_arrival [arrival [get_pins $name/$macro_clock_pin]]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin lib_pin_name] eq $macro_clock_pin} continue
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      lappend inputs $pin
    } elseif {$direction eq "output"} {
      lappend outputs $pin
    }
  }
  lassign [register_mean [get_fanin -to $inputs -startpoints_only -only_cells -flat]] \
    launch_count launch_mean launch_macros
  lassign [register_mean [get_fanout -from $outputs -endpoints_only -only_cells -flat]] \
    capture_count capture_mean capture_macros
  note [format $macro_format $name [format %.1f $clock_arrival] \
    $launch_count [format %.1f $launch_mean] [format %+.1f [expr {$clock_arrival - $launch_mean}]] \
    $capture_count [format %.1f $capture_mean] [format %+.1f [expr {$clock_arrival - $capture_mean}]] \
    $launch_macros/$capture_macros]
}

# Report skew within each tree
close $channel
report_clock_skew -setup >> $file
report_clock_skew -hold >> $file
