# Clock tree stage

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
# The platform's RC script, which the constraints read again, estimates clock
# wires at 51 ohm/um. The trunks run on M5 at 19.
# The port budgets count from the register that at_mean_arrival picks from
# the session's clock arrivals when the constraints are read. Read ahead of
# the parasitics, it picks on wire-free delays, and can pick another register
# than sign-off, which reads the parasitics first (run record *Port budgets
# counted on the layout's parasitics*). The tree's nets are
# estimated first, and again after the constraints, whose set_load is timed
# wrongly until the parasitics are read again.
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_timing_summary tree

# Restitch the scan chains along the built trees
# The chains were stitched by location at global placement, before any tree,
# so most links joined flops on different leaves, paid the derates on the
# tree below their common net, and held 3,665 of the 4,338 hold cells. Each
# chain keeps its flops and ports and is walked down the tree, nearest branch
# first (run record *Scan chains restitched along the clock tree*, ordering
# C). It comes ahead of setup repair, which then sizes the new links' drivers
# with the rest.
restitch_scan_chains $scan_chains $report_dir/scan_chains_clock.txt
estimate_parasitics -placement
report_timing_summary restitched

# Repair setup at SS
repair_design
repair_timing -setup -repair_tns 100 -max_passes 10
puts "clock: setup repaired"

# Repair hold at both corners
repair_hold
puts "clock: hold repaired"

# Legalize and join the new cells to the supplies
# Hold buffers fill the macro channels, so their cells may move further than
# the legalizer's default.
detailed_placement -max_displacement {1000 200}
check_placement -verbose
global_connect

estimate_parasitics -placement
cell_census clock
report_timing_summary clock
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner > $report_dir/clock_skew_$corner.txt
  report_clock_skew -hold -scenes $corner >> $report_dir/clock_skew_$corner.txt
}

write_db $build_dir/clock.odb
