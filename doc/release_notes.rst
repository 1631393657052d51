Jiaxing-SCH release notes
=========================

Release 1.3
-----------

Release 1.3 hands over new layouts of both revisions, built afresh from the RTL, with the
same die, pins, monitor keep-out, access patch and SRAM places as releases 1.1 and 1.2. The
ERROR_INPUTS register of release 1.2 now stands in the RTL, and the layouts carry 60
clusters of spare cells for later metal-only changes. The final revision's walk candidate
is now scored from the unmasked weights ("Jiaxing-SCH interface", Masked weights and
Candidates): with the masked sum, a lone flow beside two inputs that took turns under the
limit rule lost its line rate. The ports, registers and the base revision's function are
those of release 1.2.

Release 1.3 is commit 77541bb. Its release run, one ``make signoff RELEASE=1`` in a clean
clone of it, passed the project's 39 steps and gave SIGNOFF PASS under ``--release`` in both
revisions, in 3,935 s (479 s of layouts and checks, then 1,794 s and 1,609 s of whole
sign-off), and is recorded in ``runs/release.rst``. ``.ci/run`` took 1,202 s at 246d6dc.
Its layouts are those signed off at 20f6383 (final) and 246d6dc (base), byte for byte.

Note that the final revision's function differs from 1.2's in one case: when the limit
rule has masked pairs, the walk candidate is scored from the unmasked weights, so the
decisions of 1.2 and 1.3 can differ from the first slot with a mask set and the walk
enabled. A chip-level model written for 1.2 must take the walk's gain from w on both sides
to match 1.3.

What changed
~~~~~~~~~~~~

- ``rtl/`` and ``tb/`` hold the ERROR_INPUTS register and its bench runs, as the 1.2 ECO's
  patches had them. The ECO's files stay in ``eco/`` and run at 1fc6748.
- The final revision's ``sch_weights`` holds a current port without the mask for the
  walk's sum (128 flops), and the walk port is held without the mask. The final revision
  synthesizes to 87,254 cells, and its scan chains grow to 1,019 flops. The base
  revision's netlist is that of the ERROR_INPUTS RTL, 80,957 cells, with chains of 923.
  The run ``limit_rate`` of the bench goes on with the lone-flow case ``limit_lone``
  ("Walk candidate on unmasked weights").
- 60 clusters of 16 spare cells (960 cells, 132.1 um2), placed by the flow after global
  placement, tied and fixed, on no scan chain ("Jiaxing-SCH plan", Spare cells;
  "Jiaxing-SCH integration notes", Spare cells).
- The clock tree aims at 48 ps of slew in place of 35, the tree builder and the setup
  repairs hold ``scan_en`` low, the final revision's tree is built without the data paths,
  and the routed repair aims setup at 36 ps and pads the SRAM inputs' hold further ("Clock
  tree, hold buffers and setup of the new base layout").
- The flow's stage reports hold ``scan_en`` low as sign-off does, and the router times
  each gate input alone, which took the flow's setup gap to sign-off at SS from -5.9 to
  -0.3 ps ("Flow timing against sign-off on the routed base layout").
- Every scan chain has a new order: a test pattern set of 1.2 does not fit 1.3.

1.2 against 1.3
~~~~~~~~~~~~~~~

