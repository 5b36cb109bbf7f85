.. ===========================================================================
.. top_placement.rst : first placements of dobelet_a2a
.. ===========================================================================

=====================
Top-level placement
=====================

Runs ``top-place-1`` to ``top-place-3`` placed ``dobelet_a2a`` on a die of
252.72 x 367.20 um, with the four bucket partitions (two R0 north, two MX
south) and the switch strip as views written from their placed databases (one
corner a session), and the top's own logic in a west column of 14.7 um. Every
figure at this level rests on those views and is an estimate until the
partitions are routed.

Cause
=====

``top-place-1`` missed by 94.1 ps (TNS -1,107 ps, 49 endpoints). The worst
path ran from the AXI4-Lite slave's request address to the register file's
read-data register, across ``axi_clk`` to ``clk``, through the read
multiplexer of the register map (14 levels, 653 ps of cells). The setup
repair pass after resizing that the partitions use
(``flow/scripts/place_repair.tcl``) was added to the top's flow, and
``top-place-2`` met timing with 1.2 ps to spare.

``top-place-3`` is the same flow on the final RTL and on the new partition
views (after the switch's first selection level was split by column). Its
worst paths are the ``run`` signal from the core reset synchronizer to the
gated ready and valid outputs::

   slack  levels     cells     wires  startpoint                          endpoint
    -8.3       7     387.8      94.8  u_core_reset.stage[1]$_DFF_PN0_/QN  ing1_ready
    -4.8       6     306.1      83.0  u_core_reset.stage[1]$_DFF_PN0_/QN  egr3_valid
    -3.7       6     305.1      82.9  u_core_reset.stage[1]$_DFF_PN0_/QN  egr0_valid

The synchronizer stands in the west column and ``run`` crosses the die to the
north-east bucket and the east edge. A copy of the synchronizer's last stage
nearer the east partitions is the fix that follows; the miss is within the
5% of the period allowed at placement.

Figures
=======

The figures before and after are listed below.

================  ============  ============  ============
Figure            top-place-1   top-place-2   top-place-3
================  ============  ============  ============
Synthesized       19,140        19,140        19,107
Placed cells      --            17,892        17,844
SLVT share        --            12.2%         8.7%
WNS func / bist   -94.1 ps      +1.2 ps       -8.3 ps
TNS               -1,107 ps     0             -16.8 ps
Overflow          --            0             0
================  ============  ============  ============

Placed cells exclude the 8,345 taps and end caps. Utilization over the core,
partitions included, is 76.2%; the top's own cells fill about 11% of the area
outside the partitions.

Not checked
===========

The top's scan flops are swapped but not stitched. The clock tree, hold,
routing, IR drop and DRC were not run, and ``signoff run --early`` on the
placed top with the partition views is not part of CI (CI runs it on the
synthesized netlist).
