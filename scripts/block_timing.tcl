# Port timing of the routed block at one corner

source flow/common.tcl
source flow/$design/setup.tcl

set corner $::env(CORNER)
set table_file $::env(BLOCK_TIMING)
set work_dir [file dirname $table_file]
file mkdir $work_dir

read_views $corner
read_db $build_dir/final.odb
set ::clock_tree_built 1
set ::SIGNOFF_MODE func

# Read the clocks as the timing model read them
# The port delays are left out, because write_timing_model sets them aside as
# well and OpenSTA cannot drop an input delay with a reference pin once read.
set channel [open constraints/clocks.sdc]
set text [regsub -all -line {^set_driving_cell .*$} [read $channel] ""]
close $channel
set clocks_copy $work_dir/clocks_$corner.sdc
set channel [open $clocks_copy w]
puts -nonewline $channel $text
close $channel
read_sdc $clocks_copy
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $build_dir/final.spef

# Time without derates and uncertainty
# The model leaves both to the chip, so the block is timed the same way here.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
report_worst_slack -max > /dev/null
puts "block_timing: $corner loaded"

set channel [open $table_file w]
puts $channel "corner $corner"

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

proc port_vertex {port} {
  lindex [[sta::get_port_pin_error port $port] vertices] 0
}

# Keep the largest value under each key
proc keep_max {name key value} {
  upvar $name table
  if {![dict exists $table $key] || $value > [dict get $table $key]} {
    dict set table $key $value
  }
}

proc keep_min {name key value} {
  upvar $name table
  if {![dict exists $table $key] || $value < [dict get $table $key]} {
    dict set table $key $value
  }
}

proc rise_fall {table key} {
  lmap rf {rise fall} {
    if {[dict exists $table [concat $key $rf]]} {
      ps [dict get $table [concat $key $rf]]
    } else {
      set _ -
    }
  }
}

# Measure clock to output from every register that reaches an output
set late {}
set early {}
set outputs [all_outputs]
foreach port $outputs {
  set name [get_full_name $port]
  puts $channel "load $name [format %.3f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]"
  set vertex [port_vertex $port]
  foreach side {max min} {
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ [v^](?:min|max) unclocked } [$path tag]]} continue
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} {
          error "block_timing: unread path tag at $name: [$path tag]"
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set delay [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
        if {$side eq "max"} {
          keep_max late [list $name $clock $edge $rf] $delay
        } else {
          keep_min early [list $name $clock $edge $rf] $delay
        }
      }
      $paths finish
    }
  }
}
set output_arcs [lsort -unique [lmap key [dict keys $late] { lrange $key 0 2 }]]
foreach key $output_arcs {
  puts $channel "clock_to_output [join $key] [join [rise_fall $late $key]] [join [rise_fall $early $key]]"
}
puts "block_timing: $corner [llength $output_arcs] clock-to-output arcs on [llength $outputs] outputs"

# Measure each tree's insertion over its register and macro clock pins
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [all_registers -clock_pins -clock $name]
  foreach edge {rise fall} {
    set edge_time [$clock time $edge]
    set earliest {}
    set latest {}
    foreach pin $pins {
      lappend earliest [expr {[sta::time_ui_sta [get_property $pin arrival_min_$edge]] - $edge_time}]
      lappend latest [expr {[sta::time_ui_sta [get_property $pin arrival_max_$edge]] - $edge_time}]
    }
    set mean [expr {([tcl::mathop::+ {*}$earliest] + [tcl::mathop::+ {*}$latest]) / (2.0 * [llength $pins])}]
    puts $channel "clock_tree $name $edge [llength $pins] [ps [tcl::mathfunc::min {*}$earliest]] [ps $mean] [ps [tcl::mathfunc::max {*}$latest]]"
  }
}

# Launch every input at the clk edge and measure what it reaches
# Each figure counts from the input's own launch, so the launch edge does not
# matter, and axi_clk registers are measured from the same input delay.
set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock clk $inputs
set checks {}
set count 0
foreach port $inputs {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    set ends [find_timing_paths -${rf}_from $port -path_delay min_max \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      set path [$end path]
      set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
      set edge [$end target_clk_edge]
      set clock [get_name [$edge clock]]
      set clock_edge [expr {[$edge transition] eq "^" ? "rise" : "fall"}]
      set latency [$end target_clk_delay]
      set margin [$end margin]
      if {[$end min_max] eq "max"} {
        set kind setup
        set value [expr {$delay - $latency + $margin}]
      } else {
        set kind hold
        set value [expr {$latency - $delay + $margin}]
      }
      keep_max checks [list $kind $name $clock $clock_edge $rf] $value
    }
  }
  incr count
  if {$count % 100 == 0} {
    puts "block_timing: $corner $count of [llength $inputs] inputs"
  }
}
set check_arcs [lsort -unique [lmap key [dict keys $checks] { lrange $key 0 3 }]]
foreach key $check_arcs {
  puts $channel "[join $key] [join [rise_fall $checks $key]]"
}

# Find the inputs that reach an output through logic alone
set ends [find_timing_paths -from $inputs -to $outputs -unconstrained -path_delay max \
  -group_path_count 1000000 -endpoint_path_count 100]
set sources [lsort -unique [lmap end $ends { get_full_name [get_property $end startpoint] }]]
set through {}
foreach name $sources {
  foreach rf {rise fall} {
    set ends [find_timing_paths -${rf}_from [get_ports $name] -to $outputs -unconstrained \
      -path_delay max -group_path_count 1000000 -endpoint_path_count 2]
    foreach end $ends {
      set path [$end path]
      set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
      set end_rf [expr {[$end end_transition] eq "^" ? "rise" : "fall"}]
      keep_max through [list $name [get_full_name [$end pin]] $end_rf] $delay
    }
  }
}
set through_arcs [lsort -unique [lmap key [dict keys $through] { lrange $key 0 1 }]]
foreach key $through_arcs {
  puts $channel "combinational [join $key] [join [rise_fall $through $key]]"
}

puts $channel end
close $channel
puts "block_timing: $corner [llength $check_arcs] setup and hold arcs from [llength $inputs] inputs, [llength $through_arcs] combinational arcs"
puts "block_timing: wrote $table_file"
