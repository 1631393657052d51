Release runs
============

Release 1.3
-----------

Release 1.3 is commit 77541bb. Its release run is one ``make signoff RELEASE=1`` in a fresh
clone of that commit beside the project's checkout, with ``build/`` linked to an empty
folder under ``/var/cache``: the outline, both layouts to GDS and views side by side at 7
threads each with the project's checks (views against the routed blocks, monitor access,
SRAM margin, clock tree, floorplan with the spare checks, Vt mix, routing, equivalence,
scan shift, four-state reset, hold and clock buffer counts, and release 1.1's layouts
rebuilt from 6107950 for the DEF comparison), the checks on bad inputs, and a whole sign-off
of each revision with the release bars, one after the other at 8 jobs.

.. code-block:: text

   signoff: layouts and checks done in 479 s
   signoff: signoff-final passed in 1794 s
   SIGNOFF PASS jiaxing_sch-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: signoff-base passed in 1609 s
   SIGNOFF PASS jiaxing_sch-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: 39 passed, 0 failed in 3935 s

Both reports carry ``"release": true``, with the lock compared and the record check passed
against ``runs/signoff.csv``, which holds the figures of the whole sign-offs at 20f6383
(final) and 246d6dc (base). The final DEFs of the release run are byte for byte those
signed off there, so every figure of those runs holds for the release: setup +41.4 / +43.2
ps at SS, hold +6.0 / +5.7 ps at FF, power 284.26 / 287.50 mW (base / final). The mutant
draws caught 28 of 30 and 19 of 20 (base) and 29 of 30 and 19 of 20 (final).

``make views-check`` found all 1,309 pins on their documented edges and layers in both
revisions, and the 42 port arcs of each corner's model within 0.37, 0.27 and 0.26 ps (base)
and 0.53, 0.39 and 0.31 ps (final) of the routed blocks at SS, TT and FF; the broken run
failed with 42 of 42 arcs beyond 3 ps. ``make compare-1.1`` found the die, the 1,311 pins,
the 8 blockage layers and the 32 SRAMs the same as in release 1.1, in both revisions.
Excerpts of the reports are in ``runs/excerpts/`` (``release_base_77541bb.txt`` and
``release_final_77541bb.txt``).

Release 1.2
-----------

Release 1.2 is commit 1fc6748. Its release run is one ``make signoff RELEASE=1`` in a fresh
clone of that commit beside the project's checkout, with ``build/`` linked to an empty
folder under ``/var/cache``: the outline, both 1.1 layouts to GDS and views side by side at
7 threads each with the project's checks of release 1.1, then in each lane the ECO of
release 1.2 on that layout with its views and the same checks, the checks on bad inputs,
and a whole sign-off of each revision's ECO configuration with the release bars, one after
the other at 8 jobs.

A first attempt, a few minutes earlier in the same clone, stopped when the disk filled
during the final revision's ECO stage (``No space left on device``), and 19 of its 69
steps failed for that reason alone. Old build folders were removed, and the run was made
again from an empty ``build/``.

.. code-block:: text

   signoff: layouts and checks done in 651 s
   signoff: signoff-jiaxing_sch_eco-final passed in 2154 s
   SIGNOFF PASS jiaxing_sch_eco-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: signoff-jiaxing_sch_eco-base passed in 2078 s
   SIGNOFF PASS jiaxing_sch_eco-base: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: 69 passed, 0 failed in 5034 s

Both reports carry ``"release": true``, with the lock compared and the record check passed
against ``runs/signoff.csv``. Setup, hold, power, cell area and the frozen figures equal
those of the sign-off at 450bdd2: setup +34.0 / +26.7 ps at SS, hold +4.9 / +5.5 ps at FF,
315 / 356 cells added, 860 / 830 nets routed again (base / final). The three misses in
``signoff/pending`` are project rows, so the release bars pass with them open.

The ECO DEFs of the release run are byte for byte those of the layouts signed off at
450bdd2 (``runs/eco_error_inputs.rst``), and the 1.1 DEFs those of release 1.1. Excerpts
of the reports are in ``runs/excerpts/`` (``release_eco_base_1fc6748.txt``,
``release_eco_final_1fc6748.txt``, and ``eco_signoff_base_450bdd2.txt`` and
``eco_signoff_final_450bdd2.txt`` with the frozen and goal items).

Release 1.1
-----------

Release 1.1 is commit 6107950. Its release run is one ``make signoff RELEASE=1`` in a fresh
clone of that commit beside the project's checkout, with ``build/`` linked to an empty
folder under ``/var/cache``: the outline, both layouts to GDS and views side by side at 7
threads each, the project's own checks (now with the hold and clock buffer counts and the
comparison with release 1.0's layouts rebuilt from 3eb5251), and then a whole sign-off of
each revision with the release bars, one after the other at 8 jobs.

