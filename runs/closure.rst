.. ===========================================================================
.. closure.rst : closure runs with the ECO round in the flow
.. ===========================================================================

=============
Closure runs
=============

The runs below took the levels of the first full pass (``bucket-route-2``,
``switch-route-1``, ``top-route-2``) through a flow with the ECO round as its
last routing stage, the scan chains ordered by clock leaf, planned trees for
``test_mode`` and ``scan_en``, a denser top mesh and a two-cycle path from the
AXI4-Lite request registers to the register file. Each was run on the working
tree at 6 threads a level.

Bucket partition
================

``bucket-eco-1`` placed and routed the bucket with the new flow. After the
tree, the chains were ordered again::

   scan_reorder: 8 chains, links between leaves 1114 before and 207 after

and the tree's repair inserted 1,671 hold buffers. Sign-off failed one item::

   fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS: on M2 at 46.734 103.797 um, ...

The ECO round wrote its database after the last extraction, and
``extract_parasitics`` drops the router's patches, so the database held three
patches that the DEF, and so the GDS, did not. ``bucket-eco-2`` writes the
database ahead of that extraction and gave SIGNOFF PASS.

Switch partition
================

``switch-eco-1`` ordered the chains (4,380 links between leaves before, 657
after), and the tree's repair inserted 1,414 hold buffers where the first
pass's had needed about 3,100. Detailed routing took 45 minutes at 6 threads
and ended clean. With the extracted wires the ECO round found one setup
endpoint at -16.6 ps and 1,430 hold endpoints under its 10 ps margin, and
inserted 1,897 hold buffers. The run was stopped in the ECO round's detailed
route to free the cores for the release run, which rebuilds the switch.

Top level
=========

``top-eco-1`` used the bucket of ``bucket-eco-2`` and the switch of
``switch-route-1`` (the new switch was not routed yet). The trunks balanced in
three rounds at the tree, and on the extracted trunks the ECO round found every
branch within 10 ps, so it added none::

   eco: clock round 0, target 378.9, top 370.0, u_bucket0 378.3, u_bucket1 369.4, u_bucket2 377.9, u_bucket3 369.6, u_switch 378.9

Sign-off gave 25 items passed. Hold met every mode and corner (+8.7 ps at FF),
and the request paths of the AXI4-Lite slave met with their two cycles. It
failed on:

- setup -31.5 ps at SS on 5 endpoints, ``u_csr.cluster[0]`` through the
  source compare of the count ring to ``u_count.inject_data[7]``, whose clock
  gate clocked its 58 registers about 20 ps ahead of the top's mean;
- slew on 20 pins at SS, all at partition input pins against the views' new
  120 ps limit (worst ``u_bucket1/run`` at 245 ps, behind 100 um of wire, then
  links from bucket outputs to switch inputs at up to 183 ps), and
  ``fanout_tree_9/A`` at 327 ps at TT, a first-level buffer of ``test_mode``'s
  tree 150 um from its driver;
- ``rebuilt``, because the new mesh moved the bump feed points;
- ``levels`` (the old switch) and ``record``.

The static drop was 1.90% on VDD with the old feed points (2.31% before the
mesh change). The fixes, in the ECO round: buffers ahead of clock gates whose
registers land over 10 ps early, a buffer beside each partition input pin
whose driver stands over 40 um away, and setup repaired with 30 ps to spare,
because routing every net again moved the worst path from -7.4 ps to -31.5 ps.
The views' pin limit rose to 200 ps, above the partition-to-partition links,
and the planned trees got a repeater every 60 um. Those changes went into the
release run without a further top run of their own.

Release run
===========

``release-1`` is ``make -j3 signoff NUM_CORES=8 NUM_CORES_a2a_bucket=5
NUM_CORES_a2a_switch=10 SIGNOFF_CORES=4`` from a clean checkout of commit
c05d001 with an empty ``build/``, started at 08:07 UTC. Its ``make`` was
stopped at 10:40, 152 minutes in, during the top's ECO round, by a process
kill meant for another run that matched the round's script name, and was
resumed with the same command in the same build at 10:40. The resumed run
redid the top's ECO round and everything after it, and ran the partitions'
sign-off again on their unchanged databases.

The bucket gave SIGNOFF PASS (setup +32.3 ps, hold +9.7 ps). The switch gave
SIGNOFF FAIL, with setup met (+11.7 ps) and every layout check passed, on two
items::

   fail hold/func/FF: -0.001254 ns (at least 0), u_sched.source_table[0].entry[15].count_q[7]$_DFF_P_/QN to u_relay.top_rpt_count[29]$_DFF_P_/SI; 1 of 12196 endpoints miss
   fail slew/shift/SS: 52 pins over; worst place5517/A 0.3649 ns (at most 0.32), place5518/A 0.3641 ns (at most 0.32)

and its mutants stayed open. The switch's ECO round had repaired slew with the
flow's 10% and hold with 10 ps to spare, and routing every net afresh moved
both past their limits. A touch-up round that routed only the nets it changed
was tried on the release build and crashed in the incremental detailed route
(``checkConnectivity break, net bkt_rd_data[1144]``, then a segmentation
fault), as the incremental route had at the top in the first full pass. The
ECO round now repairs slew and capacitance with 25% and hold with 15 ps in the
partitions (commit df5f9fc), which the release run did not have.

The top's tree balanced its branches in four rounds (380 to 401 ps at SS),
the chains were ordered again (1,562 links between leaves before, 172 after),
and on the extracted trunks the ECO round found every branch within 10 ps. It
padded three of the count ring's clock gates, put a buffer beside 34
partition input pins and repaired with 30 ps of setup margin; after routing
every net afresh the flow's own view read setup -136 ps. Sign-off gave SIGNOFF
FAIL, with 26 items passed and IR drop, DRC, LVS, mutants and clocks among
them::

   fail output_setup/func/SS: -0.13415 ns (at least 0), u_core_reset.stage[1]$_DFF_PN0_/QN to ing3_ready; 3 of 708 endpoints miss
   fail setup/func/SS: -0.014195 ns (at least 0), ring_in_valid to u_ring.g_entry[1].stored[18]$_DFF_P_/D; 14 of 8206 endpoints miss
   fail hold/func/FF: -0.008582 ns (at least 0), u_ring.g_entry[1].stored[24]$_DFF_P_/QN to u_ring.g_entry[3].stored[24]$_DFF_P_/SI; 4 of 8204 endpoints miss
   fail slew/func/SS: 2 pins over; worst fanout_tree_15/A 0.4485 ns (at most 0.32), eco_pin_buffer_25/A 0.3232 ns (at most 0.32)

