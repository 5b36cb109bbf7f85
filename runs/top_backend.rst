.. ===========================================================================
.. top_backend.rst : clock trunks, routing and first sign-off of the top
.. ===========================================================================

=====================================
Top level clock, routing and sign-off
=====================================

``top-route-1`` took ``dobelet_a2a`` from placement through the clock tree,
routing and GDS at 10 threads, with the partitions as views written from
their routed databases (one corner a session), and ran the full sign-off.

Clock trunks
============

The tree builder gave the top's own registers a tree of 286 ps at SS, and the
trunks put the partition registers at 319 ps (west buckets), 385 ps (east
buckets) and 336 ps (switch), each partition's own latency included. The
first padding loop chased the latest branch as it moved, because a buffer
adds about 20 ps and the tolerance was 12 ps::

   cts_trunk: round 39, top 588.1, u_bucket0 579.7, u_bucket1 584.3, ... u_switch 593.5

With a fixed target (the latest branch as first built) five rounds brought
every branch to 380 to 394 ps::

   cts_trunk: round 5, target 385.2, top 394.1, u_bucket0 392.0, u_bucket1 390.2, u_bucket2 391.8, u_bucket3 389.9, u_switch 385.3

The builder had put eleven delay buffers ahead of the AXI4-Lite clock gate,
which balanced the gate's CLK pin and left its 90 registers about 120 ps late
at FF. Bypassing all eleven left them 39.8 ps late at SS.

Routing
=======

Global routing had no overflow (7.8% of the resources). Detailed routing went
from 5,830 violations to none in five iterations. The final report stopped on
the M8 and M9 mesh (PSM-0021) until those layers got the extraction rules'
resistance (``final_rc.tcl``).

The ECO round (``eco.tcl``) stopped at the top::

   Error: net3501 20 pin not visited #guides = 165
   Segmentation fault

The incremental global route, started from a routed database, gave guides to
part of the changed nets only. The round was taken out of the main flow. On
the switch, with the parasitics of its sign-off run, it repaired the slew and
setup misses and routed clean (0 violations), and is not signed off.

First sign-off
==============

``signoff run signoff/dobelet_a2a.toml`` passed 24 checks, DRC and LVS among
them (25 minutes, most of it DRC), and failed six::

   fail setup/func/SS: -0.062424 ns, u_axi_slave.req_addr[2]$_SDFFE_PN0P_/QN to u_csr.ack_rdata[3]$_SDFFE_PP0P_/D; 56 of 8206 endpoints miss
   fail output_setup/func/SS: -0.006688 ns, u_core_reset.stage[1]$_DFF_PN0_/QN to ing1_ready; 2 of 708 endpoints miss
   fail hold/shift/TT: -0.049006 ns, axi_rready to u_axi_slave.rvalid_q$_SDFFE_PN0P_/D; 47 of 8199 endpoints miss
   fail slew/func/TT: 156.37 ps (at most 60), u_axi_core_reset.stage[1]$_DFF_PN0_/CLK; 3 of 2581 pins over
   fail slew/func/SS: 88 pins over; worst _28625_/A2 0.7202 ns (at most 0.32)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1]

with ``structure`` on 15 unread AXI4-Lite address and data bits (now listed
with their reason), ``levels`` on the switch's failing run and ``record`` on
the missing row. The causes: the AXI4-Lite registers 40 ps late (setup from
them and hold into them in shift), the reset synchronizer on ``axi_clk`` 108 um
from its tree buffer, and ``test_mode``, held by case analysis and so never
buffered by the flow (720 ps on a net of ten loads). The fixes in the flow,
not yet run: the late gate climbs the tree, clock wires are buffered at 40 um,
and ``scan_stitch.tcl`` buffers ``test_mode``, ``scan_en`` and every scan input.

=========================  ==========  ==========  ==========
Level                      Setup ps    Hold ps     Verdict
=========================  ==========  ==========  ==========
``a2a_bucket``             +41.4       +8.6        PASS
``a2a_switch``             -14.8       >= 0        FAIL
``dobelet_a2a``            -62.4       -49.0       FAIL
=========================  ==========  ==========  ==========

Own checks
==========

On the final netlists: scan shift passed all 56 chains (8 bucket, 16 switch
and 8 top chains through the top's ports, with the partitions' chains at
their offsets); the four-state reset simulation passed on RTL and netlists;
netlist BIST passed all 32 macros in 5,182 cycles and reported a planted
fault on its macro alone.

The layout checks on the same levels, with each level's sign-off SPEF: flat
timing failed at SS (setup -62.4 ps on the AXI4-Lite paths, hold -6.6 ps on an
unbuffered scan input) and in shift (hold -52.5 ps), and passed at FF (setup
+110.9 ps, hold +1.1 ps across every partition boundary). The clock insertion
was 406.7 ps at SS for ``clk`` (skew 99.9 ps, the SRAM pins earliest) and
470.8 ps for ``axi_clk`` (skew 49.9 ps). SRAM paths +427.4 ps in and +641.5 ps
out; channels 4.3 to 8.2 um; SLVT 11.4% of the block's 91,731 cells.

Second run
==========

``top-route-2`` placed and routed the top again with the port buffers, the
gate's climb up the tree (the AXI4-Lite registers came 13.1 ps early after 12
levels) and clock wires buffered at 40 um after the balance, and was signed
off with the bump feed points as the IR sources:

=========================  ================  ================
Item                       ``top-route-1``   ``top-route-2``
=========================  ================  ================
Setup, SS                  -62.4 ps (56)     -29.3 ps (8)
Hold, worst mode           -49.0 ps (47)     -13.9 ps (1)
Slew pins over, SS         88                59
Port buffers               2 missing         pass
Clock-pin slew, TT         156.4 ps          pass
IR drop, VDD and VSS       pass (pins)       2.31% and 2.04% (bumps)
Flat setup, SS             -62.4 ps          -34.4 ps
Flat hold, SS / FF         -6.6 / +1.1 ps    -31.1 / -11.9 ps
Clock skew, SS             99.9 ps           147.3 ps
=========================  ================  ================

The skew grew: the top's registers spread to 471 ps while the switch's
earliest stayed at 324 ps. The likely cause, not yet proved by a run, is that
the clock wires were buffered after the trunks and gates had been balanced;
``cts_trunk.tcl`` now buffers them first. The drop's hot spots lie over
``u_bucket3`` and ``u_bucket1``. Both are for the next run. DRC and LVS passed
again.
