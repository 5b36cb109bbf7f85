.. ===========================================================================
.. integration.rst : placing and connecting the block in the chip
.. ===========================================================================

=============================
Dobelet-A2A Integration Notes
=============================

1 Block
=======

Dobelet-A2A is delivered as one hard block, ``dobelet_a2a``, which holds four
``a2a_bucket`` partitions, one ``a2a_switch`` partition and its own top-level
logic. The chip places one copy per cluster of four compute tiles. The block
has one clock input, two asynchronous resets and one supply domain, and every
other port is timed against ``clk`` or against the ``axi_clk`` that the block
divides from it. Function, registers and timing rules are in the
specification and the interface document.

The figures below come from the routed databases of the release run
``release-9`` (``make signoff`` from a clean checkout of commit 00e0f2a,
release 1.0, ``runs/closure.rst``) and its sign-off reports under
``build/signoff/``, unless a section names another run. The block is not
signed off, and the items that are still open are listed in section 10.

2 Outline and pins
==================

2.1 Outline
-----------

The block is a rectangle with its origin at the south-west corner. Its sizes
are given in the table below.

==============================  ======================  ==========================================
Item                            Value                   Source
==============================  ======================  ==========================================
Die                             253.152 x 362.880 um    final database of ``top-route-2``
Outline frozen with the RTL     253.152 x 380.160 um    specification 13, die goal of
                                                        ``signoff/dobelet_a2a.limits.toml``
Core inset                      2.16 um on every side   ``CORE_INSET``
Signal routing                  M2 to M7                ``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``
Supply grid                     M1 to M9, pins on M9    ``flow/scripts/top_pdn.tcl``
==============================  ======================  ==========================================

The chip floorplan should reserve the frozen outline. The die of
``top-route-2`` and of the release runs since is 17.28 um lower. Its partitions were sized from the synthesized
area, and their routed cells fill them to about 57% (bucket) and 55%
(switch), so the frozen outline, which holds the routed area at the target
utilization, is taller (specification 13). The floorplan inside the block is
described in specification 14.

2.2 Pin sides
-------------

Every pin is a 0.024 x 0.144 um shape on the die edge, on the M4 grid on the
west and east edges and on the M5 grid on the north and south edges. The pin
groups are listed below by edge, with their spans along the edge in
``top-route-2``.

========  =====  =====  ======================================  =====================
Edge      Pins   Layer  Ports                                   Span (um)
========  =====  =====  ======================================  =====================
North     270    M5     ``ing0_*``                              x 19.452 to 109.932
                        ``ing1_*``                              x 123.132 to 213.612
South     270    M5     ``ing2_*``                              x 19.452 to 109.932
                        ``ing3_*``                              x 123.132 to 213.612
East      544    M4     ``egr0_*``                              y 201.996 to 227.916
                        ``egr1_*``                              y 181.068 to 199.452
                        ``egr2_*``                              y 162.060 to 180.444
                        ``egr3_*``                              y 133.644 to 159.564
West      357    M4     ``scan_*`` of ``u_bucket0`` and         y 209.532 to 242.076
                        ``u_bucket1``
                        ``axi_*``                               y 243.132 to 354.540
                        ``clk``, ``aclken``, resets, test       y 151.596 to 208.380
                        pins, ``scan_*`` of the top and
                        ``u_switch``
                        ``scan_*`` of ``u_bucket2`` and         y 124.476 to 152.124
                        ``u_bucket3``
                        ``ring_in_*``, ``ring_out_*``           y 6.924 to 123.612
========  =====  =====  ======================================  =====================

Each tile's ingress pins stand straight above or below the bucket partition
that serves it, ``ing0`` over ``u_bucket0`` (north-west), ``ing1`` over
``u_bucket1``, ``ing2`` under ``u_bucket2`` (south-west) and ``ing3`` under
``u_bucket3``. ``axi_rst_n`` stands with the other resets in the strip group.
Egress ports 1 and 2 leave level with the switch strip, and ports 0 and 3 in
blocks just above and below it. The exact position of every top-level pin is
in the DEF of the block (section 9), and the pin orders of the partitions are
in ``doc/handoff/``.

