# hje: hash join engine

`hje` is the three-stage hash join engine of an analytics accelerator, in
ASAP7 at 1.1 GHz (909 ps). A 128-bit probe tuple enters from the west on a
valid/ready link, is joined against one hash table per stage (a 256x32
directory and two 256x64 entry banks each, nine fakeram macros in all), and
leaves east on a credit link as 160, 192 and finally 224 bits. Tables are
loaded over a 64-bit stream from the south, and configuration and counters sit
behind AXI4-Lite on the north edge, clocked by `axi_clk` at half the rate.

![Routed engine, base outline](doc/images/hje_base.png)

The picture shows the routed base revision: the nine macros in a row on the
south edge, one group per stage from west to east, and the three stages'
pipelines and queues in the band above them. The second revision's layout is
in doc/images/hje_r2.png.

The RTL is frozen (see *Hash join engine plan*, section RTL freeze). Both revisions
have been taken through every stage to GDS and through the whole sign-off
run. The second revision (r2) is signed off: its whole run on the layout
that the flow built at commit `69dd0ea` read SIGNOFF PASS (28 checks
passed). That flow came before the ECO's locked legalization and its second
round, and r2 has not been rebuilt with them. The base outline is not signed
off: its whole run on the layout of commit `201e1b1` failed hold at FF,
-7.4 ps at 29 endpoints into the stage 2 macros, which is listed in
signoff/pending. The clock pin slew miss of the previous base layout is
closed.

## Targets and results

The base figures come from the whole sign-off run
(`signoff run signoff/hje.toml -j 11 --record`) on the layout that the flow
built at commit `201e1b1` on 8 threads, and the r2 figures from
`signoff run signoff/hje.toml -D rev=r2 -j 5 --record` on the layout that
the flow built at commit `69dd0ea` on 6 threads (run record *First pass of
the second revision*), unless a row names another source. Both runs' main
figures are in runs/signoff.csv. The SRAM timing rests on the macros'
typical-only view, which sign-off notes as an estimate.

