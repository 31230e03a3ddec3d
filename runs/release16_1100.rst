.. ============================================================================
.. release16_1100.rst
.. Release 1.3 sign-off of the 1.1 GHz grade
.. ============================================================================

=================================================================
Release 1.3: the 1.1 GHz grade (run signoff16_1100_release)
=================================================================

1 Setup
=======

Release 1.3 is the layout of ``ardrossan16_1100``, the 16-lane block at
909 ps. Its RTL is the grade's frozen RTL of commit 5e61643 (release 1.2's
patched RTL with the grade's patch), and its flow is that of run
``signoff16_1100_first``. Since that run the grade's locked limits gained
the outline goal, ``die_area_um2`` at most 39,122, from the RTL freeze
record; the project's copy equals the lock and ``signoff lock`` passes
(LOCK PASS, 45 files).

The project checkout's build folder started from a copy of the build
folder of the clean clone recorded in run ``signoff16_1100_first``, section
6 (built at eff1964, the grade again at 1318ace). ``make
CONFIG=ardrossan16_1100 gds timing`` at commit 71aae1e synthesized the grade
again, since that folder had no synthesis stamp yet, and got the same
netlist (SHA-256 210c77be...). Every layout stage then found its inputs
unchanged by their content stamps, so the final DEF is the layout of the
first whole run (SHA-256 3ca8dc4e...). The release run was ``signoff run
signoff/ardrossan16_1100.toml --release -j 8`` in the project checkout at
71aae1e, and took 21 min 54 s. Section 10 rebuilds everything from a fresh
clone of the release commit.

2 Verdict of the release run
============================

The release run ended SIGNOFF PASS with the release bars: 29 checks passed,
the lock, goals and record checks among them, and five had nothing to judge.
No check failed, so signoff/pending gains no row.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        72 of 72 items passed, 730 s
   PASS  ir           2 of 2 items passed, 1016 s
   PASS  drc          3 of 3 items passed, 1181 s
   PASS  clocks       20 of 20 items passed, 1291 s
   PASS  mutants      2 of 2 items passed, 1305 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ardrossan16_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals check read the outline goal: ``die_area_um2`` 39,122 (39,121.6
um2) against at most 39,122, with the interval of 3,330 cycles (at most
3,400), 16 lanes, decision latency 48 (96), list loop 8 (40) and self-test
2,572 cycles (15,999). The record check compared the run's 19 main figures
with the rows that the first whole run wrote: all 21 items within 2%, every
figure equal.

3 Figures
=========

The next table gives the figures of the release run beside the base of
release 1.2 (run ``base16_release``).

==========================================  ================  =================
Figure                                      Base of 1.2       Grade, release 1.3
==========================================  ================  =================
Clock period (ps)                           1,000             909
Setup slack, worst mode, SS (ps)            +57.2             +48.1
Hold slack, worst mode, FF (ps)             +12.2             +9.6
Clock skew, sign-off (ps)                   27.4              27.9
Mean clock arrival, SS, sign-off (ps)       271.9             272.6
Static drop, VDD / VSS                      1.60%             1.68% / 1.66%
Power at the workload (mW)                  113.4             124.6
Of which clock / leakage (mW)               7.24 / 2.22       7.93 / 2.30
Synthesized cells                           63,615            64,929
Placed cells                                79,617            82,951
SLVT share of placed cells                  0%                7.70%
Utilization at placement (%)                54.77             54.33
Die (um)                                    278.10 x 139.05   279.72 x 139.86
Die area (um2), goal                        38,670            39,122
Scan chains (flops)                         1,565 or 1,566    1,574 or 1,575
Wire length (um)                            590,189           602,349
Routing and DRC violations                  0                 0
Line / branch coverage                      99.9% / 99.7%     100% / 99.8%
Mutants at the release, all modules         27 of 30          27 of 30
==========================================  ================  =================

