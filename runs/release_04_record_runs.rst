Release 1.1 record runs
=======================

Release 1.1 is made of runs 45 to 49 below, with the flow at ``c7c9ce0``,
which reads the constraints after the layout's parasitics (run record *Port
budgets counted on the layout's parasitics*). Runs 42 and 43, with the flow
at ``46af02d``, come after them: base passed there and r2 missed setup by
2.0 ps, the miss that ``c7c9ce0`` mends.

Runs 45 to 49: release 1.1
--------------------------

Each revision was built in a clone of main of its own, with build/ linked
to an empty folder, by ``make finish views copy-views`` and then ``make
signoff SIGNOFF_FLAGS=--record``: base with ``THREADS=8 SIGNOFF_CORES=8``
(run 45) and r2 with ``THREADS=6 SIGNOFF_CORES=6`` (runs 46 and 47), side
by side on the 15-core machine. Each clone first ran the flow at
``0a554f3`` and was stopped once ``c7c9ce0`` was committed, base in its
detailed route and r2 in its first ECO round (run 44 is that r2 build's
routed layout); each was then pulled to ``c7c9ce0`` and run again. Since
every stage runs again only when the content of its inputs changes, and
``c7c9ce0`` changes none of the inputs of synthesis to placement, those
five stages were kept (``stamp: clock.hash changed`` is the first stage
that each run's log names), and every stage from the clock tree on ran with
the flow of ``c7c9ce0``. The flow repeats exactly at a fixed thread count,
and a second build of both revisions with ``make finish`` from an empty
build/ in clean clones at ``9513a68`` (base on 8 threads, r2 on 6, side by
side, no sign-off run on it) gave the same final netlist and DEF, byte for
byte, as runs 45 and 47, and the same stage figures. Base's final database
was byte-identical too; r2's differed in 237 bytes, its global route
database being 60 bytes longer, which was not read further.

Each revision's views were committed (``d5a3c4d`` for base, ``e999cd2`` for
r2) and pulled into its clone before its sign-off run, so that the
``rebuilt`` check compared them. Base's sign-off ran at ``d5a3c4d``. r2's
first sign-off run, at ``e999cd2``, passed every check but ``slack``, which
failed only because signoff/pending still held r2's setup row of run 43
and nothing failed under it ("remove the row"); its layout met setup by
+6.0 ps. ``baff6cb`` empties the pending list, and r2's sign-off with the
record ran again at that commit on the same build (run 47). ``9513a68``
commits both record lines, and the release runs (``signoff run
signoff/hje.toml --release``, ``-D rev=base -j 8`` and ``-D rev=r2 -j 6``,
runs 48 and 49) ran at ``9513a68`` on the same two builds.

Verdicts
~~~~~~~~

=============================  =================================  =================================
Run                            Base (``hje-base``)                r2 (``hje-r2``)
=============================  =================================  =================================
With the record (45; 46, 47)   SIGNOFF PASS, 29 passed; frozen,   46: SIGNOFF FAIL, 28 passed,
                               antenna, levels, faults, record    slack failed on the stale pending
                               not applicable                     row alone; 47: SIGNOFF PASS, 29
                                                                  passed, the same five not
                                                                  applicable
Release (48, 49)               SIGNOFF PASS, 30 passed (record    SIGNOFF PASS, 30 passed (record
                               18 of 18); frozen, antenna,        18 of 18); the same four not
                               levels, faults not applicable      applicable
Project checks                 every one passed: four-state 21,   one miss: routed utilization
                               floorplan 11 of 11 (routed         53.8% against 56% +-2 (floorplan
                               49.1%, target 51% +-2), SLVT       10 of 11); four-state 21, SLVT,
                               2.00%, scan shift 8 of 8, pins     scan shift 8 of 8, pins as in the
                               as planned, model check 1,658 of   base plan and the model check
                               1,658 arcs at each corner          passed
=============================  =================================  =================================

This is release 1.1 of both revisions. The pending list was empty in runs
47 to 49. The r2 utilization miss is a project check, not a sign-off item:
the restitched chains and the recovery took r2 from 6,510.6 um2 of cells
to 6,036.5, and the outline is kept as fixed at RTL freeze with nothing
padded (*Hash join engine plan*, section Outline), so ``make signoff
REV=r2`` exits with "a project check failed" after its SIGNOFF PASS.

Figures
~~~~~~~

