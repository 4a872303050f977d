# Helpers of an ECO round on a routed database
#
# A round takes the fillers out, notes where every cell stands, makes its
# edits, legalizes only the new and changed cells, routes again the nets of
# the changed cells and of their neighbours, and fills the rows again.

# Take the fillers out
# remove_fillers took over ten minutes on the 178,000 fillers, so they are
# destroyed directly.
proc eco_remove_fillers {block} {
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      lappend fillers $inst
    }
  }
  foreach inst $fillers {
    odb::dbInst_destroy $inst
  }
  return [llength $fillers]
}

# Note the place and cell of every instance
proc eco_snapshot {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# Instances that are new, moved or of another cell than in the snapshot
proc eco_changed {block before} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    lappend changed $inst
  }
  return $changed
}

# Legalize the new and resized cells only
# Unchanged cells are LOCKED around detailed_placement and PLACED again after it.
proc eco_legalize {block before} {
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
}

# Signal and clock nets of the cells within a micron of the given ones, in
# their row and the rows above and below
proc eco_nets_around {block insts} {
  set row_height [ord::microns_to_dbu 0.27]
  set reach [ord::microns_to_dbu 1.0]
  set rows [dict create]
  foreach inst [$block getInsts] {
    dict lappend rows [expr {[[$inst getBBox] yMin] / $row_height}] $inst
  }
  set nets [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    foreach near_row [list [expr {$row - 1}] $row [expr {$row + 1}]] {
      if {![dict exists $rows $near_row]} continue
      foreach other [dict get $rows $near_row] {
        if {[[$other getMaster] isBlock]} continue
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  return [dict values $nets]
}

# Route the given nets again, inside an incremental global route
# The caller has opened it with global_route -start_incremental before its edits.
# Where the detailed router finds a pin without an access point (DRT-1231), the
# wires of the nets around that cell are taken out too and it routes again.
proc eco_route {block nets label} {
  global report_dir
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "$label: [llength $nets] nets to route again, $count with wires taken out"
  global_route -end_incremental -congestion_report_file $report_dir/congestion_$label.rpt
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/${label}_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
      error $message
    }
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "$label: no cell $inst_name for the pin without access"
    }
    set around [lmap net [eco_nets_around $block [list $inst]] {
      if {[$net getWire] eq "NULL"} continue
      set net
    }]
    foreach net $around {
      odb::dbWire_destroy [$net getWire]
    }
    puts "$label: $pin_name has no access point, [llength $around] nets around it routed again, attempt [expr {$attempt + 1}]"
  }
  puts "$label: routed"
}

# Fill the rows with every flavour of the filler cells
proc eco_refill {} {
  global fill_cells vt_tags
  set fillers {}
  foreach cell $fill_cells {
    foreach tag $vt_tags {
      lappend fillers [regsub {_[A-Z]+$} $cell _$tag]
    }
  }
  filler_placement $fillers
  check_placement -verbose
  global_connect
}
