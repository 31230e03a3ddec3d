# Ardrossan-MD

Ardrossan-MD is the inter partition decision engine of a VP9 encoder pipe. For
each 64x64 superblock it measures twelve candidate predictions on every 8x8
block, picks the partition tree and the best candidate of every prediction
block, and sends decision records east. It builds the reference MV list of the
next superblock and sends it west. The block is one flat level in ASAP7 at
1.0 GHz, with 17 SRAM macros, memory self-test and full scan. Release 1.0 has
8 pixel lanes and carries one 4K60 stream. Release 1.1 adds the derivative
`ardrossan16`, the same RTL with `LANES` = 16 in its own outline, which
carries one 8K30 or two 4K60 streams ([doc/release_notes.rst](doc/release_notes.rst)).

![Routed layout, 8 lanes](doc/layout.png)

The routed derivative is pictured in [doc/layout16.png](doc/layout16.png).

## Targets and results

The table compares the specification's targets with the two releases. The
8-lane column is release run `signoff_release` (record
[runs/signoff_release.rst](runs/signoff_release.rst)), on the layout of commit
41c0d71, which ended **SIGNOFF PASS** with the release bars. The 16-lane
column is release run `signoff16_release` (record
[runs/signoff16_release.rst](runs/signoff16_release.rst)), on the layout of
commit eab8513, which ended **SIGNOFF PASS** with the release bars and the
outline goal. `make signoff` in a fresh clone of eab8513 rebuilt both lane
counts from the RTL and ended **SIGNOFF PASS** for each, with every own check
passing, and the 8-lane netlist and final DEF equal to release 1.0's byte for
byte. The 8-lane block is therefore unchanged, and it was also signed off
again under the configuration of eab8513.

| Target | Limit | 8 lanes (release 1.0) | 16 lanes (release 1.1) | Status |
|---|---|---|---|---|
| Setup at SS, every mode | 0 ps, 30 ps uncertainty, 5% OCV | +64.0 ps | +54.2 ps | met |
| Hold at FF, every mode | 0 ps, 8 ps uncertainty | +11.4 ps | +12.1 ps | met |
| Macro pin setup slack, func, SS | 50 ps | 416.5 ps in, 545.9 ps out | 438.8 ps in, 512.1 ps out | met |
| Clock skew / insertion, SS | sign-off clocks check | 31.7 / 262.5 ps | 37.9 / 250.5 ps | met |
| Superblock interval | 13 x 4,096 / lanes + 72 cycles | 6,658 of 6,728 | 3,330 of 3,400 | met |
| Decision latency | 96 cycles | 49 | 48 | met |
| List loop | 40 cycles | 8 | 8, and 40 behind 33 register writes | met |
| MBIST, pass or fail per macro | 16,000 cycles | 2,572, each of 17 faults on its own bit | 2,572, each of 17 faults on its own bit | met |
| Cells | limit 100,000 | 62,362 synthesized, 76,205 routed | 63,615 synthesized, 78,302 routed | met |
| SLVT share | 28% | 0% | 0% | met |
| Utilization after macros and halos | 54% at placement | 54.47% placed, 59.93% routed | 54.24% placed, 59.87% routed | met |
| Outline | twice as wide as high, area goal | 276.48 x 138.24 um (38,220.6 um2, at most 38,221) | 278.10 x 139.05 um (38,669.8 um2, at most 38,670) | met |
| Scan | 12 chains within 5% | 1,562 or 1,563 flops | 1,558 or 1,559 flops | met |
| Static IR drop, memories at full access | 2% per rail | 1.58% (11.1 mV) | 1.54% (10.7 mV) | met |
| Routing | M1 to M7, no violation | 0 | 0 | met |
| DRC, LVS | no class beyond a stock block's | pass | pass | met |
| Coverage | 90% lines and branches | 99.6% / 99.4% | 99.9% / 99.7% | met |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | 27 of 30, 18 of 20 at the release; 28 of 30 with the variance case | met |
| Power at the workload | none | 110.2 mW | 112.1 mW | reported |

Macro paths rest on the fakeram's typical-only view with a 10% derate, so
they are estimates. The size check holds both lane counts to the ceiling of
100,000 cells (62,222 and 63,452 counted, buffers and ties aside).

## Status

Closed at 8 lanes (release 1.0): specification and interface, reference
model, RTL, self-checking testbench, constraints for the four modes,
synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO
stage, GDS, the project's own checks and the hand-off views with their
checks.

