Release 1.2: spare cells and the re-sized outline
=================================================

Release 1.2 adds 36 clusters of spare cells (792 LVT cells, 70.3 um2) and
re-sizes the outline from release 1.1's routed cell area and the spares
(*Hash join engine plan*, sections Outline and Spare cells): the core goes
from 211.90 x 84.24 um to 207.79 x 84.24 um, the die from 19,148 to
18,785 um2, and r2 cedes 5.30 um. The RTL, the bench and its vectors are
unchanged. Runs 50 and 51 are a first build that sign-off failed on slew;
runs 52 to 55 are the release.

Trial placement
---------------

Before the first build, the base outline was placed by hand on 8 threads
from release 1.1's synthesized netlist (same RTL and synthesis script) with
the flow at ``51779c0``: 36 clusters, 792 spare cells, all FIRM after
legalization, 720 dont_touch (every spare but the 72 flip-flops), no open
input. At placement with ideal clocks the worst setup was -4.9 ps against
-30.3 ps in release 1.1's place stage, utilization 45.9% against 44.2%,
and the floorplan check passed its 12 items (the new spares item among
them). The taps fell from 4,120 to 3,480, since no row remains between two
macro groups at 1.20 um. The cluster sites of this placement gave the
reach figures of the plan's section Spare cells.

Sign-off's ``structure``, ``crossings`` and ``equiv`` checks (``signoff
run signoff/hje.toml --only ...`` with ``-D layout=`` at the global route
database of run 50) passed with the spares in place and no new entry in
signoff/hje.toml: structure 7 of 7 (only the listed constant outputs and
unread inputs), crossings 2 of 2, equivalence 6 of 6 with ``scan_en`` at 0.

Runs 50 and 51: first build, failed on slew
-------------------------------------------

Each revision was built in a clean clone of main at ``51779c0`` with
build/ linked to an empty folder, base with ``THREADS=8`` and r2 with
``THREADS=6`` side by side, first to global route and judged there, then
by ``make finish views copy-views`` and ``make signoff
SIGNOFF_FLAGS=--record`` (phase script, views committed and pulled as in
release 1.1; the record lines of these failed runs were not committed).

At global route neither revision had overflow (23.9% and 26.4% of the
resources used), and the flow read setup +2.5 ps (base) and -9.1 ps (r2,
``scan_en`` to a clock gate's SE, a path that the functional mode holds at
0) with hold +5.0 and +4.9 ps; release 1.1 read -28.4 and -11.3 ps there.
The clock stage read -1.6 ps of setup in base against -19.0 ps in 1.1.

======================================  ==================  ==================
Figure (sign-off, record run)           Base, run 50        r2, run 51
======================================  ==================  ==================
Verdict                                 SIGNOFF FAIL,       SIGNOFF FAIL,
                                        electrical          electrical
Checks passed                           28                  28
Setup WNS SS / TT / FF                  +7.1 / +46.9 /      +9.3 / +62.3 /
                                        +64.0 ps            +84.3 ps
Hold WNS SS / TT / FF                   +22.7 / +12.6 /     +18.8 / +10.6 /
                                        +4.0 ps             +4.0 ps
Cells (spares included)                 33,264              33,001
Cell area                               6,113.8 um2         6,099.7 um2
Power at TT, workload                   75.67 mW            75.71 mW
Static drop, worst rail                 2.00% (VSS)         1.21%
Routed utilization (project check)      50.8% (PASS)        55.8% (PASS)
======================================  ==================  ==================

Every other sign-off check passed on both, and so did every project check
inside ``make signoff``: the floorplan check's 12 items (the spares item
among them), four-state, SLVT (2.14% in base), scan shift through 8 of 8
chains, and the built pins.

The slew misses, read in the reports and in own timing sessions:

- Base: four leaf clock buffers of one trunk had 359 to 384 ps at their
  inputs (at most 320 ps), at every corner. The first ECO round had
  resized that trunk's driver, ``clkbuf_5_17_0_clk_regs``, from BUFx12f
  to BUFx16f, because its buffer loads saw 64.7 ps at SS, over the 62 ps
  that the round applies to clock sinks. The resized trunk, 60 um across
  the stage 2 and 3 macros, was routed again, and its extracted wire went
  from 10.0 to 27.9 fF and from 1.7 to 6.5 kohm. At FF that put 132 ps of
  wire delay ahead of ``clkbuf_8_141_0_clk_regs`` and a 137 ps late leaf:
  a scan link from ``registers.masks[639]`` to ``registers.masks[630]``
  read -89.1 ps of hold after the first round (with only FF loaded), and
  the hold round then delayed 102 endpoints with 274 cells.
