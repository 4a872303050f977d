# List every spare cell of the final database: name, cell, status, centre

source flow/common.tcl
read_db $build_dir/final.odb
set channel [open $report_dir/spare_cells.txt w]
puts $channel "# name cell status x_um y_um"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  puts $channel [format "%s %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getPlacementStatus] [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  incr count
}
close $channel
puts "spare_report: $count spare cells listed in $report_dir/spare_cells.txt"
