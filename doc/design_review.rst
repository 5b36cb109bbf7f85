.. ===========================================================================
.. design_review.rst : review findings, fixes and their tests
.. ===========================================================================

=========================
Dobelet-A2A Design Review
=========================

The plan was reviewed before design work by reading it against the
requirements and the ASAP7 platform views, and a second time, by reading
alone, for the hazards of the count exchange, the resets and the BIST start.
Every fault below was shown with a failing case. The table gives the case, its
severity, the fix in the specification, and the testbench run (``test=NAME``)
or flow run that covers it. Runs of the testbench are listed in ``tb/runs.txt``
and flow runs in ``runs/``.

1 Findings of the first review
==============================

The findings of the first review are listed below.

===  ========  ===========================================  ======================================  ===========================
No.  Severity  Failing case                                 Fix                                     Covered by
===  ========  ===========================================  ======================================  ===========================
1    high      The divider's phase was set inside the       Input ``aclken`` from the chip's clock  ``test=regs`` and every run
               block at reset, so in about half of the      controller, registered once, enables    (the bench derives its
               power-ups the AXI4-Lite master ran on the    the clock gate that makes ``axi_clk``;  AXI4-Lite clock from
               other phase and an 850 ps input budget left  the AXI4-Lite ports are timed against   ``aclken``); top-level
               63 ps inside the block.                      ``axi_clk`` (specification 5.2).        timing run
2    high      A combined reset stopped ``axi_clk``, so     ``axi_clk`` follows ``aclken``, which   ``test=reset_min``,
               AXI4-Lite flops kept random ready and valid  no reset stops; ready and valid         ``test=reset_core``,
               values through the reset.                    outputs are gated from the assertion    ``test=reset_axi``
                                                            of their reset (specification 5.3).
3    high      Credits returned after a short core reset    The core reset's minimum length covers  ``test=reset_core`` (the
               overfilled the network receiver (26 credits  the credit loop, and the credit input   receiver model asserts it
               for a 20-flit receiver).                     is ignored in reset (specification      never overflows)
                                                            5.3, 5.4).
4    medium    A short or mis-tagged fill hung the layer    A fill closes on its header's total or  ``test=errors``
               or sent a stale slot.                        on a new header; the counts reported,
                                                            exchanged and drained are those
                                                            written (specification 2.1, 2.5).
5    medium    A BIST start during a drain wrote the        BIST starts only with every tile idle   ``test=bist_race``,
               background into all macros while the         (hold handshake), and the collar        ``test=bist``
               scheduler kept sending.                      select changes only with every chip
                                                            enable low (specification 9.2).
6    high      The read pipeline had 8 or 9 register        The capture register is the bucket's    latency check in every run
               stages against the 7 stated.                 output register; the top adds no        and the exact check in
                                                            register; exactly 7 cycles              ``test=credits``; flat
                                                            (specification 4.1).                    timing run
7    high      The credit sizing rule left the uniform      The loop is 9 + ``D`` cycles; 16        ``test=workload`` (``FIGURE
               pattern at 2.77 flits per cycle.             credits cover ``D`` up to 7             egress_flits_per_cycle``)
                                                            (specification 4.3).
8    medium    Every cluster drained its destinations in    The order starts at the own cluster     ``test=workload`` (cluster
               the same order, so 16 streams met at one     number (specification 2.3). The         5) and ``test=skew``
               receiver.                                    chip-wide effect is outside the         (cluster 11) check the first
                                                            block's bench.                          destinations taken
9    medium    The drain could read a slot before its       The report, which starts the drain, is  ``test=skew`` (the last
               write reached the macro.                     sent after the last write reached the   flit of a tile belongs to
                                                            macro; a bank asserts that it never     the first destination
                                                            sees a read and a write in one cycle.   drained); the bank's
                                                                                                    assertion in every run
10   medium    The macro count was given as 8 x ``BANKS``   2 x ``BANKS`` per bucket partition, 8   ``tests/banks/run.sh``
               per bucket partition.                        x ``BANKS`` in all; the fail vector is  (``BANKS`` = 3 to 6)
                                                            sized from the total.
11   high      The switch outline was too small for its     The switch is sized from its flop       switch placement run
               flops.                                       count at 50% utilization.               (``runs/``)
