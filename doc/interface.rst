.. ===========================================================================
.. interface.rst : ports, partition ports and registers
.. ===========================================================================

========================
Dobelet-A2A Interface
========================

1 Top-level ports
=================

The ports of ``dobelet_a2a`` are listed below by interface. ``N`` is a tile
(0 to 3) and ``P`` an egress port (0 to 3). Every input is sampled and every
output launched on the rising edge of the clock given.

1.1 Clock, reset and test
-------------------------

==============  ===  =====  =======  ==========================================================
Port            Dir  Width  Clock    Description
==============  ===  =====  =======  ==========================================================
``clk``         in   1      --       core clock
``aclken``      in   1      clk      AXI4-Lite clock enable (specification 5.2)
``rst_n``       in   1      async    core reset, active low
``axi_rst_n``   in   1      async    AXI4-Lite reset, active low
``test_mode``   in   1      --       test mode (static)
``scan_en``     in   1      clk      scan shift enable
``scan_in``     in   56     clk      scan chain inputs
``scan_out``    out  56     clk      scan chain outputs
==============  ===  =====  =======  ==========================================================

1.2 Tile ingress (``ing0_`` to ``ing3_``)
-----------------------------------------

==================  ===  =====  ==============================================================
Port                Dir  Width  Description
==================  ===  =====  ==============================================================
``ingN_valid``      in   1      flit valid
``ingN_ready``      out  1      flit accepted when high with ``ingN_valid``; registered
``ingN_head``       in   1      header flit
``ingN_dest``       in   4      destination cluster of a token flit
``ingN_data``       in   128    flit data
==================  ===  =====  ==============================================================

1.3 Egress links (``egr0_`` to ``egr3_``)
-----------------------------------------

==================  ===  =====  ==============================================================
Port                Dir  Width  Description
==================  ===  =====  ==============================================================
``egrP_valid``      out  1      flit valid
``egrP_data``       out  128    flit data
``egrP_dest``       out  4      destination cluster
``egrP_src``        out  2      source tile
``egrP_credit``     in   1      one credit returned per cycle in which it is high
==================  ===  =====  ==============================================================

``egrP_data``, ``egrP_dest`` and ``egrP_src`` are held at their last value
while ``egrP_valid`` is low.

1.4 Count ring (``ring_``)
--------------------------

==================  ===  =====  ==============================================================
Port                Dir  Width  Description
==================  ===  =====  ==============================================================
``ring_in_valid``   in   1      message from the previous cluster
``ring_in_ready``   out  1      registered
``ring_in_data``    in   64     message
``ring_out_valid``  out  1      message to the next cluster
``ring_out_ready``  in   1      advances the output buffer only
``ring_out_data``   out  64     message
==================  ===  =====  ==============================================================

1.5 AXI4-Lite (``axi_``)
------------------------

All AXI4-Lite ports are on ``axi_clk``. Addresses are byte addresses of 12
bits; bits 1:0 are ignored. ``axi_wstrb`` is honoured per byte on writable
fields.

==================  ===  =====  ===========================
Port                Dir  Width
==================  ===  =====  ===========================
``axi_awvalid``     in   1
``axi_awready``     out  1
``axi_awaddr``      in   12
``axi_wvalid``      in   1
``axi_wready``      out  1
``axi_wdata``       in   32
``axi_wstrb``       in   4
``axi_bvalid``      out  1
``axi_bready``      in   1
``axi_bresp``       out  2
``axi_arvalid``     in   1
``axi_arready``     out  1
``axi_araddr``      in   12
``axi_rvalid``      out  1
``axi_rready``      in   1
``axi_rdata``       out  32
``axi_rresp``       out  2
``axi_irq``         out  1      level, on ``axi_clk``
==================  ===  =====  ===========================

The slave serves one access at a time. It takes a write's address and data in
handshakes of their own, in one cycle or in either order, and a read's address
in one handshake. A write counts as accepted from its first handshake, so a
write whose address (or data) was taken before a core reset is answered with
SLVERR and has no effect, even when its other handshake follows the reset.
``axi_bresp`` and ``axi_rresp`` are OKAY (0), SLVERR (2) while the core domain
is in reset, or DECERR (3) for an address outside the map. A response that
is already valid when ``rst_n`` falls keeps its value until its handshake. A
read of an address outside the map returns 0.

2 Where requests meet
=====================

The outcome of every pair of requests that can meet on one address or resource
is given below.

