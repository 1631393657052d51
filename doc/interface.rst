Jiaxing-SCH interface
=====================

Jiaxing-SCH keeps one input-to-output match of the 32-port cell switch and improves it once
every slot of four clock cycles. You feed it arrival notices and departure acknowledgements
from the 32 ingress ports, and it returns one grant per input and one crossbar select per
output every slot. This document gives everything that can be seen at the ports and
registers, cycle by cycle, so that the block can be verified from it. The reasoning behind
the sizes and the floorplan is in the plan.

Conventions
-----------

Every port is synchronous to the rising edge of ``clk`` except ``rst_n``. A signal "in
cycle c" is its value between the rising edge that starts cycle c and the one that ends it.
Inputs are sampled at the edge that ends the cycle. Field k of a per-input or per-output
bus of width W sits at bits ``[k*W +: W]``. Inputs and outputs are numbered 0 to 31.

N is 32 throughout. G is the number of scoring groups, a top-level parameter in 1 to 4.
"Final revision" means the design built with the define ``JIAXING_FINAL``. Everything else
holds for both revisions.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - fabric clock, 851 ps in function, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous at the pin
   * - ``in_valid``
     - in
     - 32
     - a notice is on input i's link in this cycle
   * - ``in_kind``
     - in
     - 32
     - 0 arrival, 1 departure acknowledgement
   * - ``in_output``
     - in
     - 32 x 5
     - the output (queue) of the notice
   * - ``in_pointer``
     - in
     - 32 x 15
     - arrival: the new cell's buffer pointer. Departure: the pointer of the queue's next cell (new head)
   * - ``in_eop``
     - in
     - 32
     - end of packet bit of the arriving or departed cell
   * - ``in_credit``
     - out
     - 32
     - one notice credit returned to input i's ingress port
   * - ``gnt_valid``
     - out
     - 32
     - input i is granted this slot (one-cycle pulse)
   * - ``gnt_output``
     - out
     - 32 x 5
     - the output input i is matched to this slot
   * - ``xbar_valid``
     - out
     - 32
     - output j carries a granted cell this slot (one-cycle pulse)
   * - ``xbar_input``
     - out
     - 32 x 5
     - the input that output j is matched to this slot
   * - ``eg_stop``
     - in
     - 32
     - egress j can take no more cells
   * - ``ahb_*``
     - in/out
     - 56 in, 34 out
     - AHB-Lite slave, 32-bit data, 16-bit address (``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``, ``hrdata``, ``hreadyout``, ``hresp``)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan chain ends. ``scan_out`` is 0 in the RTL and is driven by the chains after scan insertion

Reset and start-up
------------------

The block has one clock domain and one reset. ``rst_n`` passes a two-flop synchronizer,
and every flop takes the synchronized reset. Name the rising edges at which ``rst_n`` is
sampled high after being low E0, E1, E2 and so on. The internal reset is still in effect at
E1 and ends there, so cycle 0, the first cycle of normal operation, is the cycle that starts
at E1. All cycle numbers below count from cycle 0.

The reset does the following:

- Every register, counter and enable goes to its reset value (see Registers). The match is
  the identity (input i to output i), the walk is at its first permutation, every weight is
  0, every input's list of unacknowledged grants is empty and every limit count is 0.
- From cycle 0 to cycle 31 every queue-state SRAM is cleared, entry k in cycle k. This is
  the sweep.
- ``in_credit[i]`` is 0 while the internal reset is in effect and during the sweep, and is
  high in cycles 32, 33, 34 and 35, which returns the four credits of every input.
- ``in_valid`` is ignored until cycle 32. Notices sent earlier are lost. The ingress port
  sends its first notice only once it holds all four start-up credits, in cycle 36 or
  later, because ``in_credit`` carries one credit a cycle and a credit returned for an
  earlier notice would meet a start-up credit in one cycle.
- ``rst_n`` must be low for at least 3 rising edges, so that the reset reaches every flop
  through the synchronizer. The outputs can still change for 2 cycles after ``rst_n`` is
  first sampled low.
- ``gnt_valid`` and ``xbar_valid`` are 0 in reset, and ``gnt_output`` and ``xbar_input``
  show the identity in reset and in cycle 0. Slots run from cycle 0 (cycle 4t is the
  first cycle of slot t), but no grant can be made during the sweep because every weight
  is 0.

The same ``rst_n`` must reset every ingress port: its credit count goes to 0, its notice and
grant bookkeeping is cleared, and it sends nothing until it has received new credits.
Acknowledgements of grants made before the reset must not be sent after it. A reset in
mid-traffic therefore loses the cells that were announced before it, at both ends.