- r2: four loads of the repair buffer ``place1644`` (87 loads, 7.3 kohm of
  wire, unchanged since detailed routing) read 306 ps at SS and 320.0 to
  320.3 ps at FF, while the buffer's own edge was 24 ps at FF. The first
  round, which strengthens drivers on its own timing, had not flagged it,
  and no later round looked at slew.

``61f1133`` mends both: the first round resizes a clock driver only for
its register and macro clock pins (the 60 ps limit is theirs; a trunk's
buffer inputs are held to Liberty's 320 ps), and the last round splits a
signal net whose loads exceed 304 ps (320 ps less the 5% margin) at either
corner, putting its far half behind a BUFx12f at their centroid, ahead of
its setup sizing. On run 51's second-round database that step split
``net1643`` alone (43 of 86 loads); on run 50's it split none, since base's
misses were on the clock trunk.

The static drop rose from 0.61% to 2.00% in base (limit 3%). The worst
node is at the foot of stage 3's wide channel (x 155.5, y 44.28 um, the
first row above the macro row), where the macro clock buffer of stage 3
bank 0 and a clock trunk buffer sit; the cause was not read further.

Runs 52 to 55: release 1.2
--------------------------

Each revision was built again from a clean clone of main at ``61f1133``
with build/ linked to an empty folder, base with ``THREADS=8
SIGNOFF_CORES=8`` and r2 with ``THREADS=6 SIGNOFF_CORES=6``, side by side,
by ``make finish views copy-views`` and ``make signoff
SIGNOFF_FLAGS=--record``. Each revision's views were committed to main
(``17df655`` for base, ``5950c76`` for r2) and pulled into its clone ahead
of its sign-off run. Up to the detailed route both builds repeated runs 50
and 51 figure for figure (the flow repeats at a fixed thread count, and
``61f1133`` changes only the ECO rounds). CI (``make ci``) passed at
``61f1133`` in a clean clone with an empty HOME beside the two builds, 12
steps in about 7 minutes.

In the ECO rounds, base now resized no clock driver (10 in run 50), no
trunk was routed again, and the hold round delayed no endpoint (102 in run
50); the last round split no net. In r2 the last round split ``net1643``
(loads at 327.2 ps in the round's own timing, 43 of 86 loads behind
``eco3_slew_0`` in the east strip).

Base (run 52) and r2 (run 53) read SIGNOFF PASS, 29 checks passed each,
and ``make signoff`` exited 0 on both: every project check passed.

======================================  ==================  ==================
Figure (sign-off, record run)           Base, run 52        r2, run 53
======================================  ==================  ==================
Setup WNS SS / TT / FF                  +5.2 / +43.1 /      +9.0 / +60.3 /
                                        +61.5 ps            +83.6 ps
Hold WNS SS / TT / FF                   +22.7 / +12.2 /     +16.0 / +10.7 /
                                        +4.4 ps             +4.1 ps
Shift mode setup at SS                  +8.49 ns            +8.47 ns
Cells, of them spares                   32,981, 792         32,975, 792
Taps                                    3,480               3,360
Cell area (spares included)             6,096.6 um2         6,097.5 um2
Routed utilization (project check)      50.6% (51 +-2)      55.7% (56 +-2)
Band in the r2 outline                  60.5%               60.0% (limit 65%)
Hold and delay cells (census)           1,127, 114.5 um2    1,076, 109.6 um2
Power at TT, workload; leakage          75.55; 1.210 mW     75.68; 1.211 mW
Static drop, worst rail                 1.55% (10.8 mV)     1.21% (8.5 mV)
Port registers, worst from the mean     25.4 ps             21.1 ps
Die area                                18,785 um2          17,660 um2
Flow minutes, synthesis to GDS          64.9                86.0
SLVT share (project check)              2.14%               2.22%
Scan shift (project check)              8 of 8 chains       8 of 8 chains
Timing models (project check)           1,658 of 1,658      1,658 of 1,658
                                        arcs each corner    arcs each corner
======================================  ==================  ==================

The spare cells were where the flow put them: ``make spare-report`` on
both final databases gave the same 36 cluster centres as the global route
databases of runs 50 and 51 (FIRM cells do not move), and the floorplan
check's spares item passed (792 of 792, no problem). The README's table
*Release 1.2 against release 1.1* gives every figure of both revisions
beside release 1.1, from ``scripts/release_figures.py``.

``da2457b`` commits the record (runs/signoff.csv), the pictures, and the
emptied pending list (r2's release 1.1 utilization row, met now). The
release runs, ``signoff run signoff/hje.toml --release -D rev=base -j 8``
(run 54) and ``-D rev=r2 -j 6`` (run 55), ran at that commit in the same
clones on the same builds: SIGNOFF PASS for ``hje-base`` and ``hje-r2``,
30 checks passed on each (the record check 18 of 18 items), with an empty
pending list. Release 1.2 is signed off for both revisions.
