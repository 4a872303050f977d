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

The pictures show the final layouts of release 1.3 (built at `5f448e9`,
runs 56 and 57, `make overview` and `make overview REV=r2`) without their
wiring: the nine macros in a row on the south edge, one group per stage
from west to east, the cells coloured by unit, the 36 spare-cell clusters
ringed in magenta, and the pins on the die edge; r2 cedes a 5.30 um band
along the north edge. The routed pictures of both revisions are
doc/images/hje_base.png and doc/images/hje_r2.png.

Release 1.3 is the signed-off release of both revisions. It is release
1.2's flow, outline, pins and spare cells on RTL that repairs two faults
that the locked bench shows: an `axi_rst_n` as short as one `axi_clk`
edge now leaves no old AXI response and no early ready, and a bad header
without the first-segment flag outside a load sets load_drop beside
load_error (*Hash join engine interface*, sections Resets and Table load).
Both revisions were synthesized and laid out again from clean clones at
`5f448e9` with build/ linked to empty folders, base on 8 threads and r2
on 6 side by side, and `make signoff SIGNOFF_FLAGS=--record` read
SIGNOFF PASS with every project check passed for `hje-base` (run 56, 29
passed, routed utilization 50.7%) and `hje-r2` (run 57, 29 passed,
55.6%). The release runs (`signoff run signoff/hje.toml --release`, with
`-D rev=r2`, at `0347bfb`, which adds that record, runs 58 and 59) read
SIGNOFF PASS for both, 30 checks passed on each, record 18 of 18, with an
empty pending list. The run record is *Release 1.3: short reset pulses
and the load parser's drop bit*.

Release 1.2 (flow at `61f1133`) and release 1.1 (`c7c9ce0`) were built
from the RTL before that repair, so both carry the two faults. Release
1.2 passed `signoff` and every project check in both revisions; in 1.1 r2
missed the project's floorplan check (routed utilization 53.8% against
56% +-2).

## Releases

