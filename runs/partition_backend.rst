.. ===========================================================================
.. partition_backend.rst : clock trees and routing of the partitions
.. ===========================================================================

==============================
Partition clock trees, routing
==============================

These runs took ``a2a_bucket`` and ``a2a_switch`` from their placed databases
through the clock tree (ORFS ``4_cts``), global routing (``5_1_grt``), detailed
routing and GDS, at 4 threads (12 for the switch's last detailed route). Slack
is read in the flow's merged mode (``func`` with ``scan_en`` free) unless a
mode is named.

Clock tree of the bucket partition
==================================

With the stock settings (``bucket-cts-1``) the tree put the eight SRAMs and
the ten clock gates on a macro tree and balanced the registers against it
with five delay buffers. The registers were clocked about 380 ps after the pin
at SS, and the SRAMs, hung one level below the root, 300 ps before them. Write
data into the macros missed setup by 260 ps, and repair stopped::

   0* | ... | -260.340 | ... | g_bank\[0\].u_bank.u_sram_hi.u_macro/wd_in[
   [ERROR RSZ-0060] Max buffer count reached.

A scratch session on the same placement compared three settings, with the
clock wires estimated as M5 (19 ohm/um) instead of the platform's 51 ohm/um:

==========================  ==============  ==================  =============
Buffers                     Mean at SS      Spread at SS        Tree buffers
==========================  ==============  ==================  =============
stock choice                299 ps          286 to 336 ps       276
``BUFx12_ASAP7_75t_L``      294 ps          282 to 317 ps       312
``BUFx12_ASAP7_75t_SL``     259 ps          246 to 292 ps       310
==========================  ==============  ==================  =============

The flow took the SLVT buffer and the M5 estimate. In ``bucket-cts-2`` the SRAM
pins went on the tree net one level above the nearest leaf, which put all
eight on one net with 100 um of wire, 206 ps of wire delay, and a hold miss of
259 ps at the macro inputs. ``bucket-cts-3`` gives each macro a buffer of its
own in the collar channel, fed from the tree net that lands it 60 ps ahead of
the registers' mean: the macros were clocked at 205 to 227 ps against a
register mean of 257 ps, and repair added 1,869 hold buffers. Global routing
had no overflow and +27.4 ps of setup slack, and detailed routing ended with no
violation.

Hold budget and margin of the switch
====================================

``switch-cts-1`` repaired hold with a margin of 10 ps and a minimum input delay
of 0 on every port. 4,469 endpoints missed, the worst a scan link at -52.9 ps,
and repair stopped at 5,435 buffers (RSZ-0060). Most were the 2,048 read-data
inputs, which were taken to arrive with the clock itself, although every one
of them is driven by a bucket register. The partition SDCs now count on 30 ps
of the sender's clock-to-output between partitions (``switch-cts-2``): 3,206
endpoints and 3,707 buffers. Global routing then added 1,207 more on scan links
and overflowed after its repair::

   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 20%
   [ERROR GRT-0116] Global routing finished with congestion.

The failing endpoints missed by 1.9 ps on average (TNS -5,972 ps over 3,206), so
the margin, not the paths, set the count. ``switch-cts-3`` repairs to 5 ps, the
margin by which flat timing reads hold inside a block worse than the block
alone: 1,658 endpoints and 1,899 buffers after the tree, 318 more after global
routing, no overflow (M2, M4 and M6 at 62 to 64%) and +6.8 ps of setup slack.

First sign-off of the bucket partition
======================================

``signoff run signoff/a2a_bucket.toml`` on ``bucket-route-1`` passed 22 checks
(placement, grid, routing, LVS, DRC, equivalence, crossings, constraints, SDC,
clocks, IR drop) and failed six::

   fail slew/func/FF: 12 pins over; worst _06910_/A1 0.3233 ns (at most 0.32)
   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], ...
   fail hold/shift/FF: -0.013177 ns (at least 0), rd_row[2] to g_bank[0].u_bank.read_row_q[2]$_DFF_P_/D

with gate simulation failing on an RTL assertion that fired before reset, and
coverage and mutants on a bench change in progress. The fixes were: a buffer
between each chain's last flop and its ``scan_out`` port in
``scan_stitch.tcl``, the 30 ps partition hold budget in ``shift`` too (the
ports are driven by registers in every mode), 10% slew and capacitance margins
in repair, and the bench's assertions held off until reset. ``bucket-route-2``
is the rebuild with them.

Not checked here
================

Flat timing across the levels and the clock insertion over both levels need the
top's layout and are in the top's record.