and ``levels`` on the switch. The output path from the core reset
synchronizer to the ingress ready outputs was -6.7 ps in ``top-route-1`` and
grew with the buffers that the ECO round put on ``run`` beside the partition
pins; the hold misses sit between two ring entries whose clock gates the
round padded apart. The static drop was 1.74% on ``VDD`` from 270 feed
points a rail. ``make clock-tree`` read 122.5 ps of ``clk`` skew at SS (99.5
at TT, 87.9 at FF), from a bucket SRAM clock pin at 328.4 ps, with insertion
450.8 ps, and ``make flat-timing`` read setup -146.1 ps at SS and hold
-8.6 ps at FF, both runs of the checks on the release build.

The run ended at 12:25 UTC, 104 minutes after its resumption, and printed::

   a2a_bucket           pass
   a2a_switch           FAIL
   dobelet_a2a          FAIL
   scan-shift           FAIL
   reset-x              pass
   netlist-bist         pass
   flat-timing          FAIL
   clock-tree           FAIL
   sram-paths           pass
   utilization          pass
   vt-share             pass
   hold-buffers         pass
   handoff              pass

``scan-shift`` stopped on every level's scan map (``cannot read``), because
the reorder had added a column of clock leaves to the map; the chains were
not judged. The reorder writes the old columns since commit f1265e3.

Hold buffers by class on the release run's final databases, from its
``make hold-buffers``, against the first pass:

=================  ==============  ==============  ==============
Class              a2a_bucket      a2a_switch      dobelet_a2a
=================  ==============  ==============  ==============
scan link          353 / 100       1,425 / 439     505 / 92
port               437 / 501       1,692 / 2,286   492 / 245
partition          0 / 0           0 / 0           112 / 0
macro input        492 / 492       0 / 0           0 / 0
other              576 / 618       27 / 37         371 / 281
all                1,858 / 1,711   3,144 / 2,762   1,480 / 618
=================  ==============  ==============  ==============

Links between flops on different clock leaves fell from 1,175 to 209
(bucket), 4,301 to 655 (switch) and 1,517 to 172 (top), and no link within
one leaf carries a hold buffer. The switch's port class grew by 594 buffers;
its cause was not analysed here.

After release-1
===============

The runs below started from release-1's databases, in scratch builds of their
own, and each took one of its misses to its cause.

ECO round on global routes (``eco-grt-1``)
------------------------------------------

The ECO round's log showed why its repair had missed what routing then
showed: with the extracted wires loaded, every net an edit touched lost its
parasitics, and the resizer fell back to wire-load models::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

So the round read the top's ``run`` net to ``u_bucket3``, behind a new pin
buffer, at +18 ps (-11.7 ps against its 30 ps margin) and the routed net came
out at -136 ps. ``eco-grt-1`` ran the round on release-1's routed top and
switch with every signal net routed globally first and the repair on the
global routes' parasitics (commit b4a9217, 6 and 8 threads).

===================  ====================  ====================================
Figure               top                   switch
===================  ====================  ====================================
Setup, extracted     -36.4 ps              -36.5 ps
Setup, global route  -247.2 ps             +6.2 ps
Hold repair          157 endpoints         1,840 endpoints
Setup after route    -121.8 ps             stopped
Slew after route     2 pins (335.8 ps)     28 pins at global route (431.6 ps)
===================  ====================  ====================================

Global routes read the top's long nets 100 ps worse than the routed wires,
and the switch's dense logic about 40 ps better in setup and worse in hold.
On the switch the hold repair added 3.8% of cell area, moved cells by up to
8.2 um and grew the wire length by 4%, so the run was stopped in its detailed
route. The round repairs on the extracted wires again by default
(``ECO_PARASITICS``, commit b73bbdf), and runs design repair again after
timing repair.

run across the die (``top-trunk-1``, ``top-copies-1``)
------------------------------------------------------

``run`` left the core reset synchronizer at the west edge unregistered and
reached the partitions' pins through about 230 um of wire, with 200 ps of the
cycle for it (specification 12). ``top-trunk-1`` placed the top again on
release-1's partitions with a chain of ``BUFx12f`` every 50 um along the
channels to each pin. ``ing3_ready`` met at global route, but ``egr0_valid``
stayed 51.9 ps short::

   u_core_reset.stage[1]$_DFF_PN0_/CLK    398.8
   _35176_/Y (INVx11)                     535.8
   run_trunk_8/Y (5 chain buffers)        708.4
   u_switch/egr0_valid                    863.8
   slack                                  -55.4 (VIOLATED)

310 ps from the clock to the switch's pin against a budget of 200 ps. The RTL
now gives each partition a copy of the synchronizer's last stage, placed
beside its pin (commit 4e34da8, specification 5.3). In ``top-copies-1``,
from synthesis, no path through ``run`` was among the misses. The count
ring's entry gates then came 32 to 64 ps ahead of the other registers, so
their enables from ``ring_in_valid`` missed by up to 67.5 ps at global route.
The tree step now pads such gates (commit 3962a65), and the run was stopped
in its detailed route.

Top with the run copies (``top-copies-2``)
------------------------------------------

