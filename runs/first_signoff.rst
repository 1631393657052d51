First whole sign-off
====================

The base revision was run through the whole sign-off at 70b7af3, on the layout of
``make finish REV=base`` (``signoff run signoff/jiaxing_sch.toml -D rev=base -j 8``, both
modes, all three corners). It took 77 minutes beside other runs. The verdict was SIGNOFF
FAIL, with 23 checks passed and six failed. The lines of the report are kept in
``runs/excerpts/signoff_base_70b7af3.txt``.

.. list-table:: Main figures of the base run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack (worst mode and corner)
     - +31.5 ps
   * - Hold slack
     - +5.5 ps
   * - Power at the workload (TT)
     - 284.5 mW, of which 48 mW are the assumed 1.5 mW of each SRAM
   * - Cell area, die area
     - 13,366 um2, 26,651 um2
   * - Synthesized cells
     - 80,891
   * - Cycles per decision (workload run)
     - 4.001

Passed: lock, design, size, placement, bench, equivalence, coverage, crossings, grid,
electrical, parasitics, corners, slack, macros, RTL match, power, routing, gatesim,
mutants, exceptions, clocks, constrained and sdc.

Failures and their causes
-------------------------

**structure.** 49 inputs are never read: ``ahb_htrans[0]``, ``ahb_hwdata[31:16]`` and, in
the base revision, ``in_eop``. No register is wider than 16 bits, the counters clear on
any write, bit 1 of ``htrans`` alone tells a transfer from IDLE and BUSY, and only the
limit rule reads the end-of-packet bit. They are now listed under ``[[allow]]`` with these
reasons.

**lvs and drc.** 378,314 cells stood elsewhere in the GDS than in the database, and every
front-end rule that two overlapping cells break fired (ACTIVE.S.2A 9,757 markers,
LIG.LISD.S.9A 124,308). The GDS merge read the DEF with the technology LEF alone, so it
had no cell sizes, and every mirrored cell (FS, FN) landed one cell width off its place.
A comparison of the filler cells showed exactly half of them moved. Since d3e1faa the
merge reads the cells' LEFs, and the same comparison finds every cell in place.

**ir.** The drop was 28.1 mV (4.01%) on VDD and 23.6 mV (3.37%) on VSS against 21 mV,
both at an SRAM's pins in the middle column. The worst standard cell dropped 7.7 mV. Each
SRAM draws its assumed 1.5 mW through its M4 rails, and four 0.12 um M5 straps joined the
rails with single cuts, so the drop sat in the cuts next to the macro's pins. The SRAM
straps are now 0.216 um wide at half the rails' pitch. Both revisions then measured
18.8 mV (2.69%) on VDD and 19.1 mV (2.72%) on VSS (``--only ir``, layout at c29e5f2).

**goals.** The workload run gives 4.001 cycles per decision against at most 4. The block
decides once every slot of 4 cycles. The run divides every cycle since reset, reset and
sweep included, by the DECISIONS count, so its window is at fault and not the design.

**record.** No whole run has passed yet, so ``runs/signoff.csv`` has no figures.

Not run
-------

The final revision has not yet had a whole run. Its slack and electrical checks passed
on the first route (see the route record) and its drop passed after the strap change.
With the mended merge its GDS passed drc (3 of 3 items, the deck with no marker beyond a
stock block's) and lvs (7 of 7) in ``--only drc,lvs`` at c29e5f2. The open items stand in
``signoff/pending``.
