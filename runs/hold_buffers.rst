Hold buffers of the release 1.0 layouts
=======================================

Release 1.1 aims to halve the hold buffers of release 1.0 without giving away
setup, hold or any other figure of 1.0. The layouts of 1.0 were rebuilt with
``make outline`` and ``make finish REV=base`` and ``REV=final`` in a clean
checkout of 3eb5251 on 7 threads, and counted by
``scripts/check_hold_buffers.py``, which holds each routed DEF to its bound of
half the 1.0 count. The rebuilt layouts give the counts of the release run,
so the rebuild is exact.

Counts
------

Cells include the 32 SRAMs. A chain end is counted once for each pin that the
last hold buffer of a chain feeds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Placed cells and SRAMs, without fill, taps and end caps
     - 101,524
     - 109,596
   * - Scan flops
     - 14,704
     - 16,112
   * - Hold buffers (``hold*``)
     - 10,598
     - 12,566
   * - Hold buffers that drive another one
     - 5,810
     - 7,019
   * - Chains of three or more
     - 1,894
     - 2,151
   * - Chain ends at a scan flop's SI, D
     - 2,211, 724
     - 2,659, 925
   * - Clock tree buffers (``clkbuf*``)
     - 1,425
     - 1,181
   * - Bound for release 1.1
     - 5,299
     - 6,283

The check fails on both 1.0 DEFs, as it must::

    FAIL hold-buffers: 10598 hold buffers, over the bound of 5299 for base
    FAIL hold-buffers: 12566 hold buffers, over the bound of 6283 for final

First path read
---------------

The input path from ``in_valid[28]`` to ``g_in[28].u_intake.pin_valid`` in the
rebuilt final layout was timed in the router's timer on its routed database
and extracted parasitics, once with the FF corner alone and once with SS and
FF loaded together, as the flow's stages do. Both give the same path and a
hold slack of +33.7 ps at FF (+33.9 ps with FF alone), with four hold buffers
(``hold25212``, ``hold25213``, ``hold30519``, ``hold30520``, 56 ps at FF) on
it. The corners loaded together therefore do not explain this padding::

    160.6   input external delay (reference u_weights.g_row[11].row[67], behind a write gate)
    247.2   data arrival time, after the input buffer, an AND3 and four hold buffers
    198.9   capture clock at pin_valid, behind clkbuf_leaf_36_clk and clkbuf_7_24__f_clk
    213.4   data required time
     33.7   slack (MET)

The capturing flop of input 28 is clocked 38 ps after the reference register,
through two buffer levels more than the reference. Hold at this end is thus
mostly the tree's spread between the port registers and the register nearest
the mean arrival. Why repair left 34 ps more than the 5 ps margin on this end
is not found yet. The clock arrivals at repair time, on estimated wires before
routing, against those of the routed tree, are the next reading.

Not done
--------

No layout change was tried, and no sign-off was run on these layouts. The
scan links, which carry most chain ends, were not read path by path. The hold
buffers stay at the 1.0 counts, over the bound, and are listed in
``signoff/pending``.
