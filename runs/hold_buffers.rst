Hold buffers: analysis and recovery for release 1.1
===================================================

Release 1.1 halves the hold buffers of release 1.0 without giving away setup, hold or any
other figure of 1.0. This record gives where the 1.0 hold buffers sit and why, the changes
made, each attempt with its figures, and what was not done.

Counts are by ``scripts/check_hold_buffers.py`` on the routed DEF. A chain end is counted
once for each pin that the last hold buffer of a chain feeds. Cells include the 32 SRAMs.

Release 1.0
-----------

The layouts of 1.0 were rebuilt with ``make finish REV=base`` and ``REV=final`` on 7
threads from the flow of 3eb5251 (unchanged at 53dd022), and gave the counts of the
release run, so the rebuild is exact.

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

Where the buffers are
---------------------

Each hold buffer of the final revision's 1.0 layout was followed forward, through other
hold buffers, to the cells that its chain feeds, and back to the cell that drives the
chain (a throw-away script on the DEF, not kept):

=======================================  ========
Chain feeds                              Buffers
=======================================  ========
scan flop SI (from a flop's QN)          3,452
SRAM inputs                              2,013
scan flop D                              2,291
other logic, mostly behind a flop        4,633
output ports, or nothing                 82
=======================================  ========

The ends that hold repair works on were then read in the router's timer at the clock tree
stage, on the 1.0 placement, once the tree and the SRAM clock buffers stood, before and
after its hold repair (SS and FF loaded, placement-estimated wires). 3,568 ends had under
the 5 ps margin before the repair, FF being the worse corner at 3,414 of them:

===================================  =====  ==============  ==============
Ends under 5 ps before the repair    Count  Median before   Median after
===================================  =====  ==============  ==============
SRAM ``wdata_in``                    1,471  -22.6 ps        +22.2 ps
scan flop SI                         1,385  +0.0 ps         +15.5 ps
scan flop D                          633    -16.6 ps        +15.1 ps
other SRAM inputs                    79     -7.8 to +0.5    +29 to +36 ps
===================================  =====  ==============  ==============

All 3,568 ends came out with a median of +18.6 ps, against the 5 ps aimed at, and sign-off
found the same: on the routed 1.0 final layout with its extraction, the worst hold path
through 9,747 of the 12,566 hold buffers had 20 to 40 ps of slack at FF, 902 had over 40,
and only 2 had under 10.

Why repair pads ends that sign-off finds far from a violation
-------------------------------------------------------------

Each cause was read as follows, on the final revision:

1. **Clock pessimism is not the cause.** The repair takes the common part of the two clock
   paths into account: with that credit turned off it put in 20,678 buffers instead of
   10,770. The router's timer and sign-off read the same slack at the routed ends (worst
   hold +5.3 ps in both for 1.0 final).
2. **Corners and modes are not the cause.** FF binds at 3,414 of the 3,568 ends. The flow
   times the functional constraints with ``scan_en`` free, which is sign-off's ``shift``
   mode for hold, and the first input path read in 1.0 gave +33.7 ps with SS and FF loaded
   together and +33.9 ps with FF alone.
3. **Scan links between clock nets.** Placement stitched the chains by place alone, so most
   links ran between flops on different clock nets, and each such link carries the skew and
   the derates of the branches that the two flops don't share. A link on one clock net
   needs no buffer. Half the SI ends missed by a few picoseconds, and the smallest hold
   buffer gives 10 to 15 ps at FF, hence the +15.5 ps.
4. **The SRAMs were clocked late.** The SRAM asks 50 ps of hold at its inputs, and its
   clock buffer (BUFx12f, 30 ps at FF with both clock pins) stood beside the leaf buffer
   of its nearest flops, so that it was clocked 15 to 35 ps after the flops that write it.
   Every data and address input then took two or three buffers.
5. **Padding kept in hand.** The router's hold repair also pads ends that meet the margin
   narrowly, for crosstalk and variation that sign-off does not time. Behind the tree that
   was 1,329 of 10,770 buffers; at global route of an early attempt it put in 1,335 buffers
   for 78 ends whose worst missed by 0.075 ps.
6. **The port budgets' reference moves.** Port delays count from the register nearest the
   mean clock arrival, chosen again at each stage from the wires it has. At global route of
   an early attempt, the intake registers of inputs 26 and 28 (``pin_notice``) fell to -9 to
   -11 ps of hold from over 5 ps behind the tree, and once routed, 10 port registers missed
   by up to 2.2 ps. Each stage's repair pads these input paths again, and no stage takes a
   buffer out: the final revision's worst setup end in 1.0, ``in_valid[28]`` to
   ``pin_notice[0]``, carried seven hold buffers although the same D pin had +35.9 ps of
   hold at FF in sign-off.

The fix
-------

Each change works on one cause, in the clock tree stage (``6_cts``) and the stages after:

