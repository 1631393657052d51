First placement of both revisions
=================================

Both revisions were built with ``make place REV=base`` and ``make place REV=final`` from
the RTL with G = 1: synthesis at the slow corner (SS, LVT and SLVT), the outline from the
final netlist, floorplan, taps and power grid, scan flops, global placement with the 16
scan chains stitched, and detailed placement after design repair. Timing was then read at
the slow corner with 5% derates (10% on the SRAM), 25 ps of setup uncertainty, ideal
clocks and wires estimated from the placement. The SRAM has a typical view only, so every
path through it is an estimate.

Not run: the clock tree, routing, hold, the fast corner, the ``shift`` mode and sign-off.

Outline
-------

The outline was computed from the final netlist's cell and macro area for 58%
utilization of the core, with a core margin of 1.08 um:

.. list-table::
   :header-rows: 1

   * - Revision
     - Die
     - Cells and macros over the core
     - After placement
   * - final
     - 145.584 x 181.980 um
     - 57.9%
     - 65%
   * - base (same die)
     - 145.584 x 181.980 um
     - 54.4%
     - 61%

Placement adds the scan flops (0.073 um2 more per flop), taps, end caps, a tie cell for
each tied SRAM pin and the repair buffers.

Cells per unit after synthesis
------------------------------

Synthesis optimizes across unit borders and then groups the cells back into their units.
Cells that it leaves in the top level are counted under ``top``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Base cells
     - Base registers
     - Final cells
     - Final registers
   * - ``g_in[*].u_intake``
     - 11,421
     - 3,648
     - 11,999
     - 3,808
   * - ``g_in[*].u_qstate`` (with ``u_qram``)
     - 17,483
     - 4,096
     - 17,960
     - 4,160
   * - ``u_weights``
     - 25,465
     - 4,608
     - 25,227
     - 4,608
   * - ``g_grp[*].g_used.u_group``
     - 1,893
     - 213
     - 1,889
     - 213
   * - ``u_walk``
     - 3,128
     - 596
     - 3,144
     - 596
   * - ``u_compare``
     - 1,227
     - 50
     - 1,197
     - 50
   * - ``u_match``
     - 8,081
     - 1,348
     - 6,431
     - 1,444
   * - ``u_regs``
     - 1,854
     - 226
     - 1,874
     - 226
   * - ``g_limit.u_limit``
     -
     -
     - 2,154
     - 1,056
   * - ``u_sync``
     - 3
     - 2
     - 3
     - 2
   * - ``top``
     - 9,619
     - 0
     - 14,209
     - 0
   * - Total
     - 80,174
     - 14,787
     - 86,087
     - 16,163

The SRAMs (32 in ``u_qstate``) are not counted. SLVT cells were 4.7% (base) and 5.4%
(final) of the synthesized cells.

Placed timing
-------------

.. list-table::
   :header-rows: 1

   * - Revision
     - Cells
     - WNS
     - TNS
     - SLVT share
   * - base
     - 87,142
     - -105.6 ps
     - -6,797 ps
     - 15.5%
   * - final
     - 93,566
     - -137.6 ps
     - -5,482 ps
     - 15.9%

The worst base path runs from the read data of ``g_in[25].u_qstate.u_qram.u_ram``
(240 ps from the clock with the SRAM's 10% derate) through the count update and the
quantizer to ``g_in[25].u_qstate.update_weight[0]``. The worst final path runs from
``u_match.granted[28]`` through the grant count to ``u_regs.grants[31]``. The reports are
``build/REV/reports/5_place_setup.txt`` and ``5_place_setup_ends.txt``.

Timing-driven placement and the SLVT share
------------------------------------------

Timing-driven global placement resizes and buffers, and takes SLVT cells for it. On an
earlier RTL with G = 3 (109,340 synthesized cells), three placements were compared:

.. list-table::
   :header-rows: 1

   * - Global placement
     - WNS
     - TNS
     - SLVT share
   * - not timing-driven
     - -398.0 ps
     - -607,633 ps
     - 6.5%
   * - timing-driven, SLVT buffers and inverters barred
     - -293.6 ps
     - -193,970 ps
     - 9.0%
   * - timing-driven
     - -240.1 ps
     - -25,861 ps
     - 24.7%

The flow keeps timing-driven placement with every SLVT cell free, because the share stays
under the specification's 32%. Later repairs must keep an eye on it, since the 24.7% of
that larger netlist leaves little room.
