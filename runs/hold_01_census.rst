Hold cell census and clock tree depth
=====================================

The base layout holds about 8,200 hold and delay cells, and its last
sign-off failed only on hold at the stage 2 macros (run record *Leaf buffers
at their sinks, and a second ECO round*). This run sorts those cells by the
endpoints they serve and measures the depth of both clock trees, to show
where the hold delay goes and where the macros are clocked against their
registers. It reads the base layout that the flow built at commit
``201e1b1`` on 8 threads and runs no stage of the flow.

Running the reports
-------------------

You sort the cells of the final database with ``make hold-census``, which
writes ``reports/hold_census.txt`` in the build folder. For another stage,
you call the script with the database and report named, for example for the
clock stage::

    CENSUS_DB=build/hje/base/clock.odb CENSUS_REPORT=build/hje/base/reports/hold_census_clock.txt \
      openroad -threads 4 -no_init -no_splash -exit flow/hold_census.tcl

The script picks every cell named ``hold*`` (hold repair at the clock and
global route stages) or ``eco*hold*`` (the two ECO rounds), and every
``HB*`` delay cell. It follows each one through buffers to the pins it
drives. Where it meets a logic gate, it goes on through the gate to the
registers, macros and ports behind it, and the cell counts under the class
it reaches "through logic". A cell that serves several classes is counted
under each of them, so the class rows add up to more than the total. A data
pin counts as an input port register when its fan-in is an input port
through buffers only. The tree report runs as before, one corner a session,
with ``make build/hje/base/reports/tree_final.txt THREADS=4`` on the
extracted SPEF.

The census stops with an error on a missing database and on one without
such cells, as on the placed database::

    Error: hold_census.tcl, 8 hold_census: no database at build/hje/base/nothing.odb
    Error: hold_census.tcl, 26 hold_census: build/hje/base/place.odb holds no hold or delay cells (hold*, eco*hold*, HB*)

Both runs exited with status 1.

Hold and delay cells
--------------------

=====================  ======  ========  =========  ======  ========  =========
Class                  Clock stage                  Final
---------------------  ---------------------------  ---------------------------
\                      Cells   Area um2  Endpoints  Cells   Area um2  Endpoints
=====================  ======  ========  =========  ======  ========  =========
Scan link              5,146   375.14    3,664      5,967   430.63    4,184
Input port register    979     71.37     255        1,012   73.60     258
Functional register    571     41.63     719        1,121   80.83     1,871
Macro address          160     11.66     43         208     14.67     51
Macro write data       143     10.50     456        244     16.50     475
Macro control          0       0.00      0          4       0.25      18
Output port            2       0.15      5          2       0.15      5
Other                  0       0.00      0          0       0.00      0
Distinct cells         6,651   484.93    5,142      8,170   588.35    6,862
=====================  ======  ========  =========  ======  ========  =========

Every cell at the clock stage is a ``BUFx2_ASAP7_75t_R`` but one
``BUFx6f_ASAP7_75t_R`` on the write data. The final database adds the 502
``HB1xp67_ASAP7_75t_L`` cells of the ECO rounds, split as follows.

=====================  ==========  ===========  =================  =====  =======
Class                  Cells per   Through      Shared with        BUFx2  HB1xp67
                       endpoint    logic        another class
=====================  ==========  ===========  =================  =====  =======
Scan link              1.43        0            378                5,668  299
Input port register    3.92        0            3                  1,000  12
Functional register    0.60        964          294                1,060  61
Macro address          4.08        207          89                 174    34
Macro write data       0.51        94           4                  150    93
Macro control          0.22        1            0                  1      3
Output port            0.40        2            2                  2      0
=====================  ==========  ===========  =================  =====  =======

The write data row also holds the one ``BUFx6f_ASAP7_75t_R``. In all, 382
final cells (345 at the clock stage) serve more than one class, and 378 of
them serve a scan link as well as a register or macro pin.

Scan links take 73% of the cells and of their area, about 1.4 cells for
each scan input that has any. They are shift-mode hold fixes between
neighbouring flip-flops, since the flow repairs hold with the scan enable
free. Input port registers come next with about 3.9 cells each, since their
ports have a minimum input delay of 0 ps. The functional registers took
most of the growth after the clock stage (571 to 1,121 cells), and 964 of
them reach their registers only through logic. Of the 208 cells on the macro address class, 207 are ahead of the
address muxes, where the plan puts them. The census lists one that is not::

    Cells on a macro address net, through buffers only (1):
      hold4137 (BUFx2_ASAP7_75t_R) drives stage3.bank0.macro/addr_in[1]

The clock stage census lists the same cell, so it comes from the clock
stage's hold repair.

Clock trees
-----------

Insertion is the clock arrival at the register clock pins, midway between
early and late, with the macros left out. A level is one buffer or clock
gate (``ICGx1``) between the port and the register, and the 13 delay buffers
at the ``axi_clk`` pin count as levels too. A leaf buffer drives register
clock pins. Its fanout counts every load on its net, the tree's dummy loads
and macro clock pins included.

===============================  ==========  ==========  ==========
``clk``, 9,577 registers         SS          TT          FF
===============================  ==========  ==========  ==========
Mean insertion                   268.0 ps    198.2 ps    160.1 ps
Least insertion                  237.9 ps    173.8 ps    138.8 ps
Greatest insertion               336.3 ps    264.1 ps    225.9 ps
Levels                           6 to 10     6 to 10     6 to 10
Leaf buffers                     950         950         950
Leaf fanout, mean and greatest   10.7, 27    10.7, 27    10.7, 27
===============================  ==========  ==========  ==========

