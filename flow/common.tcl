# Shared stage helpers

source flow/platform.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set sdc_files {
  constraints/clocks.sdc
  constraints/engine_ports.sdc
  constraints/axi_ports.sdc
  constraints/test_ports.sdc
}

proc read_views {corners} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lef [lef_files] {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    set kit_corner [dict get {slow SS fast FF typical TT} $corner]
    foreach lib [concat [liberty_files $kit_corner] [macro_liberty_files]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_stage {db corners} {
  read_views $corners
  read_db $db
  read_constraints
}

proc read_constraints {} {
  global sdc_files
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_dont_use $::dont_use
}

proc cell_census {label} {
  global report_dir
  set counts [dict create total 0 flops 0 scan 0 SL 0 L 0 R 0 macros 0 taps 0 spares 0]
  set area 0.0
  set spare_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    dict incr counts total
    set cell [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set area [expr {$area + $cell}]
    if {[string match spare_* [$inst getName]]} {
      dict incr counts spares
      set spare_area [expr {$spare_area + $cell}]
    }
    if {[regexp {^(DFF|SDF)} $name]} {
      dict incr counts flops
    }
    if {[string match SDF* $name]} {
      dict incr counts scan
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag]} {
      dict incr counts $tag
    }
  }
  set total [dict get $counts total]
  set line [format "cells: %-10s %6d cells  flops %5d  scan %5d  SLVT %5.1f%%  LVT %5.1f%%  RVT %5.1f%%  area %8.1f um2  macros %d  taps %d  spares %d (%.1f um2)" \
    $label $total [dict get $counts flops] [dict get $counts scan] \
    [expr {100.0 * [dict get $counts SL] / max($total, 1)}] \
    [expr {100.0 * [dict get $counts L] / max($total, 1)}] \
    [expr {100.0 * [dict get $counts R] / max($total, 1)}] \
    $area [dict get $counts macros] [dict get $counts taps] [dict get $counts spares] $spare_area]
  puts $line
  set channel [open $report_dir/cells.txt a]
  puts $channel $line
  close $channel
  return $area
}

proc report_timing_summary {label} {
  global report_dir
  set file $report_dir/$label.timing.txt
  report_worst_slack -max > $file
  report_tns -max >> $file
  report_worst_slack -min >> $file
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $file
  set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
  set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
  set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
  puts [format "%s: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $wns $tns $hold]
}
