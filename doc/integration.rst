Integration notes
=================

The engine ``hje`` is one flat hard block with nine SRAM macros, and the chip
places it in eight copies. Each copy takes probe tuples from the
scan-and-filter block to the west, sends results to the aggregation block to
the east, takes table loads from the DMA to the south and is configured over
AXI4-Lite from the north. Two revisions are built from the same netlist and
constraints: ``base``, and ``r2``, which cedes a band along the north edge to
the decompression block. You place, time, route and verify either revision
from the views listed under Views below, without running the flow. The port
rules are in the interface specification (*Hash join engine interface*).

Neighbours
----------

=======  ===================  =================================================
Edge     Neighbour            What it must do
=======  ===================  =================================================
West     Scan and filter      Drive ``probe_valid`` and ``probe_data`` as a
                              valid/ready link. ``probe_ready`` comes from a
                              register and never depends on ``probe_valid``.
East     Aggregation          Hold ``result_peer_up`` low while in reset. Send
                              no credit while ``result_up`` is low. Once it
                              rises, send one credit for each free buffer
                              entry, then one for each entry freed. Keep every
                              tuple that comes while out of reset, also before
                              the first credit.
South    Table-load DMA       Send loads in the segment format, with
                              ``load_first`` on each header and ``load_last``
                              on each final data word. Reload the tables after
                              every ``rst_n``.
North    Host register bus    AXI4-Lite with a 12-bit address, one transaction
                              at a time, write address and data offered
                              together.
=======  ===================  =================================================

For full rate the east neighbour's buffer must return credits fast enough.
The engine sends a tuple every cycle once it holds four credits more than the
neighbour's delay, in cycles, from taking a tuple to returning its credit.

Pins
----

Every pin is on the die edge, M4 on the west and east edges and M5 on the
north and south edges. The coordinates below are pin centres in um, and
doc/hje_base_pins.csv and doc/hje_r2_pins.csv give every pin.

==========================  =====  =====  ===========================================
Ports                       Edge   Pins   Position
==========================  =====  =====  ===========================================
``probe_*``                 West   130    x 0.120, y 3.468 to 78.396
``result_*``                East   228    x 211.992, y 3.324 to 78.540
``load_*``                  South  68     y 0.120, x 10.860 to 104.364
``rst_n``, ``clk``          South  2      y 0.120, x 105.420 and 106.188
``scan_*``                  South  17     y 0.120, x 137.964 to 196.140
``s_axi_*``                 North  106    x 64.044 to 148.092
``axi_clk``, ``axi_rst_n``  North  2      x 105.660 and 106.428
==========================  =====  =====  ===========================================

Release 1.2 re-sized the outline to the netlist (*Hash join engine plan*,
section Outline): the die is 4.1 um narrower than in releases 1.0 and 1.1
(216.216 um) and as high, so the west and east pins keep their heights,
the east pins move 4.1 um west with the edge, and the north and south pins
keep their order and spacing rules at new x positions. A chip built around
release 1.1 must move its east neighbour and its north and south wires.

The base die is 212.112 x 88.560 um and the ``r2`` die 212.112 x 83.260 um,
with the same origin. In ``r2`` a band of 5.30 um along the north edge, 9% of
the base block's free area, belongs to the decompression block. Only the
north edge changes: its pins move down with it from y 88.440 to y 83.140, and
keep their order and x positions. The west, south and east pins have the same
coordinates in both revisions. The west and east pins end below 78.6 um, so
no pin of either revision lies in the band, and either revision fits the same
chip without moving a west, south or east wire.

Clocks
------

``clk`` (909 ps) enters on the south edge at x 108.252 um and ``axi_clk``
(1818 ps) on the north edge at x 107.724 um. ``axi_clk`` must be divided
from ``clk`` outside the engine, with its rising edges on every second
``clk`` edge. Every path between the two clocks is timed as synchronous, so
the two edges must reach their pins together, within the window given in the
figures below. The window is the crossings' own slack at each corner, after
the block's uncertainty.

