# Ardrossan-MD

Ardrossan-MD is the inter partition decision engine of a VP9 encoder pipe. For
each 64x64 superblock it measures twelve candidate predictions on every 8x8
block, picks the partition tree and the best candidate of every prediction
block, and sends decision records east. It builds the reference MV list of the
next superblock and sends it west. The block is one flat level in ASAP7 at
1.0 GHz, with 17 SRAM macros, memory self-test and full scan, at 8 pixel lanes.
This is release 1.0 ([doc/release_notes.rst](doc/release_notes.rst)).

![Routed layout](doc/layout.png)

## Targets and results

The table compares the specification's targets with release run
`signoff_release` (record [runs/signoff_release.rst](runs/signoff_release.rst)):
`make signoff` with `--record` in a fresh clone of commit 41c0d71 with an
empty build folder, then the sign-off command with `--release` on the same
layout. The RTL is frozen at 19bc597. The verdict of the recorded run is
**SIGNOFF PASS**, and the release run gave **SIGNOFF PASS** with the release bars (29 checks passed, the lock and the record check among them).

| Target | Limit | Measured | Status |
|---|---|---|---|
| Setup at SS, every mode | 0 ps, 30 ps uncertainty, 5% OCV | +64.0 ps (func, mbist, capture), +2,515.4 ps (shift) | met |
| Hold at FF, every mode | 0 ps, 8 ps uncertainty | +11.4 ps | met |
| Macro pin setup slack, func, SS | 50 ps | worst input 416.5 ps, output 545.9 ps | met |
| Clock skew / insertion, SS | sign-off clocks check | 31.7 ps / 262.5 ps | met |
| Superblock interval at 8 lanes | 6,728 cycles | 6,658 | met |
| Decision latency | 96 cycles | 49 | met |
| List loop | 40 cycles | 8 | met |
| MBIST, pass or fail per macro | 16,000 cycles | 2,572; a fault in each of the 17 macros seen on its own bit, on RTL and the routed netlist | met |
| Cells | planned 50,000, corrected to 62,362 at 8 lanes; limit 100,000 | 62,362 synthesized, 76,205 placed | met |
| SLVT share | 28% | 0% | met |
| Utilization after macros and halos | 54% at placement | 54.47% placed, 59.93% routed | met |
| Outline | twice as wide as high, at most 38,221 um2 | die 276.48 x 138.24 um (38,220.6 um2) | met |
| Scan | 12 chains within 5% | 1,562 or 1,563 flops, flushed; capture through all 17 collars | met |
| Static IR drop | 2% per rail | 1.58% (11.1 mV) | met |
| Routing | M1 to M7, no violation | 0 router violations, nothing above M7 | met |
| DRC, LVS | no class beyond a stock block's | 0 judged markers; LVS passed | met |
| Coverage | 90% lines and branches | 99.6% lines, 99.4% branches | met |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | met |

Macro paths rest on the fakeram's typical-only view with a 10% derate, so
they are estimates.

## Status

Closed: specification and interface (capture mode included), reference model,
RTL at 8 lanes, self-checking testbench (twelve runs, passing on RTL and on
both netlists), constraints for the four modes, synthesis, floorplan, power
grid, scan, placement, clock tree, routing, ECO stage, GDS, the project's own
checks (macro pin slack, clock, SLVT, utilization, self-test on every macro of
the routed netlist, scan shift and capture, four-state reset), and the
hand-off: stand-alone constraints of every mode that give sign-off's slack,
timing views, the pin list, the GDS check and the integration notes.
[signoff/pending](signoff/pending) holds no row.

Open or left as it is:

- Two mutants survive within the bar, the part builder's stage-2 clock-gate
  enable stuck at 1 and the first stage of the west self-test pipeline loading
  in reset. No legal input was found to show either, and their equivalence
  proofs ended without an answer ([runs/mutant_proofs.rst](runs/mutant_proofs.rst)).
- The macros have typical-only timing views and no layout in the kit: their
  paths are estimates, and they are black boxes in the GDS.
- At 8 lanes one engine carries one 4K60 stream.
- The plan's clock trunk was measured and not used ([runs/cts_trunk.rst](runs/cts_trunk.rst)).

## Use

The project needs the sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools named with their versions in
[tools/README.rst](tools/README.rst). The open tools do the rest: OpenROAD and
OpenSTA (hand-off parasitics, constraints and view checks, pictures), Yosys,
Verilator (the testbench under the sign-off command), KLayout's Python module
(the GDS merge and check) and Python 3. The ASAP7 platform of
OpenROAD-flow-scripts is found through `FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the checks that CI runs (the test command) |
| `make signoff` | the block from RTL to GDS, the whole sign-off run, then the own checks (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make cases` | regenerates the testbench cases from the reference model |
| `make synth` | synthesis at SS |
| `make detail` | layout flow through detailed placement |
| `make gds` | layout flow through routing, fill and the GDS |
| `make handoff` | LEF, Liberty, netlist, SPEF and SDC views under build/handoff, the pin list and the GDS check |
| `make handoff-sdc-check` | each mode's hand-off SDC against sign-off's slack |
| `make own-checks` | the project's own checks on the routed block (`own-checks-bad` feeds each a bad input) |
| `make mutant-proofs` | equivalence proofs of the surviving mutants (undecided, outside CI) |

## Documents

- [doc/specification.rst](doc/specification.rst): function, floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, packets, registers, reset, self-test and capture mode
- [doc/integration.rst](doc/integration.rst): notes for the pipe integrator, MBIST group map
- [doc/pin_list.rst](doc/pin_list.rst): every port bit with its pin, budget and role (generated)
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [doc/release_notes.rst](doc/release_notes.rst): release 1.0
- [runs/](runs/): the runs table and the record of each run that decided something
