Flow timing against sign-off on the routed base layout
======================================================

The block is timed twice after routing. The flow's own report (``report_stage`` in
``flow/report.tcl``, run by ``8_route``, ``9_finish`` and ``10_eco``) extracts the
layout with the router and times the SS and FF corners in one session. Sign-off extracts
the final DEF again and times each mode and corner in a session of its own. On earlier
layouts the flow's setup slack read several picoseconds below sign-off's. This record
measures the gap on one layout, names its parts, and gives the change to the report.

The layout is the routed base revision of the RTL with ERROR_INPUTS, before the spare
cells (92,317 cells and 32 SRAMs, ``make finish`` at c7c7fcb, the ``10_eco`` view of
``build/base``). Sign-off's figures come from
one run of::

   signoff run signoff/jiaxing_sch.toml -D rev=base --only slack -j 4

.. code-block:: text

   PASS  slack        36 of 36 items passed, 799 s
   figures: period_ns=0.851 setup_slack_ns=0.034584 hold_slack_ns=0.004936

The flow's figures come from sessions of the router on ``10_eco.odb`` with the flow's
``config.tcl``, its ``set_layout_rules`` and the order of reads in ``10_eco.tcl`` (SPEF
for each corner, constraints, SPEF again). With nothing changed, such a session repeats
the committed ``10_eco_summary.txt`` to the tenth of a picosecond. Each end that sign-off
times was then matched by name with the flow's slack at the same end.

Where the gap comes from
------------------------

Derates, uncertainty, clock propagation and reconvergence pessimism are the same on both
sides, because both read the same SDC. Sign-off's worst hold path (``update_entry[34]`` to
the SRAM pin ``wdata_in[34]`` of ``g_in[21]``) shows it when the flow reads sign-off's
parasitics. The data arrive at 220.5 ps in both, the uncertainty is 8 ps in both, and
7.1 ps of pessimism is removed in both. The platform's ``setRC.tcl``, sign-off's via
resistances and the technology LEF's resistances each moved the flow's worst slack by
0.3 ps at most.