3 Ports and budgets
===================

The ports themselves are defined in the interface document. The budgets that
the block was timed with are listed below by interface (``axi_rst_n`` is
counted with the resets). A budget is the
external delay at the port, in ps, counted from the mean clock arrival at the
block's registers (section 4.1). The budgets assume that
``BUFx4_ASAP7_75t_R`` drives every input and that every output carries 4 fF.

===============================  =====  ========  ===========  ===========
Interface                        Pins   Clock     Input max,   Output max,
                                                  min          min
===============================  =====  ========  ===========  ===========
Tile ingress ``ingN_*``          540    clk       380, 0       380, 0
Egress links ``egrP_*``          544    clk       470, 0       470, 0
Count ring ``ring_*``            132    clk       500, 0       500, 0
AXI4-Lite ``axi_*``              107    axi_clk   850, 0       850, 0
Clock enable ``aclken``          1      clk       600, 0       none
Test ``test_mode``, ``scan_*``   114    clk       377.2, 0     377.2, 0
===============================  =====  ========  ===========  ===========

The test budget is 40% of the period, so in ``shift`` it is 4,000 ps, and
every other port has the same budget in that mode. The resets ``rst_n`` and
``axi_rst_n`` are asynchronous. Their paths inside the block are bounded to
one ``clk`` period (943 ps) and have no hold check.

Chip-level timing of the block must keep one exception: the paths from the
AXI4-Lite slave's request registers (``req_addr``, ``req_write``,
``req_wdata``, ``req_wstrb``) into the register file are two-cycle
multicycle paths on ``clk`` in ``func`` and ``bist`` (specification 5.1).

The partitions are timed against budgets of their own, which split each path
between partitions into 300 ps inside each partition and 313 ps of top-level
wire (specification 12). The budget of every partition port group in each
mode is in ``doc/handoff/``.

4 Clocks
========

4.1 Clock entry and insertion
-----------------------------

``clk`` enters on the west edge, on M4 at y = 180.540 um, level with the clock
pin of the switch strip. From there the block builds one trunk to each
partition and a tree for its own registers, balanced to one arrival
(specification 11.2). The neighbouring compute tiles' clock trees are
balanced to the specification's insertion of 590 ps from the ``clk`` pin to
every flop and SRAM clock pin, and 710 ps behind the ``axi_clk`` gate, with a
skew of at most 100 ps in every mode.

The insertion measured by ``make clock-tree`` is given below, over every sink
of both levels (16,620 registers and 32 SRAM clock pins on ``clk``, 90
registers on ``axi_clk``), for ``release-1``, for ``release-9`` (commit
00e0f2a, release 1.0) and for ``release-10`` (commit be711a7, release 1.1).

==========  ======  =================  ================  =====================
Run         Corner  ``clk`` insertion  ``clk`` skew      ``axi_clk`` insertion
==========  ======  =================  ================  =====================
release-1   SS      450.8 ps           122.5 ps          460.7 ps
release-1   TT      353.4 ps           99.5 ps           349.7 ps
release-1   FF      301.7 ps           87.9 ps           288.8 ps
release-9   SS      448.9 ps           77.9 ps           407.6 ps
release-9   TT      353.9 ps           73.4 ps           305.8 ps
release-9   FF      302.6 ps           71.7 ps           250.8 ps
release-10  SS      440.3 ps           69.7 ps           410.7 ps
release-10  TT      347.0 ps           67.2 ps           307.0 ps
release-10  FF      297.1 ps           67.1 ps           250.9 ps
==========  ======  =================  ================  =====================

