ERROR_INPUTS: the ECO of release 1.2
====================================

Release 1.2 adds the ERROR_INPUTS register to the routed layouts of release 1.1 as an
ECO. The RTL change is ``eco/rtl.patch`` and the layout change ``eco/error_inputs.tcl``,
which runs on the end of ``10_eco`` of each revision. This record gives the logic that the
stage adds, its estimate against the counts, each run of the stage that decided something,
and the timing before and after.

Logic added
-----------

Each input gets two flops, named as synthesis of the patched RTL names them:
``u_regs.error_seen[i]`` delays the input's dropped-notice flag (``update_error`` of
``g_in[i].u_qstate``) by one cycle, to the edge at which ERRORS counts the drop, and
``u_regs.error_inputs[i]`` holds the bit. The scan flops have only an inverted output, so
the logic is written on inverted signals:

==============================  =============================  ===================================
Cell (each input)               Function                       Place
==============================  =============================  ===================================
``error_seen_set[i]``, NOR2     flag and not reset             beside ``update_error`` of input i
``error_seen[i]``, SDFHx1       one cycle later                beside ``update_error`` of input i
                                (SDFHx4 where its wire to the
                                read side runs over 60 um)
``error_inputs_clear[i]``,      bit clear, or cleared by a     beside ``read_word[i]``
AO21                            write of 1
``error_inputs_set[i]``, AOI21  seen, or held, and not reset   beside ``read_word[i]``
``error_inputs[i]``, SDFHx1     the bit                        beside ``read_word[i]``
``error_inputs_read[i]``,       bit, when 0x0034 is read       beside ``read_word[i]``
NOR2
``read_word_merge[i]``,         merged into the read data      beside ``read_word[i]``
OR2 (SLVT)                      flop's input, which is 0 for
                                this address in release 1.1
==============================  =============================  ===================================

The address, request and phase flops of the register block are tapped by one gate beside
each group of neighbouring flops (groups within 6 um), since several of these outputs
start the register map's read paths. The taps, a NOR3 of ``request_valid``,
``request_word`` and the reset, and ``phase_busy`` meet in an AND tree that gives the
inverted access, which a NOR2 and an OR2 beside ``request_write`` split into a clearing
write and an inverted read. Each is buffered (BUFx4) for each of four groups of eight
bits, grouped by the places of the read data flops. Write data bits 16 to 31, which no
register read before, get an input buffer at their pins, as the other inputs have.

The new flops take the clock net of the flop that they stand beside, a leaf of the
free-running tree (the stage checks that no clock gate drives it). The reset and scan
enable come from the net of their buffer trees, at the right polarity, whose driver has
the most setup slack within 20 um. Each new flop goes into the chain link that it
lengthens least, in a chain that still has room, so that every chain gets four. Links
whose driver has under 50 ps of setup slack are passed over, since the new scan input
loads a functional output.

Estimate and bounds
-------------------

The estimate was made from the gate count before the stage first ran: 64 flops, 160
gates of the inputs, about 12 of the decode, 8 group buffers, 16 input buffers, and about
20 hold buffers, so 280 cells added; 2 cells resized by the repair; and 550 nets routed
again, the new nets and the existing ones that gain or lose a pin. The bounds of the ECO
configuration are twice that: 560 cells added, 4 resized, 1,100 nets, with 0 cells moved
and 0 removed. They were written into ``signoff/jiaxing_sch_eco.toml`` after the first
development runs of the stage below and have not been changed since.

The estimate of nets missed the router. Sign-off counts every net whose wires differ from
the start, and the router moved the wires of about 500 untouched nets beside the new
cells to make way, so that the first layouts came to 973 (base) and 1,093 (final). One
more change took the final revision to 1,106, over the bound; the stage now holds the
wires of nets away from the change (run 7 below).

Runs
----

Each run is the stage on the routed layouts of release 1.1, on 7 threads. Timing is the
stage's own, on its extraction at the flow's SS and FF corners, where the start layouts
read setup +25.2 ps and hold +7.0 ps in both revisions (sign-off: +40.6 and +5.6 ps base,
+32.5 and +5.8 ps final).

1. Base, decode at the request flops, OR2 (LVT) into each read data flop. After routing,
   setup fell to +8.4 ps on ``request_address[10]`` to ``read_word[7]``: the new 19 um
   branch took the address flop's clock-to-output from 60.3 to 85.1 ps, and the OR2 added
   44 ps. The setup repair restored 25.4 ps by resizing 6 cells, one of them the address
   flop, which the legalizer then moved by 0.054 um. The stage stopped on the moved
   cell. Hold after routing was -11.3 ps, at the write data inputs 16 to 31.
