# Scan chain restitching

# Trace a chain back from its output port
# Returns the flops from scan_in to scan_out, the net that feeds the first
# flop's SI, the term that carries the last flop's QN toward scan_out, and
# the buffers on the links between flops.
proc trace_scan_chain {index} {
  set block [ord::get_db_block]
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set tail [$block findBTerm "scan_out\[$index\]"]
  set net [$tail getNet]
  set flops {}
  set seen [dict create]
  set buffers {}
  set pending {}
  set head ""
  set tail_fixed 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      if {$in_port ni [$net getBTerms]} {
        error "scan: chain $index does not reach [$in_port getName]"
      }
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[dict exists $seen $driver]} {
        error "scan: chain $index loops at [$driver getName]"
      }
      dict set seen $driver 1
      lappend flops $driver
      lappend buffers {*}$pending
      set pending {}
      set net [[$driver findITerm SI] getNet]
      set head $net
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      if {![llength $flops]} {
        # The tail moves back through a buffer only while the buffer's output
        # drives nothing but the way to scan_out. A repair buffer between the
        # last flop and the port also fed functional logic in both layouts,
        # and moving its input to the new last flop changed that logic: 4
        # registers' next states in base (sign-off's equivalence check).
        set loads [expr {[$net getITermCount] - 1 + [$net getBTermCount]}]
        if {!$tail_fixed && $loads == 1} {
          set tail [$driver findITerm A]
        } else {
          set tail_fixed 1
        }
      } else {
        lappend pending $driver
      }
      set net [[$driver findITerm A] getNet]
    } else {
      error "scan: chain $index passes [$driver getName] ($master)"
    }
  }
  if {![llength $flops]} {
    error "scan: chain $index holds no flop"
  }
  list [lreverse $flops] $head $tail $buffers
}

# Remove the link buffers that drive nothing once the chain is restitched
# The buffers are listed from the output port back, so a buffer comes before
# the one that drives it.
proc remove_unloaded_buffers {buffers} {
  set removed 0
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [$output getITermCount] + [$output getBTermCount] > 1} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  return $removed
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sum the Manhattan lengths of the flop to flop links, in um
proc scan_link_length {flops} {
  set total 0
  set previous ""
  foreach inst $flops {
    lassign [inst_center $inst] x y
    if {$previous ne ""} {
      lassign $previous previous_x previous_y
      incr total [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    set previous [list $x $y]
  }
  ord::dbu_to_microns $total
}

# List the clock nets from the port down to a net
# Buffers and clock gates are passed through their clock input.
proc clock_path {net cache_name} {
  upvar $cache_name cache
  set name [$net getName]
  if {[dict exists $cache $name]} {
    return [dict get $cache $name]
  }
  set path [list $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set path [concat [clock_path [$input getNet] cache] [list $name]]
    }
  }
  dict set cache $name $path
  return $path
}

# Walk the leaf groups of a chain down the clock tree
# Each entry is {path leaf flops}. Under each net the branch nearest to the
# last flop is walked next, so that a link between two leaves shares as much
# of the tree as it can and stays short.
proc walk_leaf_groups {entries depth centers x_name y_name} {
  upvar $x_name x $y_name y
  if {[llength $entries] == 1} {
    set path [nearest_path [lindex $entries 0 2] $centers $x $y]
    lassign [dict get $centers [lindex $path end]] x y
    return $path
  }
  set branches [dict create]
  foreach entry $entries {
    dict lappend branches [lindex $entry 0 $depth] $entry
  }
  set order {}
  while {[dict size $branches]} {
    set best ""
    set best_distance ""
    dict for {branch members} $branches {
      foreach entry $members {
        foreach inst [lindex $entry 2] {
          lassign [dict get $centers $inst] inst_x inst_y
          set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $branch
            set best_distance $distance
          }
        }
      }
    }
    set members [dict get $branches $best]
    dict unset branches $best
    lappend order {*}[walk_leaf_groups $members [expr {$depth + 1}] $centers x y]
  }
  return $order
}

# Order a group's flops by nearest neighbour from a point
proc nearest_path {insts centers x y} {
  set points [lmap inst $insts { list {*}[dict get $centers $inst] $inst }]
  set path {}
  while {[llength $points]} {
    set best 0
    set best_distance ""
    set index 0
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $points $best] x y inst
    lappend path $inst
    set points [lreplace $points $best $best]
  }
  return $path
}

# Restitch each chain along the clock tree
# The chains are stitched by location before any tree exists, so neighbouring
# flops often hang on different leaves. A link between two leaves pays the
# derates on the tree below their common net and often needs hold delay in
# shift, even with no skew, while a link within one leaf needs none. Every
# chain keeps its own flops and ports. Its flops are grouped by leaf net, the
# groups are walked down the tree, nearest branch first, and each group from
# the flop nearest the last.
proc restitch_scan_chains {chains report} {
  set block [ord::get_db_block]
  set paths [dict create]
  set channel [open $report w]
  set total_before 0.0
  set total_after 0.0
  dict for {root indices} $chains {
    foreach index $indices {
      lassign [trace_scan_chain $index] flops head tail link_buffers
      set before [scan_link_length $flops]

      # Group the flops by leaf net
      set groups [dict create]
      set centers [dict create]
      foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
        dict set centers $inst [inst_center $inst]
      }
      set entries {}
      dict for {leaf members} $groups {
        set path [clock_path [[[lindex $members 0] findITerm CLK] getNet] paths]
        if {[$block findBTerm $root] ni [[$block findNet [lindex $path 0]] getBTerms]} {
          error "scan: leaf $leaf of chain $index is not clocked from $root"
        }
        lappend entries [list $path $leaf $members]
      }

      # Walk the groups from the input port
      set start_inst ""
      foreach iterm [$head getITerms] {
        if {[$iterm isOutputSignal]} {
          set start_inst [$iterm getInst]
        }
      }
      if {$start_inst ne ""} {
        lassign [inst_center $start_inst] x y
      } else {
        lassign [dict get $centers [lindex $flops 0]] x y
      }
      set order [walk_leaf_groups $entries 1 $centers x y]
      if {[lsort $order] ne [lsort $flops]} {
        error "scan: chain $index lost flops in the new order"
      }

      # Connect the new order
      set previous $head
      foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      $tail disconnect
      $tail connect $previous
      set removed [remove_unloaded_buffers $link_buffers]

      set after [scan_link_length $order]
      set total_before [expr {$total_before + $before}]
      set total_after [expr {$total_after + $after}]
      puts [format "scan: chain %d restitched, %d flops on %d leaves, links %.0f um, were %.0f um, %d of %d link buffers removed" \
        $index [llength $order] [dict size $groups] $after $before $removed [llength $link_buffers]]
      puts $channel "chain $index length [llength $order] inversions [llength $order]"
      foreach inst $order {
        puts $channel "  [$inst getName]"
      }
    }
  }
  close $channel
  puts [format "scan: links %.0f um after restitching, were %.0f um" $total_after $total_before]
}
