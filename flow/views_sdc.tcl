# Hand-off constraints for one mode

source flow/common.tcl
source flow/$design/setup.tcl

set mode $::env(MODE)
set view_dir $build_dir/views
set work_dir $build_dir/model_check
file mkdir $view_dir $work_dir

# Load every corner
# The port budgets count from the register nearest the mean clock arrival,
# and with all three corners loaded that register suits each of them.
set corners {slow typical fast}
read_views $corners
read_db $build_dir/final.odb
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
# The constraints are read on the extracted parasitics, as sign-off reads
# them, so that the written reference register is the one sign-off picks;
# the parasitics are read again after their set_load.
read_spef $build_dir/final.spef
read_constraints
read_spef $build_dir/final.spef

write_sdc -no_timestamp $view_dir/${design}_$mode.sdc
puts "views: constraints $view_dir/${design}_$mode.sdc"

# Find how far apart the two clock pins may be
# An axi_clk edge that arrives d ps after the clk edge adds d to the setup
# slack of clk to axi_clk paths and takes it from their hold slack, and the
# reverse for axi_clk to clk paths.
proc crossing_slack {from to side corner} {
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
    -path_delay $side -scenes $corner -group_path_count 1]
  if {![llength $ends]} {
    error "views: no path from $from to $to at $corner"
  }
  expr {1e12 * [[lindex $ends 0] slack]}
}

if {$mode eq "func"} {
  set channel [open $work_dir/clock_pins.txt w]
  set earliest -1e9
  set latest 1e9
  foreach corner $corners {
    set into_axi_setup [crossing_slack clk axi_clk max $corner]
    set into_axi_hold [crossing_slack clk axi_clk min $corner]
    set into_clk_setup [crossing_slack axi_clk clk max $corner]
    set into_clk_hold [crossing_slack axi_clk clk min $corner]
    set low [expr {max(-$into_axi_setup, -$into_clk_hold)}]
    set high [expr {min($into_axi_hold, $into_clk_setup)}]
    set earliest [expr {max($earliest, $low)}]
    set latest [expr {min($latest, $high)}]
    set line [format "clock pins %s: axi_clk %+.1f to %+.1f ps after clk (slack clk to axi_clk %.1f setup, %.1f hold, axi_clk to clk %.1f setup, %.1f hold)" \
      $corner $low $high $into_axi_setup $into_axi_hold $into_clk_setup $into_clk_hold]
    puts "views: $line"
    puts $channel $line
  }
  set line [format "clock pins every corner: axi_clk %+.1f to %+.1f ps after clk" $earliest $latest]
  puts "views: $line"
  puts $channel $line
  close $channel
}
