# Floorplan and scan check

source flow/platform.tcl
set design $::env(DESIGN)
source flow/$design/setup.tcl
read_lef [lindex [lef_files] 0]
foreach lef [lrange [lef_files] 1 end] {
  read_lef $lef
}
read_db $::env(CHECK_DB)
puts "check: reading $::env(CHECK_DB)"

set block [ord::get_db_block]
set passed 0
set failed 0

proc verdict {name ok detail} {
  global passed failed
  set detail [string trim $detail]
  if {$ok} {
    incr passed
    puts "check: PASS $name ($detail)"
  } else {
    incr failed
    puts "check: FAIL $name ($detail)"
  }
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[um [$core xMax]] - [um [$core xMin]]}]
set core_height [expr {[um [$core yMax]] - [um [$core yMin]]}]
set die_height [expr {[um [$die yMax]] - [um [$die yMin]]}]

# Hold the flow's settings to the targets
verdict settings [expr {$target_utilization == 0.51 && $top_routing_layer eq "M7"
  && [lindex [split $signal_layers -] end] eq "M7" && [lindex [split $clock_layers -] end] eq "M7"}] \
  "utilization $target_utilization, top layer $top_routing_layer, signal $signal_layers, clock $clock_layers"
verdict outline [expr {$core_width > $core_height && abs($core_width / $core_height - 2.5) <= 0.25}] \
  [format "core %.2f x %.2f um, %.2f:1" $core_width $core_height [expr {$core_width / $core_height}]]

proc matches_exclude {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} continue
  lappend cells $inst
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
    if {[string match SDF* $name]} {
      incr scan_flops
    } elseif {![matches_exclude [$inst getName]]} {
      lappend plain_flops [$inst getName]
    }
  }
}

# Check the utilization of the free area and of the band
# The outline is sized for the routed cell area, so a routed database must be
# within 2 points of the target, and a placed one must leave the tree and the
# repair buffers room up to it.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set free_area [expr {$core_width * $core_height - $macro_area}]

# Find the second revision's band
# The band holds a share of the base core's free area. The r2 outline has
# ceded it already, so its base free area adds the band back, and the same
# cells fill a larger share of what is left.
set revision [expr {[info exists ::env(REV)] ? $::env(REV) : "base"}]
if {$revision eq "r2"} {
  set r2_cut [expr {round(100 * $r2_free_share * $free_area / ((1.0 - $r2_free_share) * $core_width)) / 100.0}]
  set r2_core_top [um [$core yMax]]
  set base_die_height [expr {$die_height + $r2_cut}]
  set target [expr {$target_utilization * ($free_area + $r2_cut * $core_width) / $free_area}]
} else {
  set r2_cut [expr {$r2_free_share * $free_area / $core_width}]
  set r2_core_top [expr {[um [$core yMax]] - $r2_cut}]
  set base_die_height $die_height
  set target $target_utilization
}

set utilization [expr {$cell_area / $free_area}]
if {$routed} {
  verdict utilization [expr {abs($utilization - $target) <= 0.02}] \
    [format "%s, routed, %.1f%% of the free area, target %.1f%% +-2" $revision [expr {100 * $utilization}] [expr {100 * $target}]]
} else {
  verdict utilization [expr {$utilization <= $target + 0.02}] \
    [format "%s, placed, %.1f%% of the free area, at most %.1f%% +2" $revision [expr {100 * $utilization}] [expr {100 * $target}]]
}

