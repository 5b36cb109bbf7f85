.. ===========================================================================
.. specification.rst : Dobelet-A2A block specification
.. ===========================================================================

=================================
Dobelet-A2A Block Specification
=================================

1 Design
========

Dobelet-A2A is the all-to-all token shuffler of one cluster of four compute
tiles in an expert-parallel training accelerator. The chip has sixteen such
clusters. In each mixture-of-experts layer the block takes the routed tokens of
the four local tiles, sorts them into one bucket per destination cluster, and
streams every destination's buckets to four credit-based egress links of the
on-chip network. It is built in ASAP7 at 1.06 GHz (943 ps) as a hierarchy of
two hardened partition types under one top level.

The levels are given in the table below.

============  ================  ======  ==================================================
Level         Module            Copies  Content
============  ================  ======  ==================================================
Top           ``dobelet_a2a``   1       count unit, count ring, AXI4-Lite registers, BIST
                                        controller, clock divider, reset synchronizers
Bucket        ``a2a_bucket``    4       ingress, bucket bases, writer, ``BANKS`` banks
                                        with two collars and two macros each
Switch        ``a2a_switch``    1       scheduler, allocator, read-data selection, four
                                        egress links, relay between top and buckets
============  ================  ======  ==================================================

The bucket partitions are ``u_bucket0`` to ``u_bucket3``, and bucket
partition ``s`` serves tile (source) ``s``. The switch partition is
``u_switch``.

1.1 Sizing parameter
--------------------

``BANKS`` is the number of banks per source tile. It is set once, in
``rtl/a2a_pkg.sv``, from the define ``A2A_BANKS`` (default 4), and every
module takes it from the package, so no level overrides a parameter. The RTL
elaborates and passes the testbench for every value from 3 to 6.

The derived sizes are listed below.

=================  ==========================  ==============  =============
Name               Definition                  ``BANKS`` = 4   ``BANKS`` = 6
=================  ==========================  ==============  =============
``CAPACITY``       ``BANKS`` x 256 flits       1,024           1,536
``SLOT_W``         bits of a slot index        10              11
``CNT_W``          bits of a count             11              11
``NUM_BANKS``      4 x ``BANKS``               16              24
``NUM_MACROS``     8 x ``BANKS``               32              48
``BANK_W``         bits of a bank index        2               3
=================  ==========================  ==============  =============

``SLOT_W`` is ``$clog2(CAPACITY)``, ``CNT_W`` is ``$clog2(CAPACITY+1)`` and
``BANK_W`` is ``$clog2(BANKS)``.
Each bank is two ``fakeram_256x64`` macros side by side in data width (bits 63
to 0 in the low macro, 127 to 64 in the high macro), so a bank holds 256 flits
of 128 bits.

Macro ``m`` of the block is macro ``h`` (0 low, 1 high) of bank ``b`` of source
``s``, with ``m = 2 x (BANKS x s + b) + h``. The BIST fail vector and every
macro list use this order.

2 Operation
===========

A layer is processed in three phases: fill, count exchange and drain. The fill
of a layer begins only after the drain of the previous layer has ended, because
a tile has one buffer.

2.1 Fill
--------

Each tile sends a count header of two flits, both with ``ingN_head`` asserted,
followed by its token flits, each with ``ingN_head`` low and tagged with
``ingN_dest``. The header carries sixteen 16-bit counts, count ``i`` of flit
``k`` in ``data[16i+15:16i]`` for destination ``8k+i``. ``ingN_dest`` is not
read on header flits. A fill opens with its first header flit; a token flit
before the second header flit discards it (section 2.5).

The bucket partition checks the header (section 2.5), then forms the bucket
bases by an exclusive prefix sum over the sixteen counts, ``base[0] = 0`` and
``base[d] = base[d-1] + count[d-1]``. Each token flit is written to the next
free slot of its bucket, ``base[d] + written[d]``. Slot ``k`` of a tile's
buffer lies in bank ``k mod BANKS``, row ``k div BANKS``, so consecutive flits
of a bucket fall in consecutive banks.

A fill closes in one of two ways:

* when as many token flits as the header's total have been accepted, whether
  written or dropped;
* early, when a header flit arrives before that (a short fill, section 2.5).
  That header flit is not accepted: it stays in the ingress buffer, and
  ``ingN_ready`` stays low, until the drain of the closed layer has ended. It
  is then taken as the first flit of the next layer's header.

The bases take 20 cycles: the first token flit is taken 20 cycles after the
header's second flit at the earliest, and a header whose total is 0 closes the
fill then.

After a fill closes, and once its last write has reached the macro, the bucket
partition reports its sixteen written counts and bases to the switch (section
4.4). A bank therefore never sees a read and a write in one cycle, and a drain
never reads a slot before its write. The report is the fill's completion.

While a fill is closed and its layer has not drained, or the count unit holds
the bucket partitions after the drain (section 2.2), ``ingN_ready`` is low.

2.2 Count exchange
------------------

The switch relays each bucket partition's report to the count unit at the top.
Once all four reports of a layer have arrived, the count unit forms, for every
destination ``d``, the total ``T[d] = C[0][d] + C[1][d] + C[2][d] + C[3][d]``
of the written counts and the offset of each tile within it,
``O[s][d] = C[0][d] + ... + C[s-1][d]``. It sends one 64-bit message to each
remote cluster on the count ring (section 6), in the order own cluster + 1,
own cluster + 2 and so on modulo 16, forwards the messages that are addressed
to other clusters, and stores the totals that other clusters send to this one.
The totals and offsets of the own cluster are kept locally and are readable in
the register file.

The count unit numbers its layers from 0 after reset and tags every message
with the layer's parity. It keeps two sets of received totals, one for each
parity. It sends the messages of layer ``n`` only after the set of layer
``n-1`` is complete (all fifteen remote totals have arrived); layer 0 waits for
nothing. A cluster can therefore be at most one layer ahead of another in the
exchange, so a message is either for this cluster's current exchange layer or
for the one after it, and the parity tells the two apart.

When the count unit starts to send layer ``n``, it clears the receive flags of
the set of parity ``n+1`` (which held layer ``n-1``, already complete); the
totals of that set stay readable until messages of layer ``n+1`` overwrite
them.

The exchange is independent of the drain. The drain of a layer starts when all
four local fills have completed, and never waits for remote totals.

The count unit holds two layers: the layer that it has formed, until its
messages have all been injected, and one reported layer, whose four reports
have arrived and which it forms next. The fills and drains can therefore run
one layer ahead of the exchange. The count unit forms layer ``n+1`` in the
cycle after the last message of layer ``n`` is injected into the ring unit's
output buffer (section 6.2), which may hold it for some cycles before it leaves
on ``ring_out_*``. When the drain of layer ``n+1`` ends before that, the bucket
partitions stay in their drained state, with every ``ingN_ready`` low, so the
header of layer ``n+2`` waits in its tile. The count unit releases them in the
cycle after it forms layer ``n+1``. ``STATUS.LAYERS`` and ``EVENT.LAYER_DONE``
count a drain when it ends, not when the bucket partitions are released.

2.3 Drain
---------

When all four fills of a layer have completed, the scheduler assigns
destinations to the four egress ports. The order of destinations starts at the
cluster's own number (register ``CONTROL.CLUSTER``) and counts up modulo 16.
Ports 0 to 3 take the first four destinations in that order in the first cycle
of the drain. A port whose destination has no flit left takes the next
unassigned destination in the following cycle. Where several ports are free
in one cycle, each takes one, in port order from the lowest. A port requests
its new destination's banks from the cycle after it takes it. A destination
whose four buckets are empty is taken and released in one cycle and sends
nothing.

Each port streams the four buckets of its destination. Flits of one bucket
leave in bucket order, and sources may be interleaved flit by flit. Every
egress flit carries ``egrP_dest`` and ``egrP_src``.

Every cycle the allocator matches the ``NUM_BANKS`` banks to the four ports
(section 4.2). A port requests a bank only while it holds an egress credit.

The drain ends when all sixteen destinations have been assigned and released
and the last granted flit has left the egress register. The switch then tells
the bucket partitions, through the count unit (section 2.2), which return to
their idle state and accept the next header, and the count of drained layers
(``STATUS.LAYERS``) increments.
``ingN_ready`` rises for the next header 4 cycles after the drain's last
egress flit, or 2 cycles after the count unit releases the bucket partitions
(section 2.2). For a layer whose counts are all 0, which sends no egress
flit, the first of these is 50 cycles after the last tile's second header
flit.

