.. ============================================================================
.. eco1_release.rst
.. Release sign-off of the 16-lane block after metal ECO 1
.. ============================================================================

==========================================================
Run eco1_release: metal ECO 1 on the 16-lane base
==========================================================

1 Setup
=======

ECO 1 adds register CONTROL (*Ardrossan-MD interface*, section 4.1) to the
base of run ``base16_release`` by rewiring its spare cells. The RTL, model,
case generator and testbench changes are the patches of ``eco/``, which
``make CONFIG=ardrossan16eco1 eco-sources`` applies to a copy under
``build/ardrossan16eco1/src``. The ECO's synthesis reads that copy, and its
netlist is the ``files.synth`` of its sign-off configuration.

The ECO stage is one make step after the base's own flow:

1. ``eco/patch_logic.sv`` restates the lines of the RTL patch at the base
   netlist's registers: the decode of 0x006, the two shadow bits, the two
   active bits, the read-back into bit 0 of the response register and the
   gate of the allowed set. Its inputs are the QN nets of 23 registers and the
   old next-state nets of the five registers whose function changes.
   Synthesis maps it onto the spare masters alone (every other RVT cell
   dont-use): 65 cells, 5 of them flops.
2. ``eco/map_patch.py`` places each patch cell where its connections ask,
   then gives it the nearest free spare of its master, one at a time, the
   nearest first. The farthest spare stands 32.1 um from the place its cell
   asked for. It writes the edits and the patch table.
3. ``eco/eco1.tcl`` reads the base's final database, fill included,
   reconnects the spare pins and the five moved D pins, checks that no cell
   was added, removed, moved or resized, destroys the wires of the 114 nets
   whose pins changed, and routes them again incrementally, global and
   detailed. The stage took under a minute at eight threads, with no routing
   violation.

A clock-gate enable of the RTL's new registers became a hold multiplexer on
the spare flop's D in the patch's synthesis, and where the multiplexer needs
the register's true value, a spare inverter takes it from QN. The new paths
met hold with margin (section 4), so no spare buffer was needed for hold.

The runs were ``signoff run signoff/ardrossan16eco1.toml --record -j 6``,
which wrote the ECO's first row in ``runs/signoff.csv``, and then
``signoff run signoff/ardrossan16eco1.toml --release -j 6``, both in the
project checkout on the same layout (61 min and 70 min, beside the recorded run of the release commit).

2 Verdict
=========

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  bench        15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        72 of 72 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        12 of 12 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS ardrossan16eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The recorded run before it ended SIGNOFF PASS with 29 passed (the record
check is not judged when it writes the row). The goals of the configuration
include the four frozen figures at 0. Coverage of the patched RTL by the
design's own testbench is 100% of lines and 99.8% of branches (1,595 of
1,595 and 615 of 616); the branch left is the saturation of a cost sum in
``partition_decision.sv`` (line 44, line 43 before the patch), which the
base leaves too. The release draw catches 27 of 30 mutants (bar 26) and 18 of 20 of the
control draw, with survivors 15, 17, 19, 101 and 102 as in the base; with the
case testbench the recorded run also catches 17 (28 of 30). None of the
survivors lies in the patched lines.

3 Patch
=======

The patch tables stand in the generated record *ECO 1 patch tables*: the 65
spares used with their masters and positions, the five pins moved, the 30
existing nets tapped and the 114 nets rerouted with the layers of their new
wiring. The five moved pins are given in the table.

==========================================================  ============  ======================
Pin                                                         Old net       New net
==========================================================  ============  ======================
``u_tree.u_selector.u_decision.allowed1[0]$_DFF_P_/D``      ``_034187_``  ``eco1_allowed_new_0``
``u_tree.u_selector.u_decision.allowed1[1]$_DFF_P_/D``      ``_034186_``  ``eco1_allowed_new_1``
``u_tree.u_selector.u_decision.allowed1[2]$_DFF_P_/D``      ``_034188_``  ``eco1_allowed_new_2``
``u_tree.u_selector.u_decision.allowed1[3]$_DFF_P_/D``      ``_034189_``  ``eco1_allowed_new_3``
``u_config.cfg_rsp_data[0]$_DFFE_PP_/D``                    ``_065452_``  ``eco1_rsp_data0_new``
==========================================================  ============  ======================

