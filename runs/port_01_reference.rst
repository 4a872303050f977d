Port budgets counted on the layout's parasitics
===============================================

The constraints count every port budget from the register that
``at_mean_arrival`` (sign-off's constraint library) picks as nearest the mean
``clk`` arrival, and it picks from the session's timing at the moment the
constraints are read. Up to ``0a554f3`` the flow's stages after the clock
tree read the constraints right after the database, before any parasitics,
so the pick was made on wire-free delays. Sign-off reads its parasitics
first.

Probe
-----

``make port-reference REV=r2 PROBE_STAGE=route`` (``flow/port_reference.tcl``)
ran on the routed r2 database and its SPEF, built by ``make finish REV=r2
THREADS=6`` in a clean clone at ``0a554f3``. It reads the constraints before
the parasitics (the flow's order up to then) or after them (sign-off's),
prints the picked register's offset from the mean on the extracted
parasitics, and the worst setup slack at SS through the ports (functional
mode):

==========================  ===========================================  ==============  ==============  ==========  ===========
Order, corners loaded       Register picked                              Offset at SS    Offset at FF    Inputs, SS  Outputs, SS
==========================  ===========================================  ==============  ==============  ==========  ===========
before, slow and fast       ``stage2.bank0.held_address[0]``             -13.9 ps        -14.1 ps        +12.8 ps    +25.6 ps
after, slow and fast        ``stage3.queue.entry[3].word[188]``          -0.3 ps         -0.0 ps         -2.7 ps     +40.0 ps
after, slow alone           ``stage2.queue.entry[4].word[104]``          +0.0 ps         (not loaded)    -3.2 ps     +40.5 ps
==========================  ===========================================  ==============  ==============  ==========  ===========

The mean ``clk`` arrival on that layout is 281.7 ps at SS and 168.2 ps at
FF. Read before the parasitics, the budgets counted from a register clocked
13.9 ps before the mean at SS: every input arrived 13.9 ps early in the
flow's timing and every output was required 13.9 ps early. The flow so
closed input paths that sign-off then read short. The worst input path,
``load_valid`` to ``loader.valid_sample``, read +12.8 ps in the flow's order
and -3.2 ps in sign-off's on this routed database. It is the endpoint on
which r2's release 1.1 record run (run 43) and the rebuild at ``df7cf69``
missed setup by 2.0 ps at sign-off, after the flow's own final timing read
+10.5 ps.

Change
------

Every stage from the clock tree on reads the constraints once the layout's
parasitics are in the session, and reads or estimates the parasitics once
more after them, since the constraints' ``set_load`` is timed wrongly until
then (``signoff help timing``): the clock stage on placement estimates of
the built tree, the global route stage after routing on its estimates, the
three ECO rounds, recovery, the finishing stage and the extraction reports
on the extracted SPEF, and the views' constraints likewise. With two corners
loaded the flow's pick then lay within 0.3 ps of the mean at both on this
layout, and its worst input slack within 0.5 ps of the one-corner session.

The outputs column above came from the probe's first form, which took any
path to an output port, so the reset's combinational arcs from ``rst_n``
to ``load_ready`` could be among them; that routed database was not kept,
so the column was not measured again. The probe now times input ports to
registers and registers to output ports only.

Result
------

With this change both revisions were rebuilt and passed sign-off (runs 45
to 49, *Release 1.1 record runs*). ``make port-reference`` on their final
databases, with the probe in its present form:

=====  ==========================  =================  ============  ==========  ===========
Rev.   Order, corners loaded       Offset at SS, FF   Worst input   Inputs, SS  Outputs, SS
=====  ==========================  =================  ============  ==========  ===========
base   before, slow and fast       -5.4, -4.3 ps      valid_sample  +32.3 ps    +62.0 ps
base   after, slow and fast        +0.8, -0.7 ps      valid_sample  +26.2 ps    +68.1 ps
base   after, slow alone           +0.0 ps            valid_sample  +27.1 ps    +67.2 ps
r2     before, slow and fast       -15.8, -13.4 ps    data_sample   +45.8 ps    +30.5 ps
r2     after, slow and fast        +0.4, -0.5 ps      data_sample   +27.3 ps    +49.1 ps
r2     after, slow alone           -0.0 ps            data_sample   +28.2 ps    +48.1 ps
=====  ==========================  =================  ============  ==========  ===========

The worst input path ends at ``loader.valid_sample`` in base and at
``loader.data_sample[12]`` in r2, and the worst output path at
``load_ready`` in both. On r2's final layout the old order would have
counted the budgets from a register 15.8 ps early at SS, on base's from
one 5.4 ps early: how far the wire-free pick lands from the mean changes
from layout to layout. With the constraints read after the parasitics,
the flow's pick with two corners loaded lies within 0.8 ps of sign-off's
one-corner pick, and its port slacks within 1.0 ps.