``top-copies-2`` took ``top-copies-1``'s placement through the tree step with
the gate padding, the ECO round on extracted wires with 15 ps of hold and 20%
of slew to spare, and finishing, still on release-1's partitions (4 threads).
The tree step padded the ring's gates by one to three buffers each, and its
repair ended at -3.1 ps against -39.6 ps without them. ``signoff run`` of the
timing, clock and layout items (``--only``, no DRC, mutants or IR) read::

   fail setup/func/SS: -0.008533 ns (at least 0), ring_in_valid to u_count.exch_parity$_SDFFE_PP0P_/D; 1 of 8211 endpoints miss
   fail output_setup/func/SS: -0.02191 ns (at least 0), u_ring.read_pointer[0]$_SDFF_PP0_/QN to ring_out_data[62]; 6 of 708 endpoints miss
   fail hold/func/SS: -0.000369 ns (at least 0), scan_in[3] to u_ring.g_entry[3].stored[10]$_DFF_P_/SI; 1 of 8209 endpoints miss
   fail slew/func/SS: 1 pins over; worst _35298_/A1 0.374 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.070723 ns (at most 0.04715), u_ring.read_pointer[1]$_SDFF_PP0_/CLK at 0.4793, mean 0.4086

No path through ``run`` misses, and the paths from the reset synchronizer
are gone from the list. The ring's read pointer registers hang at the end of
a branch of the top's own tree with seven long-wire buffers on it, 513 ps
after the clock edge at SS, and drive the 64 output multiplexers through one
77 fF net. That late launch is the output miss and the port skew. The round's
repair read those outputs at +30 ps, but it had resized that net's driver,
so it timed the net without parasitics (the EST-0027 fall-back above).

A last round of threshold-voltage swaps on the routed database, which would
need no new routing, was tried on this run's ECO database with
``repair_timing -sequence vt_swap``. openroad stopped with a segmentation
fault in the global router's callback (``GlobalRouter::addDirtyNet`` from
``dbInst::swapMaster``), with and without the nets' guides and after a
detailed placement, so it is not in the flow.

Switch ECO margins and the top's tree (``switch-eco-2``, ``top-cts-1``)
-----------------------------------------------------------------------

``switch-eco-2`` ran the ECO round on extracted wires on release-1's routed
switch with 25% of slew and 15 ps of hold to spare (6 threads). Its repair
read setup +24.0 ps and hold +15.0 ps, but hold repair took 1,596 endpoints
and 1,804 buffers, mostly scan links between 10 and 15 ps. It was stopped in
its detailed route to free the cores for release-2, which keeps 12 ps in the
switch (commit bf7ecdc).

``top-cts-1`` built ``top-copies-2``'s tree again with
``CTS_BUF_DISTANCE = 40`` (4 threads), to see whether the builder would
buffer and balance the top's long legs itself. On placement estimates the
top's registers spread from 378.8 to 555.9 ps with 32 long-wire buffers on
clock nets, against 384.0 to 554.7 ps and 33 without the setting, so it
changed nothing and was stopped after global routing.

Second release run (``release-2``)
==================================

``release-2`` is ``make -j3 signoff NUM_CORES=8 NUM_CORES_a2a_bucket=4
NUM_CORES_a2a_switch=8 SIGNOFF_CORES=4 CHECK_JOBS=3 HANDOFF_JOBS=3`` from a
clean checkout of commit bf7ecdc with an empty ``build/``, started at 14:03
UTC. It carries the run copies, the paths around macros, the gate padding in
the top's tree step, the ECO round on extracted wires with design repair after
timing repair, the SRAM clock lead of 20 ps, and ECO hold margins of 10 ps
(bucket), 12 ps (switch) and 15 ps (top). The switch's stages up to routing
gave the same database as release-1's: its ECO round read the same -36.5 ps
and -5.7 ps before the repair.

