# Engine placement reports

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

# Measure the utilization, the band's and the second revision's
set macro_area 0.0
set macro_top $core_lly
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set macro_top [expr {max($macro_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
  }
}
set cell_area 0.0
set band_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  set centre [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2}]
  if {$centre > $macro_top + $macro_halo} {
    set band_area [expr {$band_area + $area}]
  }
}
set core_width [expr {$core_urx - $core_llx}]
set free_area [expr {$core_width * ($core_ury - $core_lly) - $macro_area}]
set band_bottom [expr {$macro_top + $macro_halo}]
set band_room [expr {$core_width * ($core_ury - $band_bottom)}]
# The r2 outline has ceded its band already
if {$::env(REV) eq "r2"} {
  set r2_cut 0.0
} else {
  set r2_cut [expr {$r2_free_share * $free_area / $core_width}]
}
set r2_band_room [expr {$core_width * ($core_ury - $r2_cut - $band_bottom)}]
set summary [format "utilization %.1f%%  band %.1f%%  band in r2 %.1f%%  cells %.0f um2  band cells %.0f um2  r2 cut %.2f um" \
  [expr {100 * $cell_area / $free_area}] [expr {100 * $band_area / $band_room}] \
  [expr {100 * $band_area / $r2_band_room}] $cell_area $band_area $r2_cut]
puts "place: $summary"
set channel [open $report_dir/utilization.txt w]
puts $channel $summary
close $channel

# Report the named paths
proc macro_pins {master pattern} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    foreach iterm [$inst getITerms] {
      if {[string match $pattern [[$iterm getMTerm] getName]]} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  get_pins $pins
}

proc report_named_path {label args} {
  global report_dir
  set file $report_dir/path_$label.txt
  report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 1 {*}$args > $file
  set channel [open $file]
  set slacks [regexp -all -inline {(-?[0-9.]+)\s+slack} [read $channel]]
  close $channel
  if {[llength $slacks]} {
    set worst [tcl::mathfunc::min {*}[lmap {match slack} $slacks { set slack }]]
    puts "place: $label path slack $worst ps"
  } else {
    puts "place: $label path not found"
  }
}

set directory_address [macro_pins fakeram7_256x32 addr_in*]
set directory_data [macro_pins fakeram7_256x32 rd_out*]
set bank_address [macro_pins fakeram_256x64 addr_in*]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk axi_clk}} {
    lappend inputs $port
  }
}
report_named_path c0 -from [get_cells {probe.* stage*.queue.out_data*}] -to $directory_address
report_named_path c1 -through $directory_data -to $bank_address
report_named_path freeze -from [get_cells {stage*.freeze*}]
report_named_path inputs -from $inputs
report_named_path outputs -to [all_outputs]

# Write the boxes for the layout picture
set channel [open $report_dir/boxes.txt w]
puts $channel "die 0 0 [ord::dbu_to_microns [[$block getDieArea] xMax]] [ord::dbu_to_microns [[$block getDieArea] yMax]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    set group tap
  } elseif {![regexp {^(stage[123])\.} [$inst getName] -> group]} {
    set group other
  }
  set box [$inst getBBox]
  puts $channel "$group [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
close $channel

# Estimate congestion with a global route
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose
