Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and worked from the requirements and the plan alone. They worked concrete
cases through it and recomputed its budgets. Findings R1 to R14 come from that
review, and S1 to S6 from a second review, each of which held for the plan as
it then stood. Every finding was fixed in the plan, except R3, which no design
on the specified memories can fix.

A finding is rated high when the engine would give wrong results, hang, lose
or invent a transfer, or miss a target. It is rated medium when a budget or an
estimate fails by a margin that a change of plan recovers.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The stage freezes with tuples in C2, C1 and C0. The address pins follow
       C0 and C1, so the frozen edge reads the next words, and the tuples in
       C1 and C2 lose their matches.
     - high
     - Each SRAM wrapper holds a registered copy of its address and drives it
       onto the pins while the stage is frozen.
     - ``test=backpressure``, ``test=duplicates``
   * - R2
     - A credit of free entries less the tuples in C1 to C3 goes negative for
       a probe with more matches than ``QUEUE_DEPTH``, and the stage freezes
       for good. A freeze registered from the current state acts one edge
       late and writes into a full queue.
     - high
     - The credit is the free count alone. The freeze flip-flops load the
       next cycle's condition from next-state values.
     - ``test=duplicates``, ``test=backpressure``
   * - R3
     - Two single-port banks give two slots a cycle, so a bucket of more than
       2 max(1, *k*) slots costs ceil(*c*/2) cycles. A randomly filled table
       gives about 0.78 tuples a cycle when every probe matches.
     - high
     - None is possible with the nine specified memories. The bound
       max(1, *k*, ceil(*c*/2)) is stated as a known deviation, the targets are
       measured at two slots a match or fewer, and the random figure is
       reported beside them.
     - ``test=workload``, ``test=random``
   * - R4
     - A load of several segments reopened ``probe_ready`` after each segment,
       so a probe could read new offsets against old entries.
     - high
     - Headers carry a final-segment flag, and ``probe_ready`` stays low until
       the load ends.
     - ``test=load``
   * - R5
     - ``load_ready`` rose while a probe sat in the skid buffer, and its
       directory read met a load write on one port.
     - high
     - The drain includes the skid buffer, and ``load_ready`` rises only after
       ``probe_ready`` has been low at the pin for a cycle.
     - ``test=load``
   * - R6
     - ``rst_n`` falls just after an edge. ``probe_ready`` stays high until
       the next edge, on which a handshake completes that the reset then
       clears. The AXI readies stay high for up to 1,818 ps of a reset.
     - high
     - Every ready is gated after its flip-flop by the reset, and the first
       live edge of each port is specified. The gate now uses the reset pin
       (S4).
     - ``test=reset_core``, ``test=reset_axi``
   * - R7
     - The engine alone is reset while it holds credits. Its counter clears,
       the neighbour owes none, and the engine stalls for good once queue 3 is
       full.
     - high
     - ``result_up`` rises once credits are counted, and the neighbour sends
       credits only while it is high, first one for each free entry.
     - ``test=reset_core``, ``test=credits``
   * - R8
     - ``rst_n`` is asserted in mid-segment. The DMA keeps sending, and a data
       word is parsed as a header that overwrites another table.
     - high
     - ``load_first`` marks headers, and after a reset the parser drops words
       until the next ``load_first`` and sets a sticky bit.
     - ``test=reset_load``
   * - R9
     - The placer leaves the channels and end strips to the logic at the
       macro pins, so the band above the macros is loaded to about 70% in the
       base and 80% in ``r2``.
     - high
     - The macro-facing logic of each stage is guided into its channels, and
       the band is budgeted at 65% or less in ``r2``.
     - Floorplan check in CI, ``r2`` placement run
   * - R10
     - Hold buffers on the macro address nets push C0 and C1 past the period,
       and a late tap of the macro clock makes hold worse.
     - high
     - Hold delay goes only ahead of the address muxes and on write data and
       controls. The macro clock may be tapped about 20 ps early, never late.
     - Run record *Both revisions with the macro clock taps*: no hold cell
       on the 72 muxed address nets, each macro on a clock buffer of its
       own tapped by arrival, 7 of 9 macros (base) and 8 of 9 (r2) early at
       every corner, the latest +18.1 ps at SS (base stage 2 directory);
       run record *Third ECO round, timed as sign-off times it*: stage 2
       bank 1's hold at FF closed by four delay cells ahead of its address
       muxes, none on the address nets; run record *Release 1.1 record
       runs*: in release 1.1 (flow at ``c7c9ce0``) 7 of 9 macros are early
       at every corner in base and 8 of 9 in r2; the stage 2 directory is
       +17.2 ps late at SS in base and +13.4 ps in r2 against its launching
       registers, and base's bank 1 -0.7 ps at SS and +8.7 ps at FF, with
       hold at their inputs met (partly met)
   * - R11
     - The cells were estimated at 5,400 um2, but 9,000 scan flip-flops alone
       take 3,300 um2, so the planned core would run near 60%.
     - medium
     - The outline is sized from 6,500 um2 and fixed from the scan-inserted
       netlist at RTL freeze.
     - Run record *Both revisions with the macro clock taps*: 6,554 um2 of
       cells and taps routed in base (52.1%) and 6,621 um2 in r2 (57.9%),
       with the hold cells cut from 588 to 526 um2 in base; the third ECO
       round added 23 delay cells (1.4 um2) in base and 9 (0.5 um2) in r2;
       run record *Release 1.1 record runs*: with the chains restitched and
       power recovered, release 1.1 routed 6,053.3 um2 in base (49.1%,
       within the floorplan check's 49% floor) and 6,036.5 um2 in r2
       (53.8%, under its 54% floor, listed as a miss)
   * - R12
     - With the queue's 8:1 read mux in C0, the path took 886 of 909 ps before
       derates, and the read register that the latency assumed was missing
       from the cell count.
     - medium
     - The queue has a read register, C0 starts at it, and the cell estimate
       includes it.
     - First placement run, C0 path
   * - R13
     - The two clock trees' insertions differ by 200 to 400 ps, so a counter
       read-out through a 40-word mux fails setup at ``axi_clk`` by about
       50 ps, and every configuration bit needs hold delay.
     - medium
     - The read-out mux is registered on ``clk`` beside ``axi_regs``, the
       ``axi_clk`` root is delayed to match, and the skew is reported at each
       corner.
     - Run record *Both revisions with the macro clock taps*: ``axi_clk``
       registers 9.9 ps (base) and 11.0 ps (r2) after the ``clk`` mean at
       SS, and the r2 read-out crossing 1.3 ps short of setup at SS; run
       record *Third ECO round, timed as sign-off times it*: that crossing
       sized to +6.4 ps at SS, signed off
   * - R14
     - The directory flipped MX puts its clock pin 44 um down channel 1,
       beyond the 60 ps clock-pin slew limit, and launches its read data
       25 ps late.
     - medium
     - The directory stays R0 with its clock, control and address pins at
       the north end.
     - Floorplan check in CI, first post-tree timing report
   * - S1
     - A reset that cuts a load leaves the DMA holding a data word without
       ``load_first``, and ``load_ready`` never rises, because
       ``probe_ready`` fell only on ``load_first``. Surplus words after a
       short final segment hang the link the same way.
     - high
     - Any load word closes the probe port and starts the drain. Words outside
       a load are dropped and set STATUS.load_drop.
     - ``test=reset_load``, ``test=load``
   * - S2
     - After ``rst_n`` the masks are zero and a cut load may have left
       half-new tables, yet probes were accepted.
     - high
     - The tables count as not valid after ``rst_n`` and after any load word
       until a load ends cleanly, and ``probe_ready`` stays low until then.
       STATUS.idle stays high, so the host can write the masks first.
     - ``test=reset_core``, ``test=reset_load``
   * - S3
     - ``rst_n`` gated the AXI readies at the pins, while the AXI slave, not
       in reset, counted a handshake from its own ready flip-flop and
       answered a request that was never transferred.
     - high
     - The slave counts every handshake from the gated value driven on the
       pin.
     - ``test=reset_core``
   * - S4
     - An asynchronous reset assertion reached ``probe_ready`` and
       ``result_valid`` at any point in the cycle, so a running neighbour
       could sample them while they changed. A maximum delay bounds only the
       length of the path.
     - high
     - Both resets are synchronous to ``axi_clk`` with a 250 ps input delay,
       and their paths to the gated outputs and the reset registers are timed
       as single-cycle paths.
     - Sign-off timing of the reset ports in ``func``, ``test=reset_core``
   * - S5
     - A reset of the east neighbour alone left the engine with credits for
       entries that the reset had emptied, and a later stall overfilled the
       neighbour.
     - high
     - A ``result_peer_up`` input. While it is low the engine clears its
       credits, sends nothing and holds ``result_up`` low.
     - ``test=peer_reset``
   * - S6
     - With one hold register, a bucket of 16 slots whose first 8 sorted
       entries match took 11 cycles instead of 8.
     - medium
     - The split order of the interface specification (section Cost of a
       probe). The cost model and the bench check 8 cycles in that order.
     - ``test=duplicates``, ``split_order`` and ``clustered_order`` cases
