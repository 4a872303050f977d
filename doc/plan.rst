Hash join engine plan
=====================

The engine ``hje`` joins a stream of 128-bit probe tuples against three hash
tables, one per stage, and sends the widened tuples east on a credit link. It
is one flat level in ASAP7 with nine SRAM macros, clocked at 1.1 GHz (909 ps).
A second revision, ``r2``, is built from the same frozen netlist, constraints
and targets on an outline that gives up a band along the north edge.

What you see at the ports and registers is specified in the interface
specification (*Hash join engine interface*), which also fixes the tuple, table
and load formats, each reset's effect and the outcome wherever requests meet.
That document overrides this plan where the two differ, and this plan does not
repeat it.

The engine is kept flat. Its three stages differ in width, so a hardened stage
could not be reused, and a flat level lets the tuple bus and the freeze trees
cross stage boundaries without boundary budgets.

Units
-----

=================  =================  ========================================
Unit               Module             Function
=================  =================  ========================================
Probe input        ``probe_input``    Two-entry skid buffer on the west link,
                                      registered ``probe_ready``
Join stage (x3)    ``join_stage``     Hash, directory read, entry read,
                                      compare, append, freeze, stage counters
Hash               ``key_hash``       H3 hash of the stage's key with its nine
                                      32-bit masks
Output queue (x3)  ``tuple_queue``    ``QUEUE_DEPTH`` entries of flip-flops,
                                      registered read port, free-entry count
Result output      ``result_output``  Registered east link, credit counter,
                                      ``result_up``
Table load         ``table_load``     Load parser, drain of the engine, SRAM
                                      writes
Registers          ``axi_regs``       AXI4-Lite slave, masks, STATUS,
                                      registered counter read-out
SRAM wrappers      ``sram_256x32``,   Macro instance, held address
                   ``sram_256x64``
Other wrappers     ``clock_gate``,    Kit cells for clock gating and the reset
                   ``reset_sync``     register stages
=================  =================  ========================================

Only the wrappers name kit cells or macros. ``QUEUE_DEPTH`` is the sizing
parameter (6 to 8, planned 8). It was set at the first synthesis to bring the
cell count nearest the planned size. The specification's first estimate of
about 48,000 cells was corrected at that synthesis to about 30,000 with the
queues at their full depth of 8 (29,317 cells), and the limit on cells is
twice that, 60,000. The routed engine holds about 39,000 cells with taps,
clock trees and hold cells, and nothing is added to reach a count.

Data flow
---------

A probe enters through the skid buffer and passes stages 1, 2 and 3 in turn.
Stage *s* hashes key *s* to one of 512 buckets, reads the bucket's offset and
count from its directory, reads the bucket's slots two at a time, and appends
the payload of each slot whose key matches. The bus therefore widens from 128
bits to 160, 192 and 224 bits. A tuple with no match is dropped in that stage,
and a tuple with *k* matches leaves it as *k* tuples. Each stage writes into an
output queue, whose read register feeds the next stage (or, after stage 3, the
result register).

=====  ============================================  ==========================
Cycle  Work                                          Registered at the end
=====  ============================================  ==========================
C0     Previous queue's read register (or the skid   Directory address in the
       buffer), H3 hash, held-address mux,           macro and its copy, tuple,
       directory address                             hash bit 0
C1     Directory data, half select, offset and       Entry rows in the macros
       count, bank rows of the first pair, bank      and their copies, offset,
       swap, held-address mux                        count
C2     Entry data, compare both keys, mask by        Match flags, two payloads
       count
C3     Pick one match, append its payload            Queue entry
Q      Queue read port                               Read register
=====  ============================================  ==========================

Only the first pair of a bucket passes the add in C1. Later pairs are addressed
from a registered pair counter. The stage writes at most one tuple a cycle, and
the second match of a pair waits in a one-entry hold register while the next
pair is read.

Memories
--------

Each stage has one directory (``fakeram7_256x32``, 8.36 x 42 um) and two entry
banks (``fakeram_256x64``, 16.72 x 42 um). The directory holds two buckets a
word. Slot *e* lies in bank *e*\ [0] at row *e*\ [8:1], so the two slots of a
pair are always in different banks and are read in one cycle. For the first
pair, bank 1 reads row offset[8:1] and bank 0 reads row offset[8:1] +
offset[0], and the bank swap puts the two slots back in order. The add is
therefore an 8-bit increment, because bit 0 of the offset only selects the
bank.

The address pins are driven combinationally in C0 and C1, so on a frozen edge
they already carry the next tuple's address. Each SRAM wrapper therefore keeps
a registered copy of its address, loaded on every edge on which the stage
advances, and drives the copy onto the pins through a 2:1 mux while the stage
is frozen. This costs 24 flip-flops and 24 mux bits a stage and one mux level
in C0 and C1.

