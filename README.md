# Ardrossan-MD

Ardrossan-MD is the inter partition decision engine of a VP9 encoder pipe. For
each 64x64 superblock it measures twelve candidate predictions on every 8x8
block, picks the partition tree and the best candidate of every prediction
block, and sends decision records east. It builds the reference MV list of the
next superblock and sends it west. The block is one flat level in ASAP7 at
1.0 GHz, with 17 SRAM macros, memory self-test and full scan. Release 1.0 has
8 pixel lanes and carries one 4K60 stream. Release 1.1 adds the derivative
`ardrossan16`, the same RTL with `LANES` = 16 in its own outline, which
carries one 8K30 or two 4K60 streams. Release 1.2 lays `ardrossan16` out again
with spare cells and delivers `ardrossan16eco1`, that base after metal ECO 1,
which adds register CONTROL (0x006, bit 0 EDGE_VAR_OFF) by rewiring spares
alone ([doc/release_notes.rst](doc/release_notes.rst)). The 8-lane block stays
at release 1.0. Release 1.3 delivers `ardrossan16_1100`: the 16-lane block
with release 1.2's function as a speed grade at 1.1 GHz (909 ps), in an
outline of its own with its own spare cells, signed off with its outline goal
and handed off with its own views and pin list.

![Routed layout, 8 lanes](doc/layout.png)

The routed derivative of release 1.1 is pictured in
[doc/layout16.png](doc/layout16.png), and the spare cells of release 1.2 over
its floorplan, those that ECO 1 uses in red, in
[doc/spares16eco1.png](doc/spares16eco1.png) (`make CONFIG=ardrossan16eco1
spare-picture`).

## Targets and results

