Leaf buffers at their sinks, and a second ECO round
===================================================

The first full pass on the base outline failed sign-off only on the
registers' clock pin slew: 68.9 ps at TT against 60 ps on five mask
registers whose leaf buffer stood 51 um from them (run record *First full
pass on the base outline*). This run traced that to the tree builder and
took the base outline through every stage again on 8 threads.

Cause
-----

The tree builder's log shows the H-tree's points placed with the macros as
obstructions::

    [INFO CTS-0201] 9 blockages from hard placement blockages and placed macros will be used.

Its level 8 points fall on the macros, which fill the middle of the core,
and are moved to the macros' edges. On that pass's clock stage database,
leaf buffers stood up to 57.8 um from their sinks' centroid
(``clkbuf_8_128_0_clk_regs`` at (138.1, 47.2) um for sinks at (99.0, 28.5)
um), while the legalizer after the tree had moved no cell further than
19.1 um: the distance came from the tree builder. The slew limit was missed
on the longest of these leaf wires.

Fix at the clock stage
----------------------

After the tree is built, each leaf buffer more than 8 um from its sinks'
centroid moves there with the tree's dummy loads on its net, before the
macros are hung on the nearest leaves (commit ``62e37e4``)::

    clock: 170 leaf buffers moved to their sinks, the furthest by 49.1 um

=============================  =================  =================
Clock stage (placement RC)     Before             Leaves moved
=============================  =================  =================
Worst clock pin slew, TT       62.1 ps            36.6 ps
Mean clk insertion, SS         274.0 ps           274.2 ps
Setup after repair             -18.5 ps           -19.1 ps
Hold after repair              +4.2 ps            +4.2 ps
Cells                          38,323             37,628
=============================  =================  =================

Routing
-------

Global routing had no overflow (24.2% of the resource) at -10.0 ps setup and
+4.1 ps hold, and detailed routing took 59 minutes to 0 violations. On
extracted parasitics the flow read -20.5 ps setup and -3.1 ps hold.

The ECO's first reroute stopped 35 minutes in::

    [ERROR DRT-1231] Pin stage1.queue.entry\[2\].word\[96\]$_DFF_P_/SE does not have access point

Its retry never ran, because the router's Tcl error carries only the code
``DRT-1231``. The router's output is now captured to find the pin, and the
legalizer places the new and resized cells with the unchanged ones locked
(commit ``3312793``). The ECO then changed 252 cells (321 before), rerouted
4,781 nets of 2,213 cells and their neighbours, and routed clean in 48
minutes.

First ECO round against sign-off
--------------------------------

``signoff run --only parasitics,slack,clocks,electrical`` on that layout::

    fail setup/func/SS: -0.00011 ns (at least 0), engine_reset.first$_DFF_P_/QN to registers.masks[242]$_SDFFE_PP0P_/D; 1 of 19979 endpoints miss
    fail hold/func/FF: -0.018615 ns (at least 0), loader.write_data[6]$_DFF_P_/QN to stage2.directory.macro/wd_in[6]; 129 of 19979 endpoints miss
    fail port_skew/func/SS/clk: 0.054611 ns (at most 0.04545), loader.data_sample[61]$_DFF_P_/CLK at 0.3226, mean 0.268; 1 of 440 port registers over
    fail pending/slew/*/TT: nothing fails under the pending row hje:clocks:slew/*/TT: remove the row

The clock pin slew was met (40.4 ps at TT in the flow's tree report). The
new misses have one cause: a leaf buffer moved to its sinks leaves the long
wire to its parent, and the parents stay at the macros' edges. The hold
path to ``registers.masks[571]`` shows it at FF: its capture clock passes
``clkbuf_5_18_0_clk_regs`` at (134.4, 45.4) um and reaches the moved leaf
``clkbuf_8_147_0_clk_regs`` 47.7 ps later, against 28.5 ps for the launch
side's last stage. The stage 2 macros hang on such leaves and were clocked
44 to 68 ps after the mean, and ``loader.data_sample[61]`` sat on the leaf of
``stage2.directory.macro``. The first round also had put delay cells on two
macro address pins (``stage2.bank0.macro/addr_in[0]`` and ``[5]``), because
its endpoint list took the macros' pins as register pins.

Second ECO round
----------------

The ``eco_hold`` stage (commit ``01b5fba``) extracts the first round's
result and:

* sizes cells on setup misses in the functional mode, to +5.3 ps there;
* moves the 7 port registers more than 30 ps from the clk mean to a nearby
  leaf of the same tree (``loader.data_sample[61]`` from +57.1 to +12.2 ps,
  latest arrivals over the loaded corners);
* takes the 2 delay cells off the address nets, and delays the 20 stage 2
  address pins that miss hold without them at their muxes' inputs;
* delays every register and macro input under the 4 ps margin, one cell for
  each 9 ps of miss: 201 endpoints, 278 cells;
* reroutes 3,496 nets of 1,925 cells and their neighbours.

It routed clean (commit ``201e1b1``, after a first attempt that extracted
inside its own session and found the router's patches gone), and the base
layout came to 39,218 cells and 4,120 taps, 6,499 um2 of cells. The flow's
tree report on the final database: clock pin slew 40.4 ps at TT at worst,
port registers within 29.3, 30.0 and 30.9 ps of the mean at SS, TT and FF.

Sign-off
--------

The whole run (``signoff run signoff/hje.toml -j 11 --record``) on that
layout::

    fail hold/func/FF: -0.007424 ns (at least 0), loader.write_data[6]$_DFF_P_/QN to stage2.bank0.macro/wd_in[6]; 29 of 19979 endpoints miss, by 0.1017 ns in all
    fail hold/shift/FF: -0.007424 ns (at least 0), loader.write_data[6]$_DFF_P_/QN to stage2.bank0.macro/wd_in[6]; 29 of 19979 endpoints miss, by 0.1017 ns in all

and ``clocks`` failed only on the old pending row for the clock pin slew,
under which nothing failed any more (``pending/slew/*/TT: nothing fails
under the pending row``); the row is removed. Every other check passed:
setup +7.1 ps at SS, hold +5.5 and +5.7 ps at SS and TT, clock pin slew
37.0 ps at TT, port registers within 30.9 ps of the mean, electrical clean,
DRC 0 violations, LVS clean, IR drop 0.62%, 76.0 mW, equivalence, gate
simulation, coverage and mutants::

    SIGNOFF FAIL hje-base (not signed off): 26 passed; failed: slack, clocks

The project's own checks on the final database and netlist passed: floorplan
and r2 band (11, 52.6% routed, band 62.7% in the r2 outline), SLVT 6.0%,
four-state reset (21) and scan shift (8 chains).

The 29 hold misses all end at the stage 2 macros. On the worst, the launch
clock reaches ``loader.write_data[6]`` at 156.1 ps at FF, and the macro's
clock pin at 245.8 ps, through ``clkbuf_5_18_0_clk_regs`` (47.6 ps) and its
moved leaf ``clkbuf_8_145_0_clk_regs`` (54.7 ps). The second round's one
delay cell for each 9 ps of miss did not cover the 90 ps of skew once the
new cells were routed. Finding R10 asks for the macros' clock to be tapped
about 20 ps early, never late; here they are late, and the fix belongs in
the clock stage: hang the macros on leaves chosen by their arrival, and keep
the long wires of moved leaves out of the macros' branches. It is listed in
signoff/pending and is open.
