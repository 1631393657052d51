First synthesis and the choice of G
===================================

The first synthesis of the whole block was run at the slow corner (SS, LVT and SLVT cells,
851 ps, 25 ps of setup uncertainty) with the project's synthesis script and constraints,
registers kept, for G = 1 to 3 in the base revision and G = 3 in the final revision. The
slot recurrence had first been synthesized alone, one phase at a time, to check that each
phase fits the cycle (finding R7).

Slot recurrence alone
---------------------

Each phase was synthesized with the other phases' endpoints cut, and the clock was then
tightened to find its margin. The figures include the synthesis estimate of the buffers
that layout adds on the high-fanout rotation and select nets.

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
     - Closes at
     - Slack at 851 ps
   * - 0
     - rotate, decode, read every port, mask, grant test
     - 700 to 725 ps
     - +125 to +150 ps
   * - 1
     - rotate back, swap gains, partial sums
     - 600 ps
     - about +260 ps
   * - 2
     - per-group trees, finish the walk sum
     - 600 ps
     - about +270 ps
   * - 3
     - join, winner decode, match write
     - 600 ps
     - about +265 ps

Two structures were changed before these figures. The binary comparator tree took about
1.05 ns in phase 2, and became two levels of four-way nodes that compare every pair, which
leave two finalists per group for phase 3. The walk step took about 1.0 ns as a maximum
over mobile values, and now keeps a sweep position and direction for each value, so the
largest mobile value comes from a priority encoder. SLVT cells were 6 to 14% of the total.

Cells per unit
--------------

Each unit was synthesized with its own ports:

.. list-table::
   :header-rows: 1

   * - G
     - ``sch_weights``
     - ``sch_group`` (each)
     - ``sch_walk``
     - ``sch_compare``
     - ``sch_match``
     - ``sch_limit``
   * - 1
     - 30,951
     - 4,097
     - 3,164
     - 1,669
     - 8,959
     -
   * - 2
     - 37,700
     - 3,980
     - 3,200
     - 3,283
     - 9,129
     -
   * - 3
     - 44,142
     - 4,060
     - 3,213
     - 5,242
     - 8,974
     -
   * - 4
     - 51,787
     - 4,110
     - 3,287
     - 6,962
     - 8,997
     -
   * - 3, final
     - 44,167
     - 4,050
     - 3,304
     - 5,221
     - 9,458
     - 4,456

Whole block:

.. list-table::
   :header-rows: 1

   * - Build
     - Cells
   * - base, G = 1
     - 79,932
   * - base, G = 2
     - 92,779
   * - base, G = 3
     - 103,064
   * - final, G = 3
     - 109,340

Choice of G
-----------

G is set to 1. The rule is to come nearest 80,000 cells in the base revision, and G = 1
gives 79,932 against 92,779 for G = 2. Each group costs about 13,000 cells, mostly its two
read ports on every weight row (110 to 140 cells a port), which is more than the plan's
estimate of 11,000. The architecture's estimate of 80,000 cells at G = 3 did not count
kept registers and the full read-port decode.

Whole-block misses at this synthesis
------------------------------------

The whole-block run missed the clock on three paths outside the recurrence, and synthesis
then relaxed the rest of the clock, so the recurrence read worse there than alone:

- the GRANTS counter, fed by the grant count in phase 0 (103 to 140 ps). The counter now
  counts from the registered grant pulses in phase 1.
- ``ahb_hrdata``, a register-read mux straight to the port (about 166 ps). Register reads
  now have one wait state and drive the data from a register.
- the queue-state weight update (about 72 ps, estimate).