2.4 Throughput
--------------

The throughput figure is the number of egress flits of a layer divided by the
cycles from its first to its last egress flit, inclusive. On the uniform
all-to-all pattern (every tile sends ``CAPACITY`` / 16 flits to every
destination) with the network model of section 7.3 it must be at least 3.2
flits per cycle. The testbench's workload run prints it as ``FIGURE
egress_flits_per_cycle``.

2.5 Error outcomes
------------------

Every error sets a sticky bit in ``ERROR`` (section 8) and never corrupts
another bucket. The counts that are reported, exchanged and drained are those
of flits actually written, never the header's counts, so a dropped flit
shortens only its own bucket. The outcomes are listed below.

================================  ============  ===========================================================
Error                             Bit           Outcome
================================  ============  ===========================================================
Header total above ``CAPACITY``   ``CAP[s]``    The fill opens with every count treated as 0. Every token
                                                flit of it is dropped as a bucket-full flit (``FULL[s]``
                                                is not set for these), and the fill closes at the header's
                                                total as usual. The tile reports sixteen counts of 0.
Flit for a full bucket            ``FULL[s]``   The flit is dropped. A bucket is full when its written
                                                count equals its header count.
Short fill                        ``SHORT[s]``  A header flit arrived before the header's total. The fill
                                                closes with the counts written so far.
Flit before a header              ``NOHDR[s]``  A token flit with no open fill, or a token flit between the
                                                two header flits (the partial header is discarded), is
                                                dropped.
Unexpected ring message           ``RING``      A message for this cluster whose source is the own cluster,
                                                that has parity 1 before this cluster has started to send
                                                its layer 0, or whose source has already been received in
                                                its set, is consumed and dropped.
BIST start while busy             ``BIST``      A BIST start while any tile has a fill open or closed (a
                                                closed fill lasts until the count unit releases the bucket
                                                partitions after its drain), or a drain runs, is ignored
                                                (section 9.2).
================================  ============  ===========================================================

3 Units
=======

Each unit is one module in one file. SRAMs, clock gates and synchronizers are
instantiated only through their wrappers ``a2a_sram``, ``a2a_clock_gate`` and
``a2a_reset_sync``. The block has no asynchronous input other than its resets,
so it needs no plain data synchronizer.

======  ===================  ==================================================================
Level   Module               Function
======  ===================  ==================================================================
Top     ``a2a_axi_slave``    AXI4-Lite slave on ``axi_clk``, request handshake to the registers
Top     ``a2a_csr``          register file in the core domain
Top     ``a2a_count``        count collection, totals, offsets, received totals
Top     ``a2a_ring``         count ring transmit, forward and receive
Top     ``a2a_bist_ctrl``    March C- sequencer for all macros in parallel, fail collection
Top     ``a2a_clock_div``    ``axi_clk``: a clock gate enabled by the registered ``aclken``
Top     ``a2a_reset_sync``   reset synchronizer with asynchronous assertion
Bucket  ``a2a_ingress``      ingress buffer, header capture, error checks, fill state
Bucket  ``a2a_base``         prefix sum, bases and the sixteen write pointers
Bucket  ``a2a_writer``       slot to bank and row mapping, write port
Bucket  ``a2a_bank``         one bank: address select, two collars, read-data capture
Bucket  ``a2a_collar``       functional or BIST select at the macro inputs, compare, sticky fail
Bucket  ``a2a_sram``         wrapper of ``fakeram_256x64``
Switch  ``a2a_sched``        read pointers and remaining counts of the 64 buckets, destination
                             assignment, credits
Switch  ``a2a_alloc``        bank to port match, one per cycle
Switch  ``a2a_select``       read-data selection from the banks to the four ports
Switch  ``a2a_egress``       egress link register and credit input, one per port
Switch  ``a2a_relay``        registered relay of reports, control, reset and BIST
Any     ``a2a_clock_gate``   wrapper of the kit's integrated clock gate
Any     ``a2a_pkg``          sizes and message formats
======  ===================  ==================================================================

4 Pipelines
===========

4.1 Read path and latency
-------------------------

The read path from a grant to the egress port has a fixed latency with no stall
after the grant, because the scheduler takes a credit at the grant. The
register stages are listed below by the clock edge that loads them, counted
from the end of the match cycle.

