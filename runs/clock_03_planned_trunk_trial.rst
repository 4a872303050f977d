A clk tree planned around the macro row (trial)
===============================================

The flow's ``clk`` tree reaches its registers after about 270 ps at SS,
30% of the period, 6 to 10 levels deep. The tree builder lays a binary
H-tree over all the sinks, and the macro row fills the south half of the
core, so its branch points fall on macros and move to their edges, and leaf
buffers that stand far from their sinks are moved back to them (170 in the
flow's clock stage, up to 49 um). This trial planned the top of the tree
around the row instead, and compared the clock stage with the flow's own.

What was run
------------

``make tree-trial`` (``flow/tree_trial.tcl``), from the placed base database
under the layouts signed off in runs 33 and 34 (its stage hash unchanged
since the flow at commit ``04ebef8``), on 4 threads, with the flow at
commit ``0a06695``. It takes the macros off the clock as
the flow does, and then builds the top of the ``clk`` tree by hand, all in
BUFx16f: a root buffer 1 um inside the core at the ``clk`` pin, a spine
buffer 4 um above the macro row over the pin, a buffer for each half of the
core at its quarter points on the same line, and one tap for each of eight
columns of the core, at the centre of the column's ``clk`` sinks or, where
that falls on a macro, on the line above the row. Each tap takes its
column's sinks: 1,876 of them, registers and the 57 clock gates, since
7,758 of the 9,577 ``clk`` registers sit behind a gate. The tree builder
then built only below the taps and the gates, and the ``axi_clk`` tree
(``clock_tree_synthesis -clk_nets``). The rest is the flow's clock stage,
run from its own text: leaf buffers moved to their sinks, the macro taps,
the ``axi_clk`` root delay, the trunk spacing, setup repair at SS and hold
repair at SS and FF. The trees were then measured by ``flow/tree_report.tcl``
at each corner (one corner a session, placement parasitics) and the hold
cells sorted by ``flow/hold_census.tcl``, on the trial's database and on the
flow's ``clock.odb`` of the same placed database.

What it gave
------------

=====================================  =========================  =========================
Figure (clock stage, base)             Flow (``clock.odb``)       Trial (``tree_trial.odb``)
=====================================  =========================  =========================
Mean ``clk`` insertion, SS / TT / FF   274.4 / 201.9 / 162.1 ps   301.2 / 225.2 / 183.8 ps
``clk`` insertion at SS, min to max    243.4 to 315.1 ps          207.0 to 336.5 ps
``clk`` levels, port to register       6 to 10                    7 to 10
``clk`` leaf buffers                   950                        878
Port registers over 30 ps from mean    0 (worst -26.5 ps at SS)   201 (worst -90.6 ps)
Setup after the tree, before repair    -68.8 ps, TNS -975.5 ps    -99.1 ps, TNS -2,629.9 ps
Setup and hold after repair (SS, FF)   -19.0 ps, +4.4 ps          -18.0 ps, +3.6 ps
Cells, cell area                       35,324, 6,344.4 um2        35,534, 6,371.0 um2
Hold and delay cells                   4,338, 442.7 um2           4,667, 476.3 um2
Macros early of their launching regs   8 of 9 at SS               2 of 9 at SS
=====================================  =========================  =========================

The planned top cut no insertion: it added four buffer stages and up to
about 100 um of trunk wire ahead of the tree builder, whose subtrees below
each tap and each clock gate still ran 4 to 7 levels deep, and the gated
subtrees are not balanced against the taps' ungated branches. The spread
of register arrivals nearly doubled, 201 of the 273 port registers fell
outside the 30 ps that the flow allows them from the mean (the
specification's port skew limit is 45.5 ps), and the hold cells grew by a
tenth. Setup after repair was 1 ps better, within the noise of repair. The
on-chip variation on the uncommon clock paths was not measured. The trial is
not kept, and the flow's tree stays as it is.

Not tried: a planned tree that also places the clock gates and balances the
gated branches against the taps, or a deeper fan-out per level than the tree
builder's.