The bucket gave SIGNOFF PASS (setup +53.9 ps, hold +9.5 ps, 39.2 mW). The
switch met setup (+13.0 ps, ``u_sched.port_pending``), hold (+7.7 ps at FF,
a scan link) and slew (worst 297 ps at ``scan_out_buffer_13/Y``) in every
mode and corner, after its ECO round repaired 1,055 hold endpoints with 1,099
buffers. Its verdict was SIGNOFF FAIL only because the pending rows for its
slack and slew still stood, which sign-off fails when nothing fails under
them::

   fail pending/*: nothing fails under the pending row a2a_switch:slack: remove the row
   fail pending/*: nothing fails under the pending row a2a_switch:electrical: remove the row

and its mutants stayed open at 25 of 30. Both rows are removed since. The top
met hold at every corner and lost the paths through ``run``; it failed on::

   fail setup/func/SS: -0.024968 ns (at least 0), ring_in_valid to u_ring.g_entry[3].stored[22]$_DFF_P_/D; 64 of 8211 endpoints miss
   fail slew/func/SS: 3 pins over; worst _35298_/A2 0.4283 ns (at most 0.32), _35298_/B 0.4116 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.059882 ns (at most 0.04715), u_count.rx_value[5]$_DFF_P_/CLK at 0.4616, mean 0.4017; 23 of 307 port registers over

``_35298_`` is the test-mode select of ``u_bucket1``'s run copy. The
placement moved the select beside the pin north of the switch but stopped
there, because the select has three inputs that drive nothing else; the
register and the select's ``test_mode`` and ``rst_n`` inputs stayed south of
the switch. Commit a12105c follows the input that reaches the register and
moves all three cells before the test trees are planned. The count
registers' clock path crosses seven long-wire buffers in the top's own tree,
which the tree builder did not balance: sign-off puts ``u_count.rx_value[5]``
at 461.6 ps against a mean of 401.7 ps over the port registers, and an own
report of the final database with its SPEF at 494.1 ps.

The run ended at 18:24 UTC after 261 minutes, and printed::

   a2a_bucket           pass
   a2a_switch           FAIL
   dobelet_a2a          FAIL
   scan-shift           pass
   reset-x              pass
   netlist-bist         pass
   flat-timing          FAIL
   clock-tree           FAIL
   sram-paths           pass
   utilization          pass
   vt-share             pass
   hold-buffers         pass
   handoff              pass

``scan-shift`` judged the reordered chains for the first time and shifted all
of them (16, 16 and 56). ``flat-timing`` met hold in every mode (+8.3 ps at FF
in func, +2.8 ps in shift) and missed setup at SS by 32.7 ps on
``u_switch/u_sched.credit_count[7]`` to ``scan_out[54]``, then on the count
ring's inputs. ``clock-tree`` read ``clk`` registers from 367.2 to 516.3 ps at
SS (149.1 ps of skew, 115.5 ps at TT, 98.4 ps at FF), a wider spread than
release-1's 122.5 ps: the SRAM clock pins now lie inside the register range
(373.4 to 425.1 ps), and the spread is the top's own tree, from
``u_csr.error_enable[1]`` to ``u_count.offset3[102]``. Hold buffers by class:

=================  ==============  ==============  ==============
Class              a2a_bucket      a2a_switch      dobelet_a2a
=================  ==============  ==============  ==============
scan link          127             480             225
port               454             2,524           827
macro input        1,083           0               0
other              1,460           41              318
all                3,124           3,045           1,370
=================  ==============  ==============  ==============

The bucket's count rose from 1,711 to 3,124, 1,414 of the "other" class one
gate ahead of an SRAM pin: with the SRAM clock lead cut from 60 to 20 ps, the
macros' 50 ps input hold is met by buffers instead. ``handoff`` built 49
views, one fewer than release-1; its log says which mode views it did not
hand off because their arcs equal another mode's.

After release-2
===============

release-2's top missed setup by 25.0 ps on the count ring's inputs and port
skew by 12.8 ps, and the clock tree check read 149.1 ps of skew, all from the
top's own tree. An own report of release-2's top at the tree step, with the
platform's stock clock wire estimate, read the top's 2,586 registers from
396 to 557 ps, and the arrival followed the number of long-wire buffers on a
register's clock path::

   wirebufs 3  296 registers, mean 403.0 ps
   wirebufs 6  490 registers, mean 487.5 ps
   wirebufs 8  133 registers, mean 549.5 ps

The registers stand in a column 25 um wide and 330 um tall, and the builder's
tree over them was 20 to 26 buffers deep. The runs below are scratch builds on
release-2's partitions (which release-2 had reproduced to the database), each
at 8 threads unless said.

Bottom-up balance (``top-balance-1``, ``top-balance-2``)
--------------------------------------------------------

``clock_balance.tcl`` pads a tree from its registers up: on each net, every
branch more than 8 ps ahead of the net's latest gets as many 21 ps buffers as
the difference holds. ``top-balance-1`` ran the tree step alone on release-2's
placement four times:

==============================================  ==================  ==========  =========
Trial                                           Top registers       Setup       Hold
==============================================  ==================  ==========  =========
pads rounded, gates balanced below              507.8 to 557.5 ps   -24.6 ps    -10.7 ps
pads rounded down, each gate one branch         380.6 to 510.3 ps   -34.2 ps    +9.9 ps
gates balanced below, rounded up at the gate    454.7 to 510.3 ps   -34.2 ps    +4.7 ps
gated branches rounded up at every level        mean 557.8 ps       -14.1 ps    -52.6 ps
the same, first round's target as a cap         478.5 to 550.8 ps   -4.2 ps     -13.0 ps
==============================================  ==================  ==========  =========

(Setup and hold as the tree step's repair left them, on placement estimates.)
With rounding, padded branches overshot and each round raised the latest.
With gated branches left early, ``u_count``'s message gate stood 125 ps
ahead of the port budgets' reference register, and ``ring_in_valid`` missed
the gate's enable by 34 ps. The last trial's hold miss is a fast-corner
capture of ``axi_clk`` through slow-corner latency (both corners in one
session), which sign-off does not see.

``top-balance-2`` ran the top from synthesis with that balance on the
placement of commit 4546bb5's parent (the run copies moved with their
selects). Its builder tree was deeper than release-2's: 367.5 to 559.7 ps
before the balance, so the balanced top sat at 607 ps, over the 590 ps
insertion limit, and the partitions' trunks were padded to 604.7 ps. The run
was stopped in the ECO round.

Binary tree along the column (``top-spine-1``, ``top-spine-2``)
---------------------------------------------------------------

``clock_spine.tcl`` keeps the builder's leaf buffers and gates and replaces
the tree above them with a balanced binary tree along the column
(specification 11.2). ``top-spine-1`` ran the tree step on
``top-balance-2``'s placement (6 threads), and the trials showed, before any
pad:

========================================================  ======================
Trial                                                     Top registers
========================================================  ======================
spine built before the long-wire repair                   269 to 579 ps
spine after it, mixed leaf buffers split                  235 to 524 ps
AXI4-Lite gate's tree rebuilt too, far registers on legs  114 to 334 ps
========================================================  ======================

The first left builder buffers that also drove a dummy load as leaves, with
their long subtrees, and the long-wire repair buffered the spine's own nets
unevenly. In the last, 2,490 of the 2,586 registers lay from 300 to 320 ps,
and after the balance all from 304.8 to 340.2 ps (mean 322.6 ps, against
release-2's 396 to 557 ps); the tree step's repair then left setup at
-2.0 ps and hold at +9.9 ps (release-2 at that step: -14.8 and +10.0 ps), and
the top's clock arrived at the partition trunks' target of 394.6 ps, set now
by the east buckets instead of the top. Global routing met setup (+0.1 ps)
and hold with no overflow.

``top-spine-2`` took that tree through routing, the ECO round and GDS
(commit 4546bb5), and sign-off (without the locked comparison, in scratch)
gave:

   fail slew/func/SS: 5 pins over; worst _35298_/B 0.4975 ns (at most 0.32), u_core_reset.g_copy.g_stage[1].copy$_DFF_PN0_/SETN 0.3844 ns (at most 0.32)
   fail setup/func/SS: -0.010115 ns (at least 0), ring_in_data[61] to u_ring.g_entry[3].stored[7]$_DFF_P_/D; 9 of 8211 endpoints miss
   fail hold/func/FF: -0.003075 ns (at least 0), u_core_reset.stage[1]$_DFF_PN0_/QN to u_core_reset.g_copy.g_stage[0].copy$_DFF_PN0_/D; 1 of 8209 endpoints miss
   fail port_skew/func/FF/clk: 0.057882 ns (at most 0.04715), u_core_reset.g_copy.g_stage[1].copy$_DFF_PN0_/CLK at 0.3426, mean 0.2847; 1 of 307 port registers over

Setup moved from -25.0 ps on 64 endpoints to -10.1 ps on 9, and port skew
from 23 registers over to one. Every remaining miss sits on the partitions'
run copies, which stand beside the partition pins far from the column:

- The copies' selects share one decode of ``test_mode`` and ``rst_n``, which
  synthesis had merged, and it drove all five from the column (1,137 ps of
  edge before the ECO round, 498 ps after; held constant in func, so the
  flow's repair never saw it). A copy's tie cell had stayed 32 um from it.
- The far clock legs ran east first; legalization moved their repeaters into
  another channel, and the last wire crossed the switch (350 ps of edge), and
  a builder dummy load left on a leg had 386 ps.
- On the extracted wires one far copy came out at 485 ps against a mean of
  390 ps, and the ECO round's balance padded every other top register by
  70 ps to meet it. Sign-off's 5% derates cost a path about a tenth of the
  clock latency that launch and capture do not share, so the extra latency
  cost the ring inputs about 10 ps.

Commit cec07cf copies the shared decode beside each copy and moves its tie
cells (placement with ``test_mode`` free then showed no slew miss but a
partition view's 200 ps pin limit, 205 ps on ``u_switch/bkt_busy[3]``), runs
the far legs along the leaf's channel into a buffer beside the leaf, sends
dummy loads with the upper tree, and takes each net's target from branches
that hold at least 1% of its registers.

``top-spine-3`` ran the top with commit cec07cf from placement on the same
partitions. At placement the run copies' inputs showed no slew miss with
``test_mode`` free::

   fanout_tree: 18 cells moved beside partition run pins
   fanout_tree: 5 tie cells moved with them, 5 shared gates copied beside them

The tree step left setup at +0.4 ps and hold at +10.0 ps, and on the
extracted wires the ECO round read the top's registers from 382.5 to
427.0 ps (mean 398.3 ps), against 364.2 to 485.0 ps in ``top-spine-2``; its
balance added 5 clock buffers to the trunks and none to the root. After its
routing the flow read setup +17.9 ps and hold +2.1 ps. Sign-off passed
``slack`` and ``clocks`` whole (setup +14.8 ps at SS, hold +2.1 ps at FF,
port skew 35.5 ps against 47.15 ps), so their pending rows failed as stale,
and ``record`` failed on the figures that moved from release-2's record
(setup, and 1,180 endpoints under exceptions against 1,160)::

   fail pending/*: nothing fails under the pending row dobelet_a2a:slack: remove the row
   fail pending/*: nothing fails under the pending row dobelet_a2a:clocks: remove the row
   fail slew/func/SS: 1 pins over; worst u_switch/bkt_busy[3] 0.2018 ns (at most 0.2)

The one slew miss is the switch view's own 200 ps pin limit, on a net that
``u_bucket3``'s ``busy`` pin drives straight into the switch; the ECO round's
repair had reported it and left it. ``make clock-tree`` on this layout, with
release-2's partitions, read:

======  =================  =================  ========  ============
Corner  clk registers      SRAM clock pins    clk skew  axi_clk skew
======  =================  =================  ========  ============
SS      371.7 to 454.5 ps  353.3 to 411.1 ps  101.2 ps  21.5 ps
TT      281.9 to 343.6 ps  273.4 to 318.8 ps  70.2 ps   18.8 ps
FF      233.7 to 290.7 ps  230.1 to 268.9 ps  60.6 ps   17.9 ps
======  =================  =================  ========  ============

(skew limit 100 ps) against 149.1 ps (``clk``) and 104.0 ps (``axi_clk``) at SS
in release-2, with insertion 454.5 ps (was 516.3 ps). The latest sinks are the count ring's
gated registers, which the balance rounds up past the target. ``make
flat-timing`` met hold in every mode (+2.1 ps at FF) and setup everywhere but
one endpoint, the same as in release-2::

   FAIL  setup func SS                     worst -32.7 ps, 1 endpoints at or below zero

``u_switch/u_sched.credit_count[7]`` to ``scan_out[54]``: inside the switch,
its scan-out buffer ``scan_out_buffer_14`` (BUFx3) stands far from the
switch's ``scan_out[14]`` pin and drives 58.9 fF to the top's output buffer,
200 ps of wire; the top's net from the pin is 22 um. The switch's SDC gives
its ``scan_out`` pins the whole test budget (40% of the period) that the
top's SDC gives the ``scan_out`` ports, so nothing is left for the wire
between them, and the views hide it (integration notes 9). Its fix is a
switch budget that leaves the top's share, which means a new switch run; it
has not been made.

``top-spine-4`` ran the ECO round again on ``top-spine-3``'s routed database
with one change: a partition input pin over 180 ps of edge on the extracted
wires gets a buffer beside it (``ECO_PIN_SLEW``). The round found the four
``bkt_busy`` pins of the switch, and after its routing read setup +17.4 ps,
hold +0.9 ps and no slew miss. Sign-off passed ``electrical``, ``slack`` and
``clocks`` whole (setup +14.4 ps at SS, hold +0.9 ps at FF, port skew
35.7 ps, IR drop 1.74%, 172.2 mW); each failed only on its stale pending
row::

   fail pending/*: nothing fails under the pending row dobelet_a2a:electrical: remove the row
   fail pending/*: nothing fails under the pending row dobelet_a2a:slack: remove the row
   fail pending/*: nothing fails under the pending row dobelet_a2a:clocks: remove the row

The three rows are removed from ``signoff/pending`` since.

``top-spine-5`` ran the top from the tree step with gated branches rounded
to the nearest step instead of up, for the ring registers that set the skew
(commit 7edf6f9's flow). On the extracted wires the ECO round read the top's
registers from 380.5 to 408.0 ps (mean 395.7 ps) and padded them to 384.4 to
406.0 ps with three buffers, and the partitions' branches to within 18 ps of
the top's mean with two. Sign-off again failed only on the three stale
pending rows (its scratch checkout still held them) and ``record``: setup
+2.0 ps at SS (``ring_in_data[62]`` into ``u_ring.g_entry[1]``, whose gated
registers now land nearer the target), hold +1.3 ps at FF, port skew
17.1 ps, IR drop 1.74%, 172.0 mW, DRC clean. ``make clock-tree`` passed in
every session:

======  =================  =================  ========  ============
Corner  clk registers      SRAM clock pins    clk skew  axi_clk skew
======  =================  =================  ========  ============
SS      352.2 to 431.0 ps  344.1 to 403.1 ps  86.8 ps   21.1 ps
TT      266.8 to 338.4 ps  264.5 to 314.6 ps  74.0 ps   18.3 ps
FF      221.1 to 288.6 ps  221.4 to 266.7 ps  67.5 ps   17.2 ps
======  =================  =================  ========  ============

with insertion 431.0 ps (``clk``) and 405.9 ps (``axi_clk``) at SS. The skew
meets the 100 ps limit but not the 80 ps plan at SS and TT: the earliest sinks
are the buckets' SRAM clock pins, 20 ps ahead of their registers by design
(specification 11.1), and the bucket and switch trees spread 41 and 65 ps of
their own. ``make flat-timing`` failed on the one switch path to
``scan_out[54]`` (-35.8 ps at SS) and met hold in every mode (+1.8 ps at
worst, shift at SS).

The routed layouts of ``top-spine-2`` to ``top-spine-5`` are drawn in
``doc/layout_block_top-spine-N.png`` (``flow/scripts/layout_picture.py``,
the top's GDS merged with release-2's partitions). The top's added clock
buffers are too small to tell apart at that scale; the pictures show the
floorplan and routing unchanged from release-2.

release-3 and release-4
-----------------------

Two clean-checkout runs of ``make signoff`` were started and stopped before
their top level, because the scratch runs above had already shown what their
tops would miss: ``release-3`` (commit 4546bb5, 20:29 to 21:31 UTC) and
``release-4`` (commit cec07cf, 21:16 to 22:31 UTC, bucket finished, switch
in detailed routing). Neither decided anything; each has a row marked
"stopped" in ``runs.rst``.

Release runs 5 and 6
====================

The scan-out wire (``scan-out-1``)
----------------------------------

Flat timing's one miss in release-2 and on the scratch tops,
``u_switch/u_sched.credit_count[7]`` to ``scan_out[54]``, was read on
release-2's databases. The top's part of the path was 15 um of wire from the
switch's west edge to its port buffer. 204.8 ps of it was wire inside the
switch: its ``scan_out_buffer_14`` stood at x = 211 um, by the last flop of
the chain as stitched before the tree, and drove the whole strip to its pin
at x = 0. The switch's own sign-off passed the path, with the pin's 4 fF load.
Every partition's scan-out buffers stood away from their pins: up to 245 um
in the switch, 148 um in the bucket and 139 um at the top. The scan reorder
(specification 11.4) now moves each port buffer beside its pin. A tail buffer
beside the new last flop drives the wire between them, and design repair
follows. Commit b7b84e0 gives the partitions' scan ports the top's test
budget plus 50 ps in ``func`` and ``bist``, as specification 12 asks of every
port that meets a top-level pin. An early sign-off run of both partitions
held their SDCs to the new budgets.

release-5
---------

``release-5`` is ``make -j3 signoff NUM_CORES=8 NUM_CORES_a2a_bucket=4
NUM_CORES_a2a_switch=8 SIGNOFF_CORES=5 CHECK_JOBS=3 HANDOFF_JOBS=3`` from a
clean checkout of commit b7b84e0, started at 00:38 UTC. (A start of commit
249ba69 at 00:36 UTC had been stopped during the bucket's placement, when
b7b84e0 replaced it.) The bucket's sign-off failed one hold endpoint at FF::

   fail hold/func/FF: -0.015116 ns (at least 0), g_bank[1].u_bank.write_data_q[92]$_DFF_P_/QN to g_bank[1].u_bank.u_sram_hi.u_macro/wd_in[28]; 1 of 4619 endpoints miss

``write_data_q[92]`` was the last flop of chain 1. Its QN drove both the
SRAM input and the wire to the port buffer at the pin. The ECO round split
that net with a buffer, but timed the flop with the old net's extracted
19.6 fF and read the SRAM input at +10 ps. After the new route the QN drove
4.7 fF, and the input missed by 15.1 ps. The run was stopped at 01:25 UTC,
with the switch in detailed routing. Commit 4924df3 adds the tail buffer,
so no functional net carries the wire to a pin. Excerpts are in
``release-5.txt``.

release-6
---------

``release-6`` is ``make -j3 signoff NUM_CORES=10 NUM_CORES_a2a_bucket=4
NUM_CORES_a2a_switch=10 SIGNOFF_CORES=5 CHECK_JOBS=3 HANDOFF_JOBS=3`` from a
clean checkout of commit 4924df3 with an empty ``build/``. It ran from 01:26
to 04:32 UTC (185 minutes); the switch and the top ran at 10 threads
instead of 8, so that the run fitted the session. It printed::

   a2a_bucket           pass
   a2a_switch           pass      (SIGNOFF OPEN, which exits 0)
   dobelet_a2a          FAIL (1)
   scan-shift           pass
   reset-x              pass
   netlist-bist         pass
   flat-timing          FAIL (2)
   clock-tree           pass
   sram-paths           pass
   utilization          pass
   vt-share             pass
   hold-buffers         pass
   handoff              pass

==========  ===========  ========  ========  ========  ========  ========  ========
Level       Verdict      Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF
==========  ===========  ========  ========  ========  ========  ========  ========
bucket      PASS         +68.1     +133.3    +160.6    +32.5     +18.8     +9.2
switch      OPEN         +21.6     +96.6     +122.4    +5.2      +6.8      +5.4
top         FAIL         -12.0     +105.1    +155.8    +27.2     +22.3     +13.8
==========  ===========  ========  ========  ========  ========  ========  ========

The figures are the worst over ``func`` and ``bist``, in ps; hold includes
``shift``, which holds the worst hold of the top at FF (+13.8 ps, +14.2 ps in
``func``). The bucket's ``bist`` reads +9.9 ps at FF. Setup in ``shift``
is over 1.7 ns at every level. The switch's only open item is its mutants
(25 of 30, as before). The top failed on:

   fail setup/func/SS: -0.012042 ns (at least 0), ring_in_data[61] to u_ring.g_entry[3].stored[15]$_DFF_P_/D; 5 of 8216 endpoints miss
   fail slew/func/SS: 22 pins over; worst _19873_/C 0.3419 ns (at most 0.32)

and met the clocks item whole (port skew 17.2 ps at SS, 21.2 ps at FF), IR
drop (1.74% VDD, 1.53% VSS), DRC and LVS. Its power read 171.9 mW, 164.1 mW
of it the SRAM macros (an estimate, typical corner only).

* The setup miss is the count ring's input path into entry 3's gated
  registers, through a 29 ps hold buffer (``hold4500``) that the ECO round's
  hold repair put on the register's D pin. Sign-off clocks the register at
  355.7 ps on the early clock path and launches the input from the mean
  register arrival of 402.9 ps on the late one, with its 5% clock derates.
  An own report of the flow's timing graph reads the register's late
  arrival at 408.7 ps, 5.9 ps after the mean, so the ECO round's gate check,
  which compares late arrivals, left the gate as it was. The round read
  +25.3 ps after its repair and -6.7 ps after its new route.
* The slew miss is one net: ``place3728`` (``BUFx10``, a placement repair
  buffer) drives 66 loads over 9 x 46 um. The ECO round repairs slew with
  20% to spare, and the net came out of its new route at 342 ps.

Both misses, like release-5's, were left by the ECO round's new route of
every net, which nothing repairs after it.

``flat-timing`` met hold in every mode (+7.0 ps at FF) and missed setup at SS
by 14.4 ps on the same six ring entries. The scan-out path is fixed: an own
report of the flat timing at SS reads ``scan_out[54]`` at +376.0 ps (-35.8 ps
on ``top-spine-5``), and the worst ``scan_out`` port at +67.5 ps
(``scan_out[18]``). ``clock-tree`` passed, and met the 80 ps plan at every
corner for the first time:

======  =================  =================  ========  ============
Corner  clk registers      SRAM clock pins    clk skew  axi_clk skew
======  =================  =================  ========  ============
SS      370.9 to 448.8 ps  385.5 to 414.4 ps  77.9 ps   22.7 ps
TT      280.5 to 353.7 ps  297.8 to 323.9 ps  73.2 ps   20.1 ps
FF      230.8 to 302.4 ps  249.8 to 274.8 ps  71.6 ps   19.4 ps
======  =================  =================  ========  ============

with insertion 448.8 ps (``clk``) and 412.8 ps (``axi_clk``) at SS. The
partitions' trees set the spread now: the earliest register is the switch's
``u_select.bank_capture[8].data_q[106]`` and the latest a bucket collar
register. Hold buffers by class on the final databases:

=================  ==============  ==============  ==============
Class              a2a_bucket      a2a_switch      dobelet_a2a
=================  ==============  ==============  ==============
scan link          136             460             97
port               488             1,533           461
macro input        975             0               0
other              1,545           33              324
all                3,144           2,026           882
=================  ==============  ==============  ==============

1,491 of the bucket's "other" buffers stand one gate ahead of an SRAM pin.
The switch's count fell from 3,045 to 2,026 and the top's from 1,370 to 882.
``handoff`` built 49 views. The layout pictures, the floorplan figure, the
IR map and the hand-off tables in ``doc/`` are drawn from release-6's build
(``make pictures``, ``make ir-map``, ``make floorplan-figure``, ``make
handoff-tables``); ``make boundary-models`` on it failed as it should, with
the models optimistic by more than 1 ps in 17 rows (integration notes 9.1).
Excerpts are in ``release-6.txt``.

A second ECO round (``top-eco2-1``)
-----------------------------------

``top-eco2-1`` is a scratch run of ``eco.tcl`` once more on release-6's
routed top, from the first round's result and without the clock balance, at
8 threads, followed by the finishing and GDS steps and sign-off with
``--only`` on its own output folder. On the first round's extracted wires
the round found 4 slew violations (3 buffers), resized 30 cells, swapped
pins on 9 and inserted 142 hold buffers (its margin is 15 ps), then routed
every net again. It read setup -6.7 ps before, +23.0 ps after its repair and
+6.1 ps after its route. Sign-off passed ``slack`` (setup +3.4 ps at SS, hold
+13.9 ps), ``electrical`` and ``clocks``. A first ``--only drc,lvs`` run read
the release's GDS, since the GDS step had not been run yet, and was stopped;
after the GDS step, ``--only drc,lvs`` passed both. Excerpts are in ``top-eco2-1.txt``,
and its routed layout, merged with release-6's partitions, is drawn in
``doc/layout_block_top-eco2-1.png`` (``flow/scripts/layout_picture.py``,
layers BOUNDARY and M2 to M7). ``make flat-timing`` on its netlist and SPEF met hold in every mode
and missed setup at SS by 1.2 ps on six endpoints, ``ring_in_data[63]`` into
``u_ring.g_entry[3]``, where the top's sign-off, timing the partitions by
their views, reads +3.4 ps. Commit 7547e68 makes the second round a step of
the top's ECO stage. It has not been through a release run, and the ring
entries' input paths stay thin: the gated registers are clocked about 45 ps
before the reference register on the early clock path, which the round's
gate check, comparing late arrivals, does not see.

Edited nets in the second round (``top-eco2-2``, ``top-eco2-3``)
----------------------------------------------------------------

``top-eco2-1``'s round read +23.0 ps after its repair and +6.1 ps after its
route. Its log warns four times, at each repair command, that nets have no
estimated parasitics and are timed by wire-load models (EST-0027): the
round times on the extracted wires, and a net that an edit touches loses
them. The ring entries' input path, the worst after the route, runs through
such nets: an ``OR3x2`` that the round left at 86 ps with a 63 ps edge, and
a ``BUFx3`` that drives 21.8 fF. An own query on ``top-eco2-1``'s routed
database read the worst setup +6.05 ps on the extracted wires, +7.17 ps on
placement estimates of every net, and +6.05 ps again with the extracted
wires read over the estimates: the extracted wires replace the estimates
where they exist, and the estimates stand where they don't.

``ECO_ESTIMATE_EDITS=1`` makes the round load placement estimates between
its extraction and the reading of the extracted wires, so the resizer
estimates each net that it edits from its placement and keeps the
extracted wires on the others. The fillers are removed ahead of the
extraction, since removed after the estimates they stopped the repair on
EST-0104 ("inconsistent parasitics state"); the extraction read the same
worst slacks with them and without (-6.68 ps, +9.39 ps).

``top-eco2-2`` ran the second round so (the code of commit 2f4bc6f) on the
same database as ``top-eco2-1``, at 4 threads, then the finishing and GDS
steps, sign-off with ``--only slack,electrical,clocks`` on its own output
folder and ``make flat-timing``. The log holds no EST-0027 warning.

=========================  ==============  ==============
Figure                     top-eco2-1      top-eco2-2
=========================  ==============  ==============
Setup after the repair     +23.0 ps        +26.2 ps
Setup after the route      +6.1 ps         +27.5 ps
Hold after the route       +13.7 ps        +12.7 ps
Hold buffers added         142             141
Sign-off setup, SS         +3.4 ps         +24.9 ps
Sign-off hold              +13.9 ps        +12.1 ps
Sign-off slew              met             met
Flat setup, SS             -1.2 ps         +21.3 ps
Flat hold, FF              +7.0 ps         +7.0 ps
=========================  ==============  ==============

DRC and LVS were not run on ``top-eco2-2``. Excerpts are in
``top-eco2-2.txt``.

``top-eco2-3`` tried the same in the first round, on release-6's top ahead
of its ECO rounds, at 2 threads. The round balanced the clocks (6 buffers)
and put buffers at 42 partition input pins and 80 output pins, made with
the estimates loaded, and its repair then stopped on EST-0104 (excerpts in
``top-eco2-3.txt``). A second trial on the same database loaded no
estimates at the extraction and, after the edits, set the resizer's
parasitics source to placement and estimated the nets of each new instance
one by one (``est::estimate_parasitic_net``); openroad then crashed in that
estimate (signal 11). Commit 00e0f2a therefore sets ``ECO_ESTIMATE_EDITS``
for the second round alone, which edits nothing ahead of its repair; the
first round keeps wire-load models on its edited nets, and the second
round repairs what they hide. Release run ``release-7`` (commit 01c6a87)
was stopped after 77 minutes when ``top-eco2-2`` passed, and ``release-8``
(commit 2f4bc6f, which set the flag for both rounds) after 6 minutes when
``top-eco2-3`` stopped.

Before and after
================

The table compares the first full pass with the release runs and the
last scratch top run, from the sign-off reports of each run. release-2's switch verdict came from its two
stale pending rows and its mutants alone.

===============  ==================  ==================  ==================
Figure           a2a_bucket          a2a_switch          dobelet_a2a
===============  ==================  ==================  ==================
Run before       bucket-route-2      switch-route-1      top-route-2
Setup before     +41.4 ps            -14.8 ps            -29.3 ps
Hold before      +8.6 ps             met                 -13.9 ps
Run              release-1           release-1           release-1
Setup            +32.3 ps            +11.7 ps            -134.2 ps
Hold             +9.7 ps             -1.3 ps             -8.6 ps
Slew             met                 52 pins             2 pins
IR drop          0.77%               0.39%               1.74% (VDD)
Verdict          SIGNOFF PASS        SIGNOFF FAIL        SIGNOFF FAIL
Run              release-2           release-2           release-2
Setup            +53.9 ps            +13.0 ps            -25.0 ps
Hold             +9.5 ps             +7.7 ps             +2.8 ps
Slew             met                 met                 3 pins
Port skew        met                 met                 59.9 ps at SS
IR drop          0.76%               0.38%               1.74%
Verdict          SIGNOFF PASS        SIGNOFF FAIL        SIGNOFF FAIL
Run              --                  --                  top-spine-5
Setup            --                  --                  +2.0 ps
Hold             --                  --                  +1.3 ps
Slew             --                  --                  met
Port skew        --                  --                  17.1 ps at SS
IR drop          --                  --                  1.74%
Verdict          --                  --                  SIGNOFF FAIL
Run              release-6           release-6           release-6
Setup            +68.1 ps            +21.6 ps            -12.0 ps
Hold             +9.2 ps             +5.2 ps             +13.8 ps
Slew             met                 met                 22 pins
Port skew        met                 met                 17.2 ps at SS
IR drop          0.75%               0.30%               1.74%
Verdict          SIGNOFF PASS        SIGNOFF OPEN        SIGNOFF FAIL
===============  ==================  ==================  ==================

``top-spine-5`` is a scratch build of the top on release-2's partitions; its
verdict came from three stale pending rows, ``record`` and ``levels``.

Hold buffers by class on the final databases of the first pass, from
``make hold-buffers``, were:

=================  ==========  ==========  ===========
Class              a2a_bucket  a2a_switch  dobelet_a2a
=================  ==========  ==========  ===========
scan link          353         1,425       505
port               437         1,692       492
partition          0           0           112
macro input        492         0           0
other              576         27          371
all                1,858       3,144       1,480
=================  ==========  ==========  ===========

573 of the bucket's "other" buffers sit between a register and the collar gate
ahead of an SRAM pin, so about 1,065 of its buffers serve the SRAM inputs. No
hold buffer stood on a link between flops of one clock leaf.

Not checked here
================

The switch of ``switch-eco-1`` was never signed off, and ``top-eco-1`` ran on
the old switch, so flat timing and the clock tree across both levels were
measured on ``release-1`` only. The ECO margins of commit df5f9fc and the
fixes for the top's misses above have not been through the flow.
