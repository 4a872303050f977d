Release 1.3: short reset pulses and the load parser's drop bit
==============================================================

Release 1.3 is release 1.2's flow and outline with two repairs of the RTL
(``5f448e9``), synthesized and laid out again for both revisions. No ECO
on the release 1.2 databases was made: those databases were gone with the
machine that built them, and a new synthesis and layout of both revisions
needed no patch, no spare cell and no [frozen] table.

The faults
----------

Both were found by the bench of the locked limits, copied again into the
project (``signoff lock`` then read LOCK PASS, 40 files). On the RTL of release 1.2, ``signoff run
signoff/hje.toml --only design,bench`` failed two runs:

- ``test=load``: "STATUS after a failed load reads 00022009, expected
  00030000 under 00070006". A bad header (stage 0 or count 0) without the
  first-segment flag outside a load set load_error alone, since the parser
  tested the bad header before the missing flag.
- ``test=reset_axi``: "AXI response at B + 2 after a short axi_rst_n". The
  five AXI handshake outputs were gated by the ``axi_rst_n`` pin alone,
  and the slave's offer, check and response registers were cleared only by
  the second reset stage, two ``axi_clk`` edges behind the pin. A pulse of
  one or two edges opened the gate again before that state was cleared, so
  an old ``bvalid`` or ``rvalid`` showed at B + 2, readies rose at B + 2,
  and a write taken there was never answered.

The repair gates the five outputs with both ``axi_clk`` stages as well as
the pin and clears the slave's registers on either stage; the parser sets
load_drop beside load_error for a bad header without the flag outside a
load. The first live edges (A + 6 and B + 8) are unchanged. The outputs
gated by ``rst_n`` were read for the same fault and need no change: a reset
changes only just after an ``axi_clk`` edge, so it spans at least two
``clk`` edges, the first stage is seen before the pin rises again, and each
of their ready registers loads from the inverted first stage. That reading
was not turned into a bench run of its own.

With the repair, ``signoff run --only lock,design,bench,coverage,mutants``
passed: 15 of 15 runs, lines 99.48%, branches 99.31%, mutants 30 of 30 and
20 of 20 in control logic. The two lines that no run reaches are the
parser's bad header while a load is open between segments
(rtl/table_load.sv, the ``load_open`` arm of the bad-header branch), a case
that the locked bench does not drive.

Runs 56 to 59: release 1.3
--------------------------

Each revision was built from a clean clone of main at ``5f448e9`` with
build/ linked to an empty folder, base with ``THREADS=8 SIGNOFF_CORES=8``
and r2 with ``THREADS=6 SIGNOFF_CORES=6`` side by side, by ``make finish
views copy-views``, a commit of that revision's views in its clone, and
``make signoff SIGNOFF_FLAGS=--record``.

