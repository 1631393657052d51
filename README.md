# Jiaxing-SCH

Jiaxing-SCH is the central crossbar scheduler of a 32-port cell-switch fabric chip. Every
4-cycle slot it scores 32 random swaps of the current input-to-output match and one step
of a Hamiltonian walk over permutations against log-quantized queue lengths, keeps the
heaviest match, and issues grants to the ingress ports and selects to the crossbar. It is
one flat ASAP7 block at 1.175 GHz with 32 queue-state SRAMs, built in two revisions:
`base`, and `final` with the exhaustive-service limit rule.

<img src="doc/images/final_9_finish.png" width="320" alt="Routed layout of the final revision">

The picture is the routed final revision (146.016 x 182.520 um), drawn by `make picture`.
The SRAM columns lie west of centre, the monitor keep-out at mid-height between them.

- Specification of ports and registers: [doc/interface.rst](doc/interface.rst)
- Plan, floorplan, clocking and the RTL freeze: [doc/plan.rst](doc/plan.rst)
- Integration notes: [doc/integration.rst](doc/integration.rst)
- Design review: [doc/design_review.rst](doc/design_review.rst)
- Testbench and its runs: [tb/README.rst](tb/README.rst)
- Run records and the run table: [runs/](runs/)
- Tools, their versions and which one runs each step: [tools/README.rst](tools/README.rst)

## Status

**Signed off in both revisions.** The whole sign-off (`signoff run`, both modes, all three
corners) gave SIGNOFF PASS for the base revision at 3294b00 and for the final revision at
7805445, and `signoff/pending` is empty. The RTL is frozen at 344c8c4 with G = 1 and a
die of 146.016 x 182.520 um (26,650.8 um2). The figures below come from those two runs and
from the layout that `make finish` built at 0cf5c7c, whose layout inputs are those of
e17b0e3. The runs are recorded in [runs/whole_signoff.rst](runs/whole_signoff.rst), with
excerpts of their reports in [runs/excerpts/](runs/excerpts/).

| Target | Requirement | Base | Final | Source |
|---|---|---|---|---|
| Setup, worst mode and corner | slack >= 0 at 851 ps | +47.0 ps | +38.6 ps | sign-off slack |
| Hold, worst mode and corner | slack >= 0 | +5.9 ps | +4.1 ps | sign-off slack |
| Cycles per decision | at most 4 | 4.000 | 4.000 | sign-off goals, workload run |
| Cells after synthesis | about 80,000 | 80,891 | 87,222 | sign-off figures |
| SLVT share | at most 32% | 8.7% | 9.5% | Vt-mix check on the routed DEF |
| Utilization at the floorplan | 58% final, about 54% base | 54.4% | 58.0% | floorplan check |
| Outline | H = 1.25 W | 1.2500 | 1.2500 | floorplan check |
| Static IR drop (TT) | at most 3% | 2.72% | 2.72% | sign-off ir |
| Port registers from the mean clock arrival | 5% of the period, 42.6 ps | 22.3 ps | 16.0 ps | sign-off clocks |
| Clock slew at TT | at most 60 ps | 56.5 ps | 37.3 ps | sign-off clocks |
| Router violations, overflow | 0 | 0, 0 | 0, 0 | routed check, global route log |
| DRC and LVS | clean | pass | pass | sign-off drc and lvs |
| RTL lines and branches covered | 90% | 100%, 100% | 100%, 100%, one branch excluded | sign-off coverage |
| Mutants caught, all and control | 85% and 70% | 28 of 30, 18 of 20 | 29 of 30, 18 of 20 | sign-off mutants |
| Power on the workload (TT), estimate | none | 284.6 mW | 286.9 mW | sign-off power |
| Routed netlist against the RTL | equal | proved | proved | sign-off equiv, `make equiv` |

The SRAM has a typical-only model, so its timing, power and drop are estimates. What stays
open or was not checked:

- Mutant survivors: an SRAM read enable stuck during idle cycles, a clock gate held open
  on a stage that only valid flags read, and the egress stop register loaded every cycle
  (read only in phase 0) change no output, as traced in the run record; no proof of that
  finished. The walk offset of value 27 first moves after 862,560 slots, beyond any run.
- Coverage excludes one branch, the served count saturating after 65,535 slots on one
  pair, with its reason in `signoff/jiaxing_sch.final.toml`.
- Hold closes by 4.1 to 5.9 ps at FF, and the base revision's clock slew at TT is 56.5 ps
  against 60 ps.
- The DRC deck ran on 57 of 285 windows in each whole run, and on a second draw of 57
  (`--only drc --seed 2`) after it, both clean, so at most 114 windows were checked in each
  revision. LVS traced wires to the cells' pins, since ASAP7 has no LVS deck.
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
| `make equiv REV=final` | routed netlist proved against the RTL |
| `make scan-shift REV=final` | scan shift through every chain of the latest netlist |
| `make reset-x REV=final` | four-state run: no control output unknown after reset |
| `tests/run_bench.sh final` | every testbench run in Verilator |
| `make ci` | the CI checks |
| `make signoff` | both revisions from the RTL to GDS and views, the project's checks and a whole sign-off of each |

`build/` should be a link to a folder outside the checkout, for example
`ln -s /var/cache/jiaxing_sch/build build`. The whole sign-off of one revision is
`signoff run signoff/jiaxing_sch.toml -D rev=final`.

## Test command

    make ci

It runs the function checks, coverage and mutants of both revisions, the project's own
checks on their bad inputs, the layout of both revisions through routing with the
floorplan, clock tree and routing checks, the early sign-off on each placed DEF, the
equivalence proof and the scan shift on each routed netlist, and ends with a line
`N passed, N failed`.