2. Base, the address taps beside their flops and an SLVT OR2: setup after routing
   +25.3 ps, no setup repair. The hold repair upsized one existing hold buffer, which
   moved, and the stage stopped again.
3. Base, the repair with every start cell held (``set_dont_touch``), so that it only adds
   buffers: 289 cells added, none resized or moved, 578 nets, setup +25.3 ps, hold
   +7.1 ps. The final revision read setup +8.0 ps after routing, on the limit rule's
   ``served`` to ``mark_ahead`` paths: a new flop had been stitched before a flop up to
   20 um away for a shared clock net, so the link's driver, a ``served`` register, drove
   a long new branch. The reset path into ``read_word[12]`` read +10.7 ps, and the held
   repair reached only +22.2 ps.
4. Both, stitching by least detour with the 50 ps floor, and the reset and scan enable
   nets chosen by slack: base setup +25.3 ps, hold +7.1 ps, 285 cells, 540 nets; final
   +24.0 ps, +7.1 ps, 326 cells, 585 nets. The scan shift check found all 64 new links
   missing: the new names held bare brackets, so the written netlist read each as a bus
   bit. New names are now escaped as synthesis escapes them, and the chains shift.
5. Sign-off on run 4 (``--only frozen,electrical,slack``): frozen passed with 973 and
   1,093 nets routed again; electrical failed with 30 pins over the 320 ps slew limit, the
   outputs of ``error_seen`` flops whose wires run 100 to 170 um to the read side.
6. A BUFx4 behind each ``error_seen`` flop whose wire runs over 60 um: no slew misses,
   but 354 cells and 1,106 nets in the final revision, over the bound.
7. Four variants on the final revision, counted by a comparison of the DEFs (new nets
   plus changed ones, which matched sign-off's count of run 4 within one net). Of the
   untouched nets that changed, all lay within 10 um of a new cell.

   ======================================================  =====  ==================  =====
   Variant                                                 Cells  Untouched, changed  Nets
   ======================================================  =====  ==================  =====
   run 6                                                   354    497                 1,106
   SDFHx4 seen flops in place of the buffers               329    471                 1,060
   as above, wires of nets 5 um from the change held       330    422                 1,012
   as above, 2 um                                          326    243                 826
   as above, 1 um                                          326    171                 755
   ======================================================  =====  ==================  =====

   The stage takes SDFHx4 flops and holds, as fixed, every net whose wires keep 2 um away
   from the new and changed cells while it routes, and releases them after. 1 um would
   cut more, but leaves the router less room at the new pins. Routing stayed clean in
   every variant. Holding every untouched net stopped the router with a pin that it could
   not reach (DRT-0073).

8. Whole sign-off of the final revision on run 7's layout (``signoff run
   signoff/jiaxing_sch_eco.toml -D rev=final -j 8``): every check but ``design`` passed,
   which failed with 14 runs of the bench against sign-off's 12 at most. The two new runs
   now follow ``errors`` in its run, each behind a reset (135,133 cycles, 2.9 s in
   Verilator for the base revision), and the run list is that of release 1.1 again.
   Mutants caught the same share as in 1.1, with the same two survivors, neither in the
   new logic.

   The same run failed its equivalence check: the next states of ``error_count[1]`` to
   ``[4]`` stayed undecided. Synthesis of the patched RTL builds the 32-input count of
   dropped notices as the same tree of 26 full adders as release 1.1, but takes the 32
   flags in another order (synthesis orders the tree by timing, and the new loads on the
   flags changed it), and the check's SAT sweep finds no inner point in common. The same
   sweep at ten times its conflict limit had not decided it after 10 minutes. The project's
   equivalence checker proved the base revision's ECO netlist equal to the patched RTL in 44 s.
