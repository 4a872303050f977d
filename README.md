# hje: hash join engine

`hje` is the three-stage hash join engine of an analytics accelerator, in
ASAP7 at 1.1 GHz (909 ps). A 128-bit probe tuple enters from the west on a
valid/ready link, is joined against one hash table per stage (a 256x32
directory and two 256x64 entry banks each, nine fakeram macros in all), and
leaves east on a credit link as 160, 192 and finally 224 bits. Tables are
loaded over a 64-bit stream from the south, and configuration and counters sit
behind AXI4-Lite on the north edge, clocked by `axi_clk` at half the rate.
The engine is one flat level: there is no partition inside it, so sign-off
times it flat and no flat-timing script across a hierarchy is needed.

![Base layout by unit](doc/images/hje_overview.png)

The picture shows the base revision's final layout (flow at `04ebef8`, `make
overview`) without its wiring: the nine macros in a row on the south edge,
one group per stage from west to east, the cells coloured by unit, and the
pins on the die edge. The routed pictures of both revisions are
doc/images/hje_base.png and doc/images/hje_r2.png.

Both revisions are built from one commit of the flow and one synthesized
netlist, and neither is signed off yet. The whole sign-off runs
(`make signoff SIGNOFF_FLAGS=--record`, with `REV=r2` for the second
revision) on the layouts that the flow built at commit `04ebef8` read
SIGNOFF OPEN for `hje-base`, 28 checks passed and slack open on the pending
list (hold at FF, -2.6 ps at 3 of 19,979 endpoints), and SIGNOFF FAIL for
`hje-r2`, 28 checks passed and slack failed (setup at SS, -1.3 ps at 2
endpoints, now on the pending list too). Every other check passed on both,
and so did the project's own checks. The remaining misses and their causes
are in signoff/pending and under Closed and open below.

## Targets and results

The figures come from those two runs (`signoff run signoff/hje.toml -D
rev=REV --record` inside `make signoff`, with -j 8 for base and -j 6 for r2,
flow at `04ebef8`, base on 8 threads and r2 on 6, run records *Both
revisions with the macro clock taps* and *Macro clock taps and delay cells
for hold*), unless a row names another source. Both runs' main figures are
in runs/signoff.csv. The SRAM timing rests on the macros' typical-only view,
which sign-off notes as an estimate.

| Target (specification) | Limit | Base | r2 | Status |
|---|---|---|---|---|
| Throughput, one match a stage | 1.1 G tuples/s | 1.100 G tuples/s (test=workload) | 1.100 G tuples/s | met |
| Latency, single matches, no backpressure | 21 cycles | 17 cycles (test=workload) | 17 cycles | met |
| Random table, 512 keys in 512 buckets | reported only | 0.646 tuples a cycle (test=random) | 0.646 | reported |
| Setup, 909 ps and 1,818 ps, 5% OCV, 27 ps uncertainty | 0 ps | +11.4 ps SS, +165.3 ps TT, +230.3 ps FF | -1.3 ps SS (2 endpoints, axi_clk to clk), +152.9 ps TT, +220.2 ps FF | base met, r2 open |
| Hold, 8 ps uncertainty | 0 ps | +7.9 ps SS, +6.9 ps TT, -2.6 ps FF (3 endpoints) | +8.7 ps SS, +6.0 ps TT, +0.8 ps FF | base open, r2 met |
| Shift mode (10 ns) | 0 ps | setup +8.79 ns, hold as in func | setup +8.79 ns, hold as in func | met |
| Port budgets (probe and result 360 ps, load 500 ps, AXI 910 ps, resets 250 ps) | met in both modes | every port path met | met | met |
| Port registers near the mean clock arrival | 45.5 ps (clk), 90.9 ps (axi_clk) | 38.1 ps (clk), 4.2 ps (axi_clk) at SS | 26.7 ps, 2.0 ps | met |
| Register clock-pin slew at TT | 60 ps | 37.7 ps | 30.3 ps | met |
| Macros tapped early (finding R10) | about 20 ps early, never late | 7 of 9 early at every corner, stage 2 bank 1 and directory up to +18.1 ps late | 8 of 9 early, stage 2 directory +5.7 ps at SS | partly met |
| Signal slew, capacitance, port buffers | Liberty limits | 0 over, every port buffered | 0 over | met |
| Static IR drop | 3% per rail | 0.62% (4.33 mV, VSS) | 0.80% (5.63 mV, VSS) | met |
| Power, workload at TT | reported | 75.8 mW | 75.9 mW | reported |
| DRC and LVS | clean (no class beyond a stock block's) | 0 violations (258 rules), LVS clean | 0 violations, LVS clean | met |
| Routing | M1 to M7 | signal on M2 to M7, 0 opens, shorts or rule violations | the same | met |
| Die area | at most 19,150 um2 | 19,148 um2 | 17,994 um2 | met |
| Outline | about 2.5:1 at 51% (r2: 56%) | 211.90 x 84.24 um core (2.52:1), 52.1% routed (project check) | 211.90 x 78.84 um rows, 57.9% routed (project check) | met (within 2 points) |
| Band above the macros in r2 | 65% (plan) | - | 63.1% (project check) | met |
| Pins of r2 | west, south and east unmoved, north x kept | 553 pins as planned (`make signoff`) | 553 pins as in the base plan (`make signoff`) | met |
| SLVT share | 28% of cells | 6.49% of 36,426 cells (project check) | 6.45% of 37,080 cells | met |
| Cells | at most 60,000 (planned about 30,000 at the first synthesis; first estimate 48,000) | 29,317 after synthesis at `QUEUE_DEPTH` 8, 36,426 routed with 4,120 taps | 37,080 with 4,000 taps | met |
| Hold and delay cells | reported (plan) | 5,369, 525.9 um2 (8,170 and 588.4 um2 before) | 5,975, 592.4 um2 | reported |
| Mutants | 85% of 30, 70% of 20 control | 100% and 100% | 100% and 100% | met |
| Coverage | 90% of lines and branches | 99.5% lines, 99.3% branches | the same | met |
| Equivalence, RTL match, gate simulation | proved or passed | passed | passed | met |
| Scan shift through every chain (project check) | 8 chains | 8 of 8 | 8 of 8 | met |
| Four-state reset (project check) | no unknown control output | 21 passed | 21 passed | met |
| Timing models against the block (project check) | 2% or 1 ps | 1,658 of 1,658 arcs at each corner | the same | met |

## Outline

The outline is sized from the routed cell area of the trial outline at 51%
(*Hash join engine plan*, section Outline). Every pin coordinate is in
doc/hje_base_pins.csv and doc/hje_r2_pins.csv, which `make pin-table`
writes from each revision's floorplan, and `make signoff` holds each built
layout's pins to them.

| Item | Base | Second revision (r2) |
|---|---|---|
| Core | 211.896 x 84.240 um (2.52:1), 17,850 um2 | 211.896 x 78.90 um, rows over 78.84 um, 16,706 um2 |
| Die | 216.216 x 88.560 um, 19,148 um2 | 216.216 x 83.22 um, 17,994 um2 |
| North band ceded | none | 5.34 um, 9% of the base free area |
| West, south and east pins | west and east below 78.7 um | at their base coordinates |
| North pins | middle of the edge | base x positions and order, on the r2 edge |

## Closed and open

Closed: the specification (*Hash join engine interface* and *Hash join
engine plan*), the review table (*Design review*), the reference model and
its vectors, the RTL, frozen at `64569f6`, the self-checking testbench with
its eleven runs, mutants and coverage, constraints by mode, the flow from
synthesis to GDS for both revisions from one netlist (SHA-256 `27c3a99c...`
of build/hje/REV/synth.v in both), with its two ECO rounds, the hand-off
views and their model check, scan chains stitched by location and shifted in
simulation, and the project's own checks, each shown failing on its bad
input. The macros now hang on clock buffers of their own, tapped by arrival,
and hold repair uses the kit's delay cells, which cut the hold cells of the
base layout from 8,170 (588 um2) to 5,369 (526 um2) and closed the r2
utilization miss (58.2% to 57.9%). CI (`make ci`, 12 steps) passed in a
clean clone with an empty HOME at `b938bbe` (38 minutes beside the layout
runs) and again at `40d6704` (23 minutes beside the sign-off runs); the
later commits change only documents, records, views and the pending list.

Open:

- Base hold at FF: -2.6 ps at 3 endpoints (signoff/pending), of which one is
  a macro input (stage 2 bank 1, -0.1 ps). The second ECO round read them
  met on the flow's own extraction. Stage 2 bank 1 and the stage 2 directory
  still come up to 18 ps after their launching registers, because no trunk
  in the window passes within 30 um of them.
- r2 setup at SS: -1.3 ps at 2 endpoints on the AXI read-out crossing from
  `axi_clk` to `clk` (signoff/pending), where `axi_clk` reaches its
  registers 11.0 ps after `clk`'s mean. The ECO's sizing read +5.2 ps.
- Both remaining misses need an ECO round timed on sign-off's own
  parasitics, which has not been run. Neither revision is signed off, and
  `signoff run --release` reads SIGNOFF FAIL on both for those misses
  alone (`signoff run signoff/hje.toml --release`, with `-D rev=r2`, at
  `0fbeb69`: 29 passed and slack failed on each).
- The scan links hold four fifths of the hold cells' area. Restitching the
  chains along the clock tree cut their hold cells at the clock stage from
  3,665 to 75 (run record *Scan chains restitched along the clock tree*),
  but it is not yet in the flow.
- The flow still times `func` and `shift` in one view, and the installed
  OpenROAD's `define_scene -mode` was not tried. A clock tree planned around
  the macro row was not tried either, and `clk` insertion stays at 269 ps at
  SS, 30% of the period.
- The views have one SPEF, since the ASAP7 platform's extraction rules hold a
  single RC corner, so it serves both the slow and the fast corner, as in
  sign-off. The timing models give the late clock to output only, up to
  32 ps over the early one at SS (*Integration notes*, section Figures).

The run records in runs/ give each pass's causes and fixes, with the table
of runs in runs/runs.rst.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3, with OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`. No kit
file is copied into the repository.