| Target (specification) | Limit | Base | r2 | Status |
|---|---|---|---|---|
| Throughput, one match a stage | 1.1 G tuples/s | 1.100 G tuples/s (test=workload) | 1.100 G tuples/s | met |
| Latency, single matches, no backpressure | 21 cycles | 17 cycles (test=workload) | 17 cycles | met |
| Random table, 512 keys in 512 buckets | reported only | 0.646 tuples a cycle (test=random) | 0.646 | reported |
| Setup, 909 ps and 1,818 ps, 5% OCV, 27 ps uncertainty | 0 ps | +7.1 ps SS, +182.5 ps TT, +230.6 ps FF (func) | +2.2 ps (worst corner) | met |
| Hold, 8 ps uncertainty | 0 ps | +5.5 ps SS, +5.7 ps TT, -7.4 ps FF (29 endpoints into the stage 2 macros) | +1.4 ps (worst corner) | base open, r2 met |
| Port budgets (probe and result 360 ps, load 500 ps, AXI 910 ps, resets 250 ps) | met in both modes | every port path met | met | met |
| Port registers near the mean clock arrival | 45.5 ps (clk), 90.9 ps (axi_clk) | 30.9 ps worst (clk), 4.1 ps (axi_clk) | met | met |
| Register clock-pin slew at TT | 60 ps | 37.0 ps | met | met |
| Signal slew, capacitance, port buffers | Liberty limits | 0 over, every port buffered | 0 over | met |
| Static IR drop | 3% per rail | 0.62% (4.3 mV) | passed | met |
| Power, workload at TT | reported | 76.0 mW | 76.1 mW | reported |
| DRC and LVS | clean (no class beyond a stock block's) | 0 violations (258 rules), LVS clean | 0 violations, LVS clean | met |
| Routing | M1 to M7 | signal on M2 to M7, 0 opens, shorts or rule violations | the same | met |
| Outline | about 2.5:1 at 51% (r2: 56%) | 211.90 x 84.24 um core (2.52:1), 52.6% routed (project check) | 211.90 x 78.84 um rows, 58.2% routed (project check) | base met, r2 2.2 points over (open) |
| Band above the macros in r2 | 65% (plan) | 62.7% in the r2 outline (project check) | 62.8% | met |
| Pins of r2 | west, south and east unmoved, north x kept | - | 553 pins as in the base plan (`make check-pins`) | met |
| SLVT share | 28% of cells | 6.0% of 39,218 cells (project check) | 5.98% of 39,811 cells | met |
| Cells | about 48,000 (estimate) | 29,317 after synthesis, 39,218 routed with 4,120 taps, `QUEUE_DEPTH` 8 | 39,811 with 4,000 taps | below the estimate |
| Mutants | 85% of 30, 70% of 20 control | 100% and 100% | 100% and 100% | met |
| Coverage | 90% of lines and branches | 99.5% lines, 99.3% branches | the same | met |
| Equivalence, RTL match, gate simulation | proved or passed | passed | passed | met |

## Outline

The outline is sized from the routed cell area of the trial outline at 51%
(*Hash join engine plan*, section Outline). Every pin coordinate is in
doc/hje_base_pins.csv and doc/hje_r2_pins.csv, which `make pin-table`
writes from each revision's floorplan.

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
its vectors, the RTL, frozen at `64569f6`, the self-checking bench with its
eleven runs, mutants and coverage, constraints by mode, the flow from
synthesis to GDS for both revisions with its two ECO rounds, the hand-off
views, scan chains stitched by location and shifted in simulation, and the
project's own checks, each shown failing on its bad input. On the final
databases and netlists they gave, for the base layout of `201e1b1`: four-state
reset 21 passed, floorplan and r2 band 11 passed (52.6% routed, band 62.7% in
the r2 outline), SLVT 6.0%, scan shift 8 of 8 chains; and for the r2 layout
of `69dd0ea`: SLVT 5.98%, scan shift 8 of 8 chains, the r2 pins as in the
base plan, and the floorplan check 10 passed and 1 failed (utilization, see
below). CI (`make ci`, 12 steps) passed in a clean clone with an empty HOME
at `4c6bf87`, in 16 minutes on 8 cores.

Open:

- Base hold at FF: -7.4 ps at 29 endpoints, `loader.write_data` into
  `wd_in` of the stage 2 macros (signoff/pending). The leaf buffers moved to
  their sinks, which closed the clock pin slew, leave long wires behind
  their parents, and the stage 2 macros hang on such leaves: the worst
  macro's clock comes 90 ps after its launching register's at FF. Finding
  R10 asks for the macros to be tapped about 20 ps early, never late; the
  fix belongs in the clock stage (macros hung on leaves chosen by arrival),
  not in more delay cells.
- r2 utilization: 58.2% routed against the 56% (plus or minus 2) of the
  project's floorplan check, since its layout holds 3% more cell area than
  the outline was sized for, mostly delay and repair cells. The r2 band is
  at 62.8%, under its 65% limit.
- r2 was built before the ECO's locked legalization and second round, so
  `make signoff REV=r2` at the head of main builds a different layout from
  the one signed off; that rebuild has not been run.
- The views have one SPEF, since the ASAP7 platform's extraction rules hold a
  single RC corner, so it serves both the slow and the fast corner, as in
  sign-off. The timing models give the late clock to output only, up to
  32 ps over the early one at SS (*Integration notes*, section Figures).
- The committed r2 views come from the r2 layout of `69dd0ea`, the one
  signed off, and follow it when r2 is rebuilt.
- The first ECO round counts the macros' address pins among the register
  pins and put delay cells on two of them; the second round takes them off
  and delays those pins at their muxes' inputs (finding R10).

The run records in runs/ give each pass's causes and fixes: *Detailed
routing and sign-off of the trial outline*, *First full pass on the base
outline*, *Leaf buffers at their sinks, and a second ECO round* and *First
pass of the second revision*.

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
database and netlist and then the whole sign-off. On 8 threads the base flow takes about
three hours to GDS, of which detailed routing is about an hour and the two
ECO rounds about 80 minutes, and the whole sign-off run about 20 minutes
more. The views and their model check take about 13 minutes on 4 threads.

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
