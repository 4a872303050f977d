# Pin coordinate table

source flow/platform.tcl
foreach lef [lef_files] {
  read_lef $lef
}
read_db $::env(PIN_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

# Name each pin's edge from its position on the die boundary
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} {
      set edge west
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
    } else {
      error "pin_table: [$bterm getName] is not on the die boundary"
    }
    lappend rows [list [$bterm getName] $edge $layer $x $y]
  }
}

# Sort by edge, then along it
proc compare_rows {a b} {
  set order {west 0 south 1 east 2 north 3}
  set edge_a [dict get $order [lindex $a 1]]
  set edge_b [dict get $order [lindex $b 1]]
  if {$edge_a != $edge_b} {
    return [expr {$edge_a - $edge_b}]
  }
  set along_a [expr {[lindex $a 1] in {west east} ? [lindex $a 4] : [lindex $a 3]}]
  set along_b [expr {[lindex $b 1] in {west east} ? [lindex $b 4] : [lindex $b 3]}]
  return [expr {$along_a < $along_b ? -1 : ($along_a > $along_b ? 1 : 0)}]
}

# Write the table
set out [open $::env(PIN_TABLE) w]
puts $out "# Pins of hje, die [format %.3f $width] x [format %.3f $height] um, written by scripts/pin_table.tcl"
puts $out "port,edge,layer,x_um,y_um"
foreach row [lsort -command compare_rows $rows] {
  lassign $row name edge layer x y
  puts $out [format "%s,%s,%s,%.3f,%.3f" $name $edge $layer $x $y]
}
close $out
puts "pin_table: [llength $rows] pins written to $::env(PIN_TABLE)"
