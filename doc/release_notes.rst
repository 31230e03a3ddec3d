.. ============================================================================
.. release_notes.rst
.. Releases 1.0 to 1.4 of Ardrossan-MD
.. ============================================================================

============================
Ardrossan-MD release notes
============================

1 Design
========

Ardrossan-MD is the inter partition decision engine of one VP9 encoder pipe.
For each 64x64 superblock it takes the current pixels and twelve candidate
predictions, measures every candidate on every 8x8 block, picks the partition
tree and the best candidate of each prediction block, and sends decision
records east. It builds the reference MV list of the next superblock and sends
it west. The block is one flat level in ASAP7 at 1.0 GHz with 17 SRAM macros,
memory self-test over all of them and twelve scan chains. Release 1.0 has 8
pixel lanes (sections 2 to 4). Release 1.1 adds the derivative at 16 lanes,
which carries two 4K60 streams or one 8K30 stream (section 5). Release 1.2
lays the derivative out again with spare cells and delivers it after metal
ECO 1, which adds register CONTROL (section 6). Release 1.3 adds the 16-lane
block with CONTROL as a speed grade at 1.1 GHz in an outline of its own
(section 7). Release 1.4 adds the low-row derivative, the same block at
1.0 GHz in an outline three times as wide as high (section 8). The 8-lane
block stays at release 1.0.

2 Delivery of 1.0
=================

Release 1.0 is the layout of commit 41c0d71, with the RTL frozen at its
content of commit 19bc597. ``make handoff`` builds the views below from it.

=====================  ===============================================================
Item                   Content
=====================  ===============================================================
GDS                    Routed layout, top cell ``ardrossan``, macros as black boxes
LEF                    Abstract with the pins of the pin list
Liberty                Timing models at SS, TT and FF
Netlist                Routed netlist with scan
SPEF                   Parasitics of each corner
SDC                    Constraints of func, mbist, capture and shift, standing alone
Pin list               *Ardrossan-MD pin list*
MBIST group map        *Ardrossan-MD integration notes*, section 4
Integration notes      *Ardrossan-MD integration notes*
=====================  ===============================================================

3 Measured figures of 1.0
=========================

Release 1.0 was signed off in two runs on one layout (run record
``signoff_release``), because the sign-off command takes ``--release`` and
``--record`` only in separate runs. For the recorded run, ``make signoff``
was called in a fresh clone of commit 41c0d71 with an empty build folder. Its
first call, with both flags, rebuilt the block from the RTL to the GDS and was
then refused by the sign-off command. A second call with ``--record`` alone
reused that build and ran the whole sign-off and the project's own checks.
The release run was the sign-off command with ``--release`` in the project
checkout at commit 99ddbcb, whose flow up to the GDS equals that of 41c0d71,
on the same layout. The table gives the figures of the recorded run against
the specification's targets, and the release run gave the same figures.

======================================  ================================  ===========================================
Target                                  Specification                     Measured
======================================  ================================  ===========================================
Setup at SS, every mode                 0 ps                              +64.0 ps (shift +2,515.4 ps)
Hold at FF, every mode                  0 ps                              +11.4 ps
Macro pin setup slack, func, SS         50 ps                             416.5 ps input, 545.9 ps output (estimates)
Clock skew / mean arrival, SS           sign-off clocks check             31.7 ps / 262.5 ps
Superblock interval at 8 lanes          6,728 cycles                      6,658
Decision latency                        96 cycles                         49
List loop                               40 cycles                         8
Self-test                               16,000 cycles, per memory         2,572, every memory's fault on its own bit
Cells                                   planned 50,000, limit 100,000     62,362 synthesized, 76,205 placed
SLVT share                              28%                               0%
Utilization after macros and halos      54%                               54.47% placed, 59.93% routed
Outline                                 38,221 um2, twice as wide         276.48 x 138.24 um, 38,220.6 um2
Scan                                    12 chains within 5%               1,562 or 1,563 flops
Static IR drop                          2% per rail                       1.58% (11.1 mV)
Routing                                 M1 to M7                          0 violations
DRC, LVS                                no class beyond a stock block's   0 judged markers, LVS passed
Power at the workload                                                     110.2 mW
Coverage                                90% lines and branches            99.6% lines, 99.4% branches
Mutants                                 26 of 30, 14 of 20 control        28 of 30, 17 of 20
======================================  ================================  ===========================================

The recorded run ended SIGNOFF PASS, and every project check passed. The
sign-off command with ``--release`` on the same layout ended SIGNOFF PASS as
well, with 29 checks passed, the lock and record checks among them.

4 Known limits of 1.0
=====================

* The fakeram macros have typical timing views only. Their arcs carry a 10%
  derate, so every figure on a path to or from a macro is an estimate.
* The macros' own layouts are not part of the kit, so they are black boxes in
  the GDS. The integrator merges the memories' layouts into the cells named in
  the integration notes, section 9.
* At 8 lanes one engine carries one 4K60 stream, not two, and not one 8K30
  stream.
* The cell count is 62,362 against the 50,000 of the plan. The specification's
  cell budget was corrected to the measured count (section 9.1).
* Two mutants survive the testbench (28 of 30 caught, bar 26): the part
  builder's stage-2 clock-gate enable stuck at 1, and the first stage of the
  west self-test pipeline loading in reset. No legal input was found to show
  either at a port, and their equivalence proofs ended without an answer
  (design review, row C3). Control mutants 101, 102 and 108 survive as well,
  17 of 20 caught against the bar of 14.
* Capture mode specifies the records' framing but not their tree or fields,
  which follow the block's internal schedule (interface document, section
  10.3).
* The clock trunk of the plan was built and measured, and not used, because
  the tree builder's own tree had less skew and needed fewer hold buffers.
* signoff/pending holds no row.

5 Release 1.1
=============

5.1 Changes against 1.0
-----------------------

Release 1.1 delivers the derivative ``ardrossan16``: the RTL of release 1.0
with the package value ``LANES`` set to 16 by the define
``ARDROSSAN_LANES=16``, in its own outline of 278.10 um by 139.05 um
(38,669.8 um2). The 8-lane block is unchanged: its synthesized netlist and
final DEF equal release 1.0's byte for byte. The changes are as follows.

* RTL: ``LANES`` is 8 unless ``ARDROSSAN_LANES`` is defined. Two generate
  branches depend on it (specification, section 10.1).
* Configuration: ``make CONFIG=ardrossan16`` builds the derivative under
  ``build/ardrossan16`` from its design file ``designs/ardrossan16.json``,
  which passes the define, and a layout settings variant that sets nothing
  new. Its sign-off configuration ``signoff/ardrossan16.toml`` includes its
  locked limits, which end with the outline goal of at most 38,670 um2.
* Size check: both sign-off configurations hold the synthesized cells to
  the ceiling of 100,000 itself, where the check's default ratio of 1.5
  would pass up to 150,000 (design review, rows D1 and D6).
* Tests: the variance case and a case testbench to replay it, run by both
  sign-off configurations as an extra bench in coverage and mutants, and
  among the own checks (design review, row D7). It catches survivor 17 of
  the 16-lane mutation draw, the last lane's SUM row bit. The list-loop
  check with register writes between superblocks, the front unit bench and
  ``make worst-paths``, which lists the ten worst paths of every mode, are
  new as well.