The macros have a typical-only Liberty view, which is derated by 10%. Read data
is 218 ps after the clock (240 ps derated), and setup and hold are 50 ps on all
inputs (55 ps derated). Read data is valid only in the cycle after a read with
``ce_in`` high. Every figure in this plan that rests on these numbers is an
estimate. The kit's simulation model ORs a write into the array, so simulation
uses a behavioural model of each macro kept in the project.

Cost of a probe
---------------

A tuple holds its stage for at most the bound in cycles that *Hash join
engine interface*, section Cost of a probe, gives for a bucket laid out in the
split order. The requirement is max(1, *k*) for *k* matches. The two banks are single-port and 64 bits wide, so they deliver
two slots a cycle, and a bucket of more than 2 max(1, *k*) slots takes longer
on any design with these nine memories. The specification states the bound as a
known deviation (finding R3 of the design review).

The split order places equal keys in different pairs, which lets one hold
register carry every second match. In the sorted order, a bucket of 16 slots
whose first 8 entries match takes 11 cycles instead of 8 (finding S6).

Throughput and latency
----------------------

At one match a stage, with at most two slots a match, no backpressure and
enough credits, every stage takes a tuple each cycle and the engine sends one
tuple a cycle. At 909 ps that is 1.1 G tuples/s. The throughput goal is met
only at a full tuple a cycle (0.999 tuples a cycle gives 1.099 G tuples/s), so
the workload run must not lose a single cycle in its measuring window.

On a randomly filled table (512 keys in 512 buckets) the bucket of a matching
key holds that key's slot plus a number of others that is close to Poisson with
a mean of 1. It holds three or more slots 26% of the time. The mean cost is
then 1.28 cycles a tuple, and the engine reaches about 0.78 tuples a cycle.
This figure is a calculation for probes that all match. The random case of the
bench also has probes that miss in some stage (14% of them), which cost a
cycle and give nothing, so the reference model's stage-1 cost bounds that case
at 0.650 tuples a cycle.

With single matches and no backpressure a probe spends 1 cycle in the skid
buffer, 5 cycles in each stage (C0 to C3 and the queue read register) and 1
cycle in the result register, which gives 1 + 3 x 5 + 1 = 17 cycles against the
required 21. The four spare cycles are kept for retiming C0 or C1 if placement
shows that they need it.

Flow control and freeze
-----------------------

A stage's credit is its queue's count of free entries and nothing else. A probe
with more matches than ``QUEUE_DEPTH`` then drains one tuple for each entry
freed. A credit that also subtracted the tuples in C1 to C3 would go negative
for such a probe and freeze the stage for good (finding R2).

When C3 holds a tuple and its queue is full, the whole stage freezes on the
next edge. The pipeline registers hold, and the three macros keep ``ce_in``
high and read their held addresses again, so the read data is still valid in
the cycle after the freeze. Without the held address, the frozen edge would
read the next tuple's words and the tuples in C1 and C2 would lose their
matches (finding R1).

A freeze registered from the current state would act one edge late and write
into a full queue. The freeze flip-flops are therefore loaded with the next
cycle's condition, computed from the next-state values of C3 valid and of the
free count. The read that enters the free count comes from the freeze flip-flop
of the next stage. The enable tree starts at replicated freeze flip-flops, and
no freeze path crosses more than one stage boundary.

The result output sends one tuple a cycle while it holds a credit. Credits,
``result_up`` and ``result_peer_up`` follow *Hash join engine interface*,
section Result link. While ``result_peer_up`` is low the engine clears its
credits, sends nothing and holds ``result_up`` low, so a reset of the east
neighbour alone cannot lead to an overfilled buffer (finding S5).

Loads and probes never reach a memory in the same cycle. Any word on the load
link closes the probe port and starts the drain, and ``load_ready`` rises only
once ``probe_ready`` has been low for a cycle and the engine, its skid buffer
and its queues are empty (findings R5 and S1). The tables count as not valid
after ``rst_n`` and after any load word until a load ends cleanly, so no probe
is joined with zero masks or against half-written tables (finding S2).

Clocks, modes and resets
------------------------

=============  =========  =====================================================
Clock          Period     Source
=============  =========  =====================================================
``clk``        909 ps     Engine clock
``axi_clk``    1818 ps    Divided from ``clk`` outside the engine, rising edges
                          aligned with every second ``clk`` edge
=============  =========  =====================================================

Every path between the two clocks is timed as synchronous. Uncertainty is 27 ps
for setup and 8 ps for hold on both clocks, with 5% derates on cells and nets.
Setup is met at SS (0.63 V, 100 C) and hold at every corner.

==========  ==============================  =============
Mode        Clocks                          ``scan_en``
==========  ==============================  =============
``func``    ``clk`` 909 ps,                 0
            ``axi_clk`` 1818 ps
``shift``   ``clk`` and ``axi_clk`` 10 ns   1
==========  ==============================  =============

Eight scan chains (``scan_in[7:0]``, ``scan_out[7:0]``) are stitched by
location, with one clock domain per chain and the reset register stages left
out. The clock gates are ``ICGx1`` cells with their test enable on ``scan_en``.
A shift leaves the state undefined, so a reset of both domains follows it.

