Both revisions with the macro clock taps
========================================

This pass took both revisions from their placed databases through every
stage again with the flow at commit ``04ebef8``: each macro on a clock
buffer of its own, tapped by arrival (run record *Macro clock taps and delay
cells for hold*), hold repair with the RVT delay cells free, and the first
ECO round kept off the macro address pins. The placed databases were those
of the last pass, whose stage hashes were unchanged. Base ran on 8 threads
and r2 on 6, side by side (``make finish THREADS=8`` and
``make finish REV=r2 THREADS=6`` in a clean clone). Both revisions start from
the same synthesized netlist, build/hje/REV/synth.v with SHA-256
``27c3a99ca0565351f25efa57fd8182380814740c6b82cd5d2c2c59012753f6ed``.

Stages
------

The flow's own figures, at SS with both modes in one view (so the setup
figures after routing include the scan enable's paths at the ``clk``
period, which sign-off does not time):

=======================  ==========================  ==========================
Stage                    Base                        r2
=======================  ==========================  ==========================
Clock, after repair      -19.0 ps setup, +4.4 hold,  -9.3 ps setup, +4.3 hold,
                         35,324 cells                36,078 cells
Global route             0 overflow (23.9%),         0 overflow (26.3%),
                         -15.0 ps, hold -9.2 ps      +7.1 ps, hold +1.0 ps
Detailed route           60 minutes, 0 violations    74 minutes, 0 violations
Extracted                -22.6 ps, hold -13.2 ps     -3.8 ps, hold -3.6 ps
First ECO round          sized to +5.8 ps, 158 hold  sized to +5.2 ps, 205 hold
                         endpoints, 71 minutes       endpoints, 61 minutes
Extracted                -10.6 ps, hold -31.9 ps     -20.2 ps, hold -20.0 ps
Second ECO round         207 endpoints by 345        150 endpoints by 192
                         cells, 61 minutes           cells, 40 minutes
Final                    -10.2 ps, hold -0.7 ps,     -4.1 ps, hold +1.8 ps,
                         36,426 cells, 4,120 taps    37,080 cells, 4,000 taps
=======================  ==========================  ==========================

Each ECO round of the base layout and the first of r2 stopped once on a pin
without an access point (DRT-1231) and routed clean on the retry that frees
the nets around it, for example::

    eco: stage3.queue.entry\[4\].word\[8\]$_DFF_P_/D has no access point, 41 nets around it routed again, attempt 2

Macros against their registers
------------------------------

``flow/tree_report.tcl`` on each final database with its extracted SPEF,
one corner a session. A difference is the macro's clock arrival less the
mean clock arrival of its launching registers; negative is early.

=====================  ======  ======  ======  ======  ======  ======
Macro                  Base                    r2
---------------------  ----------------------  ----------------------
\                      SS      TT      FF      SS      TT      FF
=====================  ======  ======  ======  ======  ======  ======
stage1.bank0           -18.9   -12.9   -9.6    -19.2   -14.5   -11.9
stage1.bank1           -26.8   -21.2   -18.6   -26.1   -20.7   -18.1
stage1.directory       -29.7   -24.4   -21.6   -23.7   -19.2   -17.0
stage2.bank0           -17.5   -10.9   -7.3    -16.9   -11.4   -8.5
stage2.bank1           +6.9    +12.3   +15.7   -15.3   -10.8   -8.4
stage2.directory       +18.1   +14.9   +13.6   +5.7    +1.5    -0.5
stage3.bank0           -26.3   -20.5   -17.7   -24.5   -19.8   -17.2
stage3.bank1           -23.7   -18.0   -15.2   -21.2   -14.8   -11.3
stage3.directory       -28.8   -24.0   -21.8   -27.7   -22.3   -19.8
=====================  ======  ======  ======  ======  ======  ======

Clock trees
-----------

=============================  =========================  =========================
Figure                         Base (SS / TT / FF)        r2 (SS / TT / FF)
=============================  =========================  =========================
Mean ``clk`` insertion         268.8 / 199.0 / 160.9 ps   281.6 / 208.3 / 168.4 ps
``clk`` insertion at SS        236.2 to 335.2 ps          245.4 to 341.8 ps
``clk`` levels                 6 to 10                    7 to 11
``clk`` leaf buffers           950, mean fanout 10.7      950, mean fanout 10.7
Mean ``axi_clk`` insertion     278.7 / 204.7 / 161.4 ps   292.7 / 215.2 / 170.0 ps
``axi_clk`` levels             15                         16
Worst clock pin slew           48.0 / 43.3 / 41.0 ps      41.4 / 36.8 / 34.6 ps
Port registers beyond 30 ps    1 (+38.5 ps at TT)         0 (+24.2 ps at TT)
=============================  =========================  =========================