Each tree's insertion delay runs from its pin to the register and macro clock
pins, without a driving cell at the pin and without derates. Balance your tree
so that the pin sees each edge early by the mean insertion, which clocks the
engine's registers together with the neighbours'. The timing models give
the same insertion range as ``min_clock_tree_path`` and
``max_clock_tree_path`` on each clock pin.

The port budgets are given in the interface specification, section Port
timing, and count from that mean arrival. The constraints drive each input through ``BUFx4_ASAP7_75t_R`` and
load each output with 5 fF, which stands for a neighbour's port buffer and a
short wire into one flip-flop.

Resets
------

Both resets are active low and synchronous to ``axi_clk``. Drive each from a
register on ``axi_clk`` placed near the engine, so that it changes within
250 ps of the rising edge as the engine's registers see it. The ready outputs
are gated by the reset pins themselves, so they fall through logic alone
after a reset pin falls (up to 250 ps at SS in the base and 320 ps in
``r2`` in release 1.0's layouts; in release 1.1 sign-off read these paths'
output budgets met by +22.3 ps in base and +21.5 ps in ``r2`` at SS). The timing models hold these paths as combinational arcs from
``rst_n`` and ``axi_rst_n``.

===============  =============================  ================================
Reset alone      Live again (edges A and B as   What the neighbours must do
                 in *Hash join engine
                 interface*, section Resets)
===============  =============================  ================================
``rst_n``        ``load_ready`` and             The host writes the masks while
                 ``result_up`` at A + 4, the    STATUS.idle is high. The DMA
                 AXI readies at A + 6,          sends the whole load again,
                 ``probe_ready`` after a clean  including any segment that the
                 load                           reset cut. The east neighbour
                                                sends credits again once
                                                ``result_up`` rises.
``axi_rst_n``    The AXI readies at B + 8       Reset the host's AXI master
                                                with it. Traffic, tables and
                                                masks are unchanged.
===============  =============================  ================================

Power
-----

``VDD`` and ``VSS`` are the block's M7 straps, 20 of each, 0.544 um wide at a
pitch of 10.8 um. The ``VDD`` straps start at x 3.560 and the ``VSS`` straps
at x 2.888, and all run from y 2.151 to 86.409 um in the base and to
81.009 um in ``r2``. The block uses nothing above M7.

Drop M8 straps of both nets across the block, with a via array on every M7
strap of the same net that they cross, and join them to M9 straps that reach
the bumps. The ASAP7 platform of OpenROAD-flow-scripts gives M8 and M9 no
resistance, so set their layer resistance before you analyse the grid.

The static drop limit is 3% of 0.7 V on each rail for the engine and the chip
together, because the two drops add. The block's own drop is measured from
its M7 straps, held at the supply along their whole length, at the
workload's power with 4 mW for each 256x64 and 2.5 mW for each 256x32 macro.
The rest of the 3%, given in the figures below, is left to your grid,
including the drop along each M7 strap between your vias.

Scan
----

Eight chains shift while ``scan_en`` is high, at up to 100 MHz with both
clocks at 10 ns. Each chain holds the registers of one clock domain, and the
reset register stages are on none. Every scan flip-flop inverts, so a chain of
odd length returns its pattern inverted. The chains are the same length in
both revisions. Which registers a chain holds follows each revision's
placement, and their order its clock tree: the clock stage orders each
chain leaf by leaf along the tree, so that most links join two flip-flops
on one leaf. ``make clock`` writes the order of each chain, from ``scan_in`` to
``scan_out``, to build/hje/REV/reports/scan_chains_clock.txt, and ``make
signoff`` shifts a pattern through every chain of the final netlist. It
passed on all eight chains of both revisions in release 1.3 (runs 56 and
57), release 1.2 (runs 52 and 53) and release 1.1 (runs 45 and 47), chains in tree order, and in release 1.0 (chains stitched by
location). Fault patterns for the chip's tester must follow the order of
the layout that they test. From release 1.2 the chains also hold the 72
spare flip-flops (70 on ``clk``, 2 on ``axi_clk``), ten more on chain 0
and chains 1 to 6 each and two more on chain 7 than in release 1.1.