1.2 figures are from one whole sign-off of each revision's ECO at 450bdd2 (the figures of
its release run); 1.3 figures are from the whole sign-off of the final revision at 20f6383
and of the base revision at 246d6dc (``--record``, SIGNOFF PASS in both, "Walk candidate on
unmasked weights"), with counts by ``scripts/check_hold_buffers.py`` and the floorplan
check. The release run gave the same layouts and the same sign-off figures.

==================================  ===============  ===============  ===============  ===============
Figure                              1.2 base         1.3 base         1.2 final        1.3 final
==================================  ===============  ===============  ===============  ===============
Synthesized cells                   80,891 + ECO     80,957           87,222 + ECO     87,254
Cells and SRAMs, without fill       93,952           90,631           100,600          98,890
Of them spare cells                                  960                               960
Hold buffers                        2,530            2,007            3,181            2,951
Clock tree buffers                  1,425            919              1,181            1,180
Cell area, sign-off                 13,022.8 um2     12,819.9 um2     14,085.3 um2     14,119.7 um2
Power on the workload at TT         285.60 mW        284.26 mW        287.45 mW        287.50 mW
Setup at SS                         +34.0 ps         +41.4 ps         +26.7 ps         +43.2 ps
Hold at FF                          +4.9 ps          +6.0 ps          +5.5 ps          +5.7 ps
Clock slew at TT                    28.1 ps          40.8 ps          29.3 ps          34.0 ps
Mean clock arrival at SS            281.2 ps         259.0 ps         295.1 ps         267.1 ps
Static IR drop                      2.72%            2.72%            2.72%            2.72%
SLVT share                          8.7%             3.7%             8.2%             5.7%
Scan chains                         16 x 923         16 x 923         16 x 1,011       16 x 1,019
Mutants caught, all and control     28, 19           28, 19           29, 19           29, 19
==================================  ===============  ===============  ===============  ===============

The spare cells draw 1.2 uW of leakage in each revision. The clock tree's share of the
power (sign-off's ``clock_power_mw``) is 7.91 mW (base) and 9.08 mW (final), against 9.33
and 9.24 mW in release 1.1.

Open in release 1.3:

- The tests that release 1.0 left open for the surviving mutants are not in the bench
  yet. The draws of this release leave the SRAM read enable held during the sweep and the
  walk offset of value 27 (both revisions), and in the base draw the clock-gate reset on a
  queue-state stage and the egress stop register loaded every cycle.
- The final revision's power on the workload is 0.05 mW above 1.2's, more than the spares'
  own 1.2 uW.
- No metal-only change has been tried on the spares yet (review finding S8).

Release 1.2
-----------

Release 1.2 hands over both revisions with one new register, ERROR_INPUTS at 0x0034, made
as an ECO on the routed layouts of release 1.1. Bit i is set at the edge at which ERRORS
counts a dropped arrival or departure of input i, and a write clears the bits written as
1; a set and a clearing write of one bit at one edge leave it set ("Jiaxing-SCH
interface", Registers and Meetings on one resource). Nothing else changes at the ports or
registers, and the die, pins, monitor keep-out, access patch and SRAM places are those of
1.1.

Release 1.2 is commit 1fc6748. Its release run, one ``make signoff RELEASE=1`` in a clean
clone of it, passed the project's 69 steps and gave SIGNOFF PASS under ``--release`` in the
ECO configuration of both revisions, in 5,034 s (651 s of layouts and checks, then 2,154 s
and 2,078 s of whole sign-off), and is recorded in ``runs/release.rst``. ``make ci`` took
1,231 s.

What changed
~~~~~~~~~~~~

- The RTL, testbench, constraints and layout flow of 1.1 are as they were. ``make finish``
  still builds the 1.1 layouts.
- ``eco/rtl.patch`` adds the register to ``sch_regs``; ``eco/tb.patch`` adds it to the
  reference model and adds the runs ``error_inputs`` and ``error_inputs_full``, which
  follow ``errors`` in its run, since sign-off takes at most 12 runs of the bench. make
  applies both to a copy in ``build/eco/src``, whose synthesis is the equivalence
  reference.
- ``eco/error_inputs.tcl`` runs on the end of ``10_eco``: 64 new scan flops and their
  logic, placed in free sites and in place of fill next to the logic they join, the new
  flops on the clock leaves of their neighbours and four to each scan chain, the touched
  nets routed again with the wires of the other nets held, hold repaired on the new nets,
  fill, DEF, netlist and parasitics. No cell of 1.1 moved or was removed, and none was
  resized. The drop flags feed the error count's adder in the order that the patched
  RTL's synthesis gives them, so that the equivalence check can decide the count.
- ``signoff/jiaxing_sch_eco.toml`` is the ECO's sign-off configuration, with the locked
  limits, a ``[frozen]`` table on the 1.1 layout (ports, pins, pin order, outline and
  placement kept) and bounds of twice the estimate on the cells added and resized and on
  the nets routed again. ``make signoff`` builds the 1.1 layouts, the ECO of each revision
  and its views and checks, and runs this configuration for each revision.
- The scan chains grow to 923 (base) and 1,011 (final) flops. The new flops' places are in
  "Jiaxing-SCH integration notes", Scan; a test pattern set of 1.1 does not fit 1.2.
- ``ahb_hwdata[31:16]``, unread in 1.1, drive an input buffer each.

1.1 against 1.2
~~~~~~~~~~~~~~~

1.2 figures are from one whole sign-off of each revision's ECO at 450bdd2 (``signoff run
signoff/jiaxing_sch_eco.toml -D rev=REV -j 8 --record``, SIGNOFF PASS in both), with cell
counts by ``scripts/check_hold_buffers.py``; 1.1 figures are from its release run at
6107950 ("ERROR_INPUTS: the ECO of release 1.2").

==================================  ===============  ===============  ===============  ===============
Figure                              1.1 base         1.2 base         1.1 final        1.2 final
==================================  ===============  ===============  ===============  ===============
Cells and SRAMs, without fill       93,637           93,952           100,244          100,600
Cells added, resized, moved                          315, 0, 0                         356, 0, 0
Nets routed again                                    860                               830
Cell area, sign-off                 12,975.5 um2     13,022.8 um2     14,033.1 um2     14,085.3 um2
Power on the workload at TT         285.41 mW        285.60 mW        287.24 mW        287.45 mW
Setup at SS                         +40.6 ps         +34.0 ps         +32.5 ps         +26.7 ps
Hold at FF                          +5.6 ps          +4.9 ps          +5.8 ps          +5.5 ps
Clock slew at TT                    24.5 ps          28.1 ps          27.9 ps          29.3 ps
Mean clock arrival at SS            280.2 ps         281.2 ps         293.6 ps         295.1 ps
Static IR drop                      2.72%            2.72%            2.72%            2.72%
SLVT share                          8.7%             8.7%             8.2%             8.2%
Scan chains                         16 x 919         16 x 923         16 x 1,007       16 x 1,011
==================================  ===============  ===============  ===============  ===============

Open in release 1.2, listed in ``signoff/pending``: setup at SS is 6.6 ps (base) and 5.8 ps
(final) below 1.1's, where the ECO was to give at most 2 ps, and hold at FF is +4.9 ps in
the base revision, under the 5 ps asked. Every sign-off limit is met.

Release 1.1
-----------

Release 1.1 hands over the same two revisions with the same RTL, testbench, die, pins,
monitor keep-out, access patch and SRAM places as release 1.0, and new layouts: a quarter
of 1.0's hold buffers, more setup margin, and less power. Release 1.1 is commit 6107950;
its release run, one ``make signoff RELEASE=1`` in a clean clone of it, gave SIGNOFF PASS
under ``--release`` in both revisions in 3,949 s (456 s of layouts and the project's 37
checks, then 1,778 s and 1,659 s of whole sign-off), and is recorded in
``runs/release.rst``. ``make ci`` took 922 s.

Open in release 1.1: the mean clock arrival at SS is 3.6 ps (final) and 1.9 ps (base) above
1.0's, listed in ``signoff/pending`` ("Clock tree for release 1.1: the SRAM feeds, and the
slew aim").

What changed
~~~~~~~~~~~~

Only the layout flow from the clock tree stage on ("Hold buffers: analysis and recovery
for release 1.1", "Clock tree for release 1.1: the SRAM feeds, and the slew aim"):

- The scan chains are stitched again behind the clock tree, so that each passes through the
  flops of one clock net before it moves on. The chain count (16), lengths (919 and 1,007)
  and ports are those of 1.0, but the order of the flops in each chain is new: a test
  pattern set of 1.0 does not fit 1.1. The order is in
  ``build/REV/reports/scan_chains_cts.txt`` ("Jiaxing-SCH integration notes", Scan).
- Each SRAM's clock buffer is fed from two levels above its nearest leaf buffer, so that the
  SRAM is clocked with the flops that write it or a little before them.
- Hold is repaired only where an end misses its margin.
- ``10_eco`` is the last stage of every layout, and the views are written from it: on the
  routed layout's own extraction it repairs setup to 25 ps and hold to 7 ps where they miss.

1.0 against 1.1
~~~~~~~~~~~~~~~

1.0 figures are from its release run at 3eb5251 (``runs/release.rst``), except the power
split and the insertion delay. 1.1
figures are from the layouts of ed6820b (the flow of release 1.1; a clean ``make finish``
of both revisions at 7 threads): counts by ``scripts/check_hold_buffers.py``, setup and
hold, clock slew and insertion by ``signoff run --only slack,electrical,clocks``, power by
``signoff run --only power``; the same checks read the 1.0 layouts rebuilt from 3eb5251 for
the insertion delay and the power split.

==================================  ===============  ===============  ===============  ===============
Figure                              1.0 base         1.1 base         1.0 final        1.1 final
==================================  ===============  ===============  ===============  ===============
Hold buffers                        10,598           2,502            12,566           3,110
Clock tree buffers (``clkbuf*``)    1,425            1,425            1,181            1,181
Cells and SRAMs, without fill       101,524          93,637           109,596          100,244
Cell area, sign-off                 13,640 um2       12,975 um2       14,789 um2       14,033 um2
Power on the workload at TT         286.34 mW        285.41 mW        288.21 mW        287.24 mW
Of it outside the SRAM model        31.41 mW         30.48 mW         33.29 mW         32.33 mW
Setup at SS                         +23.5 ps         +40.6 ps         +14.9 ps         +32.5 ps
Hold at FF                          +5.9 ps          +5.6 ps          +5.1 ps          +5.8 ps
Clock slew at TT                    36.0 ps          24.5 ps          27.1 ps          27.9 ps
Mean insertion at SS                278.3 ps         280.2 ps         290.0 ps         293.6 ps
==================================  ===============  ===============  ===============  ===============

The SRAM model is the memory's typical Liberty, 206.9 mW on the workload in each revision
and release, and 1.5 mW a macro from the sign-off configuration, 48 mW: 254.9 mW in all,
sign-off's ``macro_power_mw``. The part outside it is ``power_mw`` less that. Summed by
instance from sign-off's power table, the hold buffers fell from 1.50 to 0.49 mW in the
final revision and from 1.30 to 0.41 mW in the base revision, and combinational power
(sign-off's ``combinational_power_mw``, hold buffers included) from 8.51 to 7.51 mW and
7.95 to 7.06 mW. The clock tree's share stayed at 9.24 mW (final) and went from 9.36 to
9.33 mW (base).

Release 1.0
-----------

Release 1.0 hands both revisions of the block, ``base`` and ``final``, to chip
integration: the same die of 146.016 x 182.520 um, the same 1,309 signal pins, the same
monitor keep-out and the same 32 SRAM places, with the final revision adding the
exhaustive-service limit rule ("Jiaxing-SCH interface", Limit registers).

Release 1.0 is the commit that adds these notes. Its RTL, constraints, flow and sign-off
configuration are those of 168472e, where one ``make signoff`` from a clean clone signed
off both revisions; the commits since change only documents, run records, pictures and the
option that runs the whole sign-offs with the release bars. The release runs, one whole
sign-off of each revision with ``--release`` at the release commit, are recorded in
``runs/release.rst``, and the README names the commit and their verdicts.

What the hand-off holds
-----------------------

No view is committed. Each is rebuilt from the repository, and ``make views REV=base`` and
``make views REV=final`` write them into ``build/REV/views/`` from the revision's routed
layout. The cell is ``jiaxing_sch`` in both revisions.

===============================  ===========================================================
View                             File
===============================  ===========================================================
GDS                              ``jiaxing_sch.gds``, the SRAMs as empty cells
                                 ``fakeregfile_32x46`` to be merged with the memory's layout
LEF abstract                     ``jiaxing_sch.lef``, with the monitor keep-out open on M1 to
                                 M4 and the access patch open on M5 to M7
Netlist                          ``jiaxing_sch.v``, with scan chains, clock tree and port
                                 buffers
Parasitics                       ``jiaxing_sch.spef``
Constraints                      ``jiaxing_sch_func.sdc`` and ``jiaxing_sch_shift.sdc``
Timing models                    ``jiaxing_sch_MODE_CORNER.lib`` for ``func`` and ``shift``
                                 at ``slow`` (SS), ``typical`` (TT) and ``fast`` (FF), each
                                 written in a session with only its own corner loaded
===============================  ===========================================================

With the views go the documents that a chip team needs and that the views do not carry:

- "Jiaxing-SCH interface": ports, timing of each interface, registers and behaviour.
- "Jiaxing-SCH integration notes": views, pins and edges, power straps and the block's IR
  budget, clock insertion delay at each corner and how the port budgets count from it,
  reset, AHB, scan chains and modes, the monitor keep-out and its access patch, and the
  SRAM margin.
- "Jiaxing-SCH plan": the floorplan, clocking and margins behind the layout.
- The sign-off configuration in ``signoff/`` and the constraints in ``constraints/``.

How to build it
---------------

The tools that the build needs are listed in the README (Building) and, with their
versions and the step each runs, in ``tools/README.rst``. ``build/`` should be a link to a
folder outside the checkout.

.. code-block:: text

   make signoff RELEASE=1     # both revisions to GDS and views, the project's checks,
                              # and a whole sign-off of each with the release bars
   make views REV=final       # the views of one revision alone, after its layout

In the run at 168472e (``make signoff``, clean clone, 15 cores) the layouts of both
revisions took 672 s side by side at 7 threads each, and the whole sign-offs 4,811 s
(final) and 4,231 s (base) one after the other at 8 jobs; 9,830 s in all
(``runs/closure.rst``). The layouts are repeatable at a fixed thread count: two runs at 7
threads gave byte-identical final DEFs.

Targets and measured figures
----------------------------

Every figure is from ``make signoff`` at 168472e (``runs/closure.rst``), except where the
source names another run.

========================================  ====================  =================  =================  ==============================
Target                                    Requirement           Base               Final              Source
========================================  ====================  =================  =================  ==============================
Setup slack, worst mode and corner        >= 0 at 851 ps        +23.5 ps (SS)      +14.9 ps (SS)      sign-off slack
Hold slack, worst mode and corner         >= 0                  +5.9 ps (FF)       +5.1 ps (FF)       sign-off slack
Cycles per decision                       at most 4             4.000              4.000              sign-off goals
Die area                                  at most 26,651 um2    26,650.8 um2       26,650.8 um2       sign-off goals
Cells after synthesis                     about 80,000          80,891             87,222             sign-off figures
Static IR drop at TT, estimate            at most 3%            2.72%              2.72%              sign-off ir
Port registers from the mean arrival      at most 42.6 ps       18.8 ps            19.4 ps            sign-off clocks
Clock slew at TT                          at most 60 ps         36.0 ps            27.1 ps            sign-off clocks
DRC, LVS                                  clean                 pass               pass               sign-off drc, lvs
Router violations, overflow               0                     0, 0               0, 0               routed check
Lines and branches covered                90%                   100%, 100%         100%, 100%         sign-off coverage
Mutants caught, all and control           85% and 70%           28/30, 18/20       29/30, 19/20       sign-off mutants
Routed netlist against the RTL            equal                 proved             proved             sign-off equiv, ``make equiv``
Power on the workload at TT, estimate     none                  286.3 mW           288.2 mW           sign-off power
Pins on their edges and layers            all                   1,309 of 1,309     1,309 of 1,309     ``make views-check``
Models against the block, SS / TT / FF    within 3 ps           0.54 / 0.38 /      0.80 / 0.46 /      ``make views-check``, 42 arcs
                                                                0.35 ps            0.29 ps            a corner
Monitor reached through the patch         routed, 0 overlaps    pass               pass               ``make monitor-access``
========================================  ====================  =================  =================  ==============================

The checks of the views and of the monitor access are seen to fail on bad inputs in the
same run: ``make views-check-broken`` (a typical model against the slow block) failed
with 39 of 42 arcs beyond 3 ps, and ``make monitor-access-broken`` (the keep-out closed
in the abstract) failed on placement, routing and the top's wires.

What stays unchecked or estimated
---------------------------------

Mutants that survive
~~~~~~~~~~~~~~~~~~~~

In the run at 168472e four mutants of the base revision and two of the final revision
survived the testbench (the run record "Whole sign-off of both revisions" traces each).
Each was traced by reading the RTL; no proof of it finished.

==============================================  ==========  ================================================
Mutant                                          Revisions   Why no test reaches it
==============================================  ==========  ================================================
``sweep_active`` stuck at 1 in an SRAM read     both        The SRAM is then read in every cycle, but only
enable (``sch_qstate``)                                     a read in a pop or an AHB read cycle is used,
                                                            so no port changes. Only power shows it.
Clock-gate reset inverted on a queue-state      base        The gate then opens in every cycle; each
write-back stage (``sch_icg``)                              register behind it is read only under a valid
                                                            flag that is not behind the gate.
``phase_hold[3]`` stuck at 1 on the egress      base        The stop register then follows its sample a
stop register (``sch_match``)                               cycle after phase 3 instead of a slot later;
                                                            grants read it only in phase 0, when both hold
                                                            the same value.
Walk offset of value 27 moving the wrong way    both        Value 27 first moves after 32 x 31 x 30 x 29 =
(``sch_walk``)                                              862,560 slots (3.45 million cycles), far beyond
                                                            the bench's time budget.
==============================================  ==========  ================================================

The final revision's draw set aside one control mutant by the sign-off's rule, without
proof (a change to a RAM's idle pins, unused reads, order of words or scan mode), and
drew another in its place.

Sampled and partial checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

- DRC: the deck ran on 57 of the die's 285 windows in each whole run. A second draw of 57
  windows (``--only drc --seed 2`` at e7bca12) also passed in both revisions; the draws
  may overlap, so at most 114 of 285 windows were checked. Markers in 12 rules that stock
  blocks break too (32,884 base, 32,544 final) are not judged.
- LVS: ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins
  and no device was extracted. The SRAMs count as their LEF pins.
- Equivalence: the routed netlist is proved against the RTL with ``scan_en`` at 0. Scan
  shift is simulated through all 16 chains of the routed netlist instead
  (``make scan-shift``). The sign-off's comparison of the RTL's registers leaves 61 of
  47,954 compare points (base) and 62 of 52,178 (final), the grant counters of the
  matcher, on 20,000 random cycles, not on a proof.
- Coverage leaves out two points of the final revision in ``sch_limit``: the served count
  saturating after 65,535 slots on one pair (262,140 cycles).
- Crossings: paths along the scan chains are not searched, since ``scan_en`` is held at 0.
- One set of RC rules serves the slow and the fast corner.

Estimates that rest on the SRAM model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAM ``fakeregfile_32x46`` has a typical timing view only. Every corner times it
  with the typical tables, derated by 10% late and 10% early, so the slack of every path
  to or from an SRAM is an estimate. The read path binds: a real memory whose
  clock-to-output at SS exceeds about 260 ps (the typical view has 218 ps) breaks setup
  ("Jiaxing-SCH integration notes", SRAM margin).
- Power (286.3 mW base, 288.2 mW final at TT on the workload) takes 255 mW from the SRAM
  model, and the activity comes from a simulation without cell delays, so glitch power is
  left out.
- The IR drop assumes 1.5 mW for each SRAM and ideal supplies at the 14 VDD and 14 VSS
  straps on M7. The monitor's supply current is not in it.
- The GDS holds the SRAMs as empty cells.

Margins for the chip team
~~~~~~~~~~~~~~~~~~~~~~~~~

- Hold closes by 5.1 ps (final) and 5.9 ps (base) at FF, and setup by 14.9 ps (final)
  at SS. Hold inside a block can read a few picoseconds worse in flat timing at the top
  than alone; the block leaves no more margin than these figures.
- The AHB registers use load enables, not gated clocks, because their units take no scan
  enable.
