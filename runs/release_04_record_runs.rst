Release 1.1 record runs
=======================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of main at
commit ``46af02d`` with an empty build/, base with ``THREADS=8
SIGNOFF_CORES=8`` and r2 with ``THREADS=6 SIGNOFF_CORES=6``, side by side on
the 15-core machine. Each revision's views were committed (``c28619b`` for
base, ``ff4d742`` for r2) and pulled into the clone before its sign-off run
began, so that sign-off's ``rebuilt`` check compared the new views; those
commits change only views/, so the flow that ran is that of ``46af02d``. This
flow has the restitching fix of ``5cfa785``.

Base: SIGNOFF PASS
------------------

Sign-off passed on ``hje-base`` with 29 checks passed and ``frozen``,
``antenna``, ``levels``, ``faults`` and ``record`` not applicable;
``equiv`` 6 of 6 and ``gatesim`` 22 of 22, so the restitching fault of the
run at ``437a945`` is gone, and ``power`` and ``ir`` passed. The project's
checks passed except the floorplan check's routed utilization, 48.8%
against 51% +-2, a listed miss (nothing is padded; *Hash join engine plan*,
section Outline): four-state 21 passed, SLVT share within its limit, scan
shift 8 of 8 chains on the final netlist, the model check 1,658 of 1,658
arcs at each corner, pins as planned. ``make signoff`` therefore exited
with "a project check failed".

The table sets release 1.0's base (runs 33 and 35, flow at ``934a976``)
beside this run. Hold and delay cells are sorted by ``make hold-census``;
power is sign-off's, at TT on the workload; setup and hold are sign-off's
worst slack at each corner; ``clk`` insertion, register skew and port
register skew are those of the final tree report (``make
build/hje/base/reports/tree_final.txt``) at SS.

=========================================  ===================  ===================
Figure                                     Base, release 1.0    Base, this run
=========================================  ===================  ===================
Cells (standard cells, taps included)      36,449               32,161
Cell area                                  6,441.0 um2          6,022.9 um2
Hold and delay cells, scan links           4,269, 421.8 um2     108, 9.8 um2
Hold and delay cells, input ports          406                  405
Hold and delay cells, functional paths     788, 72.6 um2        494, 49.2 um2
Hold and delay cells, macro addresses      40                   36
Hold and delay cells, macro write data     54                   56
Hold and delay cells, control              0                    1
Hold and delay cells, output ports         1                    1
Hold and delay cells, distinct             5,392, 527.3 um2     1,095, 108.1 um2
Routed utilization (project check)         52.1%                48.8% (fails 51 +-2)
Total power, TT, workload                  75.79 mW             75.49 mW
of it the nine macros                      59.39 mW             59.39 mW
Leakage, TT                                1.233 mW             1.210 mW
Setup WNS at SS, TT, FF                    +10.1, +49.3, +66.8  +10.4, +51.1, +68.8
Hold WNS at SS, TT, FF                     +7.8, +6.9, +3.1     +18.8, +9.5, +3.4
``clk`` insertion at SS, mean              268.8 ps             267.9 ps
Register skew at SS                        97.6 ps              88.9 ps
Port registers, worst from the mean, SS    39.3 ps              32.1 ps
Wire length                                365.3 mm             349.4 mm
Flow minutes, synthesis to GDS             not measured         181.0
=========================================  ===================  ===================

Release 1.0's layouts were built in parts across several runs, so no single
figure of its minutes exists. In this run the stages took 7.5 minutes for
the clock tree, 11.2 for global routing, 52.2 for detailed routing, 29.2,
36.2 and 21.4 for the three ECO rounds and 8.4 for power recovery, on 8
threads while r2 ran on 6 beside it. Power recovery ended in its second
round with 3,751 cells on a higher threshold and none put back; the
final setup and hold at SS and FF were +10.5 and +4.5 ps by the flow's own
timing, where sign-off read +10.4 and +3.4 ps. The recovery stage's
"cells: recovered" line counts the filler cells, so its total is not the
cell count above; the cell count comes from the hold census.

Against its launching registers, stage 2's directory is still clocked
+22.5 ps late at SS in this layout (finding R10 asks for about 20 ps
early, never late), and stage 2 bank 1 is -0.8 ps at SS. Hold at their
inputs is met.

Port registers: one register, ``loader.data_sample[62]``, is +31.1 ps from
the mean at SS, beyond the 30 ps that the plan aims for and within
sign-off's limit.

r2: SIGNOFF FAIL on setup
-------------------------

Sign-off failed on ``hje-r2``: setup slack -2.0 ps (sign-off's record of
the run wrote ``setup_slack_ns`` -0.001992), with hold +4.5 ps, cell area
6,033.1 um2, 75.58 mW and 354.4 mm of wire. The
machine that ran it was replaced before the run's reports were read, and
with it went the databases, logs and reports of both revisions; only the
record lines, the views committed at ``ff4d742`` and the layout pictures
copied into the clone remain. So the failing endpoints and the other
checks' results of r2 are not known, and its cause was not read.

What is known: in release 1.0's first r2 pass (run 27) the same check
missed by 1.3 ps on ``registers.araddr_sample[2]`` (``axi_clk``) to
``registers.readout[30]``, since ``axi_clk`` reaches its registers 11 ps
after ``clk``'s mean at SS in r2, while the flow's own sizing read +5.2 ps.
The third ECO round sizes setup paths to a 5 ps margin on the second
round's extraction, then delays hold endpoints and reroutes; nothing after
that reroute repairs setup, and the recovery stage only keeps what it finds
(it may end at a worse setup slack than 5 ps only where the database
already had it).

Since ``df7cf69`` the recovery stage lists, on the extracted closed
database, every cell on a setup path under its 5 ps margin at SS and moves
it to the next lower threshold of the same footprint (RVT to LVT, LVT to
SLVT), so that the routed layout stands; such a move is put back only for
hold at FF under 3 ps or a slew or capacitance limit. On base, whose
closed database has +10.4 ps, it lists nothing, so base's layout is
unchanged by it. It was tried on a small netlist for its path listing and
threshold names only; no layout of the engine has run through it yet.

A rebuild of r2 in a clean clone at ``df7cf69`` (6 threads, begun with an
empty build/ and stopped at the end of the session, not a sign-off run)
reached the recovery stage: the third ECO round sized setup to +6.3 ps on
the second round's extraction, and the recovery stage's extraction of the
closed database read setup +10.6 ps and hold +4.2 ps, so the new pass
listed no cell for a lower threshold. If that rebuild repeats run 43's
layout, as the flow does at a fixed thread count, the -2.0 ps of sign-off
does not come from a setup path that the flow's final timing sees under
its margin, and the pass of ``df7cf69`` does not mend it; the difference
between the flow's timing and sign-off's on r2 is the next thing to read.

The r2 views at ``ff4d742`` were put back to release 1.0's, since their
layout failed sign-off, and runs/signoff.csv keeps release 1.0's r2 record
lines; base's views and record lines are those of this run.

Not done
--------

Release 1.1 was not made: r2 must be rebuilt with ``df7cf69`` and both
revisions recorded and released from one commit of the flow, about four
and a half hours on this machine from a clean clone to both sign-offs.
The r2 columns of the before-and-after table, the r2 overview and the
overview picture of this base layout wait for that run.
