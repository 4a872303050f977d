# Engine clock trees

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Take the macros off the clock
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the registers. They join the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $macro_clock_pin]
  lappend macro_clocks [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
puts "clock: [llength $macro_clocks] macro clock pins held back"

# Build the trees from the clk and axi_clk pins
# The tree builder's own trunk rule is left off, because it stops repair_timing
# after the tree (ODB-0445). The trunks get their own rule below.
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -apply_ndr none \
  -repair_clock_nets
puts "clock: trees built"

# Bring each leaf buffer to its sinks
# The tree builder puts its buffers on the branch points of an H-tree and
# moves a point that falls on a macro to the macro's edge. The macros fill the
# middle half of the core, so leaf buffers of the channel registers stood up
# to 58 um from their sinks, and the longest such leaf wire took the
# registers' clock pin slew to 69 ps at TT. A leaf buffer drives only sinks,
# so it moves to their centroid, with the tree's dummy loads on its net, and
# the long wire runs from its parent, which drives two or three buffers.
set leaf_reach [ord::microns_to_dbu 8.0]
proc move_inst {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
set leaf_moves 0
set leaf_distance 0
foreach driver [$block getInsts] {
  if {![string match clkbuf_* [$driver getName]]} continue
  set net [[$driver findITerm Y] getNet]
  set sinks {}
  set dummies {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set leaf 0
      break
    } else {
      lappend sinks $iterm
    }
  }
  if {!$leaf || ![llength $sinks]} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$sum_x / [llength $sinks]}]
  set y [expr {$sum_y / [llength $sinks]}]
  set box [$driver getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
  if {$distance <= $leaf_reach} continue
  move_inst $driver $x $y
  foreach dummy $dummies {
    move_inst $dummy $x $y
  }
  incr leaf_moves
  set leaf_distance [expr {max($leaf_distance, $distance)}]
}
puts [format "clock: %d leaf buffers moved to their sinks, the furthest by %.1f um" \
  $leaf_moves [ord::dbu_to_microns $leaf_distance]]

# Follow a net up through buffers to its clock pin
# Clock gates end the walk, so a gated branch has no root here.
proc buffered_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Find the ungated leaf nets of a tree
# A leaf net is driven by a tree buffer and reaches register clock pins.
proc leaf_nets {root} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$driver eq "" || !$registers || ![string match BUF* [[$driver getMaster] getName]]} continue
    if {[buffered_root $net] ne $root} continue
    lappend leaves [list $net [$driver getLocation]]
  }
  return $leaves
}

# Hang the macros on the clk tree
source flow/$design/macro_clock.tcl

# Delay the axi_clk root to the clk insertion
# The register read-out crosses from clk to axi_clk as a synchronous path, so
# both trees must reach their registers together. The smaller axi_clk tree is
# lengthened by buffers at its pin, matched at the slow corner.
set axi_port [$block findBTerm axi_clk]
set pin_box [$axi_port getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [ord::dbu_to_microns [expr {[$pin_box yMin] - [ord::microns_to_dbu 3.0]}]]
set clk_mean [mean_clock_arrival clk slow]
set axi_mean [mean_clock_arrival axi_clk slow]
puts [format "clock: mean insertion at SS, clk %.1f ps, axi_clk %.1f ps" $clk_mean $axi_mean]

# Measure one buffer, add most of the rest at once, then one at a time
# Later buffers in the chain are slower than the first, which drives the root
# buffer, so the bulk step stops short.
proc delay_axi_root {count} {
  global axi_port axi_delay_buffer pin_x pin_y added
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -net [[$axi_port getNet] getName] -buffer_cell $axi_delay_buffer \
      -location [list $pin_x $pin_y] -buffer_name axi_clk_delay_$added
    incr added
  }
  estimate_parasitics -placement
  mean_clock_arrival axi_clk slow
}
set added 0
set start $axi_mean
set axi_mean [delay_axi_root 1]
set step [expr {$axi_mean - $start}]
set bulk [expr {min(int(0.8 * ($clk_mean - $axi_mean) / $step), $axi_delay_limit - 1)}]
if {$bulk > 0} {
  set axi_mean [delay_axi_root $bulk]
}
while {$added < $axi_delay_limit && $clk_mean - $axi_mean > $step / 2} {
  set start $axi_mean
  set axi_mean [delay_axi_root 1]
  set step [expr {$axi_mean - $start}]
}
puts [format "clock: %d delay buffers of %.1f ps on axi_clk, mean insertion %.1f ps against %.1f ps" \
  $added $step $axi_mean $clk_mean]

# Space the trunks
# Double width is illegal on M4 to M7, whose widths may not be even multiples
# of the minimum (M4.W.3 to M7.W.3), so the trunks get double spacing alone.
set spacing {}
foreach name [split $clock_trunk_layers " "] {
  set layer [$tech findLayer $name]
  lappend spacing $name [ord::dbu_to_microns [expr {2 * [$layer getSpacing]}]]
}
create_ndr -name clock_trunk -spacing $spacing
set trunks 0
foreach net [$block getNets] {
  set loads 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    }
  }
  if {!$loads || $buffers != $loads || [buffered_root $net] ni {clk axi_clk}} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunks
}
puts "clock: $trunks trunk nets at double spacing"

