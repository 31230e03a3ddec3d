# Ardrossan-MD

Ardrossan-MD is the inter partition decision engine of a VP9 encoder pipe. For
each 64x64 superblock it measures twelve candidate predictions on every 8x8
block, picks the partition tree and the best candidate of every prediction
block, and sends decision records east. It builds the reference MV list of the
next superblock and sends it west. The block is one flat level in ASAP7 at
1.0 GHz, with 17 SRAM macros, memory self-test and full scan.

![Placed layout](doc/layout.png)

## Targets and results

The table compares the targets with the latest measured figures. Each figure
names the run that made it; the runs are in [runs/](runs/).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Superblock interval at 8 lanes | 6,728 cycles | 6,658 | testbench `test=workload` |
| Decision latency | 96 cycles | 49 | testbench `test=workload` |
| List loop | 40 cycles | 8 | testbench `test=workload` |
| MBIST run, pass or fail per macro | 16,000 cycles | 2,572, all 17 pass; planted faults found | testbench `test=mbist*` |
| Cells | about 50,000, limit 100,000 | 60,956 | first synthesis |
| SLVT share | 28% | 0% | first synthesis |
| Setup at SS, placed | 0 ps (-50 ps at placement) | see runs table | placement runs |
| Macro pin slack | 50 ps | see runs table | placement runs |
| Utilization | 54% | see runs table | placement runs |
| Scan chains | 12, within 5% | see runs table | placement runs |

Figures come from commit given in each run record. The design is **not signed
off**: routing, the clock tree and the whole sign-off run are still open, and
every open item is listed in [signoff/pending](signoff/pending).

## Status

Closed: specification and interface, reference model, full RTL at 8 lanes,
self-checking testbench (eleven runs, all passing on the RTL), constraints for
the four modes, synthesis, floorplan, power grid, scan insertion and placement.

Open: see [signoff/pending](signoff/pending).

## Use

The tools the project needs are the sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
OpenROAD, Yosys, Verilator and Python 3. The ASAP7 platform of
OpenROAD-flow-scripts is found through `FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the checks that CI runs (the test command) |
| `make cases` | regenerates the testbench cases from the reference model |
| `make synth` | synthesis at SS |
| `make detail` | layout flow through detailed placement |
| `make timing` | timing report of the placed design |

## Documents

- [doc/specification.rst](doc/specification.rst): function, floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, packets, registers and reset
- [doc/integration.rst](doc/integration.rst): notes for the pipe integrator, MBIST group map
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
