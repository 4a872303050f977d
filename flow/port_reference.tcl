# Probe: the register that the port budgets count from, by reading order
#
# at_mean_arrival (the sign-off's constraint library) picks the register
# nearest the clock's mean arrival from the session's timing at the moment
# the constraints are read. This probe reads a routed database and its SPEF,
# reads the constraints either before the parasitics (ORDER=before, as the
# flow's routed stages did) or after them (ORDER=after, as sign-off does),
# with the corners in CORNERS loaded, and prints the register picked for clk,
# its offset from the mean at each corner on the extracted parasitics, and the
# worst setup slack at SS of the paths from the input ports to registers and
# from registers to the output ports, in the functional mode. Figures go to stdout only.
#
# PROBE_DB, PROBE_SPEF, ORDER and CORNERS come from the environment, e.g.
#   PROBE_DB=build/hje/r2/final.odb PROBE_SPEF=build/hje/r2/final.spef \
#   ORDER=after CORNERS="slow fast" DESIGN=hje BUILD_DIR=... openroad -exit flow/port_reference.tcl

source flow/common.tcl
source flow/$design/setup.tcl

set order $::env(ORDER)
set corners $::env(CORNERS)
if {$order ni {before after}} {
  error "port_reference: ORDER is $order, not before or after"
}
read_views $corners
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
set ::SIGNOFF_MODE func

proc read_parasitics {} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner $::env(PROBE_SPEF)
  }
}
if {$order eq "after"} {
  read_parasitics
}
read_constraints
read_parasitics

# The register picked for clk when the constraints were read
set picked [lsearch -all -inline [array names ::clock_arrival::chosen] clk,*]
if {[llength $picked] != 1} {
  error "port_reference: [llength $picked] registers picked for clk"
}
set label [lindex [split [lindex $picked 0] ,] 1]
set pin $::clock_arrival::chosen([lindex $picked 0])

# Its offset from the mean on the extracted parasitics, at each corner
lassign [::clock_arrival::measure clk] name pins means
set rising [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]
foreach corner $corners {
  set mean [expr {1e12 * [dict get $means $corner]}]
  set arrival [expr {1e12 * [dict get $rising $corner]}]
  puts [format "port_reference: order %s, corners {%s}: %s at %s %.1f ps, mean %.1f ps, offset %+.1f ps" \
    $order $corners $label $corner $arrival $mean [expr {$arrival - $mean}]]
}

# Worst setup slack at SS through the ports
set scene [lindex $corners 0]
# Inputs to registers and registers to outputs, so that the reset's
# combinational arcs to the ready outputs are in neither figure.
set registers_in [all_registers -data_pins]
set registers_out [all_registers -clock_pins]
foreach {what args} [list inputs [list -from [all_inputs -no_clocks] -to $registers_in] \
    outputs [list -from $registers_out -to [all_outputs]]] {
  set paths [find_timing_paths {*}$args -path_delay max -scenes $scene -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "port_reference: no path through the $what"
  }
  set path [lindex $paths 0]
  puts [format "port_reference: order %s, corners {%s}: worst %s setup slack at %s %.1f ps, ending at %s" \
    $order $corners $what $scene [expr {1e12 * [$path slack]}] [get_full_name [$path pin]]]
}
