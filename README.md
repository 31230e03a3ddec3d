# Ardrossan-MD

Ardrossan-MD is the inter partition decision engine of a VP9 encoder pipe. For
each 64x64 superblock it measures twelve candidate predictions on every 8x8
block, picks the partition tree and the best candidate of every prediction
block, and sends decision records east. It builds the reference MV list of the
next superblock and sends it west. The block is one flat level in ASAP7 at
1.0 GHz, with 17 SRAM macros, memory self-test and full scan, at 8 pixel lanes.

![Routed layout](doc/layout.png)

## Targets and results

The table compares the targets with the whole sign-off run on the layout of
commit 713ebce (run record [runs/signoff_713ebce.rst](runs/signoff_713ebce.rst),
RTL frozen at 19bc597) and the project's own checks on the same layout. The
sign-off verdict is **SIGNOFF OPEN**: the design is not signed off, because one
mutant bar is one mutant short (see below).

| Target | Limit | Measured | Status |
|---|---|---|---|
| Setup at SS, every mode | 0 ps, 30 ps uncertainty, 5% OCV | +64.0 ps | met |
| Hold at FF, every mode | 0 ps, 8 ps uncertainty | +11.4 ps | met |
| Macro pin setup slack, func, SS | 50 ps | worst input 416.5 ps, output 545.9 ps | met |
| Clock skew / insertion, SS | sign-off clocks check | 31.7 ps / 262.5 ps | met |
| Superblock interval at 8 lanes | 6,728 cycles | 6,658 | met |
| Decision latency | 96 cycles | 49 | met |
| List loop | 40 cycles | 8 | met |
| MBIST, pass or fail per macro | 16,000 cycles | 2,572; planted faults found in their macro only, on RTL and netlists | met |
| Cells | about 50,000, limit 100,000 | 62,222 logic cells, 76,205 placed | met |
| SLVT share | 28% | 0% | met |
| Utilization after macros and halos | 54% at placement | 54.47% placed, 59.93% routed | met |
| Outline | twice as wide as high | die 276.48 x 138.24 um (38,220.6 um2) | met |
| Scan | 12 chains within 5% | 1,562 or 1,563 flops, flushed in simulation | met |
| Static IR drop | 2% per rail | 1.58% (11.1 mV) | met |
| Routing | M1 to M7, no violation | 0 router violations, nothing above M7 | met |
| DRC, LVS | no class beyond a stock block's | 0 judged markers; LVS passed | met |
| Coverage | 90% lines and branches | 99.2% lines, 99.0% branches | met |
| Mutants | 26 of 30, 14 of 20 control | 25 of 30, 17 of 20 | **missed** |

Macro paths rest on the fakeram's typical-only view with a 10% derate, so
they are estimates.

The one open item is in [signoff/pending](signoff/pending): five mutants
survive, each of which changes nothing that a test at the ports can reach
within the specification (analysis in the pending row). The plan's clock trunk
along the south band was built and measured, and not adopted because it was
worse than the tree builder's own topology ([runs/cts_trunk.rst](runs/cts_trunk.rst)).

## Status

Closed: specification and interface, reference model, RTL at 8 lanes (frozen
at 19bc597, outline stated in [runs/rtl_freeze_outline.rst](runs/rtl_freeze_outline.rst)),
self-checking testbench (twelve runs, passing on RTL and on both netlists),
constraints for the four modes, synthesis, floorplan, power grid, scan
insertion and stitching, placement, clock tree, routing, ECO stage, GDS,
hand-off views, coverage in CI, and the project's own checks.

Open: the mutant bar over all modules (25 of 30 against 26).

## Use

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, Yosys, Verilator, KLayout's Python module and Python 3. The ASAP7
platform of OpenROAD-flow-scripts is found through `FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the checks that CI runs (the test command) |
| `make signoff` | the block from RTL to GDS, the whole sign-off run, then the own checks |
| `make cases` | regenerates the testbench cases from the reference model |
| `make synth` | synthesis at SS |
| `make detail` | layout flow through detailed placement |
| `make gds` | layout flow through routing, fill and the GDS |
| `make handoff` | LEF, Liberty, netlist, SPEF and SDC views under build/handoff |
| `make own-checks` | the project's own checks on the routed block |

## Documents

- [doc/specification.rst](doc/specification.rst): function, floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, packets, registers and reset
- [doc/integration.rst](doc/integration.rst): notes for the pipe integrator, MBIST group map
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
