Scan restitching and power recovery, release 1.1
================================================

Release 1.0 left most of its hold cells on the scan links, since the chains
were stitched by location at global placement, before any clock tree, and
it kept every cell's threshold flavour after timing closed. This pass puts
the trial restitching into the flow, adds a power recovery stage, makes the
macro tap search converge and times all three ECO rounds as sign-off times
them. The RTL, the outline, the pins and the bench are unchanged.

Flow changes
------------

Scan chains
  The clock stage (``flow/clock.tcl``) restitches the eight chains along
  the built trees after the port budgets are read and before any repair,
  with ``restitch_scan_chains`` of ``flow/scan_restitch.tcl``: ordering C
  of the run record *Scan chains restitched along the clock tree*. Each
  chain keeps its flops, ports, domain and length. The new order is
  written to ``reports/scan_chains_clock.txt``; ``reports/scan_chains.txt``
  keeps the order stitched at global placement. The trial target
  ``make restitch-trial`` and its script were removed with it.

Macro taps
  The retap rounds of ``flow/hje/macro_clock.tcl`` now try each trunk once
  for a macro, and a macro stops moving when no untried trunk within reach
  is predicted to do better than its best measured tap. Before, a macro
  that missed the window everywhere swapped between the same two trunks
  every round (base: rounds 1 and 3, 2 and 4 made the same moves) and was
  put back on its round 1 tap at the end.

ECO rounds
  The first two rounds (``flow/eco.tcl``, ``flow/eco_hold.tcl``) read
  their SPEF for each corner, as the third round and the finishing stage
  already did, so that FF hold is judged on its own parasitics.

Power recovery
  A stage after the third ECO round (``make recover``, ``flow/recover.tcl``)
  moves each cell with setup slack to the next higher threshold flavour of
  the same cell (SLVT to LVT, LVT to RVT) on the closed database. A
  flavour keeps the footprint and pins, so no wire changes. One session
  extracts the database, times it (SPEF read for each corner, ``scan_en``
  at 0) and lists every cell whose outputs have at least 20 ps of setup
  slack at SS (the 5 ps margin of the third ECO round and 15 ps of room),
  leaving out the clock network (found by a walk from the clock ports),
  registers, clock gates, hold and delay cells, tie cells and drivers of
  macro pins. Each later session makes the listed moves on a fresh copy of
  the closed database, reads the parasitics again, times it, and puts back
  every moved cell whose output falls under 5 ps of setup slack at SS or
  3 ps of hold slack at FF, or that sits at a slew or capacitance limit,
  until a session puts none back. That session holds setup and hold to the
  figures before the moves (or the margins, where those were lower) and
  writes ``recover.odb``, which the finishing stage reads.

What was tried for power recovery
---------------------------------

Each way below was run on the layouts of this pass or of release 1.0, and
the first three were not kept.

- ``repair_timing -recover_power 100 -setup_margin 30`` on release 1.0's
  globally routed base database (4 threads): with ``scan_en`` held at 0 by
  case analysis, as sign-off's functional mode holds it, OpenROAD stopped
  on signal 11 inside ``rsz::RecoverPower::recoverPower``; without the case
  analysis, with the shift paths failing at the clk period (-22.5 ps), it
  resized 7 cells in 3,200 iterations. It stopped the same way in the
  global routing stage of this pass on both revisions.
- A scripted pass on the globally routed database of this pass, moving
  cells to a higher threshold or, in RVT, to the next smaller drive, with
  ``replace_cell``: the changed cells' nets were timed without their wires
  (hold at FF fell to -29 ps on the scan enable, setup rose by 16 ps) until
  the parasitics were estimated again, and the resizer's next repair then
  stopped on an inconsistent parasitics state (EST-0104), inside or outside
  an incremental route. Downsizing needs a new route, so it was not tried
  after routing.
- Threshold moves on the closed database in one session: a swap in a
  session that had timed the design stopped the timer (signal 11, or signal
  6 on an index into its edge table), and so did swaps made before the
  first timing once the failing paths were listed. Moving every LVT and
  SLVT cell of each family (4,284 inverters and buffers, 1,210 simple gates,
  765 AO and OA cells, 234 XOR and XNOR cells, 74 others) with the
  parasitics read before and after and only the worst slack read ran clean.
  The stage therefore makes its moves before timing, reads the slack at the
  moved cells instead of listing paths, and leaves XOR, XNOR and half adder
  cells as they are: the kit's RVT FF view of those has arcs that its SS
  view lacks (STA-1111 when the views are read).