====  ======  ==========================================================================
Edge  Level   Register loaded
====  ======  ==========================================================================
1     switch  read enable and row at the switch's output pins, from the match
2     bucket  read enable and row at the bucket's input pins
3     bucket  macro input (the macro's own register), after the bank select and the
              collar multiplexer; the 218 ps read access follows
4     bucket  read data, captured at the switch end of the collar channel; this is the
              bucket's output register
5     switch  read data at the switch's input pins
6     switch  first selection level (one of two halves of the banks for each port)
7     switch  egress register, which drives ``egrP_*``
====  ======  ==========================================================================

The grant-to-egress latency is exactly 7 cycles: a flit granted in cycle ``g``
is valid at ``egrP_*`` in cycle ``g + 7``. The top level adds no register on a
path between a partition and a port or between partitions.

4.2 Allocation
--------------

Port ``p`` holds destination ``d[p]``. For source ``s`` its request is valid
when bucket ``(s, d[p])`` has flits left and the port holds a credit; the bank
it requests is the bank of that bucket's next flit. The match grants each port
at most one bank and each bank at most one port, every cycle, in two steps:

1. Rotation. A two-bit counter ``r`` counts up every cycle, also between
   drains, so its value when a drain starts is free. Port ``p`` first
   asks source ``(p + r) mod 4``. These four requests are to four different
   sources, so they never conflict, and every such valid request is granted.
2. Fill-in. A port whose rotation request is not valid takes, among its other
   valid requests, the first source in the order ``(p+r+1)``, ``(p+r+2)``,
   ``(p+r+3)`` (modulo 4) whose bank is not granted to a port of step 1 or to a
   port ahead of it in step 2. Ports take their turn in step 2 in the order
   ``r``, ``r+1``, ``r+2``, ``r+3`` (modulo 4).

The request, the match and the update of the pointers and remaining counts
close in one cycle.

4.3 Credit loop
---------------

Each port holds a credit counter whose reset value is 16. A grant takes one
credit. ``egrP_credit`` returns one credit in each cycle in which it is high. It
is registered at the switch's pin, and the counter adds it in the following
cycle, so a credit returned in cycle ``t`` can be granted in cycle ``t + 2`` and
its flit leaves in cycle ``t + 9``. A credit returned in the cycle of a grant
and a grant in one cycle both take effect.

A credit is usable again ``9 + D`` cycles after its grant, where ``D`` is the
network's return delay (section 7.3). Sixteen credits sustain one flit per
cycle on a port for ``D`` up to 7 cycles.

4.4 Fill report
---------------

The bucket partition reports a completed fill to the switch in sixteen
consecutive cycles, one destination a cycle from 0 to 15, with ``rpt_valid``,
``rpt_dest``, the written count ``rpt_count``, and the bucket's base as
``rpt_row`` (base div ``BANKS``) and ``rpt_bank`` (base mod ``BANKS``). The
cycle after the sixteenth beat carries ``rpt_done``. The scheduler loads each
bucket's read pointer from its base and its remaining count from its written
count, so a short fill in any bucket reads exactly the slots that were written.

4.5 Clock-gated registers
-------------------------

The wide registers of the switch are loaded through clock gates
(``a2a_clock_gate``). Each loads only at the rising ``clk`` edges given in the
table below and holds its value at every other edge.

=============================  ==============================================================
Register                       Loads at
=============================  ==============================================================
Report table entry of source   the edge that ends a report beat of source ``s`` for
``s`` and destination ``d``    destination ``d`` (section 4.4), and at no other beat
Read-data capture of bank      edge 5 of a read of that bank (section 4.1), and at no read
``b`` of source ``s``          of another bank or source
First selection level of       edge 6 of a flit for port ``p`` from a source of half ``h``
port ``p``, half ``h``         (sources 0 and 2 in half 0, sources 1 and 3 in half 1)
Egress register of port ``p``  edge 7 of a flit for port ``p``
=============================  ==============================================================

At the ports these rules show in three ways, and the testbench checks each.
Every egress flit carries the data of its own slot. ``egrP_data``,
``egrP_dest`` and ``egrP_src`` hold while ``egrP_valid`` is low (section 1.3
of the interface document). The first flit of a layer leaves at least 24
cycles after the close of each of its four fills, which allows for the sixteen
report beats that follow the close, the first grant at the earliest in the
cycle after the last beat, and the 7 cycles from grant to egress.

With ``scan_en`` and ``test_mode`` low, an extra load of a capture or
selection register changes no port, because that register is read only in the
cycle after a load of its own. A test pin changes this. While ``scan_en`` or
``test_mode`` is high, every clock gate passes every edge. At each such edge
the first selection level of port ``p`` loads the capture register named by
the bank and source tags of the port's read at edge 5, and the egress register
loads the half that the tags named one edge earlier. The tags of a port with
no read at edge 5 name bank 0 of source 0. The tags move along the read path
in every cycle and have no reset, so a read that a switch reset cuts shortly
after its grant still brings its tags to edge 5, with its valid bit cleared
and its capture edge skipped. This is the case when ``rst`` at the switch's
pin rises in the cycle before the grant, in the cycle of the grant, or in one
of the two cycles after it.

Two edges with a test pin high therefore show on ``egrP_data`` the capture
register named by the tags at edge 5 in the cycle before the first of them, as
it stood before that edge. The register holds what it loaded at the last read
of its bank, or at the last earlier edge with a test pin high. An idle port
shows bank 0 of source 0, and a port whose read was cut by a reset shows the
bank of that read. For example, a flit of bank 2 of source 0 is granted to
port 0 in cycle ``g``, ``rst`` rises in cycle ``g + 1`` and ``test_mode`` is
high in cycles ``g + 5`` and ``g + 6``. ``egr0_data`` then shows, from cycle
``g + 7``, the last flit that the switch read from that bank before the cut
read, whatever ``bkt_rd_data`` of that bank carried since (interface section
4.2). A capture register that has loaded outside its own reads shows that
extra load instead. The testbench's BIST run checks this on idle ports and on
cut reads of three banks, each after a BIST that leaves its own data in the
buckets' output registers.

A table entry that also loads at an earlier beat of its source's report, or
half a cycle early at its own beat, changes no port while the report inputs
keep the rules of section 4.2 of the interface document. Its own beat follows
in the same report, and no beat reaches the table while a drain reads it. A
report that breaks those rules shows such a load five cycles after it starts.
In one case all four ``rpt_done`` arrive with no beats, together
with a beat from source 2 for destination 1. The drain that starts on them
takes that beat's count as source 2's count for destination 9 if the entry of
destination 9 also loads at beats for destination 1. In the other case the
same ``rpt_done`` are followed two cycles later by a beat from source 0 for
destination 1, which reaches the table in the drain's first cycle, when
destination 1 is taken. An entry that loads half a cycle early then gives the
drain the beat's count, where the real entry still holds the old one. The
switch's assertions flag both reports.

The miters in ``tests/cases/switch_mutants`` prove the statement on capture
registers with both test pins low, from a start of zeros and for every input
sequence, for the three single iterations of the capture loop that the mutant
check draws. They give the shortest sequences that show those changes with
the test pins free (a cut read and two edges of ``test_mode``), and those of
the two table changes. The statement on table entries within the rules is
argued above and not proved.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The block has one clock input, ``clk``, on the west edge.

=============  ========================================  ============================  =========
Clock          Source                                    Period                        Insertion
=============  ========================================  ============================  =========
``clk``        port ``clk``                              943 ps (``func``, ``bist``),  590 ps
                                                         10 ns (``shift``)
``axi_clk``    clock gate in ``a2a_clock_div``           1,887 ps                      710 ps
=============  ========================================  ============================  =========

``axi_clk`` is synchronous to ``clk``. Paths between the two have no
synchronizer. They are single-cycle paths, apart from those from the AXI4-Lite
slave's request registers into the register file, which have two ``clk``
cycles: the slave loads them one ``axi_clk`` period before it raises ``req``,
and ``make handshake`` proves that they never change in the cycle before the
register file reads them. Skew within each clock is at most 100 ps in every
mode.

5.2 The aclken relation
-----------------------

``aclken`` comes from the chip's clock controller and marks the core edges that
are also rising edges of the chip's 530 MHz AXI4-Lite clock. It is registered
once at the pin, and the register drives the enable of the clock gate that
makes ``axi_clk``. If ``aclken`` is high at core edge ``k``, then ``axi_clk``
rises at core edge ``k + 1``. The chip's clock controller therefore holds
``aclken`` high in the core cycle before each rising edge of its AXI4-Lite
clock, and low in the other. ``aclken`` has no reset, so ``axi_clk`` runs
through every reset. Its input budget is 600 ps of the ``clk`` period, with its
register placed at the pin.

5.3 Resets
----------

There are two resets, ``rst_n`` for the core domain and ``axi_rst_n`` for the
AXI4-Lite domain, both active low. Each is asserted asynchronously and released
through a two-stage synchronizer on its own clock (``a2a_reset_sync``). All
other flops have synchronous resets or none. The partitions receive a
registered synchronous reset through a pipeline of four registers (top, switch
input, switch output to the buckets, bucket input), and a signal ``run``,
which falls at the assertion of ``rst_n``. Each partition takes ``run`` from
a copy of the synchronizer's last stage, cleared by ``rst_n`` like the
synchronizer and placed beside the partition's pin, so it rises one cycle
after the synchronizer's output. The top's own units take ``run`` from the
synchronizer.

The copies were added after RTL freeze. In release-1 the single ``run``
output reached ``u_bucket3`` and the switch from the west edge of the die
through about 230 um of wire, and ``ing3_ready`` and ``egr0_valid`` missed
setup by 134 ps at SS. A planned chain of buffers along the channels still
left ``egr0_valid`` 52 ps short at global route, because the 200 ps input
budget of ``run`` (section 12) cannot cover the die's width.

No port accepts a transfer while the logic behind it is in reset. The ready and
valid outputs of each interface are gated with its domain's synchronizer output
from the assertion of the reset, ahead of the synchronous reset:
``ingN_ready``, ``egrP_valid``, ``ring_in_ready`` and ``ring_out_valid`` with
``rst_n``; ``axi_bvalid`` and ``axi_rvalid`` with ``axi_rst_n``; and
``axi_awready``, ``axi_wready`` and ``axi_arready`` with both. For the last,
``rst_n`` has a third synchronizer on ``axi_clk``, so that no ``clk`` register
drives an AXI4-Lite output; the AXI4-Lite side therefore sees the end of a core
reset up to two ``axi_clk`` cycles after the core.

What each reset alone does is given below.

=============  =====================================================================================
Reset          Outcome
=============  =====================================================================================
``rst_n``      Every core register returns to its reset value: fills, banks' pointers, the
               scheduler, credit counters (reload to 16), the count unit (layer 0, both received
               sets empty), the ring buffers (messages in them are lost), the BIST controller and
               every register of section 8. ``egrP_credit`` is ignored. The macros' contents are
               kept but no longer addressed. The AXI4-Lite slave keeps running: its ready outputs
               are held low, and an access that it has already accepted (a write from its first
               handshake) completes with SLVERR.
``axi_rst_n``  The AXI4-Lite slave returns to idle and abandons any access in progress. A write that
               had reached the register file takes effect, and no response is given for it. The
               core domain is unaffected.
=============  =====================================================================================

A core reset of one cluster must be applied together with a reset of the
network's link receivers for that cluster's four egress links, which discard
their flits and pending credits; neither end sends until both are out of reset.
A core reset of one cluster alone is allowed only while no layer is in
exchange on the chip and every cluster has exchanged an even number of layers
(``STATUS.EXCH_PARITY`` = 0 in each), because the reset cluster restarts at
layer 0 and the ring tells layers apart by their parity alone.

5.4 Minimum reset lengths
-------------------------

=============  =================  ============================================================
Reset          Minimum length     Derivation
=============  =================  ============================================================
``rst_n``      32 ``clk`` cycles  synchronizer (2) + reset pipeline to the buckets (4) + the
                                  credit loop, 9 + ``D`` with ``D`` up to 7 (16), rounded up
                                  to a power of two
``axi_rst_n``  8 ``clk`` cycles   synchronizer on ``axi_clk`` (2 ``axi_clk`` cycles) + the
                                  slave's synchronous reset (1 ``axi_clk`` cycle) + one cycle
                                  of ``aclken`` phase
=============  =================  ============================================================

5.5 Modes
---------

The modes and their case analysis are listed below.

=========  ========  =============  ===========  ==============
Mode       ``clk``   ``test_mode``  ``scan_en``  Collar select
=========  ========  =============  ===========  ==============
``func``   943 ps    0              0            functional
``bist``   943 ps    0              0            BIST
``shift``  10 ns     1              1            not timed
=========  ========  =============  ===========  ==============

In ``test_mode`` the reset synchronizers pass ``rst_n`` and ``axi_rst_n``
straight through, and every clock gate passes the clock when ``scan_en`` or
``test_mode`` is high.

6 Count ring
============

6.1 Message format
------------------

A ring message is 64 bits.

=======  ==========  =====================================================
Bits     Field       Content
=======  ==========  =====================================================
63:60    ``dest``    destination cluster
59:56    ``src``     source cluster
55       ``layer``   parity of the source's layer
54:52    (reserved)  0
51:39    ``total``   ``T[dest]`` of the source cluster
38:26    ``off1``    ``O[1][dest]``
25:13    ``off2``    ``O[2][dest]``
12:0     ``off3``    ``O[3][dest]``
=======  ==========  =====================================================

6.2 Transport
-------------

The ring is a unidirectional chain through all sixteen clusters, with
valid/ready handshakes on ``ring_in_*`` and ``ring_out_*``: a message moves
in each cycle in which valid and ready are both high. ``ring_in_ready`` is a
register output, and ``ring_out_ready`` drives only the read pointer and the
occupancy of the output buffer, so no ready passes through a cluster in one
cycle.

``a2a_ring`` holds a four-entry output buffer. A message that arrives with
``dest`` equal to the own cluster is consumed by the count unit in the cycle it
arrives. Any other message is forwarded into the output buffer. The count unit
may add its own message only if one buffer entry is still free afterwards,
counting an arrival in the same cycle. A forwarded message may use the last
entry. So the ring always holds at least one free entry, and messages keep
moving while every cluster injects at once. Where a forward and an injection
meet in one cycle, the forward is taken first.

7 Interfaces in brief
=====================

7.1 Ingress
-----------

Valid/ready, one flit per cycle in which ``ingN_valid`` and ``ingN_ready`` are
both high.

7.2 Egress
----------

A flit is sent in each cycle in which ``egrP_valid`` is high. The network
returns one credit for each flit (``egrP_credit``).

7.3 Network model
-----------------

The testbench's network receiver has a 16-entry buffer per link. It removes
one flit a cycle, and raises ``egrP_credit`` ``D`` = 4 cycles after the cycle
in which it removes it. The integration notes use the same ``D``.

8 Registers
===========

The register map is in the interface document.

9 Test
======

9.1 Scan
--------

Full scan uses the kit's scan flops (``SDFHx1``), inserted after synthesis by
the flow, in chains of at most 500 flops. Each chain stays within one partition
or within the top, and ``axi_clk`` flops have chains of their own. The scan
ports are declared in the RTL of every level, with ``scan_out`` tied low until
insertion.

======================  ==========  =========================================
Level                   Chains      ``scan_in`` bits at the top
======================  ==========  =========================================
``dobelet_a2a``         8           7:0 (chain 7 is the ``axi_clk`` chain)
``u_bucket0`` to ``3``  8 each      15:8, 23:16, 31:24, 39:32
``u_switch``            16          55:40
======================  ==========  =========================================

9.2 Memory BIST
---------------

The BIST controller at the top is started through ``CONTROL.BIST_START``. It
first asks all four bucket partitions, through the relay, to close ingress
(``bist_hold``). Each bucket partition stops accepting flits, and answers with
``hold_ack`` and, if it has a fill open or closed, ``hold_busy``. If any answer
is busy, or a drain runs, the controller releases the hold, sets ``ERROR.BIST``
and ends. Otherwise it switches the collars to BIST while every macro's chip
enable is low, runs March C- (up w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0;
up r0) over all macros in parallel with two data backgrounds (solid and
alternating bit pairs), switches the collars back with the chip enables low,
and releases the hold. A header that arrives during the test waits at the
ingress, unaccepted.

Every collar compares its macro's read data with the expected background and
keeps a sticky fail bit. Each test clears every fail bit at its start, so the
bits report the last test alone and hold until the next test or a core reset.
The fail bits return through the relay and are read in ``BIST_FAIL0`` and
``BIST_FAIL1``. A test of all macros takes about 5,200
cycles, within the limit of 20,000.

10 First synthesis and placement
================================

10.1 Cell counts against the estimates
--------------------------------------

The flow's synthesis (Yosys through ORFS, slow corner, ``LVT RVT SLVT``) was run
at every accepted value of ``BANKS`` for both partitions; the top's own logic
depends on ``BANKS`` only through the BIST fail vector. The counts are listed below, with the
specification's estimates. The run is ``runs/banks_synthesis.rst``.

==============  ========  ========  ========  ========  ==========
Level           3         4         5         6         Estimate
==============  ========  ========  ========  ========  ==========
``a2a_bucket``  6,961     8,324     8,827     9,416     19,000
``a2a_switch``  20,170    22,450    25,732    27,570    22,000
==============  ========  ========  ========  ========  ==========

The sum of the distances from the estimates, over four bucket partitions and
the switch, is 49,986 cells at ``BANKS`` = 3, 43,154 at 4, 44,424 at 5 and
43,906 at 6. ``BANKS`` is therefore 4, which is also the plan's value and gives
the 32 macros of the requirements.

The bucket partition is well below its estimate at every value of ``BANKS``.
Its macros hold the data, and its logic is an ingress buffer, a serial prefix sum,
sixteen write pointers and the banks' pipeline registers, about 2,200 flops in
all. The estimate is not met by adding logic.

10.2 First placement at ``BANKS`` = 4
-------------------------------------

The table below gives the counts and timing of the placed partitions and top at
the slow corner, with scan flops, clock gates, 5% OCV and 30 ps setup
uncertainty, and ideal clocks. The top was placed with the partitions as views
written from their placed databases, so its figures are estimates. The runs are
listed in ``runs/``.

===============  ==========  ==========  ===========  ==========  ==========
Level            Synthesis   Placed      Utilization  WNS func    WNS bist
===============  ==========  ==========  ===========  ==========  ==========
``a2a_bucket``   8,314       8,920       54.0%        +19.7 ps    +19.7 ps
``a2a_switch``   22,093      24,891      49.3%        +51.5 ps    +51.5 ps
``dobelet_a2a``  19,107      17,844      76.2%        -8.3 ps     -8.3 ps
===============  ==========  ==========  ===========  ==========  ==========

Placed cells exclude taps and end caps. The top's utilization counts the
partitions as macros. The placed block holds 78,415 cells (four bucket
partitions, the switch and the top) against the estimate of 110,000, because
of the bucket partition (section 10.1). The top's own logic is above its
estimate of 12,000 cells: it holds the written counts, totals and offsets and
the two received sets of the count unit, the ring buffers and the register
file, about 2,575 flops. The runs are ``bucket-place-3``,
``switch-place-4`` and ``top-place-3``.

11 Clock trees
==============

11.1 Partition trees
--------------------

Each partition builds its own tree from its ``clk`` pin with one buffer,
``BUFx12_ASAP7_75t_SL``, and the clock wires are estimated as M5, where the
clocks route (M4 to M6). With the platform's stock buffer choice and its wire
estimate of 51 ohm/um the bucket partition's registers were clocked 380 ps
after the pin at the slow corner; with these settings 259 ps. The clock gates
of the RTL stay in the tree, and the builder balances gated and free branches.

The SRAM clock pins are taken off the clock net before the tree is built,
because the builder would give the macros a tree of their own, well ahead of
the registers. After the tree, each macro gets a buffer of its own in the
collar channel beside its clock pin. The buffer is fed from the tree net whose
arrival lands the macro 20 ps ahead of the registers' mean at the slow corner
(``SRAM_CLOCK_LEAD``). The lead counts against the macro's 50 ps input hold and
adds to the read path, which has the margin (section 4.1). The lead was 60 ps
until release-1, whose SRAM clock pins were the earliest sinks of ``clk``
(328 ps at SS, against registers from 354 to 451 ps), so the skew over both
levels came out at 122.5 ps.

Tree buffers whose place lies over a macro are legalized to the ends of the
collar channels, beside the SRAM clock buffers. Three of them in adjacent rows
there, about 20 uW each, gave the bucket partition 1.05% static IR drop
against its 1% limit (``release-14``). After the SRAM clock buffers are
placed, the clock buffers are therefore taken from the root down, and one
within 3 um in both x and y of a buffer already kept moves along y by up to
6 um to the nearest place clear of it and of the macros' halos. In
``bucket-ir-1`` 27 buffers moved and 12 found no such place, and the drop
came out at 0.73%.

11.2 Top tree, trunks and balance
---------------------------------

The top builds its tree for its own registers only, and keeps the builder's
leaf buffers and clock gates from it. Everything above them is replaced by a
binary tree along the top column (``clock_spine.tcl``): a root buffer at the
column's middle, fed from the ``clk`` port, and below it nodes that split
their band in two, down to 16 taps on bands of at most 25 um
(``CLOCK_SPINE_BAND``), with a repeater every 40 um (``CLOCK_SPINE_STEP``) on
the legs. Both legs of a node are equally long and carry the same repeaters,
so the tree is balanced by construction. Each leaf hangs on the tap of its
band. A register more than two bands off the column (the partitions' run
copies, beside their pins) gets a leg of its own from the root, up or down the
column and then along its own channel, ending in a buffer beside it. The
``axi_clk`` gate's own tree, whose leaves span 120 um of the column, is
rebuilt the same way under the gate. The builder's dummy loads go with its
upper tree.

The branches are then padded from the registers up (``clock_balance.tcl``):
on every net of the tree, each branch that lands more than 8 ps ahead of the
target gets as many delay buffers (``BUFx12_ASAP7_75t_SL``, about 21 ps each)
as the difference holds. The target is the latest branch that holds at least
one percent of the net's registers, so a lone late register sets no target.
A branch with a clock gate in it is padded to the nearest step instead, so
that its registers are not left up to a step early: a gate's clock pin
stands about 90 ps ahead of its registers, and its enable is checked there.

The builder's own tree had clocked the top's registers from 396 to 557 ps on
placement estimates in release-2, 20 to 26 buffers deep in the 330 um
column, and its long-wire buffers set the spread; balancing that tree to its
latest branch put the registers at 607 ps, over the insertion limit
(``top-balance-2``). With the binary tree the top's registers land from
305 to 340 ps on estimates before the trunks are added (``top-spine-1``).

Each partition's clock pin
then gets a trunk of its own from the ``clk`` port: east through the top
column to the west end of the switch strip, and along the channel beside the
strip to the pin, with a buffer every 50 um (``TRUNK_STEP``). Each view session
of a partition records the mean arrival of its registers at its corner. The top
pads every trunk and its own tree with buffers at the port until the pin
arrival plus that figure, for every partition, and the mean arrival of the
top's registers lie within 12 ps of each other at the slow corner.

11.3 Balance on the routed trunks
---------------------------------

The trunks are balanced on placement estimates, and the routed trunks of the
top came out with branch means up to 90 ps apart. The ECO round after
detailed routing therefore measures each branch again on the extracted wires:
the mean arrival of the top's registers, and each partition's pin arrival
plus its recorded register mean. Every branch that lands more than half a
buffer (10 ps) ahead of the latest gets one more buffer beside its partition's
clock pin, or beside the head of the top's own tree, until all lie within
that band. The target stays that of the first measure. Ahead of that, the
round pads the top's own tree again from its registers up, as in 11.2, on
the extracted wires. The ``axi_clk`` gate and its registers are left out
there: with both corners loaded, a generated clock's latency mixes them.

The ECO round then repairs slew, capacitance, setup and hold on the
extracted wires and routes every net again. At the top a second round
follows on the first one's result, without the clock balance: in
``release-6`` the new route moved the top's setup from +25.3 to -6.7 ps and
left one net's slew at 342 ps, and nothing repaired them (``runs/closure.rst``).
The second round times the nets that it edits on placement estimates, and
the others on their extracted wires; with wire-load models on them instead,
it read +23.0 ps after its repair and +6.1 ps after its route, and with the
estimates +26.2 and +27.5 ps (``release-9``). The first round keeps
wire-load models on its edited nets, since its clock pads and pin buffers,
made with the estimates loaded, stopped its repair.

The route of every net moves slews as well: in ``release-10`` the switch kept
301.5 ps at FF on ``_21185_/B1`` and the top 304.8 ps at SS on ``wire2106/A``,
over the 288 ps that the flow's 10% margin allows. The last round of each
level therefore ends with a touch-up (``ECO_TOUCH_UP``): pins over the flow's
margins on the round's final extraction get ``repair_design`` with those
margins; a net whose pin is then still over its margin at either corner,
which the resizer leaves since it repairs at the slow corner only, gets a
``BUFx4f`` for its far loads (the pins over the margin and the loads within
``ECO_SPLIT_RADIUS``, 15 um, of them), or beside the port that drives it;
only the edited cells may move, and only the nets whose pins changed are
routed again. A pin still over the margin after that is reported and left to
sign-off, which judges the limit. On release-10's databases the switch's
touch-up split ``net5516`` (16 of its 43 loads) and the top's repair
buffered the net into ``wire2106/A``; the worst slews fell to 282.4 ps and
275.0 ps, with setup and hold as before (``runs/slew-touch-1.txt``).

The same route moves timing. In ``release-12`` the top's second round
repaired hold to +15.0 ps in its own view, and its route took 27 ps of wire
off the net from ``port_buffer_26309`` to ``u_ring.g_entry[1].stored[25]/SI``,
which sign-off then read at -10.2 ps of hold at SS. The round had also read
the SDC ahead of its extraction, so the reference pin of its input budgets,
the register nearest the mean clock arrival when the SDC is read
(``at_mean_arrival``), stood 7.4 ps behind the mean of the routed tree, and
hold from the inputs read that much better than in sign-off. The top's
second round therefore reads the SDC after its first extraction
(``ECO_LATE_SDC``; the first round rebuilds part of the tree after reading
it and keeps the old order), and its touch-up also repairs setup and hold
that the last extraction reads under ``ECO_TOUCH_SETUP_MARGIN`` and
``ECO_TOUCH_HOLD_MARGIN`` (5 ps each, ``ECO_TOUCH_TIMING``), with the same
rules: only edited cells move and only their nets are routed again. The
partitions' rounds are unchanged. On a copy of release-12's top
(``top-touch-2``) this closed the hold miss (+14.2 ps at worst in sign-off)
and left setup -13.6 ps at SS on the count ring's input paths, whose last
net, 56 loads on one ``BUFx24``, came out about 26 ps slower after each
route than the repair ahead of it had read (``runs/closure.rst``). The
touch-up therefore keeps every net of more than ``ECO_TOUCH_KEEP_FANOUT``
loads (16 at the top) as routed through its setup repair, so that the
resizer times it on its extracted wires, without pin swaps, clones or
buffer removals then, which the database refuses at such a net; and the top
allows two touch-ups (``ECO_TOUCH_ROUNDS``). On the same copy
(``top-touch-4``) the repair and its route agreed within 2 ps, and sign-off's
timing read setup +6.2 ps and hold +14.2 ps.
In the release run of commit 0ab2623 (``release-13``) the top's second round
repaired to +27.5 ps of setup and +15.0 ps of hold and routed to +14.4 and
+14.3 ps, with no pin over the flow's margins and no endpoint under the
touch-up's margins, so the touch-up edited nothing; sign-off read setup
+14.4 ps at SS and hold +14.3 ps at FF.

11.4 Scan order
---------------

The chains are stitched by location before the tree exists, so most links
first joined flops on different leaf nets, and hold repair buffered each of
them for the skew between the two leaves. After the tree, each level's flops
are ordered again leaf by leaf, the leaves in a nearest-neighbour tour from
the first chain's ``scan_in`` pin and the flops of a leaf likewise, and the
order is cut into chains of the lengths they had. The ``axi_clk`` chain of the
top is ordered apart.

Each chain's new last flop drives its ``scan_out`` port buffer directly, and
the port buffer is moved beside its pin, as every other port buffer stands;
the buffers left between are removed, and slew and capacitance are repaired
on the wires behind the pins before timing repair. Placement had left the
port buffers by the last flops of the stitched order: on release-2's
databases they stood up to 245 um from their pins in the switch, 148 um in
the bucket and 139 um at the top, and the switch's ``scan_out_buffer_14``
drove 200 ps of wire inside the switch to its pin.

At the top the wire from a chain's new last flop to its port buffer then ran
up to 135 um on a ``BUFx2``, and each repair read it within its margins on
the layer of the route before, until the second ECO round's route put chain
2's on M5 at 33.6 fF and sign-off read 318.5 ps of slew at SS against 320 ps
(``release-9``). Repeaters of the port buffer's type now cut that wire into
equal segments of at most ``SCAN_TAIL_STEP`` (60 um at the top), placed
along an L path that crosses no macro. The partitions set no step. In
``release-10`` the top's worst slew, 304.8 ps at SS, is no longer on a scan
tail but on ``wire2106/A``, a placement buffer on the ``scan_in[19]`` input
wire.

11.5 Limits
-----------

The insertion from ``clk`` to every flop and SRAM clock pin, over both levels,
must be at most 590 ps (710 ps behind the ``axi_clk`` gate), with a skew of at
most 100 ps within each clock, at every corner and in every mode. The SDCs set
no slew limit on clock paths. ``make clock-tree`` measures both on the final
layouts with extracted parasitics. On the layouts of release 1.1
(``release-10``) it reads, in ``func`` (``bist`` and ``shift`` read the
same):

======  ==========  ==============  ============  ==================
Corner  clk skew    clk insertion   axi_clk skew  axi_clk insertion
======  ==========  ==============  ============  ==================
SS      69.7 ps     440.3 ps        20.0 ps       410.7 ps
TT      67.2 ps     347.0 ps        17.7 ps       307.0 ps
FF      67.1 ps     297.1 ps        16.9 ps       250.9 ps
======  ==========  ==============  ============  ==================

The earliest ``clk`` register is in the switch's read-data selection and the
latest in a bucket collar, so the partitions' own trees set the spread; the
80 ps that the design plans for holds at every corner.

12 Partition budgets
====================

Every partition port except ``run`` and the test inputs is registered next to
its pin. Each side of a path between partitions gets 300 ps inside its
partition, which leaves 943 - 30 - 2 x 300 = 313 ps for the top's wires. A
partition port that meets a top-level pin takes that pin's budget plus 50 ps
for its port buffer and band. In the bucket partition every input's port
buffer is moved to its pin after global placement, or to the nearest collar
channel where a macro lies under the pin, because the top's timing view
lumps the wire ahead of that buffer at the pin (integration notes 9.1). For hold, a partition input counts on 30 ps of
the sender's clock-to-output, and every partition output guarantees it (an
output minimum of -30 ps). Ports that meet a top-level pin keep a minimum of 0.
The budgets are in ``flow/constraints/a2a_bucket.sdc`` and
``flow/constraints/a2a_switch.sdc``, and the sign-off configurations hold the
SDCs to them.

