Closure at one commit
=====================

The block is signed off when one ``make signoff`` from a clean checkout, at one commit,
gives SIGNOFF PASS for both revisions and every script of the project passes. Each run
below was made in a fresh clone of the repository with ``build/`` linked to an empty
folder under ``/var/cache``. ``make signoff`` sets the outline from the final revision,
lays out both revisions side by side at 7 threads each, builds their views, runs the
project's checks, and then runs the whole sign-off of the final and of the base revision,
one after the other, at 8 jobs.

First run, d4203c8
------------------

All 32 steps of the project's own passed: both layouts to GDS with zero router violations,
the hand-off views, the view check at SS, TT and FF, the monitor access check, the SRAM
margin report, the clock-tree, floorplan (access patch included), Vt-mix and routed checks,
equivalence of both routed netlists with the RTL, scan shift through all 16 chains, the
four-state reset run, the revision comparison, and the broken inputs of the monitor access
and view checks. The layouts took 898 s.

The final revision's whole sign-off passed 28 checks and failed one:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.01486, recorded as 0.03856 (within 0.017)
   SIGNOFF FAIL jiaxing_sch-final (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record held the figures of the layouts before this closure. The clock tree now aims
at 35 ps at the register pins ("Clock slew at the register pins"), which costs about 35 ps
of insertion delay and took the final revision's worst setup slack from 38.6 ps to 14.9 ps
at SS, beyond the record's 2% of the period. The base revision's setup slack moved in the
same way (47.0 ps to 23.5 ps in ``--only slack``), so its whole run was stopped before it
ended. Every other recorded figure stayed within 2%; the final revision's wire length grew
by 1.8% and its cell area by 1.7%.

The record was renewed for the slack figures of both revisions on the same layouts:

.. code-block:: text

   signoff run signoff/jiaxing_sch.toml -D rev=REV -j 4 --only slack --record

Second run
----------

``make signoff`` at 168472e, which differs from d4203c8 only in the record and the run
records, built the same layouts: both final DEFs are byte for byte those of the first run.
All 32 steps of the project's own passed again, the layouts in 672 s.

.. code-block:: text

   signoff: signoff-final passed in 4811 s
   SIGNOFF PASS jiaxing_sch-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: signoff-base passed in 4231 s
   SIGNOFF PASS jiaxing_sch-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: 34 passed, 0 failed in 9830 s

The excerpts of both reports are in ``runs/excerpts/`` (``signoff_final_168472e.txt``,
``signoff_base_168472e.txt``).

=====================================  ==============  ==============
Figure (sign-off)                      Base            Final
=====================================  ==============  ==============
Setup slack, worst mode and corner     +23.5 ps      +14.9 ps
Hold slack, worst mode and corner      +5.9 ps       +5.1 ps
Clock slew at TT (``clock_slew_ps``)   36.0 ps       27.1 ps
Port registers from the mean           18.8 ps       19.4 ps
Static IR drop                         2.72%         2.72%
Power on the workload, estimate        286.3 mW      288.2 mW
Mutants caught, all and control        28 of 30, 18 of 20        29 of 30, 19 of 20
DRC violations, router violations      0, 0            0, 0
=====================================  ==============  ==============

CI time
-------

CI laid out the two revisions one after the other, and the last landing's CI took 3082 s.
``scripts/ci.sh`` now runs three lanes side by side after the outline: the function,
coverage, mutant and simulation checks at 4 sign-off jobs, and the layout of each
revision through routing with its checks at 7 threads. ``.ci/run`` on a clean clone at
d4203c8, with an empty HOME, passed 38 steps with none failed in 30 min 43 s (1,842 s in
``make ci``, 1,589 s of it in the three lanes), while the first ``make signoff`` laid out
its own two revisions on the same machine. The lanes took 1,698 s of that in the run before (at 996d16a).