9. ``scripts/adder_order.py`` pairs the full adders of the layout and of the reference by
   their places in the tree (the two trees match adder for adder) and writes, for each
   adder input that a flag feeds, the flag that the reference puts there. The stage
   reconnects those inputs before it places anything: 32 in the base revision, 29 in the
   final. This changes no function, since every flag adds one to the count. In the final
   revision it cost setup: the flops of the flags stand beside the adders of 1.1's order,
   and ``update_error`` of input 3 drove a new input 82 um away, -63.9 ps after routing.
   A BUFx4 beside each flop whose new input lies over 30 um away (22 base, 27 final)
   brought the final revision to +1.6 ps after routing and +21.5 ps after the repair,
   against +25.2 ps at the start; the same buffers half way along the wire gave -19.1 ps.
   Sign-off (``--only slack``) then read +26.7 ps of setup at SS and +5.5 ps of hold at
   FF in the final revision, against 1.1's +32.5 and +5.8 ps.

10. Whole sign-off of both revisions on the layouts of 450bdd2, with ``--record``: SIGNOFF
    PASS in both (29 checks each). Against release 1.1, setup at SS fell from +40.6 to
    +34.0 ps in the base revision and from +32.5 to +26.7 ps in the final, and hold at FF
    went from +5.6 to +4.9 ps in the base revision (under the 5 ps asked) and from +5.8 to
    +5.5 ps in the final. The base revision's worst setup path, ``u_match.granted[6]`` to
    ``granted_count[4]``, is untouched by the change but runs beside the new read-side
    cells: in the flow's timing it went from +50.5 to +34.1 ps, with 2 fF more on its last
    net, 1.2 fF more on another, and its launch clock leaf 2.4 ps later. The base
    revision's worst hold path is new, ``ahb_hwdata[30]`` to ``error_inputs[30]``, which
    the stage had repaired to 7.2 ps on its own extraction.
11. Three more runs, none kept: the wires of every net on a path with under 60 ps of setup
    slack held as well while routing, with hold repaired to 9 ps below 7 ps (base: 481
    cells added, the repair padding 1.1's ends between 7 and 9 ps); the same with the
    repair held off every untouched net (base hold 5.3 ps in the flow); and a BUFx2 on
    each input's write data ahead of its clear gate (base: setup +19.0 ps and hold
    +4.6 ps at sign-off, both on paths that the change does not touch). The layout of
    run 10 stands, and its three misses are listed in ``signoff/pending``.

Figures
-------

From the whole sign-off of run 10 (``signoff run signoff/jiaxing_sch_eco.toml -D
rev=REV -j 8 --record``, layouts of 450bdd2), against release 1.1's release run at
6107950.

==================================  ============  ============  ============  ============
Figure                              1.1 base      1.2 base      1.1 final     1.2 final
==================================  ============  ============  ============  ============
Cells added, estimate 280, bound                  315                         356
560
Cells resized, bound 4                            0                           0
Cells moved, removed                              0, 0                        0, 0
Nets routed again, estimate 550,                  860 (573 by                 830 (618 by
bound 1,100                                       the stage)                  the stage)
Setup at SS                         +40.6 ps      +34.0 ps      +32.5 ps      +26.7 ps
Hold at FF                          +5.6 ps       +4.9 ps       +5.8 ps       +5.5 ps
Power on the workload at TT         285.41 mW     285.60 mW     287.24 mW     287.45 mW
Cell area                           12,975.5 um2  13,022.8 um2  14,033.1 um2  14,085.3 um2
Cells and SRAMs, without fill       93,637        93,952        100,244       100,600
Hold buffers                        2,502         2,530         3,110         3,181
SLVT share                          8.7%          8.7%          8.2%          8.2%
Static IR drop                      2.72%         2.72%         2.72%         2.72%
Clock slew at TT                    24.5 ps       28.1 ps       27.9 ps       29.3 ps
Mean clock arrival at SS            280.2 ps      281.2 ps      293.6 ps      295.1 ps
Mutants caught, all and control     28 of 30,     28 of 30,     29 of 30,     29 of 30,
                                    19 of 20      19 of 20      19 of 20      19 of 20
==================================  ============  ============  ============  ============

Cells and hold buffers are counted by ``scripts/check_hold_buffers.py`` on the final DEFs,
the SLVT share by ``scripts/check_vt_mix.py``. ``make compare-1.1`` found the die, pins,
blockages (the keep-out and its access patch) and the 32 SRAM places equal to 1.1's in
both revisions. The mutant survivors are those of release 1.1, neither in the new logic.
The worst paths into, out of and through the new logic are in
``build/eco/REV/reports/11_error_inputs_new_paths.txt``; at sign-off the worst setup path
through it is the error count's adder in the final revision (``update_error`` of input 13
to ``error_count[4]``, +26.7 ps) and the worst hold path the write data of input 30 in the
base revision (+4.9 ps).