| Release | Flow commit | Whole runs with the record | Release runs | State |
|---|---|---|---|---|
| 1.0 | `934a976` | runs 33 and 34 at `d6f718c` | runs 35 and 36 at `0a06695` | signed off, SIGNOFF PASS for `hje-base` and `hje-r2` |
| 1.1 | `c7c9ce0` | base run 45 at `d5a3c4d`, r2 run 47 at `baff6cb` (run 46 at `e999cd2` failed only on a stale pending row) | runs 48 and 49 at `9513a68` | base signed off (SIGNOFF PASS and every project check); r2 SIGNOFF PASS but the floorplan check missed (utilization 53.8%) |
| 1.2 | `61f1133` | base run 52 at `17df655`, r2 run 53 at `5950c76`, each from a clean clone at `61f1133` with an empty build/ (the views commits add only that revision's views) | runs 54 and 55 at `da2457b` | signed off: SIGNOFF PASS for `hje-base` and `hje-r2` and every project check; RTL before the reset repair |
| 1.3 | `5f448e9` (RTL repair; flow as at `61f1133`) | base run 56 and r2 run 57, each from a clean clone at `5f448e9` with an empty build/ and that revision's views committed in the clone (on main as `99de2f6` and `e0e37b3`) | runs 58 and 59 at `0347bfb` | signed off: SIGNOFF PASS for `hje-base` and `hje-r2` and every project check |

To rebuild release 1.3, clone this repository, check out `0347bfb`, link
build/ to an empty folder and run `make signoff THREADS=8 SIGNOFF_CORES=8`
and `make signoff REV=r2 THREADS=6 SIGNOFF_CORES=6`, then `signoff run
signoff/hje.toml --release -D rev=base -j 8` and `-D rev=r2 -j 6`; the
committed views and runs/signoff.csv at that commit are the ones that the
release runs compare. Runs 56 and 57 built from `5f448e9`; the later
commits add the views, the record and documents only. A second build of
1.3 was not made.

To rebuild release 1.2, clone this repository, check out `da2457b`, link
build/ to an empty folder and run `make signoff THREADS=8 SIGNOFF_CORES=8`
and `make signoff REV=r2 THREADS=6 SIGNOFF_CORES=6`, then `signoff run
signoff/hje.toml --release -D rev=base -j 8` and `-D rev=r2 -j 6`; the
committed views and runs/signoff.csv at that commit are the ones that the
release runs compare. Runs 52 and 53 did exactly that from `61f1133` (the
later commits add the views, the record and documents only). A second build
of 1.2 was not made.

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
rebuilds the same way from `0a06695`, which was not repeated since its
release. Each release must be rebuilt from its own commit: the flow and
the outline differ between them.

## Targets and results

The figures come from runs 56 and 57 (`signoff run signoff/hje.toml -D
rev=REV --record` inside `make signoff`, -j 8 for base and -j 6 for r2, on
the layouts that the flow built at `5f448e9`, base on 8 threads and r2 on
6; run record *Release 1.3: short reset pulses and the load parser's drop
bit*), unless a row names another source; the release runs compared
them. Both
runs' main figures are in runs/signoff.csv. The SRAM timing rests on the
macros' typical-only view, which sign-off notes as an estimate.

| Target (specification) | Limit | Base | r2 | Status |
|---|---|---|---|---|
| Throughput, one match a stage | 1.1 G tuples/s | 1.100 G tuples/s (test=workload) | 1.100 G tuples/s | met |
| Latency, single matches, no backpressure | 21 cycles | 17 cycles (test=workload) | 17 cycles | met |
| Random table, 512 keys in 512 buckets | reported only | 0.646 tuples a cycle (test=random) | 0.646 | reported |
| Setup, 909 ps and 1,818 ps, 5% OCV, 27 ps uncertainty | 0 ps | +7.3 ps SS, +61.2 ps TT, +81.0 ps FF | +6.6 ps SS, +56.8 ps TT, +80.3 ps FF | met |
| Hold, 8 ps uncertainty | 0 ps | +17.9 ps SS, +10.1 ps TT, +3.3 ps FF | +17.8 ps SS, +9.9 ps TT, +3.2 ps FF | met |
| Shift mode (10 ns) | 0 ps | setup +8.49 ns, hold as in func | setup +8.48 ns, hold as in func | met |
| Port budgets (probe and result 360 ps, load 500 ps, AXI 910 ps, resets 250 ps) | met in both modes | every port path met | met | met |
| Port registers near the mean clock arrival | 45.5 ps (clk), 90.9 ps (axi_clk) | worst 29.6 ps | worst 30.9 ps | met |
| Register clock-pin slew (sign-off's figure) | 60 ps | 30.0 ps | 54.1 ps | met |
| Macros tapped early (finding R10) | about 20 ps early, never late | 8 of 9 early against their launching registers at SS and FF; stage 2 directory +12.0 ps late at SS, +8.4 ps at FF (`make finish` tree report) | 8 of 9 early; stage 2 directory +14.4 ps at SS, +11.6 ps at FF | partly met |
| Signal slew, capacitance, port buffers | Liberty limits | 0 over (worst 316.6 ps of 320), every port buffered | 0 over (worst 311.3 ps) | met |
| Static IR drop | 3% per rail | 2.03% (14.2 mV, VSS) | 1.76% (12.3 mV, VDD) | met |
| Power, workload at TT | reported | 75.58 mW (leakage 1.209 mW) | 75.64 mW (leakage 1.209 mW) | reported |
| DRC and LVS | clean (no class beyond a stock block's) | 0 violations, LVS clean | 0 violations, LVS clean | met |
| Routing | M1 to M7 | signal on M2 to M7, 0 opens, shorts or rule violations | the same | met |
| Die area | at most 19,150 um2 | 18,785 um2 | 17,660 um2 | met |
| Outline | about 2.5:1 at 51% (r2: 56%) | 207.79 x 84.24 um core (2.47:1), 50.7% routed (project check) | 207.79 x 78.84 um rows, 55.6% routed (project check) | met |
| Band above the macros in r2 | 65% (plan) | - | 59.9% (project check) | met |
| Pins of r2 | west, south and east unmoved, north x kept | 553 pins as planned (`make signoff`) | 553 pins as in the base plan (`make signoff`) | met |
| SLVT share | 28% of cells | 1.75% of 33,410 cells (project check) | 1.94% of 33,196 cells | met |
| Cells | at most 60,000 (planned about 30,000 at the first synthesis; first estimate 48,000) | 29,739 after synthesis at `QUEUE_DEPTH` 8; 33,410 routed, of them 792 spares, with 3,480 taps | 33,196, of them 792 spares, with 3,360 taps | met |
| Spare cells (plan) | 36 clusters, FIRM, inputs tied | 792 of 792, project check passed | the same | met |
| Hold and delay cells | reported (plan) | 986, 99.2 um2 (`make hold-census`) | 794, 79.2 um2 | reported |
| Mutants | 85% of 30, 70% of 20 control | 100% and 100% | 100% and 100% | met |
| Coverage | 90% of lines and branches | 99.5% lines, 99.3% branches | the same | met |
| Equivalence, RTL match, gate simulation | proved or passed | passed (spares need no entry) | passed | met |
| Scan shift through every chain (project check) | 8 chains | 8 of 8, spare flip-flops on them | 8 of 8 | met |
| Four-state reset (project check) | no unknown control output | 21 passed | 21 passed | met |
| Timing models against the block (project check) | 2% or 1 ps | 1,658 of 1,658 arcs at each corner | the same | met |

## Release 1.3 against release 1.2

Per revision, release 1.2 (runs 52 and 53, flow at `61f1133`) beside
release 1.3 (runs 56 and 57, built at `5f448e9`), as
`scripts/release_figures.py` printed them from the build and sign-off
folders of each record run, the floorplan check's output and the flow's
make log. Die, core and spares are the same in both releases (section
Outline). Power is at TT on the workload, setup and hold are sign-off's,
the tree figures are at SS, and flow minutes are on 8 threads (base) and
6 (r2) of the 15-core machine, the two builds side by side. Release 1.3
was built on a replacement machine (an Intel Xeon at 2.00 GHz); why its
flow took 2.4 times as long in both revisions was not read.

| Figure | Base 1.2 | Base 1.3 | r2 1.2 | r2 1.3 |
|---|---|---|---|---|
| Cells, spares apart | 32,189 | 32,618 | 32,183 | 32,404 |
| Cell area, um2 (spares included) | 6,096.6 | 6,107.4 | 6,097.5 | 6,080.2 |
| Hold cells, scan links | 99, 10.1 um2 | 94, 9.5 um2 | 96, 9.8 um2 | 83, 8.4 um2 |
| Hold cells, input port registers | 367, 37.4 um2 | 319, 32.6 um2 | 370, 37.7 um2 | 376, 38.3 um2 |
| Hold cells, functional registers | 585, 59.4 um2 | 529, 52.6 um2 | 558, 56.8 um2 | 256, 24.5 um2 |
| Hold cells, macro addresses | 35, 3.6 um2 | 22, 2.2 um2 | 25, 2.5 um2 | 32, 3.3 um2 |
| Hold cells, macro write data | 43, 4.3 um2 | 24, 2.5 um2 | 29, 3.0 um2 | 49, 5.0 um2 |
| Hold cells, macro control | 1, 0.1 um2 | 0, 0.0 um2 | 0, 0.0 um2 | 1, 0.1 um2 |
| Hold cells, output ports | 1, 0.1 um2 | 1, 0.1 um2 | 1, 0.1 um2 | 1, 0.1 um2 |
| Hold and delay cells, distinct | 1,127, 114.5 um2 | 986, 99.2 um2 | 1,076, 109.6 um2 | 794, 79.2 um2 |
| Routed utilization (project check) | 50.6% (PASS) | 50.7% (PASS) | 55.7% (PASS) | 55.6% (PASS) |
| Total power at TT, workload | 75.55 mW | 75.58 mW | 75.68 mW | 75.64 mW |
| Leakage power at TT | 1.210 mW | 1.209 mW | 1.211 mW | 1.209 mW |
| Setup WNS, SS / TT / FF | +5.2 / +43.1 / +61.5 ps | +7.3 / +61.2 / +81.0 ps | +9.0 / +60.3 / +83.6 ps | +6.6 / +56.8 / +80.3 ps |
| Hold WNS, SS / TT / FF | +22.7 / +12.2 / +4.4 ps | +17.9 / +10.1 / +3.3 ps | +16.0 / +10.7 / +4.1 ps | +17.8 / +9.9 / +3.2 ps |
| clk insertion at SS, mean | 257.9 ps | 262.4 ps | 257.0 ps | 256.3 ps |
| clk register skew at SS | 47.7 ps | 44.0 ps | 58.6 ps | 53.9 ps |
| Port register skew, worst | 25.4 ps | 29.6 ps | 21.1 ps | 30.9 ps |
| Wire length | 354.0 mm | 367.3 mm | 361.4 mm | 369.1 mm |
| Minutes, clock | 2.3 | 4.3 | 2.7 | 4.9 |
| Minutes, global_route | 4.0 | 13.5 | 4.3 | 14.0 |
| Minutes, route | 21.4 | 56.9 | 26.2 | 67.8 |
| Minutes, eco | 9.8 | 27.7 | 15.6 | 42.3 |
| Minutes, eco_hold | 9.2 | 19.3 | 11.1 | 32.4 |
| Minutes, eco_final | 6.0 | 13.7 | 12.4 | 29.5 |
| Minutes, recover | 4.2 | 7.9 | 5.5 | 7.4 |
| Minutes, synthesis to GDS | 64.9 | 156.8 | 86.0 | 212.5 |
| Sign-off verdict | PASS | PASS | PASS | PASS |

Synthesis gave 29,739 cells against 29,317 at release 1.2 from RTL that
adds a few gates; the mapping moved, and cells and wire rose with it.

## Release 1.2 against release 1.1

Per revision, release 1.1 (runs 45 and 47, flow at `c7c9ce0`) beside
release 1.2 (runs 52 and 53, flow at `61f1133`), as
`scripts/release_figures.py` prints them from the build and sign-off
folders, the floorplan check's output and the flow's make log. Power is at
TT on the workload, setup and hold are sign-off's, the tree figures are at
SS, and flow minutes are on 8 threads (base) and 6 (r2) of the 15-core
machine, the two builds side by side; release 1.1's minutes are those of
its second build from an empty folder at `9513a68`, since its record
builds kept their first stages.

| Figure | Base 1.1 | Base 1.2 |
|---|---|---|
| Die area | 216.22 x 88.56 um, 19,148.1 um2 | 212.11 x 88.56 um, 18,784.6 um2 |
| Core area | 211.90 x 84.24 um, 17,850.1 um2 | 207.79 x 84.24 um, 17,504.4 um2 |
| Cells, spares apart | 32,621 | 32,189 |
| Spare cells | 0, 0.0 um2 | 792, 70.3 um2 |
| Cell area, um2 (spares included) | 6,053.3 | 6,096.6 |
| Hold cells, scan links | 107, 9.8 um2 | 99, 10.1 um2 |
| Hold cells, input port registers | 397, 40.1 um2 | 367, 37.4 um2 |
| Hold cells, functional registers | 979, 81.8 um2 | 585, 59.4 um2 |
| Hold cells, macro addresses | 35, 3.5 um2 | 35, 3.6 um2 |
| Hold cells, macro write data | 52, 4.9 um2 | 43, 4.3 um2 |
| Hold cells, macro control | 0, 0.0 um2 | 1, 0.1 um2 |
| Hold cells, output ports | 1, 0.1 um2 | 1, 0.1 um2 |
| Hold and delay cells, distinct | 1,565, 139.7 um2 | 1,127, 114.5 um2 |
| Routed utilization (project check) | 49.1% (PASS) | 50.6% (PASS) |
| Total power at TT, workload | 75.53 mW | 75.55 mW |
| Leakage power at TT | 1.210 mW | 1.210 mW |
| Setup WNS, SS / TT / FF | +5.5 / +50.3 / +68.9 ps | +5.2 / +43.1 / +61.5 ps |
| Hold WNS, SS / TT / FF | +18.8 / +10.0 / +4.2 ps | +22.7 / +12.2 / +4.4 ps |
| clk insertion at SS, mean | 267.3 ps | 257.9 ps |
| clk register skew at SS | 90.4 ps | 47.7 ps |
| Port register skew, worst | 29.0 ps | 25.4 ps |
| Wire length | 351.3 mm | 354.0 mm |
| Minutes, clock | 3.0 | 2.3 |
| Minutes, global_route | 4.0 | 4.0 |
| Minutes, route | 24.6 | 21.4 |
| Minutes, eco | 10.9 | 9.8 |
| Minutes, eco_hold | 14.9 | 9.2 |
| Minutes, eco_final | 9.2 | 6.0 |
| Minutes, recover | 4.5 | 4.2 |
| Minutes, synthesis to GDS | 79.7 | 64.9 |
| Sign-off verdict | PASS | PASS |

| Figure | r2 1.1 | r2 1.2 |
|---|---|---|
| Die area | 216.22 x 83.22 um, 17,993.5 um2 | 212.11 x 83.26 um, 17,660.4 um2 |
| Core area | 211.90 x 78.84 um, 16,705.9 um2 | 207.79 x 78.84 um, 16,382.3 um2 |
| Cells, spares apart | 32,347 | 32,183 |
| Spare cells | 0, 0.0 um2 | 792, 70.3 um2 |
| Cell area, um2 (spares included) | 6,036.5 | 6,097.5 |
| Hold cells, scan links | 98, 9.8 um2 | 96, 9.8 um2 |
| Hold cells, input port registers | 394, 40.1 um2 | 370, 37.7 um2 |
| Hold cells, functional registers | 681, 62.1 um2 | 558, 56.8 um2 |
| Hold cells, macro addresses | 39, 4.0 um2 | 25, 2.5 um2 |
| Hold cells, macro write data | 35, 3.6 um2 | 29, 3.0 um2 |
| Hold cells, macro control | 0, 0.0 um2 | 0, 0.0 um2 |
| Hold cells, output ports | 1, 0.1 um2 | 1, 0.1 um2 |
| Hold and delay cells, distinct | 1,243, 119.2 um2 | 1,076, 109.6 um2 |
| Routed utilization (project check) | 53.8% (FAIL) | 55.7% (PASS) |
| Total power at TT, workload | 75.57 mW | 75.68 mW |
| Leakage power at TT | 1.211 mW | 1.211 mW |
| Setup WNS, SS / TT / FF | +6.0 / +51.9 / +71.7 ps | +9.0 / +60.3 / +83.6 ps |
| Hold WNS, SS / TT / FF | +18.8 / +10.2 / +3.4 ps | +16.0 / +10.7 / +4.1 ps |
| clk insertion at SS, mean | 280.8 ps | 257.0 ps |
| clk register skew at SS | 75.7 ps | 58.6 ps |
| Port register skew, worst | 30.9 ps | 21.1 ps |
| Wire length | 353.6 mm | 361.4 mm |
| Minutes, clock | 2.8 | 2.7 |
| Minutes, global_route | 4.9 | 4.3 |
| Minutes, route | 24.7 | 26.2 |
| Minutes, eco | 35.7 | 15.6 |
| Minutes, eco_hold | 15.1 | 11.1 |
| Minutes, eco_final | 12.0 | 12.4 |
| Minutes, recover | 4.2 | 5.5 |
| Minutes, synthesis to GDS | 107.4 | 86.0 |
| Sign-off verdict | PASS | PASS |

Cells in 1.2 count the spares apart; cell area includes them. Taps fell
from 4,120 to 3,480 (base) and from 4,000 to 3,360 (r2), since no row is
left between two macro groups. Why `clk` insertion and register skew fell
in both revisions was not read; the clock stage already read them lower
than in 1.1, before any ECO round. Power recovery moved 3,831 cells (base)
and 3,850 (r2) to a higher threshold, none of them spares (dont_touch), and
took standard-cell leakage at SS from 0.547 to 0.451 mW and from 0.550 to
0.452 mW.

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

From release 1.2 the outline is sized from release 1.1's routed cell area
in base (taps included) and the spare cells at 51% (*Hash join engine
plan*, section Outline, which keeps the RTL-freeze table of releases 1.0
and 1.1 beside the new one). Every pin coordinate is in
doc/hje_base_pins.csv and doc/hje_r2_pins.csv, which `make pin-table`
writes from each revision's floorplan, and `make signoff` holds each built
layout's pins to them.

| Item | Base | Second revision (r2) |
|---|---|---|
| Core | 207.792 x 84.240 um (2.47:1), 17,504 um2 | 207.792 x 78.94 um, rows over 78.84 um, 16,382 um2 |
| Die | 212.112 x 88.560 um, 18,785 um2 | 212.112 x 83.26 um, 17,660 um2 |
| North band ceded | none | 5.30 um, 9% of the base free area |
| West, south and east pins | west and east below 78.7 um | at their base coordinates |
| North pins | middle of the edge | base x positions and order, on the r2 edge |
| Releases 1.0 and 1.1 | core 211.896 x 84.240 um, die 216.216 x 88.560 um | band 5.34 um, die 216.216 x 83.22 um |

## Closed and open

Closed: the specification (*Hash join engine interface* and *Hash join
engine plan*), the review table (*Design review*), the reference model and
its vectors, the RTL (frozen at `64569f6`, with the reset-pulse and
parser repair of `5f448e9` the only change since), the self-checking
testbench with its eleven runs, mutants and coverage (the bench and its vector folders are
part of the locked limits), an extra bench that sets the three sticky
STATUS bits and checks that `rst_n` clears them (counted by `signoff` in
coverage and mutants but not at a release, and shown by `make
test-checks` failing on RTL whose load_error has no reset), constraints by mode, the flow from synthesis to
GDS for both revisions from one netlist (SHA-256 `ec238a86...` of
build/hje/REV/synth.v in both), with its spare-cell step, three ECO rounds
and power recovery, the hand-off views and their model check, scan chains
restitched along the clock trees and shifted in simulation, and the
project's own checks, each shown failing on its bad input (the floorplan
check's new spares item on a spare input taken off its tie). Release 1.3
of both revisions passed `signoff` and every project check in runs 56 and
57, with utilization inside both bands (50.7% and 55.6%); the release
runs 58 and 59 at `0347bfb` read SIGNOFF PASS for both, 30 checks passed
on each, record 18 of 18. signoff/pending is empty. CI (`make ci`,
12 steps) passed in a clean clone with an empty HOME at `ecd9033` (about
10 minutes); the commits after the record `0347bfb` change documents and
tests alone, with no RTL, constraint or flow change. Earlier it passed at
`1a43ef1`, `125d7cb`, `99de2f6`, `61f1133`,
`bbe9f48`, `40d6704`, `1615ce6`, `437a945`, `e000e8a`, `0c80557` and
`6c02f7e`.

Open:

- The static drop in base rose from 0.61% (1.1) to 1.55% (1.2) and
  2.03% (1.3, VSS), under the 3% limit; r2's is 1.76% (VDD). The worst
  nodes sit at the foot of stage 3's wide channel, just above the macro
  row (x 154.5 um); the cause was not read.
- Finding R10 is partly met: in release 1.3 the stage 2 directory is
  +12.0 ps late against its launching registers at SS in base (+8.4 ps at
  FF) and +14.4 ps in r2 (+11.6 ps at FF), and the other eight macros are
  early in both. The tap search found no earlier trunk within reach, and a
  branch of its own from a level 2 trunk was not tried. Hold at its inputs
  is met.
- Setup at SS is +7.3 ps (base) and +6.6 ps (r2), and hold at FF +3.3 and
  +3.2 ps: within the targets, with little margin. The worst signal slew
  is 316.6 ps in base against the 320 ps limit, and r2's worst register
  clock pin slew 54.1 ps at TT against 60 ps (at
  `stage3.c2_tuple[50]`); neither was read further.
- The short-reset repair was read for `rst_n` as well and needs no change
  there (run record *Release 1.3: short reset pulses and the load parser's
  drop bit*), but no bench run pulses `rst_n` for a single `axi_clk` edge.
  The locked bench reaches all RTL lines but two: a bad header while a
  load is open between segments.
- A sticky STATUS bit that loses its reset passes the locked bench, which
  never holds such a bit set across `rst_n`. The extra bench
  tests/reset_sticky/hje_reset_sticky_tb.sv catches it (for load_error in
  `make test-checks`, and by hand for load_drop and credit_overflow), but
  `signoff` does not count an extra bench at a release, so the release
  bars for mutants and coverage rest on the locked bench alone.
- The flow took 156.8 minutes (base) and 212.5 (r2) for release 1.3,
  against 64.9 and 86.0 for 1.2, on a replacement machine; the cause was
  not read.
- The spare cells have not yet served a change (release 1.3's repair was
  synthesized and laid out anew, since release 1.2's databases were not
  kept on this machine): the metal-only procedure
  in the *Integration notes* is written, not tried on this layout.
- Power recovery moves cells to a higher threshold on the closed database;
  downsizing is not done, since OpenROAD's `repair_timing -recover_power`
  stopped on signal 11 with `scan_en` held at 0, and a scripted downsizing
  pass at global routing stopped the resizer (EST-0104). The lowering pass
  of `df7cf69` listed no cell in either revision of release 1.1. The
  recovery stage's "cells: recovered" line counts filler cells into its
  total; the hold census gives the cell count.
- Releases 1.2 and 1.3 were each built once from empty folders; a second
  build to show that they repeat byte for byte was not made (release 1.1's
  repeat gave the same netlist and DEF in both revisions).
- Some reStructuredText tables in older run records and in the interface
  document have text in a column margin, which docutils reports as
  malformed.
- The flow times `func` and `shift` in one view, since the installed
  OpenROAD, as tried, gave no functional paths with both modes defined (run
  record *Functional and shift modes as separate scenes (trial)*).
- `clk` insertion stays at about 255 to 280 ps at SS (262.4 ps in base
  1.3), 28 to 31% of the period. A
  trunk planned above the macro row with a tap for each of eight columns
  gave 301 ps, twice the spread of register arrivals and 8% more hold
  cells at the clock stage, and was not kept (run record *A clk tree
  planned around the macro row (trial)*).
- The views have one SPEF, since the ASAP7 platform's extraction rules hold a
  single RC corner, so it serves both the slow and the fast corner, as in
  sign-off. The timing models give the late clock to output only; in
  release 1.3 that is up to 129.5 ps (base) and 126.6 ps (r2) over the
  early one at SS, at `s_axi_bvalid` and `s_axi_rvalid` (*Integration
  notes*, section Figures).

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
simulation and `signoff run --early` on the placed database. It took 11
minutes at `99de2f6` beside a sign-off run.

The flow stages are `make synth`, `floorplan`, `pdn`, `global-place`,
`place`, `clock`, `global-route`, `route`, `eco`, `eco-hold`, `eco-final`,
`recover` and `finish`, for the base outline, or with `REV=r2` for the
second revision. Each saves
its database under build/hje/REV/ and runs again only when the content of its
inputs changes. `make signoff` (with `REV=r2` for the second revision)
rebuilds to GDS and the views, runs the project's own checks on the final
database and netlist, and then the whole sign-off; `SIGNOFF_FLAGS=--record`
adds the run to runs/signoff.csv. On 8 threads of the 15-core machine,
beside the r2 flow on 6, the base flow of release 1.3 took 156.8 minutes
from synthesis to GDS: 56.9 in detailed routing, 27.7, 19.3 and 13.7 in
the three ECO rounds, most of each in a detailed route, and 7.9 in power
recovery; r2 on 6 threads took 212.5 (runs 56 and 57). `make spare-report` lists
the final layout's spare cells and prints their cluster table. The views and their model check take about 8 minutes, and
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
