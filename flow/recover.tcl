# Power recovery stage on the routed and closed database
#
# The repairs sized cells and chose thresholds for the worst paths, and cells
# on paths with slack kept the SLVT and LVT flavours that synthesis and repair
# gave them. This stage moves each cell with setup slack to the next higher
# threshold of the same cell (SLVT to LVT, LVT to RVT), timed as sign-off
# times it: extracted parasitics read for each corner, SS for setup in the
# functional mode (scan_en at 0) and FF for hold. A cell keeps its footprint
# and pins in every flavour, so no wire changes and the database needs no new
# route. Moves that take a path under the margins are put back.
#
# Where the closed database still has setup paths under the setup margin at
# SS, as the third ECO round can leave after its reroute, each candidate cell
# on them moves the other way, to the next lower threshold (RVT to LVT, LVT
# to SLVT): the same footprint again, so the routed layout stands and the
# last setup misses are mended on it. Such a move is put back only where it
# takes a hold slack at FF under the hold margin or a pin over a limit.
#
# It runs in steps, each in a session of its own (RECOVER_STEP): 'select'
# extracts the closed database and lists the moves; each 'apply' makes the
# listed moves, less those put back, on a fresh copy of the closed database
# before anything is timed, then times it and puts back every moved cell on
# a path under a margin or at a slew or capacitance limit, until an apply
# puts none back and writes recover.odb. A swap in a session that had timed
# the design stopped the timer (signal 11 and signal 6 in its graph), while
# the same swaps made before the first timing ran clean.
#
# Two other ways were tried on the globally routed database and not kept
# (run record *Scan restitching and power recovery, release 1.1*): with
# scan_en held at 0 by case analysis, 'repair_timing -recover_power' stopped on
# signal 11 inside the resizer, and without it it resized 7 cells in 3,200
# iterations; a scripted pass of threshold moves and downsizing there timed
# the changed nets without their wires until estimated again, and the
# resizer's next repair then stopped on an inconsistent parasitics state
# (EST-0104).

source flow/common.tcl
source flow/$design/setup.tcl

set step $::env(RECOVER_STEP)
read_views {slow fast}
read_db $build_dir/eco_final.odb
set ::clock_tree_built 1
set block [ord::get_db_block]

# Setup margin at SS and hold margin at FF, in ps, as the third ECO round's
# margins, and the slack over the setup margin that a cell needs to move
set recover_setup_margin_ps 5
set recover_hold_margin_ps 3
set recover_room_ps 15
set moves_file $build_dir/recover_moves.txt
set kept_file $build_dir/recover_kept.txt
set spef_file $build_dir/recover_input.spef

proc read_parasitics {} {
  global spef_file
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
  }
}

# Leakage of the standard cells at one corner, in mW
# The macros' leakage is fixed by their view, so it is left out.
proc leakage_power {corner} {
  global report_dir
  set file $report_dir/recover_power_$corner.txt
  report_power -corner $corner > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set total 0.0
  foreach group {Sequential Combinational Clock} {
    if {![regexp -line "^$group +\\S+ +\\S+ +(\\S+) " $text -> leakage]} {
      error "recover: no $group row in $file"
    }
    set total [expr {$total + 1e3 * $leakage}]
  }
  return $total
}
# Cells that the flow bars stay barred
proc barred {name} {
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The next higher threshold of the same cell, or none
# The kit's FF view of some cells has arcs that its SS view lacks (STA-1111 on
# reading them): moved to such a cell, the timer's graph kept the old arcs and
# the session stopped, so those cells keep their flavour.
proc higher_threshold {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt] || [regexp {^(XOR|XNOR|HA|FA|MAJ)} $base]} {
    return ""
  }
  set next ${base}_ASAP7_75t_[expr {$vt eq "SL" ? "L" : "R"}]
  if {![llength [get_lib_cells -quiet */$next]] || [barred $next]} {
    return ""
  }
  return $next
}

# The next lower threshold of the same cell, or none
# The same cells as for a higher threshold keep their flavour.
proc lower_threshold {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt] || [regexp {^(XOR|XNOR|HA|FA|MAJ)} $base]} {
    return ""
  }
  set next ${base}_ASAP7_75t_[expr {$vt eq "R" ? "L" : "SL"}]
  if {![llength [get_lib_cells -quiet */$next]] || [barred $next]} {
    return ""
  }
  return $next
}

