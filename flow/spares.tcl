# Spare cells for metal-only changes
#
# A cluster is one set of the mix in $spare_mix, laid in two adjacent rows
# at a site that a query picks after global placement, and made FIRM, so
# that legalization and repair place the other cells around it. Every spare
# is named spare_<cluster>_<kind><n>, so that one query (spare_*) finds them.
# Gate inputs are held by the cluster's TIEHI or TIELO cell, as the mix says.
# The spare flops are scan flops: CLK is on the clock of the registers
# around them, SE on the scan enable, D held low, and SI left to the chain
# stitcher, so they shift with the chains and sit on the clock tree before
# it is built. Gates and ties are dont_touch; the flops are not, since the
# tree builder stops on a dont_touch sink.

# Area of one cluster in um2
proc spare_cluster_area {} {
  set area 0.0
  foreach {kind cell count tie} $::spare_mix {
    set master [spare_master $cell]
    set area [expr {$area + $count * [ord::dbu_to_microns [$master getWidth]] \
      * [ord::dbu_to_microns [$master getHeight]]}]
  }
  foreach cell {TIELOx1 TIEHIx1} {
    set master [spare_master $cell]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc spare_master {cell} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$::spare_flavour]
  if {$master eq "NULL"} {
    error "spares: no cell ${cell}_ASAP7_75t_$::spare_flavour"
  }
  return $master
}

proc spare_is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# Clock port that most of the given flops hang on
proc spare_majority_clock {flops} {
  set votes [dict create]
  foreach inst $flops {
    set root [clock_root [$inst findITerm CLK]]
    if {$root ne ""} {
      dict incr votes $root
    }
  }
  if {![dict size $votes]} {
    error "spares: no clock found behind [llength $flops] flops"
  }
  lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0
}

proc spare_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the sites of the clusters
# Grid clusters sit at the centres of an even grid over the band above the
# macros, one each in the west and east strips beside the macro row. Region
# clusters sit at the centroid of the registers that a region's patterns
# name; a centroid inside the macro row outside the strips moves up into the
# band, so that no cluster enters a macro channel.
proc spare_sites {} {
  global spare_grid spare_regions spare_band_margin west_strip east_strip macro_halo
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set flops {}
  set macro_top [$core yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
    } elseif {[spare_is_flop $inst]} {
      lappend flops $inst
    }
  }
  set band_low [expr {$macro_top + [ord::microns_to_dbu $spare_band_margin]}]
  set band_high [expr {[$core yMax] - [ord::microns_to_dbu $spare_band_margin]}]
  set west_edge [expr {[$core xMin] + [ord::microns_to_dbu $west_strip]}]
  set east_edge [expr {[$core xMax] - [ord::microns_to_dbu $east_strip]}]
  set sites {}

  # Regions of the logic most likely to change
  foreach {region patterns} $spare_regions {
    set members {}
    foreach inst $flops {
      if {[matches_any [$inst getName] $patterns]} {
        lappend members $inst
      }
    }
    if {![llength $members]} {
      error "spares: region $region matches no register"
    }
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [spare_center $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    if {$y < $band_low && $x > $west_edge && $x < $east_edge} {
      set y $band_low
    }
    lappend sites [list $region $x $y [spare_majority_clock $members] [llength $members]]
  }

  # The even grid over the band
  lassign $spare_grid columns rows
  set width [expr {[$core xMax] - [$core xMin]}]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$band_low + ($row + 0.5) * ($band_high - $band_low) / $rows}]
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + ($column + 0.5) * $width / $columns}]
      lappend sites [list grid_${row}_$column [expr {round($x)}] [expr {round($y)}] "" 0]
    }
  }

  # The strips beside the macro row, at half its height
  set strip_y [expr {([$core yMin] + $macro_top) / 2}]
  lappend sites [list west_strip [expr {([$core xMin] + $west_edge) / 2}] $strip_y "" 0]
  lappend sites [list east_strip [expr {($east_edge + [$core xMax]) / 2}] $strip_y "" 0]

  # Grid and strip clusters take the clock of the registers nearest them
  set placed {}
  foreach site $sites {
    lassign $site name x y clock count
    if {$clock eq ""} {
      set near [lsort -integer -index 0 [lmap inst $flops {
        lassign [spare_center $inst] fx fy
        list [expr {abs($fx - $x) + abs($fy - $y)}] $inst
      }]]
      set clock [spare_majority_clock [lmap entry [lrange $near 0 15] { lindex $entry 1 }]]
    }
    lappend placed [list $name $x $y $clock $count]
  }
  return $placed
}

# Rows and their occupied stretches
proc spare_row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return ""
}

