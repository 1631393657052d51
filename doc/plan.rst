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

At the slow corner (SS, 0.63 V, 100 C) a cycle leaves about 690 ps of logic and wire
delay between two flops, as the section Timing budget derives.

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

Units
-----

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

Sizes
-----

G is 1. The rule is to come nearest 80,000 cells in the base revision, and the first
synthesis gave 79,932 cells for G = 1 against 92,779 for G = 2 ("First synthesis and the
choice of G", section Choice of G). A group costs about 13,000 cells, most of them in its
two read ports on each of the 32 weight rows. The figures below are the synthesized cells
at the RTL freeze, without the 32 SRAMs.

======================================  ===========  ===========
Unit                                    Base cells   Final cells
======================================  ===========  ===========
``sch_intake``, 32 instances            9,185        9,721
``sch_qstate`` with ``sch_qram``, 32    16,211       16,401
``sch_weights``                         27,748       27,576
``sch_group``                           1,882        1,868
``sch_walk``                            3,070        3,119
``sch_compare``                         1,199        1,192
``sch_match``                           8,170        5,673
``sch_regs``                            2,023        2,390
``sch_limit``                                        4,906
``sch_sync`` and the top level          11,403       14,376
Total                                   80,891       87,222
Registers                               14,704       16,112
======================================  ===========  ===========

The limit rule adds 6,331 cells, 7.8% of the base revision, which matches the 8% of the
requirements. In release 1.1 the routed layouts hold 93,637 and 100,244 cells and SRAMs
(without fill, taps and end caps), since the clock tree (1,425 and 1,181 buffers), the port
buffers and 2,502 and 3,110 hold buffers come on top; release 1.0 held 10,598 and 12,566
hold buffers ("Hold buffers: analysis and recovery for release 1.1"; layouts of ed6820b,
counted by ``scripts/check_hold_buffers.py``). SLVT cells are 4.6% and 4.4% of the
synthesized cells, rise to 13.4% and 13.9% in placement, where timing-driven placement
takes them freely, and fall to 8.7% and 8.2% after routing (``scripts/check_vt_mix.py`` on
the same layouts). The specification's ceiling is
32%, and synthesis and every stage from the clock tree on stop when a netlist passes it.
Release 1.2's ECO adds 315 and 356 cells to those layouts, the ERROR_INPUTS register with
its decode and hold buffers ("ERROR_INPUTS: the ECO of release 1.2"), and synthesis of the
patched RTL gives 80,957 and 87,350 cells.

Timing budget
-------------

Every register is an ASAP7 scan flop, and 15,556 of the final revision's 16,112 are
``SDFHx1_ASAP7_75t_L``. Its figures below are read from the SS LVT Liberty (0.63 V, 100 C) at a 40 ps clock slew, a 40 ps data slew and a
load of 2.88 fF. The clock tree is built for a slew of at most 35 ps.

==========================================  ==========
Item                                        ps
==========================================  ==========
Clock period                                851.0
Setup uncertainty                           25.0
Clock to QN, 77.5 ps with the 5% derate     81.4
Setup of D (30.2 ps at an 80 ps data slew)  23.0
Left for logic and wires                    721.6
Logic and wire delay before the 5% derate   687.3
==========================================  ==========

Port budgets count from the mean clock arrival at the registers. What a budget leaves
inside the block holds the port buffer, the wire to the edge and any logic, and you get it
by taking the budget, the uncertainty and the setup (inputs) or the clock to output
(outputs) from the period.

========================  =======  ==========  ==============
Interface                 Dir      Budget ps   Inside ps
========================  =======  ==========  ==============
Intake link               in       425         378
Egress backpressure       in       380         423
AHB                       in       465         338
Intake credit, grants     out      425         320
Crossbar select           out      340         405
AHB                       out      465         280
========================  =======  ==========  ==============

A port register that is clocked late by d ps gains d on an input path and loses d on an
output path. The rule of the section Clock tree keeps d within 42.6 ps, and the routed trees
reach 17.7 ps at most.

The SRAM has a typical Liberty only (0.7 V, 25 C), so every corner reads its typical
figures and the constraints derate its delays by 10% instead of 5%. Its read clock to output
is 218 ps, 240 ps with the derate, which leaves 563 ps (536 ps before the logic's derate)
from the read data to the next flop. Its address and data setup is 50 ps, which leaves
695 ps on the paths into it. These figures are estimates until the SRAM has a view at SS.

Latencies are counted in cycles:

- The match recurrence closes in exactly 4 cycles, one slot.
- An arrival at the pins in cycle c is read from the SRAM in cycle c+1, modified in c+2
  and written with its new weight at the end of c+3. That is 3 cycles against the 5 of the
  requirements, and the 2 spare cycles cover an AHB queue-state read that takes the read
  port ahead of it and one notice waiting ahead of it in the FIFO.
- An acknowledgement must reach the pins at most 7 cycles after its grant pulse in cycle c
  for one grant per slot to be sustained ("Jiaxing-SCH interface", section Grant latency).
  An acknowledgement in cycle c+7 is written back in cycle c+10, in time for the grant
  decision of cycle c+11, which then sees 2 unacknowledged grants.

Floorplan
---------

The die is a rectangle W wide and 1.25 W tall. The outline script adds the LEF area of every
standard cell and macro of the final netlist, divides it by the specification's 58%, and
solves (W - 2m)(1.25 W - 2m) for W with a core margin m of 1.08 um. W is then rounded up to
a multiple of 0.432 um, which is 8 sites and 9 M5 tracks, so that 1.25 W is a whole number
of 0.27 um rows.

===============================  ============  ============
Area                             Final         Base
===============================  ============  ============
Standard cells                   11,712.3 um2  10,776.8 um2
32 SRAMs of 6.08 x 16.8 um       3,268.6 um2   3,268.6 um2
Core, 143.856 x 180.360 um       25,945.9 um2  25,945.9 um2
Utilization of the core          57.7%         54.1%
===============================  ============  ============

This gives a die of 146.016 x 182.520 um (26,650.8 um2) for both revisions. Placement adds
scan flops, taps, tie cells and repair buffers, and the placed final revision fills 65% of
the core.

The monitor keep-out is 24 x 24 um, centred 0.35 W (51.106 um) from the west edge and at
half the height (91.260 um), so it spans x = 39.106 to 63.106 um and y = 79.260 to
103.260 um. It holds the chip's process and thermal monitor at the fabric hot spot. The
floorplan script sets a placement blockage and routing obstructions on M1 to M4 over it,
and cuts the 90 rows that cross it into a west and an east part, so that no rail runs
through it. The block's straps cross it on M5 to M7, and so do its signal and clock wires,
except over the access patch.

The chip reaches the monitor from its own upper metals, M8 and M9, through an access patch
of 4 x 4 um in the keep-out's south-east quarter, at its east edge and 8 um above its south
edge: x = 59.106 to 63.106 um, y = 87.260 to 91.260 um. The power stage sets routing
obstructions on M5, M6 and M7 over the patch that bar signal and clock nets but not the
supply nets, so the grid's straps still cross it. The chip drops via stacks from M8 to M4
in the patch and routes on M1 to M4 to the monitor anywhere in the keep-out. The monitor
can tap the straps that cross the patch.

=====  ======  ==============================  ==============================
Layer  Net     Strap in the patch (um)         Direction
=====  ======  ==============================  ==============================
M5     VSS     x = 60.720 to 60.840            north to south, 4 um long
M5     VDD     x = 60.912 to 61.032            north to south, 4 um long
M6     VSS     y = 87.849 to 88.137            west to east, 4 um long
M6     VDD     y = 88.233 to 88.521            west to east, 4 um long
=====  ======  ==============================  ==============================

The M5 and M6 straps of each net meet through V5 cuts at their crossings in the patch. No
M7 strap crosses the patch, since the M7 straps stand 10.8 um apart. The block's IR-drop
analysis does not include the monitor's current, so its drop on these straps must be
checked at the chip, or the monitor fed from the chip's M8 through the patch.

The patch lies where the block's own M5 to M7 wiring was thinnest. In the routed layouts
before the reservation (both revisions, layout inputs as e17b0e3), 529 (final) and 475
(base) signal and clock nets crossed the keep-out on M5 to M7. Counted in 4 x 4 um squares,
the square that is now the patch was crossed by 61 nets in the final revision and 78 in the
base revision, the fewest of the 36 squares in both, against up to 188 and 180 in the
keep-out's west half. A first trial with an 8 x 8 um patch, centred at half the height, took
a third of the M6 tracks that cross the keep-out's east part, where M6 is the only
horizontal layer, and the base revision's global route then ended 124 ps short of setup, on a queue-state
net beside the keep-out that the router sent around it. Nets on M5 and M7 now pass the patch to
its west, and nets on M6 pass it to the north or south.

The abstract in the hand-off views obstructs every occupied metal and device layer over the
block, except the keep-out on M1 to M4 and on the device layers, and the access patch on M5
to M7. The straps and the V5 cuts in the patch are ports of VDD and VSS in the abstract. The
abstract obstructs no via layer, since the obstructions on the metals around them bar the
vias too. The floorplan check fails when any wire or via of a signal or clock net of the
block lies on M5 to M7 in the patch, or when the obstructions that reserve it are missing.

The 32 SRAMs stand in four columns with 16 north and 16 south of the keep-out's band. Each
group is 4 x 16.8 = 67.2 um tall and is centred in the 78.18 um between the keep-out and the
core edge, at y = 108.768 um (north) and 6.576 um (south). Inputs run by rows from the
north-west, so inputs 0 to 3 form the top row of the north group.

=======  =========  ===========  ========================
Column   x (um)     Orientation  Channel that its pins face
=======  =========  ===========  ========================
0        10.000     MY           16.08 to 28.08 um, east
1        28.080     R0           16.08 to 28.08 um, west
2        34.160     MY           40.24 to 52.24 um, east
3        52.240     R0           40.24 to 52.24 um, west
=======  =========  ===========  ========================

Every pin of the macro lies on its west edge in R0, on M4. A column whose channel lies east
is therefore placed MY and one whose channel lies west R0. A macro is never rotated, since
that would turn its M4 pins onto an edge that the horizontal M4 tracks cannot reach. Each
channel is 12 um wide and holds the queue-state logic of the two columns that face it, and a
strip of 10 um west of column 0 is left for the intake registers. The M4 tracks lie at
y = 0.012 + 0.048k um, and the macro's pin centres at 0.108 + 0.096k um from its origin, so
the script rounds every macro's y to a multiple of 0.048 um and fails when any signal pin is
off a track.

===========  =====  =======  ========  =================================================
Edge         Pins   Layers   Pitch     Order
===========  =====  =======  ========  =================================================
West         768    M4, M6   0.232 um  input 0 at the north, 24 pins per input
East         224    M4, M6   0.799 um  output 0 at the north, 7 pins per output
South        192    M5       0.742 um  input 0 at the west, 6 pins per input
North        125    M5       1.143 um  each chain's scan pair at the head of its strip, AHB
                                       pins between the pairs, ``clk``, ``rst_n`` and
                                       ``scan_en`` near the middle
===========  =====  =======  ========  =================================================

The west edge carries every pin of the intake link. Each input has 24 (``in_valid``,
``in_kind``, 5 of ``in_output``, 15 of ``in_pointer``, ``in_eop`` and ``in_credit``), so
32 inputs give 768. The script spreads the pins of an edge evenly between points 2m from
its ends, which on the west edge gives (182.520 - 4 x 1.08) / 767 = 0.232 um, or 4.8 M4
tracks. Alternate pins go to M4 and M6, so that each layer has a pin every 0.465 um, about
10 M4 or 7 M6 tracks, which leaves the router room to reach them. Every pin is snapped to a
free track of its layer.

Data flows from west to east. Notices enter on the west edge and pass the intake strip and
the queue-state channels beside their SRAMs. The weight rows, the comparator tree and the
match update take the space east of the SRAM columns. The grants leave on the south edge and
the crossbar selects on the east edge, where the egress stops enter. The scripts fix the
macros and pins alone, and the timing-driven placer arranges the logic between them.

Power grid
----------

============  ==========  ========  ========  ==========================================
Layer         Direction   Width     Pitch     Use
============  ==========  ========  ========  ==========================================
M1, M2        along rows  0.018 um  0.54 um   followpins on every cell rail
M5            vertical    0.12 um   5.4 um    VDD and VSS straps, 0.072 um apart
M6            horizontal  0.288 um  5.4 um    straps, 0.096 um apart
M7            vertical    0.544 um  10.8 um   14 VDD and 14 VSS straps, the supply pins
M5 on SRAMs   vertical    0.216 um  0.768 um  straps over each SRAM's M4 rails
============  ==========  ========  ========  ==========================================

The grid joins M1 to M2, M2 to M5, M5 to M6 and M6 to M7. The M6 to M7 cuts are placed
at a 78 nm pitch, because the default via arrays break the V6 spacing rule. Over each SRAM a grid
of its own joins the macro's M4 rails to M5 straps at half the rails' pitch, and those to
M6. The straps are 0.216 um wide because the drop at the SRAMs' pins sat in the single cuts
of narrower straps ("First whole sign-off").
Tap cells stand every 25 um, with end caps on every row and a halo of 1.0 x 1.08 um around
each SRAM. The M7 straps run over the full height of the core and are the block's supply
pins.

The specification allows 3% static IR drop on each rail at the typical corner, 21 mV at
0.7 V, with 1.5 mW assumed for each SRAM, 48 mW for all 32. The drop is counted from the M7
straps. Sign-off measures 2.69% on VDD and 2.72% on VSS in both revisions, at the pins of
SRAMs in the western column ("Whole sign-off of both revisions"). The SRAM power is an
assumption, so these figures are estimates.

Clock tree
----------

One tree is built for ``clk`` with BUFx4 to BUFx12f cells under a BUFx16f root, with a
skew target of 25 ps and a slew aim of 48 ps, routed on M4 to M7 and priced on M5. Releases
1.0 to 1.2 aimed at 35 ps, after a leaf beside an SRAM column reached 51 ps with an aim of
50 ps ("Clock slew at the register pins"). That leaf's driver also fed six SRAM clock
buffers, which now get a driver of their own size, and on the layouts of release 1.3 the aim
of 35 ps took 1,290 to 1,330 buffers in the final revision against 1,181 in release 1.1,
where 48 ps took 888 ("Clock tree, hold buffers and setup of the new base layout"), and
1,180 on the placement of the final revision's current RTL. The
tree builder holds ``scan_en`` at 0 while it builds, as the functional mode does, so that
it spends no skew on the scan enable's paths to the clock gates. In the final revision the
tree is built without looking at the data paths, since the timing-driven builder split its
leaves into clusters of 6 to 13 flops there. Before the tree, the
clock-tree stage puts a buffer on every data port and takes the SRAMs' ``rclk`` and
``wclk`` off the clock net, since the tree builder would give the macros a tree of their
own, clocked well before the flops. Once the tree stands, the stage traces the
free-running tree from the port through buffers alone, so that no leaf sits behind a clock
gate. Each SRAM then gets a BUFx12f at its clock pins, fed from two levels above the
nearest leaf buffer (the net that feeds the driver of that leaf's own net), so that it is
clocked with the flops that write it or a little before them: its inputs ask 50 ps of hold
and had over 100 ps of setup to spare. Fed beside the leaf buffer, as in release 1.0, the
SRAM was clocked 15 to 35 ps after those flops, and its inputs took 2,013 hold buffers in
the final revision ("Clock tree for release 1.1: the SRAM feeds, and the slew aim"). Each
net that takes SRAM clock buffers gets a BUFx16f driver, since the tree sized it without
their 2.4 fF each.

Port registers are those that take an input port's data or drive an output port. Their
clock arrival must stay within the larger of 5% of the period and 30 ps of the registers'
mean, which is 42.6 ps. The clock tree check measures it after the tree on estimated
wires, midway between early and late (``build/REV/reports/6_cts_clock_tree.txt`` of the
release run of release 1.1 at 643b335):

========  ======  ==============  =========  ===================  ===================
Revision  Corner  Mean insertion  Skew, all  Furthest port        Furthest SRAM
                                  registers  register from mean   clock pin from mean
========  ======  ==============  =========  ===================  ===================
base      SS      293.6 ps        21.5 ps    11.9 ps              66.5 ps (before)
base      FF      178.1 ps        17.7 ps    9.0 ps               39.7 ps (before)
final     SS      305.1 ps        28.1 ps    14.1 ps              43.3 ps (before)
final     FF      185.6 ps        19.8 ps    10.2 ps              27.2 ps (before)
========  ======  ==============  =========  ===================  ===================

The SRAM clock pins lie before the registers' mean since release 1.1 feeds their buffers
from two levels above the leaves. In release 1.0 the same check read a mean of 291.4 ps
(base) and 302.3 ps (final) at SS, with the SRAM clock pins within 21 ps of it. Sign-off
reads the routed means lower: 280.2 ps and 293.6 ps at SS ("Jiaxing-SCH integration
notes", Clock).

The SRAM clock pins are timed with the macro's typical load, so their figures are
estimates.

Scan
----

After the power grid, every flop is swapped for the scan flop of the same size and
threshold, and its scan enable is tied to ``scan_en``. After the first global placement the
flops are split into 16 strips of equal count from west to east. Each chain runs south
through the west half of its strip and back north through the east half, so that both its
ends lie near its pins on the north edge. The two stages of the reset synchronizer stay next
to each other in one chain, first stage first.

Once the clock tree stands, the clock-tree stage orders the chains again along the tree,
since a link between flops on different clock nets carries the skew and derates of the
branches that the two flops don't share and needs hold buffers, and a link on one net
needs none. The flops are grouped by the clock net at their clock pins (978 nets in the
final revision, under the free-running leaves and behind the clock gates), and whole nets
fill the 16 strips from west to east in order of their centres, a net being split only
where a strip is full. In each strip the chain runs south through the nets whose centres
lie in the west half and back north through the others, taking the flops of one net one
after the other. The reset synchronizer pair stays together, and the chain lengths are
those of the placement stitch. In the final revision 977 of 16,112 links change clock net.

========  ===============  ==================  ==================
Revision  Chains           Flops per chain     Shift of one load
========  ===============  ==================  ==================
base      16               919                 9.19 us
final     16               1,007               10.07 us
========  ===============  ==================  ==================

The order and lengths of the routed layout are those of
``build/REV/reports/scan_chains_cts.txt``, written by the clock-tree stage;
``build/REV/reports/scan_chains.txt`` holds the placement stitch. ASAP7 scan flops have only
a QN output, so each link runs from QN to the next SI and the data is inverted at every
flop. A test pattern generator must follow that polarity. The last flop of chain k drives
``scan_out[k]`` through a buffer. The SRAMs are not in scan. In ``shift`` the clock is
10 ns (100 MHz), ``scan_en`` is left free so that the clock gates pass the clock, and every
port has 40% of the period. Hold between flops behind different clock gates is timed and
repaired there. In release 1.0 the scan links took 3,452 of the final revision's 12,566
hold buffers; in release 1.1, 199 chains of hold buffers end at an SI pin (layouts of
ed6820b).

Spare cells
-----------

The layout carries clusters of spare cells, so that a late logic change can be made in the
metal layers alone. Each cluster holds a small mix of gates and flops with their inputs on
two tie cells of its own and their outputs on no net, so that the spares have no function
until a change wires them in.

The mix follows what the ERROR_INPUTS change of release 1.2 added ("ERROR_INPUTS: the ECO
of release 1.2", Logic added). Of its 315 cells in the base revision, 64 were flops, 64
NOR2, 32 AOI21, 32 AO21 and 32 OR2 gates and 24 BUFx4, and the other 67 were decode gates
and hold buffers. The total comes from the cluster count: about 1% of the 93,000 routed
cells over 60 clusters is 16 cells a cluster, two of them tie cells. Scaled by 14/315, the
change gives 2.8 flops, 2.8 NOR2, 1.4 each of AOI21, AO21 and OR2, 1.1 BUFx4 and 3.0 decode
gates and hold buffers. Rounded, with a NAND2, an OAI21 and an inverter for the decode and
polarity that any small change needs, a cluster holds:

==============  =====  ==============  ======================================
Cell            Count  Inputs tied to  Use in a change
==============  =====  ==============  ======================================
SDFHx1          3      low             register bit
NOR2x1          2      low             set and clear terms, reset gating
NAND2x1         1      high            decode
AOI21x1         2      high            set-or-hold with reset
OAI21x1         1      high            complement of the above
AO21x1          1      high            clear or write terms
OR2x2           1      low             merge into read data
INVx2           1      low             polarity
BUFx4           1      low             long wires, fanout
BUFx2           1      low             hold delay
TIEHIx1         1                      constant 1 for the cluster
TIELOx1         1                      constant 0 for the cluster
==============  =====  ==============  ======================================

That is 16 cells and 2.20 um2 a cluster, all LVT. The flow places 60 clusters, so the
layout holds 960 spare cells of 132.1 um2: 1.0% of the routed cells and 0.51% of the core,
which takes the final revision's utilization at the floorplan from 58.2% to 58.7% and the
base revision's from 54.1% to 54.6%.

A cluster centre must lie within 20 um (Manhattan, from cell centre to cluster centre) of
every placed standard cell. The flow computes the centres from the floorplan alone, so that
both revisions get the same clusters. It samples the rows that the SRAMs, a halo of 2 um
round each SRAM, the keep-out and its access patch leave free, one point a micron on every
fourth row. It starts from a staggered grid of 17 um pitch, whose points cover the plane
within 17 um: its points lie at (x0 + 8.5 + 17i, y0 + 8.5 + 17j) um for i + j even, from the
core's south-west corner (x0, y0). Each point moves to the nearest free sample within
8.5 um, or is dropped, which leaves 50 grid points. It then
adds a cluster at the free sample farthest from every centre until none is farther than
18.5 um, which adds 10 clusters in the SRAM channels, the intake strip and beside the
keep-out. The 1.5 um left to the 20 um target covers the cluster's own extent (4 um wide,
up to 3 rows) and the legalization of the logic round it.

The spare step runs in the global placement stage, after the scan stitch, so the
stitcher never sees the spare flops. It places each cluster's cells on free sites of the
rows nearest its centre, within 2 um of it on either side and never on a tap cell, and
fixes them. Detailed placement then legalizes the logic round them. The cells are named
``spare_cNN_KIND_K`` (cluster NN from the south-west, ``tiehi`` and ``tielo`` for the
ties), the tie nets ``spare_cNN_one`` and ``spare_cNN_zero``, and the cells and tie nets
are set dont-touch, so that the design repair, the hold repair and the clock tree builder
neither use, resize nor move them. The clock-tree stage's chain order and its removal of
buffers without loads pass over every cell whose name starts with ``spare_``. ``build/REV/reports/spares.txt``
gives each cluster's centre and cell count.

A spare flop has its clock, data, scan input and scan enable on its cluster's low tie, and
sits on no chain now. A flop on a chain would need the clock now, as a load on a leaf of
the tree, and would shift a constant in every test pattern. The chains therefore keep the
lengths given in the section Scan.

Using the spares
^^^^^^^^^^^^^^^^

A metal-only change keeps every base layer, which in ASAP7 means the wells, diffusion,
gates, the local interconnect and contacts up to V0. It also keeps the whole layout of every
cell, whatever its layer (the scan flop's D, SE and SI pins are M2 shapes with V1 cuts inside
the cell), the power grid (the M1 and M2 rails and the M5 to M7 straps), the pins, the
keep-out and the access patch. It may change the routed signal and clock wires on M2 to M7
and the vias V1 to V6 outside the cells. The router never wires a signal on M1, since the
signal layers are M2 to M7, so no routed M1 of a tie net stands in the way.

A new net reaches a spare at the pin's own shapes: by a V1 onto an M1 pin, or on M2 at the
M2 shape of a flop's D, SE or SI pin. The change first removes the routed wire and via that
join that pin to its tie net, then routes the new net on M2 to M7 from its driver to the
pin. A spare output gets a V1 and M2 wire to its new loads, and each load's old connection
is cut in the routed wiring. A spare flop that comes into use needs three more connections:

- Clock: its clock pin is cut from the tie and wired to a leaf net of the free-running
  tree, the net of a leaf buffer that no clock gate drives, as release 1.2 did. The change
  picks the leaf net first, that of the flops which feed the spare or which it feeds where it
  can, because a path or scan link between two clock nets carries their skew and may need
  hold delay, and a metal-only change has only the cluster's BUFx2 and BUFx4 to give it. The
  clock pin takes 0.46 fF and the wire about 0.17 fF a micron, so the leaf's slew and skew
  and hold at FF are timed again at sign-off.
- Reset: ASAP7 scan flops have no reset pin, and every flop of the design takes the
  synchronized reset in its data logic. A spare NOR2 or AOI21 of the same cluster gates the
  data with the nearest net of the reset buffer tree.
- Scan: its scan input and enable are cut from the tie. The scan enable comes from the
  nearest net of the scan enable tree, and the flop goes into a chain link between two flops
  of its own leaf net: the previous flop's QN drives its scan input and its QN drives the
  next flop's. Chains may differ by at most 2 flops, so a change that uses more than two
  flops spreads them over the chains, as release 1.2 put four flops into each of the 16.

The floorplan check counts the clusters against the 60 of this plan and the kinds in each
against the mix, measures the worst distance from a placed cell (taps and fill aside) to a
cluster centre, and fails on a missing or extra cluster or kind, a distance over 20 um, a
floating spare input or one on another cluster's tie, a spare output on a net, a spare that
is not fixed, or a spare inside an SRAM's 2 um halo, the keep-out or the access patch. The
flow's own halo round an SRAM is 1.0 um across and 1.08 um up and down for rows and taps,
so the spares keep 1 um more.

The low tie of a cluster drives 21 inputs and the high tie 14. Neither the ASAP7 Liberty nor
the constraints limit fanout, and the tie nets carry no timing. The spare flops have a
constant clock, so the timer disables their checks. The hold and clock buffer counts find
their cells by name (``hold*`` and ``clkbuf*``), so no spare is counted among them, and the
spares, all LVT, count as cells in the SLVT share. Equivalence compares the netlist with
the RTL at the ports and the registers that both hold, and the spares drive no port or
register. Their leakage and area are given apart from the logic's in the run records.

RTL freeze
----------

The RTL is frozen at commit 344c8c4. With the final revision's cells at that commit, 58%
utilization gives a die of 146.016 x 182.520 um, 26,650.8 um2, and a core of
143.856 x 180.360 um. The final DEF gives it as ``DIEAREA ( 0 0 ) ( 146016 182520 )`` with
1,000 units per um. The base revision uses the same die at 54.1%, and a comparison of the
two final DEF files checks that die, pins, keep-out and macros agree.

At 58% the core holds 15,048.6 um2 of cells and macros, 67.7 um2 more than the frozen final
netlist. A later change that adds more would widen the die by a step of 0.432 um, so the die
is then kept and the utilization rises instead. Every later RTL change needs a reason from
a report, a review or a failing test, and its run record names it.

Two changes followed the freeze. The first is the ERROR_INPUTS register of release 1.2
(0x0034, "Jiaxing-SCH interface", Registers), which release 1.2 made as an ECO on the
routed layouts of release 1.1 and release 1.3 takes into the RTL itself, with the function
of release 1.2. Synthesis of that RTL gives 80,957 cells in the base revision and 87,350 in
the final, against 80,891 and 87,222 at the freeze (the same synthesis of the RTL of
release 1.1).

The second mends the final revision's scoring. The walk candidate was scored from the
masked weights, so a mask counted a masked pair as 0 in the current match, and the walk
could win by moving a masked input off an output that no other input wanted. A lone flow
beside two inputs that take turns under the limit rule then lost its line rate, which the
testbench's ``limit_lone`` case shows on the earlier RTL. The walk's gain is now taken from
the unmasked weights on both sides ("Jiaxing-SCH interface", Masked weights and
Candidates), from a current port of ``sch_weights`` held without the mask, 128 flops that
only the final revision has. The swaps keep the masked weights. The final revision then
synthesizes to 87,254 cells of 11,840.2 um2, which takes its utilization at the floorplan
from 57.7% to 58.2% on the same die, and the base revision's netlist is unchanged byte for
byte.
The run record is "Walk candidate on unmasked weights" in ``runs/``.