Both resets are synchronous to ``axi_clk`` and change within 250 ps after its
rising edge. Each passes through two register stages in its own domain, and
every other register uses a synchronous reset from those stages, because the
ASAP7 scan flip-flops have no asynchronous reset. Queue storage and pipeline
data registers are not reset. A synchronous reset acts one edge late, so
``probe_ready``, ``load_ready``, ``result_valid``, ``result_up`` and the AXI
readies are gated after their flip-flops by the reset pins themselves. The
paths from the reset pins to those gates and to the first register stage are
timed as ordinary single-cycle paths from ``axi_clk``. The AXI slave counts
every handshake from the gated value on the pin, not from its own ready
flip-flop, so a request that the pin refused is never answered (finding S3).

An earlier scheme asserted both resets asynchronously and gated the outputs
with the asynchronous reset. Such an assertion could reach ``probe_ready`` and
``result_valid`` at any point in the cycle, including just before a running
neighbour's clock edge. A maximum-delay constraint bounds only the length of
that path, not the time at which it starts, so the synchronous scheme replaced
it (finding S4). Each reset's effect and the first live edge of each port are
given in *Hash join engine interface*, section Resets.

Floorplan
---------

Outline
~~~~~~~

Utilization is standard-cell area (taps included, fill and decap excluded) over
the core area less the macro area. The outline is sized for 51%.

=========================  =====================================  ============
Item                       Arithmetic                             Result
=========================  =====================================  ============
Macros                     3 x 8.36 x 42 + 6 x 16.72 x 42         5,267 um2
Cells after scan           Estimate below, with about 9,000 scan  6,500 um2
                           flip-flops at 3,300 um2
Free area at 51%           6,500 / 0.51                           12,745 um2
Core area                  12,745 + 5,267                         18,012 um2
Core at 2.5:1              sqrt(2.5 x 18,012) by 18,012 / 212     212 x 85 um
=========================  =====================================  ============

This is the trial outline. It rests on estimates, and the outline and all pin
coordinates are fixed from the real area of the scan-inserted netlist at RTL
freeze, when the outline joins the locked limits.

The first scan-inserted netlist came to 5,413 um2 of cells, and the trial
outline was sized from it (200.23 x 79.92 um core, with each channel and end
strip 1 um under the widths above). The clock trees, hold buffers and repair
then added 18%, and the routed trial outline held 6,367 um2 of cells and
99 um2 of taps, 60.3% of its free area. The outline is therefore sized from
the routed cell area, and it is fixed here at RTL freeze:

=========================  =====================================  ============
Item                       Arithmetic                             Result
=========================  =====================================  ============
Routed cells, taps         6,367 + 99                             6,466 um2
Free area at 51%           6,466 / 0.51                           12,678 um2
Core area                  12,678 + 5,267                         17,945 um2
Core at 2.5:1              on the placement grid (0.216 x 2.16)   211.90 x 84.24 um
Core aspect                211.90 / 84.24                         2.52:1
Die                        core and 2.16 um margin on each side   216.22 x 88.56 um
Die area                   216.22 x 88.56                         19,148 um2
Macro row                  125.4 + 3 x (12 + 8) + 8 + 12          205.4 um
``r2`` band                0.09 x (17,850 - 5,267) / 211.90       5.34 um
``r2`` core                211.90 x (84.24 - 5.34)                211.90 x 78.90 um
``r2`` die                 216.22 x (88.56 - 5.34)                216.22 x 83.22 um
=========================  =====================================  ============

The project's floorplan check holds the routed utilization of the free area
to 51% in the base and 56% in ``r2`` (the same cell area in the smaller
core), within 2 points either way. Two points are about 4% of the cell
area, twice the spread of the routed runs of one netlist so far (6,466 to
6,614 um2 of cells and taps in the run table), which the hold, clock and
repair cells make. A miss beyond it means that the outline no longer fits
the netlist. At placement the check allows up to 2 points over the
target.

With the scan chains restitched along the clock trees and the hold cells
that this saves, the base run at ``437a945`` routed 6,150 um2 of cells and
taps, 48.9% of the free area, under the check's 49% floor (run record *Scan
restitching and power recovery, release 1.1*), and the base record run at
``46af02d``, which passed sign-off, routed 6,022.9 um2 of cells, 48.8%.
Release 1.1 (flow at ``c7c9ce0``) routed 6,053.3 um2 in base, 49.1%, just
within the floor, and 6,036.5 um2 in r2, 53.8% against r2's 56% +-2 (run
record *Release 1.1 record runs*). Nothing is padded, so r2's miss meant
that the outline no longer fitted the netlist, and the outline is reopened
for release 1.2.

Release 1.2 sizes the outline again, from release 1.1's routed cell area
in base (taps included) and the spare cells (section Spare cells), at 51%
of the free area. The height snaps first, to the 2.16 um grid of the rows
and the macros' M4 pins, and the width then takes the area on the 0.216 um
grid, since snapping the width first and then the height would miss the
area by up to 2.16 um of height. The table fixed at RTL freeze above is
kept as the record of releases 1.0 and 1.1.

