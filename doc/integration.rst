Jiaxing-SCH integration notes
=============================

Jiaxing-SCH is the central crossbar scheduler of the 32-port cell switch. It is one flat
ASAP7 block of 146.016 x 182.520 um with 32 queue-state SRAMs inside, clocked by one clock
of 851 ps, and it is delivered in two revisions, ``base`` and ``final``, on the same die
with the same pins, keep-out and macro placements. These notes give what you need to place
it in the chip. The behaviour at its ports is specified in "Jiaxing-SCH interface", and the
sizes and margins behind the layout are derived in "Jiaxing-SCH plan".

Hand-off views
--------------

``make views REV=base`` and ``make views REV=final`` build every view of a revision in
``build/REV/views/`` from the last layout stage, ``10_eco``, the repair of the routed
layout on its own extraction. The views of release 1.2 came from its ECO on the routed
layouts of release 1.1, and are built in a checkout of its commit, 1fc6748, with ``make
eco-views REV=...`` into ``build/eco/REV/views/``. The cell is ``jiaxing_sch`` in both
revisions and every release, with the same files:

===============================  ===========================================================
View                             File
===============================  ===========================================================
GDS                              ``jiaxing_sch.gds``
LEF abstract                     ``jiaxing_sch.lef``
Netlist                          ``jiaxing_sch.v``, with the scan chains, clock tree and port
                                 buffers, without taps and fill
Parasitics                       ``jiaxing_sch.spef``, one extraction with the platform's rules
Constraints                      ``jiaxing_sch_func.sdc``, ``jiaxing_sch_shift.sdc``
Timing models                    ``jiaxing_sch_MODE_CORNER.lib`` for the modes ``func`` and
                                 ``shift`` at the ``slow`` (SS), ``typical`` (TT) and ``fast``
                                 (FF) corners
===============================  ===========================================================

The platform has no layout for the SRAM, so the GDS holds ``fakeregfile_32x46`` as an
empty cell and you must merge the macro's own layout at chip level. The SRAM's timing is
typical-only, so every timing model takes its delays from the typical view, with 10% of
margin on each side, and the SRAM's share of a model is an estimate.

The abstract obstructs every occupied layer over the whole block, except the monitor
keep-out on M1 to M4 and the device layers and the access patch on M5 to M7 (see Monitor
keep-out). It carries the signal pins, the M7 supply straps, and the M5 and M6 straps and
V5 cuts in the access patch as further ports of VDD and VSS. The constraints are written out
from the routed layout, so the port budgets name the register clock pin that stands at the
mean arrival, and they need nothing from the build. Each timing model is written in a
session that loads only its own corner, from the constraints without their input drivers,
so that the clock-to-output and the checks at the ports are the block's alone and your
drivers add their own transition. The models carry the clock tree's insertion delay in
their arcs.

The setup and hold arcs of a model include the block's 5% on-chip-variation derates, but
the clock-to-output arcs do not. Derate the macro's delays by 5% late and 5% early, as the
block's constraints derate its own cells, or its clock-to-output at SS reads about 21 ps
early on the late side and as much late on the early side.

``make views-check`` reads the abstract and each corner's func model into an empty top,
places the block, checks that every port has its pin on the edge and layer of the table in
Pins and edges, and times 42 port arcs of 20 ports (intake, grants, crossbar select, egress
stop and AHB; setup and hold at inputs, late and early clock-to-output) against the routed
block's own timing at the same corner, with the block's port slews and loads. It fails when
any arc differs by more than 3 ps. ``make views-check-broken`` compares the slow block with
the typical model and must fail. In the release run of release 1.3 all 1,309 pins stood
on their edges and layers, and the largest differences were 0.37, 0.27 and 0.26 ps (base)
and 0.53, 0.39 and 0.31 ps (final) at SS, TT and FF, while the broken run failed with 42 of
42 arcs beyond 3 ps.

Pins and edges
--------------

Every signal pin sits on the die boundary. The block routes on M1 to M7 only, so you can
route over it from M8 up.