The levels count a clock gate as one (7,758 ``clk`` registers sit behind
one) and, on ``axi_clk``, the 13 root delay buffers that match its insertion
to ``clk``'s. Insertion was 274 ps at SS in the last pass's clock stage as
well: the macro taps did not change the register tree. A tree planned
around the macro row (a trunk in the band above the macros and leaves over
the channels) was not tried.

Hold and delay cells
--------------------

``flow/hold_census.tcl`` on each final database. The base column before is
the last pass's final database (run record *Hold cell census and clock tree
depth*).

=====================  ===================  ===================  ===================
Class                  Base, before         Base, now            r2, now
=====================  ===================  ===================  ===================
Scan link              5,967, 430.6 um2     4,258, 421.2 um2     4,981, 497.1 um2
Input port register    1,012, 73.6 um2      406, 40.7 um2        425, 43.0 um2
Functional register    1,121, 80.8 um2      780, 72.1 um2        704, 66.2 um2
Macro address          208, 14.7 um2        36, 3.6 um2          43, 4.4 um2
Macro write data       244, 16.5 um2        54, 5.1 um2          37, 3.7 um2
Macro control          4, 0.3 um2           0                    0
Output port            2, 0.2 um2           1, 0.1 um2           1, 0.1 um2
All, distinct cells    8,170, 588.4 um2     5,369, 525.9 um2     5,975, 592.4 um2
=====================  ===================  ===================  ===================

The macro classes fell to a fifth, since the macros now come early, and the
input port registers to under half. The scan links still hold four fifths
of the hold cells' area, and grew between the clock stage and the end
(3,665 cells at the clock stage in base), because the routed clock wires
spread the leaves further apart. The restitch trial (run record *Scan chain
restitch after the clock tree*) cut the scan links' hold cells at the clock
stage from 3,665 to 75 and is the next change to the flow.

The project's floorplan check on the final databases reads 52.1% routed in
base (52.6% before) and 57.9% in r2 (58.2% before, a fail), both within the
check's 2 points of 51% and 56%.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` (base, ``SIGNOFF_CORES=8``) and
``make signoff REV=r2 SIGNOFF_FLAGS=--record`` (``SIGNOFF_CORES=6``) ran the
views and their model check (1,658 of 1,658 arcs within 2% or 1 ps at each
corner), the project's own checks and the whole sign-off::

    SIGNOFF OPEN hje-base (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF FAIL hje-r2 (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, levels, faults, record

=====================  ============================  ============================
Figure                 Base                          r2
=====================  ============================  ============================
Setup, SS / TT / FF    +11.4 / +165.3 / +230.3 ps    -1.3 / +152.9 / +220.2 ps
Hold, SS / TT / FF     +7.9 / +6.9 / -2.6 ps         +8.7 / +6.0 / +0.8 ps
Endpoints that miss    3 (hold at FF)                2 (setup at SS)
Port register skew     38.1 ps (clk, SS)             26.7 ps (clk, SS)
Clock pin slew, TT     37.7 ps                       30.3 ps
Static drop            0.62% (VSS)                   0.80% (VSS)
Power, TT              75.8 mW                       75.9 mW
DRC, LVS               0 violations, clean           0 violations, clean
Own checks             all passed                    all passed
=====================  ============================  ============================

Before this pass the base layout missed hold at FF by 7.4 ps at 29
endpoints into the stage 2 macros. The worst miss is now -2.6 ps at 3
endpoints::

    hold/func/FF  -0.002563 ns, registers.wdata_sample[4]$_DFF_P_/QN to registers.masks[356]$_SDFFE_PP0P_/D; 3 of 19979 endpoints miss

The others are ``stage3.directory.held_address[1]`` to
``stage3.c2_tuple[159]`` (-1.5 ps) and ``stage2.bank1.held_address[2]`` to
``stage2.bank1.macro`` (-0.1 ps). In r2 the only miss is setup at SS on the
AXI read-out crossing::

    setup/func/SS  -0.00128 ns, registers.araddr_sample[2]$_DFF_P_/QN to registers.readout[30]$_SDFF_PP1_/D; 2 of 19979 endpoints miss

Its launch comes from ``axi_clk``, whose registers sit 11.0 ps after the
``clk`` mean at SS in r2 (9.9 ps in base), and the second ECO round's
sizing read +5.2 ps on the flow's own extraction. Both misses are listed in
signoff/pending. An ECO round on sign-off's own parasitics, which would size
the two setup paths and delay the three hold endpoints, was not run.

Not done
--------

The restitched chains, a tree planned around the macro row and timing the
two modes as separate scenes in the flow were not tried in this pass.
