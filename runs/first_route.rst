First route of both revisions
=============================

Both revisions were taken from placement to GDS with
``make cts groute route finish REV=base`` and ``REV=final`` at commit 3eb8d7b,
whose RTL is that of 344c8c4, on 8 threads. The stages behind the tree time
the SS and FF libraries as two corners, with the constraints read again once
the tree stands, so that the port delays count from the registers' mean
arrival. Sign-off timing was then run on each final layout with
``signoff run signoff/jiaxing_sch.toml -D rev=REV --only slack,electrical``.
Both revisions pass it. The pictures are ``doc/images/base_9_finish.png`` and
``doc/images/final_9_finish.png``, drawn by
``make picture REV=REV PICTURE_STAGE=9_finish``.

Not run: the rest of sign-off (routing, DRC, LVS, clocks, power, IR drop,
equivalence and the checks of function), the typical corner inside the flow,
and the ECO stage on either revision, which sign-off did not call for.

Results
-------

Setup is the worst slack at SS and hold the worst at FF. Area counts the
standard cells without taps and fill. Overflow is the router's own, against
the tracks that exist.

.. list-table::
   :header-rows: 1

   * - Revision
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - base
     - clock tree
     - +4.7
     - 0
     - +5.4
     -
     -
     - 98,873
     - 13,359.9
   * - base
     - global route
     - +18.5
     - 0
     - +7.0
     - 0
     -
     - 98,564
     - 13,366.0
   * - base
     - route and fill
     - +25.3
     - 0
     - +5.7
     - 0
     - 0
     - 98,564
     - 13,366.0
   * - base
     - sign-off
     - +31.5
     - 0
     - +5.5
     -
     -
     -
     -
   * - final
     - clock tree
     - -0.8
     - -1.4
     - +5.0
     -
     -
     - 106,216
     - 14,484.5
   * - final
     - global route
     - +2.6
     - 0
     - +6.7
     - 0
     -
     - 105,735
     - 14,480.1
   * - final
     - route and fill
     - +26.1
     - 0
     - +5.7
     - 0
     - 0
     - 105,735
     - 14,480.1
   * - final
     - sign-off
     - +35.4
     - 0
     - +5.4
     -
     -
     -
     -

Sign-off's electrical check passed with 13 of 13 items on both revisions.
The SLVT share is 8.0% (base) and 7.7% (final), against 13.4% and 13.9% after
placement, because repair swaps cells back to LVT where slack allows. scan_en
still drives one buffer at its port. The routes are 677,109 um (base) and
698,517 um (final) long, with about a million vias each, on M2 to M7.

Global routing keeps a quarter of each layer's tracks in reserve. The final
route uses 4,784 tracks of that reserve on 4,238 gcell edges (base 4,843 on
4,103). Nearly all of them are horizontal and lie between x = 50 and 58 um,
over the easternmost SRAM column, where M1 to M4 are blocked and only M6 runs
east to west over the whole height of the die. No edge lacks tracks, and
detailed routing ended with zero violations.

Clock tree
----------

One tree is built for ``clk``, from BUFx4 to BUFx12f cells under a BUFx16f
root, with the clock wires priced on M5. The SRAMs' ``rclk`` and ``wclk`` are
taken off the clock net before the tree is built, since the tree builder
would give them a macro tree of their own. Each SRAM then gets a BUFx12f at
its pins, fed by the net that feeds the nearest leaf buffer of the
free-running tree, so that it is clocked with the flops around it. A first
version took the nearest leaf of any kind, and hung SRAM 0 behind a clock
gate. The free-running tree is now traced from the port through buffers
alone.

``scripts/check_clock_tree.tcl`` measures the arrival at every register
clock pin after ``6_cts``, midway between early and late, at SS, TT and FF.
Port registers are those that take an input port's data or drive an output
port. The limit is sign-off's ASAP7 rule, the larger of 5% of the period and
30 ps (42.6 ps).

