Spare cell placement
====================

Release 1.3 places 60 clusters of 16 spare cells in both revisions ("Jiaxing-SCH plan",
Spare cells). The spare step runs in the global placement stage after the scan stitch,
and the floorplan check measures the result on the placed and routed DEFs. This record
gives the runs that decided the step, and the figures of the layouts.

First run
---------

The first version of the step sampled every fourth row by counting row segments in order
of height. North and south of the keep-out band, the SRAM columns cut each row into four or
five segments, so every fourth segment was always the same one, west of the SRAMs, and the
rows east of the SRAMs were never sampled. The step then believed the grid covered the die,
and placed 54 clusters of a 20-cell mix (32 on an 18 um grid, 22 added). The floorplan
check, written from the plan and run on the placed DEF of the base revision, found it:

.. code-block:: text

   floorplan: spares: 54 clusters of 20 cells, 1080 spare cells of 153.53 um2 in all, worst distance 44.34 um
   FAIL spare-distance: ... 23917 cells more than 20.0 um from a cluster centre

The same run showed the spare flops' clock pins unconnected: the step tied only pins of
signal use, and a flop's CLK pin has clock use.

Fix
---

The step now samples the rows whose index (height over row height) is a multiple of four,
in every segment, and ties every input but the supplies. With the whole free area sampled,
a grid of 18 um whose stop was also 18 um needed 84 clusters: every grid point moved by a
fraction of a micron onto a free sample opened a hole just over 18 um, and the step filled
each. The grid pitch went to 17 um with the stop at 18.5 um, which gave 60 clusters, 50 on
the grid and 10 added, and the mix went to 16 cells so that the spares stay near 1% of the
cells (review finding S2 of "Design review", Spare cell review).

.. code-block:: text

   flow: spares: 18333 free sample points
   flow: spares: 50 clusters on the grid, 10 added, worst site 18.4 um from a centre
   flow: spares: 60 clusters of 16 cells, 960 cells, 132.1 um2

Figures
-------

The floorplan check on the routed layouts of 7462309 (``make finish`` at 7 threads):

==========================================  ==================  ==================
Figure                                      Base                Final
==========================================  ==================  ==================
Clusters, cells a cluster                   60, 16              60, 16
Spare cells, area                           960, 132.09 um2     960, 132.09 um2
Worst distance, cell to cluster centre      18.98 um            18.96 um
Standard cells measured                     92,145              101,445
Spare inputs on their own cluster's tie     2,100 of 2,100      2,100 of 2,100
Spare outputs on no net                     840 of 840          840 of 840
Spares in an SRAM halo, keep-out or patch   0                   0
Spare flops left out of the chains          180                 180
==========================================  ==================  ==================

The worst cells are ``rebuffer11251`` (base) and ``g_in[14].u_qstate._0466_`` (final),
each 19.0 um from the centre of cluster 36. The spares' leakage at TT is 1.23 uW (20.5 nW a cluster), from
the router's power report on the 960 spare instances of the final revision with their
inputs at the ties: the scan flops take 2.8 nW each, the buffers 1.3 to 2.3 nW and the
ties about 2 pW.

The whole sign-off of that base layout (``signoff run signoff/jiaxing_sch.toml -D rev=base
-j 6``, before the testbench of release 1.3 was complete) passed every check of the layout
with the spares in: lvs, equiv (6 of 6, the spare flops drive no compared point), gatesim
(24 of 24), slack, electrical, clocks, placement, structure, drc and ir. It failed bench,
coverage, goals and record only because the testbench did not build at that moment.