=========================  =====================================  ============
Item (release 1.2)         Arithmetic                             Result
=========================  =====================================  ============
Routed cells, taps (1.1)   6,053.3 + 120.1                        6,173.4 um2
Spare cells                36 clusters x 1.954 um2                70.3 um2
Cells to size for          6,173.4 + 70.3                         6,243.7 um2
Free area at 51%           6,243.7 / 0.51                         12,242.6 um2
Core area                  12,242.6 + 5,266.8                     17,509.4 um2
Core height at 2.5:1       sqrt(17,509.4 / 2.5) = 83.69, on the   84.24 um
                           2.16 um grid
Core width                 17,509.4 / 84.24 = 207.85, on the      207.79 um
                           0.216 um grid
Core aspect                207.79 / 84.24                         2.47:1
Free area on the grid      207.792 x 84.24 - 5,266.8              12,237.6 um2
Die                        core and 2.16 um margin on each side   212.11 x 88.56 um
Die area                   212.112 x 88.56                        18,784.6 um2
Macro row                  125.4 + 3 x 20 + 20 + 2 x 1.0 (the     207.40 um
                           least gap between groups)
Gap between groups         (207.79 - 205.4) / 2                   1.20 um
``r2`` band                0.09 x 12,237.6 / 207.792              5.30 um
``r2`` core                207.79 x (84.24 - 5.30), rows 78.84    207.79 x 78.94 um
``r2`` die                 212.11 x (88.56 - 5.30)                212.11 x 83.26 um
``r2`` utilization         6,243.7 / (207.792 x 78.94 - 5,266.8)  56.1%
=========================  =====================================  ============

The die area stays under the locked goal of 19,150 um2. The core loses
4.1 um of width and keeps its height, so the west and east pins keep their
heights, and the pins along the north and south edges move with the
width (section Pins). The macro row still fits, with 1.20 um between
groups, inside the 1 um halos on either side, where 3.25 um stood before.
The taps follow the rows: the trial placement of the new outline put
3,480 taps (101.5 um2) where release 1.1 had 4,120 (120.1 um2), since no
row remains between two groups.

The core's free area is 12,583 um2 on the placement grid, so the routed
trial's cells fill 51.4% of it. The r2 band is 6.0% of the height, and r2
runs at about 57%. The macro row fits with the plan's channel and strip
widths and 3.2 um between groups.

==========================================================  ================
Cells at ``QUEUE_DEPTH`` 8 (estimate)                       Cells
==========================================================  ================
Queues (576 bits x 8, read muxes, enables, read registers)  about 15,000
Stage pipelines, hold registers, held addresses             about 5,000
Hash masks and trees                                        about 2,600
Compare, address, control, counters                         about 3,000
AXI slave, read-out, table load, skid and result registers  about 3,500
Synthesis buffering                                         about 5,000
Total at synthesis                                          about 34,000
After scan, clock tree, hold and repair buffers, taps       45,000 to 50,000
==========================================================  ================

Macro row and channels
~~~~~~~~~~~~~~~~~~~~~~

A macro is 42 um high in an 85 um core, so no macro can stack on another. The
nine macros sit in one row flush with the south core edge, one group per stage
in stage order from west to east. A group is, from west to east:

* bank 0 (MY, pins east),
* channel 1, about 12 um,
* the directory (R0, pins west),
* channel 2, about 8 um,
* bank 1 (R0, pins west).

In these orientations the clock, control and address pins of all three macros
are at their north ends, next to the band above. The directory's read data
leaves at its south end and rises about 40 um through channel 1 to the half
select and add of C1, which sit at the north end of the channels. The directory
must stay R0. Flipped MX, it would put its clock pin 44 um down channel 1,
beyond the 60 ps clock-pin slew limit (finding R14). The macros block M1 to M4,
so signals cross them on M5 to M7.

A strip of about 8 um at the west edge holds the skid buffer, and a strip of
about 12 um at the east edge holds the result register. The row then needs
125.4 um of macros, 3 x 20 um of channels and 20 um of strips, 205.4 um of the
212 um width, and the remaining 6.6 um is spread between the groups.

Band above the macros
~~~~~~~~~~~~~~~~~~~~~

The band above the macros (85 - 42 = 43 um) carries the stage pipelines and the
queues east-west. Queue *s* sits above the east end of group *s*, next to the
C0 of stage *s* + 1. If the placer leaves the macro row to the logic at the
macro pins alone, the band is loaded to about 70% in the base and 80% in ``r2``
(finding R9). The macro-facing logic of each stage (hash masks and trees, C1,
compare, held addresses, pair counter, counters) is therefore guided into its
group's channels, and the utilization of the band alone is budgeted at 65% or
less in ``r2``.

