# Engine settings of the third ECO round, timed as sign-off times it
#
# Its misses were 2.6 ps of hold at FF and 1.3 ps of setup at SS on the layouts
# of commit 04ebef8, with 27 (base) and 9 (r2) register and macro inputs under
# 3 ps of hold slack. A delay cell there adds about 9 ps, so a hold margin of
# 3 ps leaves each delayed endpoint about 6 ps over it, and rerouting a few
# nets moves arrivals by less than the 5 ps of the setup margin.
set eco_final_setup_margin_ps 5
set eco_final_hold_margin_ps 3

# Buffer that takes the far half of a net's loads over the slew limit
set eco_slew_buffer BUFx12f_ASAP7_75t_L
