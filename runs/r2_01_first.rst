First pass of the second revision
=================================

This run took the frozen netlist through every stage on the ``r2`` outline,
with the flow at commit ``69dd0ea`` (``make finish REV=r2 THREADS=6``): the
clock stage's leaf buffer moves, and the first ECO round as it stood before
its legalization locked the unchanged cells and before the second ECO round
existed. It ran on 6 threads beside the base outline's run.

Outline
-------

The floorplan cedes 0.09 x (17,850 - 5,267) / 211.896 = 5.34 um along the
north edge (*Hash join engine plan*, section Outline)::

    floorplan: r2 cedes 5.34 um, core 211.896 x 78.90 um, die 216.216 x 83.22 um

The rows fill 78.84 um of that core (292 rows of 0.27 um). Pins are placed
from the base outline: ``make check-pins`` found all 130 west, 87 south and
228 east pins at their base coordinates and the 108 north pins at their base
x positions on the new north edge.

=========================  ==========================================
Stage                      Result
=========================  ==========================================
Placement, ideal clocks    +2.0 ps, 48.6% utilization, band 52.6%
Clock trees and repair     149 leaf buffers moved (55.7 um at most),
                           38,466 cells, -4.3 ps setup, +0.4 ps hold
Global route and repair    0 overflow (26.4% of the resource),
                           -5.7 ps setup, +0.6 ps hold, 39,558 cells
Detailed route             78 minutes on 6 threads, 0 violations
Extracted                  -24.4 ps setup, -6.9 ps hold
ECO                        sizing to +12.4 ps in the functional mode,
                           10 clock drivers resized, 253 delay cells,
                           5,694 nets of 2,919 cells rerouted in 55
                           minutes, 0 violations
Final                      39,811 cells and 4,000 taps
=========================  ==========================================

The flow's setup figures include the scan enable's paths at the clk period,
which sign-off does not time.

Sign-off
--------

The first whole run (``signoff run signoff/hje.toml -D rev=r2 -j 6``)
passed every check but two, neither of them on the design::

    fail pending/slew/*/TT: nothing fails under the pending row hje:clocks:slew/*/TT: remove the row
    error run: runs/signoff.csv has no row for hje-r2: run once with --record, and commit it

Its figures: setup +2.2 ps, hold +1.4 ps, 76.1 mW, 1.100 G tuples/s and a
latency of 17 cycles. The base outline's clock slew item no longer failed
here, so its pending row was removed, and the run was repeated with
``--record`` (``signoff run signoff/hje.toml -D rev=r2 -j 5 --record``)::

    SIGNOFF PASS hje-r2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Project checks on the final database and netlist: SLVT 5.98% of 39,811
cells, scan shift 8 of 8 chains, and the floorplan check 10 passed and one
failed::

    check: FAIL utilization (r2, routed, 58.2% of the free area, target 56.0% +-2)

The r2 layout holds 6,657 um2 of cells and taps (6,546 um2 of cells), 3.0%
more than the 6,466 um2 that the outline was sized for, in 11,439 um2 of free
area; the extra area is mostly delay and repair cells. The band above the
macros is at 62.8%, under its 65% limit. This miss is open.