==============================================  ============  ============
Area                                            Base          ``r2``
==============================================  ============  ============
Free area                                       12,753 um2    11,605 um2
Macro row less macros (channels and strips)     3,637 um2     3,637 um2
Band above the macros                           9,116 um2     7,968 um2
Band height                                     43 um         37.6 um
==============================================  ============  ============

With *M* um2 of cells in the macro row, the band holds (6,500 - *M*) um2. The
budget of 65% in ``r2`` needs *M* of at least 6,500 - 0.65 x 7,968 = 1,320 um2,
36% of the macro row. The guided logic is about 800 um2 and the two strips hold
about 250 um2 (480 flip-flops of skid buffer and result register), so *M* is
about 1,050 um2 and the band comes to 60% in the base and 68% in ``r2``. On
these estimates the band is 3 points over its budget. A project script measures
it at placement. If the placed figure confirms the shortfall, about 300 um2
more must be guided into the channels, and the C2 registers and the hold cells
on the macros' write data are the nearest candidates.

If you fall back to ``QUEUE_DEPTH`` 6, which removes about 540 um2, you gain
under a point here. The outline is sized from the netlist at 51%, so it
shrinks with the cells (to about 206 x 82 um), and the band shrinks with it. At
206 um the core also has barely room for the 205.4 um macro row.

Second revision
~~~~~~~~~~~~~~~

In ``r2`` the engine gives the north neighbour a band of 9% of the free area.
That is 0.09 x 12,753 = 1,148 um2, or 5.4 um over the 212 um width, 6.4% of the
height. The utilization becomes 6,500 / 11,605 = 56%. The macro row stays on
the south edge, and the band above it narrows to 37.6 um. Macros and the clock
tree may move, but the west, south and east pins keep their coordinates, and
the AXI4-Lite pins keep their order and x positions on the new north edge.

The figures of this section are those of the RTL-freeze outline of
releases 1.0 and 1.1; release 1.2's band is 5.30 um over a 207.79 um core
(section Outline, second table), and the same script builds it.

The floorplan script builds ``r2`` from the base outline (``REV=r2``): it
sizes the base core, cedes 0.09 x (17,850 - 5,267) / 211.90 = 5.34 um at the
north edge, and places every pin from the base outline, the north pins on
the lower edge. The rows fill 78.84 um of the 78.90 um core. The pin table
doc/hje_r2_pins.csv comes from ``make pin-table REV=r2``, and
``make check-pins`` compares it with doc/hje_base_pins.csv.

Spare cells
~~~~~~~~~~~

From release 1.2 the layout carries spare cells, so that a late functional
fix can be made in the metal layers alone, with every cell of the base
layers left where it is.

*The change a cluster serves.* The logic most likely to change late is
control: an AXI register or counter, a stage's freeze and queue credits,
the result credit counter, the load parser. A typical fix there is a few
gates of decode and gating and a register bit: an 8-bit compare against a
constant with its enable is a tree of seven two-input gates and a few more
of gating, and a sticky flag adds a register and its set and clear. A
cluster holds that, 18 gates and 2 flip-flops. A 32-bit compare or a
counter's saturation, about 31 to 40 gates and a register, takes two or
three clusters. On the trial placement of the base outline, every point of
the band had a cluster within 22 um (Manhattan), 99.8% of it two within
30 um and 93% three within 30 um (the sites in reports/spares.txt against
a 0.5 um raster of the band).

*Mix.* Each cluster holds:

==========================  =====  ===========================  ===========
Kind                        Count  Inputs held by               Area (um2)
==========================  =====  ===========================  ===========
NAND2xp5                    4      TIEHI (output low)           0.233
NOR2xp33                    4      TIELO (output high)          0.233
INVx1                       4      TIELO                        0.175
BUFx2                       2      TIELO                        0.146
AOI22xp5                    2      TIEHI                        0.175
OAI22xp5                    2      TIELO                        0.175
SDFHx1 (scan flip-flop)     2      D and SI as below            0.729
TIELOx1, TIEHIx1            1 + 1  (hold the others)            0.087
Cluster                     22                                  1.954
==========================  =====  ===========================  ===========

NAND and NOR give any function; inverters and a buffer fix polarity and
drive; an AOI22 or OAI22 makes a 2:1 mux or an XNOR bit with two
inverters; the flip-flops carry new state. A fix that needs a constant
takes it from the cluster's tie cells.

*Threshold.* All spares are LVT (``_L``). The threshold is set by implant
layers, which a metal-only change cannot touch, so a spare keeps the
flavour it is placed with. LVT is the flavour that repair chose for 44% of
the cells and is fast enough for a fix on a path near the 909 ps limit;
SLVT would count against the SLVT share held by the project's check and
leaks most; RVT would be too slow for such a path. The flip-flops are the
design's own SDFHx1, also LVT.

