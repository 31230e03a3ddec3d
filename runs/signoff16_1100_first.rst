.. ============================================================================
.. signoff16_1100_first.rst
.. First whole sign-off of the 1.1 GHz grade
.. ============================================================================

====================================================================
Run signoff16_1100_first: first whole sign-off of the 1.1 GHz grade
====================================================================

1 Setup
=======

The grade was built from RTL to GDS by
``make CONFIG=ardrossan16_1100 gds timing`` (3 min 48 s) and signed off by
``signoff run signoff/ardrossan16_1100.toml --record -j 8`` in every mode and
corner (50 min 16 s). The sources and flow are those of commit 5e61643,
built on a clean build folder at commit 1ba477b. The flow is that of the
released blocks: scan flops swapped after the floorplan and stitched after
global placement into 12 chains with the 86 spare flops, the tree builder's
clock tree from the stated latencies with no useful skew, hold judged and
repaired after the tree at FF with those latencies in place, routing on M2
to M7, the ECO stage (empty for the grade) and the GDS merge. The grade's
limits have no die-area goal yet.

2 Result
========

Every check passed at the first whole run, so signoff/pending gains no row
for the grade.

.. code-block:: text

   PASS  slack        72 of 72 items passed, 1757 s
   PASS  ir           2 of 2 items passed, 2057 s
   PASS  routing      6 of 6 items passed, 2180 s
   PASS  mutants      2 of 2 items passed, 2687 s
   PASS  clocks       20 of 20 items passed, 2996 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ardrossan16_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check found no earlier row for the grade and wrote its 19
figures. The table compares the grade with the base of release 1.2 (run
``base16_release``).

==========================================  ===============  ===============
Figure                                      Base of 1.2      Grade
==========================================  ===============  ===============
Clock period (ps)                           1,000            909
Setup slack, worst mode, SS (ps)            +57.2            +48.1
Hold slack, worst mode, FF (ps)             +12.2            +9.6
Static drop, worst rail (%)                 1.60             1.68
Power at the workload (mW)                  113.4            124.6
Clock power (mW)                            7.24             7.93
Synthesized cells                           63,615           64,929
Placed cells                                79,617           82,951
SLVT share of placed cells                  0%               7.70%
Utilization at placement (%)                54.77            54.33
Die (um)                                    278.10 x 139.05  279.72 x 139.86
Scan chains (flops)                         1,565 or 1,566   1,574 or 1,575
Mean clock arrival at SS, sign-off (ps)     271.9            272.6
Clock skew (ps)                             27.4             27.9
Wire length (um)                            590,189          602,349
==========================================  ===============  ===============

The worst setup path at SS is stage 3 of the SSE accumulation
(``u_front.u_lanes.s2_sse[165]`` to ``acc_sse[5]``), whose tree takes 16
rows since the grade's patch, as the trial placement foresaw. It is the same
in func, mbist and capture. The worst hold path at FF is a scan link in the
tree selector (``setup4_level[1]`` to ``wb_bottom[37]``/SI) at +9.6 ps.
The ports without a register at their pin (design review, row F3) are not
among the worst ends. The sign-off report does not name them, so the project's
timing session on the sign-off's parasitics read the paths through each
(``make CONFIG=ardrossan16_1100 new-paths ECO_NETS=PORT``, func mode).

==================  ===================================  ==========  ==========  ==========
Port                Worst setup end                      Trial, SS   Routed, SS  Routed, FF
                                                                                 hold
==================  ===================================  ==========  ==========  ==========
``cand_ready``      ``u_front.u_egress.cand_data[53]``   +39.1       +64.8       +20.3
``dec_ready``       ``u_tree.u_egress.fifo[150]``        +69.0       +73.0       +18.5
``mbist_fail``      ``mbist_fail[10]``                   +267.8      +267.6      +44.0
==================  ===================================  ==========  ==========  ==========

The ``cand_ready`` tree gained 25.7 ps from the trial, which timed it with
ideal clocks and before the repairs that follow the clock tree. Port registers sit within 8.6 ps of the mean clock arrival,
against 45.45 ps allowed at 909 ps.

The drop rose by 0.08 points with the 10% more current of the logic and the
memories at 1.1 GHz. Its estimate at placement was 1.76% (run
``ir_estimate16_1100``), under the 1.8% that would have made the straps
denser.

3 Function, coverage and mutants
================================

The sign-off testbench ran its 12 runs on the grade's RTL (the base's RTL
with ECO 1's patches and the grade's patch), and the gate-level runs on the
synthesized and routed netlists from four start states each. Equivalence
proved the routed netlist equal to the synthesized one in all 18,895
register next states and 1,307 macro inputs, and the rtl check proved the
synthesized netlist against the RTL.