The partitions repair hold with a margin of 10 ps, because flat timing reads
hold inside a partition a few ps worse than the partition alone.

The partitions' timing arcs hold for the sharp input edge of their own
sign-off (a ``BUFx4_ASAP7_75t_R`` at each port). Each input pin of a
partition's timing view therefore carries a slew limit of 200 ps, which the
top's repair and sign-off keep. The links between partitions, driven by the
sending partition's own port buffer over a few um, reach up to 185 ps; a pin
whose driver stands over 40 um away gets a buffer of its own beside it, and
so does a pin over 180 ps on the extracted wires (the four ``bkt_busy`` pins
of the switch, driven from the buckets' ``busy`` pins, came out at up to
201.8 ps in ``top-spine-3``). A partition output pin with a load over 40 um
away gets a buffer beside it too.

The partitions' scan ports meet the top's scan ports, so in ``func`` and
``bist`` they take the top's test budget (40% of the period, 377.2 ps) plus
50 ps, by the rule above; in ``shift`` every port has 40% of the 10 ns
period. Before, they took the top's whole budget, which left the top's wire
nothing, and in release-2 and the scratch top runs on its partitions flat
timing read one path there 32.7 to 35.8 ps short
(``u_switch/u_sched.credit_count[7]`` to ``scan_out[54]``). The top's part of
that path was 15 um of wire and its port buffer; 204.8 ps of it was the wire
inside the switch from ``scan_out_buffer_14``, 211 um from its pin, which the
partition's own sign-off, with its pin load of 4 fF, passed. The port buffers
now stand at their pins (11.4).

