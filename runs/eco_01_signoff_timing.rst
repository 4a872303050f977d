Third ECO round, timed as sign-off times it
============================================

The layouts of commit ``04ebef8`` (run record *Both revisions with the
macro clock taps*) missed sign-off by 2.6 ps of hold at FF in the base
revision and by 1.3 ps of setup at SS in r2, where the flow's second ECO
round had read both met. This record finds the cause of the difference,
adds a third ECO round that times the layout as sign-off does, and gives
what it did to both layouts.

Cause
-----

Three things differ between the flow's timing of the final database and
sign-off's: the parasitics, the liberty views, and the session.

- Parasitics. The flow's extraction of the final base database
  (``build/hje/base/final.spef``, ``flow/extract.tcl`` rules) and
  sign-off's ``parasitics/SS.spef`` of the same run differ only in their
  first ten lines (the date); every net is the same.
- Views. Both read the same liberty files of the kit.
- Session. The flow's ECO rounds and its finishing stage load SS and FF in
  one session and read the SPEF once, with no corner named. Sign-off loads
  one corner a session.

The final base database was timed four ways in the functional mode
(``SIGNOFF_MODE`` = ``func``, so ``scan_en`` is held at 0), with these
worst hold endpoints at FF:

=====================================  =========================================
Session                                Worst hold at FF
=====================================  =========================================
FF alone, SPEF read once               -2.56 ps ``registers.masks[356]``
SS and FF, SPEF read once              -0.67 ps ``loader.data_sample[13]``
SS and FF, SPEF read for each corner   -2.56 ps ``registers.masks[356]``
Sign-off (run 26)                      -2.6 ps ``registers.masks[356]``
=====================================  =========================================

With the SPEF read once in a two-corner session, the fast corner is timed on
other parasitics than its own, and the masks register reads met. Read with
``read_spef -corner`` for each corner, the two-corner session gives
sign-off's figures at FF, and at SS its setup (+11.45 ps against sign-off's
+11.4 ps). The first and second ECO rounds both read their SPEF once, so
their hold repair at FF worked on the wrong figures.

The same session, on both final databases, counted the register and macro
inputs near the hold bar at FF and under the setup bar at SS:

=================================  ======  ======
Endpoints                          Base    r2
=================================  ======  ======
Hold slack under 0 ps              3       0
Hold slack under 3 ps              23      9
Setup slack under 5 ps             0       2
=================================  ======  ======

(The hold counts under 0 and 3 ps are those that the round below printed;
a macro address pin counts once.)

The round
---------

``flow/eco_final.tcl``, with the procedures of ``flow/eco_route.tcl`` and the
margins of ``flow/hje/eco_final_setup.tcl``, runs after the second round and
before the finishing stage (``make eco-final``). It reads the second round's
database and its extraction (``eco_hold.spef``) for each corner, holds
``scan_en`` at 0 as the functional mode does, sizes cells on setup paths
under 5 ps at SS, and puts one HB1xp67 delay cell ahead of each register
or macro input under 3 ps of hold at FF. A macro's address pin takes no
delay itself: the inputs of the logic cell that drives it take it instead,
as in the second round. Only the new and resized cells are legalized, and
the nets of the changed cells and their neighbours are routed again. The
finishing stage now reads the SPEF for each corner too.

Shift mode differs from the functional one in its period and in the value
of ``scan_en`` only, and sign-off read the same hold slack in both modes at
every corner on the layouts of run 26, so the round times the functional
mode alone.

The first two rounds were left as they are: changing them reruns both
revisions from the first ECO round (about two and a half hours each), and
the third round repairs what their timing missed.

Results
-------

Both revisions ran the new round from their second-round databases of
commit ``04ebef8`` (every earlier stage hash unchanged), base on 8 threads
and r2 on 6, side by side (``make finish THREADS=8`` and ``make finish
REV=r2 THREADS=6``, flow at commit ``934a976``). The round's own figures are
in the functional mode with each corner on its SPEF; setup at SS, hold the
worst of SS and FF.

==============================  ==========================  ==========================
Step                            Base                        r2
==============================  ==========================  ==========================
Before                          +11.4 ps setup, -2.6 hold   -1.3 ps setup, +0.8 hold
Sized (setup margin 5 ps)       no move, +11.4 ps           one cell resized, +6.3 ps
Delayed (hold margin 3 ps)      23 endpoints, 23 cells,     9 endpoints, 9 cells,
                                hold +3.2 ps                hold +3.0 ps
Nets routed again               528                         265
Router violations by pass       1,931, 282, 163, 39, 15,    1,875, 129, 85, 2, 2, 0
                                15, 0
Round's time                    36 minutes                  39 minutes
Cells, cell area                36,449, 6,441.0 um2         37,089, 6,510.6 um2
                                (36,426, 6,439.6 before)    (37,080, 6,510.1 before)
Finishing stage                 +10.1 ps setup, +3.1 hold   +6.4 ps setup, +3.0 hold
==============================  ==========================  ==========================

Of the base revision's 23 endpoints, four are the inputs of the logic cells
that drive stage 2 bank 1's address pins 2, 3, 4 and 7; the other 19 are
register data and scan inputs (``registers.masks``, ``stage3.c2_tuple``,
``stage1.queue``). No pin lost its access point in either route.

Sign-off's slack check alone on both finished layouts (``signoff run
signoff/hje.toml -D rev=REV --only slack --out build/signoff/slack-REV -j
1``) passed all 36 slack items of each and failed only on the pending row
that no longer had a miss under it:

=========================  ==========================  ==========================
Figure (sign-off)          Base                        r2
=========================  ==========================  ==========================
Setup, func, SS/TT/FF      +10.1 / +49.3 / +66.8 ps    +6.4 / +56.9 / +74.5 ps
Hold, func, SS/TT/FF       +7.8 / +6.9 / +3.1 ps       +8.7 / +6.0 / +3.0 ps
Setup, shift, SS           +8.53 ns                    +8.47 ns
Hold, shift                as in func                  as in func
=========================  ==========================  ==========================

The finishing stage's figures, now timed with the SPEF for each corner and
``scan_en`` held at 0, match sign-off's to 0.1 ps on both revisions. Both
rows of the pending list were taken out.

Whole sign-off of these layouts
-------------------------------

``make signoff SIGNOFF_FLAGS=--record`` for both revisions side by side at
commit ``ab902ff`` (runs 30 and 31; -j 8 for base, -j 6 for r2) read
SIGNOFF PASS for ``hje-base`` and ``hje-r2``, 29 checks passed on each, with
the same slack figures as above. Both make targets still failed: the
project's scan shift check of both revisions built its Verilator model in
the one folder build/scan/shift at the same time, and the C++ compiler was
killed there, so neither chain simulation ran. Each revision now shifts in
a folder of its own (build/hje/REV/scan), and the runs of record (run record
*Release 1.0 of both revisions*) passed it.