proc spare_occupied {row} {
  global spare_taken
  set key [$row getName]
  if {![info exists spare_taken($key)]} {
    set box [$row getBBox]
    set stretches {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}
          && ![string match TAPCELL* [[$inst getMaster] getName]]} continue
      set other [$inst getBBox]
      if {[$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} continue
      if {[$other xMax] <= [$box xMin] || [$other xMin] >= [$box xMax]} continue
      lappend stretches [list [$other xMin] [$other xMax]]
    }
    set spare_taken($key) $stretches
  }
  return $spare_taken($key)
}

# Lay one row's cells from x, on the row's sites, past any fixed cell
proc spare_lay_row {row x cells} {
  global spare_taken
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set cursor [expr {$origin + (($x - $origin) / $site) * $site}]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    set moved 1
    while {$moved} {
      set moved 0
      foreach stretch [spare_occupied $row] {
        lassign $stretch low high
        if {$cursor < $high && $cursor + $width > $low} {
          set cursor [expr {$origin + (($high - $origin + $site - 1) / $site) * $site}]
          set moved 1
        }
      }
    }
    if {$cursor + $width > [$box xMax]} {
      error "spares: row [$row getName] has no room for [$inst getName]"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor [$box yMin]
    $inst setPlacementStatus FIRM
    lappend spare_taken([$row getName]) [list $cursor [expr {$cursor + $width}]]
    set cursor [expr {$cursor + $width}]
  }
}

# Create, connect and place every cluster
proc insert_spares {report} {
  global spare_mix
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set channel [open $report w]
  puts $channel "# cluster region x_um y_um clock registers cells"
  set total 0
  set index 0
  set protected {}
  foreach site [spare_sites] {
    lassign $site region x y clock registers
    set prefix [format "spare_c%02d" $index]
    set clock_net [[$block findBTerm $clock] getNet]
    set ties [dict create]
    set cells {}
    foreach {kind cell} {lo TIELOx1 hi TIEHIx1} {
      set tie [odb::dbInst_create $block [spare_master $cell] ${prefix}_tie$kind]
      set net [odb::dbNet_create $block ${prefix}_$kind]
      [$tie findITerm [expr {$kind eq "lo" ? "L" : "H"}]] connect $net
      dict set ties $kind $net
      lappend cells $tie
    }
    foreach {kind cell count tie} $spare_mix {
      for {set n 0} {$n < $count} {incr n} {
        set inst [odb::dbInst_create $block [spare_master $cell] ${prefix}_$kind$n]
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          switch [[$iterm getMTerm] getName] {
            CLK { $iterm connect $clock_net }
            SE { $iterm connect $enable }
            SI { }
            default { $iterm connect [dict get $ties $tie] }
          }
        }
        if {[spare_is_flop $inst]} {
          # The stitcher links the chain from each flop's output net
          [$inst findITerm QN] connect [odb::dbNet_create $block ${prefix}_$kind${n}_qn]
        }
        lappend cells $inst
      }
    }

    lappend protected {*}[dict values $ties]
    foreach inst $cells {
      if {![spare_is_flop $inst]} {
        lappend protected $inst
      }
    }

    # Two rows, the wider cells first, each to the row with less in it
    set first [spare_row_at $x $y]
    if {$first eq ""} {
      error "spares: no row at the site of $prefix ($region)"
    }
    set height [expr {[[$first getBBox] yMax] - [[$first getBBox] yMin]}]
    set second [spare_row_at $x [expr {[[$first getBBox] yMax] + $height / 2}]]
    if {$second eq ""} {
      set second [spare_row_at $x [expr {[[$first getBBox] yMin] - $height / 2}]]
    }
    if {$second eq ""} {
      error "spares: no second row beside the site of $prefix ($region)"
    }
    set lines [dict create 0 {} 1 {}]
    set used {0 0}
    foreach inst [lsort -command {apply {{a b} {
      expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
    }}} $cells] {
      set line [expr {[lindex $used 0] <= [lindex $used 1] ? 0 : 1}]
      dict lappend lines $line $inst
      lset used $line [expr {[lindex $used $line] + [[$inst getMaster] getWidth]}]
    }
    set span [tcl::mathfunc::max {*}$used]
    spare_lay_row $first [expr {$x - $span / 2}] [dict get $lines 0]
    spare_lay_row $second [expr {$x - $span / 2}] [dict get $lines 1]
    puts $channel [format "%s %s %.2f %.2f %s %d %d" $prefix $region \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $clock $registers [llength $cells]]
    incr total [llength $cells]
    incr index
  }
  close $channel

  # Join the supplies first: global_connect skips dont_touch cells
  global_connect
  foreach object $protected {
    $object setDoNotTouch 1
  }
  puts [format "spares: %d clusters, %d cells, %.1f um2" $index $total [expr {$index * [spare_cluster_area]}]]
  return $total
}
