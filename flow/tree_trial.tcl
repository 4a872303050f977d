# Trial: a clk tree planned around the macro row
#
# The flow's tree builder lays a binary H-tree over all the clk sinks. The
# macro row fills the south half of the core, so its branch points fall on
# macros and move to their edges, leaf buffers then stand far from their
# sinks and are moved back, and the tree runs 6 to 10 levels deep, with a
# mean insertion of about 270 ps at SS. This trial builds the top of the
# clk tree by hand in the band above the macros: a root buffer at the clk
# pin, a spine buffer above the macro row over the pin, one buffer each for
# the west and east halves, and one tap for each of eight columns of the
# core, which takes the column's clk sinks (registers and clock gates). The
# tree builder then builds only below the taps and the gates (-clk_nets).
# The rest of the clock stage is the flow's own: leaf buffers moved to their
# sinks, the macro taps, the axi_clk root delay, the trunk spacing, setup
# and hold repair. The result goes to tree_trial.odb and changes no stage.

source flow/common.tcl
source flow/$design/setup.tcl
source flow/scan.tcl
source flow/repair.tcl

load_stage $build_dir/place.odb {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set trial_columns 8
set trial_buffer BUFx16f_ASAP7_75t_L

# Take the macros off the clock, as the flow does
set macro_clocks {}
set macro_top 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $macro_clock_pin]
  lappend macro_clocks [list $pin [[$pin getNet] getName]]
  $pin disconnect
  set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
}
puts "tree_trial: [llength $macro_clocks] macro clock pins held back"

# Place a new buffer at a point
proc trial_buffer {name x y} {
  global block trial_buffer
  set master [[ord::get_db] findMaster $trial_buffer]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}
proc trial_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}
proc inside_macro {x y} {
  global block
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Sort the clk sinks into columns
set clk_net [[$block findBTerm clk] getNet]
set core [$block getCoreArea]
set column_width [expr {([$core xMax] - [$core xMin]) / $trial_columns}]
set columns [dict create]
foreach iterm [$clk_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set column [expr {min($trial_columns - 1, ($x - [$core xMin]) / $column_width)}]
  dict lappend columns $column $iterm
}

# Build the trunk: root at the pin, spine above the macro row, two halves
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set band_y [expr {$macro_top + [ord::microns_to_dbu 4.0]}]
set root [trial_buffer trunk_root $pin_x [expr {[$core yMin] + [ord::microns_to_dbu 1.0]}]]
set spine [trial_buffer trunk_spine $pin_x $band_y]
set quarter [expr {([$core xMax] - [$core xMin]) / 4}]
set west [trial_buffer trunk_west [expr {[$core xMin] + $quarter}] $band_y]
set east [trial_buffer trunk_east [expr {[$core xMax] - $quarter}] $band_y]
foreach iterm [$clk_net getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
  }
}
[$root findITerm A] connect $clk_net
set net [trial_net trunk_root_net]
[$root findITerm Y] connect $net
[$spine findITerm A] connect $net
set net [trial_net trunk_spine_net]
[$spine findITerm Y] connect $net
[$west findITerm A] connect $net
[$east findITerm A] connect $net
set half_nets [dict create west [trial_net trunk_west_net] east [trial_net trunk_east_net]]
[$west findITerm Y] connect [dict get $half_nets west]
[$east findITerm Y] connect [dict get $half_nets east]

# One tap a column, at its sinks' centre or above the macro row
set tap_nets {}
dict for {column iterms} $columns {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  if {[inside_macro $x $y]} {
    set y $band_y
  }
  set tap [trial_buffer trunk_tap_$column $x $y]
  set half [expr {$column < $trial_columns / 2 ? "west" : "east"}]
  [$tap findITerm A] connect [dict get $half_nets $half]
  set net [trial_net trunk_tap_net_$column]
  [$tap findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  lappend tap_nets [$net getName]
  puts [format "tree_trial: column %d, %d sinks, tap at %.1f, %.1f um" $column [llength $iterms] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The gated nets and the axi_clk tree
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    lappend gated_nets [$net getName]
  }
}
set axi_net [[[$block findBTerm axi_clk] getNet] getName]
puts "tree_trial: [llength $tap_nets] tap nets, [llength $gated_nets] gated nets, and $axi_net to the tree builder"
detailed_placement
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -apply_ndr none \
  -repair_clock_nets \
  -clk_nets [join [concat $tap_nets $gated_nets [list $axi_net]] " "]
puts "tree_trial: trees built"

# The rest of the flow's clock stage after the tree builder
set source [open flow/$design/clock.tcl]
set text [read $source]
close $source
set start [string first "# Bring each leaf buffer to its sinks" $text]
if {$start < 0} {
  error "tree_trial: the clock stage's steps after the tree builder were not found"
}
eval [string range $text $start end]

set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_timing_summary tree_trial_tree

repair_design
repair_timing -setup -repair_tns 100 -max_passes 10
puts "tree_trial: setup repaired"
repair_hold
puts "tree_trial: hold repaired"
detailed_placement -max_displacement {1000 200}
check_placement -verbose
global_connect

estimate_parasitics -placement
cell_census tree_trial
report_timing_summary tree_trial
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner > $report_dir/clock_skew_tree_trial_$corner.txt
  report_clock_skew -hold -scenes $corner >> $report_dir/clock_skew_tree_trial_$corner.txt
}
write_db $build_dir/tree_trial.odb