===================================  ==========  =========================================
Figure                               Bar         Grade
===================================  ==========  =========================================
Line coverage                        90%         100% (1,595 of 1,595)
Branch coverage                      90%         99.8% (615 of 616)
Mutants, all modules                 85%         93.3% (28 of 30, 3 proved equivalent)
Mutants, control logic               70%         90% (18 of 20, 2 proved equivalent)
===================================  ==========  =========================================

The one uncovered branch is ``partition_decision.sv`` line 44, as in the
patched copy of release 1.2. The survivors are those of the released blocks:
15 (the part builder's stage-2 clock-gate enable stuck at 1) and 19 (the
west self-test pipeline's first stage loading in reset) among all modules,
and 101 (a credit term of the decision egress) and 102 (the rate
estimator's start) in control logic. The grade's draw catches mutant 17 of
the base, the last lane's SUM row bit, because that row is now fed by the
shorter stage 2. At a release the sign-off command counts the design's own
testbench alone, which gives 27 of 30, as for the base.

4 Own checks
============

``make CONFIG=ardrossan16_1100 own-checks`` first failed five of its 14
checks. The netlist simulations (self-test with a fault in each macro, scan
shift, the four-state check) found no model for the SLVT cells, which the
released blocks do not use, and the macro-slack check found 1,270 macro pins
that differed from the sign-off's and a worst setup 91 ps better than the
sign-off's. The own timing session had read the 1.0 GHz SDC. It now reads the
SDC that the sign-off's session of the same mode and corner read, and the
simulations get SLVT twins of the kit's models (commit 15e9278). After that
every check passed in 5 min 0 s, and ``own-checks-bad`` saw each check fail
on its bad input (2 min 46 s).

========================  =========================================================
Check                     Result
========================  =========================================================
Macro-pin slack, SS       274.3 ps in, 456.0 ps out (at least 50 ps)
SLVT share                7.70% of 82,951 placed cells (at most 28%)
Utilization               54.33% at placement, within 1 point of 54%
Clock                     0 macro clock pins over 50 ps from the mean arrival
Self-test, routed         17 of 17 faults found on their own bit, done in 2,572
                          cycles
Scan shift, routed        12 chains, 1,574 or 1,575 flops, all pass
Scan capture              17 of 17 collars, 1,290 of 1,290 inputs shown
Four-state reset          RTL and routed netlist pass
List loop                 pass
Case benches              every case with both seeds, edge_var included
Spare check               86 clusters, 1,032 cells at their map positions,
                          farthest row point 18.76 um from a cluster (reach 20 um)
Floorplan                 outline, pin sides, orientations, keep-outs, chains
                          and layers pass (``make CONFIG=ardrossan16_1100 check-floorplan``)
========================  =========================================================

5 Not checked
=============

The memories have typical views only, so every figure on a path to or from
a macro is an estimate, as for the released blocks. The die-area goal is not
yet in the grade's limits, so the size of the outline was held by the
floorplan check alone.

6 Clean checkout
================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran in a fresh clone of commit
eff1964 with an empty HOME, and rebuilt and signed off the four blocks from
the RTL in 1 h 46 min 14 s. At that commit the grade's record rows were not
yet committed (they were at 046be25), so its record check failed for want of
a committed row; every figure that it wrote equals the recorded one.

======================  ==========================================  ===============
Block                   Sign-off                                    Own checks
======================  ==========================================  ===============
``ardrossan``           SIGNOFF PASS, 28 passed                     12 of 12 pass
``ardrossan16``         SIGNOFF PASS, 28 passed                     13 of 13 pass
``ardrossan16eco1``     SIGNOFF PASS, 29 passed                     14 of 14 pass
``ardrossan16_1100``    SIGNOFF FAIL, 27 passed, failed: record     14 of 14 pass
======================  ==========================================  ===============

``make release-unchanged`` then gave all five hashes (release 1.0's netlist
and DEF, release 1.1's netlist, release 1.2's two final DEFs), and
``release-unchanged-bad`` rejected a changed DEF.

The same clone, brought to commit 1318ace (records, documents and CI only),
ran ``make signoff-config CONFIG=ardrossan16_1100`` again in 26 min 27 s:
SIGNOFF PASS, 28 passed, with the record check 21 of 21 against the
committed rows, and its 14 own checks passed. Synthesis ran again there,
because the make step had rewritten the grade's patched copy of the sources
after a script changed, and gave the same netlist, whose layout stages were
then skipped by their content stamps. Since commit 05a1a12 synthesis too is
redone only on a change of its inputs' content.