==========================================  ===========================================================
Requests                                    Outcome
==========================================  ===========================================================
AXI4-Lite write and read ready in one       The write is served first. A read of the register just
cycle                                       written returns the new value.
AXI4-Lite write to a W1C bit in the cycle   The bit stays set: the new event wins over the clear.
its event sets it
Ring forward and own injection in one       The forward goes first; the injection waits for a cycle in
cycle                                       which it leaves one buffer entry free.
Ring arrival for this cluster and a full    The arrival waits like a forward: ``ring_in_ready`` is
output buffer                               registered and is low while the output buffer may be full,
                                            whatever the destination.
Credit returned in the cycle of a grant     Both take effect; the count is unchanged.
BIST start and a header in one cycle        The header is accepted if the bucket had not yet seen the
                                            hold; its bucket then answers busy and the BIST start is
                                            ignored (``ERROR.BIST``). Otherwise the header waits.
BIST start during a fill or a drain         Ignored, ``ERROR.BIST``. The start is judged when the hold
                                            reaches the buckets, 7 cycles after the write's W
                                            handshake. A start whose W handshake comes 5 or more
                                            cycles before a drain's last egress flit is ignored; one
                                            that comes 4 or fewer cycles before it runs once the drain
                                            has ended, with every flit intact, unless the count unit
                                            then holds the bucket partitions (specification 2.2):
                                            until it releases them a start is ignored, with
                                            ``ERROR.BIST``.
BIST start while a test runs                Ignored, without ``ERROR.BIST``.
Header after a closed fill, before the      The header waits unaccepted at the ingress until the drain
drain has ended                             has ended and the count unit has released the bucket
                                            partitions (specification 2.2).
Header during an open fill                  The fill closes as a short fill (``ERROR.SHORT``); the
                                            header waits as above.
Write of ``CONTROL.CLUSTER`` during a       Takes effect at once; the destination order of a drain
drain                                       already started is undefined. Write it only while idle.
==========================================  ===========================================================

3 Registers
===========

The register map is listed below. RW is read and write, RO read only, W1C
write 1 to clear, and W1S write 1 to start (reads as 0). Reset values are those
after ``rst_n``.

=========  ==================  ====  ===========  ===============================================
Address    Name                Type  Reset        Fields
=========  ==================  ====  ===========  ===============================================
0x000      ``ID``              RO    0xA2A0_0100  block identity and revision
0x004      ``CONFIG``          RO    --           3:0 ``BANKS``; 15:8 macros (``NUM_MACROS``)
0x008      ``CONTROL``         RW    0            3:0 ``CLUSTER``; 8 ``BIST_START`` (W1S)
0x00C      ``STATUS``          RO    0            0 ``FILL`` (any tile has a fill open, or
                                                  closed and not yet released after its
                                                  drain); 1 ``DRAIN``; 2 ``BIST_BUSY``;
                                                  3 ``BIST_DONE``; 4 ``BIST_PASS``;
                                                  8 ``SET0_DONE``; 9 ``SET1_DONE``;
                                                  10 ``EXCH_PARITY`` (parity of the next layer to
                                                  send); 31:16 ``LAYERS`` (drained layers)
0x010      ``ERROR``           W1C   0            3:0 ``CAP[s]``; 7:4 ``FULL[s]``;
                                                  11:8 ``SHORT[s]``; 15:12 ``NOHDR[s]``;
                                                  16 ``RING``; 17 ``BIST``
0x014      ``EVENT``           W1C   0            0 ``LAYER_DONE``; 1 ``BIST_END``;
                                                  2 ``SET_DONE``
0x018      ``IRQ_ENABLE``      RW    0            17:0 enables of ``ERROR``; 26:24 enables of
                                                  ``EVENT`` bits 2:0
0x020      ``BIST_FAIL0``      RO    0            fail bits of macros 31:0
0x024      ``BIST_FAIL1``      RO    0            fail bits of macros 47:32 (15:0)
0x100+4d   ``TOTAL[d]``        RO    0            12:0 own ``T[d]`` of the layer formed last
                                                  (specification 2.2), which may still wait
                                                  for its set; ``TOTAL``, ``OFFSET`` and
                                                  ``OFFSET3`` change when a layer is formed
0x140+4d   ``OFFSET[d]``       RO    0            12:0 ``O[1][d]``; 28:16 ``O[2][d]``
0x180+4d   ``OFFSET3[d]``      RO    0            12:0 ``O[3][d]``
0x200+4c   ``RX0[c]``          RO    0            12:0 total received from cluster ``c`` in set
                                                  0; 31 received
0x240+4c   ``RX1[c]``          RO    0            as ``RX0`` for set 1
0x300+4i   ``COUNT[i]``        RO    0            written count of source ``i div 16`` for
                                                  destination ``i mod 16`` (64 registers),
                                                  last reported layer
