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

![r2 layout by unit](doc/images/hje_r2_overview.png)

The pictures show the final layouts of release 1.1 (flow at `c7c9ce0`,
runs 45 and 47, `make overview` and `make overview REV=r2`) without their
wiring: the nine macros in a row on the south edge, one group per stage
from west to east, the cells coloured by unit, and the pins on the die
edge; r2 cedes a 5.34 um band along the north edge. The routed pictures of
both revisions are doc/images/hje_base.png and doc/images/hje_r2.png.

Release 1.1 is release 1.0's design (the RTL is unchanged) with a new
flow: the scan chains restitched along the clock trees, a power recovery
stage on the closed layout, a converging macro tap search, and the
constraints read after the layout's parasitics, so that the port budgets
count from the register that sign-off picks. Both revisions were built
with the flow at `c7c9ce0`, and the whole sign-off with the record read
SIGNOFF PASS for `hje-base` (run 45, 29 passed) and `hje-r2` (run 47, 29
passed). The release runs (`signoff run signoff/hje.toml --release`, with
`-D rev=r2`, at commit `9513a68`, which adds that record, runs 48 and 49)
read SIGNOFF PASS for both, 30 checks passed on each, with an empty pending
list (run record *Release 1.1 record runs*).

Base release 1.1 passed everything: `signoff` and every project check. r2
release 1.1 passed `signoff` but missed the project's floorplan check: its
routed utilization is 53.8% against 56% +-2, so `make signoff REV=r2` exits
with a failed project check after its SIGNOFF PASS, and r2 1.1 is not
signed off by the project's own definition, which needs both. The miss is
listed in signoff/pending under the project key `r2-1.1-utilization`.
Release 1.0 is the last release at which every check passed for r2.

## Releases

| Release | Flow commit | Whole runs with the record | Release runs | State |
|---|---|---|---|---|
| 1.0 | `934a976` | runs 33 and 34 at `d6f718c` | runs 35 and 36 at `0a06695` | signed off, SIGNOFF PASS for `hje-base` and `hje-r2` |
| 1.1 | `c7c9ce0` | base run 45 at `d5a3c4d`, r2 run 47 at `baff6cb` (run 46 at `e999cd2` failed only on a stale pending row) | runs 48 and 49 at `9513a68` | base signed off (SIGNOFF PASS and every project check); r2 SIGNOFF PASS but the floorplan check missed (utilization 53.8%) |

To rebuild release 1.1, clone this repository, check out `9513a68`, link
build/ to an empty folder and run `make signoff THREADS=8 SIGNOFF_CORES=8`
and `make signoff REV=r2 THREADS=6 SIGNOFF_CORES=6` (the flow repeats
exactly only at those thread counts), then `signoff run signoff/hje.toml
--release -D rev=base -j 8` and `-D rev=r2 -j 6`. The committed views and
runs/signoff.csv at that commit are the ones that the release runs compare.
Runs 45 to 47 kept their synthesis to placement stages from a first build
at `0a554f3` in the same folders, whose inputs `c7c9ce0` leaves unchanged.
A second build of both with `make finish` from an empty folder at
`9513a68` (base on 8 threads, r2 on 6, side by side) gave the same final
netlist and DEF, byte for byte, and the same stage figures; base's final
database was also byte-identical, and r2's differed in 237 bytes, its
global route database being 60 bytes longer, which was not read further.
Sign-off was not run on the second build. Release 1.0
rebuilds the same way from `0a06695`, which was not repeated in the session
that wrote this section.

## Targets and results

The figures come from runs 45 and 47 (`signoff run signoff/hje.toml -D
rev=REV --record` inside `make signoff`, -j 8 for base and -j 6 for r2, on
the layouts that the flow built at `c7c9ce0`, base on 8 threads and r2 on
6; run record *Release 1.1 record runs*), unless a row names another
source; the release runs 48 and 49 compared them. Both runs' main figures
are in runs/signoff.csv. The SRAM timing rests on the macros'
typical-only view, which sign-off notes as an estimate.