Equivalence proved the routed netlist equal to the synthesized one in all
18,895 register next states, 18,813 clocks and resets, 149 outputs and
1,307 macro inputs. The rtl check proved the synthesized netlist against the
grade's RTL, 8 of 57,977 compare points resting on 20,000 random cycles
(bits of the 64x64 variance's partial product ``p01``).
At a release the sign-off command counts the design's own testbench alone:
mutant 17, which the grade's draw catches with the case testbench, counts
as a survivor here, so the draw gives 27 of 30 (bar 26), with survivors 15,
17 and 19, and 18 of 20 in control logic with survivors 101 and 102.

4 Worst setup paths at SS
=========================

``make worst-paths CONFIG=ardrossan16_1100`` reads the sign-off's Liberty
files and SPEF of each mode and corner in an OpenSTA session of its own and
lists the ten worst paths, one an endpoint (3 min 22 s). func, mbist and
capture have the same ten paths, with the same slack.

======================================================  ======================================================  ======  ==================================
Start                                                   End                                                     Slack   Path
======================================================  ======================================================  ======  ==================================
``u_front.u_lanes.s2_sse[165]``                         ``u_front.u_lanes.acc_sse[5]``                          48.1    stage 3, SSE accumulation
``u_front.u_lanes.s2_sse[113]``                         ``u_front.u_lanes.acc_sse[13]``                         49.8    stage 3, SSE accumulation
``u_front.u_lanes.s2_sse[206]``                         ``u_front.u_lanes.acc_sse[6]``                          50.4    stage 3, SSE accumulation
``u_front.u_lanes.s1_magnitude[69]``                    ``u_front.u_lanes.s2_sad[5]``                           56.7    stage 2, SAD row
``u_tree.u_selector.u_builder.tag_2[1]``                ``u_tree.u_selector.u_builder.part32_sad[16]``          58.6    part builder, 32x32 SAD sum
``u_tree.u_selector.u_builder.tag_2[1]``                ``u_tree.u_selector.u_builder.top32_sad[16]``           60.8    part builder, 32x32 SAD sum
``u_tree.u_selector.u_builder.tag_2[1]``                ``u_tree.u_selector.u_builder.part32_sad[17]``          62.0    part builder, next bit
``u_front.u_lanes.s1_carry[0]``                         ``u_front.u_lanes.s2_sum[5]``                           62.4    stage 2, SUM row
``u_front.u_lanes.s2_sse[89]``                          ``u_front.u_lanes.acc_sse[9]``                          63.3    stage 3, SSE accumulation
``u_tree.u_selector.batch_select[1]``                   ``u_tree.u_selector.u_builder.top_sse_1[21]``           64.4    part builder, SSE select
======================================================  ======================================================  ======  ==================================

In shift mode every one of the ten worst paths starts at ``dec_ready``,
whose budget counts at the 5 ns shift period, and ends in the decision
egress FIFO (``u_tree.u_egress.fifo[150]`` at +2,565.5 ps, then
``fifo[167]``, ``fifo[169]``, ``fifo[173]``, ``fifo[164]``,
``fifo_count[2]``, ``fifo[154]``, ``fifo[155]``, ``fifo[152]`` and
``fifo[172]`` up to +2,576.5 ps).

The worst path runs from the stage-2 SSE row register through stage 3 of the
lane reduction into the SSE accumulator. It reads, in part:

.. code-block:: text

   Startpoint: u_front.u_lanes.s2_sse[165]$_DFF_P_
   Endpoint: u_front.u_lanes.acc_sse[5]$_DFF_P_
      0.2957    0.2957   clock network delay (propagated)
      0.1135    0.4092 v u_front.u_lanes.s2_sse[165]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      0.0462    0.5249 v _082471_/SN (FAx1_ASAP7_75t_R)
      0.0445    0.6383 v _082473_/SN (FAx1_ASAP7_75t_R)
      0.0332    0.7343 v _096195_/SN (FAx1_ASAP7_75t_R)
      0.1006    0.8716 v _112825_/SN (FAx1_ASAP7_75t_R)
      0.0458    0.9886 v _114049_/SN (FAx1_ASAP7_75t_R)
      0.0720    1.0606 ^ _114424_/SN (FAx1_ASAP7_75t_R)
      0.2525    1.1615   clock network delay (propagated)
                0.0481   slack (MET)

Causes. The grade's patch ends stage 2 one carry-save level earlier, so
stage 3 reduces 16 rows for the SSE and takes the level that stage 2 gave up
(specification, section 12.2). The worst path crosses six full adders, all
RVT, and the launching register is clocked 43.2 ps after the capturing one
(24.9 ps after the reconvergence credit). The stage-2 SAD path is of the
same kind, five RVT full adders deep, launched 44.5 ps after its capture. The part-builder
paths run through repair buffers and OA332 gates, most of them already SLVT
or LVT, from the tag register's decode into the 32x32 sum.

What would be tried next, in order, if margin were wanted: bring the
stage-2 row registers' clock earlier by a buffer on their leaf nets (they
launch about 43 ps after the accumulators capture), after reading the slack
of the stage-1 paths that end at them; move the six RVT full adders of each
stage-3 path to LVT or SLVT in the ECO stage, which needs no new routing and
would be judged by the sign-off slack and the leakage at the workload; and
only then move one row of the SSE tree from stage 3 back to stage 2, which
would break the RTL freeze.