* ``make signoff`` builds and signs off both lane counts and compares the
  8-lane netlist and DEF with release 1.0's hashes.
* Documents: specification section 10, *Ardrossan-MD integration notes at
  16 lanes*, *Ardrossan-MD pin list at 16 lanes*, design review rows D1 to
  D7.

5.2 Delivery of 1.1
-------------------

Release 1.1 is the layout of commit eab8513 at 16 lanes, with the RTL
frozen at its content of commit 951ad62. ``make handoff CONFIG=ardrossan16``
builds the views of section 2 under ``build/ardrossan16/handoff``, with
*Ardrossan-MD pin list at 16 lanes* and the group map and notes of
*Ardrossan-MD integration notes at 16 lanes*. In the clean clone of the
recorded run, the stand-alone SDC of each mode gave sign-off's slack at
every endpoint, and the Liberty views left no port negative
(``handoff-sdc-check`` and ``handoff-views-check``, run record
``signoff16_release``, section 8).

To build either lane count from a clean checkout:

.. code-block:: text

   make gds timing                          # 8 lanes, build
   make CONFIG=ardrossan16 gds timing       # 16 lanes, build/ardrossan16
   make CONFIG=ardrossan16 handoff          # views, pin list, GDS check
   make signoff                             # both, sign-off and own checks

5.3 Measured figures of 1.1
---------------------------

Release 1.1 was signed off in two runs on one layout (run record
``signoff16_release``), as release 1.0 was. The release run was the
sign-off command with ``--release`` in the project checkout at commit
eab8513. For the recorded run, ``make signoff SIGNOFF_FLAGS=--record`` was
called in a fresh clone of eab8513 with an empty build folder and an empty
HOME. It rebuilt both lane counts from the RTL to the GDS, ran the whole
sign-off of each and every own check, and compared the 8-lane netlist and
final DEF with release 1.0's. The table gives the figures of the release run
against the specification's targets, and the recorded run gave the same
figures.

======================================  ================================  ===========================================
Target                                  Specification                     Measured at 16 lanes
======================================  ================================  ===========================================
Setup at SS, every mode                 0 ps                              +54.2 ps (shift +2,507.0 ps)
Hold at FF, every mode                  0 ps                              +12.1 ps
Macro pin setup slack, func, SS         50 ps                             438.8 ps input, 512.1 ps output (estimates)
Clock skew / mean arrival, SS           sign-off clocks check             37.9 ps / 250.5 ps
Superblock interval at 16 lanes         3,400 cycles                      3,330
Decision latency                        96 cycles                         48
List loop                               40 cycles                         8
Self-test                               16,000 cycles, per memory         2,572, every memory's fault on its own bit
Cells                                   limit 100,000                     63,615 synthesized, 78,302 placed
SLVT share                              28%                               0%
Utilization after macros and halos      54%                               54.24% placed, 59.87% routed
Outline                                 38,670 um2, twice as wide         278.10 x 139.05 um, 38,669.8 um2
Scan                                    12 chains within 5%               1,558 or 1,559 flops
Static IR drop                          2% per rail                       1.54% (10.7 mV)
Routing                                 M1 to M7                          0 violations
DRC, LVS                                no class beyond a stock block's   0 judged markers, LVS passed
Power at the workload                                                     112.1 mW
Coverage                                90% lines and branches            99.9% lines, 99.7% branches
Mutants                                 26 of 30, 14 of 20 control        27 of 30, 18 of 20 at the release count;
                                                                          28 of 30 with the variance case
======================================  ================================  ===========================================

The release run ended SIGNOFF PASS with 29 checks passed, the lock, goals
and record checks among them. The recorded run ended SIGNOFF PASS for each
lane count, and every own check passed. The 8-lane netlist and final DEF
equal release 1.0's, and the 8-lane sign-off under the configuration of
eab8513 gave release 1.0's figures. The size check counts 62,222 cells at 8
lanes and 63,452 at 16, buffers and ties aside, against the ceiling of
100,000. The routed utilization at 16 lanes was read by the own checks of
run ``signoff16_first`` on the same final DEF.

The list loop was also timed behind register writes between superblocks,
in simulation of the RTL of commit 4c45432 (run ``list_loop``). Behind 33
writes it takes the specification's 40 cycles at both lane counts, and 34
writes give 42 cycles, which the check rejects.

5.4 Known limits of 1.1
-----------------------

* The fakeram macros have typical timing views only, with a 10% derate, so
  every figure on a path to or from a macro is an estimate.
* The macros' own layouts are not in the kit, so they are black boxes in the
  GDS, merged as at 8 lanes (integration notes at 16 lanes, section 9).
* The router uses M2 to M7 of the M1 to M7 that the specification allows.
  M1 holds the cells' pins and the rails, so a signal wire there would block
  pin access, and M8 and M9 are left to the pipe's grid. The same holds at 8
  lanes.