# Cells on the setup paths under the margin at SS, one path for each endpoint
proc setup_path_insts {margin_ps} {
  set names [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max $margin_ps] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  dict keys $names
}

# Find every cell of the clock network
# The walk starts at the clock ports and passes buffers, inverters and clock
# gates, so that the trees' own delay buffers are found whatever their names:
# the tree builder leaves most of its nets typed as signals.
proc clock_network_insts {ports} {
  set block [ord::get_db_block]
  set found [dict create]
  set nets {}
  foreach port $ports {
    lappend nets [[$block findBTerm $port] getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $found [$inst getName]]} continue
      if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} continue
      dict set found [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}
# Cells that keep their flavour
# Registers, clock gates, the clock trees, hold and delay cells, tie cells,
# dont_touch cells (the spares) and the drivers of macro pins stay as they are.
proc recover_candidate {inst} {
  if {[dict exists $::clock_insts [$inst getName]] || [$inst isDoNotTouch]} {
    return 0
  }
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* $name]} {
    return 0
  }
  if {[regexp {^(DFF|SDF|ICG|HB|TIE|DHL|DLL)} $name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} continue
    if {[$net getSigType] eq "CLOCK"} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        return 0
      }
    }
  }
  return 1
}

# Worst setup slack through a cell's outputs in ps, or "" where none is timed
proc output_slack {inst} {
  set slack ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} continue
    set value [get_property $pin slack_max]
    if {$value eq "" || ![string is double -strict $value]} continue
    set slack [expr {$slack eq "" ? $value : min($slack, $value)}]
  }
  return $slack
}

# Instances on the pins over a slew or capacitance limit, and their drivers
proc limit_insts {} {
  global report_dir
  set file $report_dir/recover_limits.txt
  report_check_types -max_slew -max_capacitance -violators > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set names {}
  foreach {-> pin} [regexp -all -inline -line {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $text] {
    regsub {/[^/]+$} $pin "" name
    lappend names $name
    foreach net [get_nets -quiet -of_objects [get_pins -quiet $pin]] {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[regsub {/[^/]+$} [get_full_name $driver] "" name]} {
          lappend names $name
        }
      }
    }
  }
  lsort -unique $names
}


if {$step eq "select"} {
  # Extract once, list the moves and note the figures before
  define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  # Read the constraints on the extracted parasitics
  # The port budgets count from the register that at_mean_arrival picks from
  # the session's clock arrivals when the constraints are read, as sign-off
  # picks it after reading its parasitics (run record *Port budgets counted
  # on the layout's parasitics*). They are read again after the constraints'
  # set_load.
  read_parasitics
  read_constraints
  read_parasitics
  set_case_analysis 0 [get_ports scan_en]
  report_timing_summary recover_before
  set clock_insts [clock_network_insts {clk axi_clk}]
  puts "recover: [dict size $clock_insts] cells in the clock network keep their flavour"
  set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
  set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
  set limits [llength [limit_insts]]
  set channel [open $moves_file w]
  puts $channel "# before: setup $setup hold $hold limits $limits leakage_slow [leakage_power slow] leakage_fast [leakage_power fast]"
  set count 0
  foreach inst [$block getInsts] {
    if {![recover_candidate $inst]} continue
    set slack [output_slack $inst]
    if {$slack eq "" || $slack < $recover_setup_margin_ps + $recover_room_ps} continue
    set master [[$inst getMaster] getName]
    set next [higher_threshold $master]
    if {$next eq ""} continue
    puts $channel "[$inst getName] $master $next"
    incr count
  }
  set speed 0
  set speed_paths_cells 0
  if {$setup < $recover_setup_margin_ps} {
    set names [setup_path_insts $recover_setup_margin_ps]
    set speed_paths_cells [llength $names]
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![recover_candidate $inst]} continue
      set master [[$inst getMaster] getName]
      set next [lower_threshold $master]
      if {$next eq ""} continue
      puts $channel "$name $master $next lower"
      incr speed
    }
  }
  close $channel
  close [open $kept_file w]
  puts [format "recover: %d cells listed for a higher threshold; before, setup WNS %.1f ps, hold WNS %.1f ps, %d cells at a slew or capacitance limit" \
    $count $setup $hold $limits]
  puts "recover: $speed of the $speed_paths_cells cells on setup paths under $recover_setup_margin_ps ps listed for a lower threshold"
  exit 0
}

