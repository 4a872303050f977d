# Hand-off abstract and netlists

source flow/common.tcl
source flow/$design/setup.tcl

set view_dir $build_dir/views
file mkdir $view_dir

read_views typical
read_db $build_dir/final.odb

# Write the abstract
# Every layer that the block routes on is blocked whole, and the M7 supply
# straps stay open as pins for the chip's M8 grid.
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
puts "views: abstract $view_dir/$design.lef"

# Write the netlists
write_verilog $view_dir/$design.v
write_verilog -include_pwr_gnd $view_dir/${design}_supply.v
puts "views: netlists $view_dir/$design.v, $view_dir/${design}_supply.v"