*Clock, scan and hold of the spare flip-flops.* The spare flip-flops hang
on the clock tree from the start: each is a sink of the clock that most
of the registers around it use (``clk``, or ``axi_clk`` at the AXI slave),
connected before the tree is built, so that the tree builder balances
them with their neighbours. A clock pin tied off and connected to a leaf
net by the change would add a sink to the tree in the change itself,
which the ``clock_tree`` item of sign-off's ``[frozen]`` check counts
(its cells, places and sinks), load that leaf and shift its other
registers, and leave the new register's skew unknown until then, where
hold could be mended only with spare buffers. On the tree, the change
leaves the tree as it was. The cost is clock power of 72 more sinks among
9,750 registers, 0.7% of them. The spare flip-flops' SE is on
``scan_en``, D is held low, and SI is left to the chain stitcher, so they
sit on the scan chains (9,746 scan flip-flops on the eight chains) and a
register added by a change is already scanned. Their clock pins are not
dont_touch, since the tree builder stops on a dont_touch sink.

*Budget.* 36 clusters of 22 cells: 792 cells and 70.3 um2, 1.2% of
release 1.1's routed cell area. They are cells, so they count in the
cell count and in utilization, and the outline is sized with them
(section Outline). The flow's cell table lists them apart. Their number
comes from the spread below, not from utilization.

*Spread.* 24 clusters stand on a grid of 8 columns by 3 rows over the band
above the macros (about 26 um by 12 um in base), kept 3 um clear of the
macros' top edge and of the core's north edge; one stands in each of the
west and east strips beside the macro row, at half its height; and ten
stand at the centroid of the registers of a region likely to change: the
AXI slave, the AXI read-out and clears, each stage's control and queue
credits, each stage's counters, the result credits and the load parser.
A region's centroid that falls in the macro row outside the strips moves
up to the band's lower margin, so no cluster enters a macro's pin-access
channel. The regions are found by query on the register names after
global placement, so the clusters follow the units wherever the placer
puts them.

*Insertion.* ``flow/spares.tcl``, run in the global placement stage after
``global_placement`` and before the chain stitcher, creates each cluster
as ``spare_cNN_<kind><n>`` with its nets ``spare_cNN_lo`` and
``spare_cNN_hi``, lays it in two adjacent rows on the site grid past any
tap, and makes it FIRM; the gates, ties and tie nets are dont_touch, set
after the supplies are joined. Legalization, repair and the tree place
around them, the power recovery skips dont_touch cells, and the ECO
rounds lock only PLACED cells, so the spares stay where they were put.
``spare_*`` finds every one, and reports/spares.txt lists each cluster's
site, region, clock and registers. The project's floorplan check holds
the count, the FIRM status, the ties and the unused outputs.

*Sign-off.* The spares need no entry in signoff/hje.toml: with them in
place, sign-off's structure check found no constant output or unread input
beyond those already listed (a spare's output is unused, not constant at a
port), its equivalence check proved the final netlist equal to the
synthesized one with ``scan_en`` at 0 (a spare flip-flop drives only the
next scan input), and its crossings check found no new crossing (run
record *Release 1.2: spare cells and the re-sized outline*). The scan
shift and four-state checks still pass, with the spare flip-flops on the
chains.

Pins
~~~~

=======  ============================================  =====  =================
Edge     Ports                                         Pins   Placement
=======  ============================================  =====  =================
West     ``probe_*``                                   130    Below 79 um, at
                                                              the skid buffer
East     ``result_*``                                  228    Below 79 um, at
                                                              the result
                                                              register
South    ``load_*``                                    68     Under the stage 1
                                                              and 2 groups
South    ``clk``, ``rst_n``                            2      Middle of the
                                                              edge
South    ``scan_en``, ``scan_in[7:0]``,                17     Under the stage 3
         ``scan_out[7:0]``                                    group
North    ``axi_clk``, ``axi_rst_n``, ``s_axi_*``       108    Middle of the
                                                              edge, above
                                                              ``axi_regs``
=======  ============================================  =====  =================

West and east pins stay below 90% of the base die height (79.7 um), and
the pin script keeps them 1 um under that. The ``r2`` north edge lies at
83.26 um in release 1.2 (83.22 um before), so the west and east pins keep
about 4.5 um of clearance from the ceded band. The east edge carries 228 pins in 75.5 um, a pitch of 0.33 um,
which is about seven M4 tracks. West and east pins are on M4,
and north and south pins on M5. The south pins route north over the macros on
M5 into the band. ``load_ready`` is placed at the east end of the load pins
with ``rst_n`` beside it at the middle of the edge, because the path between
them has the tightest budget of the block (see Timing budgets).

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 stripes, and M7 straps that are the
block's supply pins. M8 and M9 are left to the chip. The macros' M4 supply pins
are joined by M5 and M6 over each macro.

==================================================  =========================
Item                                                Value
==================================================  =========================
Logic, at the workload's activity (estimate)        about 30 mW
Macros, 6 x 4 mW + 3 x 2.5 mW                       31.5 mW
Total, at 0.7 V                                     61.5 mW, 88 mA
Power density over 0.018 mm2                        3.4 W/mm2
Static drop limit, 3% of 0.7 V on each rail         21 mV
==================================================  =========================