Written by ``scripts/release_figures.py`` from the two builds, sign-off's
reports of runs 45 and 47, the floorplan check's output and the flow's
logs (the minutes add the kept stages' times from the first logs). The
release 1.0 columns are from runs 33 and 34 (*Release 1.0 of both
revisions*) and the hold census of release 1.0's base; release 1.0's r2
census by class was not recorded, only its total.

==========================================  =====================  =====================  =====================  =====================
Figure                                      Base, 1.0              Base, 1.1 (run 45)     r2, 1.0                r2, 1.1 (run 47)
==========================================  =====================  =====================  =====================  =====================
Cells, taps included                        36,449                 32,621                 37,089                 32,347
Cell area                                   6,441.0 um2            6,053.3 um2            6,510.6 um2            6,036.5 um2
Hold and delay cells, scan links            4,269, 421.8 um2       107, 9.8 um2           not recorded           98, 9.8 um2
Hold and delay cells, input port registers  406                    397, 40.1 um2          not recorded           394, 40.1 um2
Hold and delay cells, functional registers  788, 72.6 um2          979, 81.8 um2          not recorded           681, 62.1 um2
Hold and delay cells, macro pins            40 address, 54 data    35 address, 52 data    not recorded           39 address, 35 data
Hold and delay cells, distinct              5,392, 527.3 um2       1,565, 139.7 um2       5,984, 593.0 um2       1,243, 119.2 um2
Routed utilization (project check)          52.1%                  49.1%                  57.9%                  53.8% (miss)
Total power, TT, workload                   75.79 mW               75.53 mW               75.86 mW               75.57 mW
Leakage, TT                                 1.233 mW               1.210 mW               not recorded           1.211 mW
Setup WNS at SS, TT, FF                     +10.1, +49.3, +66.8    +5.5, +50.3, +68.9     +6.4, +56.9, +74.5     +6.0, +51.9, +71.7
Hold WNS at SS, TT, FF                      +7.8, +6.9, +3.1       +18.8, +10.0, +4.2     +8.7, +6.0, +3.0       +18.8, +10.2, +3.4
``clk`` insertion at SS, mean               268.8 ps               267.3 ps               not recorded           280.8 ps
Register skew at SS                         97.6 ps                90.4 ps                not recorded           75.7 ps
Port registers, worst from the mean         39.3 ps                29.0 ps                26.7 ps                30.9 ps
Wire length                                 365.3 mm               351.3 mm               370.9 mm               353.6 mm
Flow minutes, synthesis to GDS              not measured           74.2                   not measured           102.6
==========================================  =====================  =====================  =====================  =====================

Times are sign-off's, in ps; the tree figures are the final tree report's
(``make finish``), and the hold census is ``make hold-census``. Power
recovery moved 3,887 cells (base) and 3,803 (r2) to a higher threshold,
with 281 and 398 put back, and took standard-cell leakage at SS from 0.547
to 0.444 mW (base) and from 0.548 to 0.451 mW (r2). The lowering pass of
``df7cf69`` listed no cell on either: the closed databases read +5.6 ps
(base) and +6.2 ps (r2) before recovery. The flow's final timing read
+5.5 and +4.2 ps (base) and +6.0 and +3.4 ps (r2), equal to sign-off's to
0.1 ps.

Against run 42, base's setup at SS fell from +10.4 to +5.5 ps and its
cells rose by 460 (30.4 um2), most of them hold cells on functional paths
(494 to 979): with the budgets counted as sign-off counts them the flow's
repairs differ from the global route on, and the input ports' hold cells
fell from 405 to 397. The minutes are on a machine faster than run 42's
(synthesis to GDS 181.0 minutes there), so they are not compared. r2's
detailed route in its first ECO round met DRT-1231 (a pin without an access
point) twice and routed the nets around it again, which took that round to
31.4 minutes.

Macro taps (finding R10), at SS against the launching registers: in base
7 of 9 macros are early, stage 2 bank 1 is -0.7 ps and the stage 2
directory +17.2 ps late (+14.0 at TT, +12.6 at FF); in r2 8 of 9 are early
at every corner and the stage 2 directory is +13.4 ps late (+8.8 at TT,
+6.5 at FF). Hold at their inputs is met.

Why no tap within reach does better, from base's clock stage log (the tap
search scores a tap by its error against 20 ps early, lateness counted
three times: error = 20 + 3 x late, or the distance from 20 ps early): the
stage 2 directory's buffer hangs on ``clknet_5_24_0_clk_regs``, 11.7 um
away and outside the 15 ps window, with a measured error of 79.7 ps (19.9
ps late on the placement estimates); the next trunk within 30 um,
``clknet_5_18_0_clk_regs``, was predicted at 89.4 ps (23.1 ps late), so
the search kept its tap. Bank 1 tried ``clknet_3_6_0_clk_regs`` (27.9 um)
in round 1 and went back to ``clknet_3_4_0_clk_regs``, its best measured
error 19.1 ps (0.9 ps early at the worse corner), with the next trunk
predicted at 86.0 ps. No trunk within reach of either lies in the window;
a branch of their own from a level 2 trunk was not tried.

Other figures of sign-off: static drop 0.61% (4.29 mV, VSS) in base and
0.80% (5.62 mV, VSS) in r2; clock pin slew at TT 32.1 and 27.9 ps; port
register skew 28.5 and 30.9 ps at SS against 45.5; DRC 0 of 258 rules, LVS
clean, 0 routing violations, 0 slew or capacitance over the limits on both.

Runs 42 and 43: flow at ``46af02d``
-----------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of main at
commit ``46af02d`` with an empty build/, base with ``THREADS=8
SIGNOFF_CORES=8`` and r2 with ``THREADS=6 SIGNOFF_CORES=6``, side by side on
the 15-core machine. Each revision's views were committed (``c28619b`` for
base, ``ff4d742`` for r2) and pulled into the clone before its sign-off run
began, so that sign-off's ``rebuilt`` check compared the new views; those
commits change only views/, so the flow that ran is that of ``46af02d``. This
flow has the restitching fix of ``5cfa785``.

Base: SIGNOFF PASS
~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~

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

Left after runs 42 and 43
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 was not made by these runs. The cause of r2's miss was read
later and mended in the flow (run record *Port budgets counted on the
layout's parasitics*); runs 45 to 49 above rebuilt and released both
revisions with it.
