# Clock stage with the chains restitched

source flow/common.tcl
source flow/$design/setup.tcl
source flow/scan.tcl
source flow/repair.tcl
source flow/scan_restitch.tcl

load_stage $build_dir/place.odb {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Build the trees
source flow/$design/clock.tcl

# Count the port budgets from the built tree
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_timing_summary restitch_tree

# Restitch the chains along the trees
# The restitching comes ahead of setup repair, because a link between two
# leaves can add a long wire to a flop's functional output. After setup
# repair it left 31 links over 40 um unrepaired and took WNS to -51 ps.
restitch_scan_chains $scan_chains $report_dir/scan_chains_restitch.txt
estimate_parasitics -placement
report_timing_summary restitch_linked

# Repair setup at SS
repair_design
repair_timing -setup -repair_tns 100 -max_passes 10
puts "restitch: setup repaired"
report_timing_summary restitch_repaired

# Repair hold at both corners
repair_hold
puts "restitch: hold repaired"

# Legalize and join the new cells to the supplies
detailed_placement -max_displacement {1000 200}
check_placement -verbose
global_connect

estimate_parasitics -placement
cell_census restitch
report_timing_summary restitch
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner > $report_dir/clock_skew_restitch_$corner.txt
  report_clock_skew -hold -scenes $corner >> $report_dir/clock_skew_restitch_$corner.txt
}

write_db $build_dir/restitch.odb