The spares used by kind are 22 INVx1, 14 NAND2x1, 14 NOR2x1, 5 OAI22x1, 3
AO22x1, 2 AOI22x1 and 5 SDFHx1, in 19 of the 86 clusters. The rerouted nets
use these layers (nets with new wiring on each): M1 114, M2 114, M3 107, M4
76, M5 57, M6 41 and M7 10, with the vias VIA12 to VIA67. M1 is reached only
at cell pins, since the router's signal layers are M2 to M7. ECO 1 therefore
changes the masks M1 to M7 and V1 to V6.

Sign-off's frozen check compares the final layout with the base's final DEF,
keeping ``base_layers``, ``pins``, ``outline`` and ``clock_tree``:

.. code-block:: text

   base_layers | 0 changes
   pins        | 0 changes
   outline     | 0 changes
   clock_tree  | 0 changes

The frozen figures, which stand as goals of the ECO's configuration, were
cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 and
nets_rerouted 116. Sign-off's equivalence of the routed netlist with the
synthesized patched RTL matched the spare flops without an entry under
``[[retimed]]``:

.. code-block:: text

   outputs   | 149 of 149 outputs proved equal to the synthesised netlist
   registers | 18782 of 18782 registers' next states proved equal to the synthesised netlist
   clocks    | 18703 of 18703 registers' clocks and edges proved equal to the synthesised netlist

So no further equivalence proof was needed for the spare flops.

It counts 116 nets rerouted, against the 114 whose wires the ECO stage
destroyed.

The two further nets are ``_013804_`` and ``_026037_``. The ECO did not touch
them, and their connections are unchanged. The router's first pass reported 5
violations (4 M2 metal spacing, 1 V3 cut spacing), and its second pass cleared
them by moving short pieces of these two neighbours away from the new wiring
of two tapped nets. The new V3 of ``_003431_`` (which gained
``spare_78_nand2_1`` input A) lay 30 nm from a V3 of ``_013804_`` (34 nm is
the rule), and the new M2 of ``_003428_`` (which gained ``spare_77_nor2_1``
input B) at pin C of ``_087038_`` lay 26 nm end to end from the M2 of
``_026037_`` at pin B of the same cell (31 nm is the rule). These were found
by running the frozen check alone, which again counted 116
(``signoff run signoff/ardrossan16eco1.toml --only frozen -j 2``), and
comparing the NETS sections of the two final DEFs net by net.

4 New paths and slack against the base
======================================

The new paths are those through a net of the patch (``eco1_*``). ``make
CONFIG=ardrossan16eco1 new-paths`` times them at SS and FF on sign-off's
parasitics and Liberty, in a session of its own.

The ten worst new paths of each kind, from ``new_paths.txt``:

.. code-block:: text

   setup func SS
   u_config.req_stream_q              u_config.cfg_rsp_data[0]                   103.4
   u_tree.u_selector.square_parity    u_tree.u_selector.u_decision.allowed1[1]   248.0
   u_tree.u_selector.square_parity    u_tree.u_selector.u_decision.allowed1[0]   259.2
   u_config.req_valid_q               spare_82_flop                              349.7

   hold func FF
   u_tree.u_selector.square_has_rows  u_tree.u_selector.u_decision.allowed1[2]    35.2
   u_req_to_config.g_stages.valid_q[1] spare_27_flop                              43.3
   u_tree.u_selector.cap_forbid[1]    u_tree.u_selector.u_decision.allowed1[3]    56.8

The worst new setup path is the existing read multiplexer of the response
register, which now passes two spare gates before the moved D pin; it keeps
103.4 ps. The gate of the allowed set, from the square's parity through the
active bits' multiplexer, keeps 248.0 ps. The worst new hold path runs from
``square_has_rows`` through two spare gates into ``allowed1[2]``, at
+35.2 ps. None of the new paths needed a spare buffer for hold.

The table gives the block's slack before and after ECO 1.

