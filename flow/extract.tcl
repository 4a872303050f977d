# Extraction and timing of a routed stage

source flow/common.tcl
source flow/$design/setup.tcl
set stage $::env(REPORT_STAGE)

read_views {slow fast}
read_db $build_dir/$stage.odb
set ::clock_tree_built 1

# Extract with the platform's rules
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
# The constraints are read on the extracted parasitics, since the port
# budgets count from the register that at_mean_arrival picks from the clock
# arrivals of that moment (run record *Port budgets counted on the layout's
# parasitics*), and the parasitics once more after their set_load.
read_spef $build_dir/$stage.spef
read_constraints
read_spef $build_dir/$stage.spef
report_timing_summary ${stage}_extracted
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner > $report_dir/${stage}_skew_$corner.txt
  report_clock_skew -hold -scenes $corner >> $report_dir/${stage}_skew_$corner.txt
}