release-1's skew at SS was above its limit; release-9's and release-10's
meet it at every corner, with ``axi_clk`` skew of 22.6 and 20.0 ps at SS. The port budgets of
section 3 count from the mean arrival at the top's registers, which the trunks
balance with the partitions' registers. The sign-off of ``release-9``
reports it as 376.1 ps for ``clk`` and 372.7 ps for ``axi_clk`` at SS (284.7
and 278.0 ps at TT, 235.0 and 226.7 ps at FF). A neighbour whose registers
are clocked 590 ps after the pin is 213.9 ps later than the block's
registers at SS. Setup on the block's inputs and hold on its outputs lose that
difference, so the chip's timing must count it, or the chip's tree can take
the mean arrival as the latency of the block's clock pin.

4.2 AXI4-Lite clock enable
--------------------------

``axi_clk`` is a clock gate on ``clk``, enabled by ``aclken`` through one
register at the pin. If ``aclken`` is high at core edge ``k``, then
``axi_clk`` rises at core edge ``k + 1``. The chip's clock controller must
therefore hold ``aclken`` high in the core cycle before each rising edge of
its 530 MHz AXI4-Lite clock and low in the other, so that the block's
``axi_clk`` and the AXI4-Lite master's clock rise together. ``aclken`` has an
input budget of 600 ps. It has no reset and must keep toggling through every
reset, because the AXI4-Lite reset synchronizer runs on ``axi_clk``.

5 Resets
========

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer on their own clock. Their minimum lengths are given
below (specification 5.4). ``clk`` must run, and ``aclken`` toggle, for the
whole length.

=============  =========  ==================  ============
Reset          Domain     Minimum length      Released on
=============  =========  ==================  ============
``rst_n``      core       32 ``clk`` cycles   ``clk``
``axi_rst_n``  AXI4-Lite  8 ``clk`` cycles    ``axi_clk``
=============  =========  ==================  ============

The order of release is free. Either reset can be applied alone or both
together (the testbench's ``test=reset_core``, ``test=reset_axi`` and
``test=reset_min`` runs). While the core domain is in reset the AXI4-Lite
ready outputs stay low, and they rise up to two ``axi_clk`` cycles after the
core leaves reset. An access that the slave had already accepted completes
with SLVERR.

Two rules bind the chip. A core reset of one cluster must be applied together
with a reset of the network's link receivers of its four egress links, and
neither end may send until both are out of reset. A core reset of one cluster
alone is allowed only while no layer is in exchange on the chip and every
cluster has exchanged an even number of layers (``STATUS.EXCH_PARITY`` = 0 in
each), because the reset cluster restarts at layer 0 and the ring tells
layers apart by their parity alone.

6 Supplies and bumps
====================

The block has one supply domain, ``VDD`` and ``VSS``. Its supply pins are the
M9 straps of its grid, which are 1.92 um wide and laid out in five ``VDD``
and ``VSS`` pairs per 40 um, above an M8 mesh of the same pitch. The grid assumes
flip-chip bumps on the square pattern given below, which
``flow/scripts/top_pdn.tcl`` centers on the die.

=======================  ==========================================
Item                     Value
=======================  ==========================================
Pitch                    40.0 um in both directions
Pad                      16.0 um
Array                    6 columns x 9 rows, 54 bumps
First bump (column 0,    26.576, 21.440 um
row 0)
Supply                   ``VDD`` where column + row is even, ``VSS``
                         elsewhere (27 each)
=======================  ==========================================

The sign-off takes the block's static IR drop with five feed points on every
M9 strap under each pad, 270 per net, which ``flow/scripts/top_bumps.tcl``
writes into ``signoff/dobelet_a2a_power.toml``. The drop figures hold only
for bumps at these places. The specification allows 3% per rail, of which the
partitions take 1% and the top level 2%. The measured drops are in
specification 14.8 and the power in specification 15. The block draws 171.9 mW on the sustained workload at TT
(an estimate), about 246 mA at 0.7 V.

7 Scan
======

The block has 56 scan chains, each within one partition or within the top,
on ``scan_in[55:0]`` and ``scan_out[55:0]``. The chains of each level are
given below (specification 9.1). The top's chain 7 holds the ``axi_clk``
flops alone.

