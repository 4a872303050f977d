# Hand-off timing model for one corner

source flow/common.tcl
source flow/$design/setup.tcl

set corner $::env(CORNER)
set view_dir $build_dir/views
set work_dir $build_dir/model_check
file mkdir $view_dir $work_dir

# Load this corner alone
# With several corners loaded, the model gets the slow corner's clock to
# output at every corner.
read_views $corner
read_db $build_dir/final.odb
set ::clock_tree_built 1
set ::SIGNOFF_MODE func

# Read the constraints without the neighbours' driving cell
# That buffer belongs to the neighbour, and the chip times it at the top.
foreach sdc $sdc_files {
  set channel [open $sdc]
  set kept [regsub -all -line {^set_driving_cell .*$} [read $channel] ""]
  close $channel
  set copy $work_dir/${corner}_[file tail $sdc]
  set channel [open $copy w]
  puts -nonewline $channel $kept
  close $channel
  read_sdc $copy
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $build_dir/final.spef

set library ${design}_$corner
write_timing_model -scene $corner -library_name $library $view_dir/$library.lib
puts "views: timing model $view_dir/$library.lib"