12   medium    The strip had fewer usable horizontal        The strip height is the larger of the   switch global-route
               tracks than long east-west nets.             area height and the 80% track height.   congestion (``runs/``)
===  ========  ===========================================  ======================================  ===========================

2 Findings of the second review
===============================

The findings of the second review are listed below. Each was settled in the
specification before the RTL was written.

===  ========  ===========================================  ======================================  ===========================
No.  Severity  Failing case                                 Fix                                     Covered by
===  ========  ===========================================  ======================================  ===========================
13   high      All sixteen count rings inject together;     A node injects only if one buffer       ``tests/ring_loop`` (sixteen
               every buffer fills with messages for far     entry stays free afterwards, counting   ring units in a loop, all
               clusters and the ring deadlocks, since       a same-cycle arrival; forwards may use  injecting at once);
               ready is registered.                         the last entry (specification 6.2).     ``test=ring``
14   high      A cluster one layer ahead sends its next     A layer parity bit in each message,     ``test=errors`` (wrong
               totals while another still drains; with one  two sets of received totals, and the    parity), ``test=workload``
               stored total per cluster, one layer's total  next layer sent only after the          (two layers)
               is lost.                                     previous set is complete
                                                            (specification 2.2).
15   high      After a core reset the credit counts reload  A core reset goes with a reset of the   ``test=reset_core`` (one
               while the network receiver is still full,    link receivers, which discard flits     reset with the link
               and late credits push the count too high.    and pending credits (specification      blocked)
                                                            5.3).
16   high      A core reset alone leaves an accepted        The slave holds its ready outputs low   ``test=reset_core``,
               AXI4-Lite access without a response.         in core reset and completes accepted    ``test=reset_min``
                                                            accesses with SLVERR (specification
                                                            5.3).
17   medium    The scheduler took bases from a prefix sum   The fill report carries each bucket's   ``test=errors`` (a short
               of the written counts, so a short fill in a  base with its written count             fill in a bucket other
               bucket other than the last read stale        (specification 4.4).                    than the last)
               slots.
18   medium    A BIST start in the cycle of a header lost   The controller closes ingress in all    ``test=bist_race``
               the layer's writes.                          four buckets and waits for each to
                                                            answer idle, or cancels
                                                            (specification 9.2).
===  ========  ===========================================  ======================================  ===========================

3 Findings of the release 1.0 review
====================================

Release 1.0 (commit 00e0f2a, run ``release-9``) was reviewed against its own
records and the sign-off command's reports. The findings are listed below.

===  ========  ===========================================  ======================================  ===========================
No.  Severity  Failing case                                 Fix                                     Covered by
===  ========  ===========================================  ======================================  ===========================
19   high      The switch's five mutant survivors were      See section 4 below.                    ``tests/cases/switch_mutants``,
               listed as unreachable by any test, but the                                           ``test=bist`` and the
               sign-off command's own proofs decided each                                           switch's mutant run
               one as not equivalent at the switch's ports
               within two seconds.
20   high      The partitions' Liberty views were up to     Views with earliest and latest delay    ``make boundary-models``
               23.1 ps optimistic in hold against flat      arcs, derated constraints and the       (partitions and the block,
               timing (between partitions at SS), and the   top's clock pad as clock driver, a      every mode, SS and FF):
               block had no view of its own for the chip.   view of the whole block, and since      failed in ``release-10`` on
                                                            release-10 load tables drawn through a  rows of at most 4.0 ps
                                                            10 fF probe, early input capacitance    (partitions) and 7.5 ps
                                                            of the load pins and through arcs       (block); passes on
                                                            tabled over input slew (integration     release-10's databases with
                                                            notes 9).                               the new views
                                                                                                    (``boundary-4``), not yet
                                                                                                    in a release run
21   medium    ``make signoff`` printed ``pass`` for a      Each level's verdict is read from its   ``make verdicts-selftest``
               level that was SIGNOFF OPEN and exited 0.    own report, and the last line says
                                                            whether the block is signed off;
                                                            make's exit status follows it.
22   medium    The top's worst slew was 318.5 ps against    Repeaters on the wire from each         ``top-slew-1``,
               320 ps on ``scan_out_buffer_2/A``, where     chain's last flop to its scan-out       ``top-views-1`` and
               every other net kept the flow's 10% margin.  buffer (``SCAN_TAIL_STEP``,             ``release-10`` (the margin
                                                            specification 11.4), and a touch-up     was then missed elsewhere:
                                                            after the ECO round's last route that   304.8 ps top, 301.5 ps
                                                            repairs and splits nets still over the  switch); ``slew-touch-1``
                                                            margin at either corner (specification  keeps it on release-10's
                                                            11.3).                                  switch and top, not yet in
                                                                                                    a release run