Four parts remain, besides two smaller ones given under Limits. The table changes one
setting at a time from the flow as it is, and its last flow row changes three together
(the scan enable held, sign-off's SPEF, and each gate input timed alone). The ends compared
are those under 100 ps of setup slack at SS (448 between registers) and under 30 ps of
hold slack at FF (16,328 between registers). The gap is the flow's slack less sign-off's
at the same end, in the median and, in parentheses, the 5th percentile for setup and the
least for hold.

==========================================  ========  ===================  ========  ==============
Change from the flow as it is               Setup     Gap at SS, median    Hold      Gap at FF,
                                            at SS     (5th percentile)     at FF     median (least)
==========================================  ========  ===================  ========  ==============
None                                        28.7 ps   -8.1 ps (-16.0)      7.2 ps    +0.4 ps (-7.1)
Scan enable held low                        34.3 ps   -8.1 ps (-16.0)      6.2 ps    +0.4 ps (-9.5)
One corner in each session                  27.9 ps   -8.1 ps (-16.0)      7.2 ps    +0.4 ps (-7.1)
Sign-off's SPEF in place of the flow's      26.9 ps   -0.7 ps (-8.8)       6.0 ps    0.0 ps (-9.1)
Each gate input timed alone                 28.7 ps   -6.3 ps (-11.0)      7.2 ps    +0.4 ps (-1.3)
Scan enable held, sign-off's SPEF, inputs   34.8 ps   0.0 ps (-0.1)        6.0 ps    0.0 ps (-0.1)
Sign-off                                    34.6 ps                        4.9 ps
==========================================  ========  ===================  ========  ==============

The worst setup ends of the flow are the scan enable's paths to the clock gates and scan
pins, such as::

   g_in[21].u_qstate.u_modify_gate.u_cell/SE (ICGx1_ASAP7_75t_L)  946.9  918.3   28.7 (MET)

The stages remove the SDC's case analysis on ``scan_en`` so that the repairs see the scan
paths, and the report kept it removed. These paths are then timed at the functional
period against the 465 ps port budget. Sign-off holds ``scan_en`` low in the functional
mode and times it only in the shift mode, at 10 ns. With it free, the flow's worst setup
slack was 5.6 ps lower at SS and 29.0 ps lower at FF than with it held.

The router's extraction gives more capacitance than sign-off's, from the same
``rcx_patterns.rules``. Over the 95,285 nets it gives 125.3 pF against 115.4 pF, 15% more
on the median net, and 2% less resistance. It makes the flow read about 6 ps less setup
slack between registers at SS, and about 0.4 ps more hold slack at FF. No option of
``extract_parasitics`` matched sign-off's extraction. A ``-context_depth`` of 1 moved the
median gap to -0.8 ps but kept its spread of 8 ps between the 5th and 95th percentiles, so
it was not adopted.

The router's timer, by its own default, times a gate's inputs that carry one signal as
switching together. Sign-off's timer takes each input alone. This costs 2 ps of setup
slack on the median end and up to 10 ps of hold slack on a few (at FF,
``u_walk.g_sweep[1].heading_right`` reads 5.3 ps where sign-off reads 15.7 ps with the
same parasitics). The setting is the router's own, so it belongs with its hooks in
``tools/`` and was not changed here.

With one corner in each session, only the register that the port budgets count from
changes. The SDC picks the register nearest the mean clock arrival, and several registers
lie within 0.05 ps of the mean with late arrivals up to 2.4 ps apart. The two timers pick
different ones, with one corner or two, so input and output paths move by up to 2.4 ps
either way. Loading one corner a session does not close this, and it was not done.

Change
------

``report_stage`` in ``flow/report.tcl`` now sets ``set_case_analysis 0`` on ``scan_en``
before its reports, as the functional mode does at sign-off. The setup figures and the
path reports are of that mode. It then frees the scan enable again, writes the shift
mode's worst hold paths to ``STAGE_hold_shift.txt``, and takes the worse hold slack of the
two modes for the summary and the log line. The summary keeps its names, so
``scripts/check_routed.py`` reads it as before. The stages and their repairs still time
with the scan enable free.

The last step of ``10_eco`` (its reads and ``report_stage``) was run on the same layout
with the file before and after the change:

.. code-block:: text

   flow: 10_eco: setup WNS 28.7 ps, TNS 0.0 ps, hold WNS 7.2 ps, 7.4% SLVT of 92317 cells, 12952.5 um2
   flow: 10_eco: setup WNS 34.3 ps, TNS 0.0 ps, hold WNS 6.2 ps, 7.4% SLVT of 92317 cells, 12952.5 um2

==========  ======  ==============  ==============  =========  =============  ========
Corner      Check   Flow, before    Flow, after     Sign-off   Gap, before    Gap, after
==========  ======  ==============  ==============  =========  =============  ========
SS          Setup   28.7 ps         34.3 ps         34.6 ps    -5.9 ps        -0.3 ps
SS          Hold    15.3 ps         15.3 ps         15.4 ps    -0.1 ps        -0.1 ps
FF          Setup   151.9 ps        180.9 ps        187.5 ps   -35.6 ps       -6.6 ps
FF          Hold    7.2 ps          6.2 ps          4.9 ps     +2.2 ps        +1.2 ps
==========  ======  ==============  ==============  =========  =============  ========

Note that the worst ends still differ. After the change the flow's worst setup end at SS
is ``u_walk.total_hold[0]`` (34.3 ps, sign-off 41.2 ps), and sign-off's is the input path
from ``ahb_haddr[1]`` to ``u_regs.request_word`` (34.6 ps, flow 38.4 ps). The two worst
figures agree because the extraction and the gate-input model make the flow pessimistic
between registers, while the port budgets' register makes it optimistic on that input.
In the same way, the flow's worst hold end at FF is now ``u_walk.g_sweep[1].heading_right``
(6.2 ps, sign-off 15.7 ps), which the gate-input model puts there. End by end, the flow
still reads setup between registers 8.1 ps low on the median. When you judge a layout by
the flow's summary, expect setup between registers to read about 8 ps below sign-off and
SRAM write-data hold about 3 ps above it.

Limits
------

Two more differences of the router's timer were seen with sign-off's parasitics. At the
outputs ``ahb_hreadyout`` and ``ahb_hresp`` the flow reads 32.6 ps less setup slack,
because it counts the output budget from the reference register's early clock arrival
plus the pessimism of the shared tree, where sign-off counts it from the late arrival.
These ends have 89 ps and 96 ps at sign-off. The buffers that drive the SRAM clock pins
come out 1.3 ps faster in the flow, so that SRAM write-data hold reads up to 2.3 ps better.
With the extraction, the flow reads sign-off's worst hold end 3.1 ps better (8.0 ps
against 4.9 ps). An SRAM input that the flow reads at the 5 ps hold margin can therefore
read about 2 ps at sign-off.

The TT corner was not compared, because the flow does not load it. The final revision and
the earlier layouts, on which the gap was first seen, were not measured again. The stages
before routing report on estimated wires and were not compared. The changed report ran
only as the last step of ``10_eco`` on the stored layout, not in a full run of the stage.
