# Timing repair helpers

# Repair hold at every loaded corner
# The muxed macro address nets carry C0 and C1 and must take no delay, so they
# are kept out of hold repair, and the flops ahead of the muxes take the
# buffers instead.
proc repair_hold {} {
  global hold_margin_ps hold_setup_margin_ps hold_buffer_percent
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins {*}[get_pins [$inst getName]/addr_in*]
    }
  }
  set nets [get_nets -of_objects $pins]
  set_dont_touch $nets
  puts "repair: [llength $nets] macro address nets held out of hold repair"

  # Free the delay cells
  # The platform bars every xp cell for pin access, but the HB delay cells
  # give more hold delay than a BUFx2 in less area. The resizer takes its
  # hold cell from the lowest-leakage flavour (RVT), so the delay cells are
  # freed in RVT as well as LVT. With LVT alone it chose BUFx2_R, and 7,667
  # of them filled the macro channels.
  set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $hold_setup_margin_ps \
    -max_buffer_percent $hold_buffer_percent
  set_dont_use $delay_cells
  unset_dont_touch $nets
}