5 Worst hold paths at FF
========================

All four modes have the ten paths below, with the same slack, and every one
ends at a scan input (SI). The worst is +9.6 ps; at SS it is +28.1 ps, at TT
+20.1 ps.

======================================================  ======================================================  ====  ======
Start                                                   End                                                     Pin   Slack
======================================================  ======================================================  ====  ======
``u_tree.u_selector.setup4_level[1]``                   ``u_tree.u_selector.wb_bottom[37]``                     SI    9.6
``u_context.u_mvlist.wb_stage_bottom[19]``              ``u_tree.u_selector.wb_right[44]``                      SI    10.6
``u_context.u_mvlist.wb_stage_right[34]``               ``u_tree.u_selector.wb_bottom[28]``                     SI    11.3
``u_context.u_mvlist.wb_stage_right[28]``               ``u_tree.u_selector.wb_bottom[0]``                      SI    11.3
``u_context.u_mvlist.bottom_word[284]``                 ``u_tree.u_selector.wb_bottom[38]``                     SI    11.5
``u_context.u_mvlist.wb_stage_right[46]``               ``u_tree.u_selector.u_decision.index2[1]``              SI    11.5
``u_context.u_mvlist.wb_stage_bottom[41]``              ``u_tree.u_selector.wb_bottom[31]``                     SI    11.6
``u_tree.u_selector.u_builder.run32_sse[17]``           ``u_tree.u_selector.u_variance32.sse1[14]``             SI    11.7
``u_context.u_mvlist.wb_stage_bottom[39]``              ``u_tree.u_selector.wb_bottom[39]``                     SI    11.7
``u_mbist.fail_q[16]``                                  ``u_tree.u_selector.u_decision.rate_hi1[0]``            SI    11.8
======================================================  ======================================================  ====  ======

The worst reads:

