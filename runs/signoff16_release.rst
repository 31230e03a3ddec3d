.. ============================================================================
.. signoff16_release.rst
.. Release 1.1 sign-off of the 16-lane derivative
.. ============================================================================

======================================================
Run signoff16_release: release 1.1 at 16 lanes
======================================================

1 Setup
=======

Release 1.1 is the layout of commit eab8513 at 16 lanes. Its RTL is the
derivative's frozen RTL of commit 951ad62, and its flow is that of runs
``signoff16_first`` and ``signoff_both``: ``make CONFIG=ardrossan16 gds
timing`` at eab8513 found every stage's inputs unchanged, and the final DEF
is the same file (SHA-256 955a366b...). Since those runs, the derivative's
locked limits gained the outline goal, both sign-off configurations hold the
size check to 1.0 times the ceiling, and both run the variance case as an
extra bench.

Two runs were made, because the sign-off command takes ``--release`` and
``--record`` only in separate calls, as for release 1.0:

* the release run, ``signoff run signoff/ardrossan16.toml --release -j 6``
  in the project checkout at eab8513 (52 minutes);
* the recorded run, ``make signoff SIGNOFF_FLAGS=--record`` in a fresh
  clone of eab8513 with an empty build folder and an empty HOME, as a new
  user would start it (section 4).

The release run's report folder was copied aside when it ended. A second
call of the command in the same folder emptied it a moment later and was
stopped before it ran a check, and the copy was put back. The worst paths of
sections 5 and 6 come from ``make worst-paths CONFIG=ardrossan16`` on that
copy.

2 Verdict of the release run
============================

The release run ended SIGNOFF PASS with the release bars: 29 checks passed,
the lock, goals and record checks among them, and five had nothing to judge.

.. code-block:: text

   PASS  slack        72 of 72 items passed, 1953 s
   PASS  ir           2 of 2 items passed, 1885 s
   PASS  mutants      2 of 2 items passed, 2968 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ardrossan16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals check read the outline that joined the limits: ``die_area_um2``
38,670 (38,669.8 um2) against at most 38,670, with the interval of 3,330
cycles (at most 3,400), 16 lanes, decision latency 48 (96), list loop 8 (40)
and self-test 2,572 cycles (15,999).

3 Figures
=========

The next table gives the figures of the release run beside release 1.0.

========================================  ==================  =====================  =====================
Figure                                    Target              16 lanes (1.1)         8 lanes (1.0)
========================================  ==================  =====================  =====================
Superblock interval (cycles)              3,400 / 6,728       3,330                  6,658
Decision latency (cycles)                 96                  48                     49
List loop (cycles)                        40                  8                      8
Self-test (cycles)                        16,000              2,572                  2,572
Synthesized cells                         100,000             63,615                 62,362
Cells counted by the size check           100,000             63,452                 62,222
Setup slack at SS, func (ps)              0                   +54.2                  +64.0
Setup slack at SS, shift (ps)             0                   +2,507.0               +2,515.4
Hold slack at FF (ps)                     0                   +12.1                  +11.4
Clock insertion / skew, SS (ps)           sign-off bounds     250.5 / 37.9           262.5 / 31.7
Static drop, worst rail                   2%                  1.54% (10.7 mV)        1.58% (11.1 mV)
Power at the workload (mW)                none                112.1                  110.2
Die (um)                                  38,670 um2          278.10 x 139.05        276.48 x 138.24
Routed cells, taps and fill aside         none                78,302                 76,205
Coverage, lines / branches                90%                 99.9% / 99.7%          99.6% / 99.4%
Mutants at the release, all / control     26 of 30, 14 of 20  27 of 30, 18 of 20     28 of 30, 17 of 20
Router violations, DRC, LVS               none                0, pass, pass          0, pass, pass
========================================  ==================  =====================  =====================

At a release the sign-off command counts mutants with the design's own
testbench alone. With the extra bench, which the other runs count, 28 of 30
are caught at 16 lanes (section 7).

4 Recorded make signoff from a clean checkout
=============================================

