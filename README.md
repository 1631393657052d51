# Jiaxing-SCH

Jiaxing-SCH is the central crossbar scheduler of a 32-port cell-switch fabric chip. Every
4-cycle slot it scores 32 random swaps of the current input-to-output match and one step
of a Hamiltonian walk over permutations against log-quantized queue lengths, keeps the
heaviest match, and issues grants to the ingress ports and selects to the crossbar. It is
one flat ASAP7 block at 1.175 GHz with 32 queue-state SRAMs, built in two revisions:
`base`, and `final` with the exhaustive-service limit rule.

<img src="doc/images/final_spares.png" width="320" alt="Spare cell clusters over the final revision">

The picture is the final revision's routed layout of release 1.3 (146.016 x 182.520 um),
drawn from its DEF by `make spares-picture REV=final` at 20f6383: the 32 SRAMs in four
columns (blue), the monitor keep-out (red) with the chip's access patch at its east edge
(orange), the signal pins on the four edges (purple), the cell density (grey), and the 60
spare cell clusters (blue squares) with the 20 um reach round each (light blue). The
floorplan picture (`make floorplan-picture`) and the routed layouts of release 1.1 are in
[doc/images/](doc/images/).

- Specification of ports and registers: [doc/interface.rst](doc/interface.rst)
- Plan, floorplan, clocking and the RTL freeze: [doc/plan.rst](doc/plan.rst)
- Integration notes: [doc/integration.rst](doc/integration.rst)
- Design review: [doc/design_review.rst](doc/design_review.rst)
- Testbench and its runs: [tb/README.rst](tb/README.rst)
- Run records and the run table: [runs/](runs/)
- Tools, their versions and which one runs each step: [tools/README.rst](tools/README.rst)

## Release 1.3

Release 1.3 is the next base layout of both revisions. Two RTL changes follow the freeze
("Jiaxing-SCH plan", RTL freeze). The ERROR_INPUTS register of release 1.2 now stands in
the RTL and testbench themselves, and the 1.2 ECO stage has left main's build (its files
stay in `eco/` and run at 1fc6748). In the final revision the walk candidate is now scored
from the unmasked weights, because the masked sum let the walk move a lone flow off its
output while two other inputs took turns under the limit rule: the testbench's
`limit_lone` case gave the lone input 554 grants in 800 slots and 273 cells waiting at the
line rate, and gives 800 of 800 and at most 2 with the change
([runs/walk_unmasked.rst](runs/walk_unmasked.rst)). Synthesis gives 80,957 cells (base,
the same netlist as before the walk change) and 87,254 (final), against 80,891 and 87,222
in release 1.1.

The layout carries 60 clusters of 16 spare cells for later metal-only changes
("Jiaxing-SCH plan", Spare cells; review findings S1 to S12 in
[doc/design_review.rst](doc/design_review.rst)), placed by `flow/spares.tcl` after the
global placement and checked by the floorplan check in CI. The clock tree aims at 48 ps,
the tree builder and the setup repairs hold `scan_en` low, the routed repair aims setup at
36 ps and pads the SRAM inputs' hold further, and the flow's reports time the functional
mode as sign-off does ([runs/clock_tree_spares.rst](runs/clock_tree_spares.rst),
[runs/flow_signoff_correlation.rst](runs/flow_signoff_correlation.rst),
[runs/spare_cells.rst](runs/spare_cells.rst)).

