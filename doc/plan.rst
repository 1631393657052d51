Jiaxing-SCH plan
================

Jiaxing-SCH is the central crossbar scheduler of a 32-port cell-switch fabric chip. Every
slot it holds one match of the 32 inputs to the 32 outputs, scores a set of neighbouring
matches against the queue lengths, and keeps the heaviest. The algorithm is the randomized
neighbour search of "An Implementable Parallel Scheduler for Input-Queued Switches"
(section III), with the exhaustive-service limit of "Exhaustive Service Matching"
(sections II and III) in the final revision. The block is one flat level in ASAP7, closed
at 1.175 GHz at the slow corner. What is seen at its ports and registers is specified in
the interface document. This plan gives the structure, the sizes and the margins behind
it.

There is no hierarchy in the layout. The block is synthesized, placed and routed flat, so
the sign-off timing of the block is its flat timing and no budget is shared between levels.

Revisions
---------

Two revisions are built from one source tree:

- ``base``, the scheduler without the limit rule.
- ``final``, with the limit rule, selected by the Verilog define ``JIAXING_FINAL``.

Both use the same die, pin positions, keep-out and macro placements. The outline is sized
for the final revision, so the base revision starts at a lower utilization.

Clock and slot
--------------

A 256-byte cell at 400 Gb/s lasts 5.12 ns. With a fabric speedup of 1.5 the scheduler must
decide once every 3.413 ns. Four cycles of 851 ps (1.175 GHz) give 3.404 ns, so one slot
is four cycles and the match recurrence must close in exactly four.

At the slow corner (SS, 0.63 V, 100 C) a cycle leaves about 700 ps for logic: 851 ps less
25 ps of setup uncertainty, about 60 ps of clock-to-output and 20 ps of setup at the
capturing flop, and 5% of derate on cells and wires.

.. list-table:: Slot pipeline
   :header-rows: 1

   * - Phase
     - Work
   * - 0
     - Rotate pi by +r and -r for each group, decode, read all 2G + 2 ports of every
       weight row. The current and walk ports read straight from pi and Z. Register the
       32 x (2G + 2) weights, with the limit mask applied.
   * - 1
     - Rotate the minus-port weights back, form the 32G swap gains, start the two 32-term
       sums.
   * - 2
     - First levels of the comparator tree, finish the sums.
   * - 3
     - Last tree levels, join the walk gain and the current match, decode the winner and
       write pi and sigma.

The next walk permutation, the rotations and the inverse match are computed a slot ahead
and are flop outputs when phase 0 starts.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock period
     - Case analysis
     - Purpose
   * - ``func``
     - 851 ps
     - ``scan_en`` = 0
     - functional operation and scan capture
   * - ``shift``
     - 10 ns
     - none
     - scan shift, with the clock gates passing the clock

``scan_en`` is left free in ``shift`` so that the timer sees the clock through every clock
gate, and every scan path and the scan enable tree are timed and repaired for hold.

Reset
-----

``rst_n`` enters a two-flop synchronizer. Every flop takes the synchronized reset as a
synchronous reset, so every flop maps to an ASAP7 scan flop. The clock-gate wrapper ORs
the reset into its enable, so that gated flops see the reset too. The only flops without
a reset are the AHB address-phase capture flops, which load at every edge with
``ahb_hready`` high and therefore settle while the bus is idle in reset, and wide data
registers whose valid bit is reset.

Units and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instances
   * - Intake link, pin registers, notice FIFO and credits
     - ``sch_intake``
     - 32
   * - Queue-state pipeline
     - ``sch_qstate``
     - 32
   * - SRAM wrapper with read-write bypass
     - ``sch_qram``
     - 32
   * - Weight array, write ports and read ports
     - ``sch_weights``
     - 1
   * - LFSR, rotations and swap gains of one group
     - ``sch_group``
     - G
   * - Walk, its sum and the current sum
     - ``sch_walk``
     - 1
   * - Comparator tree
     - ``sch_compare``
     - 1
   * - Match, inverse, grants, crossbar selects, unacknowledged grants
     - ``sch_match``
     - 1
   * - AHB slave, registers, counters, start-up sequencer
     - ``sch_regs``
     - 1
   * - Limit rule (final revision)
     - ``sch_limit``
     - 1
   * - Reset synchronizer and clock-gate wrapper
     - ``sch_sync``, ``sch_icg``
     -

Measured cell counts by unit and the choice of G are recorded in the run records.