The repository was cloned fresh at commit eab8513 into an empty folder, and
``make signoff SIGNOFF_FLAGS=--record`` was started with an empty HOME and
the machine's environment, as a new user would. It built the 8-lane block
from the RTL to the GDS, ran its whole sign-off and own checks, did the same
for the derivative, and compared the 8-lane netlist and final DEF with
release 1.0's hashes. The whole call took 98 minutes at 8 threads, beside
the release run for its first half. Its log ends as below.

.. code-block:: text

   SIGNOFF PASS ardrossan: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   ...
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_superblock_cycles=3330 bench_lanes=16 bench_decision_latency_cycles=48
     bench_list_latency_cycles=8 bench_cycles=22231 bench_mbist_cycles=2572 synth_cells=63615
     die_area_um2=38670 core_area_um2=37478 cell_area_um2=12884 wire_length_um=5.8964e+05
     power_mw=112.1 period_ns=1 setup_slack_ns=0.054191 hold_slack_ns=0.012056
     timed_endpoints=1.4962e+05 exceptions=1 excepted_endpoints=0
     superblock_interval_excess_cycles=-70
   SIGNOFF PASS ardrossan16: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   macro-slack        pass     1 s   build/ardrossan16/checks/own/macro-slack.out
   ...
   case-bench         pass    18 s   build/ardrossan16/checks/own/case-bench.out
   sha256sum --check runs/release_1_0.sha256
   build/synth/ardrossan.v: OK
   build/flow/final.def: OK

Both lane counts ended SIGNOFF PASS, and all twelve own checks of each lane
count passed (macro slack, SLVT share, utilization, clock, self-test on the
routed netlist, scan shift and capture, both four-state checks, list loop,
front unit bench and case bench). The lock check has no lock to compare in a
clone, and ``signoff lock`` in the project checkout passes. The derivative's
netlist and final DEF are byte-equal to those of the release run, and its
figures are the release run's. The 8-lane netlist and DEF equal release
1.0's, and its sign-off under the configuration of eab8513 gave release
1.0's figures (setup +64.0 ps, hold +11.4 ps, drop 1.58%) with the size
check at 62,222 cells against at most 100,000. The record rewrote the rows
of both lane counts in ``runs/signoff.csv`` with the values that they
already held, so the file did not change.

The case-bench own check ran in Verilator at eab8513. Commit 8a95fba moved
it to the project's simulator command, where it passes with the same cycle
counts at both lane counts and still rejects both bad cases.

5 Worst setup paths at SS
=========================

``make worst-paths`` reads the sign-off's Liberty files and SPEF of each mode
and corner in an OpenSTA session of its own and lists the ten worst paths, one
an endpoint. Its first five in every mode equal the five of the sign-off's own
reports. func, mbist and capture have the same ten paths, with the same
slack.

======================================================  ==========================================  ======  ==================================
Start                                                   End                                         Slack   Path
======================================================  ==========================================  ======  ==================================
``u_front.u_lanes.s1_magnitude[45]``                    ``u_front.u_lanes.s2_sad[5]``               54.2    lane 5 magnitude, SAD row bit 5
``u_front.u_lanes.s1_magnitude[37]``                    ``u_front.u_lanes.s2_sse[8]``               57.4    lane 4 magnitude, SSE row
``u_front.u_lanes.s1_magnitude[54]``                    ``u_front.u_lanes.s2_sse[48]``              58.3    lane 6 magnitude, SSE row
``u_tree.u_selector.u_variance16.mag1[8]``              ``u_tree.u_selector.u_variance16.p01[11]``  60.2    16x16 variance, partial product
``u_front.u_lanes.s1_magnitude[18]``                    ``u_front.u_lanes.s2_sse[6]``               60.4    lane 2 magnitude, SSE row
``u_front.u_lanes.s1_magnitude[93]``                    ``u_front.u_lanes.s2_sse[86]``              61.2    lane 11 magnitude, SSE row
``u_tree.u_selector.u_variance16.mag1[8]``              ``u_tree.u_selector.u_variance16.p01[10]``  63.7    as the fourth, next bit
``u_front.u_lanes.s1_carry[7]``                         ``u_front.u_lanes.s2_sum[7]``               63.9    lane 7 carry, SUM row
``u_front.u_lanes.s1_magnitude[36]``                    ``u_front.u_lanes.s2_sad[4]``               63.9    lane 4 magnitude, SAD row bit 4
``u_front.u_lanes.s1_magnitude[67]``                    ``u_front.u_lanes.s2_sse[50]``              66.3    lane 8 magnitude, SSE row
======================================================  ==========================================  ======  ==================================

