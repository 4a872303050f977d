Hash join engine interface
==========================

The engine ``hje`` takes probe tuples from the west, joins each against three
hash tables, and sends the widened tuples east on a credit link. This document
gives what you see at its ports and registers. It is complete enough to verify
the engine from, and it overrides the plan wherever the two differ.

All transfers happen on rising edges of ``clk`` or ``axi_clk``. A transfer on a
valid/ready link happens on an edge at which valid and ready are both high at
the pins, and only then. A source holds valid and its data until the
transfer.

Ports
-----

=================  =====  ======  ========  =======================================
Port               Dir    Width   Clock     Use
=================  =====  ======  ========  =======================================
``clk``            in     1                 Engine clock, 909 ps
``rst_n``          in     1       axi_clk   Engine reset, active low
``axi_clk``        in     1                 Register clock, 1818 ps, from ``clk``
``axi_rst_n``      in     1       axi_clk   Register interface reset, active low
``probe_valid``    in     1       clk       Probe offered
``probe_data``     in     128     clk       Probe tuple
``probe_ready``    out    1       clk       Engine takes a probe
``result_valid``   out    1       clk       Result tuple sent
``result_data``    out    224     clk       Result tuple
``result_credit``  in     1       clk       One credit for each cycle high
``result_up``      out    1       clk       Engine counts credits
``result_peer_up`` in     1       clk       East neighbour out of reset
``load_valid``     in     1       clk       Load word offered
``load_data``      in     64      clk       Load word
``load_first``     in     1       clk       Word is a segment header
``load_last``      in     1       clk       Word is the last of its segment
``load_ready``     out    1       clk       Engine takes a load word
``s_axi_awvalid``  in     1       axi_clk   AXI4-Lite write address
``s_axi_awready``  out    1       axi_clk
``s_axi_awaddr``   in     12      axi_clk
``s_axi_wvalid``   in     1       axi_clk   AXI4-Lite write data
``s_axi_wready``   out    1       axi_clk
``s_axi_wdata``    in     32      axi_clk
``s_axi_wstrb``    in     4       axi_clk
``s_axi_bvalid``   out    1       axi_clk   AXI4-Lite write response
``s_axi_bready``   in     1       axi_clk
``s_axi_bresp``    out    2       axi_clk
``s_axi_arvalid``  in     1       axi_clk   AXI4-Lite read address
``s_axi_arready``  out    1       axi_clk
``s_axi_araddr``   in     12      axi_clk
``s_axi_rvalid``   out    1       axi_clk   AXI4-Lite read data
``s_axi_rready``   in     1       axi_clk
``s_axi_rdata``    out    32      axi_clk
``s_axi_rresp``    out    2       axi_clk
``scan_en``        in     1                 Scan shift enable, 0 in functional use
``scan_in``        in     8                 Scan chain inputs
``scan_out``       out    8                 Scan chain outputs
=================  =====  ======  ========  =======================================

The rising edges of ``axi_clk`` coincide with every second rising edge of
``clk``. Both clocks come from one source, and every path between them is timed
as synchronous. The edges of ``clk`` are counted in this document, and an
``axi_clk`` edge is the ``clk`` edge that it coincides with.

Tuples
------

================  ======================  ============================
Bits              Field                   Present
================  ======================  ============================
31:0              Row ID                  probe and result
63:32             Key 1                   probe and result
95:64             Key 2                   probe and result
127:96            Key 3                   probe and result
159:128           Payload 1 (stage 1)     result
191:160           Payload 2 (stage 2)     result
223:192           Payload 3 (stage 3)     result
================  ======================  ============================

Stage *s* (1 to 3) joins on key *s* and appends the payload of each matching
entry. A tuple with no match in a stage is dropped there. A tuple with *k*
matches leaves the stage as *k* tuples, so one probe can give many results or
none.

Results leave in a fixed order. Probes are taken in the order of acceptance,
and the tuples that one tuple gives in a stage leave in the order of their
entries in the bucket (slot offset + *i* before offset + *i* + 1, also across
the wrap from 511 to 0). The result stream is therefore the same for any
timing of the three links, and you can compare it word for word with the
reference model.

Hash tables
-----------

Each stage has its own table: a directory of 512 buckets and 512 entry slots.

The bucket of a key is a 9-bit number *b*. Bit *i* of *b* is the parity of
the key ANDed with that stage's mask register MASK\ *i* (an H3 hash). Masks
are 0 after ``rst_n``, which sends every key to bucket 0.