The densest current is over the macros (4 mW in 702 um2 for a bank, about 8
uA/um2 against 3.4 uA/um2 for logic). The drop in the rails and via stacks
between M5 stripes at 5.4 um is under 1 mV, so the budget goes almost all to
the M5 and M6 mesh between M7 straps. With M6 stripes 0.288 um wide at 5.4 um,
the drop along a stripe over a bank is about 7 uV x *P*\ :sup:`2` for a strap
pitch *P* in um, which gives 3 mV at 20 um. These figures use the flow's layer
resistances and are estimates, and the strap pitch is set from a first drop
analysis at placement. The 3% is the engine's share, measured from its M7
straps, and the chip's drop to those straps adds to it.

Clock tree
~~~~~~~~~~

The ``clk`` root is at the middle of the south edge, and the tree is built on
M5 to M7 with double width and spacing on its trunks. The macros' clock pins
are joined to the register tree after it is built, so no separate macro tree
clocks them early. Registers on port paths must be within 30 ps of the mean
arrival at every corner. The ``axi_clk`` tree reaches only a few hundred
flip-flops, so its root is delayed to match the insertion of the ``clk`` tree,
and the skew between the two trees is reported at each corner.

About 580 macro input pins need 55 ps of hold plus 8 ps of uncertainty at every
corner, while a scan flip-flop and an address mux launch in about 55 ps at FF.
Hold delay is put only on flip-flop outputs ahead of the address muxes (held
address, pair counter, load address) and on ``wd_in``, ``we_in`` and ``ce_in``,
which have a whole cycle. The muxed address nets carry C0 and C1 and get no
delay cells, which a setup margin on them tells the hold repair. If more is
needed, the macros' clock is tapped about 20 ps early, never late, because a
late tap makes hold worse (finding R10).

The tree builder places its buffers on the branch points of an H-tree and
moves a point that falls on a macro to the macro's edge. With the macros
filling the middle of the core, leaf buffers of the channel registers stood
up to 58 um from their sinks, and the longest leaf wire took the registers'
clock pin slew to 69 ps at TT against 60. Each leaf buffer is therefore moved
to its sinks' centroid once the tree is built, before the macros are hung on
the nearest leaves; the long wire then runs from its parent, which drives a
few buffers. The parents stay where the tree builder put them, so some
leaves arrive late after routing. The second ECO round moves a port register
more than 30 ps from the mean to a nearby leaf of the same tree and gate
near the mean, and delays an address pin that misses hold at its mux's
inputs, never on the address net.

Timing budgets
--------------

Budgets are at SS and count from the mean clock arrival at the registers.
Flip-flop setup is left in the budget, and the 5% derate takes about a
twentieth of each path.

=============================================  =====================  =======
Path                                           Arithmetic             Budget
=============================================  =====================  =======
C0, queue read register to directory address   909 - 27 - 55          827 ps
C1, directory read data to entry address       909 - 27 - 240 - 55    587 ps
Freeze condition to freeze flip-flops          909 - 27               882 ps
Freeze flip-flops to stage enables             909 - 27               882 ps
Counter read-out register to ``axi_clk``       909 - 27               882 ps
``probe_*`` and ``result_*`` ports             909 - 360 - 27         522 ps
``load_*`` ports                               909 - 500 - 27         382 ps
``s_axi_*`` ports                              1818 - 910 - 27        881 ps
``rst_n`` to its first register                909 - 250 - 27         632 ps
``axi_rst_n`` to its first register            1818 - 250 - 27        1541 ps
``rst_n`` to gated west and east outputs       909 - 250 - 360 - 27   272 ps
``rst_n`` to ``load_ready``                    909 - 250 - 500 - 27   132 ps
Either reset to the AXI outputs                1818 - 250 - 910 - 27  631 ps
=============================================  =====================  =======

C0 covers the clock-to-output of the read register, the fan-out of the key to
nine AND gates, the five-level XOR tree, the held-address mux and the wire down
the channel, about 790 ps after the derate. The queue read register is what
makes this fit (finding R12). C1 covers about 40 um of wire up channel 1, the
half select, the 8-bit increment, the bank swap and the held-address mux.

The freeze condition path runs from the next stage's freeze flip-flop through
the free count and its compare to the replicated freeze flip-flops. The tree
from those flip-flops reaches about 1,000 enables a stage in four buffer levels
at a fan-out of about 6 (6\ :sup:`4` = 1,296).

The counter read-out is registered on ``clk`` beside ``axi_regs``, so the
crossing to ``axi_clk`` is register to register over a few micrometres, and the
mask writes cross the other way in the same form (finding R13). Setup has most
of a cycle on these crossings, less the skew between the two trees. Hold has 8
ps of uncertainty against a launch of about 45 ps at FF, so the ``axi_clk``
tree can lag ``clk`` by about 30 ps before the crossings need delay cells.