=====  ==========================================  =====  ======  ========
Edge   Ports                                       Pins   Layer   Pitch
=====  ==========================================  =====  ======  ========
West   intake link, input 0 at the north           768    M4, M6  0.232 um
East   crossbar select and ``eg_stop``, output 0   224    M4, M6  0.799 um
       at the north
South  grants, input 0 at the west                 192    M5      0.742 um
North  AHB, ``clk``, ``rst_n``, ``scan_en``, and   125    M5      1.143 um
       ``scan_in[k]`` with ``scan_out[k]``
=====  ==========================================  =====  ======  ========

On the west and east edges the pins alternate between M4 and M6. Each input's 24 intake
pins, and each output's 7 crossbar and egress pins, lie together in bit order. The
positions are fixed by the floorplan script and are the same in both revisions.

Power
-----

The supply pins are vertical M7 straps over the full height of the core, 14 for VDD and 14
for VSS. Each is 0.544 um wide, the straps repeat every 10.8 um, and the VSS strap of each
pair is 0.768 um west of its VDD strap.

=======  ===========================  ==================
Net      Strap centres (um)           Layer and width
=======  ===========================  ==================
VDD      3.848 + 10.8k, k = 0 to 13   M7, 0.544 um
VSS      3.080 + 10.8k, k = 0 to 13   M7, 0.544 um
=======  ===========================  ==================

The block takes 3% of the supply as its own static IR drop on each rail, 21 mV at 0.7 V,
counted from these straps down to the cells, with 1.5 mW assumed for each SRAM. The drop in
the chip's grid up to the straps adds to it, so your budget for the chip must leave the
block its 21 mV. In ``make signoff`` at 168472e the sign-off measured at most 2.72%
(19.1 mV) in both revisions, and 286.3 mW (base) and 288.2 mW (final) on the workload at
the typical corner, 254.9 mW of it in the SRAMs. These rest on the SRAM model's power and
are estimates ("Closure at one commit").

Clock
-----

``clk`` is the only clock. Every flop and both clock pins of every SRAM are on one tree
from the port.

=========  ========  ==================  ================
Mode       Period    Setup uncertainty   Hold uncertainty
=========  ========  ==================  ================
function   851 ps    25 ps               8 ps
shift      10 ns     25 ps               8 ps
=========  ========  ==================  ================

Every port budget counts from the mean clock arrival at the registers, not from the pin.
You must therefore balance the block's insertion delay against the logic it talks to.
Sign-off's clocks check measures the mean arrival at the registers on the routed block,
midway between early and late, and the timing models carry the routed values in their
arcs. Figures of release 1.1, from ``signoff run --only slack,electrical,clocks`` on the
layouts of ed6820b (the same as those of the 1.1 release run at 643b335):

========  ===============  ===============  ===============
Revision  SS mean          TT mean          FF mean
========  ===============  ===============  ===============
base      280.2 ps         209.4 ps         169.8 ps
final     293.6 ps         220.1 ps         179.2 ps
========  ===============  ===============  ===============

In release 1.0 the final revision's means were 290.0, 217.0 and 176.3 ps. The registers
spread by at most 33.2 ps, and the port registers lie at most 18.3 ps (final) and 16.4 ps
(base) from the mean. The clock tree check of the flow reads the clock tree stage's
estimated wires, 10 to 13 ps above these at SS. Inputs are timed as driven by
``BUFx2_ASAP7_75t_L`` and outputs as loaded with 4 fF.

Reset
-----

``rst_n`` is active low and asynchronous at the pin, and the block synchronizes it in two
flops. You may assert and release it at any time, with ``clk`` running. Keep it low for at
least 3 rising edges of ``clk``, so that the reset reaches every flop. The outputs can still
change for 2 cycles after ``rst_n`` is first sampled low. The first cycle of normal
operation, cycle 0, starts at the second rising edge at which ``rst_n`` is sampled high.
From cycle 0 to cycle 31 every SRAM is cleared, intake notices are ignored until cycle 32,
and the intake credits come back in cycles 32 to 35.

The outputs take these values while the internal reset is in effect and after it:

