# Engine ECO edits

# Strengthen clock drivers with slow edges at register and macro clock pins
# The clock pin slew limit is 60 ps at TT, where slews are 6 to 11% under
# those at SS. A tree buffer or clock gate whose register or macro sinks see
# more than 62 ps at SS takes the next size up. Each resized driver's nets
# are routed again, which moves its branch's arrivals by a few ps, so the
# threshold is no lower. Trunk nets, whose sinks are buffers and clock
# gates, are held to Liberty's 320 ps and are left alone: on the base layout
# of release 1.2's first build, a trunk buffer resized here for 64.7 ps at
# its buffers' inputs had its 60 um trunk routed again at 2.8 times the
# resistance, which left 132 ps of wire delay at FF, a hold miss of 89 ps
# and 384 ps of slew at two leaf buffers.
set clock_slew_ps 62
set resized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set sink [[$iterm getInst] getMaster]
    if {![$sink isBlock] && ![regexp {^(SDF|DFF)} [$sink getName]]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$driver eq "" || $worst <= $clock_slew_ps} continue
  set master [[$driver getMaster] getName]
  if {![regexp {^(BUF|ICG)} $master]} continue
  set new [stronger_cell $master]
  if {$new eq ""} {
    puts [format "eco: no larger cell for clock driver %s (%s), sinks at %.1f ps" [$driver getName] $master $worst]
    continue
  }
  replace_cell [$driver getName] $new
  puts [format "eco: %s from %s to %s, sinks at %.1f ps" [$driver getName] $master $new $worst]
  incr resized
}
puts "eco: $resized clock drivers resized"