==========================================  ==================  ==================
Figure                                      Base                ECO 1
==========================================  ==================  ==================
Setup slack, every mode, SS (ps)            +57.2               +57.2
Hold slack, every mode, FF (ps)             +12.2               +12.2
Worst new path, setup at SS (ps)            none                +103.4
Worst new path, hold at FF (ps)             none                +35.2
Clock mean arrival at SS / skew (ps)        271.9 / 27.4        271.9 / 27.4
Static drop (%)                             1.60                1.60
Power at the workload (mW)                  113.4               113.4
Synthesized cells                           63,615              63,714
Placed cells                                79,617              79,617
==========================================  ==================  ==================

The block's worst setup and hold paths are the base's: ECO 1 moved no cell
and touched no net on them.

5 Own checks
============

``make CONFIG=ardrossan16eco1 own-checks`` on the recorded run's report
passed all 13 checks (1 min 30 s): macro-pin slack, SLVT share, utilization
(on the base's placement, which ECO 1 keeps), clock, self-test with a fault
in each macro on the routed netlist, scan shift and capture on the routed
netlist, four-state on the patched RTL and the routed netlist, list loop and
the front unit bench and the variance case on the patched copy, and the spare
check against ``doc/spare_map16eco1.csv``, whose 65 used spares the DEF
matches. ``own-checks-bad`` fed each of the 11 bad inputs to its check and
every one failed on its own fault. The front unit's and the case bench's
mutant copies are taken from ``rtl/``, the base's RTL, since the patch does
not touch the lanes that they mutate.

The first call of the own checks failed macro-pin slack and clock: the
report of an ECO's run names the base's final DEF too, as the start of its
frozen check, and the own timing session refused a report with two final
DEFs. It now takes the DEF that it is given and still fails on one that the
report does not name (commit 0a060ce).

``make CONFIG=ardrossan16eco1 eco-case-bench`` replays the seven locked
cases, the variance case and ``edge_var`` on the patched copy, both seeds
each, and its bad cases (a changed record, CONTROL writes moved late, the
RTL without the gate) each fail on their fault. ``make
CONFIG=ardrossan16eco1 handoff`` built the views with the spare map (18 min),
and ``handoff-sdc-check`` and ``handoff-views-check`` passed on this run's
report: every endpoint of the 12 sessions within 1 ps of sign-off's slack.

6 Recorded run of the release commit
====================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran in a fresh clone
of commit 0a060ce with an empty build folder and an empty HOME, as a new
user would start it. It rebuilt the 8-lane block and the base from the RTL
to the GDS and signed both off, each with every own check passing, and then
stopped at the ECO's layout step:

.. code-block:: text

   SIGNOFF PASS ardrossan: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ardrossan16: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   spare-check        pass     9 s   build/ardrossan16/checks/own/spare-check.out
   stamp.py: missing input build/ardrossan16eco1/synth/ardrossan.sdc
   make[1]: *** [eco/eco.mk:52: build/ardrossan16eco1/flow/final.stamp] Error 1
   build/synth/ardrossan.v: OK
   build/flow/final.def: OK
   build/ardrossan16/synth/ardrossan.v: OK

The ECO stage stamped the SDC of the ECO's synthesis without depending on
that synthesis, which the project checkout had run by hand. Commit 94f1c87
makes the stage depend on it (``eco/eco.mk`` alone). The same clone was
fast-forwarded to 94f1c87 and ran ``make signoff
SIGNOFF_CONFIGS=ardrossan16eco1 SIGNOFF_FLAGS=--record``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 580 s
   PASS  mutants      2 of 2 items passed, 1977 s
   SIGNOFF PASS ardrossan16eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   spare-check        pass    12 s   build/ardrossan16eco1/checks/own/spare-check.out
   build/synth/ardrossan.v: OK
   build/flow/final.def: OK
   build/ardrossan16/synth/ardrossan.v: OK

All 13 own checks of the ECO'd block passed there, the spare check against
the map with the 65 used spares among them. The lock is not applicable in a
clone outside the project's tree, and the record check writes the rows
rather than judging them.

The clone's final DEFs equal those of the release runs by SHA-256 (8 lanes
d0f43e02..., which is release 1.0's; base d0dcc1eb...; ECO 1 109c7748...),
and its synthesized netlists too, so the release runs judged the layouts
that a clean checkout builds. The 8-lane netlist and DEF equal release
1.0's and the base's netlist release 1.1's (``make release-unchanged``).
The first call took 124 min at eight sign-off threads, and the ECO's
40 min at twelve.