set macro_top [um [$core yMin]]
foreach macro $macros {
  set macro_top [expr {max($macro_top, [um [[$macro getBBox] yMax]])}]
}
set band_bottom [expr {$macro_top + $macro_halo}]
set band_area 0.0
foreach inst $cells {
  set box [$inst getBBox]
  if {([um [$box yMin]] + [um [$box yMax]]) / 2 > $band_bottom} {
    set band_area [expr {$band_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
set r2_band_room [expr {$core_width * ($r2_core_top - $band_bottom)}]
set r2_band [expr {$band_area / $r2_band_room}]
verdict band [expr {$r2_band <= $band_utilization_limit}] \
  [format "%.1f%% in the r2 outline, limit %.0f%%" [expr {100 * $r2_band}] [expr {100 * $band_utilization_limit}]]

# Check the macro row
set row {}
foreach macro $macros {
  lappend row [list [um [[$macro getBBox] xMin]] $macro]
}
set row [lsort -real -index 0 $row]
set expected {}
foreach group {1 2 3} {
  lappend expected [list fakeram_256x64 MY] [list fakeram7_256x32 R0] [list fakeram_256x64 R0]
}
set problems {}
set index 0
foreach entry $row {
  set macro [lindex $entry 1]
  set box [$macro getBBox]
  lassign [lindex $expected $index] master orient
  if {[[$macro getMaster] getName] ne $master || [$macro getOrient] ne $orient} {
    lappend problems "[$macro getName] is [[$macro getMaster] getName] [$macro getOrient]"
  }
  if {![regexp -nocase "stage\\D*[expr {$index / 3 + 1}]\\D" [$macro getName]]} {
    lappend problems "[$macro getName] out of stage order"
  }
  if {[$box yMin] != [$core yMin] || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
    lappend problems "[$macro getName] not flush with the south core edge"
  }
  if {![string match {*PLACED*} [$macro getPlacementStatus]] && ![string match {*FIRM*} [$macro getPlacementStatus]]
      && ![string match {*LOCKED*} [$macro getPlacementStatus]]} {
    lappend problems "[$macro getName] is [$macro getPlacementStatus]"
  }
  incr index
}
verdict macros [expr {[llength $macros] == 9 && ![llength $problems]}] \
  [expr {[llength $problems] ? [join $problems "; "] : "9 macros in stage order, orientations and south edge kept"}]

# Check the keep-outs
set halo [ord::microns_to_dbu $macro_halo]
set zones {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend zones [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set zone_top [tcl::mathfunc::max {*}[lmap zone $zones { lindex $zone 3 }]]
set intruders {}
foreach inst $cells {
  set cell [$inst getBBox]
  set y0 [$cell yMin]
  if {$y0 >= $zone_top} continue
  set x0 [$cell xMin]
  set x1 [$cell xMax]
  set y1 [$cell yMax]
  foreach zone $zones {
    lassign $zone zx0 zy0 zx1 zy1
    if {$x1 > $zx0 && $x0 < $zx1 && $y1 > $zy0 && $y0 < $zy1} {
      lappend intruders [$inst getName]
    }
  }
}
verdict keepouts [expr {![llength $intruders]}] \
  [string trim "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 2]"]

# Check the pin sides and the band kept clear
set side_of {
  probe_* west result_* east load_* south clk south rst_n south scan_* south
  s_axi_* north axi_clk north axi_rst_n north
}
set r2_top [expr {$base_die_height - $r2_cut}]
set side_limit [expr {(1.0 - $pin_top_fraction) * $base_die_height}]
set misplaced {}
set in_band {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {pattern edge} $side_of {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  switch $side {
    west { set ok [expr {$x0 == [$die xMin]}] }
    east { set ok [expr {$x1 == [$die xMax]}] }
    south { set ok [expr {$y0 == [$die yMin]}] }
    north { set ok [expr {$y1 == [$die yMax]}] }
    default { set ok 0 }
  }
  if {!$ok} {
    lappend misplaced "$name not on the $side edge"
  }
  if {$side in {west east} && [um $y1] > $side_limit} {
    lappend in_band [format "%s at %.2f um" $name [um $y1]]
  }
}
verdict pins [expr {![llength $misplaced]}] \
  [string trim "[llength $misplaced] pins off their edge [lrange $misplaced 0 2]"]
verdict r2_band_clear [expr {![llength $in_band]}] \
  [format "%d west or east pins above %.2f um (r2 north edge %.2f um) %s" \
    [llength $in_band] $side_limit $r2_top [lrange $in_band 0 2]]

# Check the routing layers
set top_number [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
        lappend above [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_number} {
        lappend above [$net getName]
        break
      }
    }
  }
}
verdict layers [expr {![llength $above]}] "[llength $above] pins or supply wires above $top_routing_layer"

# Check the scan flops and chains
verdict scan_flops [expr {$flops > 0 && ![llength $plain_flops]}] \
  [format "%d of %d flops are scan flops (%.1f%%), %d plain outside the synchronizers %s" \
    $scan_flops $flops [expr {100.0 * $scan_flops / max($flops, 1)}] [llength $plain_flops] [lrange $plain_flops 0 2]]

# Follow a chain net to the next scan input or port, through repair buffers
proc chain_step {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

set visited 0
set broken {}
dict for {root indices} $scan_chains {
  foreach index $indices {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    while {1} {
      set step [chain_step $net]
      if {[lindex $step 0] ne "flop"} break
      incr length
      set net [[[lindex $step 1] findITerm QN] getNet]
      if {$length > $scan_flops} {
        lappend broken "chain $index loops"
        break
      }
    }
    if {[lindex $step 1] ne "scan_out\[$index\]"} {
      lappend broken "chain $index ends at '[lindex $step 1]' after $length flops"
    }
    incr visited $length
  }
}
verdict chains [expr {![llength $broken] && $visited == $scan_flops}] \
  "$visited of $scan_flops scan flops on [llength [concat {*}[dict values $scan_chains]]] chains [lrange $broken 0 2]"

# Check the spare cells
# Every cluster of the plan's mix is there, FIRM, the gates and ties
# dont_touch, every spare input held by its cluster's tie cell (the flops'
# CLK, SE and SI aside, which must be connected), and no gate output used.
set per_cluster 2
foreach {kind cell count tie} $spare_mix {
  incr per_cluster $count
}
set clusters [expr {[llength $spare_regions] / 2 + [lindex $spare_grid 0] * [lindex $spare_grid 1] + 2}]
set spares 0
set spare_problems {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  incr spares
  set master [[$inst getMaster] getName]
  set flop [regexp {^(SDF|DFF)} $master]
  regexp {^(spare_c\d+)_} $name -> cluster
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend spare_problems "$name is [$inst getPlacementStatus]"
  }
  if {!$flop && ![$inst isDoNotTouch]} {
    lappend spare_problems "$name is not dont_touch"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {[string match TIE* $master] || $flop} continue
      if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        lappend spare_problems "$name/$pin drives [$net getName]"
      }
      continue
    }
    if {$net eq "NULL"} {
      lappend spare_problems "$name/$pin is open"
    } elseif {!($flop && $pin in {CLK SE SI}) && [$net getName] ni [list ${cluster}_lo ${cluster}_hi]} {
      lappend spare_problems "$name/$pin is on [$net getName]"
    }
  }
}
set spare_expected [expr {$clusters * $per_cluster}]
verdict spares [expr {$spares == $spare_expected && ![llength $spare_problems]}] \
  [string trim "$spares of $spare_expected spare cells in $clusters clusters, [llength $spare_problems] problems [lrange $spare_problems 0 2]"]

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
