# Hold and delay cell census

source flow/common.tcl
set database $build_dir/final.odb
if {[info exists ::env(CENSUS_DB)]} {
  set database $::env(CENSUS_DB)
}
set report $report_dir/hold_census.txt
if {[info exists ::env(CENSUS_REPORT)]} {
  set report $::env(CENSUS_REPORT)
}
if {![file exists $database]} {
  error "hold_census: no database at $database"
}
puts "hold_census: reading $database"
read_db $database
set block [ord::get_db_block]

# Pick the hold and delay cells
# Hold repair names its cells hold*, the two ECO rounds eco_hold* and
# eco2_hold*. A delay cell (HB*) counts wherever it came from.
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match hold* $name] || [string match eco*hold* $name] || [string match HB* $master]} {
    lappend cells $inst
  }
}
if {![llength $cells]} {
  error "hold_census: $database holds no hold or delay cells (hold*, eco*hold*, HB*)"
}
puts "hold_census: [llength $cells] hold and delay cells among [llength [$block getInsts]] instances"

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_sequential {inst} {
  expr {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"}
}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Find what a cell finally drives
# The walk passes through buffers. Where it meets a logic gate (the hold cells
# that repair put ahead of a mux or an inverter) it goes on through the gate
# to the registers, macros and ports behind it, and marks those as reached
# through logic. Each entry is {pin through_logic}.
proc endpoints_of {inst} {
  set found {}
  set seen [dict create]
  set queue [list [list [[$inst findITerm Y] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net through_logic
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend found [list $bterm $through_logic]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[is_sequential $load]} {
        lappend found [list $iterm $through_logic]
        continue
      }
      set gate [expr {$through_logic || ![is_buffer $load]}]
      foreach output [$load getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [list [$output getNet] $gate]
        }
      }
    }
  }
  return $found
}

# Tell whether a data pin's fan-in is an input port through buffers only
proc fed_by_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Name the class of one endpoint
proc endpoint_class {term} {
  if {[string match *dbBTerm* $term]} {
    return [expr {[$term getIoType] eq "OUTPUT" ? "output port" : "other"}]
  }
  set inst [$term getInst]
  set master [[$inst getMaster] getName]
  set pin [[$term getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    if {[string match addr_in* $pin]} {
      return "macro address"
    } elseif {[string match wd_in* $pin]} {
      return "macro write data"
    } elseif {$pin in {we_in ce_in} || [string match w_mask_in* $pin]} {
      return "macro control"
    }
    return "other"
  }
  if {![regexp {^(SDF|DFF)} $master]} {
    return "other"
  }
  if {$pin eq "SI"} {
    return "scan link"
  } elseif {$pin eq "D"} {
    return [expr {[fed_by_port $term] ? "input port register" : "functional register"}]
  } elseif {$pin eq "SE"} {
    return "functional register"
  }
  return "other"
}

proc term_name {term} {
  if {[string match *dbBTerm* $term]} {
    return [$term getName]
  }
  return [[$term getInst] getName]/[[$term getMTerm] getName]
}

# Sort every cell by the classes it serves
# A cell that serves several classes is counted under each of them.
set classes {
  "scan link" "input port register" "functional register"
  "macro address" "macro write data" "macro control" "output port" "other"
}
set class_cells [dict create]
set class_logic [dict create]
set class_endpoints [dict create]
set class_shared [dict create]
set masters [dict create]
set others {}
set on_address {}
set shared 0
set total_area 0.0
set all_endpoints [dict create]
set class_cache [dict create]
set done 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  dict set masters $master 1
  set area [cell_area $inst]
  set total_area [expr {$total_area + $area}]
  set served [dict create]
  set reached [endpoints_of $inst]
  foreach entry $reached {
    lassign $entry term through_logic
    set name [term_name $term]
    if {![dict exists $class_cache $name]} {
      dict set class_cache $name [endpoint_class $term]
    }
    set class [dict get $class_cache $name]
    dict set class_endpoints $class $name 1
    dict set all_endpoints $name 1
    if {$class eq "macro address" && !$through_logic} {
      lappend on_address "[$inst getName] ($master) drives $name"
    }
    if {![dict exists $served $class] || !$through_logic} {
      dict set served $class $through_logic
    }
  }
  if {![dict size $served]} {
    dict set served other 0
  }
  if {[dict exists $served other]} {
    lappend others [list [$inst getName] $master [lmap entry $reached { term_name [lindex $entry 0] }]]
  }
  if {[dict size $served] > 1} {
    incr shared
  }
  dict for {class through_logic} $served {
    dict lappend class_cells $class [list $master $area]
    if {$through_logic} {
      dict incr class_logic $class
    }
    if {[dict size $served] > 1} {
      dict incr class_shared $class
    }
  }
  incr done
  if {$done % 2000 == 0 || $done == [llength $cells]} {
    puts "hold_census: sorted $done of [llength $cells] cells"
  }
}