# Apply the listed moves, less those put back, before anything is timed
# The parasitics are read before the moves as well: made before the timing
# graph was built, the moves stopped the session (signal 11 and signal 6).
# The constraints come after the parasitics, as in the select step, and the
# parasitics are read again after the moves.
read_parasitics
read_constraints
set kept [dict create]
set channel [open $kept_file]
foreach line [split [read $channel] "\n"] {
  if {$line ne ""} {
    dict set kept $line 1
  }
}
close $channel
set channel [open $moves_file]
set lines [split [read $channel] "\n"]
close $channel
if {![regexp {^# before: setup (\S+) hold (\S+) limits (\d+) leakage_slow (\S+) leakage_fast (\S+)$} [lindex $lines 0] \
    -> setup_wns_before hold_wns_before limits_before leakage_slow leakage_fast]} {
  error "recover: no figures before in $moves_file"
}
set moved [dict create]
set lowered [dict create]
set db [ord::get_db]
foreach line [lrange $lines 1 end] {
  if {$line eq ""} continue
  lassign $line name master next direction
  if {[dict exists $kept $name]} continue
  if {$direction eq "lower"} {
    if {[lower_threshold $master] ne $next} {
      error "recover: $name is listed for $next, not the next lower threshold of $master"
    }
    dict set lowered $name 1
  } elseif {$direction ne "" || [higher_threshold $master] ne $next} {
    error "recover: $name is listed for $next, not the next threshold of $master"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || ![$inst swapMaster [$db findMaster $next]]} {
    error "recover: cannot move $name from $master to $next"
  }
  dict set moved $name $master
}
puts "recover: round $::env(RECOVER_ROUND), [dict size $moved] cells moved, [dict size $lowered] of them to a lower threshold, [dict size $kept] kept back"
read_parasitics
puts "recover: parasitics read again"
set_case_analysis 0 [get_ports scan_en]
puts [format "recover: round %s timed, setup WNS %.1f ps" $::env(RECOVER_ROUND) [expr {1e12 * [sta::worst_slack_cmd max]}]]

# Put back every moved cell whose output's setup or hold slack is under its
# margin, and every moved cell at a slew or capacitance limit
# A path under a margin passes the output of a moved cell on it, so the
# slack at each moved cell's outputs finds them all. Listing the failing
# paths themselves stopped the session after the moves (signal 6 in the
# timer's graph).
set back {}
dict for {name master} $moved {
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {([string is double -strict $setup] && $setup < $recover_setup_margin_ps && ![dict exists $lowered $name])
        || ([string is double -strict $hold] && $hold < $recover_hold_margin_ps)} {
      lappend back $name
    }
  }
}
puts "recover: round $::env(RECOVER_ROUND), slack read at the moved cells"
foreach name [limit_insts] {
  if {[dict exists $moved $name]} {
    lappend back $name
  }
}
set back [lsort -unique $back]
set setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_wns [expr {1e12 * [sta::worst_slack_cmd min]}]
puts [format "recover: round %s, %d cells moved, %d to put back, setup WNS %.1f ps, hold WNS %.1f ps" \
  $::env(RECOVER_ROUND) [dict size $moved] [llength $back] $setup_wns $hold_wns]
if {[llength $back]} {
  set channel [open $kept_file a]
  foreach name $back {
    puts $channel $name
  }
  close $channel
  exit 0
}
set limits [llength [limit_insts]]
if {$setup_wns < min($setup_wns_before, $recover_setup_margin_ps) - 0.05
    || $hold_wns < min($hold_wns_before, $recover_hold_margin_ps) - 0.05 || $limits > $limits_before} {
  error [format "recover: setup WNS %.1f ps, hold WNS %.1f ps and %d cells at a limit, against %.1f ps, %.1f ps and %d before" \
    $setup_wns $hold_wns $limits $setup_wns_before $hold_wns_before $limits_before]
}
report_timing_summary recover
cell_census recovered
puts [format "recover: %d cells on a higher threshold and %d on a lower one, %d put back; setup WNS %.1f ps, was %.1f; standard-cell leakage at SS %.3f mW, was %.3f, at FF %.4f mW, was %.4f" \
  [expr {[dict size $moved] - [dict size $lowered]}] [dict size $lowered] [dict size $kept] $setup_wns $setup_wns_before \
  [leakage_power slow] $leakage_slow [leakage_power fast] $leakage_fast]
if {$setup_wns < 0} {
  puts [format "recover: setup WNS %.1f ps at SS is still under 0 after the lower thresholds" $setup_wns]
}
write_db $build_dir/recover.odb