========================================  ==========================  ==========================
Output                                    In reset                    After reset
========================================  ==========================  ==========================
``gnt_valid``, ``xbar_valid``             0                           pulses from the first grant
``gnt_output``, ``xbar_input``            identity (i for input i)    identity in cycle 0
``in_credit``                             0                           0 to cycle 31, 1 in cycles
                                                                      32 to 35
``ahb_hreadyout``, ``ahb_hresp``          1 and 0 with no transfer    as the bus runs
                                          pending
========================================  ==========================  ==========================

No grant can be made during the sweep, because every weight is 0 after reset.

Inside the block ``rst_n`` is bound to 386 ps from the pin to the first synchronizer stage.

AHB bus
-------

The slave is AHB-Lite with 32-bit data and 16-bit addresses, on ``clk``. It performs word
transfers to aligned addresses and answers others with ERROR. Register writes take no wait
state, register reads one, and queue-state reads 2 to 10.

- ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0 in reset whenever no transfer is pending.
- The interconnect must drive ``ahb_hready`` high once ``rst_n`` is low, as an AHB
  interconnect reset with the block does. A transfer in flight is then dropped and the
  slave samples IDLE.
- An address phase sampled in reset is held with ``ahb_hreadyout`` low and performed in
  cycle 0, so a write issued as reset ends is not lost.
- A queue-state read whose data phase starts in cycles 0 to 31 gets ERROR, since the SRAMs
  are being cleared.

