# Global routing stage

source flow/common.tcl
source flow/$design/setup.tcl
source flow/repair.tcl

read_views {slow fast}
read_db $build_dir/clock.odb
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

# Route
pin_access
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# Read the constraints on the global route's parasitics
# The port budgets count from the register that at_mean_arrival picks from
# the session's clock arrivals when the constraints are read. Read ahead of
# the parasitics, it picks on wire-free delays, and can pick another register
# than sign-off, which reads the parasitics first (run record *Port budgets
# counted on the layout's parasitics*). The layers'
# resistance comes from the platform's RC script, which the constraints read
# again; the parasitics are estimated once more after them, whose set_load is
# timed wrongly until then.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
report_timing_summary global_route_first

# Repair on global route parasitics
# Each repair is followed by an incremental route of the nets that it moved.
# Extracted after detailed routing, the trial outline read 138 pins over the
# 320 ps slew limit and 47 ps less setup slack than these estimates gave, so
# slew, capacitance and setup are repaired here with margins.
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
global_route -start_incremental
detailed_placement -max_displacement {1000 200}
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt
estimate_parasitics -global_routing

# Repair setup in the functional mode
# Sign-off holds scan_en at 0 there and times shift at 10 ns, so the enable's
# paths at the clk period are left out of setup repair. Hold repair sees them.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $route_setup_margin_ps -repair_tns 100 -max_passes 10
unset_case_analysis [get_ports scan_en]
repair_hold
global_route -start_incremental
detailed_placement -max_displacement {1000 200}
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt
check_placement -verbose
global_connect
puts "global_route: repaired"

estimate_parasitics -global_routing
cell_census routed
report_timing_summary global_route
report_wire_length -global_route -summary

write_db $build_dir/global_route.odb