The final revision's figures are from its layout at 20f6383 (`make finish REV=final` at 7
threads) and one whole sign-off of it (`signoff run signoff/jiaxing_sch.toml -D rev=final
-j 8 --record`), which gave SIGNOFF PASS with 28 checks passed (bench, coverage, mutants,
equivalence, gate simulation, both modes at all three corners, clocks, IR drop, DRC and LVS
among them; [runs/excerpts/signoff_final_20f6383.txt](runs/excerpts/signoff_final_20f6383.txt)).
The base revision's netlist and flow have not changed since d5a714e, and `make finish
REV=base` at 246d6dc gave the same layout; one whole sign-off of it (`-j 4 --record`) gave
SIGNOFF PASS with 28 checks passed
([runs/excerpts/signoff_base_246d6dc.txt](runs/excerpts/signoff_base_246d6dc.txt)). The
project's scripts read both layouts.

| Figure | Target | 1.2 base | 1.3 base | 1.2 final | 1.3 final | Source |
|---|---|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | pass | pass, 246d6dc | pass | pass, 20f6383 | sign-off |
| Setup at SS | at least 1.2's, aim 1.1's (+40.6, +32.5 ps) | +34.0 ps | +41.4 ps | +26.7 ps | +43.2 ps | sign-off slack |
| Hold at FF | at least +5 ps | +4.9 ps | +6.0 ps | +5.5 ps | +5.7 ps | sign-off slack |
| Hold buffers | at most 1.2's | 2,530 | 2,007 | 3,181 | 2,951 | `check_hold_buffers.py` |
| Clock tree buffers | at most 1.1's (1,425, 1,181) | 1,425 | 919 | 1,181 | 1,180 | `check_hold_buffers.py` |
| Mean clock arrival at SS | at most 1.2's | 281.2 ps | 259.0 ps | 295.1 ps | 267.1 ps | sign-off clocks |
| Power on the workload, TT | 1.2's plus the spares' | 285.60 mW | 284.26 mW | 287.45 mW | 287.50 mW | sign-off power |
| Of it the spares | | | 1.2 uW | | 1.2 uW | sign-off power table |
| Spare clusters, cells, area | | | 60, 960, 132.1 um2 | | 60, 960, 132.1 um2 | floorplan check |
| Worst cell to cluster centre | at most 20 um | | 18.98 um | | 18.97 um | floorplan check |
| SLVT share | at most 32% | 8.7% | 3.7% | 8.2% | 5.7% | `check_vt_mix.py`, flow |
| Scan chains | 16, within 2 flops | 16 x 923 | 16 x 923 | 16 x 1,011 | 16 x 1,019 | clock tree stage |
| Mutants caught, all and control | 85% and 70% | 28, 19 | 28, 19 | 29, 19 | 29, 19 | sign-off mutants |

**Release 1.3 is commit 77541bb, released with SIGNOFF PASS under `--release` in both
revisions.** One `make signoff RELEASE=1` in a clean clone of 77541bb built both layouts to
GDS and views, passed all 39 of the project's steps (views against the routed blocks within
0.53 ps, monitor access, SRAM margin, clock tree, floorplan and spare checks, equivalence,
scan shift, reset, and release 1.1's die, pins, blockages and SRAM places by `make
compare-1.1`), and gave SIGNOFF PASS in the whole release run of the final and of the base
revision (29 checks passed each), 3,935 s in all ([runs/release.rst](runs/release.rst)).
Its DEFs are byte for byte those of the sign-offs above, so the figures hold for the
release. The release notes, [doc/release_notes.rst](doc/release_notes.rst), list what
changed against 1.2. The commits after 77541bb hold only the records of its release run.

Release 1.3 stays buildable from its commit, as the earlier releases do: `git worktree add
../jiaxing-1.3 77541bb`, then `make signoff RELEASE=1` there, with its own `build/`. The
sign-offs also read a clock slew at TT of 40.8 ps (base) and 34.0 ps (final), port
registers within 27.9 and 18.9 ps of the mean clock arrival, and a static IR drop of 2.72%
in both.

Open in release 1.3:

- Mutants that survive: the SRAM read enable held during the sweep and the walk offset of
  value 27 in both revisions, and the clock-gate reset on a queue-state stage in the base
  revision.
- The power on the workload in the final revision is 287.50 mW, 0.05 mW above 1.2's
  287.45 mW, more than the spares' own 1.2 uW: the walk change's 128 flops and the larger
  clock tree and hold repair of the new placement take it.
- The better tests for the mutants that survived releases 1.0 to 1.2 (the walk offset of
  value 27, the egress stop register, the SRAM read enable and the clock-gate reset) are
  not in the testbench yet, and the specification's text on SRAM reads and clock gates is
  not in main yet.
- No metal-only change has been tried on the spare cells yet (review finding S8).
- Each tree and repair setting was judged on one or two placements; the buffer counts move
  by a few hundred from one placement to the next, as the final revision's new placement
  shows (1,180 clock and 2,951 hold buffers, against 888 and 1,792 on the placement of
  d5a714e).

## Release 1.2

Release 1.2 adds the ERROR_INPUTS register (0x0034, write 1 to clear): bit i is set when a
notice of input i is dropped, at the edge at which ERRORS counts it ("Jiaxing-SCH
interface", Registers). It is made as an ECO on the routed layouts of release 1.1, whose
RTL, testbench, constraints and flow stay as they are: the RTL and testbench changes are
patches that make applies to a copy, and the layout change is a stage on the end of
`10_eco`. It adds 64 flops and their logic beside the queue-state flags and the register
block, stitches the flops four to each scan chain, and routes only the touched nets, with
the wires of the others held. Its own sign-off configuration freezes the ports, pins, pin
order, outline and placement of release 1.1 and bounds the change.

The register is now part of `rtl/` and `tb/`, and the next layout starts afresh, so the
layouts of main no longer need the ECO. Its patches, layout stage, design descriptions,
sign-off configuration (`signoff/jiaxing_sch_eco.toml`) and adder order script
(`scripts/adder_order.py`) stay in the tree as released, outside main's build and CI (see
[eco/README.rst](eco/README.rst)). They run at 1fc6748, the commit of release 1.2, whose
Makefile alone has their targets. Release 1.2 stays buildable from it: `git worktree add
../jiaxing-1.2 1fc6748`, then, in that folder and with its own `build/`, `make eco-layout
REV=base` (or `final`) builds release 1.1's layout of the revision and the ECO on it into
`build/eco/REV/`, `make eco-views REV=base` writes its hand-off views, and `make eco-equiv
REV=base` and `make eco-scan-shift REV=base` prove its netlist against the patched RTL and
shift its chains. The whole sign-off of one revision is `signoff run
signoff/jiaxing_sch_eco.toml -D rev=base` there, after `make eco-synth REV=base` and `make
eco-layout REV=base`, and `make signoff RELEASE=1` repeats the release run. Every make
target named in this section is one of 1fc6748.

<img src="doc/images/final_eco.png" width="320" alt="Cells that the ECO added to the final revision">

The picture shows the cells that the ECO added to the final revision (`make eco-picture
REV=final`): flops in red, hold buffers in orange, other logic in green.

| Figure | Target | 1.1 base | 1.2 base | 1.1 final | 1.2 final | Source |
|---|---|---|---|---|---|---|
| Sign-off of the ECO configuration | SIGNOFF PASS | | pass | | pass | whole sign-off |
| Cells added (estimate 280) | at most 560 | | 315 | | 356 | sign-off frozen |
| Cells resized, moved, removed | at most 4, 0, 0 | | 0, 0, 0 | | 0, 0, 0 | sign-off frozen |
| Nets routed again (estimate 550) | at most 1,100 | | 860 | | 830 | sign-off frozen |
| Setup at SS | within 2 ps of 1.1 | +40.6 ps | +34.0 ps | +32.5 ps | +26.7 ps | sign-off slack |
| Hold at FF | within 2 ps of 1.1, at least +5 ps | +5.6 ps | +4.9 ps | +5.8 ps | +5.5 ps | sign-off slack |
| Power on the workload, TT | | 285.41 mW | 285.60 mW | 287.24 mW | 287.45 mW | sign-off power |
| Cell area | | 12,975.5 um2 | 13,022.8 um2 | 14,033.1 um2 | 14,085.3 um2 | sign-off placement |
| Cells and SRAMs, no fill | | 93,637 | 93,952 | 100,244 | 100,600 | `check_hold_buffers.py` |
| SLVT share | at most 32% | 8.7% | 8.7% | 8.2% | 8.2% | `check_vt_mix.py` |
| Static IR drop | at most 3% | 2.72% | 2.72% | 2.72% | 2.72% | sign-off ir |
| Die, pins, blockages, SRAM places | as 1.1 | | same | | same | `make compare-1.1` |
| Scan chains | 16, within 2 flops | 16 x 919 | 16 x 923 | 16 x 1,007 | 16 x 1,011 | `make eco-scan-shift` |
| Mutants caught, all and control | 85% and 70% | 28, 19 | 28, 19 | 29, 19 | 29, 19 | sign-off mutants |

**Release 1.2 is commit 1fc6748, released with SIGNOFF PASS under `--release` in both
revisions.** One `make signoff RELEASE=1` in a clean clone of 1fc6748 rebuilt the 1.1
layouts and the ECO of both revisions, passed all 69 of the project's steps, and gave
SIGNOFF PASS in the whole release run of the ECO configuration of the final and of the base
revision (30 checks passed each), 5,034 s in all ([runs/release.rst](runs/release.rst)).
Its ECO DEFs are byte for byte those signed off at 450bdd2, so the figures below hold for
the release. The commits after 1fc6748 up to 633a740 hold only its records.

The 1.2 figures are from one whole sign-off of each revision's ECO at 450bdd2
(`signoff run signoff/jiaxing_sch_eco.toml -D rev=REV -j 8 --record`), which gave SIGNOFF
PASS in both with 29 checks passed, and from the project's scripts on the same layouts; the
1.1 figures from 1.1's release run at 6107950. Equivalence (sign-off's equiv and rtl, and
the equivalence checker in `make eco-equiv`), the patched testbench on RTL and on the ECO netlist,
coverage, DRC and LVS passed. The run record is
[runs/eco_error_inputs.rst](runs/eco_error_inputs.rst).

Open in 1.2, listed in `signoff/pending`: setup at SS lost 6.6 ps (base) and 5.8 ps (final)
against 1.1, where 2 ps may be given, and hold at FF is +4.9 ps in the base revision, under
5 ps. In the final revision the loss comes from feeding the error count's adder the drop
flags in the order of the patched RTL's synthesis, which the equivalence check needs to
decide the count; in the base revision an untouched path beside the new cells lost it, and
the worst hold is a new write data path. Three more attempts moved the losses elsewhere.

## Release 1.0

**Release 1.0 is commit 3eb5251, released with SIGNOFF PASS under `--release` in both
revisions.** One `make signoff RELEASE=1` in a clean clone of 3eb5251 rebuilt both
revisions from the RTL, passed all 32 of the project's own steps, and gave SIGNOFF PASS in
the whole release run of the final (29 checks passed) and of the base revision (29
passed), 9,043 s in all ([runs/release.rst](runs/release.rst)). Its layouts and all 24
views are byte for byte those of the signed-off run at 168472e, so the figures below hold
for the release. The release notes, [doc/release_notes.rst](doc/release_notes.rst), give
what the hand-off holds, how to build it, the targets against the measured figures and
what stays unchecked or estimated. The commits after 3eb5251 up to 53dd022 hold only the
records of its release runs and the hold-buffer count.

Release 1.0 stays buildable from its commit: `git worktree add ../jiaxing-1.0 3eb5251`, then
`make signoff RELEASE=1` there, with its own `build/`. `make compare-1.0 REV=base` (or
`final`) rebuilds release 1.0's layout of a revision from `git archive 3eb5251` into
`build/release-1.0/` and compares it with the current one.

## Release 1.1

Release 1.1 halves the hold buffers of release 1.0 and gives back area and power, with the
same RTL, testbench, die, pins, keep-out, access patch and SRAM places. It is a layout
change in the clock tree stage and after it ([runs/hold_buffers.rst](runs/hold_buffers.rst),
[runs/clock_tree_sram_feed.rst](runs/clock_tree_sram_feed.rst)):

- behind the tree, the 16 scan chains are stitched again along it, so that each passes
  through the flops of one clock net before the next (same count, lengths and ports);
- each SRAM's clock buffer hangs two levels above its nearest leaf, so that the SRAM is no
  longer clocked after the flops that write it;
- hold is repaired only where an end misses the margin (a hook in `tools/`);
- `10_eco` ends every layout: on its own extraction it repairs setup to 25 ps and hold to
  7 ps where they miss.

**Release 1.1 is commit 6107950, released with SIGNOFF PASS under `--release` in both
revisions.** One `make signoff RELEASE=1` in a clean clone of 6107950 passed all 37 of the
project's steps and gave SIGNOFF PASS in the whole release run of the final and of the base
revision (29 checks passed each), 3,949 s in all ([runs/release.rst](runs/release.rst)). A
first release run at 643b335 failed only the sign-off's record check, since
`runs/signoff.csv` still held 1.0's figures. The 1.1 figures below were read on the layouts
of ed6820b (the same flow; a clean `make finish` of both revisions at 7 threads) by the
project's scripts and `signoff run --only` runs, and the release run at 6107950 gave the
same final DEFs and the same sign-off figures. The 1.0 figures come from its release run
at 3eb5251 and, for the power split and the mean arrival, from the same checks on its
layouts rebuilt from 3eb5251. The commits after 6107950 up to 21d3339 hold only the
records of its release run. Release 1.1 stays buildable from its commit, as 1.0 does: `git
worktree add ../jiaxing-1.1 6107950`, then `make signoff RELEASE=1` there; in release 1.2,
`make finish` still built 1.1's layouts unchanged. `make compare-1.1 REV=base` (or `final`)
rebuilds release 1.1's layout of a revision from `git archive 6107950` into
`build/release-1.1/` and compares it with the current one.

| Figure | Target | 1.0 base | 1.1 base | 1.0 final | 1.1 final | Source |
|---|---|---|---|---|---|---|
| Hold buffers | at most half of 1.0 | 10,598 | 2,502 | 12,566 | 3,110 | `check_hold_buffers.py` |
| Clock tree buffers | at most 1.0 | 1,425 | 1,425 | 1,181 | 1,181 | `check_hold_buffers.py` |
| Cells and SRAMs, no fill | | 101,524 | 93,637 | 109,596 | 100,244 | `check_hold_buffers.py` |
| Setup at SS | at least 1.0 | +23.5 ps | +40.6 ps | +14.9 ps | +32.5 ps | sign-off slack |
| Hold at FF | at least +5 ps | +5.9 ps | +5.6 ps | +5.1 ps | +5.8 ps | sign-off slack |
| Power on the workload, TT | below 1.0 | 286.34 mW | 285.41 mW | 288.21 mW | 287.24 mW | sign-off power |
| Of it outside the SRAM model | | 31.41 mW | 30.48 mW | 33.29 mW | 32.33 mW | sign-off power: `power_mw` less `macro_power_mw` |
| Clock slew at TT | at most 45 ps | 36.0 ps | 24.5 ps | 27.1 ps | 27.9 ps | sign-off clocks |
| Mean clock arrival at SS | at most 1.0 | 278.3 ps | 280.2 ps | 290.0 ps | 293.6 ps | sign-off clocks |
| Port registers from the mean | at most 42.6 ps | 18.8 ps | 16.4 ps | 19.4 ps | 18.3 ps | sign-off clocks |
| SLVT share | at most 32% | 9.2% | 8.7% | 8.6% | 8.2% | `check_vt_mix.py` |
| Die, pins, blockages, SRAM places | as 1.0 | | same | | same | `make compare-1.0` |
| Scan chains | 16, balanced | 16 x 919 | 16 x 919 | 16 x 1,007 | 16 x 1,007 | floorplan check, `make scan-shift` |

The SRAM model is the memory's typical Liberty (206.9 mW in each revision on the workload)
and 1.5 mW a macro from the sign-off configuration, 254.9 mW in all (sign-off's
`macro_power_mw`); the clock tree's share (`clock_power_mw`) is 9.33 and 9.24 mW in 1.1,
against 9.36 and 9.24 mW in 1.0. The 1.1 figures of setup, hold and the
clocks are from `signoff run --only slack,electrical,clocks` on the layouts of ed6820b, and
the 1.0 mean arrival and power split from the same checks on 1.0's layouts rebuilt from
3eb5251. In the release run the cell area was 12,975 and 14,033 um2 (1.0: 13,640 and
14,789), the static IR drop 2.72% in both, DRC, LVS, equivalence and the monitor access
passed, and the views agreed with the routed blocks within 0.56 ps.

Open: the mean clock arrival at SS is 3.6 ps (final) and 1.9 ps (base) above 1.0's, since the
SRAM clock buffers, hung higher in the tree, load nets that feed more registers; two
further attempts did not bring it back ([runs/clock_tree_sram_feed.rst](runs/clock_tree_sram_feed.rst)).
`signoff/pending` lists both revisions.

## Status of release 1.0

**Signed off in both revisions at 168472e, and released as 1.0 at 3eb5251.** The figures
of this section are those of release 1.0; release 1.1 changes the layouts (above). One `make signoff` at 168472e gave SIGNOFF PASS for the
base and the final revision. The RTL is frozen at 344c8c4 with G = 1 and a die of
146.016 x 182.520 um (26,650.8 um2). Every figure below comes from the one `make signoff` run at 168472e, in a
clean clone with an empty `build/`: both layouts to GDS, the project's 32 checks (all
passed) and the whole sign-off of each revision (both modes, all three corners). The run
and the first attempt before it are recorded in [runs/closure.rst](runs/closure.rst), with
excerpts of the reports in [runs/excerpts/](runs/excerpts/); the monitor access and the
clock slew changes in [runs/monitor_access.rst](runs/monitor_access.rst) and
[runs/clock_slew.rst](runs/clock_slew.rst). `signoff/pending` is empty.

| Target | Requirement | Base | Final | Source |
|---|---|---|---|---|
| Setup, worst mode and corner | slack >= 0 at 851 ps | +23.5 ps | +14.9 ps | sign-off slack |
| Hold, worst mode and corner | slack >= 0 | +5.9 ps | +5.1 ps | sign-off slack |
| Cycles per decision | at most 4 | 4.000 | 4.000 | sign-off goals, workload run |
| Die area | at most 26,651 um2 | 26,650.8 um2 | 26,650.8 um2 | sign-off goals |
| Cells after synthesis | about 80,000 | 80,891 | 87,222 | sign-off figures |
| SLVT share | at most 32% | 9.2% | 8.6% | Vt-mix check on the routed DEF |
| Utilization at the floorplan | 58% final, about 54% base | 54.4% | 58.0% | floorplan check |
| Outline | H = 1.25 W | 1.2500 | 1.2500 | floorplan check |
| Static IR drop (TT) | at most 3% | 2.72% | 2.72% | sign-off ir |
| Port registers from the mean clock arrival | 5% of the period, 42.6 ps | 18.8 ps | 19.4 ps | sign-off clocks |
| Clock slew at TT | at most 60 ps | 36.0 ps | 27.1 ps | sign-off clocks |
| Router violations, overflow | 0 | 0, 0 | 0, 0 | routed check, global route log |
| DRC and LVS | clean | pass | pass | sign-off drc and lvs |
| Monitor keep-out and access patch | free of cells and block wiring | pass | pass | floorplan check, `make monitor-access` |
| RTL lines and branches covered | 90% | 100%, 100% | 100%, 100%, one branch excluded | sign-off coverage |
| Mutants caught, all and control | 85% and 70% | 28 of 30, 18 of 20 | 29 of 30, 19 of 20 | sign-off mutants |
| Power on the workload (TT), estimate | none | 286.3 mW | 288.2 mW | sign-off power |
| Routed netlist against the RTL | equal | proved | proved | sign-off equiv, `make equiv` |
| Views against the routed block | within 3 ps | 0.54 ps | 0.80 ps | `make views-check`, 42 arcs a corner |

The SRAM has a typical-only model, so its timing, power and drop are estimates. What stays
open or was not checked:

- Mutant survivors: an SRAM read enable stuck during idle cycles, a clock gate held open
  on a stage that only valid flags read, and the egress stop register loaded every cycle
  (read only in phase 0) change no output, as traced in the run record; no proof of that
  finished. The walk offset of value 27 first moves after 862,560 slots, beyond any run.
- Coverage excludes one branch, the served count saturating after 65,535 slots on one
  pair, with its reason in `signoff/jiaxing_sch.final.toml`.
- Hold closes by 5.1 ps (final) and 5.9 ps (base) at FF, and setup by 14.9 ps
  (final) at SS since the clock tree was aimed at 35 ps of slew.
- The DRC deck samples 57 of its 285 windows in each whole run. LVS traces wires to the
  cells' pins, since ASAP7 has no LVS deck.
- The monitor's supply current is not in the block's IR-drop analysis.
- AHB registers use load enables rather than gated clocks, because their units take no
  scan enable.

## Hand-off views

`make views REV=base` and `make views REV=final` write the GDS, LEF abstract, netlist,
SPEF, constraints of each mode and a Liberty timing model for each mode at the SS, TT and
FF corners into `build/REV/views/`. Release 1.2's views come from its ECO and are built
from its commit (Release 1.2, above). The integration notes give what integration sees of
the spare cells from release 1.3 on. See [doc/integration.rst](doc/integration.rst).

## Building

The project needs on PATH: `signoff`, the installed sign-off command, which alone decides
sign-off; the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst); OpenROAD, Verilator, Yosys and KLayout; and the
ASAP7 platform under `$FLOW_HOME`.

| Command | Result |
|---|---|
| `make synth REV=base` | synthesized netlist in `build/base/` |
| `make place REV=final` | placed database and DEF |
| `make finish REV=final` | routed database, final DEF, netlist and GDS |
| `make compare-1.0 REV=final` | release 1.0's layout rebuilt from 3eb5251, and the die, pins, blockages and SRAM places compared with this one |
| `make compare-1.1 REV=final` | release 1.1's layout rebuilt from 6107950, and the die, pins, blockages and SRAM places compared with this one |
| `make views REV=final` | hand-off views in `build/final/views/` |
| `make views-check REV=final` | abstract pins and each corner's model against the routed block |
| `make monitor-access REV=final` | the chip's route to the monitor through the abstract |
| `make sram-margin REV=final` | slack of the SRAMs' paths and the SRAM values that end it |
| `make floorplan-picture REV=final` | floorplan picture in `doc/images/` |
| `make spares-picture REV=final` | the spare clusters over the routed layout, in `doc/images/` |
| `make equiv REV=final` | routed netlist proved against the RTL |
| `make scan-shift REV=final` | scan shift through every chain of the latest netlist |
| `make reset-x REV=final` | four-state run: no control output unknown after reset |
| `tests/run_bench.sh final` | every testbench run in Verilator |
| `make ci` | the CI checks |
| `make signoff` | both revisions from the RTL to GDS and views, the project's checks and a whole sign-off of each |
| `make signoff RELEASE=1` | the same, with the release bars in each whole sign-off |

`build/` should be a link to a folder outside the checkout, for example
`ln -s /var/cache/jiaxing_sch/build build`. The whole sign-off of one revision is
`signoff run signoff/jiaxing_sch.toml -D rev=final`.

## Test command

    make ci

It runs the function checks, coverage and mutants of both revisions, the project's own
checks on their bad inputs, the layout of both revisions through routing with the
floorplan, clock tree and routing checks, the early sign-off on each placed DEF, the
equivalence proof and the scan shift on each routed netlist, and ends with a line
`N passed, N failed`. The two layouts and the function checks run side by side, at 7
threads a layout. The run has 40 steps. `.ci/run` in a clean clone of 246d6dc, with an
empty HOME, passed all 40 in 1,202 s. Its mutant runs caught 28 of 30 and 19 of 20 (base)
and 29 of 30 and 19 of 20 (final), release 1.2's figures.