Release 1.2 adds ERROR_INPUTS at 0x0034, a write-1-to-clear register whose bit i is set
when a notice of input i is dropped, at the edge at which ERRORS counts it. Software that
sees ERRORS rise reads ERROR_INPUTS to find the inputs, and writes the bits that it has
handled back as 1 to clear them. A drop counted at the edge of the clearing write keeps its
bit set. The register reads all 32 write data bits, so ``ahb_hwdata[31:16]``, unread in
release 1.1, now drive an input buffer each at their pins; their budget is that of every
AHB input. The other registers and every port keep their behaviour ("Jiaxing-SCH
interface", Registers and Meetings on one resource).

Inputs and outputs have 465 ps of the cycle outside the block.

Ingress ports
-------------

Each ingress port drives one intake link and must keep these rules
("Jiaxing-SCH interface", sections Reset and start-up, Link protocol and Grant latency):

- It sends a notice only while it holds a credit. It gets one credit in every cycle with
  ``in_credit[i]`` high and spends one in every cycle with ``in_valid[i]`` high. The block
  does not check this, and a notice without a credit can overwrite another.
- After reset it holds no credit, and it sends its first notice only once it holds all four
  start-up credits, in cycle 36 or later.
- It sends departure acknowledgements in grant order, each at most 7 cycles after its grant
  pulse, to keep one grant per slot on a busy queue. Every notice ahead of it in the block's
  FIFO takes one cycle of that.
- The same ``rst_n`` resets it. Its credits go to 0, its notice and grant bookkeeping is
  cleared, and it sends no acknowledgement of a grant made before the reset.

The intake inputs and ``in_credit`` have 425 ps outside the block, and the grants 425 ps.

Egress and crossbar
-------------------

The block samples ``eg_stop[j]`` once a slot, at the edge that ends phase 3. A stop raised
in phase 3 of slot s still lets the grant of slot s+1 use output j and holds back those of
slot s+2, so the egress must take one more cell after it raises the stop. Hold ``eg_stop``
for a whole slot, since its value in phases 0 to 2 is never seen. Its input budget is
380 ps.

``xbar_valid`` is a pulse in phase 1 of a slot, and ``xbar_input`` holds from phase 1 to
phase 0 of the next slot. The crossbar must abut the east edge, since these outputs leave
only 340 ps outside the block.

Scan
----

Every flop is a scan flop, except the spare flops, which sit on no chain (see Spare cells).
The SRAMs are not in scan.

========  =======  ======  ===============  ===================================
Revision  Release  Chains  Flops per chain  Shift of one load at 100 MHz
========  =======  ======  ===============  ===================================
base      1.1      16      919              9.19 us
final     1.1      16      1,007            10.07 us
base      1.2      16      923              9.23 us
final     1.2      16      1,011            10.11 us
base      1.3      16      923              9.23 us
final     1.3      16      1,019            10.19 us
========  =======  ======  ===============  ===================================

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and the two pins stand side by side on
the north edge. Every flop inverts the data as it passes, because ASAP7 scan flops have only
a QN output, and the chain order and lengths of the routed block are listed in
``build/REV/reports/scan_chains_cts.txt``.

The chains stand in 16 strips of equal flop count from west to east (chain 0 westmost).
Within its strip a chain passes through the flops of one clock net (one leaf of the clock
tree, or one branch behind a clock gate) before it moves on to the next, the nets taken
south through the west half of the strip and back north through the east half, by their
centres. The two stages of the reset synchronizer stay next to each other in one chain,
first stage first. The record lists every chain from its ``scan_in`` end; ``make
scan-shift`` shifts every chain of the routed netlist against it. Shift at 100 MHz (10 ns)
with ``scan_en`` high, and hold ``scan_en`` at 0 in functional operation, where capture
runs at 851 ps.

Each release has its own order, and a pattern set fits only the netlist it was made for.
Release 1.3 is a new layout. The base revision's chains have the lengths of release 1.2,
and the final revision's are 8 flops longer, since its walk candidate is scored from a
current port of 128 flops held without the mask. The order of both revisions is new, and
the ERROR_INPUTS flops stand where the placement put them. The
1.2 netlist kept the order of 1.1 and put the 64 new flops between its flops, four to each
chain; its record and the tables of the new flops' places are those of the integration
notes at 1fc6748.

In shift, ``scan_en`` opens every clock gate through its test enable and selects the scan
input of every flop, so the functional inputs and ``rst_n`` do not disturb the chains.
The shift constraints give every port 40% of the 10 ns period outside the block. In
functional operation and in capture, ``scan_en`` is held at 0, and the functional
constraints apply.

Spare cells
-----------

From release 1.3 the layout carries 60 clusters of spare cells for later metal-only
changes, placed over the free rows so that every placed cell lies within 20 um (Manhattan)
of a cluster centre ("Jiaxing-SCH plan", Spare cells). The netlist holds them as 960 cells
with no function: each input is tied to its cluster's TIEHIx1 or TIELOx1, and no output
drives a net. You see them as:

=======================  =============================================================
Item                     Spare cells
=======================  =============================================================
Names                    ``spare_cNN_KIND_K`` (cluster NN from 00 to 59), ties
                         ``spare_cNN_tiehi`` and ``spare_cNN_tielo``, tie nets
                         ``spare_cNN_one`` and ``spare_cNN_zero``
Cells                    16 a cluster: 3 SDFHx1, 2 NOR2x1, 2 AOI21x1, and one each of
                         NAND2x1, OAI21x1, AO21x1, OR2x2, INVx2, BUFx4, BUFx2, TIEHIx1
                         and TIELOx1, all LVT
Area                     132.1 um2, 2.20 um2 a cluster
Leakage at TT            1.23 uW, 20.5 nW a cluster, with the inputs at their ties
Timing                   none: a spare drives no port or register, and the 180 spare
                         flops have their clock on a tie, so the timing models have no
                         arc through them
Scan                     the spare flops sit on no chain
=======================  =============================================================

A tool that counts the netlist's registers finds 180 more than the RTL holds. They are the
spare flops, which drive nothing. A chip-level equivalence check can leave them out as
unobservable, and a chip-level LVS sees their outputs as pins on no net. A later change
that wires spares in comes as a new GDS, netlist, parasitics and timing models of the same
cell, with the same pins and abstract outline.

Monitor keep-out
----------------

A 24 x 24 um area from (39.106, 79.260) to (63.106, 103.260) um is kept for the chip's
process and thermal monitor. It holds no cells of the block and no wiring of the block on
M1 to M4, and no cell row or rail runs through it, so you can place the monitor anywhere in
it and route to it on M1 to M4. The block's straps, and its signal and clock wires, cross it
on M5 to M7, except over the access patch.

The access patch is a 4 x 4 um square from (59.106, 87.260) to (63.106, 91.260) um, at the
keep-out's east edge. The block keeps it free of signal and clock wiring on M5, M6 and M7
(routing obstructions that bar all but the supply nets), so you can drop via stacks from M8
to M4 there and continue on M4 into the keep-out. The abstract leaves it open on M5 to M7.
The tracks in the patch are those of the platform's grid: M5 and M7 vertical at 0.048 and
0.064 um pitches, M6 horizontal at 0.064 um.

=====  ======  ==============================  ====================
Layer  Net     Strap in the patch (um)         Width
=====  ======  ==============================  ====================
M5     VSS     x = 60.720 to 60.840            0.120, north to south
M5     VDD     x = 60.912 to 61.032            0.120, north to south
M6     VSS     y = 87.849 to 88.137            0.288, west to east
M6     VDD     y = 88.233 to 88.521            0.288, west to east
=====  ======  ==============================  ====================

The monitor may tap these straps for its supply, with V4 cuts down to its own M4 pins. The
straps of each net are joined by V5 cuts at their crossing, which the abstract lists as
ports. Note that the block's IR-drop figures do not include the monitor's current, so the
drop that the monitor adds on these straps must be checked at the chip, or the monitor fed
from your M8 through the patch.

``make monitor-access`` shows the access with the abstract alone: it places the block and a
20 x 20 um stand-in monitor centred in the keep-out in an empty top, checks that no
obstruction or pin of the block overlaps the monitor, and routes four signal nets from top
pins on M8 and M9 through the patch to the monitor's M4 pins. It fails on any overlap, any
unrouted net or router violation, or any top wire over the block outside the keep-out on
M1 to M4 or outside the patch on M5 to M7. ``make monitor-access-broken`` runs it on a copy
of the abstract with the keep-out closed, which must fail.

SRAM margin
-----------

The SRAM (``fakeregfile_32x46``) has a typical view only, so every corner times it with the
typical tables, derated by 10% late and 10% early on its delays. ``make sram-margin`` reports
the worst slack of the paths that the 32 SRAMs launch and capture, and the SRAM value at
which each would reach zero. The table gives the figures at SS from the release run of
release 1.1 at 643b335 (layouts the same as at ed6820b), as Liberty values (before the
derate). The checks carry no derate.

========  ============================  =========  =============  ===============
Revision  Path and SRAM value           Slack      Value now      Value at zero
========  ============================  =========  =============  ===============
base      read data, clock-to-output    77.9 ps    218.0 ps       at most 288.9 ps
base      read data, clock-to-output    159.1 ps   218.0 ps       at least 41.2 ps
          for hold
base      write and address, setup      160.4 ps   50.0 ps        at most 210.4 ps
base      write and address, hold       63.9 ps    50.0 ps        at most 113.9 ps
final     read data, clock-to-output    60.5 ps    218.0 ps       at most 273.0 ps
final     read data, clock-to-output    144.0 ps   218.0 ps       at least 58.0 ps
          for hold
final     write and address, setup      188.8 ps   50.0 ps        at most 238.8 ps
final     write and address, hold       65.4 ps    50.0 ps        at most 115.4 ps
========  ============================  =========  =============  ===============

The read paths bind: a real memory whose clock-to-output at SS exceeds 273 ps in the final
revision (25% above the typical view) or 289 ps in the base revision breaks setup on the
path from the read data into ``update_entry`` of the queue state, at ``g_in[23]`` (final)
and ``g_in[8]`` (base). Since release 1.1 clocks the SRAMs earlier than 1.0 did, the read
data also needs a clock-to-output of at least 58 ps (final) and 41 ps (base) for hold, where
1.0 asked 1.4 ps. At TT the read path has 218.4 ps (base) and 207.2 ps (final) of slack,
and the hold at the SRAM inputs 28.9 ps and 29.4 ps.
