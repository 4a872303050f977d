# Global placement stage

source flow/common.tcl
source flow/$design/setup.tcl
source flow/scan.tcl

load_stage $build_dir/pdn.odb slow
set_routing_layers -signal $signal_layers -clock $clock_layers

# Spread the tie cells over their loads
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]

# Place with timing
# The scan enable is left alone here, because the placer's own repair strings
# its 9,700 loads into one chain of buffers. It gets a tree after placement.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $place_density
puts "global_place: placed"

unset_dont_touch [get_nets scan_en]

# Add the spare cells
# They go in after global placement, where the query finds the units, and
# ahead of the stitcher, so that their flops join the chains.
source flow/spares.tcl
insert_spares $report_dir/spares.txt

# Stitch the scan chains by location
stitch_scan_chains $scan_chains $report_dir/scan_chains.txt

# Buffer the scan enable as a tree
buffer_scan_enable scan_en BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L 24

# Join the new cells to the supplies
global_connect

write_db $build_dir/global_place.odb