======================  ======  ==================  ==========
Level                   Chains  Ports               Longest
======================  ======  ==================  ==========
``dobelet_a2a``         8       7:0                 356 flops
``u_bucket0`` to ``3``  8 each  15:8 to 39:32       252 flops
``u_switch``            16      55:40               379 flops
======================  ======  ==================  ==========

Shift runs at 100 MHz (``clk`` at 10 ns) with ``test_mode`` and ``scan_en``
high. ``test_mode`` holds every clock gate open, so the ``axi_clk`` flops run
on ``clk``, and passes both resets around their synchronizers, so the tester
must hold ``rst_n`` and ``axi_rst_n`` high while the chains shift. A load of
the longest chain takes 379 cycles, 3.79 us. In functional use ``test_mode``
and ``scan_en`` must be tied low. ``make scan-shift`` shifted all 56 chains
clean on the final netlists. The scan map of every level, with each chain's
ports, length, first and last flop and clock, is in ``doc/handoff/``.

8 Memory BIST
=============

One controller tests all 32 macros in parallel with March C- and two data
backgrounds (specification 9.2). It is started over AXI4-Lite, and it refuses
to start while any tile has a fill open or closed or a drain runs. The test
overwrites every macro, which holds no data while the block is idle. The
procedure is as follows.

1. Read ``STATUS`` and wait until ``FILL`` and ``DRAIN`` are 0, with the tiles
   holding their next headers. A header that arrives during the test waits at
   the ingress unaccepted.
2. Clear ``EVENT.BIST_END`` and ``ERROR.BIST`` by writing 1 to them.
3. Write 1 to ``CONTROL.BIST_START`` (bit 8). A write with ``axi_wstrb`` =
   0b0010 leaves ``CONTROL.CLUSTER`` unchanged.
4. Wait for ``EVENT.BIST_END`` (or its interrupt, enabled by bit 25 of
   ``IRQ_ENABLE``). If ``ERROR.BIST`` is set instead, the start was refused
   and nothing was tested.
5. Read the result registers below.

The result registers are listed below. Their full definition is in the
interface document.

=====================  ====================================================
Register               Content after a test
=====================  ====================================================
``STATUS.BIST_DONE``   1 from the end of a test until the next test begins
``STATUS.BIST_PASS``   1 if no macro failed in that test
``BIST_FAIL0``         fail bit of macro ``m`` in bit ``m``, macros 31 to 0
``BIST_FAIL1``         macros 47 to 32, all 0 at ``BANKS`` = 4
``ERROR.BIST``         1 if the start was refused
=====================  ====================================================

Macro ``m`` is macro ``h`` (0 low, 1 high) of bank ``b`` of bucket partition
``s``, with ``m = 2 x (4s + b) + h``. The map of every macro to its instance,
collar and register bit is in ``doc/handoff/``. The fail bits hold until the
next test or a core reset. A test takes 5,182 ``clk`` cycles (4.9 us), against
the limit of 20,000, in the simulation of the final netlists
(``make netlist-bist``), which also reports a planted fault on its own macro
alone.

9 Views
=======

``make handoff`` collects the views of every level from its final database
and its sign-off run into ``build/handoff/LEVEL/``, for ``a2a_bucket``,
``a2a_switch`` and ``dobelet_a2a``. They are listed below.

==============================  ===================================================
View                            Content
==============================  ===================================================
GDS                             the final layout, for the top merged with the
                                partitions' layouts
DEF                             the final database, with every pin position
LEF                             abstract of each partition as built
Liberty                         timing view of each partition and of the whole
                                block at SS, TT and FF, for each mode whose arcs
                                differ
Verilog netlist                 with and without the physical cells (fill, taps,
                                decaps)
SPEF                            the sign-off run's parasitics at SS, TT and FF
SDC                             one per mode (``func``, ``bist``, ``shift``)
==============================  ===================================================

ASAP7 has one set of extraction rules, so the three SPEF files of a level are
alike. The SRAM ``fakeram_256x64`` has a typical timing view only, and the
kit ships no layout of it, so the GDS holds each macro as an empty cell and
every figure on its paths is an estimate.