.. code-block:: text

   Startpoint: u_tree.u_selector.setup4_level[1]$_DFFE_PP_
   Endpoint: u_tree.u_selector.wb_bottom[37]$_DFFE_PP_
      0.1514    0.1514   clock network delay (propagated)
      0.0424    0.1938 v u_tree.u_selector.setup4_level[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
      0.0001    0.1940 v u_tree.u_selector.wb_bottom[37]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
      0.1732    0.1732   clock network delay (propagated)
      0.0080    0.1812   clock uncertainty
     -0.0034    0.1777   clock reconvergence pessimism
      0.0066    0.1843   library hold time
                0.0096   slack (MET)

Causes. Each is a scan-chain link, the inverted output of one scan flop
wired straight to the scan input of the next, which the functional modes
time too. The chains are stitched by location, so a link can join two flops
on different leaves of the tree: here the capturing flops of the tree
selector's write-back registers are clocked 18 to 28 ps after their
launching neighbours in the MV list and the tree selector. The flow repairs
hold to 15 ps with the router's extraction at SS and FF together, which on
the released blocks read about 3 ps more hold than the sign-off's. These are the grade's least
margins of any kind, met, and not mended.

What would be tried next, in order, if margin were wanted: an ECO round with
a hold target of 20 ps on the sign-off's own parasitics
(``ECO_HOLD_MARGIN=20``), which places a delay cell on each scan link below
it, where the shift paths have 2.5 ns of setup to spare; or stitching the
chains by leaf of the clock tree as well as by location, which would change
the scan order and needs a new layout.

6 Ports without a register at their pin
=======================================

``make port-paths CONFIG=ardrossan16_1100`` (new with this release) times
the paths through ``cand_ready``, ``dec_ready`` and the ``mbist_fail`` bits
in every mode from the sign-off's parasitics, the worst setup path at SS and
hold path at FF, in a session of its own for each port, mode and corner
(24 sessions, 10 min 29 s at four side by side). A name that matches no
net stops its session, and a mode with no path through a matched port fails
the table, which asks for one path each. Given ``PORT_NETS=no_such_port``,
both sessions stopped with "no net matches no_such_port" and make failed, as
it should; the second way of failing was not tried.

==================  ========  ======================================  =========  =========
Port                Mode      Worst setup end                         Setup, SS  Hold, FF
==================  ========  ======================================  =========  =========
``cand_ready``      func      ``u_front.u_egress.cand_data[53]``      +64.8      +20.3
``cand_ready``      mbist     ``u_front.u_egress.cand_data[53]``      +64.8      +20.3
``cand_ready``      capture   ``u_front.u_egress.cand_data[53]``      +152.7     +21.3
``cand_ready``      shift     ``u_front.u_egress.cand_data[53]``      +2,607.3   +21.3
``dec_ready``       func      ``u_tree.u_egress.fifo[150]``           +73.0      +18.5
``dec_ready``       mbist     ``u_tree.u_egress.fifo[150]``           +73.0      +18.5
``dec_ready``       capture   ``u_tree.u_egress.fifo[150]``           +110.9     +19.5
``dec_ready``       shift     ``u_tree.u_egress.fifo[150]``           +2,565.5   +19.5
``mbist_fail``      func      ``mbist_fail[10]``                      +267.6     +44.0
``mbist_fail``      mbist     ``mbist_fail[10]``                      +267.6     +44.0
``mbist_fail``      capture   ``mbist_fail[10]``                      +302.5     +43.0
``mbist_fail``      shift     ``mbist_fail[10]``                      +2,757.1   +43.0
==================  ========  ======================================  =========  =========

The hold paths end at ``u_front.u_egress.cand_valid`` (``cand_ready``),
``u_tree.u_egress.dec_valid`` (``dec_ready``) and ``mbist_fail[11]``. The
figures in func equal those of the first whole run. Capture times the ready
inputs with its own budget of 40% of the period, and shift at 5 ns. None of
the three is among the block's worst ends in any mode.

7 Own checks
============

``make CONFIG=ardrossan16_1100 own-checks`` passed all 14 checks on the
release run's report and layout (2 min 25 s), and ``own-checks-bad`` saw
each of its 12 checks fail on its bad input (55 s).

========================  =========================================================
Check                     Result
========================  =========================================================
Macro-pin slack, SS       274.3 ps in, 456.0 ps out, 0 of 2,390 pins under 50 ps
SLVT share                7.70% of 82,951 placed cells (at most 28%)
Utilization               54.33% at placement, within 1 point of 54%; 56.05%
                          repaired, 60.68% routed
Clock                     mean register arrival 272.5 / 199.9 / 160.0 ps at SS /
                          TT / FF, register skew 25.9 / 26.0 / 27.9 ps, 0 macro
                          clock pins over 50 ps from the mean
Self-test, routed         17 of 17 faults found on their own bit, done in 2,572
                          cycles
Scan shift, routed        12 chains, 1,574 or 1,575 flops, all pass
Scan capture              17 of 17 collars, 1,290 of 1,290 inputs shown
Four-state reset          RTL and routed netlist pass
List loop                 pass
Front unit bench          pass
Case benches              every case with both seeds, variance and edge_var
Spare check               86 clusters, 1,032 cells at their map positions,
                          farthest row point 18.76 um from a cluster (reach 20 um)
========================  =========================================================

``make CONFIG=ardrossan16_1100 check-floorplan`` passed the outline, pin
sides, orientations, keep-outs, chains and layers in 4 s.

8 Hand-off
==========

``make CONFIG=ardrossan16_1100 handoff`` built the views under
``build/ardrossan16_1100/handoff`` in 7 min 0 s at four threads: GDS, LEF,
Liberty at SS, TT and FF (each in a session of its own corner), the routed
netlist, SPEF at each corner as sign-off extracts it, the four mode SDCs at
909 ps (5 ns in shift) and the spare map. It wrote the grade's own pin list,
*Ardrossan-MD pin list of the 1.1 GHz grade*, from its final DEF and LEF
(325 signal pins and 2 supply pins, LEF and DEF agree, every pin on its
interface's edge), and the GDS check passed: top cell ``ardrossan``, 327 pin
labels, 17 macros as references of 3 cells placed as the DEF and the MBIST
group map of *Ardrossan-MD integration notes at 16 lanes* give. The views'
worst slack, written in their sessions, was +48.0 / +170.2 / +221.5 ps setup
and +28.1 / +20.2 / +9.7 ps hold at SS / TT / FF. The bad cases of both
checks were each rejected for their own fault (34 s): a copy of the group
map that gives the rate table the wrong macro, a GDS with the
``mbist_done`` label renamed, a DEF with ``dec_data[0]`` moved to the west
edge and a LEF with ``clk`` on M4.

``make CONFIG=ardrossan16_1100 handoff-sdc-check`` read each mode's SDC at
each corner in a fresh OpenSTA session with the kit's Liberty, the macros'
Liberty, the hand-off netlist and SPEF (12 sessions): every endpoint (36,268
in func, 36,286 in mbist, 39,053 in capture and shift) came within 0.004 ps
of the sign-off's slack, and each session's
mean clock arrival equalled the sign-off's. ``handoff-views-check`` put each
Liberty view in a wrapper with the BUFx4 driver at every input and the
budgets from the stated arrivals: no port is negative at any corner. Against
the flat sign-off, the views read the ``in_side`` hold up to 4.15 ps better
(SS; 3.37 at TT, 2.89 at FF) and the ready inputs up to 4.90 ps worse in
setup and 8.12 ps worse in hold. Both checks took 4 min 46 s, and their bad
cases, a budget tightened by 20 ps and budgets counted from the clock edge,
were each rejected for their own fault (58 s).

The port slack left at each interface in func is in *Ardrossan-MD
integration notes at 16 lanes*, section 11.3, from the same port sessions
with groups of port nets.

9 Not checked
=============

The memories have typical views only, so every figure on a path to or from
a macro is an estimate, as for the released blocks, and they are black boxes
in the GDS. The grade's RTL was not changed for this release, so the bench,
coverage, equivalence and mutant figures are those of the frozen RTL. The
worst paths and port paths are read from the sign-off's parasitics in the
project's own OpenSTA sessions, whose worst figures equal the sign-off's.

10 Clean checkout
=================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran once, uninterrupted, in a
fresh clone of the release commit 6ba4acf with an empty build folder and an
empty HOME, alone on the machine. It rebuilt the four blocks from the RTL to
the GDS, signed each off, ran every own check of each, and then ``make
release-unchanged`` and its bad case, in 1 h 44 min 3 s, and exited 0. The
clone lay beside the project checkout, so the lock check had the lock to
compare and passed for each block.

.. code-block:: text

   SIGNOFF PASS ardrossan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ardrossan16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ardrossan16eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ardrossan16_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   build/synth/ardrossan.v: OK
   build/flow/final.def: OK
   build/ardrossan16/synth/ardrossan.v: OK
   build/ardrossan16/flow/final.def: OK
   build/ardrossan16eco1/flow/final.def: OK
   build/ardrossan16_1100/synth/ardrossan.v: OK
   build/ardrossan16_1100/flow/final.def: OK
   build/checks/release_bad/final.def: FAILED
   changed DEF rejected as expected

======================  ==========================================  ===============
Block                   Sign-off                                    Own checks
======================  ==========================================  ===============
``ardrossan``           SIGNOFF PASS, 29 passed                     12 of 12 pass
``ardrossan16``         SIGNOFF PASS, 29 passed                     13 of 13 pass
``ardrossan16eco1``     SIGNOFF PASS, 30 passed                     14 of 14 pass
``ardrossan16_1100``    SIGNOFF PASS, 29 passed                     14 of 14 pass
======================  ==========================================  ===============

Each block's record check passed 21 of 21 against the committed rows. The
release hashes held all seven files: release 1.0's 8-lane netlist and DEF,
release 1.1's base netlist, release 1.2's final DEFs of the base and of the
ECO'd block, and release 1.3's netlist and final DEF of the grade, so the
clean checkout builds the grade's layout of the release run byte for byte.
The grade's figures there equal those of the release run and of this
record: setup +48.1 ps, hold +9.6 ps, drop 1.68%, 82,951 cells, die area
39,121.6 um2, macro-pin slack 274.3 ps in and 456.0 ps out, SLVT 7.70%.
Without ``--release`` the mutant check counts the case testbench too, so the
grade's draw gave 28 of 30 there. The base's own macro-slack check gave
411.3 ps in and 524.1 ps out, as in run ``signoff_clean_eff1964``.
