# Scan link report

source flow/common.tcl
source flow/$design/setup.tcl
source flow/scan_restitch.tcl
set database $::env(SCAN_DB)
puts "scan_links: reading $database"
load_stage $database {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Measure the links of each chain
set total 0.0
dict for {root indices} $scan_chains {
  foreach index $indices {
    set flops [lindex [trace_scan_chain $index] 0]
    set length [scan_link_length $flops]
    set total [expr {$total + $length}]
    puts [format "scan_links: chain %d, %s, %d flops, links %.1f um" $index $root [llength $flops] $length]
  }
}
puts [format "scan_links: links %.1f um in all" $total]

# Find the worst slack at each corner, on every endpoint and on the scan inputs
proc worst_slack {corner delay args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set scan_inputs [get_pins -hierarchical */SI]
puts [format "scan_links: setup TNS %.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
foreach corner {slow fast} {
  puts [format "scan_links: %s setup WNS %.1f ps, hold WNS %.1f ps, scan input hold WNS %.1f ps" $corner \
    [worst_slack $corner max] [worst_slack $corner min] [worst_slack $corner min -to $scan_inputs]]
}