- Causes 3 and 4 are removed where they arise. Behind the tree, the chains are stitched
  again so that each passes through the flops of one clock net before it moves on to the
  next; the nets follow the strips of the placement stitch, so the chains keep their count,
  balance, ports and the reset synchronizer pair (977 of 16,112 links of the final revision
  change clock net). Each SRAM's clock buffer hangs two levels above its nearest leaf.
- Cause 5: hold is repaired only where an end misses the margin (``repair_hold``, a hook in
  ``tools/``).
- Cause 6: ``10_eco`` is now the last stage of every layout. On its own extraction, with the
  reference register that the routed wires give, it repairs setup to 25 ps and hold to 7 ps
  where they miss, and routes the changed nets again.
- Cause 3's granularity stays: an end that misses by a little still gets a whole buffer.

Attempts
--------

All attempts started from the 1.0 placement (``5_place``, unchanged), ran the clock tree
stage to the last stage on the working tree over 53dd022, and were judged on the flow's own
routed timing (SS setup, FF hold) before any sign-off. Rows are in ``runs.csv``.

=====  ==========================================  =================  =================  =================
Run    Change                                      Hold buffers       Setup at SS, flow  Hold at FF, flow
                                                   base / final       base / final       base / final
=====  ==========================================  =================  =================  =================
1.0    none                                        10,598 / 12,566    +23.5 / +10.5      +5.9 / +5.3
A      scan chains ordered along the tree          not run / 9,716    not run / +21.4    not run / +9.2
B      A, SRAM clock one level above its leaf      5,660 / 7,506      +23.8 / +7.3       +6.8 / +6.9
C      B, hold repaired only where ends miss       4,498 / 6,002      +26.5 / +6.7       +3.5 / +5.1
D      C, SRAM clock two levels above its leaf     2,447 / 3,021      +21.3 / +23.8      +1.3 / -2.2
E      D, routed repair of hold to 5 ps            2,463 / 3,070      +21.3 / +23.8      +5.2 / +4.9
F      E, setup to 25 ps at global route           not counted        +26.0 / +13.0      +7.1 / +7.1
G      E, routed repair of setup to 25, hold to 7  2,502 / 3,110      +25.2 / +25.2      +7.0 / +7.0
=====  ==========================================  =================  =================  =================

B's and C's final revision lost setup at ``in_valid[28]`` to ``pin_notice[0]``, the port
path that binds it; D, with the SRAMs clocked earlier, gained it back, but hold missed at
port registers once routed (cause 6), which E's routed repair cured except for 0.1 ps. E's
base revision stayed 2.2 ps under 1.0's +23.5 ps at a path of 20 gates from a gated
register in ``u_compare``. F repaired setup to 25 ps at global route instead, which cost the
final revision 11 ps at its port paths once routed, and was dropped. G is ed6820b, and a
clean ``make finish`` of that commit on 7 threads gave the same layouts.

G at sign-off
-------------

The layouts of ed6820b were built by a clean ``make finish REV=base`` and ``REV=final`` at 7
threads, the same as attempt G, and read by ``signoff run signoff/jiaxing_sch.toml -D
rev=REV -j 4 --only slack,electrical,clocks`` and ``--only power``. Slack and electrical
passed in both revisions (36 of 36 and 13 of 13 items). The worst slack of each corner, from
sign-off's reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

================  =============  =============  =============  =============
Corner            Setup, base    Hold, base     Setup, final   Hold, final
================  =============  =============  =============  =============
SS                +40.6 ps       +19.0 ps       +32.5 ps       +19.0 ps
FF                +192.2 ps      +5.6 ps        +182.0 ps      +5.8 ps
1.0, worst        +23.5 ps       +5.9 ps        +14.9 ps       +5.1 ps
================  =============  =============  =============  =============

Hold in ``shift`` equals that of ``func`` at each corner. The flow read +7.0 ps of hold at FF
in both revisions, 1.2 to 1.4 ps above sign-off, and +25.2 ps of setup at SS, 7 to 15 ps
below it. Power on the workload at TT was 285.41 mW (base) and 287.24 mW (final), against
286.34 and 288.21 mW in 1.0.

The clocks check passed in both revisions (10 of 10 items). Clock slew at TT was 24.5 ps
(base) and 27.9 ps (final), within the 45 ps of release 1.1, and the port registers lay at
most 16.4 and 18.3 ps from the mean arrival. The mean arrival at SS rose by 3.6 ps in the
final revision, as "Clock tree for release 1.1: the SRAM feeds, and the slew aim" gives.

Not done
--------

- A hold buffer is never taken out once a later stage finds it unneeded; the routed repair
  only adds. The 2 ps of spare hold that the granularity leaves at most ends stay.
- Scan links still change clock net where a chain leaves one net for the next (977 links in
  the final revision), and nets are joined by their centres, not by where their trees part.
- The throw-away scripts that split the buffers by what they feed, and that read the ends
  before and after repair, are not kept in the repository.