- The stage as kept, run on release 1.0's closed databases (base on 8
  threads, r2 on 6): base listed 4,199 cells, the first session put back
  370 (setup had fallen to -106.9 ps with all moved) and the second none,
  with setup at +10.5 ps (was +10.1) and hold at +3.1 ps (was +3.1); r2
  listed 4,239, put back 375, and ended at +5.7 ps (was +6.4) and +3.0 ps.
  Standard-cell leakage fell from 0.557 to 0.457 mW at SS and from 0.0367
  to 0.0271 mW at FF in base, and from 0.553 to 0.453 mW and 0.0365 to
  0.0269 mW in r2 (OpenROAD's report, macros left out). Select took about
  4.3 minutes and each apply about 3.

Clock stage and global routing
------------------------------

Before the whole runs, the clock and global routing stages of this pass ran
on the placed databases of release 1.0 (base on 8 threads, r2 on 6, both at
once), with the flow's own figures (SS and FF loaded together, placement
and global-route estimates):

=====================================  ==================  ==================  ==================  ==================
Figure                                 Base, 1.0           Base, this pass     r2, 1.0             r2, this pass
=====================================  ==================  ==================  ==================  ==================
Scan link length                       41,948 um           29,920 um           42,904 um           29,950 um
Cells at the end of the clock stage    35,324              31,905              36,078              32,068
Cell area there                        6,344.9 um2         5,996.2 um2         6,418.4 um2         6,009.4 um2
Setup and hold WNS there               -19.0, +4.4 ps      -19.0, +4.8 ps      -9.3, +4.3 ps       -9.3, +4.8 ps
Global route, first: setup, hold       -38.0, -11.2 ps     -21.4, -31.7 ps     -55.6, -24.9 ps     -59.3, -24.8 ps
Global route, repaired: setup, hold    -15.0, -9.2 ps      -10.1, +4.8 ps      +7.1, +1.0 ps       +4.8, +1.8 ps
Cells after global routing             35,922              32,230              36,683              32,213
Cell area there                        6,409.4 um2         6,033.0 um2         6,486.2 um2         6,029.5 um2
=====================================  ==================  ==================  ==================  ==================

The setup figures include the ``scan_en`` paths at the clk period, which
sign-off times only in the shift mode at 10 ns.

Macro taps
----------

In both revisions the search now ends within two rounds. In base it makes
the same final choice as before: stage 2 bank 1 tried ``clknet_3_6_0`` in
round 1 and went back to ``clknet_3_4_0``, its best measured tap, and the
other macros that missed the window stopped at once. The stage 2 directory
stays on ``clknet_5_24_0``, 19.4 ps after the mean of its 341 launching
registers at SS and 14.0 ps at FF (placement parasitics): its best measured
error is 79.7 ps (lateness counts three times), and the best untried trunk
within the 30 um reach, ``clknet_5_18_0`` at 2.7 um, is predicted at
89.4 ps. The level 3 trunks that arrive early enough are either further
than 30 um from its clock pin or carry two macros already, and a longer
wire from the buffer took a macro pin to 102 ps of slew at SS in an earlier
run (run record *Macro clock taps and delay cells for hold*). So no tap
within reach brings it early; a branch of its own from a level 2 trunk
would, and was not tried. In r2 stage 2 bank 0 (28.8 ps error), bank 1
(19.3 ps) and the directory (64.1 ps) stopped in round 1.

Whole run at 437a945
--------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of main at
commit ``437a945`` with an empty build/, base with ``THREADS=8
SIGNOFF_CORES=8`` and r2 with ``THREADS=6 SIGNOFF_CORES=6``, side by side
on the 15-core machine (the CI rehearsal ran beside them for its first 18
minutes). Base's views were committed at ``53accb2`` and pulled into the
clone before its sign-off run began, so that sign-off's ``rebuilt`` check
compared the new views.

Base, flow figures (SPEF read for each corner, ``scan_en`` at 0):

=====================================  ===========================  ===========================
Figure                                 Release 1.0                  This run
=====================================  ===========================  ===========================
Routed, extracted: setup, hold         -22.6, -13.2 ps              -9.5, -3.6 ps
First ECO round                        158 hold endpoints, 184      21 hold endpoints, 36
                                       cells changed, 3,733 nets    cells changed, 674 nets
                                       rerouted                     rerouted, 34.9 min
Second ECO round                       207 endpoints, 345 delay     4 endpoints, 4 delay cells,
                                       cells, 3,426 nets rerouted   71 nets rerouted, 41.5 min