In shift mode every one of the ten worst paths starts at ``dec_ready``, whose
budget counts at the 5 ns shift period, and ends in the decision egress
(``u_tree.u_egress.dec_data[19]`` at +2,507.0 ps, then ``dec_data[40]``,
``fifo[99]``, ``fifo[101]``, ``fifo[98]``, ``fifo[97]``, ``fifo[104]``,
``dec_data[28]``, ``fifo[95]`` and ``dec_data[51]`` up to +2,509.9 ps).

The worst path runs from the stage-1 magnitude of lane 5 through the lane
reduction to the stage-2 SAD row register. It reads, in part:

.. code-block:: text

   Startpoint: u_front.u_lanes.s1_magnitude[45]$_DFF_P_
   Endpoint: u_front.u_lanes.s2_sad[5]$_DFF_P_
      0.2743    0.2743   clock network delay (propagated)
      0.1084    0.3827 ^ u_front.u_lanes.s1_magnitude[45]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      0.1345    0.6008 v _082121_/SN (FAx1_ASAP7_75t_R)
      0.0351    0.6991 v _096073_/SN (FAx1_ASAP7_75t_L)
      0.0486    0.8169 v _104579_/SN (FAx1_ASAP7_75t_R)
      0.0465    0.9340 v _109233_/SN (FAx1_ASAP7_75t_R)
      0.0349    1.0303 v _109234_/SN (FAx1_ASAP7_75t_R)
      0.0339    1.1237 ^ _111040_/SN (FAx1_ASAP7_75t_R)
      0.2305    1.2305   clock network delay (propagated)
                0.0542   slack (MET)

The cause is the depth of the reduction: at 16 lanes each statistic reduces
16 rows in stage 2 with six carry-save levels, against four at 8 lanes, and
the path crosses all six full adders, five of them RVT. The capture register
is also clocked 43.8 ps before the launching one. The next steps for margin,
in order: move the six full adders of each such path to LVT or SLVT in the
ECO stage, which needs no new routing and would be judged by the sign-off
slack at SS and the leakage at the workload (the block has 0% SLVT against
the 28% allowed); delay the clock of the stage-2 row registers, which feed
only the accumulators, by a buffer on their leaf nets; and, only if both fall
short, end stage 2 one carry-save level earlier in the RTL, which would undo
the RTL freeze.

6 Worst hold paths at FF
========================

func and mbist have the ten paths below. capture and shift have the same
slack on them but for ``in_side[13]``, and in its place the scan link from
``u_tree.u_grid.u_bank_s1_q0.expect_one_q[0]`` to
``u_tree.u_grid.u_bank_s1_q1.bypass_q[45]`` (+13.2 ps). The worst is
+12.1 ps in func and mbist and +12.2 ps in capture and shift.

======================================================  ======================================================  ====  ======
Start                                                   End                                                     Pin   Slack
======================================================  ======================================================  ====  ======
``in_side[10]``                                         ``u_front.u_ingress.side_q[10]``                        D     12.1
``u_front.u_current.delay_candidate[5]``                ``u_config.req_wdata_q[6]``                             SI    12.2
``u_front.u_current.wdata_q[88]``                       ``u_front.u_current.delay_prediction[59]``              SI    13.1
``u_tree.u_selector.u_decision.index3[3]``              ``u_tree.u_selector.wb_right[12]``                      SI    13.2
``u_tree.u_selector.u_variance32.carry_hi3[21]``        ``u_tree.u_selector.u_variance32.p12[6]``               SI    13.5
``u_front.u_current.delay_beat[7]``                     ``u_req_to_config.g_stages.data_q[1][2]``               SI    13.6
``u_tree.u_selector.u_variance32.carry_hi3[35]``        ``u_tree.u_selector.u_variance32.square4[22]``          SI    13.7
``u_tree.u_selector.u_decision.digit0[197]``            ``u_tree.u_selector.u_decision.rate_hi1[4]``            SI    13.7
``u_config.g_stream[0].g_word[25].u_word.value[7]``     ``u_config.g_stream[1].g_word[22].u_word.value[5]``     SI    13.7
``in_side[13]``                                         ``u_front.u_ingress.side_q[13]``                        D     13.7
======================================================  ======================================================  ====  ======

