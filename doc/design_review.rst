Design review
=============

The plan was read by reviewers who had no part in it, with only the requirements and the
plan in hand. Each finding below came with a case that fails, worked step by step. The
fixes are in the plan and the specification, and the last column names the testbench run,
assertion or flow run that shows the case is handled. Testbench runs are named as in
``+test=NAME``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Input 0 streams to output 5 alone. With at most 2 grants awaiting acknowledgement
       and an acknowledgement about 6 cycles after the grant, the third grant is refused
       and the input gets 2 cells in 3 slots, below the 1.5 speedup.
     - serious
     - Up to 3 unacknowledged grants. The specification states the longest
       grant-to-acknowledgement latency (7 cycles) that keeps one grant per slot.
     - ``latency``: ingress at 7 cycles, one grant per slot asserted on a backlogged pair
   * - R2
     - Final revision, limit 8, one line-rate flow. A throttle to one cell per
       acknowledgement starves the flow, and with no other traffic the match never moves,
       so the throttle never ends.
     - serious
     - No throttle. Grants continue from the unmasked weight, and the mask holds only
       until pi(i) changes. The walk candidate is scored from the unmasked weights, so a
       mask elsewhere cannot make it move a lone flow.
     - ``limit_rate``: limits 1, 8 and 65,535, packets of 1 and 36 cells, at least 0.665
       cells per slot; then, with the walk on, a lone flow beside two masked contenders,
       backlogged (at least 0.95 cells per slot) and at the line rate (at most 8 cells
       waiting)
   * - R3
     - Final revision, limit 2. An end-of-packet acknowledgement of an unmarked cell
       masks the pair in mid-packet, and a late acknowledgement for the old output masks a
       new pair.
     - serious
     - Mark grants issued once the count reaches the limit. Fire only on an end-of-packet
       acknowledgement of a marked grant whose output is pi(i).
     - ``limit_order``: both sequences as directed cases
   * - R4
     - Subtracting unacknowledged grants from scoring weights makes a heavy queue look
       lighter, so the match flaps between two outputs every few slots.
     - serious
     - Scoring reads the stored weights. The subtraction is used by the grant test alone.
     - ``latency``: inputs 0 and 1 paired every slot, the match holds for 30 slots; every
       run compares the match with the model every slot
   * - R5
     - The platform's SRAM model ORs each write into the old word, so a departure from
       count 2 stores 3, and the sweep leaves an unknown array unknown.
     - serious
     - A project-written model with whole-word replace writes, named as the macro's model
       for sign-off. The write mask is tied high.
     - every run, from an unknown start; gate-level runs from random starts in sign-off
   * - R6
     - A weight row's clock gate opens only on a write, so a row never sees its
       synchronous reset and keeps stale weights after power-up.
     - serious
     - The clock-gate wrapper ORs the synchronized reset into the enable.
     - ``make reset-x`` (no control output unknown after reset, with a bad case that must
       fail); gate-level runs from random starts
   * - R7
     - As first staged, cycle 3 held the gains, a rotation and a 32-term sum, and cycle 4
       a 97-input tree and the match write: about 3.1 ns of work in 3.0 ns.
     - serious
     - Reads and rotations in cycle 1, gains in cycle 2, sums over cycles 1 to 3, the tree
       over cycles 3 and 4, the current match as a zero-gain candidate, SLVT on the tree
       and adders.
     - trial synthesis of the recurrence at SS, then placed timing at SS
   * - R8
     - With ``scan_en`` held at 1 in shift, every clock gate passes no edge in the timer,
       so the gated flops go untimed and unrepaired in shift.
     - serious
     - Case analysis on ``scan_en`` in ``func`` only.
     - sign-off timing of ``shift`` at the fast corner, and its constrained check
   * - R9
     - The slave held ``ahb_hreadyout`` low through reset and the sweep, stalling the bus,
       and a write whose address phase fell in reset completed with OKAY and was lost.
     - serious
     - ``ahb_hreadyout`` high in reset with nothing pending, zero-wait OKAY for IDLE,
       register access during the sweep, ERROR for a queue-state read during the sweep,
       and a transfer sampled in reset held until the reset ends (see S3).
     - ``reset``: IDLE and NONSEQ transfers in the first cycle after ``rst_n`` rises,
       during the sweep, and a reset in mid-transfer
   * - R10
     - A queue-state read that takes the read port in the cycle of a write-back to the same
       entry returns the old entry.
     - minor
     - The SRAM wrapper compares the addresses and returns the write data on a match.
     - ``registers``: a read meeting a write-back, and back-to-back notices to one queue
   * - R11
     - All pins of the SRAM lie on its west edge in R0, so an R0 macro in a column whose
       channel lies east faces the wrong way.
     - minor
     - MY where the channel lies east, R0 where it lies west, and each macro set in y on
       the M4 tracks.
     - the floorplan check of macro orientation against channel side (``make ci``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A reset in mid-traffic leaves the ingress port with unused credits. A notice sent
       during the sweep is lost, and after the sweep the port holds more credits than the
       FIFO has entries. Acknowledgements of grants made before the reset decrement new
       counts.
     - serious
     - The specification makes the same reset clear every ingress port's credits, queues
       and pending grants, and the port sends nothing until new credits arrive.
     - ``reset``: the ingress model is reset with the block in mid-traffic
   * - S2
     - Final revision, limit 100, one-cell packets. Marks left from before a match change
       fire the rule again one or two slots after the pair returns.
     - serious
     - Clear every mark in input i's list of unacknowledged grants whenever pi(i) changes,
       keeping the entries for the grant test.
     - ``limit_order``: input 3 on output 7 with limit 100, the pair moves away and back,
       and the rule must not fire for 60 slots
   * - S3
     - A NONSEQ write in the first cycle after ``rst_n`` rises is answered OKAY while the
       slave is still in reset, and is lost.
     - serious
     - Address phases are sampled also during the internal reset. A transfer sampled then
       is held with ``ahb_hreadyout`` low and performed in the first cycle after the reset.
     - ``reset``: a write sampled at the first edge after ``rst_n`` rises, read back

Review of the monitor access
----------------------------

The floorplan section on the monitor keep-out and its access patch was read, with the
requirements alone, by a reviewer who had no part in it. The draft under review had an
8 x 8 um patch centred at half the height, and gave the taps as single coordinates.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The draft says the abstract obstructs every occupied layer. A chip's via stack from
       M8 to M4 needs V4 to V7 in the patch, and its M1 to M4 wiring needs V1 to V3 in the
       keep-out, and the block's own V5 and V6 cuts at the strap crossings in the patch are
       not shown to the chip.
     - serious
     - The plan states that the abstract obstructs metal and device layers only, so every
       via layer is free where its metals are open. The V5 cuts in the patch are written as
       ports of VDD and VSS with the straps.
     - ``make monitor-access``: four nets routed from M8 and M9 through the patch to M4
       pins in the keep-out, zero violations; ``make monitor-access-broken`` fails
   * - M2
     - The tap positions given as one coordinate each do not follow from one convention of
       pitch and offset, so a via placed at the stated x can miss the strap.
     - moderate
     - The plan and the integration notes give each strap as a range read from the routed
       layout, and the abstract's ports are written from the layout by query.
     - Strap ranges compared with the abstract's ports from ``make views`` (final revision)
   * - M3
     - The draft says that straps may not cross the patch in one paragraph and that they do
       in the next.
     - minor
     - Signal and clock wires avoid the patch, and the straps cross the keep-out everywhere.
     - Plan text
   * - M4
     - M5 and M7 run vertically, so a net on them cannot pass the patch to the north or
       south as the draft says.
     - minor
     - Nets on M5 and M7 pass to the west, nets on M6 to the north or south.
     - Plan text
   * - M5
     - A clock wire on M5 to M7 in the patch would pass a check on signal wires alone.
     - minor
     - The floorplan check counts every wire and via of the NETS section, clock nets
       included.
     - ``floorplan_access_wire`` case of the check scripts; ``access-wires`` on both routed
       layouts
   * - M6
     - The monitor's supply current is not in the block's IR-drop analysis.
     - minor
     - None in the block. The integration notes say that the monitor's drop on the block's
       straps must be checked at the chip, or the monitor fed from the chip's M8.
     - Not covered: the monitor's current is not known to the block
   * - M7
     - "Column 3" of the SRAM columns is ambiguous when counted from 1.
     - minor
     - None needed in the plan, whose column table numbers the columns from 0.
     - Plan text

Spare cell review
-----------------

The spare cell plan of release 1.3 (plan, section Spare cells) was read by a reviewer who had
no part in it, with the requirements and that section in hand, before the flow placed any
spare. The reviewer modelled the centre computation from the text alone. The draft had 54
clusters of 20 cells.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A centre on the core edge or the keep-out's edge has about 2.3 um of row a side, and
       four rows of it hold 9.0 um of the 10.5 um that 20 cells need.
     - serious
     - 16 cells (8.2 um) a cluster, rows up to 3 um from the centre, and the spare step
       stops when a cluster's cells do not fit its window.
     - Spare step of both layouts (60 of 60 clusters placed); ``spare-mix`` of the floorplan
       check
   * - S2
     - The grid was not defined exactly, the 54 clusters could not be rebuilt from the text,
       and a grid that covers exactly the 18 um stop leaves a hole at every moved point.
     - serious
     - The grid is given by origin and pitch (17 um) with the stop at 18.5 um, and the check
       holds the count of 60.
     - ``spare-clusters`` of the floorplan check, and its cases ``spares_count`` and
       ``spares_no_cluster``
   * - S3
     - Spare flops with a tied clock leave unclocked registers and unconstrained endpoints,
       which timing checks may fail.
     - serious
     - None in the design. The tie cell's Liberty function is a constant, so the timer
       disables those checks.
     - Sign-off ``slack``, ``electrical``, ``constrained`` and ``clocks`` of both layouts
   * - S4
     - The scan flop's D, SE and SI pins are M2 shapes with V1 cuts inside the cell, so
       "every pin on M1" and "may change M2 and V1" are wrong.
     - serious
     - A metal-only change keeps every cell's own layout and reaches a pin at its own
       shapes. Signals are routed on M2 to M7 only.
     - Plan text; ``layers-signal`` of the floorplan check on both routed layouts
   * - S5
     - One low tie drives 28 inputs, and a fanout limit would fail every cluster.
     - moderate
     - 21 and 14 inputs with the new mix. Neither Liberty nor the constraints limit fanout.
     - Sign-off ``electrical`` of both layouts
   * - S6
     - The clock-tree stage skipped every dont-touch cell, so a dont-touch functional flop
       would leave its chain.
     - moderate
     - The stage passes over cells by the ``spare_`` prefix.
     - ``scan-chains`` and ``scan-balance`` of the floorplan check; ``make scan-shift``
   * - S7
     - The spares' power was not given, and counts by cell kind would take the spare
       buffers for hold or clock buffers.
     - moderate
     - Hold and clock buffers are counted by name, and the spares' leakage and area are
       given apart.
     - ``scripts/check_hold_buffers.py`` on both routed layouts; run record of release 1.3
   * - S8
     - A spare flop wired to the nearest leaf may get a scan link or path between two
       clock nets that needs hold delay, which a metal-only change cannot add.
     - moderate
     - The change picks the leaf net of the flops it joins and a chain link within it.
     - Plan text. Not covered: no trial change was made
   * - S9
     - The check failed on neither a far cell, a missing kind, a foreign tie nor an unfixed
       spare, and its halo was not the one the plan used.
     - moderate
     - The check fails on each, with the 2 um halo of the spare step.
     - Cases ``spares_far_cell``, ``spares_no_nand2``, ``spares_swapped_or2``,
       ``spares_cross_tie``, ``spares_placed``, ``spares_in_halo``, ``spares_in_access``
   * - S10
     - Equivalence, gate simulation and LVS were not said to handle registers that the RTL
       lacks and outputs on no net.
     - moderate
     - The spares drive no port or register. Each check runs on the layouts with spares.
     - Sign-off ``equiv``, ``gatesim`` and ``lvs`` of both layouts; ``make equiv``
   * - S11
     - Spares placed in one orientation would swap VDD and VSS on every other row.
     - minor
     - Each spare takes its row's orientation and site grid.
     - ``check_placement`` in the placement stage; sign-off ``lvs``
   * - S12
     - The derivation of the mix did not add up (67 cells of decode and hold, not 40).
     - minor
     - The derivation is corrected and scaled by 14/315.
     - Plan text
