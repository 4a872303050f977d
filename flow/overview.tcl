# Overview picture boxes

source flow/common.tcl

read_db $build_dir/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Sort the cells by instance name
# Synthesis leaves its gates with bare names (_1234_), so those cells are
# given a unit below from the cells that they drive.
set units {}
set anonymous {}
set macros {}
set left_out [dict create fillers 0 taps 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isFiller]} {
    dict incr left_out fillers
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    dict incr left_out taps
    continue
  }
  if {[$master isBlock]} {
    regexp {^stage([123])\.} $name -> stage
    dict set units $name stage$stage
    lappend macros $inst
    continue
  }
  switch -regexp -matchvar match -- $name {
    {^stage([123])\.} { dict set units $name stage[lindex $match 1] }
    {^probe\.} { dict set units $name probe }
    {^result\.} { dict set units $name result }
    {^loader\.} { dict set units $name load }
    {^registers\.} { dict set units $name registers }
    {^spare_} { dict set units $name spare }
    {^_[0-9]+_} { lappend anonymous $inst }
    default { dict set units $name support }
  }
}
puts "overview: [dict size $units] named cells and macros, [llength $anonymous] unnamed cells"

# Collect the sinks of every cell
# Sinks are cell names, or a unit where the net leaves by an output port.
# Buffers of the clock tree, hold and repair pass their sinks' unit on, so
# a chain of them does not cut an unnamed cell off from its register.
set port_units {probe_ probe result_ result load_ load s_axi_ registers}
set sinks [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $units $name] && [dict get $units $name] ne "support"} continue
  set master [$inst getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  set cell_sinks {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach sink [$net getITerms] {
      if {[[$sink getMTerm] getIoType] ne "INPUT"} continue
      lappend cell_sinks [[$sink getInst] getName]
    }
    foreach bterm [$net getBTerms] {
      foreach {prefix unit} $port_units {
        if {[string match $prefix* [$bterm getName]]} {
          lappend cell_sinks =$unit
        }
      }
    }
  }
  dict set sinks $name $cell_sinks
}

# Give each unnamed or support cell the unit most of its sinks belong to
# The walk goes from the registers back toward the drivers, so a cell is
# decided only after every one of its own unnamed sinks.
set pending [dict create]
set drivers [dict create]
foreach name [dict keys $sinks] {
  dict set pending $name 0
}
foreach {name cell_sinks} $sinks {
  foreach sink $cell_sinks {
    if {[dict exists $sinks $sink]} {
      dict lappend drivers $sink $name
      dict incr pending $name
    }
  }
}
set ready {}
foreach {name count} $pending {
  if {$count == 0} {
    lappend ready $name
  }
}
set traced [dict create]
while {[llength $ready]} {
  set ready [lassign $ready name]
  set votes [dict create]
  foreach sink [dict get $sinks $name] {
    if {[string index $sink 0] eq "="} {
      dict incr votes [string range $sink 1 end]
    } elseif {[dict exists $traced $sink]} {
      dict incr votes [dict get $traced $sink]
    } elseif {[dict exists $units $sink] && [dict get $units $sink] ne "support"} {
      dict incr votes [dict get $units $sink]
    }
  }
  set best ""
  set best_count 0
  foreach {unit count} $votes {
    if {$unit ne "" && $count > $best_count} {
      set best $unit
      set best_count $count
    }
  }
  dict set traced $name $best
  if {[dict exists $drivers $name]} {
    foreach driver [dict get $drivers $name] {
      dict incr pending $driver -1
      if {[dict get $pending $driver] == 0} {
        lappend ready $driver
      }
    }
  }
}
set untraced 0
set traced_counts [dict create]
foreach inst $anonymous {
  set name [$inst getName]
  if {[dict exists $traced $name] && [dict get $traced $name] ne ""} {
    dict set units $name [dict get $traced $name]
    dict incr traced_counts [dict get $traced $name]
  } else {
    dict set units $name support
    incr untraced
  }
}

# Write the title, macros, cells and pins
set channel [open $report_dir/overview_boxes.txt w]
puts $channel [format "title %s %s, die %.3f x %.3f um" $design $::env(REV) $die_width $die_height]
puts $channel "die 0 0 $die_width $die_height"
proc box_line {group box} {
  format "%s %.3f %.3f %.3f %.3f" $group \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
}
foreach inst $macros {
  regexp {^stage([123])\.([a-z]+)([0-9]*)\.} [$inst getName] -> stage kind index
  puts $channel [string trim "[box_line macro [$inst getBBox]] stage $stage $kind $index"]
}
set counts [dict create]
foreach {name unit} $units {
  set inst [$block findInst $name]
  if {[[$inst getMaster] isBlock]} continue
  dict incr counts $unit
  puts $channel [box_line $unit [$inst getBBox]]
}

# Ring each spare cluster, a micron clear of its cells
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster]} continue
  set box [$inst getBBox]
  if {[dict exists $clusters $cluster]} {
    lassign [dict get $clusters $cluster] x0 y0 x1 y1
    dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set clear [ord::microns_to_dbu 1.0]
dict for {cluster corners} $clusters {
  lassign $corners x0 y0 x1 y1
  puts $channel [format "spare_cluster %.3f %.3f %.3f %.3f %s" \
    [ord::dbu_to_microns [expr {$x0 - $clear}]] [ord::dbu_to_microns [expr {$y0 - $clear}]] \
    [ord::dbu_to_microns [expr {$x1 + $clear}]] [ord::dbu_to_microns [expr {$y1 + $clear}]] $cluster]
}

# Mark the pins by interface
set pin_counts [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob -- [$bterm getName] {
    probe_* { set group probe }
    result_* { set group result }
    load_* { set group load }
    s_axi_* { set group registers }
    clk - axi_clk { set group clock }
    rst_n - axi_rst_n { set group reset }
    scan_* { set group scan }
    default { set group other }
  }
  dict incr pin_counts $group
  foreach bpin [$bterm getBPins] {
    puts $channel [box_line pin_$group [$bpin getBBox]]
  }
}
close $channel

# Report the count in each colour
foreach unit {stage1 stage2 stage3 probe result load registers spare support} {
  set count [expr {[dict exists $counts $unit] ? [dict get $counts $unit] : 0}]
  set traced_count [expr {[dict exists $traced_counts $unit] ? [dict get $traced_counts $unit] : 0}]
  set by_name [expr {$count - $traced_count - ($unit eq "support" ? $untraced : 0)}]
  puts [format "overview: %-10s %6d cells, %6d by name, %6d by the cells they drive" \
    $unit $count $by_name $traced_count]
}
puts "overview: $untraced unnamed cells drive no unit and are drawn as support cells"
puts "overview: [dict size $clusters] spare clusters ringed"
puts "overview: left out [dict get $left_out fillers] fillers and [dict get $left_out taps] taps"
puts "overview: pins [join [lmap {group count} $pin_counts { set _ "$group $count" }] {, }]"
