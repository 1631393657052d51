Clock slew at the register pins
===============================

Sign-off holds the clock slew at every register and macro clock pin to 60 ps at TT. The
whole sign-offs of the last layouts (inputs as e17b0e3) read 56.5 ps in the base revision
and 37.3 ps in the final revision, from the same scripts.

Cause
-----

The worst pins of the base revision, read at TT from sign-off's own timing tables, were
the bypass registers of input 23's SRAM:

.. code-block:: text

   register  g_in[23].u_qstate.u_qram.bypass_data[40]$_DFFE_PP_/CLK  slew 51.3 ps (rise)
   register  g_in[22].u_qstate.read_done$_SDFF_PP0_/CLK                slew 42.4 ps

Their leaf net, ``clknet_leaf_244_clk``, is driven by a BUFx4 and spreads over 14.6 x 11.1
um next to SRAM column 3. The net that feeds that leaf buffer, driven by a BUFx6f, also fed
six SRAM clock buffers (BUFx12f, 2.4 fF of input each), which the clock tree stage hangs on
the register tree after the tree is built. The tree had sized that driver for nine leaf
buffers of 0.55 fF. The final revision's worst pin was 33.5 ps.

Two changes were made in the clock tree stage, one after the other:

1. A net that feeds SRAM clock buffers gets the root's cell, BUFx16f, as its driver
   (b9029b0).
2. The tree aims at 35 ps at the register pins instead of 50 (``-max_slew``). With the
   first change alone, the base revision's worst pin was still 45.9 ps once routed: a leaf
   BUFx8 with 30 registers over 20.6 um, on both sides of SRAM column 3, and in the final
   revision a clock-gate branch of 52 registers over 27 um at 40.6 ps. The tree's own
   estimate of those leaves was below 50 ps, and the routed wires over the SRAM column
   added the rest.

Figures
-------

Raw slews are the largest at a register or SRAM clock pin in sign-off's TT timing table
(``timing/func/TT/sta.tsv``), without sign-off's derates; the sign-off figure is
``clock_slew_ps``. The second row was read by the flow's timer on its own extraction.

===========================  ==============  ==============  ==============  ==============
Layout                       base, raw       base, sign-off  final, raw      final, sign-off
===========================  ==============  ==============  ==============  ==============
Tree at 50 ps (e17b0e3)      51.3 ps         56.5 ps         33.5 ps         37.3 ps
Driver at the SRAM feeds     45.9 ps         not run         40.6 ps         not run
Aim at 35 ps                 33.5 ps         36.0 ps         31.3 ps         27.1 ps
===========================  ==============  ==============  ==============  ==============

The worst pins of the last layouts are the ``read_done`` registers of inputs 30 and 31 in
the base revision and the read clock pin of input 14's SRAM, behind its own BUFx12f, in
the final revision. The row "Aim at 35 ps" was read from ``signoff run --only
slack,electrical,clocks`` on the layouts of this change, which passed slack and
electrical in both revisions (setup +23.5 and +14.9 ps, hold +5.9 and +5.1 ps, base and
final); its clocks check was stopped before it ended, and the sign-off figures come from
the whole runs.

The tighter aim costs clock buffers and insertion delay, and it evens the tree:

==========================  ===================  ===================
Clock tree stage (SS)       aim 50 ps            aim 35 ps
==========================  ===================  ===================
Base: latency, skew         253.4 to 274.9 ps,   294.2 to 304.2 ps,
                            21.5 ps              9.9 ps
Final: latency, skew        246.1 to 270.0 ps,   299.0 to 316.9 ps,
                            23.9 ps              17.9 ps
Base: clock buffers         716                  1,425
Routed setup WNS (flow)     base 33.4 ps,        base 23.5 ps,
                            final 31.3 ps        final 10.5 ps
==========================  ===================  ===================

The latency and skew are the tree builder's own report (CTS-0901) with estimated wires.
The routed WNS is the flow's ``9_finish`` figure at SS; sign-off's figures are in the run
table.