First attempt, at 643b335
~~~~~~~~~~~~~~~~~~~~~~~~~

The same run at 643b335, in a clone under ``/var/cache``, passed all 37 of the project's
steps and every check of the final revision's whole sign-off but one, and was stopped
during the base revision's:

.. code-block:: text

   FAIL  record       15 of 17 items passed, 0 s
           fail cell_area_um2: 14033, recorded as 14542 (within 291)
           fail setup_slack_ns: 0.032458, recorded as 0.01486 (within 0.017)
   SIGNOFF FAIL jiaxing_sch-final (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``runs/signoff.csv`` still held the figures of 1.0, and release 1.1 moves cell area and
setup slack by more than 2%. ``signoff run --only placement,routing,power,slack --record``
on the same layouts renewed them (6107950). That clone also found no locked files to compare
(lock not applicable), since the locked files are found only from a clone beside the
project's checkout, where the second run was made.

Release run, at 6107950
~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   signoff: layouts and checks done in 456 s
   signoff: signoff-final passed in 1778 s
   SIGNOFF PASS jiaxing_sch-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: signoff-base passed in 1659 s
   SIGNOFF PASS jiaxing_sch-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: 39 passed, 0 failed in 3949 s

Both reports carry ``"release": true`` and the verdict PASS, from signoff 1.6d, with the
lock compared (3 of 3 items) and the record within 2% of ``runs/signoff.csv`` (17 of 17).
Excerpts are in ``runs/excerpts/`` (``release_final_6107950.txt`` and
``release_base_6107950.txt``). All 37 of the project's own steps passed, among them
``hold-buffers`` (2,502 and 3,110 hold buffers, 1,425 and 1,181 clock tree buffers),
``compare-1.0`` (die, 1,311 pins, 8 blockage layers and 32 SRAM places the same as in the
1.0 layouts rebuilt from 3eb5251, which again counted 10,598 and 12,566 hold buffers),
``scan-shift`` on the routed netlists, ``equiv`` and the broken-view and broken-abstract
checks, which failed as they must. The final DEFs are byte for byte those of ed6820b, from
which the figures of the README and the release notes were read before the run.

=================================  ==========================================
Figure (release run at 6107950)    Base / final
=================================  ==========================================
Setup slack, worst mode, corner    +40.6 ps / +32.5 ps (SS)
Hold slack, worst mode, corner     +5.6 ps / +5.8 ps (FF)
Clock slew at TT                   24.5 ps / 27.9 ps
Port registers from the mean       16.4 ps / 18.3 ps
Mean clock arrival at SS           280.2 ps / 293.6 ps
Static IR drop, estimate           2.72% / 2.72%
Power on the workload, estimate    285.4 mW / 287.2 mW
Cell area                          12,975 um2 / 14,033 um2
Mutants caught, all and control    28 of 30, 19 of 20 / 29 of 30, 19 of 20
Lines and branches covered         100%, 100% / 100%, 100%
DRC, LVS                           pass / pass (57 of 285 windows sampled)
Views against the block, SS/TT/FF  0.56 / 0.38 / 0.34 ps; 0.47 / 0.51 / 0.48 ps
=================================  ==========================================

The first 16 hex digits of the SHA-256 digest of each view of release 1.1:

==================================  ==================  ==================
View                                Base                Final
==================================  ==================  ==================
``jiaxing_sch.gds``                 9f1db386cf6525f2    61b532ab3c8432c2
``jiaxing_sch.lef``                 64c81e97c1f1e233    64c81e97c1f1e233
``jiaxing_sch.spef``                7a2b4e22b7f6c813    1683579d8d109ba7
``jiaxing_sch.v``                   12d8b7562b9e98fb    153f05826d9992d9
``jiaxing_sch_func.sdc``            5920a8ba8b2cadb0    d1787e65c4a25613
``jiaxing_sch_func_fast.lib``       8cfa5d0b9c9b08e3    bc5c0699ddd110aa
``jiaxing_sch_func_slow.lib``       1950e1e4d665bc7a    7b8d85cca9155c9e
``jiaxing_sch_func_typical.lib``    000b86aaa2bd9323    e72b0eb713d1edfc
``jiaxing_sch_shift.sdc``           22592449eea5664b    f9d073930a23a008
``jiaxing_sch_shift_fast.lib``      40df097c15c77a51    e0c2ac9d2214426d
``jiaxing_sch_shift_slow.lib``      362341fa451d2b56    b7e055f5f01c1a9c
``jiaxing_sch_shift_typical.lib``   db50e36123fd2c4e    df9632754528c1ee
==================================  ==================  ==================

The LEF abstracts are those of release 1.0, since the die, pins, keep-out and SRAM places
did not change. ``make ci`` in a clean clone of 6107950 passed 40 of 40 steps in 922 s.

Release 1.0
-----------

Release 1.0 is commit 3eb5251. Its release runs are one ``make signoff RELEASE=1`` in a
fresh clone of that commit, with ``build/`` linked to an empty folder under
``/var/cache``: the outline, both layouts to GDS and views side by side at 7 threads each,
the project's own checks, and then a whole sign-off of each revision with the release
bars, one after the other at 8 jobs:

.. code-block:: text

   signoff run signoff/jiaxing_sch.toml -D rev=REV -j 8 --release

Under ``--release`` an item on the pending list fails; ``signoff/pending`` is empty.

Verdicts
~~~~~~~~

.. code-block:: text

   signoff: layouts and checks done in 609 s
   signoff: signoff-final passed in 4519 s
   SIGNOFF PASS jiaxing_sch-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: signoff-base passed in 3813 s
   SIGNOFF PASS jiaxing_sch-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: 34 passed, 0 failed in 9043 s

Both reports carry ``"release": true`` and the verdict PASS, from signoff 1.6d. Excerpts of
both runs are in ``runs/excerpts/`` (``release_final_3eb5251.txt`` and
``release_base_3eb5251.txt``). The five checks not applicable are the same in both
revisions and at 168472e: nothing is frozen, the kit has no antenna rules, no rebuilt view
and no fault are listed, and no macro is a hardened block.

The same layouts as at 168472e
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run rebuilt both revisions from the RTL. Every input that the sign-off reports list
(RTL, testbench, SRAM model, constraints, design files, synthesized netlists, final
DEFs and GDS)
has the same SHA-256 digest as in the reports of ``make signoff`` at 168472e, and every
sign-off figure is the same except the time of the RTL simulation (9.2 s against 9.6 s for
the final revision, 9.1 s against 8.5 s for the base). All 32 steps of the project's own
passed again, and their logs differ from those at 168472e only in run times and memory: the views agree with the routed blocks within 0.54,
0.38 and 0.35 ps (base) and 0.80, 0.46 and 0.29 ps (final) at SS, TT and FF, with all
1,309 pins on their documented edges and layers, and the broken view check failed with 39
of 42 arcs beyond 3 ps. Every view of both revisions is byte for byte the one that
``make signoff`` wrote at 168472e.

=================================  ==========================================
Figure (release runs at 3eb5251)   Base / final
=================================  ==========================================
Setup slack, worst mode, corner    +23.5 ps / +14.9 ps (SS)
Hold slack, worst mode, corner     +5.9 ps / +5.1 ps (FF)
Clock slew at TT                   36.0 ps / 27.1 ps
Port registers from the mean       18.8 ps / 19.4 ps
Static IR drop, estimate           2.72% / 2.72%
Power on the workload, estimate    286.3 mW / 288.2 mW
Mutants caught, all and control    28 of 30, 18 of 20 / 29 of 30, 19 of 20
Lines and branches covered         100%, 100% / 100%, 100%
DRC, LVS                           pass / pass (57 of 285 windows sampled)
=================================  ==========================================

Views
~~~~~

The first 16 hex digits of the SHA-256 digest of each view, so that a rebuild can be
compared. The two revisions' LEF abstracts are the same file, since they share the die,
the pins, the keep-out and the SRAM places.

==================================  ==================  ==================
View                                Base                Final
==================================  ==================  ==================
``jiaxing_sch.gds``                 3acf164a7e66514d    3ccff0af0538c673
``jiaxing_sch.lef``                 64c81e97c1f1e233    64c81e97c1f1e233
``jiaxing_sch.v``                   2bc4281e407f3196    df52bf871c11e1f6
``jiaxing_sch.spef``                091e16baef33379c    8ccbf081ace6ea44
``jiaxing_sch_func.sdc``            67c7e5ece554e096    862df88886149da8
``jiaxing_sch_shift.sdc``           2214e07abbaa52a8    6a8de2e22693ad17
``jiaxing_sch_func_slow.lib``       4f6b23fb184ba3af    209e0eb01f74ae24
``jiaxing_sch_func_typical.lib``    0d1cb0cef40da8fb    18f400c7b7d2e3b6
``jiaxing_sch_func_fast.lib``       2ac1f4f68630dcae    2c7626bfb1ab94d8
``jiaxing_sch_shift_slow.lib``      057955d5c87682b3    a3bb8c9f4e26aaf8
``jiaxing_sch_shift_typical.lib``   a5dcd528dcd494a1    81bb7343f15ab215
``jiaxing_sch_shift_fast.lib``      ebd05aca409b5655    dfe9b1df44c8e451
==================================  ==================  ==================
