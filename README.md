# Jiaxing-SCH

Jiaxing-SCH is the central crossbar scheduler of a 32-port cell-switch fabric chip. Every
4-cycle slot it scores 32 random swaps of the current input-to-output match and one step
of a Hamiltonian walk over permutations against log-quantized queue lengths, keeps the
heaviest match, and issues grants to the ingress ports and selects to the crossbar. It is
one flat ASAP7 block at 1.175 GHz with 32 queue-state SRAMs, built in two revisions:
`base`, and `final` with the exhaustive-service limit rule.

<img src="doc/images/final_floorplan.png" width="320" alt="Floorplan of the final revision">

The picture is the final revision's floorplan (146.016 x 182.520 um), drawn from its placed
DEF by `make floorplan-picture`: the 32 SRAMs in four columns (blue), the monitor keep-out
(red) with the chip's access patch at its east edge (orange), the signal pins on the four
edges (purple) and the cell density (grey). The routed layouts are in
[doc/images/](doc/images/) (`make picture PICTURE_STAGE=9_finish`).

- Specification of ports and registers: [doc/interface.rst](doc/interface.rst)
- Plan, floorplan, clocking and the RTL freeze: [doc/plan.rst](doc/plan.rst)
- Integration notes: [doc/integration.rst](doc/integration.rst)
- Design review: [doc/design_review.rst](doc/design_review.rst)
- Testbench and its runs: [tb/README.rst](tb/README.rst)
- Run records and the run table: [runs/](runs/)
- Tools, their versions and which one runs each step: [tools/README.rst](tools/README.rst)

## Release 1.0

**Release 1.0 is commit 3eb5251, released with SIGNOFF PASS under `--release` in both
revisions.** One `make signoff RELEASE=1` in a clean clone of 3eb5251 rebuilt both
revisions from the RTL, passed all 32 of the project's own steps, and gave SIGNOFF PASS in
the whole release run of the final (29 checks passed) and of the base revision (29
passed), 9,043 s in all ([runs/release.rst](runs/release.rst)). Its layouts and all 24
views are byte for byte those of the signed-off run at 168472e, so the figures below hold
for the release. The release notes, [doc/release_notes.rst](doc/release_notes.rst), give
what the hand-off holds, how to build it, the targets against the measured figures and
what stays unchecked or estimated. The commits after 3eb5251 hold only the records of its
release runs.

## Release 1.1, open

Release 1.1 is to halve the hold buffers of 1.0 and give back the area and power that hold
repair and the clock tree spend, with no figure of 1.0 given away. It is not built yet, and no
layout change has been made. `scripts/check_hold_buffers.py` counts the hold buffers of a routed
DEF against the 1.1 bound of its revision (5,299 base, 6,283 final). On the 1.0 layouts,
rebuilt from 3eb5251, it counts 10,598 and 12,566 and fails, which `signoff/pending` lists.
The first path read from those layouts is in [runs/hold_buffers.rst](runs/hold_buffers.rst).
The figures below are still those of release 1.0.

## Status

**Signed off in both revisions at 168472e, and released as 1.0 at 3eb5251.** One `make signoff` at 168472e gave SIGNOFF PASS for the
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
FF corners into `build/REV/views/`. See [doc/integration.rst](doc/integration.rst).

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
| `make views REV=final` | hand-off views in `build/final/views/` |
| `make views-check REV=final` | abstract pins and each corner's model against the routed block |
| `make monitor-access REV=final` | the chip's route to the monitor through the abstract |
| `make sram-margin REV=final` | slack of the SRAMs' paths and the SRAM values that end it |
| `make floorplan-picture REV=final` | floorplan picture in `doc/images/` |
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
threads a layout; a clean clone took 30 min 43 s at d4203c8 (runs/closure.rst).