Third ECO round                        23 endpoints, 23 cells, 528  no endpoint under a margin,
                                       nets rerouted, 36 min        nothing rerouted, 12.3 min
Power recovery                         none                         4,201 cells listed, 317 put
                                                                    back, 3,884 moved; 6.8 min
Final: setup at SS, hold at FF         +10.1, +3.1 ps (sign-off)    +6.4, +4.1 ps
Cells, cell area                       36,449, 6,441.0 um2          32,255, 6,035.2 um2
Hold and delay cells                   5,392, 527.3 um2             1,187, 120.0 um2
Standard-cell leakage at SS            0.557 mW (before the moves)  0.546 mW before the moves,
                                                                    0.444 mW after
Routed utilization (project check)     52.1%                        48.9%, under the 49% floor
SLVT share (project check)             6.49%                        2.07%
``clk`` insertion at SS, mean          268.8 ps                     267.4 ps
Register arrivals at SS                236.2 to 333.8 ps            236.8 to 319.2 ps
Port registers beyond 30 ps at SS      1 (+38.1 ps)                 0 (worst +29.4 ps)
Stage 2 directory against its          +18.2 ps                     +20.5 ps
launching registers at SS
=====================================  ===========================  ===========================

The release 1.0 ECO figures are those of its own logs; its minutes are
those of the run records *Third ECO round, timed as sign-off times it*
(36 for the third round) and the README (71 and 61 for the first two at
``04ebef8``), measured under other loads. The flow from synthesis to GDS
took 184.5 minutes in this run, 54.4 of them in detailed routing and 88.7
in the three ECO rounds, which each spend most of their time in a detailed
route of the whole block, however few nets changed.

Sign-off failed on base. The project's checks passed except the floorplan
check's utilization (48.9% against 51% +-2); four-state 21 passed, SLVT
2.07%, scan shift 8 of 8 chains, the model check 1,658 of 1,658 arcs at
each corner, pins as planned. In the sign-off run ``rebuilt``, ``lock``,
``placement``, ``size``, ``design``, ``structure``, ``grid``,
``parasitics``, ``electrical``, ``corners``, ``slack`` (36 of 36),
``crossings``, ``lvs``, ``macros``, ``routing``, ``bench`` and
``coverage`` passed, and these failed:

- ``equiv``: 4 of 9,678 registers' next states differ from the synthesized
  netlist, ``stage2.c3_match[0]``, ``stage2.c3_match[1]``,
  ``stage2.freeze`` and ``stage2.in_take``.
- ``gatesim``: 11 of 22 items; every test on the final netlist fails at its
  first result (for example the workload's result 0 at cycle 2722).
- ``power`` and ``ir``: their workload run on the final netlist fails the
  same way, so they have no activity.

Cause
-----

The restitching traces each chain back from its ``scan_out`` port, and
until it met the chain's last flop it moved the chain's tail back through
every buffer, to be reconnected to the new last flop. In base chain 3 the
way from ``stage2.c2_key[23]`` to ``scan_out[3]`` passes
``wire2839``, a repair buffer whose output also feeds two functional
loads. Its input was moved to the new last flop, so those loads read
another register. In r2 ``wire2830`` on chain 1 (after
``result.credit_sample``) is the same. The restitching trial only shifted
the chains, which still passed, and was never simulated or compared in
function.

Since ``5cfa785`` the tail moves back through a buffer only while the
buffer's output drives nothing but the way to ``scan_out``. A one-off run
of the restitching on the placed databases of this run, with every
connection other than ``SI`` recorded before and compared after, moved at
most one term a chain, each the input of a buffer that leads only to
``scan_out`` (7 terms in base, 8 in r2), and no functional pin; the old
procedure moved ``wire2839/A`` in base and ``wire2830/A`` in r2 in their
place. That comparison was run by hand and is not a committed check. The layouts have not been rebuilt with the fix.

r2 in this run
--------------

r2 reached the third ECO round when this record was written: routed and
extracted at -17.5 ps of setup and -0.5 ps of hold, first ECO round
sized to +16.3 ps, second round 97 endpoints delayed by 98 cells, to +5.3
and +4.0 ps. It carries the same restitching fault, so its sign-off was not
awaited.

Not done
--------

Release 1.1 was not made: both layouts must be rebuilt from the clock stage
with the fix, about three hours on this machine, and signed off. The
before-and-after table of the README and the r2 overview wait for those
layouts. Base's routed utilization will stay near 48.9%, under the
floorplan check's 49% floor, since the recovery took out about 400 um2 of
hold cells; the outline is kept and nothing is padded.
