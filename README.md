# Jiaxing-SCH

Jiaxing-SCH is the central crossbar scheduler of a 32-port cell-switch fabric chip. Every
4-cycle slot it scores random swaps of the current input-to-output match and one step of
a Hamiltonian walk over permutations against log-quantized queue lengths, keeps the
heaviest match, and issues grants to the ingress ports and selects to the crossbar. It is
one flat ASAP7 block at 1.175 GHz with 32 queue-state SRAMs, built in two revisions:
`base`, and `final` with the exhaustive-service limit rule.

- Specification of ports and registers: [doc/interface.rst](doc/interface.rst)
- Plan, floorplan and clocking: [doc/plan.rst](doc/plan.rst)
- Design review: [doc/design_review.rst](doc/design_review.rst)
- Run records: [runs/](runs/)
- Tools and their versions: [tools/README.rst](tools/README.rst)

## Status

Not signed off. The figures below come from the runs named in the table, at the commit
given there. Layout has reached placement in both revisions.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, slow corner | 851 ps (1.175 GHz) | placed WNS pending | `runs/first_placement.rst` |
| Cycles per decision | at most 4 | pending | testbench `workload` |
| Cells | about 80,000 | 80,174 base, 86,087 final (synthesis, G = 1) | `runs/first_placement.rst` |
| SLVT share | at most 32% | 16.0% final after placement | `runs/first_placement.rst` |
| Utilization at the floorplan | 58% final | 57.9% final, 54.4% base | `runs/first_placement.rst` |
| Outline | H = 1.25 W | 145.584 x 181.980 um | `runs/first_placement.rst` |

## Building

The project needs these tools on PATH: `signoff` (the sign-off command, which alone
decides sign-off), the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Verilator, Yosys and KLayout, and the
ASAP7 platform under `$FLOW_HOME`.

| Command | Result |
|---|---|
| `make synth REV=base` | synthesized netlist in `build/base/` |
| `make place REV=final` | placed database and DEF |
| `make finish REV=final` | routed layout, final netlist, DEF and GDS |
| `make equiv REV=final` | proof that the final netlist equals the RTL, with scan held off |
| `make scan-shift REV=final` | scan shift through every chain of the placed netlist |
| `make reset-x REV=final` | four-state run: no control output unknown after reset |
| `make ci` | the CI checks |

`build/` should be a link to a folder outside the checkout, for example
`ln -s /var/cache/jiaxing_sch/build build`.

## Test command

    make ci

## Open items

Each miss against a sign-off limit stands in `signoff/pending` with its figure.