=========  ==================  ====  ===========  ===============================================

Bits that the table does not list read as 0, and writes to them have no
effect.

``axi_irq`` is high while any bit of ``ERROR`` or ``EVENT`` is set whose enable
in ``IRQ_ENABLE`` is set. It rises one ``axi_clk`` cycle after such a bit is set
and falls two ``axi_clk`` cycles after the W handshake of the write that
clears the bit.

The greatest latency from an event to the new value of a field is listed
below, in core cycles, with ``axi_clk`` at half the core clock. The event's
cycle is cycle 0, and the field holds its new value after the given number of
``clk`` edges. A read returns the new value when its AR handshake comes that
many cycles after the event.

=======================================  ==============================================  ======
Field                                    Event                                           Cycles
=======================================  ==============================================  ======
``ERROR.FULL``, ``SHORT``, ``NOHDR``     the flit's handshake at ``ingN``                5
``ERROR.CAP``                            the second header flit's handshake              23
``COUNT[16s+d]``                         the fill's close (last token flit's handshake)  9 + d
``COUNT``, header total 0                the second header flit's handshake              42
``STATUS.DRAIN`` falling                 the drain's last egress flit                    2
``STATUS.LAYERS``, ``EVENT.LAYER_DONE``  the drain's last egress flit                    3
``STATUS.DRAIN`` falling                 the last tile's second header flit, in a        48
                                         layer whose counts are all 0
``STATUS.LAYERS``, ``EVENT.LAYER_DONE``  the last tile's second header flit, in a        49
                                         layer whose counts are all 0
``RX0``, ``RX1``, ``ERROR.RING``         the ring arrival                                2
``STATUS.SET0_DONE``, ``SET1_DONE``      the ring arrival that completes the set         2
``EVENT.SET_DONE``                       the ring arrival that completes the set         3
``TOTAL[d]``, ``OFFSET``, ``OFFSET3``    the last of a layer's four fill closes, count   28 + d
                                         unit idle
``TOTAL[d]``, ``OFFSET``, ``OFFSET3``    the start of forming (specification 2.2)        3 + d
``STATUS.BIST_BUSY`` rising              the W handshake of the start's write            5
``STATUS.BIST_DONE``, ``BIST_PASS``      the W handshake of the start's write            13
clearing
``BIST_FAIL0``, ``BIST_FAIL1`` clearing  the W handshake of the start's write            19
=======================================  ==============================================  ======

4 Partition ports
=================

Every partition port is registered inside the partition next to its pin, apart
from ``run`` and the test inputs. The ``a2a_bucket`` and ``a2a_switch`` ports
are listed here for the partition budgets.

4.1 ``a2a_bucket``
------------------

==================  ===  ===============  ============================================================
Port                Dir  Width            Description
==================  ===  ===============  ============================================================
``clk``             in   1                core clock
``rst``             in   1                synchronous reset from the relay, active high
``run``             in   1                low from the assertion of ``rst_n``; gates ``ing_ready``
``ing_valid``       in   1                tile ingress
``ing_ready``       out  1
``ing_head``        in   1
``ing_dest``        in   4
``ing_data``        in   128
``rd_en``           in   BANKS            read enable per bank, from the switch (edge 1)
``rd_row``          in   8 x BANKS        read row per bank
``rd_data``         out  128 x BANKS      read data per bank (edge 4)
``rpt_valid``       out  1                fill report (specification 4.4)
``rpt_dest``        out  4
``rpt_count``       out  CNT_W
``rpt_row``         out  8
``rpt_bank``        out  BANK_W
``rpt_done``        out  1
``drain_done``      in   1                pulse: the layer has drained
``err``             out  4                pulses: 0 CAP, 1 FULL, 2 SHORT, 3 NOHDR
``busy``            out  1                a fill is open or closed
``bist_hold``       in   1                close ingress for BIST
``hold_ack``        out  1                the hold is in force
``hold_busy``       out  1                a fill was open or closed when the hold took force
``bist_mode``       in   1                collar select: 1 BIST
``bist_ce``         in   1                BIST chip enable
``bist_we``         in   1                BIST write enable
``bist_addr``       in   8                BIST row
``bist_pat``        in   2                BIST data background, repeated over the word
``bist_cmp``        in   1                compare the read data of this operation
``bist_clear``      in   1                clear the sticky fail bits
``bist_fail``       out  2 x BANKS        sticky fail bit per macro (low macro first)
``scan_en``         in   1
``test_mode``       in   1
``scan_in``         in   8
``scan_out``        out  8
==================  ===  ===============  ============================================================

4.2 ``a2a_switch``
------------------

