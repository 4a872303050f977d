# Trial: time func and shift as separate scenes in one session
#
# Sign-off times each mode and corner in a session of its own. The flow loads
# SS and FF in one session with scan_en free, so it times both modes' paths
# in one view at the clk period. This trial asks whether the installed
# OpenROAD can hold both modes at once: a mode for func and one for shift,
# each with a slow and a fast scene, each mode's SDC read with
# read_sdc -mode, and the final SPEF on every scene. It then reports each
# scene's worst paths and each mode's worst slack, for comparison with
# sign-off's figures of the same layout. It changes nothing.

source flow/common.tcl
source flow/$design/setup.tcl
source $platform_dir/liberty_suppressions.tcl
foreach lef [lef_files] {
  read_lef $lef
}
foreach kit {SS FF} {
  foreach lib [concat [liberty_files $kit] [macro_liberty_files]] {
    read_liberty $lib
  }
}
read_db $build_dir/final.odb
set ::clock_tree_built 1

# One mode per sign-off mode, one scene per corner
set scenes {}
foreach mode {func shift} {
  set_mode $mode
  foreach corner {slow fast} {
    set kit [dict get {slow SS fast FF} $corner]
    define_scene ${mode}_$corner -mode $mode -liberty [concat [liberty_files $kit] [macro_liberty_files]]
    lappend scenes ${mode}_$corner
  }
}
puts "scene_trial: scenes [get_scenes]"
foreach scene $scenes {
  read_spef -corner $scene $build_dir/final.spef
}
foreach mode {func shift} {
  set ::SIGNOFF_MODE $mode
  set_mode $mode
  foreach sdc $sdc_files {
    read_sdc -mode $mode $sdc
  }
}

# Report each scene, then each mode's worst slack
set report $report_dir/scene_trial.txt
set channel [open $report w]
close $channel
foreach scene $scenes {
  set_mode [lindex [split $scene _] 0]
  set before [file size $report]
  report_checks -path_delay min -scenes $scene -group_path_count 2 -format end >> $report
  report_checks -path_delay max -scenes $scene -group_path_count 2 -format end >> $report
  puts "scene_trial: $scene, [expr {[file size $report] - $before}] bytes of worst paths"
}
foreach mode {func shift} {
  set_mode $mode
  puts [format "scene_trial: mode %s current, worst setup %.1f ps, worst hold %.1f ps" $mode \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
}