| Target (specification) | Limit | Base | r2 | Status |
|---|---|---|---|---|
| Throughput, one match a stage | 1.1 G tuples/s | 1.100 G tuples/s (test=workload) | 1.100 G tuples/s | met |
| Latency, single matches, no backpressure | 21 cycles | 17 cycles (test=workload) | 17 cycles | met |
| Random table, 512 keys in 512 buckets | reported only | 0.646 tuples a cycle (test=random) | 0.646 | reported |
| Setup, 909 ps and 1,818 ps, 5% OCV, 27 ps uncertainty | 0 ps | +5.5 ps SS, +50.3 ps TT, +68.9 ps FF | +6.0 ps SS, +51.9 ps TT, +71.7 ps FF | met |
| Hold, 8 ps uncertainty | 0 ps | +18.8 ps SS, +10.0 ps TT, +4.2 ps FF | +18.8 ps SS, +10.2 ps TT, +3.4 ps FF | met |
| Shift mode (10 ns) | 0 ps | setup +8.79 ns, hold as in func | setup +8.77 ns, hold as in func | met |
| Port budgets (probe and result 360 ps, load 500 ps, AXI 910 ps, resets 250 ps) | met in both modes | every port path met | met | met |
| Port registers near the mean clock arrival | 45.5 ps (clk), 90.9 ps (axi_clk) | 28.5 ps (clk), 3.9 ps (axi_clk) at SS, worst 29.0 ps (clk, FF) | 30.9 ps (clk), 1.9 ps (axi_clk) at SS, worst 30.9 ps (clk, FF) | met |
| Register clock-pin slew at TT | 60 ps | 32.1 ps | 27.9 ps | met |
| Macros tapped early (finding R10) | about 20 ps early, never late | 7 of 9 early at every corner; stage 2 bank 1 -0.7 ps at SS and +8.7 ps at FF, stage 2 directory +17.2 ps at SS (`make finish` tree report) | 8 of 9 early at every corner, stage 2 directory +13.4 ps at SS | partly met |
| Signal slew, capacitance, port buffers | Liberty limits | 0 over, every port buffered | 0 over | met |
| Static IR drop | 3% per rail | 0.61% (4.29 mV, VSS) | 0.80% (5.62 mV, VSS) | met |
| Power, workload at TT | reported | 75.5 mW | 75.6 mW | reported |
| DRC and LVS | clean (no class beyond a stock block's) | 0 violations (258 rules), LVS clean | 0 violations, LVS clean | met |
| Routing | M1 to M7 | signal on M2 to M7, 0 opens, shorts or rule violations | the same | met |
| Die area | at most 19,150 um2 | 19,148 um2 | 17,994 um2 | met |
| Outline | about 2.5:1 at 51% (r2: 56%) | 211.90 x 84.24 um core (2.52:1), 49.1% routed (project check) | 211.90 x 78.84 um rows, 53.8% routed (project check) | base met; r2 missed by 0.2 points under the 54% floor |
| Band above the macros in r2 | 65% (plan) | - | 57.8% (project check) | met |
| Pins of r2 | west, south and east unmoved, north x kept | 553 pins as planned (`make signoff`) | 553 pins as in the base plan (`make signoff`) | met |
| SLVT share | 28% of cells | 2.00% of 32,621 cells (project check) | 2.40% of 32,347 cells | met |
| Cells | at most 60,000 (planned about 30,000 at the first synthesis; first estimate 48,000) | 29,317 after synthesis at `QUEUE_DEPTH` 8, 32,621 routed with 4,120 taps | 32,347 with 4,000 taps | met |
| Hold and delay cells | reported (plan) | 1,565, 139.7 um2 (`make hold-census`) | 1,243, 119.2 um2 | reported |
| Mutants | 85% of 30, 70% of 20 control | 100% and 100% | 100% and 100% | met |
| Coverage | 90% of lines and branches | 99.5% lines, 99.3% branches | the same | met |
| Equivalence, RTL match, gate simulation | proved or passed | passed | passed | met |
| Scan shift through every chain (project check) | 8 chains | 8 of 8 | 8 of 8 | met |
| Four-state reset (project check) | no unknown control output | 21 passed | 21 passed | met |
| Timing models against the block (project check) | 2% or 1 ps | 1,658 of 1,658 arcs at each corner | the same | met |

## Release 1.1 against release 1.0

Runs 45 and 47 (flow at `c7c9ce0`) beside release 1.0 (runs 33 and 34,
flow at `934a976`). Power is at TT on the workload, setup and hold are
sign-off's, the tree figures are at SS; release 1.0's r2 census by class
and some tree figures were not recorded. `scripts/release_figures.py`
wrote the 1.1 columns (run record *Release 1.1 record runs*).

| Figure | Base 1.0 | Base 1.1 | r2 1.0 | r2 1.1 |
|---|---|---|---|---|
| Cells, taps included | 36,449 | 32,621 | 37,089 | 32,347 |
| Cell area | 6,441.0 um2 | 6,053.3 um2 | 6,510.6 um2 | 6,036.5 um2 |
| Hold and delay cells, distinct (`make hold-census`) | 5,392, 527.3 um2 | 1,565, 139.7 um2 | 5,984, 593.0 um2 | 1,243, 119.2 um2 |
| of them on scan links | 4,269, 421.8 um2 | 107, 9.8 um2 | not recorded | 98, 9.8 um2 |
| Routed utilization (project check) | 52.1% | 49.1% | 57.9% | 53.8% (miss) |
| Total power; leakage | 75.79 mW; 1.233 mW | 75.53 mW; 1.210 mW | 75.86 mW; not recorded | 75.57 mW; 1.211 mW |
| Setup WNS at SS, TT, FF | +10.1, +49.3, +66.8 ps | +5.5, +50.3, +68.9 ps | +6.4, +56.9, +74.5 ps | +6.0, +51.9, +71.7 ps |
| Hold WNS at SS, TT, FF | +7.8, +6.9, +3.1 ps | +18.8, +10.0, +4.2 ps | +8.7, +6.0, +3.0 ps | +18.8, +10.2, +3.4 ps |
| `clk` insertion mean; register skew | 268.8 ps; 97.6 ps | 267.3 ps; 90.4 ps | not recorded | 280.8 ps; 75.7 ps |
| Port registers, worst from the mean | 39.3 ps | 29.0 ps | 26.7 ps | 30.9 ps |
| Wire length | 365.3 mm | 351.3 mm | 370.9 mm | 353.6 mm |
| Flow minutes, synthesis to GDS | not measured (built in parts) | 74.2 | not measured | 102.6 |

The macros draw 59.39 mW of each total, so the standard cells' share fell
from 16.4 to 16.1 mW in base. Power recovery moved 3,887 cells (base) and
3,803 (r2) to a higher threshold and took standard-cell leakage at SS from
0.547 to 0.444 mW and from 0.548 to 0.451 mW.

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
its eleven runs, mutants and coverage (the bench and its vector folders are
part of the locked limits), constraints by mode, the flow from synthesis to
GDS for both revisions from one netlist (SHA-256 `27c3a99c...` of
build/hje/REV/synth.v in both), with its three ECO rounds and power
recovery, the hand-off views and their model check, scan chains restitched
along the clock trees and shifted in simulation, and the project's own
checks, each shown failing on its bad input. Release 1.1 of base is
signed off (runs 45 and 48); release 1.1 of r2 passed `signoff` (runs 47
and 49) but missed the floorplan check's utilization band. r2's setup miss of run 43 (-2.0 ps at SS on
`load_valid` to `loader.valid_sample`) came from the flow reading the
constraints before the parasitics, so that its port budgets counted from a
register picked on wire-free delays (13.9 ps before the mean `clk` arrival
at SS on run 44's routed r2 layout), where sign-off's count from one at
the mean; `c7c9ce0` reads them after the parasitics
(run record *Port budgets counted on the layout's parasitics*), and the
pending list is empty. CI (`make ci`, 12 steps) passed in a clean clone
with an empty HOME at `40d6704`, at `1615ce6` (16 minutes), at `437a945`
(18 minutes, beside two flow runs), at `e000e8a` (7.3 minutes, beside
an r2 flow run on 6 threads) at `0c80557` (7.7 minutes, beside a base
flow run on 8 threads) and at `6c02f7e` (6.9 minutes); the later commit
changes only this README.

Open:

- r2's routed utilization is 53.8% in run 47, under the floorplan check's
  54% floor (target 56% +-2), since the restitching and the recovery took
  its cells from 6,510.6 to 6,036.5 um2; `make signoff REV=r2` fails on
  that project check alone, after SIGNOFF PASS, and it stands in
  signoff/pending as `r2-1.1-utilization`. Base's is 49.1%, inside
  its 49% floor by 0.1 point. The outlines are kept as fixed at RTL freeze
  and nothing is padded (*Hash join engine plan*, section Outline).
- Finding R10 is partly met: in base stage 2 bank 1 is -0.7 ps at SS and
  up to +8.7 ps late at FF, and the stage 2 directory +17.2 ps late at SS;
  in r2 the stage 2 directory is +13.4 ps late at SS. No trunk in the tap
  window passes within 30 um of them: in base's clock stage the
  directory's tap measured 19.9 ps late and the next trunk within reach
  was predicted 23.1 ps late, and bank 1's best tap 0.9 ps early with the
  next predicted 22 ps late (run record *Release 1.1 record runs*). A
  branch of their own from a level 2 trunk was not tried. Hold at their
  inputs is met.
- Base's setup at SS is +5.5 ps in release 1.1 against +10.4 ps in run 42,
  and its functional-path hold cells rose from 494 to 979: run 42's flow
  counted the port budgets from another register, so its repairs differed
  from the global route on. Both are within the targets.
- Power recovery moves cells to a higher threshold on the closed database;
  downsizing is not done, since OpenROAD's `repair_timing -recover_power`
  stopped on signal 11 with `scan_en` held at 0, and a scripted downsizing
  pass at global routing stopped the resizer (EST-0104). The lowering pass
  of `df7cf69` listed no cell in either revision of release 1.1. The
  recovery stage's "cells: recovered" line counts filler cells into its
  total; the hold census gives the cell count.
- The release 1.1 record builds kept their synthesis to placement stages
  from a first build at `0a554f3` with unchanged inputs. A build from an
  empty folder at `9513a68` gave the same final netlist and DEF in both
  revisions; r2's final database differs from the record build's in 237
  bytes, not read further.
- Some reStructuredText tables in older run records and in the interface
  document have text in a column margin, which docutils reports as
  malformed.
- The flow times `func` and `shift` in one view, since the installed
  OpenROAD, as tried, gave no functional paths with both modes defined (run
  record *Functional and shift modes as separate scenes (trial)*).
- `clk` insertion stays at about 270 to 280 ps at SS, 30% of the period. A
  trunk planned above the macro row with a tap for each of eight columns
  gave 301 ps, twice the spread of register arrivals and 8% more hold
  cells at the clock stage, and was not kept (run record *A clk tree
  planned around the macro row (trial)*).
- The views have one SPEF, since the ASAP7 platform's extraction rules hold a
  single RC corner, so it serves both the slow and the fast corner, as in
  sign-off. The timing models give the late clock to output only, up to
  30.9 ps over the early one at SS (*Integration notes*, section Figures).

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
beside the r2 flow on 6, the base flow of release 1.1 took 74.2 minutes
from synthesis to GDS: 23.5 in detailed routing, 10.6, 12.0 and 7.9 in the
three ECO rounds, most of each in a detailed route of the whole block, and
4.2 in power recovery; r2 on 6 threads took 102.6 (run record *Release 1.1
record runs*). The views and their model check take about 8 minutes, and
the whole sign-off run about 10 minutes more. `make port-reference` (with
`PROBE_STAGE` route, eco, eco_hold or final) prints the register that the
port budgets count from with the constraints read before and after the
parasitics, and the port slacks of each.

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
1.1 columns of the release table above were written by it.