13 RTL freeze and outline
=========================

The RTL is frozen from this revision on. A later change needs a reason from a
report, a review or a failing test, and is recorded with it.

The measured cell areas below are those of the final databases (cells and taps,
without fill), with the partition sizes that the target utilization gives and
the die that the top's outline script builds around them. They come from
``make outline`` (``flow/scripts/outline_report.py``) on the routed levels of
this revision.

===============  ============  ============  ===================  ===================
Level            Cells um2     Macros um2    Die now um           Die at target um
===============  ============  ============  ===================  ===================
``a2a_bucket``   1,578.0       5,617.9       95.472 x 146.070     95.472 x 151.200
``a2a_switch``   4,653.1       --            229.392 x 41.850     229.392 x 47.520
``dobelet_a2a``  2,760.5       65,382.4      253.152 x 362.880    253.152 x 380.160
===============  ============  ============  ===================  ===================

The bucket partition is at 54% and the switch at 50% with the cell area of
synthesis and scan; the hold buffers, clock trees and repairs of the routed
levels raise them to about 56% and 55%, so the outline at the target
utilization is 5.1 um taller for the bucket and 5.7 um for the switch, and
the die 17.3 um taller (the four bucket rows and the strip, at 8 um channels).
The die at target is 96,238 um2.
14 Floorplan
============