.. list-table::
   :header-rows: 1

   * - Revision
     - Corner
     - Mean insertion (ps)
     - Skew (ps)
     - Port registers
     - Port register furthest from the mean (ps)
     - SRAM clock pin furthest from the mean (ps)
   * - base
     - SS
     - 256.6
     - 28.8
     - 1,260
     - 17.7
     - 16.5
   * - base
     - FF
     - 153.3
     - 24.0
     - 1,260
     - 13.0
     - 13.2
   * - final
     - SS
     - 246.0
     - 24.7
     - 1,803
     - 10.8
     - 14.8
   * - final
     - FF
     - 150.3
     - 19.5
     - 1,803
     - 7.1
     - 8.8

The check fails on ``tests/cases/clock_tree_skewed.def``, whose port register
is clocked through six more buffers, and on a tree whose spread passes a
tightened ``SKEW_LIMIT_PS``, as ``tests/check_scripts.sh`` shows.

Worst paths and what was done
-----------------------------

Sign-off's worst setup path in the final revision runs from
``u_walk.partial[43]`` to ``u_walk.total_hold[0]`` (+35.4 ps), and in the base
revision from ``u_walk.partial[15]`` to ``u_walk.total_hold[2]`` (+31.5 ps).
The worst hold paths are scan links into the queue state at FF (+5.4 and
+5.5 ps). The flow's own last figures were within 10 ps of sign-off's.

The first routed layouts could not be timed by sign-off. The SRAM clock
buffers were named from the SRAMs' escaped names, and the backslashes made
its SPEF unreadable (STA-1670). The names are now plain.

Sign-off also wants a buffer between every port and the logic, so
``6_cts`` now runs ``buffer_ports`` first. That put the final revision's
input paths one buffer longer, and the routed layout then missed setup at
``g_in[5].u_intake.pin_notice[*]`` from ``in_valid[5]``::

    g_in[5].u_intake.pin_notice[5]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1031.7 1038.3   -6.6 (VIOLATED)

The path held nine hold buffers in series, shared with other ends, and the
same end had 42 ps of hold slack at FF. Setup repair at global route now aims
15 ps past zero, which takes such chains apart where setup needs it. Hold
repair then pads less.

.. list-table::
   :header-rows: 1

   * - Final revision
     - WNS at global route (ps)
     - WNS routed (ps)
     - Hold WNS routed (ps)
     - Cells
     - Area (um2)
   * - setup repaired to 0 ps at global route
     - +0.4
     - -6.6
     - +6.5
     - 107,432
     - 14,594.0
   * - setup repaired to 15 ps at global route
     - +2.6
     - +26.1
     - +5.7
     - 105,735
     - 14,480.1

On an earlier final RTL, setup repair behind the tree reached -9.8 ps in
129 s with ``-skip_pin_swap`` and +1.0 ps in 33 s without it, so the
stages let repair rebuild small cones of logic.

Run time
--------

Times are for the final revision on 8 threads, each stage run alone.
Synthesis and placement together take about two minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``6_cts``
     - 78 s
   * - clock tree check
     - 14 s
   * - ``7_global_route``
     - 62 s
   * - ``8_route``
     - 36 s
   * - ``9_finish``
     - 15 s
   * - GDS merge
     - 32 s
   * - sign-off, slack and electrical
     - 12 to 13 min

Open problems
-------------

- Hold buffers are about 9% of the cells (8,857 in base, 9,082 in final),
  mostly on scan links and SRAM inputs, and hold closes by 5.4 ps at FF.
- The router warns that the 32 stacked SRAMs abut in pairs, with pins or
  obstructions too near (DRT-9957). Its own check counts no violation, but
  sign-off's routing, DRC and LVS checks have not yet been run on it.
- The flow leaves scan_en free at the functional period, so paths from it to
  the clock gates' test enables stand among the flow's worst ends while
  sign-off does not time them in ``func``.
- ``make eco`` was tried only on a copy of the final layout with a forced
  40 ps setup target, where it resized 94 cells and rerouted 263 nets without
  violations in 31 s.