Synthesis gave 29,739 cells (sign-off's count; 29,317 in release 1.2, so
the repair's few gates moved the mapping by 1.4%). Both revisions used the
same netlist (SHA-256 ``ec238a86...`` of build/hje/REV/synth.v). At global
route neither had overflow; after the stage's repair the flow read setup
+3.2 ps (base) and -13.0 ps (r2; the five worst paths are ``scan_en`` to
clock gates' SE pins timed at the ``clk`` period, which the functional mode
holds at 0 and shift mode times at 10 ns) with hold +5.1 and +5.0 ps.

Base (run 56) and r2 (run 57) read SIGNOFF PASS, 29 checks passed each,
and ``make signoff`` exited 0 on both.

======================================  ==================  ==================
Figure (sign-off, record run)           Base, run 56        r2, run 57
======================================  ==================  ==================
Verdict                                 SIGNOFF PASS, 29    SIGNOFF PASS, 29
                                        passed              passed
Setup WNS SS / TT / FF                  +7.3 / +61.2 /      +6.6 / +56.8 /
                                        +81.0 ps            +80.3 ps
Hold WNS SS / TT / FF                   +17.9 / +10.1 /     +17.8 / +9.9 /
                                        +3.3 ps             +3.2 ps
Shift mode setup at SS                  +8.49 ns            +8.48 ns
Cells, of them spares                   33,410, 792         33,196, 792
Taps                                    3,480               3,360
Cell area (spares included)             6,107.4 um2         6,080.2 um2
Routed utilization (project check)      50.7% (51 +-2)      55.6% (56 +-2)
Band in the r2 outline                  60.4%               59.9% (limit 65%)
Hold and delay cells (census)           986, 99.2 um2       794, 79.2 um2
Power at TT, workload; leakage          75.58; 1.209 mW     75.64; 1.209 mW
Static drop, worst rail                 2.03% (VSS,         1.76% (VDD,
                                        14.2 mV)            12.3 mV)
Worst signal slew (limit 320 ps)        316.6 ps            311.3 ps
Port registers, worst from the mean     29.6 ps             30.9 ps
Wire length                             367.3 mm            369.1 mm
Flow minutes, synthesis to GDS          156.8               212.5
SLVT share (project check)              1.75%               1.94%
Scan shift (project check)              8 of 8 chains       8 of 8 chains
Pins (project check)                    as planned          as in the base
                                                            plan
Timing models (project check)           1,658 of 1,658      1,658 of 1,658
                                        arcs each corner    arcs each corner
======================================  ==================  ==================

Every other sign-off check passed on both, among them equivalence (9,711
of 9,711 register next states in base), gate simulation of all eleven runs
on the synthesized and the final netlists, and the record, which
``--record`` wrote. Every project check inside ``make signoff`` passed on
both: the floorplan check's 12 items, four-state (21), SLVT, scan shift
through 8 of 8 chains, and the built pins (base as planned; r2 with 228
east, 108 north, 87 south and 130 west pins as in the base plan). r2's
base-outline figures were measured the same way on the r2 build.

The flow took 156.8 minutes from synthesis to GDS on 8 threads in base,
against 64.9 in release 1.2: global route 13.5 against 4.0, detailed
route 56.9 against 21.4, and the three ECO rounds 27.7, 19.3 and 13.7
against 9.8, 9.2 and 6.0. r2 on 6 threads took 212.5 minutes against 86.0
(detailed route 67.8, ECO rounds 42.3, 32.4 and 29.5). The machine was replaced between the two
builds (an Intel Xeon at 2.00 GHz, 15 cores, here); the stages' work was
not compared further, so how much of the difference is the machine's and
how much the layout's was not read.

The static drop in base rose to 2.03% on VSS (1.55% in release 1.2, limit
3%), worst at ``clkbuf_3_4_0_clk_regs`` (x 154.5, y 27.0 um), again at the
foot of stage 3's wide channel just above the macro row; its cause was not
read; r2's worst is 1.76% on VDD at ``clkbuf_macro_8`` (x 154.6, y
44.0 um). The stage 2 directory is late against its launching registers
by +12.0 ps at SS and +8.4 ps at FF in base (release 1.2: +23.5 and
+19.3), and by +14.4 and +11.6 ps in r2 (+12.7 and +8.1); the other eight
macros are early in both.

The timing models now give ``s_axi_bvalid`` and ``s_axi_rvalid`` an
early clock to output up to 129.5 ps (base) and 126.6 ps (r2) under the
late one at SS, against 26.2 and 28.0 ps in release 1.2. The two outputs
now also pass a gate from the ``axi_clk`` reset stages; that this gives
the early path is likely but was not read in the timing reports. The
models hold the late figure only (*Integration notes*, section Figures).

CI (``.ci/run`` with an empty HOME in a clean clone at ``99de2f6``, which
holds the repair and base's views) passed 12 steps in 11 minutes beside
r2's sign-off run.

The record (runs/signoff.csv, pictures, this record) was committed to
main as ``0347bfb``, and both clones were reset to it. The release runs
``signoff run signoff/hje.toml --release -D rev=base -j 8`` (run 58) and
``-D rev=r2 -j 6`` (run 59), side by side on the same builds, read SIGNOFF
PASS for ``hje-base`` and ``hje-r2``, 30 checks passed on each, record 18
of 18, with an empty pending list.