Slots and the match
-------------------

A slot is cycles 4t to 4t+3. Its phases are 0 to 3. During slot t the block holds the
match pi_t, which maps input i to output pi_t(i), and its inverse sigma_t. pi_0 and
sigma_0 are the identity.

Weights
~~~~~~~

Each queue (i, j) has a 16-bit cell count, kept in input i's SRAM. Its weight w(i, j) is
the count when the count is below 4, and min(15, floor(log2(count)) + 2) otherwise:

.. list-table::
   :header-rows: 1

   * - Count
     - 0
     - 1
     - 2
     - 3
     - 4-7
     - 8-15
     - 16-31
     - ...
     - 2048-4095
     - 4096 and up
   * - Weight
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - ...
     - 13
     - 14 (4096-8191), 15 (8192 and up)

The weights are registers. A notice's new weight is written at the edge that ends its
write-back cycle (see Notices). Slot t reads the weights as they stand in phase 0 of slot t,
that is, after every write at the edge that starts cycle 4t and before any later one.

Masked weights
~~~~~~~~~~~~~~

In the final revision each input has a mask bit m_i (see Limit rule). The swaps are
scored with the masked weight v(i, j), which is 0 where m_i = 1 and j = pi_t(i), and
w(i, j) otherwise. In the base revision v = w. The walk candidate and the grant test always
use w. The walk reassigns every input at once, so a mask in its sum would let it move a
masked input off an output that no other input wants.

Rotations
~~~~~~~~~