The block is built from the partitions outward. Each partition takes its
outline from its own synthesized area, and the top level places the five
partitions in three rows around the switch strip and adds a column for its
own logic on the west side and a band for its ports on every edge. The
figures in this section are those of the routed databases of
``bucket-route-2``, ``switch-route-1`` and ``top-route-2``, read from their
final databases and floorplan logs.

.. figure:: floorplan.png
   :width: 60%

   Routed top level of ``release-13``, M4 and M5 only, drawn by
   ``flow/scripts/floorplan_figure.tcl``. Each partition is a labelled
   outline, and the diagonal in one of its corners marks its orientation
   (lower left for R0, upper left for MX). The top's own logic stands in the
   west column, the egress pins on the east edge and the tile ingress pins on
   the north and south edges.

14.1 Outlines
-------------

The outlines and their derivation are listed below. Every die is the core
plus an inset of 2.16 um on each side. Widths are rounded up to 0.432 um, the
common multiple of the 0.054 um site and the 0.048 um M5 pitch, and heights
to whole 0.27 um rows, or at the top to 2.16 um, the common multiple of the
row and the 0.048 um M4 pitch.

===============  =====================  ==============================================================
Level            Die (um)               Derivation
===============  =====================  ==============================================================
``a2a_bucket``   95.472 x 146.070       Width from the bank row, four 16.72 um macros and two 12.0 um
                                        collar channels (90.88 um), plus the insets. Core height from
                                        the cells at 54%: (1,105.6 um2 + 2,010 flops x 0.0729 um2 of
                                        scan growth) x 1.08 + 5,617.9 um2 of macros, over 0.54 and the
                                        91.152 um core width, gives 141.61 um, 141.75 um in rows.
``a2a_switch``   229.392 x 41.850       Length of two bucket dies, the 8.208 um channel between them
                                        and a 30.0 um egress zone (229.152 um). Core height from the
                                        cells at 50%: (3,460.3 um2 + 6,052 flops x 0.0729 um2) x 1.08
                                        over 0.50 and 225.072 um gives 37.44 um, 37.53 um in rows,
                                        above the 33.10 um that its tracks need (section 14.6).
``dobelet_a2a``  253.152 x 362.880      Rows of port band (6.48 um), ``u_bucket2``, channel,
                                        ``u_switch``, channel, ``u_bucket0`` and port band. Columns of
                                        the top's logic, the switch strip and the port band. The
                                        column holds 2,213.7 um2 of cells and 2,575 flops, 2,641.6 um2
                                        placed, at 50% over the 358.56 um core height: 15.12 um.