The chip may time the block by its own Liberty view (``dobelet_a2a``), which
is written from a flat session of all levels, or flat from each level's
netlist and SPEF, as ``make flat-timing`` does. The partitions' views serve
the top's own sign-off. Every view gives each clock-to-output and through arc
twice, once with its earliest and once with its latest delay, both without
derates, under the conditions ``clk`` and ``!clk`` on the clock pin, so that
a timer takes the earlier arc in hold and the later one in setup. Its setup
and hold constraints include the level's own 5% derates and are tables of the
data pin's slew. The chip must therefore derate the view's delay arcs as its
own cells (5% early and late) and leave its constraints underated. The arcs
count from the clock pin as driven by a ``BUFx12_ASAP7_75t_SL`` beside it
(the partitions, as the top's ECO places one at each) or by a
``BUFx4_ASAP7_75t_R`` (the block, as its SDC drives its inputs); a clock
driver of another strength moves them by the difference of its delay into
the pin's capacitance. The clock-to-output arcs and the constraints are also
tables of the clock pin's slew: each is measured with the driver's input at
5, 30, 70 and 120 ps, and indexed by the slew that the driver then gives the
lumped pin (23.8 to 30.1 ps for ``u_switch`` at SS), which is what a timer
reads at the pin. The chip's timer must read the clock pin's slew into
these tables (``input_net_transition`` of the clock arcs and
``related_pin_transition`` of the constraints). ``rst_n`` and ``axi_rst_n`` have no arc in the block's
view: they are asynchronous, and the chip must keep the SDC's bounds on them.

The load tables of the delay arcs pass through two measurements of each
arc: with no load on the outputs and, in a second session of the same
script, with 10 fF on every output set before the timer's first update. The
timer's own tables see a load at the output's driver, not at the end of the
wire to the port, and so missed that wire's resistance: the 4 fF that the
block's SDC sets on ``scan_out[20]``, 4.4 kohm of wire from its driver, took
12.7 ps at FF in flat timing and 5.5 ps on the table. Each input pin keeps
its whole inner net as capacitance for late analysis and has the capacitance
of its load pins alone for early analysis (``rise_capacitance_range`` and
``fall_capacitance_range``), since flat timing sees the inner wire behind its
resistance; a timer that reads one capacitance takes the larger, and is then
up to 1.6 ps optimistic in hold into a partition (section 9.1). The chip's
timer must read both Liberty attributes. The through arcs are tables of the
input's slew (10, 50, 100 and 200 ps) and the load, as the constraints are of
the data pin's slew.

The views are rebuilt from a clean checkout by ``make signoff``, which builds
every level to GDS, runs the sign-off and the project's own checks, and ends
with ``make handoff``. With the final databases and sign-off runs already
under ``build/``, ``make handoff`` builds the views alone, and fails where an
input is missing. The tools are those of the README.

9.1 Boundary models against flat timing
---------------------------------------

``make boundary-models`` times the top with the partitions' views and compares
it with flat timing of the same databases, and times the block's own view at
its ports against flat timing in the same way. It runs in ``func``, ``bist``
and ``shift`` at SS and FF. Both analyses of a comparison read the same
constraints: for the partitions those that the top's sign-off wrote out,
with their reference registers, and for the block its SDC with every
synchronous port at 0 ps from ``clk``. A row fails where a view is more than
1 ps optimistic or more than 25 ps pessimistic. A flat path ends at any check
inside a partition, the clock gates and macros included.

The table below gives the partitions' views as model less flat worst slack,
in ps, in ``func``, so a positive figure is optimistic. The release 1.0 views
(``release-9``) and the views that the generator of commit b7ee495 wrote for
the same databases (``boundary-1``) are shown, and the same generator's
views of ``release-10``. ``bist`` gave the same
figures, and ``shift`` the same but for the paths through a partition, +4.1
at SS from ``rst_n`` to ``ing1_ready`` in setup.

=======  ===============================  =============  =============  =============  =============  ==============  ==============
Check    Class                            SS release-9   SS boundary-1  FF release-9   FF boundary-1  SS release-10   FF release-10
=======  ===============================  =============  =============  =============  =============  ==============  ==============
setup    top register to partition        -8.5           -1.0           -20.3          -1.1           -1.0            -1.1
setup    partition to top register        +1.9           +0.3           +1.3           +1.5           +0.8            +0.8
setup    partition to partition           +9.5           -16.5          +14.9          -0.5           -23.3           -14.8
setup    port to partition                -2.6           -1.2           +22.6          -1.0           -1.2            -1.2
setup    partition to port                -0.9           +1.7           -7.9           +1.8           +1.4            +1.0
setup    through a partition              -0.7           -0.4           -8.0           -1.3           -0.4            -1.3
hold     top register to partition        +9.2           +1.7           +8.8           +0.9           +1.6            +0.1
hold     partition to top register        +10.7          -0.8           +7.1           -0.5           -0.8            -0.5
hold     partition to partition           +23.1          -0.5           +11.3          -0.0           +0.2            -0.0
hold     port to partition                +9.7           +0.8           +0.4           +0.8           +0.7            +0.8
hold     partition to port                +20.0          -0.3           +15.2          -0.3           -0.3            -0.3
hold     through a partition              +5.0           +0.7           +7.6           +1.2           +0.6            +1.2
=======  ===============================  =============  =============  =============  =============  ==============  ==============

The release 1.0 views had two faults, and the comparison a third, and all
three are corrected. ``write_timing_model`` gave each clock-to-output arc its latest delay alone,
so the top's hold analysis, which derates it by 0.95, read the latest path
where flat timing reads the earliest. Its constraints had no derates, while
flat timing derates the partition's clock and data paths. And the flat side
of the comparison counted its port budgets from the mean arrival over every
register of the block, 4.0 ps (SS) and 8.0 ps (FF) later than the top's
sign-off, which sees its own registers alone; it also left out the clock
gates inside the partitions, which set the worst setup of ``run``.

The rows still over 1 ps were traced on the paths (``runs/views-pad-1.txt``).
On the worst partition-to-top path at FF (``u_switch/top_rpt_dest[11]``)
the view reaches the first top cell 0.56 ps early and with a 4.4 ps sharper
edge, which takes 0.75 ps off that cell. In flat timing the partition's port
buffer drives its own wire inside the partition as well as the top's, and a
Liberty pin has no resistance to stand for the inner wire, so the top's wire
degrades the edge less in the model. The same holds for the outputs that
drive long top wires to the scan ports (partition to port in setup, and the
block's worst row). Measuring the clock arcs through the clock pad as an
instance, in place of the port's driving cell, left the clock-to-output arcs
unchanged (median 0.00 ps over 6,760 arcs of the switch) and moved the
constraints by the pad's own derates, so the driving cell was kept. The
pessimistic row between partitions (-23.3 ps at SS in ``release-10``, to
``u_bucket3``'s drain register) is within its bound, and its cause was not
traced.

A further reading of the paths found three causes (``runs/boundary-2.txt``).
The block's row at ``scan_out[20]`` and the partitions' rows to the scan
ports came from the load tables, which missed the resistance of the wire to
the port; they are now drawn through a measurement at 10 fF (section 9).
The hold row into ``u_switch`` came from the input pin, which lumps the
partition's inner net; inputs now take their load pins alone as early
capacitance. The row between partitions, 23 ps pessimistic, is that same
lumped capacitance seen late: the two top buffers that drive a bucket's
``drain_done`` pin each read 12.7 ps slower in the model. With both changes,
on release-10's databases (``boundary-3``), the block's view was nowhere
optimistic (at most 2.3 ps pessimistic), and the partitions' views failed 3 rows: +1.1 ps
in hold at FF through ``u_switch`` to ``egr1_valid`` (``func`` and
``bist``), and +3.6 ps in setup at SS from ``rst_n`` through ``u_bucket1`` to
``ing1_ready`` (``shift``), whose through arc was measured at 10 ps of input
slew where the pin sees 26.6 ps. With the through arcs tabled over the
input's slew as well (``boundary-4``), those rows read +0.4 ps and -0.2 ps,
and ``make boundary-models`` passed on release-10's databases for the
partitions' views and the block's. The early input capacitance made the hold
rows into partitions pessimistic by up to 19.7 ps at SS, and the row between
partitions stays 24.5 ps pessimistic in setup, within its 25 ps bound and
nearest to it.

The block's view against flat timing, as model less flat in ps, was as
follows in ``func`` (``bist`` and ``shift`` alike), on release-9's databases
(``boundary-1``) and in ``release-10`` (rel-10).

=======  ===========================  ======  ======  ==========  ==========
Check    Class                        SS      FF      SS rel-10   FF rel-10
=======  ===========================  ======  ======  ==========  ==========
setup    input to register            -2.2    -1.3    -2.3        -1.4
setup    register to output           -0.3    +4.7    -0.0        +7.5
hold     input to register            -1.5    -0.5    -1.5        -0.4
hold     register to output           -0.2    -0.9    -0.4        -0.4
=======  ===========================  ======  ======  ==========  ==========

``make boundary-models`` therefore failed on 15 rows of the partitions' views
(five in each mode) and 3 of the block's, each at most 4.7 ps optimistic,
against 17 rows and 23.1 ps before (``runs/boundary-1.txt``). In
``release-10`` it failed on 9 rows of the partitions' views (at most 1.6 ps,
and 4.0 ps on the shift path from ``rst_n`` through a bucket to
``ing1_ready``) and 3 of the block's (7.5 ps at ``scan_out[20]``). With the views
of commit b7ee495 the top's sign-off on release-9's routed top read hold
+8.5 ps at FF instead of +12.1 ps, and setup unchanged at +24.9 ps
(``runs/top-views-0.txt``); flat timing of that top reads +7.0 ps.

In ``release-12`` the comparison failed on one row of the partitions'
views: setup from ``u_switch``'s ``top_rpt_valid[3]`` to the top, 1.2 ps
optimistic at SS in every mode. The view's arc to that pin was 0.9 ps short
of flat timing, because it had been measured at the 23.9 ps edge that the
clock driver gives the lumped pin from a 15 ps input, while the top's own
wire to ``u_switch/clk`` slows the edge there to 27.3 ps, and the registers
inside then clock later. With the clock arcs and constraints tabled over
the clock pin's slew (section 9; ``runs/boundary-5.txt``, release-12's
databases, views written afresh), that row reads -0.2 ps and every row of
both comparisons passes. The arc to ``top_rpt_valid[3]`` then grows 0.42 ps
for each ps of the pin's slew. The row between partitions reads 24.5 ps
pessimistic in setup at SS (-23.7 before), still the nearest to its bound;
its cause is the lumped late capacitance of the buckets' ``drain_done``
pins, whose inner wire is long, and it is not changed. The ``shift`` setup
row from top registers into partitions reads +0.4 ps at SS and +0.3 ps at FF
(-1.0 and -0.5 before), within the 1 ps bound.

In ``release-13`` (commit 0ab2623, the top rebuilt on those views) the
block's views passed, at most +0.0 ps optimistic and 2.3 ps pessimistic
(setup, input to register, SS), and the partitions' views failed on one
row in each mode: setup from ``u_switch/u_sched.layer_done`` to
``u_bucket3/u_ingress.drain_done_q`` at SS, model +79.3 ps against flat
+104.3 ps, 25.1 ps pessimistic against the 25 ps bound. It is the same
class as above, read on the new top's databases, 0.6 ps further than in
``boundary-5``. Traced there (``runs/boundary-6.txt``), the two analyses
agree within 0.2 ps up to the bucket's pin, and the difference lies in two
``BUFx3`` of the top's ``drain_done`` tree, each driving one bucket's
``drain_done`` pin: the view gives that pin 23.3 fF of late capacitance,
nearly all of it the bucket's wire to its input buffer (33 ps of wire at
SS), where flat timing sees that wire behind 1.4 kOhm, an effective
15.1 fF, so each buffer reads 12.1 to 12.5 ps slower in the model (12.7 to
13.1 ps derated). A smaller late capacitance would make the view optimistic
behind weaker drivers. The bucket's input port buffers now stand at their
pins (specification 12). In the view that ``release-14`` wrote (commit
94e678b) ``drain_done`` has 0.52 to 3.63 fF of late capacitance, and the
largest of any input but ``clk`` is 6.2 fF. ``release-14`` was stopped
before the top's layout. In ``release-16`` (commit bb05c54, made in
release-15's build folder, not a clean run) the row reads 0.8 ps
pessimistic at SS, and ``make boundary-models`` passed: the partitions'
rows lie between 0.5 ps optimistic (hold, partition to top register, SS)
and 17.1 ps pessimistic (hold between partitions, SS), and the block's
views between +0.0 and -2.2 ps (``runs/release-16.txt``). Elsewhere in
``release-13`` the
partitions' views were at most 0.4 ps optimistic (hold, port to
partition, FF) and 17.5 ps pessimistic (hold between partitions, SS). The
table gives ``release-13``'s figures in ``func``; ``bist`` gave the same,
and ``shift`` the same within 0.8 ps (no hold path through a partition
there).