23   medium    The testbench ran 943 ps as 944 ps, checked  Exact half periods, checked at every    scratch faults of the
               the rotation step of the allocation and not  rising edge; the fill-in step           bench record
               its fill-in step, and caught a broken drain  predicted from the bases; each tile     (``runs/bench-3.txt``)
               start only where tile 3 closed last.         closes last in some layer.
===  ========  ===========================================  ======================================  ===========================

4 The switch's mutant survivors
===============================

The sign-off command draws 30 mutants over the switch's RTL, and five of
them survived the release 1.0 testbench. ``make switch-mutant-miters`` builds
a miter of the real and each mutated switch, with every input free, a start
of zeros, the kit's clock gate and both clock edges, and finds the shortest
input sequence to a difference or proves that there is none. Each edit
changes exactly the iteration of the loop that the command's mutated netlist
changes. The results are listed below, and the sequences are in
``tests/cases/switch_mutants/README.rst``.

====  ==========================================  ========================  ==========================  ============================
Draw  Change                                      Test pins low             Test pins free              Case
====  ==========================================  ========================  ==========================  ============================
0     capture of bank 0 of source 1 also at       proved equal              ``egr2_data``, cycle 12     caught by ``test=bist``
      reads of bank 0 of any source by port 2
14    capture of bank 2 of source 0 also at       proved equal              ``egr0_data``, cycle 12     caught by ``test=bist``
      reads of bank 2 of source 2 by port 3
15    capture of bank 1 of source 3 also at       proved equal              ``egr2_data``, cycle 12     caught by ``test=bist``
      reads of any bank of source 3 by port 2
2     table entry (source 0, destination 1) on    ``bkt_rd_row``, cycle 5   the same                    breaks the report rules
      the inverted clock
7     table entry (source 2, destination 9) also  ``bkt_rd_en``, cycle 5    the same                    breaks the report rules
      loaded at beats for destination 1
====  ==========================================  ========================  ==========================  ============================