* Two mutants of all modules survive at 16 lanes (28 of 30 caught, bar 26):
  the part builder's stage-2 clock-gate enable stuck at 1, and the first
  stage of the west self-test pipeline loading in reset. No legal input was
  found to show either, and their equivalence proofs ended without an answer
  (design review, row C3). Control mutants 101 (a credit term of the
  decision egress) and 102 (the rate estimator's start) survive too, 18 of
  20 caught against the bar of 14. At a release the sign-off command counts
  the design's own testbench alone, which catches 27 of 30, because mutant 17
  is caught by the variance case alone. Control mutant 108 (the ingress
  control's table-write decode stuck at 1), which survives at 8 lanes, is
  proved equivalent at 16 lanes: the sign-off command's proof finds that it
  changes no output there, so its draw replaces it. Run ``mutants16_108``
  (the mutant check alone on the 16-lane base) shows it with the verdict
  ``equivalent``, beside mutant 96; neither is set aside.
* Capture mode specifies the records' framing but not their tree or fields,
  as at 8 lanes.
* The worst setup path at SS (+54.2 ps) runs through the lane reduction, and
  the worst hold path at FF (+12.1 ps) is the ``in_side[10]`` input register,
  followed by scan-chain links. Both are met, and the run record gives the
  next steps for margin.
* signoff/pending holds no row.

6 Release 1.2
=============

6.1 Changes against 1.1
-----------------------

Release 1.2 changes the 16-lane block alone, in two steps. Its base,
``ardrossan16``, is the synthesized netlist of release 1.1, equal to it byte
for byte, laid out again in the same die with spare cells. ``ardrossan16eco1``
is that base after metal ECO 1, which adds register CONTROL (address 0x006,
bit 0 EDGE_VAR_OFF) and changes wiring alone. The 8-lane block keeps the
netlist and final DEF of release 1.0. The changes are as follows.

* Spare cells: the base carries 86 clusters of 12 cells (two NAND2x1, two
  NOR2x1, two INVx1, AOI22x1, OAI22x1, AO22x1, BUFx2, an SDFHx1 scan flop and
  TIELOx1), 1,032 cells or 1.3% of its 79,617 standard cells, with fill, decap
  and tap cells excluded. 77 clusters stand on a staggered grid of 34.22 um by
  17.11 um and 9 are added for reach, so no row point lies farther than
  18.7 um from a cluster's center, against a reach of 20 um. The clusters are
  created after global placement and before the chains are stitched, and are
  locked once legal (specification, section 11.1). ``make CONFIG=ardrossan16
  spare-map`` writes the spare map from the base's final DEF.
* CONTROL: with EDGE_VAR_OFF set, a square whose edge set the frame limits is
  decided by cost among that edge set (interface document, section 4.1).
  Before ECO 1 the address is unlisted and reads 0, so software can tell the
  layouts apart (integration notes at 16 lanes, section 10.2).
* ECO sources: the changes to the RTL, model, case generator and testbench
  are patches, which make applies to a copy under
  ``build/ardrossan16eco1/src``, so the base keeps its sources. The new case
  ``edge_var`` holds edge squares of 4,320-, 2,160- and 1,080-line frames, and
  writes to CONTROL between superblocks of one stream.
* Patch and mapping: the patch logic restates the RTL patch at the base
  netlist's registers. Synthesis maps it onto the spare masters alone, to 65
  cells (5 flops, 22 INVx1, 14 NAND2x1, 14 NOR2x1, 5 OAI22x1, 3 AO22x1 and
  2 AOI22x1), and a mapping script binds each to the nearest free spare, at
  most 32 um from its target. The ECO stage moves five D pins onto the
  patch's outputs, adds 60 nets and routes the touched nets again from the
  base's final database, globally and in detail, in under a minute.
* Frozen sign-off: the sign-off configuration ``signoff/ardrossan16eco1.toml``
  holds the base layers, pins, outline and clock tree to those of the base's
  final layout, with goals of no cell added, removed, moved or resized. Its
  equivalence check compares the ECO'd routed netlist with the patched RTL,
  the spare flops matched.
* Spare check: ``make CONFIG=ardrossan16 spare-check`` compares every cluster
  of the committed map, with its cells, against the final DEF and measures
  the reach. Its bad case, ``spare-check-bad``, removes the cluster nearest a
  core corner and must fail on both (design review, row E6).
  ``spare-check-placed`` runs the same check on the stitched placement.
* ECO case bench: ``make CONFIG=ardrossan16eco1 eco-case-bench`` replays the
  locked cases, the variance case and ``edge_var`` on the patched sources.
  Its bad cases are a changed record and late CONTROL writes
  (``eco-case-bench-bad``), and the patched RTL without the gate, which must
  fail ``edge_var`` while the locked cases pass (``eco-case-bench-ungated``).
  The ECO's sign-off replays ``edge_var`` as an extra bench, and its
  top-level bench replays it after the edges case.
* New paths: ``make CONFIG=ardrossan16eco1 new-paths`` lists the worst
  paths through the ECO's nets at SS and FF from sign-off's parasitics.
* ``make release-unchanged`` also holds the base's synthesized netlist to
  release 1.1's hash, and ``make signoff`` builds and signs off all three
  blocks.
* Documents: specification section 11, interface document section 4.1,
  integration notes at 16 lanes section 10, design review rows E1 to E6, and
  the spare maps ``doc/spare_map16.csv`` (base) and
  ``doc/spare_map16eco1.csv`` (after ECO 1).

6.2 Delivery of 1.2
-------------------

Release 1.2 is the layout of ``ardrossan16eco1`` at commit 94f1c87, which
builds the same files as 0a060ce from a clean checkout. ``make handoff CONFIG=ardrossan16eco1`` builds the views
of section 2 under ``build/ardrossan16eco1/handoff``, with *Ardrossan-MD pin
list at 16 lanes*, the notes and group map of *Ardrossan-MD integration notes
at 16 lanes*, and the spare map as ``spare_map.csv``, which marks the 65
cells of ECO 1 as used. The base is not delivered as a block of its own. Its
layout is the base layers of the delivered block, which sign-off's frozen
check holds to the base's final layout. Of the 1,032 spare cells, 967 are
left for later changes, 81 flops among them. The spare cells are pictured
over the base's floorplan in ``doc/spares16eco1.png``, those that ECO 1
uses in red (``make CONFIG=ardrossan16eco1 spare-picture``).

6.3 Masks changed by ECO 1
--------------------------

ECO 1 adds 60 nets, and sign-off's frozen check counts 116 rerouted nets. The
router routes signals on M2 to M7 and reaches M1 only at cell pins, and the
rerouted nets use M1 to M7 and the vias VIA12 to VIA67. ECO 1 therefore
changes the masks below, which are every signal metal and via mask of the
block.

========================  ===============
Masks                     ECO 1
========================  ===============
M1 to M7                  changed
V1 to V6                  changed
Base layers below M1      unchanged
========================  ===============

The run record *ECO 1 release* lists the rerouted nets.

6.4 Measured figures of 1.2
---------------------------

Each block of release 1.2 was signed off by the sign-off command with
``--release``, on the layouts that commit 0a060ce builds. The base run (run record
``base16_release``) took ``signoff/ardrossan16.toml`` and ended SIGNOFF PASS
with 29 checks passed. The ECO run (run record *ECO 1 release*, run
``eco1_release``) took ``signoff/ardrossan16eco1.toml`` and ended
SIGNOFF PASS with 30 checks passed, the frozen check among them. The table gives their figures beside release 1.1's.

==================================  =====================  ===============  =================  ========================
Target                              Specification          1.1              1.2 base           1.2 ECO 1
==================================  =====================  ===============  =================  ========================
Setup at SS, every mode             0 ps                   +54.2 ps         +57.2 ps           +57.2 ps
Hold at FF, every mode              0 ps                   +12.1 ps         +12.2 ps           +12.2 ps
Setup at SS, paths of ECO 1         0 ps                                                       +103.4 ps
Hold at FF, paths of ECO 1          0 ps                                                       +35.2 ps
Clock skew, SS                      sign-off clocks check  37.9 ps          27.4 ps            27.4 ps
Mean clock arrival, SS (sign-off)   none                   250.5 ps         271.9 ps           271.9 ps
Superblock interval at 16 lanes     3,400 cycles           3,330            3,330              3,330
Decision latency                    96 cycles              48               48                 48
List loop                           40 cycles              8                8                  8
Self-test                           16,000 cycles          2,572            2,572              2,572
Synthesized cells                   limit 100,000          63,615           63,615             63,714
Placed cells                        none                   78,302           79,617             79,617
Utilization after macros and halos  54%, within 1 point    54.24% placed    54.77% placed      54.77% (base placement)
Outline (um)                        38,670 um2             278.10 x 139.05  278.10 x 139.05    278.10 x 139.05
Scan, flops a chain                 12 chains within 5%    1,558 or 1,559   1,565 or 1,566     1,565 or 1,566
Static IR drop                      2% per rail            1.54%            1.60%              1.60%
Power at the workload               none                   112.1 mW         113.4 mW           113.4 mW
Of which the clock                  none                   6.16 mW          7.24 mW            7.24 mW
Coverage, lines / branches          90%                    99.9% / 99.7%    99.9% / 99.7%      100% / 99.8%
Mutants at the release              26 of 30               27 of 30         27 of 30           27 of 30
==================================  =====================  ===============  =================  ========================

The 86 spare flops are further clock sinks, spread evenly over the whole
core, so the base's tree arrives 21.5 ps later at SS than release 1.1's. Its
power at the workload rose by 1.3 mW, 1.08 mW of it in the clock. The chains
of the base differ by one flop at most (0.06%). The ECO's new paths, timed on
sign-off's parasitics by ``make new-paths``, keep +103.4 ps of setup at SS and
+35.2 ps of hold at FF. Sign-off's frozen check found the base layers, pins,
outline and clock tree of the base kept, with 0 cells added, removed, moved
or resized and 116 nets rerouted, and its equivalence check passed 6 of 6
items with the spare flops matched. The mutation draw of the ECO's release
run catches 27 of 30 with the design's own testbench, as the base's does,
and its recorded run catches 28 with the case testbench too.

6.5 Building each block
-----------------------

Every block of the repository is built from a clean checkout as follows. The
ECO starts from the base's final database, so its make call brings the base
up to date first.

.. code-block:: text

   make gds timing                          # 8 lanes, build
   make CONFIG=ardrossan16 gds timing       # base, build/ardrossan16
   make CONFIG=ardrossan16eco1 gds          # base, then ECO 1, build/ardrossan16eco1
   make CONFIG=ardrossan16eco1 handoff      # delivered views and spare map
   make signoff                             # all three, sign-off and own checks

``make signoff`` builds ``ardrossan``, ``ardrossan16`` and
``ardrossan16eco1`` from the RTL to the GDS, runs the whole sign-off and the
own checks of each, and then ``make release-unchanged``. From a fresh clone
it takes about two hours for the 8-lane block and the base (124 minutes at
eight sign-off threads) and 40 minutes more for the ECO'd block (at twelve).

In a fresh clone of commit 0a060ce, ``make signoff`` signed off the 8-lane
block and the base with every own check passing, and then stopped at the
ECO's layout, which lacked a dependency on the ECO's synthesis. Commit
94f1c87 adds it, and in the same clone the ECO'd block then ended SIGNOFF
PASS with all 13 own checks passing. The clone's netlists and final DEFs
equal those of the release runs by hash (run record *ECO 1 release*,
section 6).

Release 1.1 stays buildable from its own commit, since the current base of
``ardrossan16`` carries spare cells. In a clone of the repository, check out
commit eab8513 and run ``make CONFIG=ardrossan16 gds``. Its synthesized
netlist is the one that the current base also uses.

6.6 Known limits of 1.2
-----------------------

* The 8-lane block has no spare cells.
* The limits of release 1.1 on the macros still stand. Their timing views
  are typical only, with a 10% derate, so every figure on a path to or from a
  macro is an estimate, and they are black boxes in the GDS.
* ECO 1 changes every signal metal and via mask, M1 to M7 and V1 to V6,
  because the router was not held to the upper layers for the ECO's nets.
* The patch logic restates the RTL patch at the base netlist's registers,
  and equivalence of the ECO'd routed netlist with the patched RTL proves the
  two equal. It is not cut out of a netlist synthesized from the patched RTL.
* signoff/pending holds no row.

7 Release 1.3
=============

7.1 Changes against 1.2
-----------------------

Release 1.3 adds ``ardrossan16_1100``, the 16-lane block as a speed grade at
1.1 GHz (909 ps), for a pipe clocked 10% faster with the same budgets in
cycles (specification, section 12). Its function is that of the block that
release 1.2 delivers, CONTROL included. The 8-lane block, the base and the
ECO'd block keep their RTL, constraints, netlists and layouts, which ``make
release-unchanged`` holds to their releases by hash. The changes are as
follows.

* Sources: the grade synthesizes ECO 1's patched copy of the RTL with a
  patch of its own, applied under ``build/ardrossan16_1100/src`` by
  ``make CONFIG=ardrossan16_1100 grade-sources``, so CONTROL is made of
  ordinary cells rather than rewired spares.
* The grade's RTL patch, and its reason: the first trial placement at SS
  missed the clock by 82.3 ps, and all ten of its worst paths lay in stage 2
  of the lane reduction. In the patch, stage 2 ends one carry-save level
  earlier (the SAD, count and SUM trees stop at three rows and the SSE tree
  at 14), and stage 3 takes the level (8, 5 and 16 rows). The interval and
  the latencies in cycles do not change. The second trial met the clock
  (+39.1 ps in func), so the 16x16 variance partial products were not split
  (run record *Trial placement of the 1.1 GHz grade*). The RTL is frozen at
  commit 5e61643.
* Constraints: ``constraints/ardrossan16_1100.sdc`` at 909 ps in func, mbist
  and capture and 5 ns in shift. The port budgets keep their values in ps,
  so the block's side of each interface loses 91 ps.
* SLVT in repairs: synthesis maps onto RVT and LVT, and the layout's repairs
  after placement and after the tree may move a setup-critical cell to SLVT.
  7.70% of the placed cells are SLVT (limit 28%), held by the SLVT check.
* Outline: the grade's own, from its own cell area by the rule of the
  specification's section 5.1 with the 77 grid spare clusters counted besides
  the taps: die 279.72 x 139.86 um (39,121.6 um2), core 275.40 x 137.70 um.
  The die-area goal, at most 39,122 um2, is in the grade's locked limits,
  and ``signoff lock`` passes.
  The 9 clusters added for reach are not counted; counted, they would leave
  the die as it is (specification, section 12.3).
* Spare cells: 86 clusters of 12 cells at the grade's own positions, none
  used, in ``doc/spare_map16_1100.csv``.
* Power grid: the base's pattern, strap positions and feed points, since the
  drop estimate at placement (1.76%) stayed under the 1.8% at which the
  straps would have been made denser.
* Checks: ``make port-paths`` times the ports without a register at their
  pin in every mode from the sign-off's parasitics; ``make
  release-unchanged`` also holds the final DEFs of the base and of the ECO'd
  block to release 1.2's hashes and the grade's synthesized netlist and final
  DEF to release 1.3's (``runs/release_1_3.sha256``), and ``make
  signoff`` builds and signs off all four blocks and ends with the release
  hashes and their bad case.
* Documents: specification section 12, integration notes at 16 lanes section
  11, *Ardrossan-MD pin list of the 1.1 GHz grade*, and design review rows F1
  to F6.

7.2 Delivery of 1.3
-------------------

Release 1.3 is commit 6ba4acf. It delivers the layout of
``ardrossan16_1100`` whose synthesized netlist
and final DEF ``runs/release_1_3.sha256`` gives by SHA-256 (210c77be... and
3ca8dc4e...): the layout of the frozen RTL of 5e61643, signed off by run
``signoff16_1100_release`` at commit 71aae1e. ``make handoff
CONFIG=ardrossan16_1100`` builds the views of section 2 under
``build/ardrossan16_1100/handoff``: GDS, LEF, Liberty at SS, TT and FF, the
routed netlist, SPEF at each corner and the four mode SDCs at 909 ps (5 ns in
shift), with *Ardrossan-MD pin list of the 1.1 GHz grade*, the notes and
group map of *Ardrossan-MD integration notes at 16 lanes* (section 11 for
the grade) and the spare map as ``spare_map.csv``. The grade replaces the
block of release 1.2 in a pipe clocked at 1.1 GHz; the integration notes,
section 11.6, list what an integrator changes when swapping one for the
other. The routed layout is pictured in ``doc/layout16_1100.png``.

On the release run, ``make handoff`` wrote the grade's pin list from its
final DEF and LEF and passed the GDS check, and ``handoff-sdc-check`` and
``handoff-views-check`` passed. The bad cases of these four checks were each
rejected for their own fault (run record *Release 1.3: the 1.1 GHz grade*,
section 8).

7.3 Measured figures of 1.3
---------------------------

The grade was signed off by the sign-off command with ``--release`` and the
outline goal: run ``signoff16_1100_release`` (run record *Release 1.3: the
1.1 GHz grade*) ended SIGNOFF PASS with 29 checks passed, and every own check
of the grade passed on its layout. The table gives its figures beside the
block that release 1.2 delivers (run ``eco1_release``).

==================================  =====================  =================  ==============================
Target                              Specification          1.2 ECO 1          1.3 grade
==================================  =====================  =================  ==============================
Clock period                        1 ns; 909 ps (grade)   1,000 ps           909 ps
Setup at SS, every mode             0 ps                   +57.2 ps           +48.1 ps
Hold at FF, every mode              0 ps                   +12.2 ps           +9.6 ps
Ports without a pin register,       0 ps                   not read           ``cand_ready`` +64.8 /
func, setup SS / hold FF                                                      +20.3, ``dec_ready``
                                                                              +73.0 / +18.5,
                                                                              ``mbist_fail`` +267.6 /
                                                                              +44.0 ps
Macro pin setup slack, func, SS     50 ps                  411.3 / 524.1 ps   274.3 / 456.0 ps
                                                           (base)             in / out
Clock skew / mean arrival, SS       sign-off clocks check  27.4 / 271.9 ps    27.9 / 272.6 ps
Superblock interval at 16 lanes     3,400 cycles           3,330              3,330
Decision latency                    96 cycles              48                 48
List loop                           40 cycles              8                  8
Self-test                           16,000 cycles          2,572              2,572
Synthesized cells                   limit 100,000          63,714             64,929
Placed cells                        none                   79,617             82,951
SLVT share                          28%                    0%                 7.70%
Utilization after macros and halos  54%, within 1 point    54.77% (base)      54.33% placed, 60.68% routed
Outline (um)                        area goal              278.10 x 139.05    279.72 x 139.86
                                                           (38,670 um2)       (39,122 um2)
Scan, flops a chain                 12 chains within 5%    1,565 or 1,566     1,574 or 1,575
Static IR drop                      2% per rail            1.60% (11.2 mV)    1.68% (11.8 mV)
Power at the workload               none                   113.4 mW           124.6 mW
Of which the clock / leakage        none                   7.24 / 2.22 mW     7.93 / 2.30 mW
Coverage, lines / branches          90%                    100% / 99.8%       100% / 99.8%
Mutants at the release              26 of 30               27 of 30           27 of 30
==================================  =====================  =================  ==============================

The base's macro-pin slack comes from its own check in the clean-checkout
run ``signoff_clean_eff1964``, whose final DEF of the base equals release
1.2's by hash. The grade's routed utilization was read by its own checks on
the release run's layout.

The goals check of the release run passed 8 of 8 with the outline goal, a
die area of 39,121.6 um2 against at most 39,122 um2. The record check
passed 21 of 21, every main figure within 2% of the rows that the first
whole run wrote. That run, ``signoff16_1100_first``, had ended SIGNOFF PASS
with 28 checks passed and the same figures, before the outline goal joined
the grade's locked limits. Without ``--release`` the sign-off command counts
the case testbench too, and the grade's draw then catches 28 of 30 (run
record *Release 1.3: the 1.1 GHz grade*, section 10).

7.4 Power and leakage against the base
--------------------------------------

At the workload at TT the grade draws 124.6 mW against the base's 113.4 mW,
11.2 mW (9.9%) more, in proportion to its clock: the 17 macros by their
views 99.3 mW against 90.5 mW and the logic 25.3 mW against 22.9 mW, of
which the clock 7.93 mW against 7.24 mW. Leakage at TT is 2.30 mW against
2.22 mW (+3.6%), from the SLVT cells that the repairs placed and the 1.8%
more cells. The sign-off command reports leakage at TT alone; leakage at SS
was not measured. The
drop is judged with the logic at the workload and all 17 memories at full
access, 46.75 mW at 1.1 GHz against 42.5 mW at 1 GHz: 1.68% against 1.60%,
which leaves 0.32% of the 2% limit for the pipe's grid, against 0.40%.

7.5 Building each block
-----------------------

Every block is built from a clean checkout as follows. The ECO starts from
the base's final database, and the grade from ECO 1's patched sources, so
their make calls bring what they need up to date first.

.. code-block:: text

   make gds timing                            # 8 lanes, build
   make CONFIG=ardrossan16 gds timing         # base, build/ardrossan16
   make CONFIG=ardrossan16eco1 gds            # base, then ECO 1, build/ardrossan16eco1
   make CONFIG=ardrossan16_1100 gds timing    # the 1.1 GHz grade, build/ardrossan16_1100
   make CONFIG=ardrossan16eco1 handoff        # views of release 1.2
   make CONFIG=ardrossan16_1100 handoff       # views of release 1.3
   make signoff                               # all four, sign-off, own checks, release hashes

``make signoff`` builds ``ardrossan``, ``ardrossan16``, ``ardrossan16eco1``
and ``ardrossan16_1100`` from the RTL to the GDS, runs the whole sign-off and
the own checks of each, and then ``make release-unchanged`` with its bad
case. It was run once from a fresh clone of the release commit 6ba4acf,
with an empty HOME and 8 threads (run ``signoff_release13_clean``, run record
*Release 1.3: the 1.1 GHz grade*, section 10). It took 1 h 44 min, and its
results are given in the table below. All seven release hashes of releases
1.0 to 1.3 held, a changed DEF was rejected, and the grade's figures equal
those of its release run.

======================  ==========================  ===============
Block                   Sign-off                    Own checks
======================  ==========================  ===============
``ardrossan``           SIGNOFF PASS, 29 passed     12 of 12 pass
``ardrossan16``         SIGNOFF PASS, 29 passed     13 of 13 pass
``ardrossan16eco1``     SIGNOFF PASS, 30 passed     14 of 14 pass
``ardrossan16_1100``    SIGNOFF PASS, 29 passed     14 of 14 pass
======================  ==========================  ===============

An earlier clean-checkout run at commit eff1964 (run
``signoff_clean_eff1964``) took 1 h 46 min. The 8-lane block, the base and
the ECO'd block ended SIGNOFF PASS, and the grade failed its record check
alone, since its record rows were committed later (commit 046be25). Every
own check and release hash passed. Brought to commit 1318ace, the same clone
signed the grade off again: SIGNOFF PASS, 28 passed, with the record check
21 of 21 (run record *First whole sign-off of the 1.1 GHz grade*, section
6).

Every target below takes ``CONFIG=ardrossan`` (the default, 8 lanes),
``ardrossan16`` (the 16-lane base), ``ardrossan16eco1``
(the base after ECO 1) or ``ardrossan16_1100`` (the grade, from ECO 1's
patched copy with the grade's patch). A block builds under ``build/CONFIG``
(the 8-lane block under ``build``) and is signed off with
``signoff/CONFIG.toml``. The table gives the targets of release 1.3.

==========================  ==================================================================
Target                      Result
==========================  ==================================================================
``make ci``                 the checks that CI runs (section 7.6)
``make signoff``            the four blocks from the RTL to the GDS, the whole sign-off run of
                            each, their own checks, and ``make release-unchanged`` with its
                            bad case (``SIGNOFF_FLAGS=--record`` or ``--release``)
``make cases``              the testbench cases, regenerated from the reference model
``make synth``              synthesis at SS
``make detail``             the layout flow through detailed placement
``make gds``                the layout flow through routing, fill and the GDS (for ECO 1, the
                            base's flow and then the ECO stage)
``make power-estimate``     logic power at the workload of a placed layout, for the drop
                            estimate
``make handoff``            LEF, Liberty, netlist, SPEF and SDC views under the build folder's
                            ``handoff``, the pin list, the GDS check, and at 16 lanes the
                            spare map
``make handoff-sdc-check``  each mode's hand-off SDC against sign-off's slack
``make own-checks``         the project's own checks on the routed block (``own-checks-bad``
                            feeds each a bad input)
``make release-unchanged``  the 8-lane netlist and final DEF against release 1.0's hashes, the
                            base's synthesized netlist against release 1.1's, the final DEFs
                            of the base and of the ECO'd block against release 1.2's, and the
                            grade's synthesized netlist and final DEF against release 1.3's
                            (``release-unchanged-bad``: its bad case)
``make worst-paths``        the ten worst setup paths at SS and hold paths at FF of every
                            mode, from the sign-off's parasitics
``make case-bench``         the variance case through the case testbench
                            (``case-bench-bad``, ``case-bench-mutant``: its bad cases)
``make spare-map``          the spare map of a 16-lane block from its final DEF
``make spare-check``        the spare cells of the final DEF against the map and the reach
                            (``spare-check-placed`` on the stitched placement,
                            ``spare-check-bad`` its bad case)
``make eco-case-bench``     with ``CONFIG=ardrossan16eco1``, every case including
                            ``edge_var`` on the patched sources (``eco-case-bench-bad``,
                            ``eco-case-bench-ungated``: its bad cases)
``make new-paths``          the worst paths through the nets of an ECO at SS and FF, from the
                            sign-off's parasitics
``make port-paths``         the worst setup path at SS and hold path at FF through each port
                            of ``PORT_NETS`` (the ports without a pin register by default) in
                            every mode, from the sign-off's parasitics
``make trial-report``       with ``CONFIG=ardrossan16_1100``, the ten worst func paths of the
                            placed grade and the paths of the ports without a pin register
``make grade-case-bench``   with ``CONFIG=ardrossan16_1100``, every case including
                            ``edge_var`` on the grade's sources
``make docs-check``         every committed reStructuredText document parses without a
                            warning (``docs-check-bad``: its bad case)
``make mutant-proofs``      equivalence proofs of the surviving mutants (undecided, outside
                            CI)
==========================  ==================================================================

7.6 Checks on every landing
---------------------------

CI runs ``.ci/run`` on every landing, which calls ``make ci``. Its steps are
as follows.

* Every reStructuredText document parses without a warning (``make
  docs-check``, with a malformed table as its bad case).
* The model tests and the case testbenches: the variance case at both lane
  counts with its two bad cases, ECO 1's patched copy with ``edge_var`` and
  its bad cases (a changed record, late CONTROL writes, the RTL without the
  gate), and every case on the grade's copy.
* At 8 lanes: the sign-off command's lock, design, bench, coverage and
  mutants, synthesis, the flow through detailed placement with its
  constraint and floorplan checks, scan shift with its bad case, equivalence
  of the stitched netlist, the four-state checks and the early sign-off run
  on the stitched DEF.
* At 16 lanes: synthesis of the base, its flow through spare insertion and
  scan stitching, its floorplan check and the spare check on the placed
  base, and the early sign-off run on the stitched DEF.
* For ECO 1 and the grade: the patched sources, the sign-off command's lock,
  design and bench (also for the base), synthesis, and the early sign-off
  run on each one's synthesized netlist, since CI does not place them.

Only ``make signoff`` and ``make handoff`` run the layout of every block from
placement to the GDS (the ECO stage included), the whole sign-off run of
each block, the own checks on the routed layouts (the spare check,
self-test, scan and macro-slack checks among them), the release hashes and
the hand-off. ``make mutant-proofs`` runs outside both.

The longest steps run side by side in background groups of 4 to 6 threads
each. The table gives the measured times of the whole CI run, each in a
clean clone with an empty HOME.

=======  =====  ==================================================================
Commit   Steps  Time
=======  =====  ==================================================================
eff1964  30     13 min 17 s, beside three timing sessions of 2 threads, before the
                document check
05a1a12  32     6 min 22 s alone on the machine, with the document check. The
                8-lane function run took 347 s, and the early runs on the placed
                8-lane block and base 312 and 322 s.
9aff762  32     5 min 6 s alone on the machine
=======  =====  ==================================================================

7.7 Known limits of 1.3
-----------------------

* Mutants 15 and 19 survive in the grade as in the released blocks, and
  control mutants 101 and 102 too. At a release the sign-off command counts
  the design's own testbench alone, so mutant 17, which the case testbench
  catches in the grade's draw, counts as a survivor: 27 of 30 (bar 26) and
  18 of 20 in control logic (bar 14).
* The macros have typical-only timing views, with a 10% derate, so every
  figure on a path to or from a macro is an estimate, and they are black
  boxes in the GDS.
* The grade keeps the least hold margin of any block, +9.6 ps at FF, on
  scan-chain links into the tree selector's write-back registers, whose clock
  arrives 18 to 28 ps after their neighbours'. It is met and not mended; the
  run record gives the next steps.
* Its worst setup paths (+48.1 ps) are in stage 3 of the SSE accumulation,
  which took the carry-save level that the grade's patch moved out of stage
  2.
* The rtl check rests 8 of its 57,977 compare points (bits of the 64x64
  variance's partial product) on 20,000 random cycles rather than a proof.
* The views read the hold of the ``in_side`` inputs up to 4.2 ps better
  than flat timing at SS; a pipe that times from the views alone keeps that
  margin there.
* The grade is a full layout with all its masks of its own, not a metal
  change of release 1.2, and none of its spare cells is used yet.
* signoff/pending holds no row.

8 Release 1.4
=============

8.1 Changes against 1.2
-----------------------

Release 1.4 adds ``ardrossan16_wide``, the low-row derivative: the block
that release 1.2 delivers, CONTROL included, at 1.0 GHz in a die of 342.63 x
114.21 um, three to one, for a pipe row lower than the base's
(specification, section 13). Its RTL is ECO 1's patched copy with no patch
of its own, settled at commit 73bca32, so its function, interval (3,330
cycles), decision latency (48) and list loop (8) are release 1.2's. The
8-lane block, the base, the ECO'd block and the grade keep their RTL,
constraints, netlists and layouts, which ``make release-unchanged`` holds
to their releases by hash. Against 1.2 the derivative changes the
following.

* Outline: core 336.15 x 112.05 um (415 rows) from the block's own cell
  area with taps and the 84 grid spare clusters at 54%; margins 3.24 um
  east and west and 1.08 um north and south; die 342.63 x 114.21 um
  (39,131.77 um2), 3.00 to 1. The die-area goal, at most 39,132 um2, is in
  the block's locked limits, and ``signoff lock`` passes.
* Macros and channels: the base's ten columns, orders and orientations,
  flush with the north core edge over a south band 22.05 um high. Each
  pair's channel is sized for the part of its units' area that its stretch
  of band cannot hold at 54% (11.4 to 31.4 um), with an east strip of 26.9
  um and a west strip of the rest. The sizing assigns no cells: the placer
  keeps units by wire length (specification, section 13.2, with the table
  of where each unit landed).
* Pins and clock: the base's edges, layers and order, spread over the new
  edges; the clock pin at the middle of the south edge, x = 171.324 um.
* Grid and feed rows: the pipe's M8 rows at the base's offset land at 19.1
  and 69.1 um only, so the block has two more M7 strap pairs in every 10.8
  um over the whole core, 93 straps a rail. The sign-off drop check is fed
  at the 186 points a rail where the two rows land, which are a hand-off
  view of their own.
* Route reserves: M2 0.20 and M4 none in the block's global route (base
  0.25 and 0.05), since its channels are wide and the base's reserves left
  three edges in the band one track over.
* Spare cells: 103 clusters (84 on the grid, 19 for reach), none used, in
  ``doc/spare_map16_wide.csv``.
* Checks: the floorplan check holds the aspect on die and core, columns
  flush north, channel and strip widths, the middle clock pin and the bus
  order; ``feed-points-check`` holds the feed point view to the layout and
  to the sign-off's sources; ``make unit-placement``, ``make m7-tracks``,
  ``make drop-estimate``, ``make crossing-report`` and ``make
  feed-shift-drop`` give the records' figures; ``make release-unchanged``
  also holds the derivative's synthesized netlist and final DEF to
  ``runs/release_1_4.sha256``, and ``make signoff`` builds and signs off all
  five blocks.
* Documents: specification section 13, integration notes at 16 lanes
  section 12, *Ardrossan-MD pin list of the low-row derivative*, design
  review rows G1 to G3, and corrections to earlier records (section 8.6).

8.2 Delivery of 1.4
-------------------

Release 1.4 is the layout of ``ardrossan16_wide`` whose synthesized netlist
and final DEF ``runs/release_1_4.sha256`` gives by SHA-256 (ee02d9bf... and
fb67a8e8...), signed off by the release run ``signoff16_wide_release`` at
commit 137d5ba (run record *Release 1.4: the low-row derivative*). The
release check, ``make signoff`` from a clean clone, ran at commit 5a9ea03,
whose build inputs the later commits of the release leave unchanged; they
add its records and documents. ``make handoff CONFIG=ardrossan16_wide``
builds the views under ``build/ardrossan16_wide/handoff``: GDS, LEF, Liberty
at SS, TT and FF (each in a session of its own corner), the routed netlist,
SPEF at each corner, the four mode SDCs at 1.0 GHz (5 ns in shift), the
spare map as ``spare_map.csv`` and the feed points as ``feed_points.csv``,
with *Ardrossan-MD pin list of the low-row derivative* and the notes and
group map of *Ardrossan-MD integration notes at 16 lanes* (section 12 for
this block). Section 12.7 of the notes lists what an integrator changes when
swapping the base for this block. The routed layout is pictured in
``doc/layout16_wide.png``, its floorplan in ``doc/floorplan16_wide.png`` and
its placed density in ``doc/density16_wide.png``.

On the release layout, ``make handoff`` wrote the pin list and passed the
GDS check, and ``handoff-sdc-check``, ``handoff-views-check`` and the feed
point check passed; the bad cases of these checks were each rejected for
their own fault (run record, section 8).

8.3 Measured figures of 1.4
---------------------------

The release run (``signoff run signoff/ardrossan16_wide.toml --release``)
ended SIGNOFF PASS with 29 checks passed, the outline goal among the 8
goals, and every own check of the block passed on its layout (15 of 15, and
13 of 13 bad inputs rejected). The table gives its figures beside the base
of release 1.2 (run ``base16_release``).

==================================  =====================  =================  ====================
Target                              Specification          1.2 base           1.4 low-row block
==================================  =====================  =================  ====================
Setup at SS, every mode             0 ps                   +57.2 ps           +52.8 ps
Hold at FF, every mode              0 ps                   +12.2 ps           +11.4 ps
Ports without a pin register,       0 ps                   not read           ``cand_ready`` +78.9
func, setup SS / hold FF                                                      / +31.0, ``dec_ready``
                                                                              +114.9 / +30.5,
                                                                              ``mbist_fail`` +328.8
                                                                              / +42.8 ps
Macro pin setup slack, func, SS     50 ps                  411.3 / 524.1 ps   468.3 / 555.7 ps
                                                                              in / out
Clock skew / mean arrival, SS       sign-off clocks check  27.4 / 271.9 ps    28.7 / 248.0 ps
Superblock interval at 16 lanes     3,400 cycles           3,330              3,330
Decision latency                    96 cycles              48                 48
List loop                           40 cycles              8                  8
Self-test                           16,000 cycles          2,572              2,572
Synthesized cells                   limit 100,000          63,615             63,714
Placed cells                        none                   79,617             80,487
SLVT share                          28%                    0%                 0%
Utilization after macros and halos  54%, within 1 point    54.77%             54.33% placed, 60.33%
                                                                              routed
Outline (um)                        area goal              278.10 x 139.05    342.63 x 114.21
                                                           (38,670 um2)       (39,131.8 um2)
Scan, flops a chain                 12 chains within 5%    1,565 or 1,566     1,566 to 1,569
Static IR drop                      2% per rail            1.60% (11.2 mV)    1.55% (10.9 mV)
Power at the workload               none                   113.4 mW           112.5 mW
Of which the clock / leakage        none                   7.24 / 2.22 mW     6.27 / 2.22 mW
Coverage, lines / branches          90%                    100% / 99.8%       100% / 99.8%
Mutants at the release              26 of 30, 14 of 20     27 of 30, 18 of    27 of 30, 18 of 20
                                                           20
==================================  =====================  =================  ====================

The base's macro-pin slack comes from its own check in the clean-checkout
run ``signoff_clean_eff1964``. The goals check passed 8 of 8 with the
outline goal (39,131.77 against at most 39,132 um2) and the record check 21
of 21 against the row of run ``signoff16_wide_record``. Without
``--release`` the sign-off command counts the case testbench too, which
catches mutant 17, and the draw then gives 28 of 30.

8.4 Power and drop
------------------

At the workload at TT the block draws 112.5 mW against the base's 113.4 mW:
the 17 macros by their views 90.5 mW as in the base, and the logic 21.9 mW
against 22.9 mW, of which the clock 6.27 mW against 7.24 mW, since the tree
from the middle pin is shorter. Leakage at TT is 2.22 mW in both. The drop
is judged with the logic at the workload and all 17 memories at full access
(42.5 mW, 64.4 mW in all): 1.55% on VDD (10.9 mV) and 1.49% on VSS, against
the base's 1.60%, which leaves 0.45% of the 2% limit for the pipe's grid.
The figure holds with the pipe's M8 rows at the base's offset, or moved by
a whole 50 um pitch, which lands the same rows. Moved by part of a pitch it
ranges from 0.84% to 2.25%: at -5.9 um, or with one row lost, the block
alone exceeds the limit (integration notes at 16 lanes, section 12.4). The
specification fixes the offset at the base's.

8.5 Building each block
-----------------------

Every block is built from a clean checkout as follows. The ECO starts from
the base's final database, and the grade and the low-row derivative from
ECO 1's patched sources, so their make calls bring what they need up to
date first.

.. code-block:: text

   make gds timing                            # 8 lanes, build
   make CONFIG=ardrossan16 gds timing         # base, build/ardrossan16
   make CONFIG=ardrossan16eco1 gds            # base, then ECO 1, build/ardrossan16eco1
   make CONFIG=ardrossan16_1100 gds timing    # the 1.1 GHz grade, build/ardrossan16_1100
   make CONFIG=ardrossan16_wide gds timing    # the low-row derivative, build/ardrossan16_wide
   make CONFIG=ardrossan16eco1 handoff        # views of release 1.2
   make CONFIG=ardrossan16_1100 handoff       # views of release 1.3
   make CONFIG=ardrossan16_wide handoff       # views of release 1.4
   make signoff                               # all five, sign-off, own checks, release hashes

``make signoff`` builds the five blocks from the RTL to the GDS, runs the
whole sign-off and the own checks of each, and then ``make
release-unchanged`` with its bad case. The targets of section 7.5 take
``CONFIG=ardrossan16_wide`` as well; these are new with 1.4:

===========================  ==================================================================
Target                       Result
===========================  ==================================================================
``make feed-points``         the feed point view of the low-row derivative from its final DEF,
                             checked against the sign-off sources
``make feed-points-check``   the layout's feed points against the sign-off sources and the
                             committed view (``feed-points-check-bad``: its bad cases)
``make feed-shift-drop``     the sign-off's drop check alone with the pipe's rows at
                             ``FEED_SHIFT_ROWS``
``make unit-placement``      each unit's x span and area by part of the floorplan in the final
                             DEF
``make m7-tracks``           the M7 tracks that the supply straps leave free over the block
``make drop-estimate``       the drop before routing on the floorplan or placement
``make crossing-report``     slack into and out of every register pipe that crosses the block
``make floorplan-pictures``  the floorplan picture and the placed density map
===========================  ==================================================================

``make signoff`` was run once, uninterrupted, from a fresh clone of the
release commit 5a9ea03, with an empty HOME and 8 threads (run
``signoff_release14_clean``, run record *Release 1.4: the low-row
derivative*, section 13). It took 2 h 1 min, and its results are given in
the table below. All nine release hashes of releases 1.0 to 1.4 held, a
changed DEF was rejected, and the low-row block's figures equal those of
its release run.

======================  ==========================  ===============
Block                   Sign-off                    Own checks
======================  ==========================  ===============
``ardrossan``           SIGNOFF PASS, 29 passed     12 of 12 pass
``ardrossan16``         SIGNOFF PASS, 29 passed     13 of 13 pass
``ardrossan16eco1``     SIGNOFF PASS, 30 passed     14 of 14 pass
``ardrossan16_1100``    SIGNOFF PASS, 29 passed     14 of 14 pass
``ardrossan16_wide``    SIGNOFF PASS, 29 passed     15 of 15 pass
======================  ==========================  ===============

8.6 Corrections to earlier notes
--------------------------------

* Section 5.4 said that control mutant 108 is set aside at 16 lanes by the
  sign-off command's rule. The command proves it equivalent there (verdict
  ``equivalent``, run ``mutants16_108``); the section now says so.
* The clock figures now name what they are. In tables labelled as the
  sign-off's, "mean arrival" is the sign-off clocks check's mean: 250.5 ps
  at SS for the base of 1.1 (run ``signoff16_release``), which section 6.4
  gave as 250.4 ps, the project's own clock check's mean on the same
  parasitics, and 272.6 ps for the grade, which section 7.3 gave as 272.5 ps
  from its own check. The latest arrival is never quoted as insertion.
* The CI times of section 7.6 stand beside the commit and run that
  measured each; section 8.7 adds 1.4's.

8.7 Checks on every landing
---------------------------

CI runs the steps of section 7.6 and, for the low-row derivative, its
synthesis, its flow through scan stitching with the floorplan check, the
early sign-off run on its stitched DEF, and its lock, design and bench run
beside the other function runs.

=======  =====  ==================================================================
Commit   Steps  Time
=======  =====  ==================================================================
c68a78c  38     7 min 1 s alone on the machine
83df234  38     6 min 59 s alone on the machine
a36c9a6  38     9 min 13 s, beside the release check's first 15 minutes
=======  =====  ==================================================================

8.8 Known limits of 1.4
-----------------------

* Mutants 15 and 19 survive as in the released blocks, and control mutants
  101 and 102 too. At a release the sign-off command counts the design's
  own testbench alone, so mutant 17 counts as a survivor: 27 of 30 (bar 26)
  and 18 of 20 in control logic (bar 14).
* The macros have typical-only timing views, with a 10% derate, so every
  figure on a path to or from a macro is an estimate, and they are black
  boxes in the GDS.
* The candidate egress keeps the least port margin, ``cand_ready`` +78.9 ps
  and ``cand_data`` +131.0 ps of setup at SS: its registers sit at x = 220
  to 237 um, beside the list pipe that feeds them, about 220 um from the
  west pins. Met and not moved; the run record gives what would be done.
* The drop holds only with the pipe's M8 rows at the base's offset (or a
  whole pitch away): at -5.9 um, or with one row lost, the block alone
  exceeds 2%.
* The denser M7 straps leave the pipe 26% fewer M7 tracks per um over the
  block than over the base (65.3% against 88.3% of the tracks free).
* Setup's worst paths (+52.8 ps) are in stage 2 of the lane reduction, with
  about 30 ps of clock skew against them in the west strip; hold's least
  (+11.4 ps) is a scan link from a spare flop.
* The views read the hold of the ``in_side`` inputs up to 8.4 ps better than
  flat timing at SS; a pipe that times from the views alone keeps that
  margin there.
* The rtl check rests 6 of its 57,664 compare points on 20,000 random
  cycles rather than a proof, and the DRC deck ran on 84 of the die's 420
  windows.
* signoff/pending holds no row.
