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

read_views {slow fast}
read_db $build_dir/eco_final.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Setup margin at SS and hold margin at FF, in ps, as the third ECO round's
# margins, and the slack over the setup margin that a cell needs to move
set recover_setup_margin_ps 5
set recover_hold_margin_ps 3
set recover_room_ps 15
set recover_passes 2

# Extract once and read the parasitics for each corner
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/recover_input.spef
proc read_parasitics {} {
  global build_dir
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/recover_input.spef
  }
}
read_parasitics
set_case_analysis 0 [get_ports scan_en]
report_timing_summary recover_before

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
set leakage_before [dict create slow [leakage_power slow] fast [leakage_power fast]]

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
proc higher_threshold {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt]} {
    return ""
  }
  set next ${base}_ASAP7_75t_[expr {$vt eq "SL" ? "L" : "R"}]
  if {![llength [get_lib_cells -quiet */$next]] || [barred $next]} {
    return ""
  }
  return $next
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
set clock_insts [clock_network_insts {clk axi_clk}]
puts "recover: [dict size $clock_insts] cells in the clock network keep their flavour"

# Cells that keep their flavour
# Registers, clock gates, the clock trees, hold and delay cells, tie cells and
# the drivers of macro pins stay as they are.
proc recover_candidate {inst} {
  if {[dict exists $::clock_insts [$inst getName]]} {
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

# Cells of a path and the cells that load its nets
proc path_insts {path_end} {
  set names {}
  foreach pin [[$path_end path] pins] {
    if {[regsub {/[^/]+$} [get_full_name $pin] "" name]} {
      lappend names $name
    }
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[regsub {/[^/]+$} [get_full_name $load] "" name]} {
          lappend names $name
        }
      }
    }
  }
  lsort -unique $names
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

# Endpoints already under a margin are left as they are
set setup_before [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $recover_setup_margin_ps]]
set hold_before [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $recover_hold_margin_ps]]
set limits_before [llength [limit_insts]]
puts "recover: before, $setup_before setup endpoints under $recover_setup_margin_ps ps, $hold_before hold endpoints under $recover_hold_margin_ps ps, $limits_before cells at a slew or capacitance limit"

# Move every cell with room, then put back the moved cells on any path that
# fell under a margin, or at a limit, until none is left
# Each pass takes one step a cell, and a cell put back stays.
set kept_out [dict create]
set moves [dict create]
for {set pass 1} {$pass <= $recover_passes} {incr pass} {
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $kept_out $name] || ![recover_candidate $inst]} continue
    set slack [output_slack $inst]
    if {$slack eq "" || $slack < $recover_setup_margin_ps + $recover_room_ps} continue
    set master [[$inst getMaster] getName]
    if {[higher_threshold $master] eq ""} continue
    dict set changed $name $master
  }
  dict for {name master} $changed {
    replace_cell $name [higher_threshold $master]
  }
  read_parasitics
  set restored 0
  for {set round 1} {$round <= 20} {incr round} {
    set back {}
    foreach path_end [concat \
        [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
          -slack_max $recover_setup_margin_ps] \
        [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
          -slack_max $recover_hold_margin_ps]] {
      foreach name [path_insts $path_end] {
        if {[dict exists $changed $name]} {
          lappend back $name
        }
      }
    }
    foreach name [limit_insts] {
      if {[dict exists $changed $name]} {
        lappend back $name
      }
    }
    set back [lsort -unique $back]
    if {![llength $back]} break
    foreach name $back {
      replace_cell $name [dict get $changed $name]
      dict unset changed $name
      dict set kept_out $name 1
      incr restored
    }
    read_parasitics
  }
  dict for {name master} $changed {
    dict set moves $name [higher_threshold $master]
  }
  puts [format "recover: pass %d, %d cells moved, %d put back, setup WNS %.1f ps, hold WNS %.1f ps" \
    $pass [dict size $changed] $restored [expr {1e12 * [sta::worst_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]
  if {![dict size $changed]} break
}

set setup_after [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $recover_setup_margin_ps]]
set hold_after [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $recover_hold_margin_ps]]
set limits_after [llength [limit_insts]]
puts "recover: after, $setup_after setup endpoints under $recover_setup_margin_ps ps, $hold_after hold endpoints under $recover_hold_margin_ps ps, $limits_after cells at a slew or capacitance limit"
report_timing_summary recover
cell_census recovered
puts [format "recover: %d cells on a higher threshold, leakage at SS %.3f mW, was %.3f, at FF %.4f mW, was %.4f" \
  [dict size $moves] [leakage_power slow] [dict get $leakage_before slow] \
  [leakage_power fast] [dict get $leakage_before fast]]
if {$setup_after > $setup_before || $hold_after > $hold_before || $limits_after > $limits_before} {
  error "recover: the moves left more endpoints under a margin or cells at a limit than before"
}

write_db $build_dir/recover.odb