Directory word *w* (0 to 255) holds bucket 2\ *w* in bits 15:0 and bucket
2\ *w* + 1 in bits 31:16. A bucket entry holds the offset of its first slot in
bits 8:0 and its count *c* (0 to 127) in bits 15:9. The bucket's slots are
offset + *i* for *i* from 0 to *c* - 1, taken modulo 512.

Entry slot *e* holds the entry's key in bits 31:0 and its payload in bits
63:32. A slot in use has a key, and the engine compares every slot of the
bucket with the tuple's key, so a bucket may hold entries of several keys.

Cost of a probe
~~~~~~~~~~~~~~~

The engine reads two slots of a bucket each cycle (slots offset + 2\ *j* and
offset + 2\ *j* + 1 form pair *j*) and writes at most one tuple a cycle. A
tuple whose bucket has *c* slots, *k* of which match, holds its stage for
at most max(1, *k*, ceil(*c*/2)) cycles if the bucket is laid out in the
split order and the stage's queue has room. A tuple can start while the one
before writes its last match.

The split order places a bucket's entries, sorted by key, so that pair *j*
holds sorted entries *j* and *j* + ceil(*c*/2). Entries with equal keys then
fall in different pairs. Any other order gives the same results, but a pair
with two matches can cost an extra cycle.

The cost is a known deviation from the required max(1, *k*). Two single-port
64-bit banks deliver two slots a cycle, so a bucket with more than
2 max(1, *k*) slots takes longer on any design with these memories. At one
match a stage and at most two slots a match, the engine takes a probe every
cycle.

Probe link
----------

``probe_valid``, ``probe_data`` and ``probe_ready`` form a valid/ready link.
``probe_ready`` is driven by a register, so it does not depend on
``probe_valid``. It is low while any of these hold:

* ``rst_n`` is low, or the engine has not finished its reset,
* the tables are not valid (after ``rst_n``, and from the first load word of a
  load until that load ends cleanly),
* the engine holds two probes that it has not yet passed to stage 1.

With tables valid and no backpressure from the east, ``probe_ready`` stays high
and the engine takes a probe on every edge.

Result link
-----------

``result_valid`` is high for one cycle for each tuple sent, and the tuple is
on ``result_data`` in that cycle. There is no ready. The engine sends only
while it holds a credit, and each tuple sent uses one.

The east neighbour returns credits on ``result_credit``: each cycle in which it
is high gives one credit. The credit counter is 8 bits wide. A credit that
would take it past 255 is dropped and sets STATUS.credit_overflow.

``result_up`` tells the neighbour that the engine counts credits. It is low
while ``rst_n`` or ``result_peer_up`` is low, and while the engine finishes its
reset. While it is low the counter is held at zero and ``result_valid`` is
low. When ``result_peer_up`` is high again from edge Q, ``result_up`` is high
from Q + 2. The neighbour must follow these rules:

* it holds ``result_peer_up`` low while it is in reset, and high otherwise,
* it sends no credit while it sees ``result_up`` low,
* once it sees ``result_up`` rise, it sends one credit for each free entry of
  its buffer, and after that one credit for each entry that it frees,
* it keeps every tuple that comes while it is out of reset, also before its
  first credit.

A reset of either side alone therefore never strands credits and never
overfills the neighbour. ``result_peer_up`` passes a port register, so the
engine can still send a tuple on the first two edges at which it is low.
Those tuples are lost with the neighbour's buffer. From the third such edge
nothing is sent, and the tuples left in the engine are kept and sent once
credits come back.

The engine can send a tuple every cycle once it holds at least four credits
more than the neighbour's own delay, in cycles, from taking a tuple to
returning its credit.

Table load
----------

The load link carries 64-bit words on ``load_valid``, ``load_data`` and
``load_ready``, a valid/ready link. A load is one or more segments. Each
segment is a header word, marked by ``load_first``, and then its data words,
the last of which is marked by ``load_last`` (ignored on a header).

============  ========================================================
Header bits   Field
============  ========================================================
1:0           Stage, 1 to 3 (0 makes the header bad)
2             Table: 0 directory, 1 entries
3             First segment of a load
4             Final segment of a load
13:5          Start index
23:14         Word count, 1 to 1023 (0 makes the header bad)
63:24         Ignored
============  ========================================================

Data word *n* of a segment (from 0) is written to index start + *n*, modulo
256 for a directory and 512 for entries, so a count above the table's size
writes some indices more than once. A directory word takes bits 31:0 of
its data word, and an entry takes all 64 bits. A load of a single segment has
both flags set.