The switch carries four copies of the bucket-facing ports, one per source
``s``, packed with source 0 in the low bits. It also relays the reset, the
drain end and the BIST bus to the buckets, and the reports, errors, holds and
fail bits to the top.

==================  ===  ====================  ===================================================
Port                Dir  Width                 Description
==================  ===  ====================  ===================================================
``clk``             in   1
``rst``             in   1                     synchronous reset from the top, active high
``run``             in   1                     gates ``egr_valid``
``cluster``         in   4                     own cluster number
``bkt_rst``         out  1                     reset to the buckets
``bkt_rd_en``       out  4 x BANKS             to each bucket's ``rd_en``
``bkt_rd_row``      out  4 x 8 x BANKS
``bkt_rd_data``     in   4 x 128 x BANKS
``bkt_rpt_valid``   in   4                     from each bucket's report
``bkt_rpt_dest``    in   4 x 4
``bkt_rpt_count``   in   4 x CNT_W
``bkt_rpt_row``     in   4 x 8
``bkt_rpt_bank``    in   4 x BANK_W
``bkt_rpt_done``    in   4
``bkt_drain_done``  out  1
``bkt_err``         in   4 x 4
``bkt_busy``        in   4
``bkt_hold``        out  1                     ``bist_hold`` to the buckets
``bkt_hold_ack``    in   4
``bkt_hold_busy``   in   4
``bkt_bist_*``      out  as the bucket's       the BIST bus to the buckets (``mode``, ``ce``,
                                               ``we``, ``addr``, ``pat``, ``cmp``, ``clear``)
``bkt_bist_fail``   in   4 x 2 x BANKS
``top_rpt_valid``   out  4                     reports relayed to the count unit
``top_rpt_dest``    out  4 x 4
``top_rpt_count``   out  4 x CNT_W
``top_rpt_done``    out  4
``top_err``         out  16                    errors relayed (4 per source)
``top_busy``        out  1                     any bucket busy
``top_hold_ack``    out  4
``top_hold_busy``   out  4
``top_bist_fail``   out  NUM_MACROS
``top_hold``        in   1                     from the BIST controller
``top_bist_*``      in   as the bucket's       BIST bus from the controller
``drain_active``    out  1                     a drain is running
``layer_done``      out  1                     pulse: a drain has ended
``egrP_valid``      out  1                     egress links, P = 0 to 3
``egrP_data``       out  128
``egrP_dest``       out  4
``egrP_src``        out  2
``egrP_credit``     in   1
``scan_en``         in   1
``test_mode``       in   1
``scan_in``         in   16
``scan_out``        out  16
==================  ===  ====================  ===================================================

With both test pins low, the switch takes ``bkt_rd_data`` of a bank only at
edge 5 of its own reads of that bank (specification 4.1 and 4.5), and the
input may carry any value in the other cycles. The bucket partition's output
register of a bank also loads at every read of a BIST and at every edge while
``scan_en`` or ``test_mode`` is high, and it holds in the remaining cycles.

The report table of the scheduler has no reset. An entry is written by its
own report beat one cycle after the beat reaches the pins, and it is read only
while a drain runs (``drain_active`` high). The switch therefore needs the
report inputs of each source ``s`` to keep the rules below. The bucket
partitions keep them by construction: a bucket reports once after its fill
closes, its next fill starts only after ``bkt_drain_done`` (specification 2
and 4.4), and it clears its report registers with ``bkt_rst``, which it
registers at its pin.

=======================  ==========================================================================
Rule                     Statement
=======================  ==========================================================================
Beat order               ``bkt_rpt_valid[s]`` is high in sixteen consecutive cycles, with
                         ``bkt_rpt_dest`` of source ``s`` equal to 0 in the first and counting up
                         to 15. ``bkt_rpt_done[s]`` is high in the cycle after the sixteenth beat
                         and in no other cycle.
No report in a drain     ``bkt_rpt_valid[s]`` is low in every cycle that is followed by a cycle with
                         ``drain_active`` high.
Reset                    ``bkt_rpt_valid[s]`` and ``bkt_rpt_done[s]`` are low in the second cycle
                         after every cycle with ``bkt_rst`` high.
Reset length             ``rst`` stays high for at least four cycles. The block's own minimum
                         (specification 5.4) is far longer.
=======================  ==========================================================================

Concurrent assertions in ``a2a_switch`` check these rules at the pins in
every simulation of the RTL. The two reset rules are checked in every cycle,
and the others are skipped while the switch's own reset register (``rst`` one
cycle late) is high. A report that breaks them can let a drain take an entry
that holds another beat's values, or that changes in the cycle in which it is
read.
