.. ===========================================================================
.. bucket_placement.rst : first placements of a2a_bucket
.. ===========================================================================

==========================
Bucket partition placement
==========================

Runs ``bucket-place-1`` to ``bucket-place-3`` took ``a2a_bucket`` through
synthesis, floorplan (54% utilization, eight macros in two mirrored bank pairs
on the switch-facing edge), scan swap and stitch, and placement with repair
(ORFS ``3_place``). Timing is read by ``flow/scripts/place_report.tcl`` at the
slow corner with the project's SDC, 5% OCV, 30 ps setup uncertainty and ideal
clocks.

Cause
=====

The first run missed by 56.8 ps on the prefix-sum unit. The report's worst
paths all started at the prefix sum's active flag and ended at the write
pointers::

   slack  levels     cells     wires  startpoint                          endpoint
   -56.8      20     803.2      23.0  u_base.prefix_active$_SDFFE_PP0P_/QN  u_base.pointer_row[2][5]$_DFFE_PP_/D

Twenty levels, of which about 150 ps were placement buffers on the flag's
fanout of 27 and on the shared load enables of the sixteen pointers.

Fix
===

A setup repair pass after resizing (``flow/scripts/place_repair.tcl``), and a
revision of ``a2a_base`` made between the two runs. The runs do not separate
the effect of the two. ``bucket-place-3`` is the same flow after the report's
bank field was sized from ``BANKS``.

Figures
=======

The figures before and after are listed below.

================  ================  ================  ================
Figure            bucket-place-1    bucket-place-2    bucket-place-3
================  ================  ================  ================
Synthesized       8,324             8,317             8,314
Placed cells      9,127             8,881             8,920
Utilization       54.2%             54.0%             54.0%
SLVT share        7.5%              8.6%              5.6%
WNS func          -56.8 ps          +46.8 ps          +19.7 ps
WNS bist          --                +46.8 ps          +19.7 ps
Overflow          0                 0                 0
================  ================  ================  ================

Placed cells exclude the 2,027 taps and end caps. The functional SRAM paths
had +419 ps (inputs) and +637 ps (outputs) in ``bucket-place-2``.
``flow/scripts/check_floorplan.tcl`` passed every check in ``bucket-place-3``,
and failed (``macro_orientation``, ``macro_keepout``) on a copy of the database
with one macro turned from MY to R0.

Not checked
===========

Clock tree, hold, routing, IR drop and DRC were not run.
