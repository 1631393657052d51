Whole sign-off of both revisions
================================

Both revisions were laid out again from the committed files (``make finish``, 8 threads,
layout inputs unchanged since e17b0e3) and each was run through the whole sign-off, both
modes and all three corners:

.. code-block:: text

   signoff run signoff/jiaxing_sch.toml -D rev=REV -j 8

The base revision passed (SIGNOFF PASS at 3294b00, run with ``--record``, so its
``record`` check wrote the figures and compared none). The final revision's first run at
0cf5c7c passed every check but one, ``record``, which failed only on a stale row of
``signoff/pending``. With the row gone and the reset run extended, the second run at
7805445 gave SIGNOFF PASS with 29 checks passed, ``record`` among them. The layout and the
figures of the two final runs are the same. The report lines are kept in
``runs/excerpts/``.

Fixes since the first whole run
-------------------------------

The first whole run (base, 70b7af3, "First whole sign-off") failed six checks. Four
were mended before these runs and two by them.

========================  ==========================================  =====================
Check                     Fix                                         Result now
========================  ==========================================  =====================
structure                 unread AHB bits and base ``in_eop`` listed  pass
                          under ``[[allow]]`` with their reasons
drc, lvs                  GDS merge reads the cells' LEFs (d3e1faa)   pass, both revisions
ir                        SRAM straps 0.216 um at 0.768 um (c29e5f2)  2.69% VDD, 2.72% VSS
goals                     workload window of whole slots (0cf5c7c)    4.000 cycles a decision
record                    figures written with ``--record``           ``runs/signoff.csv``
========================  ==========================================  =====================

The workload run divided the cycles between the done cycles of the clearing write and of
the read by the DECISIONS count, and printed 4.001. The read returns the counter's value
in its first data-phase cycle, so the last two cycles of that span were never counted.
The run now clears the counter at the end of a slot, reads it so that the counted cycles
are whole slots, and divides only those. Both revisions print 4.000 in the testbench and
in sign-off.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (3294b00)
     - Final (7805445)
   * - Setup slack, worst of modes and corners
     - +47.0 ps
     - +38.6 ps
   * - Hold slack
     - +5.9 ps (FF)
     - +4.1 ps (FF)
   * - Worst setup path (func, SS)
     - ``u_walk.partial[50]`` to ``u_walk.total_hold[0]``
     - ``u_limit.g_input[20].served[0]`` to ``mark_ahead``
   * - Port registers from the mean arrival (SS)
     - 22.3 ps of 42.6
     - 16.0 ps of 42.6
   * - Clock slew at TT
     - 56.5 ps of 60
     - 37.3 ps of 60
   * - Static IR drop (TT)
     - 2.69% VDD, 2.72% VSS
     - 2.69% VDD, 2.72% VSS
   * - Power on the workload (TT)
     - 284.6 mW, 254.9 mW of it in the SRAMs
     - 286.9 mW, 254.9 mW of it in the SRAMs
   * - Cells after synthesis, cell area
     - 80,891, 13,441 um2
     - 87,222, 14,542 um2
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100% (one branch excluded)
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - DRC markers judged, LVS opens and shorts
     - 0, 0 and 0
     - 0, 0 and 0

The SRAM power and timing come from the typical-only model of ``fakeregfile_32x46``, so
every figure that involves the SRAMs is an estimate. Sign-off adds the specification's
1.5 mW for each SRAM to the model's own Liberty power, about 6.5 mW at this activity, so
the SRAMs count 254.9 mW of the total. Sign-off notes that the drop rests on the same
estimate.

Mutant survivors
----------------

Each survivor was traced to the logic that it changes.

================================  =========  ====================================================
Survivor                          Revision   Outcome
================================  =========  ====================================================
``sweep_active`` stuck at 1 in    both       Not caught. The SRAM is then read in every cycle,
an SRAM read enable                          but only a read in a pop or an AHB read cycle is
                                             used, so no output changes.
Clock-gate reset stuck at 0 on    final      Caught since fe3d30b: the reset run gives every
the LIMIT20 register                         input a limit before its first reset and reads
                                             every LIMIT register after it (0x1a seen against 0
                                             on a copy of the RTL with this fault).
Clock-gate reset inverted on a    base       Not caught. The gate is then open in every cycle,
queue-state write-back stage                 and each register behind it is read only under a
                                             valid flag that is not behind the gate.
``phase_hold[3]`` stuck at 1 on   both       Not caught. The stop then follows its sample a
the stop register                            cycle after phase 3 in place of a slot later, but
                                             grants read it only in phase 0, when both hold the
                                             same value.
Walk offset of value 27 moving    both       Not caught. Value 27 first moves after
the wrong way                                32 x 31 x 30 x 29 = 862,560 slots (3.45 million
                                             cycles), far beyond the runs' budget of 40 s.
================================  =========  ====================================================

Coverage excludes one branch of the final revision with its reason: the served count
saturating at 65,535 slots on one pair, 262,140 cycles.

Not checked
-----------

- The DRC deck ran on 57 of the die's 285 windows in each run. A second draw of 57
  windows (``signoff run ... --only drc --seed 2`` at e7bca12) passed in both revisions
  too. The draws may overlap, so at most 114 windows were checked in each revision.
  Markers in the rules that stock blocks break too (31,497 in the final revision and
  32,708 in the base in the whole runs) are not judged.
- LVS traced metal and vias to the cells' pins, since ASAP7 has no LVS deck, and took the
  SRAMs as their LEF pins.
- The register-transfer comparison rests on random simulation for about 60 compare points
  of the grant counters in each revision.
- One set of extraction rules serves the slow and the fast corner.
