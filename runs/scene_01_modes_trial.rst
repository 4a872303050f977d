Functional and shift modes as separate scenes (trial)
=====================================================

The flow times both modes in one view with ``scan_en`` free, so its repair
works on the scan enable's paths at the ``clk`` period, which sign-off does
not time in either mode. The installed OpenROAD has ``set_mode``,
``define_scene -mode`` and ``read_sdc -mode``, so this trial asked whether
one session can hold both modes as sign-off sees them.

What was run
------------

``make scene-trial`` (``flow/scene_trial.tcl``) on the final base database
of commit ``934a976`` (the layout that sign-off passed in run 30), on one
thread. It reads the SS and FF liberty files, makes a mode ``func`` and a
mode ``shift``, each with a slow and a fast scene from those files, reads
the final SPEF onto each of the four scenes (``read_spef -corner``), and
reads the constraints once for each mode with ``read_sdc -mode`` and
``SIGNOFF_MODE`` set to that mode. It then writes each scene's two worst
paths a group, for hold and for setup, to ``reports/scene_trial.txt``, and
each mode's worst slack with that mode current.

What it gave
------------

==========================  =========================================  =========================
Scene or mode               Trial                                      Sign-off (run 30)
==========================  =========================================  =========================
func, slow and fast         "No paths found" for hold and setup        setup +10.1 ps at SS,
                                                                       hold +3.1 ps at FF
shift, slow                 hold +20.2 ps (clk), +33.6 ps (axi_clk)    hold +7.8 ps at SS
shift, fast                 hold +4.9 ps (``registers.masks[204]``)    hold +3.1 ps at FF
Worst slack, func current   setup +8,525.3 ps, hold +4.9 ps            setup +10.1 ps
Worst slack, shift current  setup +8,525.3 ps, hold +4.9 ps            setup +8,525 ps
==========================  =========================================  =========================

The functional scenes found no paths, whichever mode was made current, and
the worst slack with either mode current was the shift mode's (its setup
of 8.5 ns is the 10 ns shift period's). Even the shift mode's hold differs
from sign-off's by 1.8 ps at FF and 12 ps at SS, where sign-off reads the
same hold in both modes. So, as driven here, the installed OpenROAD does
not hold the two modes at once, and the flow's repair keeps one view with
``scan_en`` free. The ECO round that now closes the layouts times the
functional mode alone, in a session with ``SIGNOFF_MODE`` set to ``func``
(run record *Third ECO round, timed as sign-off times it*).

Not tried: other orders of ``set_mode``, ``define_scene`` and
``read_sdc`` than the one above, and repair_timing in such a session.
