Monitor access through the keep-out
===================================

The chip places its process and thermal monitor in the block's 24 x 24 um keep-out. Until
this change the abstract was written with every occupied layer obstructed over the whole
block, the keep-out included, and the block's M5 to M7 wiring crossed the keep-out
everywhere, so the chip could neither place the monitor nor route to it.

Failing case
------------

``scripts/check_monitor_access.tcl`` reads the block's abstract into an empty top, places
the block and a 20 x 20 um stand-in monitor (``tests/cases/monitor/monitor.lef``) centred in
the keep-out, and routes four nets from top pins on M8 and M9 to the monitor's M4 pins. On
the abstract of the final revision as it was delivered before (layout inputs as e17b0e3):

.. code-block:: text

   monitor-access: overlap on M4: block obstruction 17.280 17.280 163.296 199.800 covers 58.368 98.544 78.368 118.544 of the monitor
   FAIL placement: 8 block shapes overlap the monitor
   monitor-access: violations: 8 Cut Short / 1 Cut Spacing / 28 Lef58EolKeepOut / 31 Short
   FAIL routing: 4 of 4 nets routed, 68 violations
   FAIL top-wires: 52 top wire shapes over the block outside the keep-out on M1 to M4 or the access patch on M5 to M7
   monitor access: FAIL (placement, routing, top-wires)

The overlaps are the four device layers and M1 to M4 (coordinates are the top's, with the
block at 17.28 um). The routed layout of that revision had 529 signal and clock nets on M5
to M7 over the keep-out.

Choice of the access patch
--------------------------

The chip reaches the monitor from M8 and M9, so the block must leave a place on M5 to M7
where via stacks can come down. The signal and clock nets on M5 to M7 were counted in 4 x 4
um squares over the keep-out in both routed layouts. The south-east square, at the
keep-out's east edge and 8 um above its south edge, carried the fewest in both revisions
(61 nets in the final revision, 78 in the base revision), against up to 188 and 180 in the
keep-out's west half.

A first trial reserved an 8 x 8 um patch centred at half the height at the east edge. It
took a third of the M6 tracks over the keep-out's east part, and M6 is the only horizontal
layer there. The base revision's global route then ended at -124 ps, on a queue-state net of
input 23 that the router sent around the keep-out, with 491 tracks of overflow left by the
incremental route. The routing obstructions of that trial also barred the supply nets, so
the router counted ten shorts on the straps. The patch was cut to the one 4 x 4 um square,
and its obstructions were set to bar signal and clock nets only (EXCEPTPGNET in the DEF).

=============================  =================  =================
Layout (this session)          base               final
=============================  =================  =================
8 x 8 um trial, global route   -123.9 ps          -2.8 ps
4 x 4 um patch, global route   -3.4 ps            +5.4 ps
4 x 4 um patch, routed         0 violations       0 violations
=============================  =================  =================

Both rows used the clock tree of b9029b0. The final layouts use the clock tree of the next
record ("Clock slew at the register pins"), and their figures are in the run table.

Checks
------

The floorplan check now holds the reservation: ``access-blockage`` wants M5, M6 and M7
obstructions over the patch, and ``access-wires`` fails on any wire or via of a signal or
clock net on M5 to M7 in the patch. On the routed final DEF from before the change:

.. code-block:: text

   FAIL access-blockage: routing blockages over the access patch on M5, M6, M7: missing or misplaced on M5, M6, M7
   FAIL access-wires: 91 signal nets and 2 supply nets on M5 to M7 in the access patch (_00554_ on M7, _01134_ on M5, _04995_ on M6, _12841_ on M5)

That run used the first 8 x 8 um patch geometry; the check's cases
``floorplan_access_wire`` and ``floorplan_access_blockage`` keep the failure in
``tests/check_scripts.sh``. On the new layouts both checks pass:

.. code-block:: text

   PASS access-blockage: routing blockages over the access patch on M5, M6, M7: all cover it
   PASS access-wires: 0 signal nets and 2 supply nets on M5 to M7 in the access patch

With the new abstract of the final revision, ``make monitor-access`` passes:

.. code-block:: text

   PASS placement: 0 block shapes overlap the monitor
   PASS routing: 4 of 4 nets routed, 0 violations
   monitor-access: vias of sense_clock in the access patch, block coordinates: VIA78 (59.216 91.156), VIA67 (59.216 91.152), VIA56 (59.244 91.152), VIA45 (59.244 91.116)
   PASS top-wires: 0 top wire shapes over the block outside the keep-out on M1 to M4 or the access patch on M5 to M7
   monitor access: PASS

and ``make monitor-access-broken``, which closes the keep-out in a copy of the abstract,
fails on placement, routing and top wires as above.

What is not checked
-------------------

The access check trusts the abstract. That the layout keeps the patch free is shown by the
floorplan check on the routed DEF, not by the access check. The monitor's supply current
is not in the block's IR-drop analysis. The stand-in monitor has four signal pins; a real
monitor's pin count and positions are not known to the block.