## Use

The test command, which CI runs, is:

    make ci

It runs the model's tests, the bench, coverage and mutants through
`signoff`, the project's own checks with their bad-input cases, the r2 pin
comparison, the flow through placement, the floorplan check, the scan shift
simulation and `signoff run --early` on the placed database. On 4 cores it
takes about 16 minutes.

The flow stages are `make synth`, `floorplan`, `pdn`, `global-place`,
`place`, `clock`, `global-route`, `route`, `eco`, `eco-hold` and `finish`,
for the base outline, or with `REV=r2` for the second revision. Each saves
its database under build/hje/REV/ and runs again only when the content of its
inputs changes. `make signoff` (with `REV=r2` for the second revision)
rebuilds to GDS and the views, runs the project's own checks on the final
database and netlist, and then the whole sign-off; `SIGNOFF_FLAGS=--record`
adds the run to runs/signoff.csv. On 8 threads the base flow takes about
three hours to GDS, of which detailed routing is about an hour and the two
ECO rounds about 80 minutes. The views and their model check take about 13
minutes on 4 threads, and the whole sign-off run about 20 minutes more.

`make views` (with `REV=r2` for the second revision) reads the finished
database, never a flow stage, and writes the hand-off views into
build/hje/REV/views/: the GDS, the abstract, the netlist with and without
supply pins, the SPEF, a timing model for SS, TT and FF, each in a session of
its own, and the constraints of each mode. It then holds every arc of each
model to the block's own timing at that corner within 2% or 1 ps, and
`make test-model-check` shows that check failing on a model with one changed
arc. The abstract and the three models of each revision are committed in
views/base and views/r2, where sign-off's `rebuilt` check holds them equal to
the built ones, and `make copy-views` renews them after a new layout. The
*Integration notes* describe each view and give the clock, reset, power and
scan figures that the chip needs.

Reports without a stage: `make hold-census` sorts the final database's hold
and delay cells by the endpoints they serve, `make overview` draws the
picture above from the final database, and `make restitch-trial` rebuilds
the clock stage with the scan chains restitched along the trees, beside the
flow's own clock stage.