=======  =========  =========  ================  =================  ==========
Chain    Domain     Registers  Input             Output             Output
=======  =========  =========  ================  =================  ==========
0        clk        1,377      ``scan_in[0]``    ``scan_out[0]``    Inverted
1 to 6   clk        1,378      ``scan_in[1:6]``  ``scan_out[1:6]``  True
7        axi_clk    101        ``scan_in[7]``    ``scan_out[7]``    Inverted
=======  =========  =========  ================  =================  ==========

The scan ports keep the probe link's 360 ps budget in both modes. A shift
leaves the engine's state undefined, so assert ``rst_n`` and ``axi_rst_n``
after it. Tie ``scan_en`` to 0 in functional use, as the functional timing
models assume.

Spare cells
-----------

From release 1.2 each revision carries 36 clusters of spare cells, 792
cells and 70.3 um2 in all, for a late functional fix made in the metal
layers alone (*Hash join engine plan*, section Spare cells). Every cluster
holds the same 22 LVT cells, laid in two adjacent rows and fixed (FIRM):

==========================  =====  ==========================================
Cell                        Count  Held by
==========================  =====  ==========================================
NAND2xp5_ASAP7_75t_L        4      both inputs on the cluster's TIEHI
NOR2xp33_ASAP7_75t_L        4      both inputs on the cluster's TIELO
INVx1_ASAP7_75t_L           4      TIELO
BUFx2_ASAP7_75t_L           2      TIELO
AOI22xp5_ASAP7_75t_L        2      all inputs on TIEHI
OAI22xp5_ASAP7_75t_L        2      all inputs on TIELO
SDFHx1_ASAP7_75t_L          2      D on TIELO, SE on ``scan_en``, SI and QN
                                   on a scan chain, CLK on the clock tree
TIELOx1_ASAP7_75t_L,        1 + 1  drive ``spare_cNN_lo`` and
TIEHIx1_ASAP7_75t_L                ``spare_cNN_hi``
==========================  =====  ==========================================

