Clock tree, hold buffers and setup of the new base layout
=========================================================

Release 1.3 lays both revisions out afresh, with the ERROR_INPUTS register in the RTL and
60 clusters of spare cells. Its targets for the tree and the repair are those of the
earlier releases: at most 2,530 and 3,181 hold buffers (release 1.2, base and final), at
most 1,425 and 1,181 clock tree buffers (release 1.1), a mean clock arrival at SS of at
most 281.2 and 295.1 ps (release 1.2, sign-off's figure), and setup at SS of at least
+34.0 and +26.7 ps. This record gives the layouts that decided the flow's settings for
them.

First layouts
-------------

The flow of release 1.2 (tree aim 35 ps, skew limit 25 ps, the router's own joint gate
inputs, setup repaired to 25 ps on the routed layout) gave these routed layouts. The counts
are by ``scripts/check_hold_buffers.py``, the latency is the tree builder's estimate
(CTS-0901), and the setup is the flow's own at SS.

=====================================  ========  ============  =============  =================  ===========
Layout                                 Revision  Hold buffers  Clock buffers  Latency at SS      Setup, flow
=====================================  ========  ============  =============  =================  ===========
No spares (c7c7fcb)                    base      2,908         1,177          not kept           28.7 ps
54 clusters, north-east uncovered      base      2,562         1,349          not kept           32.5 ps
54 clusters, north-east uncovered      final     2,961         1,291          281.9 to 293.5 ps  27.0 ps
60 clusters (7462309)                  base      2,856         1,147          not kept           32.8 ps
60 clusters (7462309)                  final     4,083         1,327          not kept           22.7 ps
=====================================  ========  ============  =============  =================  ===========

The figures move by several hundred buffers from one placement to the next. Most hold
buffers pad the input paths of the intake registers (1,952 of the final revision's 4,083,
in 633 chains), whose hold counts from the mean clock arrival at the registers: an intake
register clocked a few picoseconds after the mean needs two or three buffers on each of
its inputs. Most of the rest pad the SRAM write data (the SRAM asks 50 ps of hold) and the
scan links between clock nets. In the final revision the tree took 1,290 to 1,330 buffers,
of which 883 lie behind the 166 clock gates.

Attempts
--------

Each attempt ran the clock tree stage to the last stage from the same placement of the
final revision (the 60-cluster layout above), or of the base revision where named, with
one change from the one it names. The rows are in ``runs.csv``.

=====  ===================================================  ======  ======  =================  =====
Run    Change                                               Hold    Clock   Latency at SS      Setup
=====  ===================================================  ======  ======  =================  =====
E1     each gate input timed alone (``tools/``)             3,348   1,327   303.9 to 318.8 ps  25.8
E2     E1, tree aim 40 ps                                   2,606   1,313   281.5 to 291.8 ps  44.9
E5     E2, skew limit 50 ps                                 3,442   1,160   241.6 to 262.0 ps  25.6
E8     E2, skew limit 32 ps (the same tree as E5)           3,442   1,160   241.6 to 262.0 ps  25.6
E7     E2, tree aim 45 ps                                   2,893   938     320.3 to 333.3 ps  25.2
E10    E7, tree built without the data paths                2,872   975     259.8 to 275.1 ps  25.9
E9     E2 on the base revision                              2,574   1,255   308.9 to 318.3 ps  26.6
E12    E7 on the base revision                              2,048   1,008   247.1 to 273.0 ps  28.7
E11    E10 on the base revision                             3,892   765     282.2 to 301.1 ps  33.6
=====  ===================================================  ======  ======  =================  =====

An aim of 45 ps at the register pins cut the tree to 938 to 1,008 buffers, where 35 and
40 ps gave 1,250 to 1,330. A wider skew limit cut the tree too, but let the intake registers
fall later than the mean and cost 800 hold buffers. The timing-driven builder split many
leaves into clusters of 6 to 13 flops, and in two of its trees (E1, E7) put the registers
30 ps later than the others, over the mean arrival that the targets allow.

Two more causes were found in the flow rather than in the tree:

- The tree builder and the setup repairs timed the scan enable's paths to the clock gates
  at the functional period, because the stages leave ``scan_en`` free for the hold repair
  of the scan paths. No sign-off mode times them so. The tree stage now holds ``scan_en``
  at 0 while the tree is built, and every setup repair does the same (``repair_setup`` in
  ``flow/config.tcl``).
- The routed repair aimed setup at 25 ps, set when the flow read 7 to 15 ps below sign-off.
  With the report's scan enable held, the flow's worst setup reads within 1 ps of
  sign-off's ("Flow timing against sign-off on the routed base layout"), so the repair
  now aims at 36 ps, past the +34.0 ps of release 1.2's base revision.

With both changes in, the runs from a fresh placement (``make finish`` at 7 threads):

=====  ===================================================  ========  ======  ======  =================  =====
Run    Change                                               Revision  Hold    Clock   Latency at SS      Setup
=====  ===================================================  ========  ======  ======  =================  =====
F1     tree aim 45 ps, scan enable held, setup to 36 ps     base      2,011   1,163   282.4 to 295.9 ps  36.3
F1     the same                                             final     3,048   1,355   263.0 to 276.3 ps  27.6
F2     F1, final revision's tree without the data paths     final     2,706   1,184   275.8 to 289.9 ps  34.3
F3     F2, tree aim 48 ps                                   final     1,638   888     252.1 to 268.0 ps  31.2
F5     F3's flow on the base revision                       base      1,941   919     257.9 to 279.5 ps  35.7
=====  ===================================================  ========  ======  ======  =================  =====

F2 with a skew limit of 30 ps built the same tree. The flow keeps F3 and F5: an aim of 48 ps,
a skew limit of 25 ps, the scan enable held low while the tree is built and in every setup
repair, the routed setup repair to 36 ps, and, in the final revision only, the tree built
without the data paths. The timing-driven builder gave the base revision its best trees in
every run, and the final revision its worst. The tree builder's largest slew at a register
was 50.6 ps (base) and 47.7 ps (final) at SS on estimated wires; sign-off holds the slew to
60 ps at TT.

Not done
--------

- Each setting was judged on one or two placements, and the counts move by a few hundred
  buffers from one placement to the next, so the margins to the targets are those of these
  layouts only.
- No hold buffer is taken out once a later stage finds it unneeded.

At sign-off
-----------

The SRAM write-data hold came out under its target at the first reading. Sign-off read
+4.6 ps at FF at ``g_in[18].u_qstate.u_qram.u_ram/wdata_in[11]`` of the final revision of
a80aba4, where the flow read +8.7 ps on its own extraction. The routed repair now raises
the SRAM clock pins' hold uncertainty from 8 to 13 ps for the hold repair alone
(d5a714e), which added 154 hold buffers in the final revision and 66 in the base.

The layouts of d5a714e (``make finish`` at 7 threads) were then read by sign-off's slack,
electrical and power checks (excerpts in ``runs/excerpts/partial_*_d5a714e.txt``). The
final revision's run was stopped during its clocks check, so its power is the sum of
sign-off's instance table (238.47 mW) and the 48 mW that the configuration gives the 32
SRAMs; summed the same way, the base revision gives its reported 284.26 mW.

==================================  =============  =============  =============  =============
Figure                              1.2 base       1.3 base       1.2 final      1.3 final
==================================  =============  =============  =============  =============
Setup at SS                         +34.0 ps       +41.4 ps       +26.7 ps       +33.9 ps
Hold at FF                          +4.9 ps        +6.0 ps        +5.5 ps        +6.0 ps
Hold buffers                        2,530          2,007          3,181          1,792
Clock tree buffers                  1,425          919            1,181          888
Power on the workload at TT         285.60 mW      284.26 mW      287.45 mW      286.47 mW
Of it the 960 spare cells           none           1.2 uW         none           1.2 uW
Cell area, flow, spares included    not read       12,819.9 um2   not read       13,920.4 um2
Of it the spare cells               none           132.1 um2      none           132.1 um2
SLVT share, flow                    8.7%           3.7%           8.2%           3.3%
Flow setup at SS, routed            +25.6 ps       +35.9 ps       +21.5 ps       +31.3 ps
==================================  =============  =============  =============  =============

Not read at sign-off on these layouts: the clocks check (clock slew, port skew and the
mean clock arrival), placement (sign-off's cell area), IR drop, DRC, LVS, equivalence and
gate simulation. The whole sign-off of the 60-cluster base layout of 7462309 passed all of
them but the bench ("Spare cell placement"). The project's clock tree check reads a mean
arrival at SS of 263.2 ps (base) and 252.2 ps (final) on estimated wires after the tree.
