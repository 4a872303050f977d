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

The picture shows the base revision's final layout (flow at `934a976`, `make
overview`) without its wiring: the nine macros in a row on the south edge,
one group per stage from west to east, the cells coloured by unit, and the
pins on the die edge. The routed pictures of both revisions are
doc/images/hje_base.png and doc/images/hje_r2.png.

Release 1.0 of both revisions, below, is the signed-off release. The flow
at the head of main adds the changes meant for release 1.1 (scan chains
restitched along the clock trees, a power recovery stage, a converging
macro tap search, all ECO rounds timed with the SPEF read for each corner).
Its whole runs with the record from a clean clone at `46af02d` (runs 42 and
43) gave SIGNOFF PASS for `hje-base` (29 passed) and SIGNOFF FAIL for
`hje-r2` on setup, -2.0 ps at SS; the r2 miss is listed in signoff/pending,
and `df7cf69` adds a threshold-lowering pass for it that no layout of the
engine has run through yet (run record *Release 1.1 record runs*). Release
1.1 is not made. The Targets table gives release 1.0's figures; the table
after it sets base's 1.1 record run beside them. The committed views are
base's from run 42 and r2's from release 1.0.

Release 1.0 was built from one commit of the flow (`934a976`) and one
synthesized netlist. The whole
sign-off runs with the project's checks and the record (`make signoff
SIGNOFF_FLAGS=--record`, with `REV=r2` for the second revision, at commit
`d6f718c`, runs 33 and 34 in runs/runs.rst) read SIGNOFF PASS for
`hje-base` and for `hje-r2`, 29 checks passed on each with an empty pending
list, and every project check passed on both. The release runs (`signoff run
signoff/hje.toml --release`, with `-D rev=r2`, at commit `0a06695`, which
adds that record, runs 35 and 36) read SIGNOFF PASS for both, 30 checks
passed on each.

## Releases

| Release | Flow commit | Whole runs with the record | Release runs | State |
|---|---|---|---|---|
| 1.0 | `934a976` | runs 33 and 34 at `d6f718c` | runs 35 and 36 at `0a06695` | signed off, SIGNOFF PASS for `hje-base` and `hje-r2` |
| 1.1 | `46af02d` for runs 42 and 43; `df7cf69` adds the r2 setup pass | base run 40 at `437a945` failed (equivalence); at `46af02d` base run 42 SIGNOFF PASS, r2 run 43 SIGNOFF FAIL (setup -2.0 ps at SS) | not run | not made: r2 and then both revisions from one commit must be rebuilt and signed off |

To rebuild release 1.0, clone this repository, check out `0a06695`, link
build/ to an empty folder and run `make signoff THREADS=8 SIGNOFF_CORES=8`
and `make signoff REV=r2 THREADS=6 SIGNOFF_CORES=6` (the flow repeats
exactly only at those thread counts), then `signoff run signoff/hje.toml
--release -D rev=base -j 8` and `-D rev=r2 -j 6`. The committed views and
runs/signoff.csv at that commit are the ones that the release runs compare.
This rebuild was not repeated in the session that wrote this section.

## Targets and results

The figures come from runs 33 and 34 (`signoff run signoff/hje.toml -D
rev=REV --record` inside `make signoff`, with -j 8 for base and -j 6 for r2,
on the layouts that the flow built at `934a976`, base on 8 threads and r2
on 6; run records *Third ECO round, timed as sign-off times it* and
*Release 1.0 of both revisions*), unless a row names another source; the
release runs gave the same figures. Both runs' main figures are in
runs/signoff.csv. The SRAM timing rests on the macros' typical-only view,
which sign-off notes as an estimate.

| Target (specification) | Limit | Base | r2 | Status |
|---|---|---|---|---|
| Throughput, one match a stage | 1.1 G tuples/s | 1.100 G tuples/s (test=workload) | 1.100 G tuples/s | met |
| Latency, single matches, no backpressure | 21 cycles | 17 cycles (test=workload) | 17 cycles | met |
| Random table, 512 keys in 512 buckets | reported only | 0.646 tuples a cycle (test=random) | 0.646 | reported |
| Setup, 909 ps and 1,818 ps, 5% OCV, 27 ps uncertainty | 0 ps | +10.1 ps SS, +49.3 ps TT, +66.8 ps FF | +6.4 ps SS, +56.9 ps TT, +74.5 ps FF | met |
| Hold, 8 ps uncertainty | 0 ps | +7.8 ps SS, +6.9 ps TT, +3.1 ps FF | +8.7 ps SS, +6.0 ps TT, +3.0 ps FF | met |
| Shift mode (10 ns) | 0 ps | setup +8.79 ns, hold as in func | setup +8.79 ns, hold as in func | met |
| Port budgets (probe and result 360 ps, load 500 ps, AXI 910 ps, resets 250 ps) | met in both modes | every port path met | met | met |
| Port registers near the mean clock arrival | 45.5 ps (clk), 90.9 ps (axi_clk) | 38.1 ps (clk), 4.2 ps (axi_clk) at SS, worst 39.3 ps (clk, FF) | 26.7 ps, 2.0 ps at SS, worst 26.7 ps (clk, SS) and 2.1 ps (axi_clk, FF) | met |
| Register clock-pin slew at TT | 60 ps | 37.2 ps | 30.3 ps | met |
| Macros tapped early (finding R10) | about 20 ps early, never late | 7 of 9 early at every corner, stage 2 bank 1 and directory up to +18.2 ps late (`make finish` tree report) | 8 of 9 early, stage 2 directory +6.2 ps at SS | partly met |
| Signal slew, capacitance, port buffers | Liberty limits | 0 over, every port buffered | 0 over | met |
| Static IR drop | 3% per rail | 0.62% (4.33 mV, VSS) | 0.80% (5.63 mV, VSS) | met |
| Power, workload at TT | reported | 75.8 mW | 75.9 mW | reported |
| DRC and LVS | clean (no class beyond a stock block's) | 0 violations (258 rules), LVS clean | 0 violations, LVS clean | met |
| Routing | M1 to M7 | signal on M2 to M7, 0 opens, shorts or rule violations | the same | met |
| Die area | at most 19,150 um2 | 19,148 um2 | 17,994 um2 | met |
| Outline | about 2.5:1 at 51% (r2: 56%) | 211.90 x 84.24 um core (2.52:1), 52.1% routed (project check) | 211.90 x 78.84 um rows, 57.9% routed (project check) | met (within 2 points) |
| Band above the macros in r2 | 65% (plan) | - | 63.1% (project check) | met |
| Pins of r2 | west, south and east unmoved, north x kept | 553 pins as planned (`make signoff`) | 553 pins as in the base plan (`make signoff`) | met |
| SLVT share | 28% of cells | 6.49% of 36,449 cells (project check) | 6.45% of 37,089 cells | met |
| Cells | at most 60,000 (planned about 30,000 at the first synthesis; first estimate 48,000) | 29,317 after synthesis at `QUEUE_DEPTH` 8, 36,449 routed with 4,120 taps | 37,089 with 4,000 taps | met |
| Hold and delay cells | reported (plan) | 5,392, 527.3 um2 (`make hold-census`; 8,170 and 588.4 um2 before the delay cells) | 5,984, 593.0 um2 | reported |
| Mutants | 85% of 30, 70% of 20 control | 100% and 100% | 100% and 100% | met |
| Coverage | 90% of lines and branches | 99.5% lines, 99.3% branches | the same | met |
| Equivalence, RTL match, gate simulation | proved or passed | passed | passed | met |
| Scan shift through every chain (project check) | 8 chains | 8 of 8 | 8 of 8 | met |
| Four-state reset (project check) | no unknown control output | 21 passed | 21 passed | met |
| Timing models against the block (project check) | 2% or 1 ps | 1,658 of 1,658 arcs at each corner | the same | met |

## Release 1.1 base against release 1.0

Base run 42 (flow at `46af02d`, clean clone, 8 threads beside r2 on 6 on the
15-core machine; `make signoff SIGNOFF_FLAGS=--record`, SIGNOFF PASS) beside
release 1.0's base (runs 33 and 35, flow at `934a976`). Power is at TT on
the workload, setup and hold are sign-off's, the tree figures are at SS.
r2's column waits for a passing r2 run (run record *Release 1.1 record
runs*).

| Figure | Base, release 1.0 | Base, run 42 |
|---|---|---|
| Cells, taps included | 36,449 | 32,161 |
| Cell area | 6,441.0 um2 | 6,022.9 um2 |
| Hold and delay cells (`make hold-census`): scan links | 4,269, 421.8 um2 | 108, 9.8 um2 |
| input ports, functional paths | 406; 788, 72.6 um2 | 405; 494, 49.2 um2 |
| macro addresses, write data, control, outputs | 40, 54, 0, 1 | 36, 56, 1, 1 |
| distinct cells | 5,392, 527.3 um2 | 1,095, 108.1 um2 |
| Routed utilization (project check) | 52.1% | 48.8%, under the 49% floor |
| Total power; leakage | 75.79 mW; 1.233 mW | 75.49 mW; 1.210 mW |
| Setup WNS at SS, TT, FF | +10.1, +49.3, +66.8 ps | +10.4, +51.1, +68.8 ps |
| Hold WNS at SS, TT, FF | +7.8, +6.9, +3.1 ps | +18.8, +9.5, +3.4 ps |
| `clk` insertion mean; register skew | 268.8 ps; 97.6 ps | 267.9 ps; 88.9 ps |
| Port registers, worst from the mean | 39.3 ps | 32.1 ps |
| Wire length | 365.3 mm | 349.4 mm |
| Flow minutes, synthesis to GDS | not measured (built in parts) | 181.0 (detailed route 52.2, ECO rounds 29.2, 36.2 and 21.4, recovery 8.4) |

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
of build/hje/REV/synth.v in both), with its three ECO rounds, the hand-off
views and their model check, scan chains stitched by location and shifted in
simulation, and the project's own checks, each shown failing on its bad
input. The macros hang on clock buffers of their own, tapped by arrival, and
hold repair uses the kit's delay cells. The last two misses (base hold at FF
-2.6 ps, r2 setup at SS -1.3 ps) came from the flow's ECO rounds reading
their SPEF once in a session with both corners, which times the fast corner
on other parasitics; a third round, timed as sign-off times it, closed both
(run record *Third ECO round, timed as sign-off times it*), and the pending
list was then empty; it now holds r2's setup miss of run 43. CI (`make ci`, 12 steps) passed in a clean clone with an empty
HOME at `40d6704`, at `1615ce6` (16 minutes), at `437a945` (18 minutes,
beside two flow runs) and at `e000e8a` (7.3 minutes, beside an r2 flow run
on 6 threads); the later commit changes only this README.

Open:

- Release 1.1 is not made. Base's record run at `46af02d` passed sign-off
  (29 passed); r2's failed on setup, -2.0 ps at SS (signoff/pending). That
  run's machine was replaced before r2's reports were read, so its
  endpoints and cause are not known. `df7cf69` moves the cells on setup
  paths under 5 ps at SS to a lower threshold in the recovery stage, on the
  routed layout. A rebuild of r2 at `df7cf69`, stopped before sign-off,
  read +10.6 ps of setup on the closed database, so the pass listed
  nothing. Sign-off's slack check alone on that layout read the same
  -1.992 ps on one endpoint, input port `load_valid` to
  `loader.valid_sample`, a port register path that the flow's final timing
  read met; why the two differ there is not yet read. Next: rebuild r2
  with it, then both revisions from one commit with the record, and the
  release runs (about four and a half hours on this machine).
- Base's routed utilization is 48.8% in run 42, under the floorplan check's
  49% floor (target 51% +-2), since the restitching took the hold cells
  from 5,392 (527 um2) to 1,095 (108 um2); `make signoff` fails on that
  project check alone. The outline is kept and nothing is padded (*Hash
  join engine plan*, section Outline).
- The recovery stage's "cells: recovered" line counts filler cells into its
  total; the hold census gives the cell count.
- The overview picture above is of release 1.0's base layout, and no r2
  overview is drawn yet; the base layout of run 42 was lost with its
  machine before its overview was drawn.
- Some reStructuredText tables in older run records and in the interface
  document have text in a column margin, which docutils reports as
  malformed.
- Power recovery moves cells to a higher threshold on the closed database
  (3,884 cells in the run at `437a945`, standard-cell leakage at SS 0.546
  to 0.444 mW; 3,751 in run 42); downsizing is not done, since OpenROAD's `repair_timing
  -recover_power` stopped on signal 11 with `scan_en` held at 0, and a
  scripted downsizing pass at global routing stopped the resizer (EST-0104).

- Stage 2 bank 1 and the stage 2 directory are clocked up to 18 ps after
  their launching registers in the release 1.0 base layout (run 42: the
  directory +22.5 ps, bank 1 -0.8 ps at SS), since no trunk
  in the window passes within 30 um of them (finding R10 asks for about
  20 ps early, never late). Hold at their inputs is met. The tap search now
  converges (each trunk tried once a macro); in the run at `437a945` the
  directory stayed +20.5 ps late at SS, its best untried trunk within reach
  predicted worse than its tap; a branch of its own from a level 2 trunk was
  not tried.
- In release 1.0 the scan links hold four fifths of the hold cells' area;
  the flow now restitches the chains in the clock stage (see the first
  item).
- The flow times `func` and `shift` in one view, since the installed
  OpenROAD, as tried, gave no functional paths with both modes defined (run
  record *Functional and shift modes as separate scenes (trial)*).
- `clk` insertion stays at about 270 ps at SS, 30% of the period. A trunk
  planned above the macro row with a tap for each of eight columns gave
  301 ps, twice the spread of register arrivals and 8% more hold cells at
  the clock stage, and was not kept (run record *A clk tree planned around
  the macro row (trial)*). Recovery of area by downsizing after routing
  was not tried.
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
`place`, `clock`, `global-route`, `route`, `eco`, `eco-hold`, `eco-final`,
`recover` and `finish`, for the base outline, or with `REV=r2` for the
second revision. Each saves
its database under build/hje/REV/ and runs again only when the content of its
inputs changes. `make signoff` (with `REV=r2` for the second revision)
rebuilds to GDS and the views, runs the project's own checks on the final
database and netlist, and then the whole sign-off; `SIGNOFF_FLAGS=--record`
adds the run to runs/signoff.csv. On 8 threads of the 15-core machine,
beside the r2 flow on 6, the base flow at `437a945` took 184.5 minutes from
synthesis to GDS: 54.4 in detailed routing, 34.9, 41.5 and 12.3 in the three
ECO rounds, most of each in a detailed route of the whole block, and 6.8 in
power recovery. The views and their model check take about 13 minutes on 4
threads, and the whole sign-off run about 20 minutes more.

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
picture above from the final database (`make overview REV=r2` for the
second revision), `make tree-trial` rebuilds the clock stage with the top of
the `clk` tree planned above the macro row, beside the flow's own clock
stage, and `make scene-trial` times the final database with `func` and
`shift` as separate scenes. `scripts/release_figures.py` prints the figures
of built layouts side by side from their build and sign-off folders; the
release table below was written by it.