In both revisions: 144 NAND2, 144 NOR2, 144 INV, 72 BUF, 72 AOI22, 72
OAI22, 72 flip-flops, 36 TIELO and 36 TIEHI. Each cell is named
``spare_cNN_<kind><n>`` (``spare_c00_nand20``, ``spare_c12_flop1``,
``spare_c05_tiehi``), so ``spare_*`` finds them all. Ten clusters sit at
the registers of the logic most likely to change, 24 on a grid of 8
columns by 3 rows over the band above the macros, and one in each strip
beside the macro row. The table gives each cluster's centre in the
release 1.3 layouts, from ``make spare-report`` (scripts/spare_table.py
on the layout's spare cells); a cluster spans about 3.7 x 0.54 um.

=========  ===============  =======  ================  ==============
Cluster    Serves           Clock    Base centre (um)  r2 centre (um)
=========  ===============  =======  ================  ==============
spare_c00  axi slave        axi_clk  106.8, 84.8       105.3, 79.7
spare_c01  axi readout      clk      95.7, 81.3        94.8, 75.6
spare_c02  stage1 control   clk      58.2, 61.0        51.8, 61.0
spare_c03  stage1 counters  clk      79.0, 76.7        64.9, 73.4
spare_c04  stage2 control   clk      118.5, 61.8       115.3, 63.5
spare_c05  stage2 counters  clk      79.5, 75.6        66.2, 74.0
spare_c06  stage3 control   clk      163.5, 63.2       157.7, 60.8
spare_c07  stage3 counters  clk      95.7, 77.0        79.4, 75.9
spare_c08  result credits   clk      98.3, 65.9        86.8, 62.4
spare_c09  load parser      clk      71.5, 67.8        76.5, 64.3
spare_c10  grid 0 0         clk      15.8, 53.5        15.8, 52.4
spare_c11  grid 0 1         clk      41.8, 53.5        41.8, 52.4
spare_c12  grid 0 2         clk      67.7, 53.5        67.7, 52.4
spare_c13  grid 0 3         clk      93.7, 53.5        93.7, 52.4
spare_c14  grid 0 4         clk      119.7, 53.5       119.7, 52.4
spare_c15  grid 0 5         clk      145.7, 53.5       145.7, 52.4
spare_c16  grid 0 6         clk      171.6, 53.5       171.6, 52.4
spare_c17  grid 0 7         clk      197.6, 53.5       197.6, 52.4
spare_c18  grid 1 0         clk      15.8, 65.3        15.8, 62.6
spare_c19  grid 1 1         clk      41.8, 65.3        41.8, 62.6
spare_c20  grid 1 2         clk      67.7, 65.3        67.7, 62.6
spare_c21  grid 1 3         clk      93.7, 65.3        93.7, 62.6
spare_c22  grid 1 4         clk      119.7, 65.3       119.7, 62.6
spare_c23  grid 1 5         clk      145.7, 65.3       145.7, 62.6
spare_c24  grid 1 6         clk      171.6, 65.3       171.6, 62.6
spare_c25  grid 1 7         clk      197.6, 65.3       197.6, 62.6
spare_c26  grid 2 0         clk      15.8, 77.5        15.8, 72.9
spare_c27  grid 2 1         clk      41.8, 77.5        41.8, 72.9
spare_c28  grid 2 2         clk      67.7, 77.5        67.7, 72.9
spare_c29  grid 2 3         clk      93.7, 77.5        93.7, 72.9
spare_c30  grid 2 4         clk      119.7, 77.5       119.7, 72.9
spare_c31  grid 2 5         clk      145.7, 77.5       145.7, 72.9
spare_c32  grid 2 6         clk      171.6, 77.5       171.6, 72.9
spare_c33  grid 2 7         clk      197.6, 77.5       197.6, 72.9
spare_c34  west strip       clk      6.8, 23.2         6.8, 23.2
spare_c35  east strip       clk      204.6, 23.2       204.6, 23.2
=========  ===============  =======  ================  ==============

The spare flip-flops clock from the clock their neighbours use and are
already sinks of the tree, balanced with them; they count in the chain
lengths above. The other spares are dont_touch, and no spare output drives
anything. The project's floorplan check holds all of this on every built
layout.

A metal-only fix takes the spares nearest the change: it disconnects the
inputs it needs from the cluster's tie net and connects them, and the
spare's output, to the functional nets, in metal and vias only; a spare
flip-flop's D takes its new input, and its QN keeps feeding the next scan
flip-flop besides its new loads. Only the changed nets are rerouted, every
cell stays where it is, and the clock tree keeps its cells and sinks, so
a ``[frozen]`` comparison with the release's database holds the base
layers and the tree. A constant comes from the cluster's TIEHI or TIELO.
Spare inputs that the fix does not use stay on their ties.

Views
-----

``make views`` (``make views REV=r2`` for the second revision) writes the
views from the finished database into build/hje/REV/views/. It never runs a
flow stage, so build the layout with ``make finish`` first.

=================================  =====================  ====================================
View                               Committed              Content
=================================  =====================  ====================================
hje.gds                            no                     The finish stage's GDS. The fakeram
                                                          macros have no layout in the kit and
                                                          are black boxes in it.
hje.lef                            views/REV/hje.lef      Size, every signal pin on its layer,
                                                          ``VDD`` and ``VSS`` on the M7 straps,
                                                          M1 to M7 and the implants blocked whole
hje.v, hje_supply.v                no                     Netlist without and with supply pins
hje_slow.lib, hje_typical.lib,     views/REV/             Timing model at SS, TT and FF, in the
hje_fast.lib                                              functional mode
hje.spef                           no                     Parasitics of the block's nets
hje_func.sdc, hje_shift.sdc        no                     Clocks, port budgets, drivers, loads,
                                                          derates and case analysis of each mode
=================================  =====================  ====================================

Times are in ps and capacitances in fF, as in the ASAP7 Liberty files, and
the SDC files carry no ``set_units``. The ASAP7 platform ships one set of
extraction rules with a single corner, so no separate slow or fast RC corner
can be extracted. hje.spef serves both the slow and the fast corner, as it
does in sign-off.

Each timing model is written in a session with only its own corner loaded,
from the extracted parasitics, with ``scan_en`` at 0. It counts no driving
cell at any input, so your own drivers are timed at the top. It carries no
derate and no clock uncertainty, so apply the chip's own to it. Its clock to
output is the late arrival, and the early one lies lower (see the figures).
Allow for that at the hold checks of the inputs that the engine drives, or
time those paths flat. For a flat run, read hje.v and hje.spef (with
``-path`` and the instance name) into the chip's timing.

Every port is registered next to its pin, so no port arc of the models passes
through an SRAM. The block's paths into and out of the macros were signed off
on the macros' typical-only Liberty view, derated by 10%, and are an
estimate in that measure.

A check of the project compares every arc of each model with the block's own
timing at that corner on the same parasitics: setup and hold at each input,
clock to output at each output, the reset arcs and the clock tree paths, for
each clock. Each must agree within 2% or 1 ps. The block is timed without a
driving cell, derates or uncertainty, as the model is, and an output table is
read at the constraints' 5 fF plus the model pin's own capacitance, as a top
reads it. ``make views`` runs the check and fails on any difference, a
missing arc or a line that it cannot read, and ``make test-model-check``
shows it failing on a model with one changed arc.

The views in views/base and views/r2 were written by ``make views`` from
the layouts of release 1.3, which the flow built at ``5f448e9`` (runs 56
and 57), and committed with them.
Sign-off's ``rebuilt`` check holds them equal to the views that ``make views``
builds, so after a new layout you copy them with ``make copy-views`` (with
``REV=r2`` for the second revision).

Figures
-------

The figures below come from ``make views`` (its block timing and clock
pin window) and, for the drop, from the whole sign-off run (``make
signoff``), on the release 1.3 layouts that the flow built at ``5f448e9``:
base on 8 threads (run 56) and ``r2`` on 6 (run 57), both SIGNOFF PASS.
The committed views are those of these two layouts. Insertion is the
block's clock tree arc to its registers on the rising edge: the mean, with
the range in parentheses.

==========================================  =======================  =======================
Figure                                      Base (run 56)            ``r2`` (run 57)
==========================================  =======================  =======================
``clk`` insertion at SS                     233.9 (199.9 to 266.0)   228.2 (199.9 to 277.4)
``clk`` insertion at TT                     176.9 (152.8 to 209.3)   171.9 (153.2 to 223.1)
``clk`` insertion at FF                     145.6 (124.6 to 179.9)   141.1 (123.9 to 194.1)
``axi_clk`` insertion at SS                 254.3 (246.2 to 262.2)   253.8 (245.3 to 264.2)
``axi_clk`` insertion at TT                 187.2 (181.0 to 193.0)   186.8 (180.3 to 195.1)
``axi_clk`` insertion at FF                 148.2 (143.0 to 152.9)   147.8 (142.1 to 155.0)
``axi_clk`` pin edge after ``clk``'s        -10.3 to +16.5           -20.7 to +6.6
Clock to output, latest at SS               592.0 (``s_axi_*``)      592.4 (``s_axi_*``)
Clock to output, earliest at FF             202.2 (``result_*``)     204.2 (``result_*``)
Early clock to output under the model's     up to 129.5 at SS        up to 126.6 at SS
                                            (``s_axi_bvalid``)       (``s_axi_rvalid``)
Static drop, worst rail                     2.03% (14.2 mV)          1.76% (12.3 mV)
Drop left to the chip                       0.97% (6.8 mV)           1.24% (8.7 mV)
Model check, arcs within 2% or 1 ps         1,658 of 1,658 at each   1,658 of 1,658 at each
                                            corner                   corner
==========================================  =======================  =======================

Times are in ps. The clock to output of each interface at each corner is
printed by ``make views``. The row of the ``axi_clk`` pin edge is the
window, over every corner, in which the crossings between the two clocks
inside the block keep their setup and hold slack: ``axi_clk`` may reach
the block's pin at most 16.5 ps (base) or 6.6 ps (``r2``) after ``clk``'s
edge, so balance it slightly early. The early clock to output of
``s_axi_bvalid`` and ``s_axi_rvalid`` lies far under the models' late
figure, so time the host's hold on them from the early figure that
``make views`` prints, not from the model. Release 1.2's figures (runs 52
and 53) are in this document as committed at ``da2457b``, release 1.1's
at ``9513a68``.