7,758 of the ``clk`` registers are behind a clock gate, which accounts for
one of their levels.

===============================  ==========  ==========  ==========
``axi_clk``, 101 registers       SS          TT          FF
===============================  ==========  ==========  ==========
Mean insertion                   278.7 ps    204.6 ps    161.4 ps
Least insertion                  274.9 ps    200.8 ps    157.2 ps
Greatest insertion               281.9 ps    207.7 ps    164.4 ps
Levels                           15          15          15
Leaf buffers                     8           8           8
Leaf fanout, mean and greatest   13.5, 21    13.5, 21    13.5, 21
===============================  ==========  ==========  ==========

Macros against their registers
------------------------------

For each macro the report averages the clock arrival of the registers that
launch into its inputs (its clock pin aside) and of those that capture from
its outputs. Each bank also has its stage's directory among its launching
cells, and each directory has both banks among its capturing cells, which are
counted but not averaged. The difference is the macro's clock arrival less
that mean, so a positive figure means the macro is clocked after its
registers. Every bank has 88 launching and 68 capturing registers, every
directory 341 and 26 (376 launching in stage 1).

At SS:

==========================  =======  =========  =======  ==========  =======
Macro                       Clock    Launching  Less     Capturing   Less
                                     mean       launch   mean        capture
==========================  =======  =========  =======  ==========  =======
``stage1.bank0.macro``      288.5    275.4      +13.1    254.7       +33.9
``stage1.bank1.macro``      291.0    275.4      +15.5    254.7       +36.3
``stage1.directory.macro``  302.8    276.4      +26.4    263.9       +38.9
``stage2.bank0.macro``      337.8    278.5      +59.3    262.2       +75.6
``stage2.bank1.macro``      309.7    278.4      +31.3    262.2       +47.5
``stage2.directory.macro``  333.3    287.7      +45.6    277.5       +55.8
``stage3.bank0.macro``      290.4    276.4      +13.9    243.9       +46.5
``stage3.bank1.macro``      296.6    276.6      +19.9    243.9       +52.7
``stage3.directory.macro``  297.9    280.8      +17.1    270.6       +27.3
==========================  =======  =========  =======  ==========  =======

At TT:

==========================  =======  =========  =======  ==========  =======
Macro                       Clock    Launching  Less     Capturing   Less
                                     mean       launch   mean        capture
==========================  =======  =========  =======  ==========  =======
``stage1.bank0.macro``      216.4    207.1      +9.3     189.0       +27.4
``stage1.bank1.macro``      218.8    207.1      +11.7    189.0       +29.8
``stage1.directory.macro``  230.7    208.1      +22.6    196.6       +34.1
``stage2.bank0.macro``      265.5    209.6      +55.9    192.5       +73.0
``stage2.bank1.macro``      236.1    209.5      +26.6    192.5       +43.6
``stage2.directory.macro``  260.9    219.3      +41.6    207.2       +53.6
``stage3.bank0.macro``      218.4    207.5      +10.9    179.6       +38.8
``stage3.bank1.macro``      224.8    207.8      +16.9    179.6       +45.2
``stage3.directory.macro``  225.9    212.5      +13.3    200.3       +25.6
==========================  =======  =========  =======  ==========  =======

At FF:

==========================  =======  =========  =======  ==========  =======
Macro                       Clock    Launching  Less     Capturing   Less
                                     mean       launch   mean        capture
==========================  =======  =========  =======  ==========  =======
``stage1.bank0.macro``      177.3    170.0      +7.2     152.8       +24.4
``stage1.bank1.macro``      179.8    170.0      +9.9     152.8       +27.0
``stage1.directory.macro``  191.8    171.1      +20.7    159.9       +31.9
``stage2.bank0.macro``      227.2    172.2      +55.1    154.5       +72.7
``stage2.bank1.macro``      196.6    172.1      +24.5    154.5       +42.1
``stage2.directory.macro``  222.2    182.4      +39.8    169.0       +53.2
``stage3.bank0.macro``      179.6    170.1      +9.4     144.8       +34.7
``stage3.bank1.macro``      186.2    170.5      +15.7    144.8       +41.4
``stage3.directory.macro``  187.3    175.8      +11.5    162.2       +25.1
==========================  =======  =========  =======  ==========  =======

All figures are in ps.

Every macro is clocked after both its launching and its capturing
registers, at every corner. The plan asks for the opposite, a tap about
20 ps early if any (*Hash join engine plan*, section Clock tree). The late
clock eats hold margin at the macro inputs and setup margin on the read
data paths, and the banks' capturing registers also sit 6 to 24 ps before
the ``clk`` mean at SS. The stage 2 bank 0 and directory are the latest, 55
to 59 ps and 40 to 46 ps after their launching registers, and the remaining
sign-off hold misses all end at the stage 2 macros. The differences change by at
most 12 ps from SS to FF, so the cause is the tree's structure and not one
corner. The launching registers themselves are 7 to 20 ps after the ``clk``
mean at SS, the furthest being those of the stage 2 directory (287.7 against
268.0 ps).

Not covered
-----------

The census reads connectivity only and times nothing, so it does not say
how much hold slack each cell buys. It was run on the clock stage and final
databases, not on those of global routing or the ECO rounds, and not on the
second revision. The tree report was run on the final database only. The
``hold4137`` cell on the stage 3 address net is left for the flow, whose
stage scripts this run did not change.