The worst is the input register of ``in_side[10]``. The port's hold budget
of 0 ps counts from the early clock arrival of the reference register
(135.6 ps at FF), the input register is clocked at 157.3 ps, 21.7 ps later,
and the two BUFx4 hold buffers that repair placed on the input leave
12.1 ps after the 8 ps of hold uncertainty. The other eight are scan-chain links, the
inverted output of one scan flop into the scan input of the next, which the
functional modes time too. The flow repairs hold to 15 ps with the router's
extraction, which reads about 3 ps more hold than the sign-off's. The next
step for margin is an ECO round with a hold target of 20 ps on the sign-off's
own parasitics (``ECO_HOLD_MARGIN``), with a delay cell on each scan link
below it, where the shift paths have 2.5 ns of setup to spare.

7 Variance case and mutants
===========================

The variance case (design review, row D7) ran in the case testbench with two
seeds at each lane count, as an extra bench of both sign-off configurations
and among the own checks. In the run of coverage and mutants at eab8513's
configuration (``signoff run ... --only bench,coverage,mutants``), it caught
survivor 17 of the 16-lane draw, the last lane's SUM row bit, in its first
seed, which makes 28 of 30 at 16 lanes. It shows none of the other
survivors, and none was expected: survivor 15 is a clock-gate enable stuck
at 1 in the part builder, survivor 19 the first stage of the west self-test
pipeline loading in reset, and control survivors 101 and 102 are a credit
term of the decision egress and the rate estimator's start, none of which
depends on a variance. It adds no line or branch to the coverage, which
stays at 99.9% and 99.7%.

========================  ==================  ==================  ==================
Draw                      8 lanes, all        16 lanes, all       16 lanes, release
========================  ==================  ==================  ==================
All modules               28 of 30            28 of 30            27 of 30
Control                   17 of 20            18 of 20            18 of 20
Survivors                 15, 19; 101, 102,   15, 19; 101, 102    15, 17, 19; 101,
                          108                                     102
========================  ==================  ==================  ==================

The case testbench rejects a copy of the case with one expected record
changed, and the SUM row mutant on a patched copy of the RTL, at both lane
counts (``make case-bench-bad case-bench-mutant``).

8 Hand-off
==========

In the same clean clone, after ``make signoff``, ``make CONFIG=ardrossan16
handoff`` built the views from the derivative's routed layout (12 minutes):
the LEF abstract, the netlist, the SPEF and Liberty view of each corner, each
view in a timing session of its own corner, and the stand-alone SDC of each
of the four modes. It then generated the pin list at 16 lanes, which differs
from the committed one only in the commit of its header, and ran the GDS
check against the group map of the integration notes at 16 lanes (327 pin
labels, 17 macro references of 3 cells). ``make CONFIG=ardrossan16
handoff-sdc-check handoff-views-check`` passed in 8 minutes.

.. code-block:: text

   pass func     SS  setup worst   +54.191 ps  sign-off   +54.191 ps (report)   +0.000 ps
   pass func     FF  hold  worst   +12.056 ps  sign-off   +12.056 ps (report)   +0.000 ps
   pass capture  FF  hold  worst   +12.162 ps  sign-off   +12.162 ps (report)   +0.000 ps
   HANDOFF SDC CHECK PASSED (12 sessions)
   pass SS  hold  316 ports, 0 below 0 ps
   pass FF  hold  316 ports, 0 below 0 ps
   HANDOFF VIEW CHECK PASSED

Each mode's SDC gave the sign-off's slack at every endpoint in all twelve
mode and corner sessions, and no port of the Liberty views is negative in
setup or hold with the SDC's driver. The LEF, netlist, Liberty views and
SDCs are byte-equal to the ones built earlier from the same layout in the
project checkout. The SPEF files differ only in their date line, and the GDS
only in the dates of its library and cell records.

9 Not checked
=============

The fakeram macros have typical timing views only, so every path to or from
a macro carries the 10% derate and is an estimate. The macros' own layouts
are black boxes in the GDS. The DRC deck ran on the windows that the sign-off
command draws, not on the whole die.
