# Ardrossan-MD

Ardrossan-MD is the inter partition decision engine of a VP9 encoder pipe. For
each 64x64 superblock it measures twelve candidate predictions on every 8x8
block, picks the partition tree and the best candidate of every prediction
block, and sends decision records east. It builds the reference MV list of the
next superblock and sends it west. The block is one flat level in ASAP7 with
17 SRAM macros, memory self-test and full scan.

Five blocks are delivered. `ardrossan` (release 1.0) has 8 pixel lanes and
carries one 4K60 stream at 1.0 GHz. `ardrossan16` (release 1.1) has 16 lanes
and carries one 8K30 or two 4K60 streams. Release 1.2 lays it out again with
spare cells and delivers `ardrossan16eco1`, after metal ECO 1, which adds
register CONTROL by rewiring spares alone. `ardrossan16_1100` (release 1.3)
is the 16-lane block with release 1.2's function as a speed grade at
1.1 GHz, in an outline of its own. `ardrossan16_wide` (release 1.4) is the
same 16-lane block at 1.0 GHz in an outline three times as wide as high,
for a lower pipe row.

<img src="doc/layout16.png" width="400" alt="Routed layout of ardrossan16">

## Targets and results

The table gives the specification's targets against the figures of each
block's release run, named as in [runs/runs.csv](runs/runs.csv) with the
commit of its layout. Every target is met, and power is reported.

| Target | Limit | `ardrossan` | `ardrossan16` | `ardrossan16eco1` | `ardrossan16_1100` | `ardrossan16_wide` |
|---|---|---|---|---|---|---|
| Release | | 1.0, 8 lanes | 1.1, 16 lanes | 1.2, after ECO 1 | 1.3, 1.1 GHz grade | 1.4, 16 lanes, three to one |
| Run, commit | | `signoff_release`, 41c0d71 | `signoff16_release`, eab8513 | `eco1_release`, 0a060ce | `signoff16_1100_release`, 71aae1e | `signoff16_wide_release`, 137d5ba |
| Setup at SS, every mode | 0 ps, 30 ps uncertainty, 5% OCV | +64.0 ps | +54.2 ps | +57.2 ps | +48.1 ps at 909 ps | +52.8 ps |
| Hold at FF, every mode | 0 ps, 8 ps uncertainty | +11.4 ps | +12.1 ps | +12.2 ps | +9.6 ps | +11.4 ps |
| Macro pin setup slack in / out, func, SS | 50 ps | 416.5 / 545.9 ps | 438.8 / 512.1 ps | 411.3 / 524.1 ps (base) | 274.3 / 456.0 ps | 468.3 / 555.7 ps |
| Clock skew / mean arrival, SS | sign-off clocks check | 31.7 / 262.5 ps | 37.9 / 250.5 ps | 27.4 / 271.9 ps | 27.9 / 272.6 ps | 28.7 / 248.0 ps |
| Superblock interval | 13 x 4,096 / lanes + 72 cycles | 6,658 of 6,728 | 3,330 of 3,400 | 3,330 of 3,400 | 3,330 of 3,400 | 3,330 of 3,400 |
| Decision latency | 96 cycles | 49 | 48 | 48 | 48 | 48 |
| List loop | 40 cycles | 8 | 8 | 8 | 8 | 8 |
| MBIST of every macro | 16,000 cycles | 2,572 | 2,572 | 2,572 | 2,572 | 2,572 |
| Cells synthesized / in the layout | limit 100,000 | 62,362 / 76,205 | 63,615 / 78,302 | 63,714 / 79,617 | 64,929 / 82,951 | 63,714 / 80,487 |
| SLVT share | 28% | 0% | 0% | 0% | 7.70% | 0% |
| Utilization after macros and halos | 54% at placement | 54.47% | 54.24% | 54.77% (base) | 54.33% | 54.33% |
| Outline, um | twice as wide as high, area goal in um2 | 276.48 x 138.24 (38,220.6, goal 38,221) | 278.10 x 139.05 (38,669.8, goal 38,670) | the base's | 279.72 x 139.86 (39,121.6, goal 39,122) | 342.63 x 114.21, three to one (39,131.8, goal 39,132) |
| Scan, flops a chain | 12 chains within 5% | 1,562 or 1,563 | 1,558 or 1,559 | 1,565 or 1,566 | 1,574 or 1,575 | 1,566 to 1,569 |
| Static IR drop, memories at full access | 2% per rail | 1.58% (11.1 mV) | 1.54% (10.7 mV) | 1.60% (11.2 mV) | 1.68% (11.8 mV) | 1.55% (10.9 mV) |
| Routing violations, DRC, LVS | M1 to M7, no class beyond a stock block's | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass |
| Coverage, lines / branches | 90% | 99.6% / 99.4% | 99.9% / 99.7% | 100% / 99.8% | 100% / 99.8% | 100% / 99.8% |
| Mutants, all / control | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 |
| Power at the workload | none | 110.2 mW | 112.1 mW | 113.4 mW | 124.6 mW | 112.5 mW |