The release 1.0 miters changed every iteration of the capture loop, and a
check of idle ports after two edges of ``test_mode`` caught those wider
edits but not the drawn ones, since an idle port shows bank 0 of source 0
alone. The drawn sequences show another bank: a switch reset that cuts a
read in the cycle of its grant or one of the two after it leaves the read's
bank and source tags moving to edge 5 with the capture skipped, and two
edges of ``test_mode`` then put that bank's capture register on
``egrP_data``. The block produces this at its own ports: a lone credit, a
core reset through ``rst_n`` two cycles later, and ``test_mode`` high five
and six cycles after the grant. The buckets' output registers load at every
read of a BIST, so after a BIST they hold data that the switch never
captured (interface section 4.2 now says what ``bkt_rd_data`` may carry
outside the switch's reads). ``test=bist`` now tracks the last flit read from
every bank and ends with cut reads of bank 2 of source 0, bank 0 of source 1
and bank 1 of source 3, each after a BIST. Each new check failed on its drawn
mutant and passes on the real RTL. Specification 4.5 states the test-mode
behaviour exactly.

The switch's mutant run with this bench caught 28 of 30 (control 18 of 20),
against the bar of 26, and the pending row was removed. Draws 2 and 7 still
survive. Both differ only under reports that break the rules of section 4.2
of the interface document (a drain started by ``rpt_done`` with no beats, or
a beat that reaches the table while a drain runs), and six assertions in
``a2a_switch`` check those rules in every run of the testbench; the
synthesized netlist is the same with and without them.

5 Findings of the release runs after release 1.1
================================================

The release runs of the later commits (``runs/closure.rst``) found the
following.

===  ========  ===========================================  ======================================  ===========================
No.  Severity  Failing case                                 Fix                                     Covered by
===  ========  ===========================================  ======================================  ===========================
24   high      ``release-12``: the top failed hold by       The top's second ECO round reads the    ``top-touch-2`` on a copy
               10.2 ps at SS on ``scan_in[2]`` to           SDC after its first extraction, and     of release-12's top: hold
               ``u_ring.g_entry[1].stored[25]/SI``. Its     its touch-up repairs setup and hold     +14.2 ps, setup -13.6 ps;
               second ECO round repaired hold to +15.0 ps,  under 5 ps after the last route,        ``top-touch-4``: setup
               then routed every net again, which took      routing only the nets that it edits,    +6.2 ps, hold +14.2 ps;
               27 ps of wire off that net, and it had       with nets of more than 16 loads kept    ``release-13``: SIGNOFF
               read its input budgets from a register       as routed through its setup repair      PASS, hold +14.3 ps,
               7.4 ps behind the routed tree's mean         (specification 11.3).                   setup +14.4 ps
               clock arrival.
25   medium    ``release-12``: the partitions' views were   The views give the clock arcs and the   ``boundary-5`` on
               1.2 ps optimistic in setup from the          pins' setup and hold constraints as     release-12's databases:
               switch's ``top_rpt_valid[3]`` to the top     tables over the slew that the driver    the row read -0.2 ps;
               at SS, against the 1.0 ps bound. Read on     gives the lumped clock pin, measured    ``release-13``: -0.2 ps,
               the path, the view gave 0.9 ps less than     from four driver input slews (5, 30,    no partition row more than
               flat timing from the input of the top's      70 and 120 ps), where they had been     0.4 ps optimistic
               trunk buffer ahead of the switch's ``clk``   measured from one 15 ps edge
               pin to the output pin: the arcs were         (commit f63ffa3, integration notes 9).
               measured from a 15 ps edge, and the trunk
               buffer there gives the pin 27 ps.
26   low       ``release-13``: the partitions' views were   The view lumped the bucket's long       ``make boundary-models``
               25.1 ps pessimistic in setup from            inner ``drain_done`` wire into the      (open); ``boundary-6``
               ``u_switch/u_sched.layer_done`` to           pin's late capacitance (23.3 fF, an     traced it; ``release-14``'s
               ``u_bucket3``'s ``drain_done_q`` at SS,      effective 15.1 fF in flat timing),      view: 3.63 fF; not yet
               against the 25 ps bound (every mode).        and two top buffers read 12.7 and       compared on a routed top
                                                            13.1 ps slower (integration notes
                                                            9.1). The bucket's input port
                                                            buffers now stand at their pins
                                                            (specification 12).
===  ========  ===========================================  ======================================  ===========================

6 Findings of reading after release 1.1
=======================================

Reading the RTL and the documents after release 1.1 found the following.

===  ========  ===========================================  ======================================  ===========================
No.  Severity  Failing case                                 Fix                                     Covered by
===  ========  ===========================================  ======================================  ===========================
27   high      With the other clusters' layer 0 late, four  The count unit holds the bucket         ``test=ring`` (slow
               local layers filled and drained: layer 3's   partitions after a drain while it       neighbours, ten short
               reports overwrote the held layer 2, layer 2  holds a layer that is not formed, so    layers back to back);
               was never sent, a later message carried      the tiles' next headers wait; the       ``bench-5``
               layer 3's totals, ``ERROR.RING`` was set,    drain never waits (specification 2.2).
               and the chip's exchange stopped. Short
               layers back to back did the same with every
               cluster prompt.
28   medium    A core reset of one cluster alone after an   Allowed only with every cluster at an   Specification 5.3 and
               odd number of exchanged layers restarts it   even number of exchanged layers         integration notes 5; not
               at parity 0 while the others wait for        (``STATUS.EXCH_PARITY`` = 0).           simulated on a ring of
               parity 1, and the exchange stops.                                                    blocks
29   medium    The documents called every path between      Specification 5.1 and integration       ``make handshake`` (the
               ``axi_clk`` and ``clk`` single-cycle, while  notes 3 give the two-cycle paths as     proof of the exception)
               the top SDC gives the AXI4-Lite slave's      an exception that chip-level timing
               request registers two ``clk`` cycles into    must keep.
               the register file; as single-cycle paths
               they fail by about 29 ps.
===  ========  ===========================================  ======================================  ===========================