Every port is registered next to its pin with no logic between pin and
flip-flop, apart from the reset gates on the outputs listed above. The reset
gate on ``load_ready`` has only 132 ps for the input buffer, the wire from
``rst_n``, the gate and the output buffer, which is why the two pins are
neighbours. The minimum port delays are 0. An input path must therefore be
longer than the flip-flop's hold plus 8 ps and its register's lead over the
mean arrival, and the hold repair adds delay cells between pin and flip-flop
where it is shorter.

The SDC drives each input through ``BUFx4_ASAP7_75t_R`` and loads each output
with 5 fF. A typical neighbour's port flip-flop drives its pin through a buffer
of about that strength, and 5 fF is a short wire into one flip-flop.

Verification
------------

The interface specification and a Python reference model come before the RTL.
The self-checking testbench is written from the specification by an engineer
other than the RTL's author. It compares the result stream word for word with
the model's and runs these tests:

=======================  ======================================================
Run                      Content
=======================  ======================================================
``test=workload``        Sustained traffic at one match a stage, at most two
                         slots a match, no backpressure. It prints
                         ``FIGURE tuples_per_cycle`` over at least 1,000
                         cycles and ``FIGURE latency_cycles`` (worst probe to
                         first result), and gives the activity for power.
``test=random``          Sustained traffic on randomly filled tables, printing
                         ``FIGURE random_tuples_per_cycle``
``test=duplicates``      More matches than ``QUEUE_DEPTH``, a bucket whose
                         slots all match, and a bucket of 16 slots with 8
                         matches in the ``split_order`` and
                         ``clustered_order`` cases (8 cycles in split order)
``test=backpressure``    East credits that stop and start at random, freezing
                         each stage at every pipeline position with different
                         buckets in C1 and C2
``test=load``            Loads of several segments while probes wait, a load
                         raised while probes stream, malformed segments and
                         surplus words
``test=registers``       Register map, strobes, SLVERR cases, read and write
                         on one edge, counter clear against increment
``test=reset_core``      ``rst_n`` alone in mid-traffic, with an access in the
                         first cycle after it ends
``test=reset_axi``       ``axi_rst_n`` alone in mid-traffic, with an access in
                         the first cycle after it ends
``test=reset_load``      ``rst_n`` in mid-segment, then a clean load
``test=peer_reset``      ``result_peer_up`` low in mid-traffic
``test=credits``         Credit overflow, credits at zero, the ``result_up``
                         rule and the credit round trip
=======================  ======================================================

That bench is part of the locked limits. Beside it, the extra bench
tests/reset_sticky/hje_reset_sticky_tb.sv (run ``test=reset_sticky``) sets
the three sticky STATUS bits one at a time through the ports (a stage 0
header with the first-segment flag, a stray data word, 256 credits), checks
each, pulses ``rst_n`` for four ``axi_clk`` edges and checks that all three
read 0 (*Hash join engine interface*, section Registers). The sign-off
command counts it in coverage and mutants, but not at a release.
``make test-checks`` runs it with Verilator on rtl/, where it must pass, and
on a copy with load_error's reset removed
(tests/cases/load_error_reset.patch), where it must fail.

Short scripts in the project cover what the sign-off command does not measure:

* a scan shift through every chain,
* a four-state Icarus run in which no control output is unknown after reset,
* utilization, and the band's utilization, at placement and on the final
  database,
* the SLVT share, at most 28% of cells,
* the ``r2`` pin positions against the base.

Sign-off is the installed ``signoff`` command, configured in signoff/ for both
revisions with the locked limits. Measured figures are kept in the README and
in runs/, with the runs that produced them.

RTL freeze
----------

The RTL was frozen at commit ``64569f6``. Its one change since is
``5f448e9``, which repairs two faults that the bench found: AXI outputs
after an ``axi_rst_n`` of one or two edges, and the load parser's drop bit
for a bad header outside a load (run record *Release 1.3: short reset
pulses and the load parser's drop bit*). The first routed pass asked for
no RTL change: its setup, hold, slew and clock
misses were all mended in the flow and the ECO stage. From here on an RTL
change needs a reason from a report, a review finding or a failing test, and
that reason goes in its commit and its run record. The outline and every pin
coordinate are fixed with the freeze (section Outline and
doc/hje_base_pins.csv), and ``r2`` is built from this netlist and these
constraints.

Release
-------

Release 1.0 of both revisions is made from one commit once both whole
sign-off runs pass and ``signoff run --release`` passes for each. The layouts
that the flow built at ``04ebef8`` came within 2.6 ps (base, hold at FF) and
1.3 ps (``r2``, setup at SS) of that, and their release runs at ``0fbeb69``
failed on slack alone. A third ECO round, timed as sign-off times it, closed
both (flow at ``934a976``). The whole runs with the record at ``d6f718c``
read SIGNOFF PASS for both with every project check passing, and the
release runs at ``0a06695`` read SIGNOFF PASS for both (30 checks passed on
each): release 1.0 of ``hje-base`` and ``hje-r2`` is made from those
layouts (run record *Release 1.0 of both revisions*). Their views are
committed in views/, and the README names the runs.