The table compares the specification's targets with the four releases. The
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
again under the configuration of eab8513. The release 1.2 column is the
delivered block after ECO 1, release run `eco1_release` on the layout of
commit 0a060ce (its macro-pin slack from the base's own check in run
`signoff_clean_eff1964`, whose base DEF equals release 1.2's). The release 1.3
column is the 1.1 GHz grade, release run `signoff16_1100_release` at commit
71aae1e (section below), at 909 ps where the others run at 1 ns.

| Target | Limit | 8 lanes (release 1.0) | 16 lanes (release 1.1) | 16 lanes, ECO 1 (release 1.2) | 1.1 GHz grade (release 1.3) | Status |
|---|---|---|---|---|---|---|
| Setup at SS, every mode | 0 ps, 30 ps uncertainty, 5% OCV | +64.0 ps | +54.2 ps | +57.2 ps | +48.1 ps at 909 ps | met |
| Hold at FF, every mode | 0 ps, 8 ps uncertainty | +11.4 ps | +12.1 ps | +12.2 ps | +9.6 ps | met |
| Macro pin setup slack, func, SS | 50 ps | 416.5 ps in, 545.9 ps out | 438.8 ps in, 512.1 ps out | 411.3 ps in, 524.1 ps out (base) | 274.3 ps in, 456.0 ps out | met |
| Clock skew / insertion, SS | sign-off clocks check | 31.7 / 262.5 ps | 37.9 / 250.5 ps | 27.4 / 271.9 ps | 27.9 / 272.5 ps | met |
| Superblock interval | 13 x 4,096 / lanes + 72 cycles | 6,658 of 6,728 | 3,330 of 3,400 | 3,330 of 3,400 | 3,330 of 3,400 | met |
| Decision latency | 96 cycles | 49 | 48 | 48 | 48 | met |
| List loop | 40 cycles | 8 | 8, and 40 behind 33 register writes | 8 | 8 | met |
| MBIST, pass or fail per macro | 16,000 cycles | 2,572, each of 17 faults on its own bit | 2,572, each of 17 faults on its own bit | 2,572 | 2,572, each of 17 faults on its own bit | met |
| Cells | limit 100,000 | 62,362 synthesized, 76,205 routed | 63,615 synthesized, 78,302 routed | 63,714 synthesized, 79,617 in the layout | 64,929 synthesized, 82,951 in the layout | met |
| SLVT share | 28% | 0% | 0% | 0% | 7.70% | met |
| Utilization after macros and halos | 54% at placement | 54.47% placed, 59.93% routed | 54.24% placed, 59.87% routed | 54.77% placed (base) | 54.33% placed, 60.68% routed | met |
| Outline | twice as wide as high, area goal | 276.48 x 138.24 um (38,220.6 um2, at most 38,221) | 278.10 x 139.05 um (38,669.8 um2, at most 38,670) | 278.10 x 139.05 um, the base's | 279.72 x 139.86 um (39,121.6 um2, at most 39,122) | met |
| Scan | 12 chains within 5% | 1,562 or 1,563 flops | 1,558 or 1,559 flops | 1,565 or 1,566 flops | 1,574 or 1,575 flops | met |
| Static IR drop, memories at full access | 2% per rail | 1.58% (11.1 mV) | 1.54% (10.7 mV) | 1.60% (11.2 mV) | 1.68% (11.8 mV) | met |
| Routing | M1 to M7, no violation | 0 | 0 | 0 | 0 | met |
| DRC, LVS | no class beyond a stock block's | pass | pass | pass | pass | met |
| Coverage | 90% lines and branches | 99.6% / 99.4% | 99.9% / 99.7% | 100% / 99.8% | 100% / 99.8% | met |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 | 27 of 30, 18 of 20 at the release; 28 of 30 with the variance case | 27 of 30, 18 of 20 at the release | 27 of 30, 18 of 20 at the release; 28 of 30 with the case testbench | met |
| Power at the workload | none | 110.2 mW | 112.1 mW | 113.4 mW | 124.6 mW | reported |

Macro paths rest on the fakeram's typical-only view with a 10% derate, so
they are estimates. The size check holds both lane counts to the ceiling of
100,000 cells (62,222 and 63,452 counted, buffers and ties aside).

Release 1.2 is the layout of commit 0a060ce, signed off by two release runs.
Run `base16_release` (record
[runs/base16_release.rst](runs/base16_release.rst)) on the base with spare
cells ended **SIGNOFF PASS** with 29 checks passed, and met each of its
targets in the table below. Its synthesized netlist is release 1.1's byte for
byte. Run `eco1_release` on the block after ECO 1 ended **SIGNOFF PASS** with 30 checks passed, the frozen check among them. The
table gives both beside the limits.

| Target | Limit | 16 lanes, base (`base16_release`) | 16 lanes, ECO 1 (`eco1_release`) |
|---|---|---|---|
| Setup at SS, every mode | 0 ps, 30 ps uncertainty, 5% OCV | +57.2 ps | +57.2 ps |
| Hold at FF, every mode | 0 ps, 8 ps uncertainty | +12.2 ps | +12.2 ps |
| Paths of ECO 1, setup at SS / hold at FF | 0 ps | none | +103.4 ps / +35.2 ps |
| Clock skew / mean arrival, SS | sign-off clocks check | 27.4 / 271.9 ps | 27.4 ps / 271.9 ps |
| Superblock interval | 3,400 cycles | 3,330 | 3,330 |
| Decision latency | 96 cycles | 48 | 48 |
| List loop | 40 cycles | 8 | 8 |
| MBIST | 16,000 cycles | 2,572 | 2,572 |
| Cells | limit 100,000 | 63,615 synthesized, 79,617 placed | 63,714 synthesized, 79,617 placed |
| Utilization after macros and halos | 54% at placement, within 1 point | 54.77% placed | the base's placement |
| Outline | 38,670 um2 | 278.10 x 139.05 um | the base's |
| Scan | 12 chains within 5% | 1,565 or 1,566 flops | 1,565 or 1,566 |
| Static IR drop, memories at full access | 2% per rail | 1.60% | 1.60% |
| Base layers, pins, outline, clock tree | those of the base | none | kept, 0 cells added, removed, moved or resized, 116 nets rerouted |
| Equivalence with the patched RTL | every point | none | 6 of 6, spare flops matched |
| Mutants at the release | 26 of 30 | 27 of 30 | 27 of 30 (28 of 30 with the case testbench) |
| Power at the workload | none | 113.4 mW (7.24 mW clock) | 113.4 mW |

The base's clock tree arrives 21.5 ps later at SS than release 1.1's, because
its 86 spare flops are further sinks, spread evenly over the whole core.

### The 1.1 GHz grade (release 1.3)

Release 1.3 is the grade's layout, signed off by run `signoff16_1100_release`
(record [runs/release16_1100.rst](runs/release16_1100.rst)) at commit
71aae1e, whose final DEF is the layout of the frozen RTL of 5e61643 (held by
hash in [runs/release_1_3.sha256](runs/release_1_3.sha256)). It ended
**SIGNOFF PASS** with 29 checks passed under the release bars and the grade's
locked limits with their outline goal, and every own check of the grade
passed on its layout. `make signoff` in a fresh clone of the release commit
6ba4acf, with an empty HOME and 8 threads, rebuilt all four blocks from the
RTL in 1 h 44 min and ended **SIGNOFF PASS** for each (29, 29, 30 and 29
checks passed), with every own check passing (12, 13, 14 and 14), all seven
release hashes of releases 1.0 to 1.3 holding and the bad case rejected; the
grade's figures in this README equal that run's (release record, section
10). The first whole run, `signoff16_1100_first` (record
[runs/signoff16_1100_first.rst](runs/signoff16_1100_first.rst)), gave the
same figures, before the outline goal joined the limits. The table above
gives the grade's figures beside the other releases, and this one what is
the grade's own.

| Target | Limit | 1.1 GHz grade (release 1.3, `signoff16_1100_release`, 71aae1e) |
|---|---|---|
| Clock period | 909 ps in func, mbist and capture, 5 ns in shift | 909 ps, port budgets in ps as at 1 ns |
| Ports without a pin register, func, setup SS / hold FF | 0 ps | `cand_ready` +64.8 / +20.3, `dec_ready` +73.0 / +18.5, `mbist_fail` +267.6 / +44.0 ps; every mode in the record |
| Outline goal | die area at most 39,122 um2 | 39,121.6 um2 (goals check 8 of 8) |
| Record | main figures within 2% of the recorded row | 21 of 21 |
| Power at the workload | none | 124.6 mW (7.93 mW clock, 2.30 mW leakage; base 113.4 mW) |

The first trial placement missed by 82.3 ps in stage 2 of the lane reduction,
so the grade has an RTL patch of its own in which that stage ends one
carry-save level earlier, with the interval and latencies in cycles unchanged
([runs/trial16_1100.rst](runs/trial16_1100.rst)). Its routed layout is
pictured in [doc/layout16_1100.png](doc/layout16_1100.png).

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
Review rows D1 to D7 have their results.

Closed at 16 lanes (release 1.2): the base with 86 spare clusters of 12 cells
(1,032 cells, 1.3% of the standard cells), created before stitching and locked
once legal, its spare map, and the spare check with its bad case (farthest row
point 18.7 um from a cluster's center, against a reach of 20 um). Register
CONTROL is in the specification and interface. Also closed are the ECO's
patched sources, the case `edge_var` and the case benches with their bad
cases, the patch logic synthesized onto the spare masters alone (65 cells, 5
flops), its mapping onto the nearest free spares, the incremental routing from
the base, the sign-off of both blocks with the ECO's frozen check and
equivalence, and the hand-off of the ECO'd block with its spare map. Review
rows E1 to E6 have their results. `make signoff` in a fresh clone signed off
the 8-lane block and the base with every own check (commit 0a060ce) and
stopped at the ECO's layout on a missing dependency on the ECO's synthesis;
after the fix (commit 94f1c87) the same clone signed off the ECO'd block with every own check, SIGNOFF PASS
([runs/eco1_release.rst](runs/eco1_release.rst), section 6).

Closed for the 1.1 GHz grade before its release: its configuration beside
the released blocks with its locked limits (`signoff lock` passes), its
constraints at 909 ps, its first synthesis and both trial placements with
their records, the grade's RTL patch that the first trial decided, its own
outline with spare clusters, the drop estimate at placement, the first whole
sign-off (SIGNOFF PASS, 28 passed), every own check with its bad input,
coverage and mutants, and the RTL freeze with its outline
([runs/rtl_freeze16_1100.rst](runs/rtl_freeze16_1100.rst)). `make
release-unchanged` covers release 1.2's final DEFs too. `make signoff` in a
fresh clone of eff1964 rebuilt the four blocks from the RTL in 1 h 46 min:
the 8-lane block, the base and the ECO'd block ended SIGNOFF PASS, the grade
failed only its record check, whose rows were committed later (046be25), and
every own check and release hash passed; at 1318ace the grade's run in the
same clone ended SIGNOFF PASS with its record
([runs/signoff16_1100_first.rst](runs/signoff16_1100_first.rst), section 6).
CI runs the sign-off command's early run on every level.

Closed for release 1.3: the outline goal in the grade's locked limits
(`signoff lock` passes), the release run (SIGNOFF PASS, 29 passed, with the
outline goal), the ten worst setup and hold paths of every mode with their
causes and next steps, the ports without a pin register in every mode
(`make port-paths`, new), every own check and bad input on the released
layout, the hand-off views at 909 ps with the grade's own pin list, the
constraint and view checks and their bad cases, the GDS check, the
integration notes of the grade (section 11: clock per corner, port budgets
and slack at each interface, supply pins and feed points, power at the
workload and at full access, drop left for the pipe, scan chains, and how
the grade differs from the base), release notes 1.3, release 1.3's hashes in
`make release-unchanged`, and the one clean-checkout `make signoff` of the
release commit 6ba4acf (four blocks SIGNOFF PASS, every own check, seven
hashes, 1 h 44 min). Review rows F1 to F6 have their final results.

[signoff/pending](signoff/pending) holds no row. The figures in this README
come from the layouts of commit 0a060ce (release 1.2; 94f1c87 builds the
same), eab8513 (release 1.1), 41c0d71 (8 lanes) and, for the grade, 71aae1e
(release 1.3, the layout of the frozen RTL of 5e61643).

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
- The worst setup paths of release 1.1 run through the lane reduction
  (+54.2 ps) and the worst hold paths are an input register and scan links
  (+12.1 ps). Both are met, and the next steps for margin are written in the
  release record.
- The 8-lane block has no spare cells.
- ECO 1 changes every signal metal and via mask (M1 to M7, V1 to V6),
  because the router was not held to the upper layers for its nets.
- The patch logic of ECO 1 restates the RTL patch at the base netlist's
  registers, and equivalence proves it equal to the patched RTL. It is not
  cut out of a netlist synthesized from the patched RTL.
- The plan's clock trunk was measured and not used ([runs/cts_trunk.rst](runs/cts_trunk.rst)).
- The grade keeps 9.6 ps of hold at FF, the least of any block, on scan-chain
  links into the tree selector's write-back registers, and its worst setup
  paths (+48.1 ps) are in stage 3 of the SSE accumulation; both are met, and
  the release record gives the next steps.
- At the grade's release the sign-off command counts mutant 17 as a survivor
  (27 of 30), since only the design's own testbench counts there; the case
  testbench catches it.
- The grade's outline counts the 77 grid spare clusters and not the 9 added
  for reach; counted, they would leave the die as it is (specification,
  section 12.3).

## Use

The project needs the sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools named with their versions in
[tools/README.rst](tools/README.rst). The open tools do the rest: OpenROAD and
OpenSTA (hand-off parasitics, constraints and view checks, power estimate,
pictures), Yosys, Verilator (the testbench under the sign-off command and the
unit benches), KLayout's Python module (the GDS merge and check) and
Python 3. The ASAP7 platform of OpenROAD-flow-scripts is found through
`FLOW_HOME`.

Every target serves the four blocks: `CONFIG=ardrossan` (the default, 8
lanes, build folder `build`), `CONFIG=ardrossan16` (the 16-lane base, build
folder `build/ardrossan16`, the define `ARDROSSAN_LANES=16`, sign-off
configuration `signoff/ardrossan16.toml`) or `CONFIG=ardrossan16eco1` (the
base after ECO 1, build folder `build/ardrossan16eco1`, sign-off configuration
`signoff/ardrossan16eco1.toml`) or `CONFIG=ardrossan16_1100` (the 1.1 GHz
grade, build folder `build/ardrossan16_1100`, sources made from ECO 1's
patched copy with the grade's patch, sign-off configuration
`signoff/ardrossan16_1100.toml`). The ECO synthesizes a patched copy of the
sources under its build folder and starts its layout from the base's final
database, which its make call brings up to date first. Release 1.1 is built
from its own commit, since the current base carries spares: check out eab8513
and run `make CONFIG=ardrossan16 gds`.

| Command | What it does |
|---|---|
| `make ci` | the checks that CI runs (the test command) |
| `make signoff` | the four blocks from RTL to GDS, the whole sign-off run of each, their own checks, and `make release-unchanged` with its bad case (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make cases` | regenerates the testbench cases from the reference model |
| `make synth` | synthesis at SS |
| `make detail` | layout flow through detailed placement |
| `make gds` | layout flow through routing, fill and the GDS (for ECO 1, the base's flow and then the ECO stage) |
| `make power-estimate` | logic power at the workload of a placed layout, for the drop estimate |
| `make handoff` | LEF, Liberty, netlist, SPEF and SDC views under the build folder's `handoff`, the pin list, the GDS check, and at 16 lanes the spare map |
| `make handoff-sdc-check` | each mode's hand-off SDC against sign-off's slack |
| `make own-checks` | the project's own checks on the routed block (`own-checks-bad` feeds each a bad input) |
| `make release-unchanged` | the 8-lane netlist and final DEF against release 1.0's hashes, the 16-lane base's synthesized netlist against release 1.1's, the final DEFs of the base and of the ECO'd block against release 1.2's, and the grade's synthesized netlist and final DEF against release 1.3's (`release-unchanged-bad`: its bad case) |
| `make worst-paths` | the ten worst setup paths at SS and hold paths at FF of every mode, from the sign-off's parasitics |
| `make case-bench` | the variance case through the case testbench (`case-bench-bad`, `case-bench-mutant`: its bad cases) |
| `make spare-map` | the spare map of a 16-lane block from its final DEF |
| `make spare-check` | the spare cells of the final DEF against the map and the reach (`spare-check-placed` on the stitched placement, `spare-check-bad` its bad case) |
| `make eco-case-bench` | with `CONFIG=ardrossan16eco1`, every case including `edge_var` on the patched sources (`eco-case-bench-bad`, `eco-case-bench-ungated`: its bad cases) |
| `make new-paths` | the worst paths through the nets of an ECO at SS and FF, from the sign-off's parasitics |
| `make port-paths` | the worst setup path at SS and hold path at FF through each port of `PORT_NETS` (the ports without a pin register by default) in every mode, from the sign-off's parasitics |
| `make trial-report` | with `CONFIG=ardrossan16_1100`, the ten worst func paths of the placed grade and the paths of the ports without a pin register |
| `make grade-case-bench` | with `CONFIG=ardrossan16_1100`, every case including `edge_var` on the grade's sources |
| `make docs-check` | every committed reStructuredText document parses without a warning (`docs-check-bad`: its bad case) |
| `make mutant-proofs` | equivalence proofs of the surviving mutants (undecided, outside CI) |

CI runs these checks on every landing (`.ci/run`, which calls `make ci`).
Alone on this machine, in a clean clone of commit 9aff762 with an empty HOME,
it passed its 32 steps in 5 min 6 s (6 min 22 s at 05a1a12; at eff1964,
before the document check, its 30 steps took 13 min 17 s beside three
timing sessions of 2 threads). The longest steps
run side by side in background groups of 4 to 6 threads each: the 8-lane
function run (347 s) and the early runs on the placed 8-lane block and base
(312 and 322 s).

- every reStructuredText document parsed without a warning (`make
  docs-check`, with a malformed table as its bad case)
- the model tests, and the case testbenches: the variance case at both lane
  counts with its two bad cases, ECO 1's patched copy with `edge_var` and its
  bad cases (a changed record, late CONTROL writes, the RTL without the
  gate), and every case on the grade's copy
- at 8 lanes: the sign-off command's lock, design, bench, coverage and
  mutants, synthesis, the flow through detailed placement with its
  constraint and floorplan checks, scan shift with its bad case,
  equivalence of the stitched netlist, the four-state checks and the early
  sign-off run on the stitched DEF
- at 16 lanes: synthesis of the base, its flow through spare insertion and
  scan stitching, its floorplan check and the spare check on the placed
  base, and the early sign-off run on the stitched DEF
- for ECO 1 and the grade: the patched sources, the sign-off command's lock,
  design and bench (also for the base), synthesis, and the early sign-off
  run on each one's synthesized netlist, since CI does not place them

Only `make signoff` and `make handoff` run the layout of every block from
placement to the GDS (the ECO stage included), the whole sign-off run of each
block, the own checks on the routed layouts (the spare check, self-test,
scan and macro-slack checks among them), the release hashes and the hand-off.
`make mutant-proofs` runs outside both.

## Documents

- [doc/specification.rst](doc/specification.rst): function, floorplan, clocking and budgets, with the derivative in section 10, spare cells and ECO 1 in section 11 and the 1.1 GHz grade in section 12
- [doc/interface.rst](doc/interface.rst): ports, packets, registers (CONTROL of ECO 1 among them), reset, self-test and capture mode
- [doc/integration.rst](doc/integration.rst), [doc/integration16.rst](doc/integration16.rst): notes for the pipe integrator with the MBIST group map, at each lane count, the grade's views, clock, budgets and slack, supplies, power, scan and its differences from the base in section 11 of the second
- [doc/pin_list.rst](doc/pin_list.rst), [doc/pin_list16.rst](doc/pin_list16.rst), [doc/pin_list16_1100.rst](doc/pin_list16_1100.rst): every port bit with its pin, budget and role at each lane count and for the grade (generated)
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [doc/spare_map16.csv](doc/spare_map16.csv), [doc/spare_map16eco1.csv](doc/spare_map16eco1.csv), [doc/spare_map16_1100.csv](doc/spare_map16_1100.csv): the spare cells of the 16-lane base, of ECO 1 and of the grade (generated)
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.0 to 1.3
- [runs/](runs/): the runs table and the record of each run that decided something