Loads and probes never meet in a memory. When a word is offered on the load
link while the tables are valid, the tables stop being valid and
``probe_ready`` falls on that edge. Probes accepted up to that edge are joined
against the old tables. ``load_ready`` is high only once ``probe_ready`` has
been low for a cycle and the engine holds no tuple anywhere (the idle state of
STATUS). ``load_ready`` is high at the latest from the second edge after the
first load word is offered or the last tuple leaves the engine (its last
result is sent, or a stage drops it), whichever is later. From then on the
engine takes a load word on every edge on which ``load_valid`` is high. The
one exception is a word taken on the second edge after the last word of a
clean load, when none was taken on the edge between: ``load_ready`` is then
low on the next edge.

The parser follows these rules:

* A load opens on a header with the first-segment flag. Words that come while
  no load is open, other than such a header, are dropped and set
  STATUS.load_drop. They do not fail the next load. A bad header with the
  first-segment flag sets load_error alone.
* A header with the first-segment flag while a load is open closes that load
  as failed and opens a new one. This sets no sticky bit.
* A segment is well formed when its ``load_last`` comes on exactly its
  word-count'th data word, and no ``load_first`` comes before it. A segment
  ends on its word-count'th data word or on ``load_last``, whichever comes
  first.
* ``load_last`` before the count, the count reached without ``load_last``,
  and a bad header each fail the open load and set STATUS.load_error. A bad
  header never opens or closes a load. A header without the first-segment
  flag outside a load sets both load_error and load_drop. The parser then
  drops words until the next ``load_first``, which it takes as a header. A
  word dropped while a load is open sets load_drop and fails the load.
* ``load_first`` on a data word cuts the segment. The load fails, and the word
  is taken as a header. The cut sets load_error, also when the header has
  the first-segment flag.
* A load ends when its final segment ends, well formed or not. The tables are
  valid again only if every segment of the load was well formed and no word
  was dropped while it was open. Otherwise they stay not valid, and
  ``probe_ready`` stays low until a later load ends cleanly.

Words of a failed load are written to the memories as they come, so a failed
load leaves the tables partly changed. Because ``probe_ready`` stays low, no
probe sees them.

Registers
---------

The AXI4-Lite slave has a 12-bit byte address and 32-bit data. AxPROT is not
used. It serves one transaction at a time: it raises ``s_axi_awready`` and
``s_axi_wready`` together, only when both ``s_axi_awvalid`` and
``s_axi_wvalid`` are high, and takes no further request until the response has
been accepted. The slave chooses a request on an ``axi_clk`` edge on which the
request is offered, the slave holds no other request, and the edge two later
is live (see Resets). A read goes before a write offered on the same edge.
The slave takes the chosen request two edges later and holds it until its
response is accepted, and it can choose the next one on that edge. A read
offered with a write therefore returns the value from before the write.

=============  =======  ======  ==============================================
Address        Name     Access  Content
=============  =======  ======  ==============================================
0x000          ID       RO      0x484A4501
0x004          CTRL     WO      Bit 0: write 1 to clear every counter
0x008          STATUS   RO/W1C  See below
0x100 + 4i     S1MASKi  RW      Stage 1 hash mask *i*, *i* = 0 to 8
0x140          S1MATCH  RO      Stage 1 tuples written to its queue
0x144          S1STALL  RO      Stage 1 cycles frozen by a full queue
0x148          S1PROBE  RO      Stage 1 tuples taken into the stage
0x200 - 0x248  S2...    as S1   Stage 2, same layout
0x300 - 0x348  S3...    as S1   Stage 3, same layout
=============  =======  ======  ==============================================

=====  =================  ===================================================
Bit    STATUS field       Meaning
=====  =================  ===================================================
0      idle               No tuple in the engine, its queues or its result
                          register
1      load_open          A load is open
2      tables_valid       The tables may be probed
3      result_up          As the port
15:8   credits            Result credits held
16     load_drop          Sticky: a load word was dropped
17     load_error         Sticky: a load segment was malformed
18     credit_overflow    Sticky: a credit past 255 was dropped
=====  =================  ===================================================

Writing 1 to a sticky bit clears it, unless the same edge sets it again.
``rst_n`` clears all three.

Address bits 1:0 are ignored. A read of CTRL returns 0 with OKAY. Reads of
an unmapped address return 0 with SLVERR. Writes to an unmapped
address, to ID or to a counter are ignored and answered SLVERR. A write of a
mask while STATUS.idle is low, checked on the ``clk`` edge on which the write
would take effect, is ignored and answered SLVERR. Byte lanes whose
``s_axi_wstrb`` bit is 0 are not written, and the action bits of CTRL and
STATUS act only where their lane is strobed. OKAY is 0 and SLVERR is 2.

``s_axi_rdata``, ``s_axi_rresp`` and ``s_axi_bresp`` keep the values of the
last response until the next one. ``axi_rst_n`` sets both responses to OKAY,
and ``s_axi_rdata`` then holds the data of the last read taken before it,
answered or not.

