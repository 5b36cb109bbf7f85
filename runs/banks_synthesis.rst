.. ===========================================================================
.. banks_synthesis.rst : synthesis at every value of BANKS
.. ===========================================================================

=========================
Synthesis at BANKS 3 to 6
=========================

Both partitions were synthesized by the flow (``make bucket-synth`` and
``make switch-synth`` with ``VERILOG_DEFINES=-DA2A_BANKS=N``, one thread each)
to choose ``BANKS``. The counts are Yosys's ``cells`` line in
``synth_stat.txt``.

==============  ========  ========  ========  ========  ==========
Level           3         4         5         6         Estimate
==============  ========  ========  ========  ========  ==========
``a2a_bucket``  6,961     8,324     8,827     9,416     19,000
``a2a_switch``  20,170    22,450    25,732    27,570    22,000
==============  ========  ========  ========  ========  ==========

The sum of the distances from the estimates over four bucket partitions and
the switch is smallest at ``BANKS`` = 4 (43,154 cells, against 49,986, 44,424
and 43,906 at 3, 5 and 6), so ``BANKS`` stays 4. The bucket partition is about
half its estimate at every value; no logic was added to reach it.

The testbench passed at every value (``tests/banks/run.sh``, 16 of 16), with
3.984, 3.988, 3.991 and 3.992 egress flits per cycle on the uniform layer.