===============  =====================  ==============================================================

The partitions at the target utilization with their routed cell areas, and
the outline frozen with the RTL, are given in section 13. The top's core is
76.4% full, the partitions counted as macros.

14.2 Placement and orientation
------------------------------

The partitions are placed by ``flow/scripts/top_partitions.tcl`` on the
places that ``flow/scripts/top_outline.tcl`` computes. They are listed below.

=============  ==============  ===========  ==========================================
Instance       Master          Orientation  Box (um)
=============  ==============  ===========  ==========================================
``u_bucket0``  ``a2a_bucket``  R0           17.280, 209.520 to 112.752, 355.590
``u_bucket1``  ``a2a_bucket``  R0           120.960, 209.520 to 216.432, 355.590
``u_switch``   ``a2a_switch``  R0           17.280, 159.840 to 246.672, 201.690
``u_bucket2``  ``a2a_bucket``  MX           17.280, 6.480 to 112.752, 152.550
``u_bucket3``  ``a2a_bucket``  MX           120.960, 6.480 to 216.432, 152.550
=============  ==============  ===========  ==========================================

The south pair is mirrored about the x axis, so the switch-facing edge of
every bucket partition is the south edge of its own outline. The east pair
stands 103.680 um (``BUCKET_PITCH``) east of the west pair, one bucket width
and an 8.208 um channel, and the switch takes the same pitch for its bucket
faces. Partitions start on the 0.432 um grid in x and the 2.16 um grid in y,
so that all 6,158 partition pins stand on the top's M4 and M5 tracks, which
the script checks. The switch strip runs 30.24 um past the east pair, and its
egress zone lies there.

14.3 Channels
-------------

The channel widths measured by ``make utilization`` on the final database are
listed below, against the specification's limit of 12 um.

==========================================  ==========  ==========================
Channel                                     Width (um)  Between
==========================================  ==========  ==========================
North row to the strip                      7.830       ``u_bucket0``, ``u_bucket1``
                                                        and ``u_switch``
South row to the strip                      7.290       ``u_bucket2``, ``u_bucket3``
                                                        and ``u_switch``
West pair to east pair, both rows           8.208       ``u_bucket0`` and ``u_bucket1``,
                                                        ``u_bucket2`` and ``u_bucket3``
North row to the core edge                  5.130       port band
South row and strip east end to core edge   4.320       port band
==========================================  ==========  ==========================

The rows are 8.0 um apart (``CHANNEL``) before the snap to the 2.16 um grid,
which gives 7.29 and 7.83 um. The west faces of the west pair and the strip
open onto the 15.12 um top column, and the east faces of the east pair onto
the 34.56 um beside the egress zone, up to the core edge. Neither is a
channel.

14.4 Pins
---------

Partition pins stand on M5 on the north and south faces and on M4 on the west
and east faces, every pin on a track and at least two tracks from its
neighbour. The sides are listed below for the partitions as drawn (R0).

==============  =====  =====  ===================================================
Partition       Face   Pins   Content
==============  =====  =====  ===================================================
``a2a_bucket``  north  135    tile ingress
                south  628    switch face, with the clock, ``run``, test and scan
                              pins in a 4.8 um window at its middle
``a2a_switch``  north  1,334  faces of ``u_bucket0`` and ``u_bucket1``, egress
                              port 0 in the egress zone
                south  1,316  faces of ``u_bucket2`` and ``u_bucket3``, egress
                              port 3 in the egress zone
                east   273    egress ports 2 and 1, ``run`` at the middle
                west   183    top-facing ports, ``clk`` at the middle
==============  =====  =====  ===================================================

One list gives the order of the bucket face from west to east
(``flow/scripts/pin_order.tcl``). Each bank's read enable, read row and read
data stand on its own side of the collar channel of its pair, and the
relayed control, report, error, hold and BIST pins stand between the two
pairs. The mirror about x keeps the x order, so the same list serves the
bucket partition in R0 and in MX and both faces of the switch, where it is
repeated at 0 and at 103.680 um. Every bucket pin stands straight across the
channel from its switch pin. ``run`` stands on the east face of the switch
although it comes from the top column, because it gates only the egress
valids and its path from the west face took 213 ps against the 193 ps that
its budget leaves. The top's ports stand facing the partition pin that they
meet, and their sides are given in section 2.2 of the integration notes.

14.5 Macros in the bucket partition
-----------------------------------

The eight macros stand as four bank columns on the switch-facing edge of the
core (``flow/scripts/bucket_macros.tcl``). Each column holds the low macro on
the core edge and the high macro above it, on the 2.16 um macro row grid so
that the macros' M4 pins sit on tracks. The columns are listed below.

======  ===========  ===========  ====================  ===================
Bank    x (um)       Orientation  Low macro y (um)      High macro y (um)
======  ===========  ===========  ====================  ===================
0       2.160        MY           2.160 to 44.160       45.360 to 87.360
1       30.888       R0           2.160 to 44.160       45.360 to 87.360
2       47.628       MY           2.160 to 44.160       45.360 to 87.360
3       76.356       R0           2.160 to 44.160       45.360 to 87.360
======  ===========  ===========  ====================  ===================

Every signal pin of ``fakeram_256x64`` is on its west edge in R0. The even
banks are mirrored (MY), so both banks of a pair face one 12.0 um collar
channel (18.880 to 30.888 um and 64.348 to 76.356 um). Each macro's own
clock buffer stands in the channel beside its clock pin, and the 512
read-data capture registers were placed within 63.2 um of the switch edge.
The rows stop 2.0 um short of the macros.

The macros stand on the switch edge because the read path crosses the
levels. The switch's read enable and row reach a macro, the 218 ps access
follows, and the read data is captured at the switch end of the collar
channel and leaves the partition from that register, within the fixed
latency of section 4.1. About 2,300 read-data and address signals cross to
the strip, so the macro pins, the capture registers and the face pins lie
within one channel of each other. The ingress and prefix-sum registers were
placed in the 56.6 um of core above the macros (mean heights of 126.6 and
115.9 um), next to the ingress pins on the outer edge.

14.6 Switch strip height
------------------------

The strip carries the long east-west nets between the buckets and the egress
zone, so its height must give them enough horizontal tracks as well as the
area for its cells (``flow/scripts/outline.tcl``). The horizontal layers that
these nets take are M4 and M6. M4 has 20.83 tracks per um (0.048 um pitch).
M6 has 15.63 per um (0.064 um pitch), of which the supply straps take two
0.384 um bands in every 5.4 um, leaving 13.40. The router's 25% layer
adjustment leaves 0.75 of the sum, 25.68 tracks per um. The 680 long nets of
the plan (``LONG_NETS``) may take at most 80% of them (``LONG_NET_SHARE``),
which needs 680 / 0.8 / 25.68 = 33.10 um of core. The area needs 37.44 um,
so the area sets the strip, and its core is 37.53 um high.

14.7 Clock entry and trunks
---------------------------

``clk`` enters on the west edge at y = 180.540 um, level with the clock pin
in the middle of the switch's west face. Each bucket partition has its clock
pin in the window at the middle of its switch face (x = 65.148 um for the
west pair, 168.828 um for the east pair). ``flow/scripts/cts_trunk.tcl``
builds one trunk per partition from the port with a ``BUFx12_ASAP7_75t_SL``
every 50 um (``TRUNK_STEP``). The switch's trunk runs straight east to its
pin. A bucket's trunk runs east through the top column to 3 um short of the
strip, turns into the middle of the channel beside the strip, runs along it
to the bucket's pin and turns up or down to the pin. The top's own tree,
rebuilt along the column and padded from its registers up (section 11.2),
hangs from a head buffer at the port, and every branch is then padded there
until it lands on one arrival.

