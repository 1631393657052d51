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

**Not signed off.** The RTL is frozen at 344c8c4 with G = 1 and a die of 146.016 x
182.520 um (26,650.8 um2). Both revisions are routed to GDS with no router violation. The
base revision has had one whole sign-off run (SIGNOFF FAIL, six checks), and the final
revision the slack, electrical, drop, DRC and LVS checks only. The drop of both
revisions was measured again after the SRAM straps were widened. Every open item stands in
`signoff/pending` with its figure.

| Target | Requirement | Base | Final | Run, commit |
|---|---|---|---|---|
| Setup at SS, 851 ps | slack >= 0 | +31.5 ps | +35.4 ps | sign-off slack, 70b7af3 / 3eb8d7b |
| Hold at FF | slack >= 0 | +5.5 ps | +5.4 ps | sign-off slack, 70b7af3 / 3eb8d7b |
| Cycles per decision | at most 4 | 4.001 (open) | 4.001 (open) | testbench `workload`, 70b7af3 |
| Cells after synthesis | about 80,000 | 80,891 | 87,222 | `runs/first_synthesis.rst`, 344c8c4 |
| SLVT share | at most 32% | 8.0% | 7.7% | routed layout, 3eb8d7b |
| Utilization at the floorplan | 58% final, about 54% base | 54.1% | 58.0% | floorplan check, c29e5f2 |
| Outline | H = 1.25 W | 1.2500 | 1.2500 | floorplan check, c29e5f2 |
| Static IR drop (TT) | at most 3% | 2.72% | 2.72% | sign-off ir, c29e5f2 |
| Port registers from the mean clock arrival | 30 ps | 17.7 ps | 10.8 ps | clock tree check, 3eb8d7b |
| Router violations, overflow | 0 | 0, 0 | 0, 0 | `runs/first_route.rst`, 3eb8d7b |
| DRC and LVS | clean | fail (open) | pass | sign-off drc and lvs, 70b7af3 / c29e5f2 |
| RTL lines and branches covered | 90% | | 100%, 99.6% | sign-off coverage, c79ece9 |
| Mutants caught | 26 of 30, 14 of 20 | pass | pass | sign-off mutants, 70b7af3 |
| Routed netlist against the RTL | equal | proved | proved | `make equiv`, 239e14e |

Open items, each in `signoff/pending`:

- DRC and LVS of the base run failed because the GDS merge placed every mirrored cell one
  cell width off its place. The merge was mended in d3e1faa. The final revision's GDS
  then passed both, and the base revision's is not yet checked again.
- The workload run counts the reset and the sweep in its cycles, so cycles per decision
  reads 4.001 although the block decides every 4 cycles.
- No whole run has passed, so `runs/signoff.csv` holds no figures.
- The final revision has not had a whole sign-off run.
- No LEF abstract or Liberty timing model of the block is built yet.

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
| `make equiv REV=final` | routed netlist proved against the RTL |
| `make scan-shift REV=final` | scan shift through every chain of the latest netlist |
| `make reset-x REV=final` | four-state run: no control output unknown after reset |
| `tests/run_bench.sh final` | every testbench run in Verilator |
| `make ci` | the CI checks |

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