The counters are 32 bits and wrap. A counter clear and an increment on the same
edge leave the counter at zero. Which counts of a tuple in flight fall before
a clear is free. A read returns the value that the register had on the
``clk`` edge after the read request was taken.

Resets
------

Both resets are active low and synchronous to ``axi_clk``. They change only
just after a rising edge of ``axi_clk``, within 250 ps of it. Each is taken
through two register stages in its own domain. A reset may be as short as
one ``axi_clk`` edge.

===============  =========================================================
Reset alone      Effect
===============  =========================================================
``rst_n``        Clears the probe path, stages, queues, result link, credits,
                 load parser, counters, masks and STATUS. Tables in the
                 memories are kept but count as not valid. The AXI slave's
                 handshake and response state is kept.
``axi_rst_n``    Clears the AXI slave's handshake and response state only.
                 Traffic, tables, masks and counters are unchanged.
===============  =========================================================

While ``rst_n`` is low at the pin, ``probe_ready``, ``load_ready``,
``result_valid``, ``result_up``, ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` are low, gated by the pin itself. While ``axi_rst_n`` is
low, the AXI readies and ``s_axi_bvalid`` and ``s_axi_rvalid`` are low. No
transfer therefore completes on any edge of a reset. A transfer whose handshake
completed before a reset is kept: a pending AXI response is still given during
``rst_n``, and its effect on the ``clk`` domain is cleared by the reset.

Let edge A be the ``axi_clk`` edge after which ``rst_n`` rises, and B the one
after which ``axi_rst_n`` rises. Each port is live, so that its first transfer
can complete, from the edge below. Before it the port's ready (or
``result_up``) is low.

======================================  ==================================
Port                                    First edge with a transfer
======================================  ==================================
``load_ready``, ``result_up`` high      A + 4 (``result_up`` high in the
                                        cycle before it)
``probe_ready``                         F + 3, after a clean load whose
                                        last word is taken on edge F
AXI readies, after ``rst_n``            A + 6
AXI readies, after ``axi_rst_n``        B + 8
Credits counted                         Each cycle of ``result_credit``
                                        once ``result_up`` is high
======================================  ==================================

Where requests meet
-------------------

=================================================  =============================================
Case                                               Outcome
=================================================  =============================================
Load word offered while probes stream              Probes accepted up to that edge see the old
                                                   tables, the rest wait for a clean load
Load of several segments                           ``probe_ready`` stays low from the first word
                                                   to the final segment's end
``rst_n`` in mid-segment                           The rest of the segment is dropped, STATUS
                                                   shows load_drop, no table changes after the
                                                   reset, probes wait for a clean load
Final segment with ``load_last`` short of count    Load fails, surplus words are dropped
Credit with the counter at 255                     Dropped, credit_overflow set
Credits at zero                                    ``result_valid`` stays low, the stages freeze
                                                   as their queues fill
East neighbour reset                               ``result_up`` falls, credits cleared, tuples
                                                   kept and sent after credits return
AXI read and write on one edge                     Read first, returns the old value
AXI read and write of one register                 Served in turn, in the order in which they
                                                   are chosen
Counter clear and increment on one edge            Counter is zero
Mask write while not idle                          Ignored, SLVERR
Unmapped read or write                             Read data 0, SLVERR
=================================================  =============================================

Scan
----

``scan_en`` high shifts eight chains from ``scan_in`` to ``scan_out`` at up to
100 MHz. Each chain holds registers of one clock domain, and the reset
synchronizers are in none. A shift leaves the engine's state undefined, so
assert ``rst_n`` and ``axi_rst_n`` after it. In functional use ``scan_en`` is
0 and ``scan_out`` carries no meaning.

Port timing
-----------

Budgets are measured from the mean clock arrival at the engine's registers.

================================  ========  ========  ==============
Ports                             Input     Output    Clock
================================  ========  ========  ==============
``probe_*``                       360 ps    360 ps    clk
``result_*``                      360 ps    360 ps    clk
``load_*``                        500 ps    500 ps    clk
``s_axi_*``                       910 ps    910 ps    axi_clk
``rst_n``, ``axi_rst_n``          250 ps              axi_clk
================================  ========  ========  ==============

Throughput and latency
----------------------

At one match a stage, with buckets of at most two slots a match, no
backpressure and enough credits, the engine sends one tuple a cycle, 1.1 G
tuples/s at 909 ps. A probe accepted on edge *t* gives its first result on
edge *t* + 17 at the earliest, against the specification's limit of 21 cycles.
