Walk candidate on unmasked weights
==================================

In the final revision a lone flow lost its line rate when two other inputs took turns on
another output under the limit rule. The walk candidate was scored from the masked
weights, so it could win by moving the masked lone input off its output. This record gives
the failing case, the change to the RTL and the reference model, and the layout and
sign-off of the final revision that followed. The base revision's netlist did not change.

Failing case
------------

The testbench's ``limit_lone`` case (``+test=limit_lone``, and at the end of the
``limit_rate`` run) runs two lone flows at G = 1 with CTRL = 3 and every acknowledgement 7
cycles after its grant. Input 17 sends one-cell packets to output 17 with limit 1, backlogged,
while inputs 10 and 11 send packets of 3 cells to output 10 with limit 2. Behind a reset,
input 20 gets a cell for output 20 in phase 0 of two slots in three (limit 3), beside
inputs 8 and 9 on output 8 with limit 4. The test asks at least 0.95 cells per slot for the
backlogged input and at most 8 cells waiting for the line-rate one. On the RTL of 5466d05
with its reference model, the final revision failed both:

.. code-block:: text

   cycle 3652: lone input 17 got 554 grants in 800 slots (0.693 cells per slot), off its output in 247 slots
   FAIL cycle 3652 backlogged lone input 17 served at 0.693 cells per slot
   cycle 12452: lone input 20 got 1788 grants in 3000 slots (0.596 cells per slot), off its output in 1192 slots
   cycle 12452: 2000 arrivals, at most 273 cells of input 20 waited for a grant
   FAIL cycle 12452 273 cells of line-rate input 20 waited for a grant

Cause
-----

``sch_weights`` zeroed the current port and the walk port of every masked input, and
``sch_walk`` summed those ports into the walk's gain. A masked pair then counted 0 in the
current match. Once input 17's pair was masked after its first marked end-of-packet
acknowledgement, a walk permutation that gave input 10 output 10 and moved input 17 to
output 16 scored 11 - 0 = 11 while input 11 held output 10 masked, and won. With unmasked
weights the same step scores 11 - 11 - 11 = -11. Input 17 then waited for a swap to bring
it back, about one slot in 16 at G = 1. The swaps do not share the fault: a swap moves a
masked input only when the other input gains from its output, which is what the limit rule
asks.

Change
------

In the final revision ``sch_weights`` holds a second current port, without the mask (128
flops behind the same clock gate as the others), and the walk port without the mask.
``sch_walk`` sums these, so the walk's gain is sat(sum w(i, Z(i)) - sum w(i, pi(i))). The
swaps still read the masked current port. The reference model scores the walk from the
unmasked weights too, and the specification ("Jiaxing-SCH interface", Masked weights,
Candidates and Limit rule) says which candidates use which weights.

========================================  ==================  ==================
Figure, final revision, ``limit_lone``    RTL of 5466d05      RTL of 20f6383
========================================  ==================  ==================
Backlogged input 17, grants in 800 slots  554                 800
Slots off its own output                  247                 0
Line-rate input 20, grants for 2,000      1,788               2,000
Most cells waiting at input 20            273                 2
Output 10 changed hands (800 slots)       53                  37
Output 8 changed hands (3,000 slots)      187                 126
========================================  ==================  ==================

The mended reference model on the earlier RTL also parted from it in two runs of the
final revision that predate the case, ``diagonal`` and ``logdiagonal``: once small limits
were set, the walk won over masked pairs there too (in ``diagonal`` slot 489, a walk gain
of 9 against a best swap of 8, where the unmasked sum gives -1). Both runs passed on the
mended RTL.

The same case with G set to 2, 3 and 4 in a copy of the top level passed on the mended RTL
(800 of 800 grants, at most 2 cells waiting, in each) and failed at G = 4 on the earlier RTL
(663 grants, 18 cells waiting). Every bench run passed in both revisions on the mended RTL,
built with the simulator's C++ at -O0 to save the half hour that -Os takes on the bench's
largest file. In the base revision the contenders' equal weights keep output 10 with one
input, and the lone flows keep the same rates.

Synthesis and layout
--------------------

Synthesis of the mended RTL gives the base revision's netlist unchanged byte for byte, so
its layout stands. The final revision has 87,254 cells against 87,350: the 128 flops come
in, and the 32 five-bit comparators and the masking of the walk port go. Its utilization
at the floorplan is 58.2% on the same die, and 58.7% with the spares. ``make finish
REV=final`` at 7 threads from main at 20f6383 laid it out once:

=========================  =================  =================
Figure, final revision     d5a714e            20f6383
=========================  =================  =================
Flow setup after placement                    -45.7 ps
Flow setup, routed         +31.3 ps           +36.4 ps
Flow hold, routed          +7.1 ps            +7.1 ps
Cells and SRAMs, no fill                      98,890
Scan flops, chains         16 x 1,011         16 x 1,019
Hold buffers               1,792              2,951
Clock tree buffers         888                1,180
Flow cell area             13,920.4 um2       14,119.7 um2
SLVT share                 3.3%               5.7%
Spares, worst distance     18.98 um           18.97 um
=========================  =================  =================

The tree was built with the same settings and came out larger on the new placement: 1,180
buffers, one under the bound of release 1.1, and 2,951 hold buffers, under the bound of
3,181. The project's clock tree check reads a mean insertion of 270.4 ps at SS on the
estimated wires, against 252.2 ps before. The equivalence proof of the routed netlist
against the RTL and the scan shift through all 16 chains passed.

Sign-off
--------

One whole sign-off of the final revision at 20f6383 (``signoff run
signoff/jiaxing_sch.toml -D rev=final -j 8 --record``, 1,972 s) gave SIGNOFF PASS with 28
checks passed, every locked limit, both modes and all three corners. The bench and its
coverage ran with the new case, and the mutant draw caught 29 of 30 and 19 of 20, as in
release 1.2. Its two survivors are known ones: the SRAM read enable held during the sweep,
and the walk offset of value 27.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 358 s
   PASS  mutants      2 of 2 items passed, 1358 s
   PASS  slack        36 of 36 items passed, 444 s
   PASS  clocks       10 of 10 items passed, 1971 s
   figures: ... power_mw=287.5 period_ns=0.851 setup_slack_ns=0.043175 hold_slack_ns=0.005678 ...
   SIGNOFF PASS jiaxing_sch-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================  =================  =================
Sign-off figure, final revision     1.2 (ECO)          20f6383
==================================  =================  =================
Setup at SS                         +26.7 ps           +43.2 ps
Hold at FF                          +5.5 ps            +5.7 ps
Mean clock arrival at SS            295.1 ps           267.1 ps
Clock slew at TT                                       34.0 ps
Port registers from the mean                           18.9 ps
Power on the workload, TT           287.45 mW          287.50 mW
Of it the spare cells                                  1.2 uW
Cell area                           14,085.3 um2       14,119.7 um2
Static IR drop                      2.72%              2.72%
Mutants caught, all and control     29, 19             29, 19
==================================  =================  =================

The power is 0.05 mW above release 1.2's: the 128 flops and the larger tree and hold
repair of this placement outweigh the spares' 1.2 uW. The full excerpt is
``runs/excerpts/signoff_final_20f6383.txt``.

Not done
--------

The base revision was not laid out or signed off again, since its netlist did not change.
No second review of the scoring was held. The hand-off views of the final revision were
not written again.