Each group g (0 to G-1) has a 16-bit Galois LFSR s_g with the polynomial
x^16 + x^14 + x^13 + x^11 + 1. One step is ``s = (s >> 1) ^ (s[0] ? 16'hB400 : 0)``.
The rotation of a state is rot(s) = s[4:0], or 16 where s[4:0] is 0. Group g's rotation
r_g(t) in slot t is a register that changes only at slot boundaries:

- At reset, s_g takes its reset seed (Registers) and r_g = rot(seed).
- At the edge that ends slot t, s_g becomes step(s_g), or the written value if a seed
  write commits at that same edge, and r_g(t+1) becomes rot of the new s_g.
- A seed write that commits at any other edge loads s_g at once and leaves r_g alone.

So with no writes, r_g(0) = rot(seed), r_g(1) = rot(step(seed)), r_g(2) =
rot(step(step(seed))), and so on. A zero seed keeps s_g at 0 and the rotation at 16.

Candidates
~~~~~~~~~~

In slot t, with pi = pi_t and r_g = r_g(t), the candidates and their gains are:

- Index 0, the current match, gain 0.
- Index 1 + 32g + i for group g and input i: the swap of inputs i and k = (i + r_g) mod 32,
  which gives input i output pi(k) and input k output pi(i). Its gain is
  v(i, pi(k)) + v(k, pi(i)) - v(i, pi(i)) - v(k, pi(k)), from -30 to 30.
- Index 1 + 32G: the walk permutation Z_t. Its gain is sat(sum_i w(i, Z_t(i)) - sum_i
  w(i, pi(i))), from the unmasked weights, where sat clamps to -64..63. The walk candidate
  takes part only while the walk enable is 1.

The winner is the candidate with the largest gain, and on a tie the one with the lowest
index. When the scheduler enable is 1, pi_{t+1} is the winner's permutation, so the match
changes only when some gain is above zero. The scheduler and walk enables that count for
this decision are the ones held in phase 3 of slot t, and the mask bits the ones held in
phase 0, like the weights. When the scheduler enable is 0, pi_{t+1} = pi_t.
sigma_{t+1} is the inverse of pi_{t+1}. The new match is written at the edge that ends
slot t.

Note that for r_g = 16 inputs i and i+16 form the same pair twice, and the lower index wins.
The walk permutation, the rotations and the LFSRs advance every slot whatever the enables.

Walk
~~~~

Z_t follows the plain-changes order of Steinhaus, Johnson and Trotter, as used in "An
Implementable Parallel Scheduler for Input-Queued Switches", section III.A. Z is held as
the list Z(0), ..., Z(31) of outputs by input, and each output value carries a direction,
left (toward input 0) or right. Z_0 is the identity with every direction left. To step:

1. A value Z(p) is mobile if its direction points to a neighbour position q (p-1 for left,
   p+1 for right, within 0 to 31) with Z(q) < Z(p).
2. Take the largest mobile value, swap it with that neighbour, and then reverse the
   direction of every value larger than it.
3. If no value is mobile, Z returns to the identity with every direction left.

For three elements this gives 012, 021, 201, 210, 120, 102 and back to 012. Z_{t+1} is
one step from Z_t. Z_t depends only on t.

Grants and crossbar selects
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In phase 0 of slot t the block decides, for every input i, whether to grant it on
j = pi_t(i). Input i is granted when all of these hold in phase 0:

- the scheduler enable is 1 (as held in phase 0),
- the input has fewer than 3 unacknowledged grants,
- w(i, j) minus the number of its unacknowledged grants with output j is above 0,
- egress j is not stopped for slot t (see Egress backpressure).

In phase 1 of slot t, ``gnt_valid[i]`` is 1 for exactly the granted inputs, and
``xbar_valid[j]`` is 1 for exactly the outputs j = pi_t(i) of granted inputs. Both are 0 in
phases 0, 2 and 3. ``gnt_output`` field i shows pi_t(i) and ``xbar_input`` field j shows
sigma_t(j) from phase 1 of slot t to phase 0 of slot t+1, whether or not a grant was made.

A grant appends its output to the input's list of unacknowledged grants at the edge that
ends phase 0. The list holds at most 3 entries, oldest first.

Egress backpressure
~~~~~~~~~~~~~~~~~~~

``eg_stop[j]`` is sampled once a slot, at the edge that ends phase 3. The value sampled at
the end of slot t-2 holds for the grants of slot t. Its value in phases 0 to 2 is never seen,
so hold it for a whole slot. With a stop raised in phase 3 of slot s, the grants of
slot s+1 can still use output j, and those of slot s+2 cannot.

Grant latency
~~~~~~~~~~~~~

An input with a backlogged queue on its current output keeps one grant per slot when every
acknowledgement reaches the pins no later than 7 cycles after its grant pulse, that is, in
cycle c+7 or earlier for a pulse in cycle c, with the notice FIFO empty. Every notice ahead
of it in the FIFO takes one cycle of that. The latency follows from the notice pipeline: an
acknowledgement in cycle c+7 is written back in cycle c+10, and the grant decision in cycle
c+11 then sees 2 unacknowledged grants.

Notices
-------

Link protocol
~~~~~~~~~~~~~

Each input has a credit link. The ingress port holds credits, starts with none after
reset, gets one for every cycle in which ``in_credit[i]`` is 1, and spends one for every
cycle in which it drives ``in_valid[i]`` high. The block has a notice FIFO of 4 entries per
input and returns one credit in the cycle after each notice leaves it. An arrival notice
carries the output, the new cell's pointer and its end-of-packet bit. A departure
acknowledgement is sent when the ingress reads a granted cell from its buffer, in grant
order, and carries the output, the pointer of the queue's next cell and the departed cell's
end-of-packet bit.

A notice sent without a credit is a protocol violation. The block does not check for it,
and it can overwrite a notice in the FIFO.

Notice pipeline
~~~~~~~~~~~~~~~

A notice at the pins in cycle c enters the FIFO. The FIFO hands one notice a cycle to the
queue-state pipeline, in arrival order. The notice at the head reads the SRAM in a read
cycle r, which is c+1 when the FIFO is empty and the read port is free. It is modified in
cycle r+1 and written back in cycle r+2. Its new entry, its new weight and (for a departure)
the retirement of its unacknowledged grant all take effect at the edge that ends cycle r+2.
``in_credit[i]`` is 1 in cycle r+1.

Notices to one queue may follow each other in every cycle. Each notice sees the entry as
left by every notice before it on the same input.

Queue update
~~~~~~~~~~~~

Entry (i, j) holds ``count[15:0]``, ``head[14:0]`` and ``tail[14:0]``.

.. list-table::
   :header-rows: 1

   * - Notice
     - Condition
     - Effect
   * - arrival
     - count < 65535
     - count + 1, tail = pointer, and head = pointer when count was 0
   * - arrival
     - count = 65535
     - dropped, protocol error
   * - departure
     - count > 0
     - count - 1, head = pointer, retire one unacknowledged grant
   * - departure
     - count = 0
     - dropped, protocol error

A departure retires the oldest entry of the input's list of unacknowledged grants whose
output equals the departure's output. When there is no such entry nothing is retired, and
the departure still updates the queue. A dropped notice changes no entry, weight or list,
and adds one to the error counter.

Limit rule (final revision)
---------------------------

Each input i has a 16-bit limit L_i (register LIMIT), a 16-bit count n_i of the slots in
which it was granted on its current output, and the mask bit m_i. All are 0 after reset.

- When input i is granted in slot t, n_i goes to min(n_i + 1, 65535). The grant is marked
  when L_i is not 0 and the new n_i is at least L_i. The limit in effect is the one held in
  phase 3 of slot t-1.
- When a departure retires a marked entry, has its end-of-packet bit set and its output
  equals the current pi(i), m_i is set at the edge that ends its write-back cycle.
- When pi(i) changes (the edge that ends a slot), n_i, m_i and the marks of every entry in
  input i's list are cleared. The entries themselves stay. When this meets a departure
  that would set m_i at the same edge, the change wins and m_i is 0.
- While m_i is 1, the swaps read v(i, pi(i)) = 0 (see Masked weights), so that another
  input can take output pi(i). Grants and the walk candidate use
  the unmasked weight, so a lone flow keeps its rate, and up to two cells of the next
  packet may already be granted when the rule fires.

A limit of 0 turns the rule off for that input. A limit written while the slots run is
used from the first slot that starts after a phase 3 in which it was held.

Egress and crossbar outputs are the same in both revisions.

AHB-Lite slave
--------------

The slave follows AMBA 3 AHB-Lite with a 32-bit data bus and 16-bit addresses. Only word
transfers (``hsize`` = 2) to word-aligned addresses are supported. NONSEQ and SEQ
transfers are performed. IDLE and BUSY transfers, and cycles with ``hsel`` low, get a
zero-wait OKAY response.

Responses
~~~~~~~~~

- A register write has no wait state. Write data is taken in the data phase and the
  register changes at the edge that ends it.
- A register read has one wait state. The first data-phase cycle has ``ahb_hreadyout`` 0,
  and the second drives the data with ``ahb_hreadyout`` 1. The data is the register's
  value in the first data-phase cycle, so it includes every write that committed before
  that cycle.
- ``ahb_hrdata`` is 0 in every cycle except the last cycle of a read answered OKAY.
  ``ahb_hresp`` is 0 except in an ERROR response.
  Register bits above a register's fields read 0.
- A queue-state read has wait states (see Queue-state reads).
- A transfer with ``hsize`` other than 2 or an address not aligned to a word, and a
  queue-state read while the sweep runs (its data phase
  starts in cycles 0 to 31), get a two-cycle ERROR response: ``hreadyout`` 0 with
  ``hresp`` 1, then ``hreadyout`` 1 with ``hresp`` 1. They have no effect.
- Writes to read-only registers and unmapped addresses are ignored with OKAY and no wait
  state, and reads of unmapped addresses return 0 with one wait state, as a register read
  does.

Reset
~~~~~

The address phase is sampled at every edge with ``ahb_hready`` high, also while the internal
reset is in effect. With no transfer pending, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0,
in reset too. A transfer whose address phase is sampled while the internal reset is in
effect (at E0 or E1) is held with ``ahb_hreadyout`` low until cycle 0, and is then
performed as if its data phase started in cycle 0. A register write sampled at E0 therefore
commits at the edge that ends cycle 0 and is not lost. A register access sampled at E1 is
performed normally, with its data phase starting in cycle 0.

A reset in mid-transfer drops the transfer, provided the bus returns ``ahb_hready`` high
once ``rst_n`` is low, as an AHB interconnect reset with it does. The slave then samples
IDLE.

Queue-state reads
~~~~~~~~~~~~~~~~~

A read of a QSTATE address asks input i's SRAM read port for entry (i, j). Notices come
first: the read takes the port in the first cycle r, from the first cycle a of its data
phase, in which no notice of input i is ready for the port, and in cycle a+8 at the
latest, in which case the notice waits one cycle. The data is on ``ahb_hrdata`` with
``ahb_hreadyout`` 1 in cycle r+2, so a read has from 2 to 10 wait states.

The value returned is the entry after every notice of input i whose write-back cycle is r
or earlier. A read that meets a write-back to the same entry in cycle r returns the new
entry. Notices written back after cycle r are not seen.

Registers
~~~~~~~~~

Addresses are byte addresses. Unlisted addresses are unmapped.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ID
     - RO
     - see contents
     - [31:16] 0x5343, [15:8] G, [7:0] 1 in the final revision, else 0
   * - 0x0004
     - CTRL
     - RW
     - 0x3
     - [0] scheduler enable, [1] walk enable
   * - 0x0008
     - STATUS
     - RO
     - 0x1
     - [0] sweep running (1 from reset to the end of cycle 31)
   * - 0x0010 + 4g
     - SEED0 to SEED3
     - RW
     - 0xACE1, 0x1D2B, 0x7F3C, 0x5A96
     - [15:0] the LFSR state s_g: a write loads it, a read returns it. Groups at or above G read 0 and ignore writes
   * - 0x0020
     - DECISIONS
     - RW1
     - 0
     - slots decided with the scheduler enable at 1
   * - 0x0024
     - CHANGES
     - RW1
     - 0
     - slots in which the match changed
   * - 0x0028
     - WALK_WINS
     - RW1
     - 0
     - slots in which the walk candidate won and changed the match
   * - 0x002C
     - GRANTS
     - RW1
     - 0
     - grants issued, one per input per slot
   * - 0x0030
     - ERRORS
     - RW1
     - 0
     - protocol errors: dropped arrivals and departures
   * - 0x0034
     - ERROR_INPUTS
     - RW1C
     - 0
     - bit i is set when a notice of input i is dropped (added in release 1.2)
   * - 0x0080 + 4i
     - LIMIT0 to LIMIT31
     - RW
     - 0
     - [15:0] the limit L_i. In the base revision these read 0 and ignore writes
   * - 0x1000 + 256i + 8j
     - QCOUNT(i, j)
     - RO
     - 0
     - [15:0] count of queue (i, j)
   * - 0x1004 + 256i + 8j
     - QPTR(i, j)
     - RO
     - 0
     - [30:16] head, [14:0] tail of queue (i, j)

The counters are 32 bits and wrap. RW1 means that a write of any value clears the counter.
A counter event at the same edge as the clearing write is lost. DECISIONS counts at the
edge that ends each slot in which the scheduler enable is 1, and CHANGES and WALK_WINS at
the same edge when pi changes. GRANTS counts at the edge that ends phase 2, by the number
of inputs granted in that slot. ERRORS counts at the edge that ends the cycle after the
write-back cycle of each dropped notice, by the number dropped in that write-back cycle. Over a long run, cycles
divided by DECISIONS is 4 with the scheduler enable at 1.

ERROR_INPUTS (added in release 1.2) tells which inputs dropped notices. Bit i is set at
the edge at which ERRORS counts a dropped arrival or departure of input i, and stays set
until software clears it. RW1C means that a write clears every bit written as 1 and leaves
the bits written as 0. Unlike the counters, a bit that is set and cleared at the same edge
reads 1 afterwards, so no dropped notice goes unreported. The register reads all 32 bits
of ``ahb_hwdata``.

Meetings on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - An arrival and a departure to one queue in back-to-back cycles
     - Both are applied in arrival order; the second sees the count the first left.
   * - A departure whose list entry would also be retired by a later notice
     - Each departure retires one entry, the oldest with its output.
   * - AHB queue-state read meets a notice's write-back to the same entry in one cycle
     - The read returns the written entry.
   * - AHB queue-state read while notices to that queue are in flight
     - The entry after every notice written back in cycle r or earlier. Read again once the
       link is quiet.
   * - Seed write and the LFSR step at one edge
     - The written value wins and the step is lost.
   * - Seed write in the middle of a slot
     - s_g changes at once. r_g(t+1) is rot(step(written value)).
   * - Limit write and the marking of grants
     - The grants of slot t use the limit held in phase 3 of slot t-1, so a write that
       commits at the end of that phase 3 first counts in slot t+1.
   * - Register write followed at once by a read of the same register
     - The read returns the written value.
   * - Counter clear and a counter event at one edge
     - The counter reads 0 afterwards.
   * - ERROR_INPUTS write that clears bit i, and a dropped notice of input i counted at
       the same edge (added in release 1.2)
     - Bit i reads 1 afterwards. Bits written as 0 keep their value.
   * - ERROR_INPUTS clearing write followed at once by a read of ERROR_INPUTS (added in
       release 1.2)
     - The read returns the value after the clear, so a bit cleared by the write reads 0
       unless a dropped notice of its input was counted at the clear's edge.
   * - ERROR_INPUTS bit set at the edge that ends a read's first data-phase cycle (added
       in release 1.2)
     - The read returns the value held in that cycle, without the new bit. The next read
       returns it.
   * - CTRL write and the end of a slot at one edge
     - The slot that ends uses the old enables; the next slot uses the new.
   * - ``eg_stop`` changing at a slot boundary
     - Only the value in phase 3 counts, for the slot after next.
   * - pi(i) change and a mask-setting departure at one edge
     - m_i is 0 after the edge.
   * - A grant decision and the retirement of an entry with the same edge
     - The decision sees the list before the retirement.