=======  ===============================  ==========  ==========
Check    Class                            SS          FF
=======  ===============================  ==========  ==========
setup    top register to partition        -0.4        -0.9
setup    partition to top register        -0.2        +0.1
setup    partition to partition           -25.1       -15.9
setup    port to partition                -0.7        -0.9
setup    partition to port                -0.0        +0.3
setup    through a partition              -0.4        -0.5
hold     top register to partition        -9.7        -2.4
hold     partition to top register        +0.0        +0.0
hold     partition to partition           -17.5       -9.4
hold     port to partition                -0.8        +0.4
hold     partition to port                +0.3        -0.1
hold     through a partition              -0.2        +0.4
=======  ===============================  ==========  ==========

10 Open items
=============

Release 1.1 (commit 0ab2623, run ``release-13``) is SIGNOFF PASS at
``a2a_bucket``, ``a2a_switch`` and ``dobelet_a2a``, and ``signoff/pending``
is empty. The block is not signed off, because one of the project's checks,
``make boundary-models``, failed in that run. The items left are listed
below.

==================  ==============================================================
Item                Figure
==================  ==============================================================
Boundary models     ``release-13``: the block's views pass; the partitions'
                    fail on one row, setup from ``u_switch``'s
                    ``layer_done`` to ``u_bucket3``'s ``drain_done_q``,
                    25.1 ps pessimistic at SS against 25 ps (section 9.1),
                    and are at most 0.4 ps optimistic elsewhere. The bucket's
                    port buffers at its pins remove the lumped wire from
                    its view: ``release-16`` (not a clean run) reads that
                    row at 0.8 ps pessimistic, and the check passes there;
                    no clean release run has measured it yet
Top hold            closed: ``release-13`` reads +14.3 ps at FF and +19.4 ps
                    at SS (``release-12``: -10.2 ps at SS)
Reset X             closed: its RTL view builds and passes in ``release-12``
                    and ``release-13``
Slew margins        closed: every level keeps the flow's 10% in
                    ``release-13`` (257.3, 282.4 and 284.2 ps against 320 ps)
==================  ==============================================================

The chip may time release 1.1 with its own Liberty views (``dobelet_a2a``,
every mode and corner in ``build/handoff``): in ``release-13`` they were
nowhere optimistic against flat timing and at most 2.3 ps pessimistic, and
they need a timer that reads capacitance ranges. It may also time the block
flat from its netlists and SPEF. The partitions' views serve the top's own
sign-off; they are at most 0.4 ps optimistic and, on one row between
partitions, 25.1 ps pessimistic. The switch's two surviving mutants need report inputs
that the switch's interface rules exclude, and six assertions check those
rules in every bench run.