# Open the report
set channel [open $report w]
proc emit {line} {
  global channel
  puts $channel $line
}
emit "Hold and delay cells of $database"
emit ""

# List the cells counted as other
if {[llength $others]} {
  emit "Cells counted as other ([llength $others]):"
  foreach entry $others {
    lassign $entry name master pins
    emit "  $name ($master) drives [expr {[llength $pins] ? [join $pins {, }] : {nothing}}]"
  }
  emit ""
}

# List the cells on the muxed address nets
# The address pins carry C0 and C1 through their muxes and should take their
# hold delay ahead of the muxes, so a cell that reaches one through buffers
# alone is named.
if {[llength $on_address]} {
  emit "Cells on a macro address net, through buffers only ([llength $on_address]):"
  foreach line $on_address {
    emit "  $line"
  }
  emit ""
}

# Write the table, to the report and the log
set table {}
lappend table "A cell is followed through buffers to the pins it drives, and on through"
lappend table "logic gates where it meets one. Logic counts the cells that reach the class"
lappend table "only through a gate. $shared cells serve more than one class and are counted"
lappend table "under each (shared), so the class rows add up to more than the total."
lappend table ""
set format "%-21s %-20s %6s %9s %9s %9s %8s %7s"
set rule [string repeat - 96]
lappend table [format $format class master cells "area um2" endpoints "per end" logic shared]
lappend table $rule
foreach class $classes {
  if {![dict exists $class_cells $class]} {
    lappend table [format $format $class all 0 0.00 0 - 0 0]
    continue
  }
  set members [dict get $class_cells $class]
  set area [tcl::mathop::+ 0.0 {*}[lmap member $members { lindex $member 1 }]]
  set endpoints [dict size [dict get $class_endpoints $class]]
  set logic [expr {[dict exists $class_logic $class] ? [dict get $class_logic $class] : 0}]
  set split [expr {[dict exists $class_shared $class] ? [dict get $class_shared $class] : 0}]
  lappend table [format $format $class all [llength $members] [format %.2f $area] $endpoints \
    [format %.2f [expr {double([llength $members]) / max($endpoints, 1)}]] $logic $split]
  foreach master [lsort [dict keys $masters]] {
    set count 0
    set master_area 0.0
    foreach member $members {
      if {[lindex $member 0] eq $master} {
        incr count
        set master_area [expr {$master_area + [lindex $member 1]}]
      }
    }
    if {$count} {
      lappend table [string trimright [format $format "" $master $count [format %.2f $master_area] "" "" "" ""]]
    }
  }
}
lappend table $rule
lappend table [format $format total "distinct cells" [llength $cells] [format %.2f $total_area] \
  [dict size $all_endpoints] [format %.2f [expr {double([llength $cells]) / max([dict size $all_endpoints], 1)}]] \
  "" $shared]
foreach line $table {
  emit $line
}
close $channel
puts "hold_census: [llength $cells] cells, $shared shared, [llength $others] other,\
  [llength $on_address] on address nets, report in $report"
puts [join $table \n]
