Scan chains restitched along the clock tree
===========================================

The engine's eight scan chains are stitched by location after global
placement, before any clock tree exists. Each clock domain is cut into
vertical slices, and a chain climbs the west half of its slice and comes back
down the east half. At the clock stage the scan links (a flop's ``QN`` to the
next flop's ``SI``) held 3,665 of the 4,338 hold cells, 374.1 of 442.7 um2
(run record *Macro clock taps and delay cells for hold*). This trial
restitches the chains after the trees are built and before any repair, and
rebuilds the clock stage from the placed base database. It changes no stage
script, so no stage hash moves.

Cause
-----

A one-off trace of the clock stage database sorted its 9,666 flop to flop
links by the clock leaf of their two flops. Only 1,255 links joined two
flops on one leaf net, and none of them carried a hold cell. Of the 7,158
links between different leaves whose clock arrivals at FF lay within 5 ps of
each other, 2,391 carried one. Skew is therefore not the whole cost. A link
between two leaves also pays the 5% early and late derates on the part of
the tree below their common net, which a link within one leaf never does.

Restitching
-----------

``restitch_scan_chains`` (``flow/scan_restitch.tcl``) traces each chain
back from its ``scan_out`` port and keeps its flops, its ports and so its
clock domain and length. It groups the flops by leaf net and walks the
groups down the clock tree from the ``scan_in`` buffer. Under each tree net
the branch with the flop nearest to the last one is walked next, and each
group is walked from the flop nearest to the last one. Links between two
leaves therefore share as much of the tree as they can and stay short. The
procedure uses connectivity and placement only, and takes about a second.

The trial, ``flow/scan_restitch_trial.tcl``, sources the clock stage's
files in the stage's order and repeats its steps, with the restitching
inserted after the port budgets are read and before ``repair_design``. You
run it with::

    make restitch-trial THREADS=4

It writes ``restitch.odb`` beside ``clock.odb`` and runs the hold census and
``flow/scan_links.tcl`` on both. The chains of the trial are shifted with
``make scan-shift SCAN_NETLIST=build/hje/base/restitch.odb``. The shift
check traces the netlist written from that database back from each
``scan_out`` and never reads the chain order report, so it checks the
trial's own chains. The trial writes its chain order to
``reports/scan_chains_restitch.txt``, and that order matched the database's
for every chain.

Three trials were run on 4 threads, each in about 7 minutes:

- A restitched after setup repair and took the branches in order of falling
  mean clock arrival, latest first.
- B restitched ahead of setup repair, with the same order.
- C restitched ahead of setup repair and took the nearest branch first.
  The procedure now does this.

Trial A ended at -52.8 ps of setup WNS. Its restitching gave 31 links over
40 um, and the worst path ran from ``stage3.c3_match[0]`` (21 fF on its
``QN``, 200 ps of slew) to the mask registers::

    restitch_linked: WNS -51.3 ps, TNS -568.7 ps, hold WNS -59.7 ps
    restitch: WNS -52.8 ps, TNS -638.7 ps, hold WNS 4.7 ps

Ahead of setup repair the same links are repaired with the rest, and B and C
both ended as the clock stage does::

    restitch_repaired: WNS -6.2 ps, TNS -6.2 ps, hold WNS -59.7 ps
    restitch: WNS -19.0 ps, TNS -65.4 ps, hold WNS 4.7 ps

The worst setup path in both is ``rst_n`` to ``result_valid``, which has no
scan link on it.

Results
-------

Hold and delay cells after hold repair, sorted by ``flow/hold_census.tcl``
(count, then area in um2). Every cell is an ``HB4xp67_ASAP7_75t_R``.

=====================  ===============  ===============  ===============
Class                  Clock stage      B, arrival       C, nearest
=====================  ===============  ===============  ===============
Scan link              3,665, 374.05    29, 2.96         75, 7.65
Input port register    379, 38.68       379, 38.68       379, 38.68
Functional register    387, 39.50       382, 38.99       390, 39.80
Macro address          34, 3.47         31, 3.16         34, 3.47
Macro write data       34, 3.47         39, 3.98         36, 3.67
Output port            1, 0.10          1, 0.10          1, 0.10
Distinct cells         4,338, 442.74    860, 87.77       909, 92.77
=====================  ===============  ===============  ===============

The scan link cells serve 3,637 ``SI`` endpoints at the clock stage, 27 in B
and 73 in C.

Figures at the end of the stage. Slack is from ``flow/scan_links.tcl`` on
each saved database, with placement parasitics and both corners loaded. Link
length is the sum of the Manhattan distances between the centres of
consecutive flops of a chain, and leaves out the port links.

===============================  ==============  ==============  ==============
Figure                           Clock stage     B, arrival      C, nearest
===============================  ==============  ==============  ==============
Setup WNS, SS                    -19.5 ps        -19.5 ps        -19.5 ps
Setup TNS                        -63.3 ps        -63.3 ps        -63.3 ps
Hold WNS, SS                     +5.8 ps         +17.2 ps        +17.2 ps
Hold WNS, FF                     +1.5 ps         +1.5 ps         +1.5 ps
``SI`` hold WNS, SS              +5.8 ps         +17.7 ps        +18.7 ps
``SI`` hold WNS, FF              +4.4 ps         +4.0 ps         +5.1 ps
Scan links                       41,949 um       34,931 um       29,920 um
Links within one leaf            1,255           8,465           8,465
Links over 40 um                 1               31              5
Longest link                     53.0 um         80.6 um         66.2 um
Cells, without taps              35,324          31,850          31,900
Cell area, without taps          6,344.9 um2     5,990.4 um2     5,995.6 um2
===============================  ==============  ==============  ==============

Out of 9,666 links, 8,465 now join flops on one leaf, and the hold cells on
scan links fell by 98%. Cell area fell by 349 um2 in C, about 5.5%. The
other classes moved by a few cells. Setup and the FF hold WNS did not
change, and the SS hold WNS rose because its worst endpoint had been a scan
input. The tree report (``flow/tree_report.tcl``) gave the same trees on
``clock.odb`` and ``restitch.odb`` at SS and FF, with a mean ``clk``
insertion of 274.4 and 162.1 ps. The new chain ends make 274 port registers
instead of 273, and none of them is more than 30 ps from its clock's mean::

    tree: restitch slow port registers 274, worst +26.5 ps from the mean at loader.header_first$_DFF_P_, 0 beyond 30 ps
    tree: restitch fast port registers 274, worst +27.5 ps from the mean at loader.data_sample\[61\]$_DFF_P_, 0 beyond 30 ps

The arrival order (B) puts 46 fewer hold cells on scan links than the
nearest branch (C), or 4.7 um2. C has 5.0 mm less link wire and 26 fewer
links over 40 um, and needs no timing data, so C was kept.

The scan shift passed on every chain of C, as it did on B::

    scan-shift: PASS chain 0 simulation: 1432 bits out after 1367 shifts, inverted
    scan-shift: PASS chain 1 simulation: 1432 bits out after 1368 shifts, true
    scan-shift: PASS chain 2 simulation: 1432 bits out after 1368 shifts, true
    scan-shift: PASS chain 3 simulation: 1432 bits out after 1368 shifts, true
    scan-shift: PASS chain 4 simulation: 1432 bits out after 1368 shifts, true
    scan-shift: PASS chain 5 simulation: 1432 bits out after 1368 shifts, true
    scan-shift: PASS chain 6 simulation: 1432 bits out after 1368 shifts, true
    scan-shift: PASS chain 7 simulation: 1432 bits out after 99 shifts, inverted
    scan-shift: 8 passed, 0 failed

The clock stage database passed with the same lengths and polarities. Each
chain of C kept exactly the flops of its report at placement, and the
floorplan check (``scripts/check_floorplan.tcl``) passed on ``restitch.odb``::

    check: PASS chains (9674 of 9674 scan flops on 8 chains)
    11 passed, 0 failed

Moving it into the flow
-----------------------

The restitching should go into the clock stage. ``restitch_scan_chains``
and its helpers can move into ``flow/scan.tcl`` as they are, with one call
in ``flow/clock.tcl`` after the port budgets are read and before
``repair_design``, writing ``reports/scan_chains.txt`` again. That changes
the hashes of the clock stage and every stage after it, so it should wait
until the release is built. The scan shift and the floorplan check trace the
chains through the netlist or database, so neither needs a change.

Not checked
-----------

The trial stops at the clock stage, with placement parasitics. It was not
routed, so global routing's overflow, the ECO stages' hold cells and
sign-off in the ``shift`` mode were not run. The flow times ``func`` and
``shift`` in one view. Sign-off holds the first and last flop of each chain
to 30 ps of the mean as port registers, and the restitching changes those
flops. The tree report found none beyond 30 ps, but with placement
parasitics only. The first and last links of each chain are not in the link
length. They run from the port buffers, which stand next to the pins, and
were 2 to 117 um long in C, against 1 to 153 um before. The second revision
was not tried. The clock stage column is the clock stage database already in
the build folder, which this trial did not build. Its stage hash matches the
current scripts, and the trial gave the same trees and setup figures.
