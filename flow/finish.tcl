# Finishing stage

source flow/common.tcl
source flow/$design/setup.tcl

read_views {slow fast}
read_db $build_dir/recover.odb
set ::clock_tree_built 1

# Write the hand-off views
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "finish: database, DEF and netlist written"

# Extract and time at both corners
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
# The SPEF is read for each corner: read once, the fast corner is timed on
# other parasitics. scan_en is held at 0 as in the functional mode.
# The constraints are read on the extracted parasitics, since the port
# budgets count from the register that at_mean_arrival picks from the clock
# arrivals of that moment (run record *Port budgets counted on the layout's
# parasitics*), and the parasitics once more after their set_load.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
set_case_analysis 0 [get_ports scan_en]
report_timing_summary final
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner > $report_dir/final_skew_$corner.txt
  report_clock_skew -hold -scenes $corner >> $report_dir/final_skew_$corner.txt
}
report_wire_length -detailed_route -summary

# Stream the GDS
# The fakeram macros have no layout in the platform and stay black boxes.
set gds_files [lmap tag $vt_tags { set _ $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds }]
exec $::env(PYTHON_EXE) flow/stream.py --def $build_dir/final.def --top $design \
  --tech $platform_dir/KLayout/asap7.lyt --lef {*}[lef_files] --gds {*}$gds_files \
  --black-box {fakeram.*} --out $build_dir/final.gds >@ stdout

# Draw the layout picture
exec $::env(PYTHON_EXE) flow/layout_image.py --def $build_dir/final.def \
  --tech $platform_dir/KLayout/asap7.lyt --lef {*}[lef_files] --out $build_dir/final.png >@ stdout
