.. ===========================================================================
.. switch_placement.rst : first placements of a2a_switch
.. ===========================================================================

==========================
Switch partition placement
==========================

Runs ``switch-place-1`` to ``switch-place-4`` took ``a2a_switch`` (a strip of
225 x 38 um at 50% utilization) through synthesis, floorplan, scan swap and
stitch, and placement with repair, read as in the bucket partition's runs.

Cause of the timing miss
========================

``switch-place-1`` missed by 20.4 ps on four endpoints, all on the path from
the ``run`` input to ``egrP_valid``. The pin stood on the west face, with the
top-facing signals, and the path crossed the whole strip (146 ps of cells and
67 ps of wire against the 193 ps that its budget leaves). The ``run`` pin was
moved to the middle of the east face, by the egress pins
(``flow/scripts/switch_pins.tcl``).

Cause of the congestion
=======================

``switch-place-2`` met timing (+59.1 ps) but its global route overflowed by
1,672 at x = 120 to 160 um, the middle of the strip::

   M2    75%    M4    72%    M6    61%    total overflow 1672

The first selection level split the banks of each port into sources 0 and 1
and sources 2 and 3. Bucket 0 and bucket 2 stand west and buckets 1 and 3 east,
so both halves gathered read data from both ends of the strip, and about 2,048
bits converged at its middle. The halves now take sources 0 and 2 (west) and 1
and 3 (east) (``rtl/a2a_select.sv``, ``rtl/a2a_egress.sv``), so only the four
selected flits cross the middle. All twelve testbench runs passed on the change.

Figures
=======

The figures before and after are listed below.

==============  ==============  ==============  ==============  ==============
Figure          switch-place-1  switch-place-2  switch-place-3  switch-place-4
==============  ==============  ==============  ==============  ==============
Synthesized     22,450          22,450          22,450          22,093
Placed cells    25,680          25,662          25,078          24,891
Utilization     48.9%           49.9%           49.2%           49.3%
WNS func        -20.4 ps        +59.1 ps        +33.1 ps        +51.5 ps
Overflow        --              1,672           0               0
M2 / M4 / M6    --              75 / 72 / 61%   56 / 61 / 60%   --
==============  ==============  ==============  ==============  ==============

``switch-place-4`` is the same flow after the report's bank field was sized
from ``BANKS``. Placed cells exclude taps and end caps.

Not checked
===========

Clock tree, hold, routing, IR drop and DRC were not run.