The branch arrivals at SS in ``top-spine-5`` (a scratch build of the top on
release-2's partitions), each partition's own latency included, are listed
below as built and after the padding, against the fixed target of 394.6 ps,
with ``top-route-2``'s for comparison (target 385.2 ps).

===============  ==============  ==============  ==============  ==============
Branch           As built (ps)   Padded (ps)     top-route-2     top-route-2
                                                 as built        padded
===============  ==============  ==============  ==============  ==============
top registers    373.8           406.0           279.7           393.9
``u_bucket0``    328.2           401.4           318.8           392.0
``u_bucket1``    394.3           399.6           384.8           390.2
``u_bucket2``    328.5           401.2           319.1           391.8
``u_bucket3``    394.6           399.3           385.2           389.9
``u_switch``     346.4           396.2           335.5           385.3
===============  ==============  ==============  ==============  ==============

``top-spine-5``'s final database holds 23 trunk, head and port padding
buffers, 78 buffers of the top's own binary tree, 47 balance buffers from the
tree step and 3 from the ECO round, and 2 partition clock pads from the ECO
round (``top-route-2``: 27 trunk, head and padding buffers). The insertion
and skew over both levels are measured on the final layouts (section 11.3
and the integration notes).

14.8 Power grid
---------------

The partitions and the top share one grid pattern on M1 to M6, so the
levels look alike where they meet, and the top adds M7 to M9. The layers of
``top-route-2`` are listed below. A strap pair is one ``VDD`` and one ``VSS``
strap, and the pitch is that of the pairs.

=====  ===========  ==========  ==========  ===========  =============================================
Layer  Levels       Direction   Width (um)  Pitch (um)   Use
=====  ===========  ==========  ==========  ===========  =============================================
M1     both         horizontal  0.018       0.54         rails of the cell rows
M2     both         horizontal  0.018       0.54         rails of the cell rows, joined to M1
M5     both         vertical    0.120       5.4          straps, 0.072 um apart in a pair, joined to
                                                         M2 and to the macros' M4 supply bars
M6     both         horizontal  0.288       5.4          straps, 0.096 um apart, the partitions'
                                                         supply pins
M7     top          vertical    0.544       10.8         straps 5.4 um apart, crossing the
                                                         partitions' M6 pins
M8     top          horizontal  1.92        8.0          mesh, five pairs per bump pitch
M9     top          vertical    1.92        8.0          mesh, the block's supply pins, under the bumps
=====  ===========  ==========  ==========  ===========  =============================================

The vias from M6 to M7 and from M7 to M8 are drawn at a cut pitch of
0.078 um and those from M8 to M9 at 0.114 um, because pdngen's own arrays
break the cut spacing above M6. The top's lower straps keep a 2.0 um halo
around the partitions.

The bumps stand on a square grid of 40.0 um with 16.0 um pads, centered on
the die: 6 columns and 9 rows, the first at 26.576, 21.440 um, ``VDD`` where
column and row add up to an even number and ``VSS`` elsewhere. The M8 and M9
straps are placed a quarter of the 8.0 um strap pitch before (``VDD``) and
after (``VSS``) each bump line, so every pad covers two straps of its own
net. ``flow/scripts/top_bumps.tcl`` puts five feed points on each such strap
under each pad, 270 per net, and the sign-off feeds the top's drop from them.

The mesh carries most of the top's drop, because each bucket partition draws
about 56 mA through the four or five ``VDD`` bumps above it, and the current
spreads laterally through M8 and M9 to reach the partition's M7 crossings.
With four pairs of 1.6 um straps per bump pitch (16% of each layer per net)
the drop was 2.31% on ``VDD``. Five pairs of 1.92 um (24%), close to the
layers' 2 um width limit, brought an own analysis of the placed top to 1.74%
with the same partition power.

The static drop limit of 3% per rail is split between the levels, because
their drops add. Each partition takes 1% and the top 2%. The sign-off figures
of ``release-10`` at TT are listed below, each the worse of the two rails.
They rest on the typical-only SRAM model and are estimates.

===============  =====  =================  ==========================================
Level            Share  Static drop        Fed from
===============  =====  =================  ==========================================
``a2a_bucket``   1%     0.752%             its 27 M6 pin shapes per net
``a2a_switch``   1%     0.303%             its 7 M6 pin shapes per net
``dobelet_a2a``  2%     1.738%             the 270 bump feed points per net
===============  =====  =================  ==========================================

The top's worst points lie at the east bucket partitions, which sit farthest
from their nearest ``VDD`` bumps, so the drop to a bucket's cells can reach
about 2.5%, within the 3% of the block.

15 Power
========

The sign-off's power figure of each level is taken on the final netlist of
that level with its extracted parasitics, at the TT corner in ``func``, with
the activity of the testbench's sustained workload (``test=workload``, the
uniform all-to-all layer, 8,035 cycles of 943 ps, 7,577.0 ns). The activity covers every pin. It comes from
a simulation without cell delays, so glitches are left out. The bucket
partition's activity is that of ``u_bucket0``, and the top counts each of its
four bucket partitions and its switch with the figure of that partition's own
run. The figures come from the sign-off runs of ``release-10`` (commit be711a7;
``build/signoff/LEVEL/report.json`` and ``power/``).

The power of each level is listed below by group, in mW.

==================  ==============  ==============  =====================
Group               ``a2a_bucket``  ``a2a_switch``  ``dobelet_a2a`` own
==================  ==============  ==============  =====================
Clock network       1.644           3.279           4.595
Sequential          1.342           2.537           2.952
Combinational       0.356           1.463           0.294
SRAM macros         35.887          none            none
Total               39.228          7.280           7.841
Of it leakage       1.065           0.120           0.053
==================  ==============  ==============  =====================

The SRAM figure is an estimate. ``fakeram_256x64`` has a typical view only,
whose Liberty gives 2.986 mW for each macro on this workload (0.129 mW of it
leakage), 23.887 mW for the eight. The sign-off adds the
specification's 1.5 mW per macro at full rate (``macro_mw`` in
``signoff/a2a_bucket.limits.toml``), 12.0 mW, so each macro counts 4.48 mW.

The block total is listed below.

===================  ======  ==============  ==============
Level                Copies  Per copy (mW)   In block (mW)
===================  ======  ==============  ==============
``a2a_bucket``       4       39.228          156.912
``a2a_switch``       1       7.280           7.280
``dobelet_a2a`` own  1       7.841           7.841
Block                                        172.033
===================  ======  ==============  ==============

The block total, 172.0 mW, is the top's sign-off figure and an estimate,
since the SRAM macros give 143.5 mW of it (83%). The workload takes
1,303.5 nJ.

16 Release
==========

Release 1.1 is commit 0ab2623. Its release run, ``release-13``, is ``make
signoff`` from a clean checkout of that commit with an empty ``build/``
(287 minutes; ``runs/closure.rst``, with excerpts in
``runs/release-13.txt``). The sign-off gave SIGNOFF PASS at ``a2a_bucket``,
``a2a_switch`` and ``dobelet_a2a``. The block is not signed off: one of the
project's checks failed, ``make boundary-models``, on one row of the
partitions' views, 25.1 ps pessimistic against its 25 ps bound (integration
notes 9.1). Every other project check passed, flat timing and ``reset-x``
among them, and every level kept the flow's 10% slew margin.

===================  ==============  ==============  ==============
Figure               ``a2a_bucket``  ``a2a_switch``  ``dobelet_a2a``
===================  ==============  ==============  ==============
Setup, worst, SS     +68.1 ps        +21.7 ps        +14.4 ps
Hold, worst          +9.2 ps (FF)    +5.2 ps (SS)    +14.3 ps (FF)
Worst slew           257.3 ps (SS)   282.4 ps (SS)   284.2 ps (SS)
Static IR drop       0.752%          0.303%          1.738%
Die area             13,946 um2      9,600 um2       91,864 um2
Placed cells         12,218          28,588          20,307
Mutants caught       27 of 30        28 of 30        27 of 30
Power at TT          39.228 mW       7.280 mW        172.042 mW (block)
===================  ==============  ==============  ==============

Over both levels, flat timing reads setup +14.4 ps at SS and hold +7.0 ps
at FF, and ``clk`` has 71.0 ps of skew and 439.5 ps of insertion at SS. The
partitions repeat the databases of ``release-11`` and ``release-12``; the
top was rebuilt with the views of integration notes 9, tabled over the clock
pin's slew, and the ECO round of section 11.3.

Commit 0ab2623 replaces commit be711a7 as release 1.1. Its release run,
``release-10``, gave SIGNOFF PASS at every level too, with the top's setup
at +8.6 ps and hold at +7.3 ps, and failed ``reset-x`` and ``make
boundary-models``. The release run of commit 32dec76 (``release-12``, 285
minutes) gave SIGNOFF FAIL at ``dobelet_a2a`` on hold alone (-10.2 ps at SS
on one endpoint, section 11.3).
