Release 1.0 of both revisions
=============================

Both revisions' layouts from the flow at commit ``934a976`` (run record
*Third ECO round, timed as sign-off times it*) were signed off and released
from one commit each, in two steps that sign-off requires to be separate:
the whole run that writes the record, and the release run that compares
the figures with it.

Runs
----

- Runs 33 and 34: ``make signoff SIGNOFF_FLAGS=--record`` and ``make signoff
  REV=r2 SIGNOFF_FLAGS=--record`` in a clean clone of main at commit
  ``d6f718c``, base on 8 cores (``THREADS=8 SIGNOFF_CORES=8``) and r2 on 6,
  r2 started once the base's scan shift check had ended. The flow stages
  were all up to date (no stage hash changed), so the target went straight
  to the views, the project's checks and the whole sign-off.
- Runs 35 and 36: ``signoff run signoff/hje.toml --release`` with ``-D
  rev=base -j 8`` and ``-D rev=r2 -j 6``, side by side, in the same clone at
  commit ``0a06695``, which adds the record of runs 33 and 34 to
  runs/signoff.csv and changes nothing else.

Both revisions start from the same synthesized netlist, build/hje/REV/synth.v
with SHA-256
``27c3a99ca0565351f25efa57fd8182380814740c6b82cd5d2c2c59012753f6ed``.

Verdicts
--------

=====================================  ====================================  ====================================
Run                                   Base (``hje-base``)                   r2 (``hje-r2``)
=====================================  ====================================  ====================================
Whole run with the record (33, 34)    SIGNOFF PASS, 29 passed; frozen,      SIGNOFF PASS, 29 passed; the same
                                      antenna, levels, faults and record    four not applicable, record written
                                      not applicable (record written)
Release run (35, 36)                  SIGNOFF PASS, 30 passed (record       SIGNOFF PASS, 30 passed; the same
                                      compared); frozen, antenna, levels    four not applicable
                                      and faults not applicable
=====================================  ====================================  ====================================

The pending list was empty in all four runs, and every project check passed
in runs 33 and 34, so ``make signoff`` ended without error on both. This is
release 1.0 of both revisions.

The project's checks, from runs 33 and 34:

==================================  ===============================  ===============================
Check                               Base                             r2
==================================  ===============================  ===============================
Four-state reset                    21 passed                        21 passed
Floorplan (11 items)                11 passed, 52.1% routed          11 passed, 57.9% routed
                                    (target 51% +-2)                 (target 56% +-2)
Band above the macros in r2         62.6% (limit 65%)                63.1% (limit 65%)
SLVT share                          6.49% of 36,449 cells            6.45% of 37,089 cells
Scan shift                          8 of 8 chains                    8 of 8 chains
Pins                                553 as planned                   553 as in the base plan
Model check                         1,658 of 1,658 arcs at each      1,658 of 1,658 arcs at each
                                    corner                           corner
==================================  ===============================  ===============================

Figures
-------

From runs 33 and 34 (sign-off's figures):

================================  ==========================  ==========================
Figure                            Base                        r2
================================  ==========================  ==========================
Setup, func, SS / TT / FF         +10.1 / +49.3 / +66.8 ps    +6.4 / +56.9 / +74.5 ps
Hold, SS / TT / FF                +7.8 / +6.9 / +3.1 ps       +8.7 / +6.0 / +3.0 ps
Port register skew, worst         39.3 ps (``clk``, FF)       26.7 ps (``clk``, SS)
Clock pin slew at TT              37.2 ps                     30.3 ps
Static drop, worst rail           0.62% (4.33 mV)             0.80% (5.63 mV)
Power, workload at TT             75.8 mW                     75.9 mW
Cells, cell area                  36,449, 6,441.0 um2         37,089, 6,510.6 um2
Wire length                       365,334 um                  370,944 um
DRC, router violations            0, 0                        0, 0
================================  ==========================  ==========================

The hold and delay cells, sorted by ``make hold-census`` on the final
databases: 5,392 cells of 527.3 um2 in base and 5,984 of 593.0 um2 in r2.
