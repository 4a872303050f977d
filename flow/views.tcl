# Hand-off views: a timing model for one corner, and at the typical corner
# the abstract and the constraints as the model read them
#
# Each corner's model is written in a session of its own, since with several
# corners loaded a model gets the slow corner's clock-to-output at every
# corner. The model is timed in the functional mode on the extracted
# parasitics of the final database. It counts no driving cell at the ports,
# since that buffer belongs to the neighbour and a chip's top times it there;
# the port delays stay as the constraints give them.

source flow/common.tcl
source flow/$design/setup.tcl

set corner $::env(CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

read_views $corner
read_db $build_dir/final.odb
set ::clock_tree_built 1
set ::SIGNOFF_MODE func

# Read the constraints without the neighbours' driving cell
foreach sdc $sdc_files {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set kept [regsub -all -line {^set_driving_cell .*$} $text ""]
  set copy $view_dir/[file tail $sdc]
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

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  puts "views: abstract $view_dir/$design.lef"
  write_sdc -no_timestamp $view_dir/$design.sdc
  puts "views: constraints $view_dir/$design.sdc"
}
