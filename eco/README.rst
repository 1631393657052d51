ECO of release 1.2
==================

Release 1.2 adds the ERROR_INPUTS register (0x0034, see "Jiaxing-SCH interface",
Registers) to the routed layouts of release 1.1 as an ECO. The register now stands in
``rtl/`` and ``tb/``, and the layouts of main are built with it, so they no longer need
the ECO. Its patches, layout stage, design descriptions, sign-off configuration
(``signoff/jiaxing_sch_eco.toml``) and adder order script (``scripts/adder_order.py``) are
kept here as they were released. They run at commit 1fc6748, whose Makefile has the
targets below: ``git worktree add ../jiaxing-1.2 1fc6748``, then, in that folder and with
its own ``build/``, the commands of the tables. Main's Makefile, CI and ``make signoff``
do not use them.

=====================  ==============================================================
File                   Contents
=====================  ==============================================================
``rtl.patch``          The register in ``rtl/sch_regs.v``: ``error_seen`` delays each
                       input's dropped-notice flag by one cycle, ``error_inputs`` holds
                       the bits, and the register map reads them at 0x0034.
``tb.patch``           The register in the reference model, and the runs
                       ``error_inputs`` and ``error_inputs_full`` of the testbench.
``base.json``,         Design descriptions of the patched copy, for sign-off and the
``final.json``         bench: those of ``designs/`` with the sources under
                       ``build/eco/src`` and the two new runs.
``error_inputs.tcl``   The layout change, a stage on the end of ``10_eco``.
=====================  ==============================================================

Build
-----

=============================  ===============================================================
Target                         Result
=============================  ===============================================================
``make eco-source``            The RTL and testbench copied to ``build/eco/src`` and patched,
                               with a file list for each revision
``make eco-synth REV=...``     The patched RTL synthesized, ``build/eco/REV/synth.v``: the
                               reference of the equivalence checks
``make eco-layout REV=...``    The 1.1 layout of the revision, then the stage
                               ``11_error_inputs`` on it, and ``build/eco/REV/final.gds``
``make eco-views REV=...``     The hand-off views of the ECO, in ``build/eco/REV/views``
``make eco-equiv REV=...``     The ECO netlist proved equal to the patched RTL
``make eco-scan-shift REV=..`` Scan shift through every chain of the ECO netlist
``make compare-1.1 REV=...``   Die, pins, blockages and SRAM places against release 1.1
=============================  ===============================================================

``make eco-views-check``, ``eco-monitor-access``, ``eco-sram-margin``, ``eco-reset-x`` and
``eco-equiv-broken`` run the checks of release 1.1 of the same names on the ECO. The
sign-off configuration is ``signoff/jiaxing_sch_eco.toml``; it reads the design
descriptions here, so run ``make eco-source`` and ``make eco-synth`` before it.

The stage
---------

The stage reads ``build/REV/10_eco.odb`` and writes ``build/eco/REV/11_error_inputs.*``
and ``reports/scan_chains_eco.txt``, the chains with the new flops. It adds the new cells
at the places of the logic they join and legalizes them alone, in free sites and in place
of fill, with every other cell locked. The new flops join the free-running clock leaf of
the flop beside them and are stitched into the 16 existing chains, four to a chain. Only
the nets of new cells are routed again, while the wires of nets away from the change are
held. The stage then extracts, repairs hold below 5 ps (to 7 ps) and setup that lost more
than 2 ps, with every cell of the start layout held so that the repair can only add
buffers, routes the repair, fills the rows and writes the DEF, netlist and parasitics. It
stops when a cell of the start layout moved or was removed, when routing leaves a
violation, and on any slew, capacitance or fanout over its limit.
``reports/11_error_inputs_changes.txt`` counts the cells added, resized, moved and removed
and the nets routed again, and ``reports/11_error_inputs_new_paths.txt`` gives the worst
paths into, out of and through the new logic.

The runs that shaped the stage, its estimate and the bounds of the configuration are
recorded in "ERROR_INPUTS: the ECO of release 1.2" in ``runs/``.

Bench
-----

Sign-off takes at most 12 runs of the bench, so the run ``+test=errors`` goes on, behind
a reset each, with ``error_inputs`` and then ``error_inputs_full``, which ``+test=`` also
selects alone. ``error_inputs`` drops a departure of each input in turn and checks that only its bit is
set, then clears patterns of bits, makes a clearing write and a dropped notice of one bit
meet at one edge (the bench counts the meeting and fails without it), reads a bit set at
the end of a read's first data-phase cycle, reads the register in transfers sampled at E0
and E1 of a reset, and resets in mid-traffic. ``error_inputs_full`` fills one queue of
every input to 65,535 and drops an arrival of each input in turn, then of all 32 at one
edge. ``registers`` and ``random`` also write and read 0x0034, and the model compares
every read of the register in every run.
