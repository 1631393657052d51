Clock tree for release 1.1: the SRAM feeds, and the slew aim
============================================================

Two clock tree questions were open after release 1.0: whether the SRAMs' place on the tree
caused hold buffers, and whether a fix at the leaves over SRAM column 3 alone, with the tree
aimed at 50 ps again, would give back the setup margin and buffers that the 35 ps aim
took. The hold analysis that led to the first is in "Hold buffers: analysis and recovery for
release 1.1".

The SRAM feeds (made)
---------------------

The clock tree stage takes the SRAMs' clock pins off the clock net before the tree is
built, and hangs each SRAM on the register tree after it, with a BUFx12f of its own at its
pins. In 1.0 that buffer was fed by the net that feeds the nearest leaf buffer, so that the
SRAM's clock passed two buffers, like the flops, but its BUFx12f with both clock pins takes
about 30 ps at FF against 16 to 19 ps for a leaf buffer. The SRAM was thus clocked 15 to 35
ps after the flops that write it, and with its 50 ps of hold, each of its data and address
inputs took two or three hold buffers: 2,013 in the final revision.

In 1.1 the SRAM's buffer is fed from two levels above the nearest leaf buffer: the net that
feeds the driver of that leaf's own net. The drivers of the nets that feed SRAM buffers
still get the root's cell, BUFx16f. One level up (attempt B in the hold record) left 1,366
buffers at the SRAM inputs of the final revision; two levels up (attempt D) took the final
revision's hold buffers from 6,002 to 3,021 with the other changes held. A path read in
the router's timer on the routed final layout of B, from ``update_entry[5]`` behind its
clock gate to ``wdata_in[5]`` of input 10's SRAM, shows the rest of the offset:

.. code-block:: text

   163.7  launch clock at update_entry[5], behind u_update_gate and two buffers
   188.1  SRAM wclk, behind clkbuf_6_0_0 and the SRAM's BUFx12f (28.5 ps)
   -18.0  clock reconvergence pessimism
    50.0  SRAM hold
    24.3  slack, with two hold buffers (29 ps) on the path

The SRAM inputs had over 100 ps of setup at SS in 1.0 (+115 ps worst, in the router's timer
on the routed final layout), and the SRAM output
paths gain what the inputs lose; sign-off's SRAM margin report reads both (``make
sram-margin``). The SRAM clock pins are not registers in the port budgets' mean, so the
change moves no port budget.

What the change costs: insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's clocks check (``signoff run --only slack,electrical,clocks``) read the layouts of
ed6820b against those of 1.0, rebuilt from 3eb5251:

==================================  =============  =============  =============  =============
Figure (sign-off clocks)            1.0 base       1.1 base       1.0 final      1.1 final
==================================  =============  =============  =============  =============
Mean clock arrival at SS            278.3 ps       280.2 ps       290.0 ps       293.6 ps
Skew of the registers               27.2 ps        25.6 ps        31.7 ps        33.2 ps
Port registers from the mean        18.8 ps        16.4 ps        19.4 ps        18.3 ps
Clock slew at TT                    36.0 ps        24.5 ps        27.1 ps        27.9 ps
==================================  =============  =============  =============  =============

The SRAM buffers, hung higher in the tree, load nets that feed more registers, and their
drivers, sized up to BUFx16f, load the nets above them. The clock tree check of the flow
(``scripts/check_clock_tree.tcl`` on the clock tree stage's DEF, estimated wires) shows the
same on the final revision: a mean at SS of 302.3 ps in 1.0, 302.1 ps with the scan order
alone, 303.8 ps with the SRAM buffers one level up and 305.1 ps two levels up. Two further
attempts at the clock tree stage did not bring the mean back:

- the root's cell, BUFx16f, for every buffer above each SRAM feed up to the root: 306.4 ps
  (final), since each larger cell loads the net above it more;
- the SRAM buffer placed at the driver of the net that it hangs beside, so that the upper
  net reaches no further, with the buffer's own wire running to the SRAM: 304.2 ps (final)
  and 293.3 ps (base, against 291.4 ps in 1.0), and 3,000 (final) and 1,400 (base) more cells
  behind the tree, the SRAMs being clocked later again.

The mean insertion delay at SS therefore stays above 1.0's, by 3.6 ps in the final revision
and 1.9 ps in the base revision, and is listed in ``signoff/pending``. The base revision's
1.0 figure was read after release 1.1 was committed, once its clocks check had ended.

The slew aim at 50 ps with a fix at the leaves (tried, not made)
----------------------------------------------------------------

Attempt H took the flow of ed6820b, set the tree's slew aim back to 50 ps, and after the
SRAMs were hung gave the root's cell, BUFx16f, to every leaf driver whose registers had an
estimated slew over 45 ps at SS (4 leaves in the final revision, three of them in
``u_match``; 13 in the base revision). It ran on the 1.0 placement at 4 threads on the
working tree, through ``10_eco``:

============================  ==============  ==============  ==============  ==============
Figure (flow's own timing)    G base          H base          G final         H final
============================  ==============  ==============  ==============  ==============
Clock tree buffers            1,425           716             1,181           1,051
Hold buffers                  2,502           3,615           3,110           4,183
Setup at SS before 10_eco     +21.3 ps        +14.1 ps        +23.8 ps        +14.4 ps
Setup at SS after 10_eco      +25.2 ps        +25.3 ps        +25.2 ps        +25.1 ps
Hold at FF after 10_eco       +7.0 ps         +7.5 ps         +7.0 ps         +7.2 ps
Cell area                     12,975.5 um2    12,928.9 um2    14,033.1 um2    14,028.9 um2
============================  ==============  ==============  ==============  ==============

The wider aim halved the base revision's clock buffers, but it did not give back setup
margin in this flow: before the routed repair it was 7 to 9 ps lower than with the 35 ps
aim, and the larger skew between leaves took 1,073 more hold buffers in each revision. Its
clock slew at TT, which must stay at 45 ps or less, was not read at sign-off, and which
leaves the rule upsized in the base revision was not read against the leaves over SRAM
column 3. The 35 ps aim stays.