Closed at 16 lanes (release 1.1): configuration and build beside the 8-lane
block, the RTL freeze with its outline, which has joined the derivative's
locked limits, layout through GDS, the release run and the recorded
`make signoff` of both lane counts from a clean checkout (SIGNOFF PASS each),
its own checks with their bad cases, the variance case that catches the
16-lane draw's SUM row mutant, the ten worst paths of every mode with their
causes, and its hand-off (views, stand-alone SDCs checked against sign-off's
slack, pin list, MBIST group map, integration notes with its own figures).
Review rows D1 to D7 have their results. [signoff/pending](signoff/pending)
holds no row. The figures in this README come from commit eab8513 (16 lanes)
and 41c0d71 (8 lanes).

Open or left as it is:

- Mutants 15 and 19 survive at both lane counts, and control mutants 101 and
  102 too, within the bars. Control mutant 108 survives at 8 lanes, and the
  sign-off command set it aside by rule at 16. No legal input was found to
  show 15 or 19, and their equivalence proofs ended without an answer
  ([runs/mutant_proofs.rst](runs/mutant_proofs.rst)). At a release the
  sign-off command counts the design's own testbench alone, so survivor 17
  of the 16-lane draw, which the variance case catches, counts there as a
  survivor (27 of 30).
- The macros have typical-only timing views and no layout in the kit: their
  paths are estimates, and they are black boxes in the GDS.
- The worst setup paths at 16 lanes run through the lane reduction (+54.2 ps)
  and the worst hold paths are an input register and scan links (+12.1 ps).
  Both are met, and the next steps for margin are written in the release
  record.
- The plan's clock trunk was measured and not used ([runs/cts_trunk.rst](runs/cts_trunk.rst)).

## Use

The project needs the sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools named with their versions in
[tools/README.rst](tools/README.rst). The open tools do the rest: OpenROAD and
OpenSTA (hand-off parasitics, constraints and view checks, power estimate,
pictures), Yosys, Verilator (the testbench under the sign-off command and the
unit benches), KLayout's Python module (the GDS merge and check) and
Python 3. The ASAP7 platform of OpenROAD-flow-scripts is found through
`FLOW_HOME`.

Every target serves both lane counts: `CONFIG=ardrossan` (the default, 8
lanes, build folder `build`) or `CONFIG=ardrossan16` (16 lanes, build folder
`build/ardrossan16`, the define `ARDROSSAN_LANES=16`, sign-off configuration
`signoff/ardrossan16.toml`).

| Command | What it does |
|---|---|
| `make ci` | the checks that CI runs (the test command) |
| `make signoff` | both lane counts from RTL to GDS, the whole sign-off run of each, their own checks, and the 8-lane netlist and DEF against release 1.0 (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make cases` | regenerates the testbench cases from the reference model |
| `make synth` | synthesis at SS |
| `make detail` | layout flow through detailed placement |
| `make gds` | layout flow through routing, fill and the GDS |
| `make power-estimate` | logic power at the workload of a placed layout, for the drop estimate |
| `make handoff` | LEF, Liberty, netlist, SPEF and SDC views under the build folder's `handoff`, the pin list and the GDS check |
| `make handoff-sdc-check` | each mode's hand-off SDC against sign-off's slack |
| `make own-checks` | the project's own checks on the routed block (`own-checks-bad` feeds each a bad input) |
| `make release-unchanged` | the 8-lane netlist and final DEF against release 1.0's hashes |
| `make worst-paths` | the ten worst setup paths at SS and hold paths at FF of every mode, from the sign-off's parasitics |
| `make case-bench` | the variance case through the case testbench (`case-bench-bad`, `case-bench-mutant`: its bad cases) |
| `make mutant-proofs` | equivalence proofs of the surviving mutants (undecided, outside CI) |

CI runs these checks on every landing:

- the model tests, and the case testbench with the variance case at both
  lane counts with its two bad cases
- at 8 lanes: the sign-off command's lock, design, bench, coverage and
  mutants, synthesis, the flow through detailed placement with its
  constraint and floorplan checks, equivalence of the stitched netlist, the
  early sign-off run, and the scan shift and four-state checks
- at 16 lanes: synthesis, the flow through scan stitching, the floorplan
  check, the sign-off command's lock, design and bench, and the early
  sign-off run

Routing, the whole sign-off runs, the own checks on the routed layouts and
the hand-off run only in `make signoff` and `make handoff`.

## Documents

- [doc/specification.rst](doc/specification.rst): function, floorplan, clocking and budgets, with the derivative in section 10
- [doc/interface.rst](doc/interface.rst): ports, packets, registers, reset, self-test and capture mode
- [doc/integration.rst](doc/integration.rst), [doc/integration16.rst](doc/integration16.rst): notes for the pipe integrator with the MBIST group map, at each lane count
- [doc/pin_list.rst](doc/pin_list.rst), [doc/pin_list16.rst](doc/pin_list16.rst): every port bit with its pin, budget and role at each lane count (generated)
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.0 and 1.1
- [runs/](runs/): the runs table and the record of each run that decided something
