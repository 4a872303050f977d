Macro clock taps and delay cells for hold
=========================================

The base layout's last sign-off failed only on hold at FF, by -7.4 ps at 29
endpoints into the stage 2 macros (run record *Leaf buffers at their sinks,
and a second ECO round*). The census of its hold cells (run record *Hold
cell census and clock tree depth*) showed every macro clocked after the
registers that launch into it, by +7 to +55 ps at FF, and 7,667 BUFx2 hold
buffers where the flow meant to use delay cells. This run fixes both at the
clock stage and takes both revisions through every stage again, base on
8 threads and r2 on 6, from the placed databases of the last pass (their
stage hashes were unchanged).

Macros clocked late
-------------------

Each macro used to hang on the nearest ``clk`` leaf of its own. Two things
made it late. Its 25 fF clock pin is about fifty register pins' worth of
load, so the leaf it joined slowed by about 20 ps. And the nearest leaf
could hang behind one of the leaf buffers that the clock stage moves to its
sinks, whose parent then drives a long wire (``clkbuf_5_18_0_clk_regs`` for
stage 2 bank 0, 90 ps after its launching registers at FF in the final
database).

Each macro now has a clock buffer of its own (``clkbuf_macro_*``, BUFx16f)
on a ``clk`` trunk, a tree net below level 1 that drives tree buffers only.
The tap is chosen by arrival, measured at each trunk pin with both corners
loaded: the trunk pin's arrival plus the buffer's delay must come 5 to 35 ps
ahead of the mean clock of the registers that launch into the macro, at SS
and at FF, with the nearest such pin taken. The buffer sits at the trunk
pin and drives the wire to the macro. The buffer delay is first taken as
42 ps at SS and 27 ps at FF, plus 0.2 and 0.15 ps per um, then measured,
and a macro outside the window is tapped again up to four times with its
measured delay. Each macro ends on the best tap measured. A tap more than
30 um away is taken only where no trunk passes nearer, because a 53 um
wire gave stage 2 bank 1 a 102 ps clock pin slew at SS in the first try of
this run, which was stopped at global routing. Lateness weighs three times
as much as early error, following finding R10 (macros tapped about 20 ps
early, never late).

The macro table is from ``flow/tree_report.tcl`` on each clock stage
database, with placement parasitics. A difference is the macro's clock
arrival less the mean of its launching registers (88 for a bank, 341 or 376
for a directory).

=====================  ============  ============  ============  ============
Macro                  Before, SS    Before, FF    Taps, SS      Taps, FF
=====================  ============  ============  ============  ============
stage1.bank0           +15.4         +9.4          -11.1         -2.2
stage1.bank1           +19.8         +12.7         -20.5         -12.4
stage1.directory       +18.3         +12.1         -22.8         -14.8
stage2.bank0           +28.7         +24.6         -9.8          +0.2
stage2.bank1           +18.9         +12.3         -10.7         -0.9
stage2.directory       +19.4         +13.9         +19.4         +14.0
stage3.bank0           +17.3         +12.2         -21.0         -12.2
stage3.bank1           +23.8         +18.2         -15.7         -7.4
stage3.directory       +19.1         +13.1         -26.2         -19.7
=====================  ============  ============  ============  ============

Seven macros now come ahead of their launching registers at SS and six at
FF. The stage 2 directory found no trunk within 30 um in the window, and
stays where it was at the clock stage. Stage 2 bank 0 and bank 1 sit within
1 ps of their registers at FF. The macro clock pins read 30.6 to 52.7 ps of
slew at SS. In r2 the same rule gave -15.8 to +14.7 ps at SS and -15.4 to
+7.8 ps at FF, again latest at the stage 2 directory.

Hold cells
----------

Hold repair frees the kit's HB delay cells, which the platform bars with
every xp cell. The resizer takes its hold cell from the lowest-leakage
flavour among the free buffers, RVT, while only the LVT delay cells had
been freed, so it chose BUFx2_R every time. With the RVT delay cells freed
as well it chooses HB4xp67_R, which gives about 1.5 times a BUFx2's delay in
1.4 times its area. The hold cells at the end of the clock stage, sorted by
``flow/hold_census.tcl``:

=====================  ===================  ===================
Class                  Before (BUFx2_R)     Taps (HB4xp67_R)
=====================  ===================  ===================
Scan link              5,146, 375.1 um2     3,665, 374.1 um2
Input port register    979, 71.4 um2        379, 38.7 um2
Functional register    571, 41.6 um2        387, 39.5 um2
Macro address          160, 11.7 um2        34, 3.5 um2
Macro write data       143, 10.5 um2        34, 3.5 um2
Output port            2, 0.2 um2           1, 0.1 um2
All, distinct cells    6,651, 484.9 um2     4,338, 442.7 um2
=====================  ===================  ===================

The count fell by a third and the area by 9%. The macro classes fell the
most, since the macros now come early. The scan links keep the same area:
their delay is set by the skew between neighbouring flops of a chain on
different leaves, and the delay cell only packs it into fewer cells. The
macro address row counts cells that reach an address pin through logic,
ahead of the muxes, and none sits on the 72 muxed address nets.

Clock stage figures (placement parasitics, SS):

==========================  ==============  ==============
Figure                      Before          Taps
==========================  ==============  ==============
Setup after repair          -19.1 ps        -19.0 ps
Hold after repair           +4.2 ps         +4.4 ps
Cells (without taps)        37,628          35,324
Cell area (without taps)    6,384.2 um2     6,344.9 um2
==========================  ==============  ==============

Not done here
-------------

The scan links now hold 84% of the hold cells' area. Restitching the chains
after the tree, so that each link joins flops on one leaf or on leaves of
near arrival, is the next step and was not tried. The flow still times
``func`` and ``shift`` in one view. The installed OpenROAD has
``define_scene -mode`` and ``set_mode``, which would let repair see each
mode as sign-off does, and that was not tried either.
