# Floorplan stage

source flow/common.tcl
source flow/$design/setup.tcl
source flow/scan.tcl
source flow/spares.tcl

# Read the netlist
read_views slow
read_verilog $build_dir/synth.v
link_design $design
read_constraints

# Count cells before and after the scan swap
cell_census synthesis
swap_scan_flops scan_en $scan_exclude
set cell_area [cell_census scan]

# Lay out the block
source flow/$design/floorplan.tcl

write_db $build_dir/floorplan.odb