The ECO'd block keeps its base's placement, and its macro-pin
slack is from the base's own check in run `signoff_clean_eff1964`. The base
of release 1.2, the grade's and the low-row block's port slack are in the
release notes, sections 6.4, 7.3 and 8.3.

## Status

Closed for all five blocks: RTL through GDS, the release runs, the own checks
with their bad cases and the hand-off. `make signoff` in a fresh clone of
the release commit 5a9ea03 (release 1.4) rebuilt them in 2 h 1 min, ended
SIGNOFF PASS for each, passed every own check and held the nine release
hashes of 1.0 to 1.4 (run `signoff_release14_clean`); the table's figures
equal that run's. Review rows D1 to D7, E1
to E6, F1 to F6 and G1 to G3 have their results, and
[signoff/pending](signoff/pending) holds no row.

Open:

- Mutants 15 and 19 and control mutants 101 and 102 survive in every block,
  and 108 at 8 lanes, within the bars. The proofs of 15 and 19 ended without
  an answer ([runs/mutant_proofs.rst](runs/mutant_proofs.rst)). At 16 lanes
  mutant 17, which the case testbench catches, counts as a survivor at a
  release (27 of 30).
- The macros have typical-only timing views with a 10% derate, so macro
  paths are estimates, and they are black boxes in the GDS.
- The low-row block's drop (1.55%) holds with the pipe's M8 rows at the
  base's offset, as the specification fixes it; at an offset of -5.9 um, or
  with one row lost, the block alone exceeds 2% (integration notes at 16
  lanes, section 12.4). Its candidate egress keeps the least port margin
  (+78.9 ps), and its M7 straps leave the pipe 26% fewer M7 tracks.

The known limits of each release are in the release notes.

## Build and sign-off

The project needs the machine's sign-off command `signoff`, and the synthesis,
layout, simulation and equivalence tools given in
[tools/README.rst](tools/README.rst), which holds every tool-specific command.
OpenROAD, OpenSTA, Yosys, Verilator, KLayout's Python module, and Python 3
with docutils do the rest. The ASAP7 platform of OpenROAD-flow-scripts is
found through `FLOW_HOME`.

Every target takes `CONFIG=ardrossan` (the default), `ardrossan16`,
`ardrossan16eco1`, `ardrossan16_1100` or `ardrossan16_wide`. Release 1.1 is built at its own
commit (eab8513), since the current base carries spare cells.

| Command | What it does |
|---|---|
| `make CONFIG=... gds` | the block from RTL to GDS |
| `make CONFIG=... handoff` | the hand-off views, pin list and GDS check of a released block |
| `make CONFIG=ardrossan16_wide floorplan-pictures` | the floorplan picture and placed density map |
| `make signoff` | the five blocks from RTL to GDS, the whole sign-off and own checks of each, the release hashes |
| `make ci` | the checks that CI runs (the test command) |
| `make docs-check` | every committed reStructuredText document parses without a warning |

The other targets are in the release notes, sections 7.5 and 8.5. CI runs these
checks on every landing (`.ci/run`, which calls `make ci`). In a clean clone
of commit a36c9a6 with an empty HOME it passed its 38 steps in 9 min 13 s,
beside the first 15 minutes of the release check; alone, at c68a78c, it took
7 min 1 s (release notes, section 8.7). CI ends at an early sign-off run of each block, and
only `make signoff` and `make handoff` route every block and run the whole
sign-off, own checks and hand-off.

## Documents

- [doc/specification.rst](doc/specification.rst): function, floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, packets and registers
- [doc/integration.rst](doc/integration.rst), [doc/integration16.rst](doc/integration16.rst): integration notes at 8 and 16 lanes
- [doc/pin_list.rst](doc/pin_list.rst), [doc/pin_list16.rst](doc/pin_list16.rst), [doc/pin_list16_1100.rst](doc/pin_list16_1100.rst), [doc/pin_list16_wide.rst](doc/pin_list16_wide.rst): pin lists
- [doc/feed_points16_wide.csv](doc/feed_points16_wide.csv): the low-row block's supply feed points
- [doc/release_notes.rst](doc/release_notes.rst): releases 1.0 to 1.4 with their runs and known limits
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [runs/](runs/): the runs table and run records
- [tools/README.rst](tools/README.rst): the tool-specific parts
