.. ============================================================================
.. release16_wide.rst
.. Release 1.4: the low-row derivative
.. ============================================================================

=========================================
Release 1.4: the low-row derivative
=========================================

1 Setup
=======

The low-row derivative ``ardrossan16_wide`` is the 16-lane block of release
1.2's function at 1.0 GHz in a die of 342.63 x 114.21 um, three times as
wide as high (*Ardrossan-MD specification*, section 13). Its RTL is ECO 1's
patched copy, settled at commit 73bca32, and its layout is that of the
recorded run ``signoff16_wide_record`` (flow and route settings of commit
a63d8c7). The lock's limits of the block now end with its outline goal,
``die_area_um2`` at most 39,132, copied unchanged at commit 137d5ba, where
``signoff lock`` passed (LOCK PASS, 0 of 46 locked files missing or
changed).

At 137d5ba ``make CONFIG=ardrossan16_wide gds timing`` found every stage
up to date by its content stamps (8 s), so the final DEF is the recorded
run's (SHA-256 fb67a8e8...) and the synthesized netlist the first
synthesis's (ee02d9bf...). The release run was ``signoff run
signoff/ardrossan16_wide.toml --release -j 8`` in the project checkout at
137d5ba (21 min 44 s), beside a 4-job mutant check of the base (section 11)
and a 2-job drop study (section 9).

2 Verdict of the release run
============================

The release run ended SIGNOFF PASS with the release bars: 29 checks passed,
the lock, goals and record checks among them, and five had nothing to
judge. No check failed, so signoff/pending gains no row.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1108 s
   PASS  clocks       20 of 20 items passed, 1169 s
   PASS  mutants      2 of 2 items passed, 1294 s
           note: survivor 15 (all): ...clock_gate.sv:13: u_tree.u_selector.u_builder.valid[1] stuck at 1 ...
           note: survivor 17 (all): ...pixel_lanes.sv:206: ...u_sad_tree.g_level[3].g_group[1].u_adder.c[6] stuck at 1 ...
           note: survivor 19 (all): ...mbist_group_pipe.sv:25: 'stage_q[0] <= op_in' stuck at 1 ...
           note: survivor 101 (control): ...decision_egress.sv:218: u_tree.u_egress.credit stuck at 0 ...
           note: survivor 102 (control): ...rate_estimator.sv:73: '!busy' stuck at 1 ...
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ardrossan16_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals check passed 8 of 8 with the outline goal: ``die_area_um2`` 39,132
(39,131.77 um2) against at most 39,132. The record check passed 21 of 21,
every main figure within 2% of the row that run ``signoff16_wide_record``
wrote.

At a release the sign-off command counts the design's own testbench alone.
Mutant 17, which the case testbench catches, then counts as a survivor, as
for the earlier 16-lane releases: 27 of 30 over all modules (bar 26), with
survivors 15, 17 and 19 and three proved equivalent, and 18 of 20 in
control logic (bar 14), with survivors 101 and 102 and two proved
equivalent (96 and 108).

3 Figures
=========

The table gives the release run's figures beside the base of release 1.2
(run ``base16_release``). Mean clock arrival and skew are the sign-off
clocks check's.

=========================================  ==================  ==================
Figure                                     Base of 1.2         Low-row block, 1.4
=========================================  ==================  ==================
Die (um)                                   278.10 x 139.05     342.63 x 114.21
Die area (um2)                             38,670              39,131.8
Synthesized cells                          63,615              63,714
Placed cells, taps and fill aside          79,617              80,487
SLVT share                                 0%                  0%
Setup slack at SS, func/mbist/capture      +57.2               +52.8
(ps)
Setup slack at SS, shift (ps)              +2,507.0            +2,513.9
Hold slack at FF, every mode (ps)          +12.2               +11.4
Mean clock arrival / skew, SS (ps)         271.9 / 27.4        248.0 / 28.7
Power at the workload (mW)                 113.4               112.5
Of which the macros / logic (mW)           90.5 / 22.9         90.5 / 21.9
Of which the clock / leakage (mW)          7.24 / 2.22         6.27 / 2.22
Static drop, VDD / VSS                     1.60%               1.55% / 1.49%
Wire length (mm)                           not read            641.0
Routing violations                         0                   0
Lines / branches covered                   100% / 99.8%        100% / 99.8%
Mutants at the release, all / control      27 / 18             27 / 18
Interval / decision latency / list loop    3,330 / 48 / 8      3,330 / 48 / 8
(cycles)
Self-test (cycles)                         2,572               2,572
=========================================  ==================  ==================

The drop's worst point is the clock buffer ``clkbuf_macro23017`` at
(215.244, 110.97) um, 1.554% (10.9 mV) on ``VDD`` and 1.493% on ``VSS``: at
the north edge beside the best-store and cost-table column, 42 um north of
the upper feed row.

4 Worst setup paths at SS
=========================

``make worst-paths CONFIG=ardrossan16_wide`` reads the sign-off's Liberty
and SPEF of each mode and corner in an OpenSTA session of its own and lists
the ten worst paths, one an endpoint (2 min 57 s). func, mbist and capture
have the same ten paths with the same slack.

=======================================  =====================================================  ================================  ============================
Start                                    End                                                    Slack                             Path
=======================================  =====================================================  ================================  ============================
``u_front.u_lanes.s1_carry[2]``          ``u_front.u_lanes.s2_sum[2]``                          52.8                              stage 2, SUM row
``u_front.u_lanes.s1_magnitude[68]``     ``u_front.u_lanes.s2_sum[5]``                          58.4                              stage 2, SUM row
``u_front.u_lanes.s1_magnitude[111]``    ``u_front.u_lanes.s2_sum[7]``                          59.7                              stage 2, SUM row
``u_tree.u_selector.u_builder.lr_1[0]``  ``u_tree.u_selector.u_builder.cost16_half[20]``        65.7                              part builder, 16x16 cost sum
``u_tree.u_selector.batch_select[7]``    ``u_tree.u_selector.u_builder.bottom_sse_1[21]`` 68.2  part builder, SSE select and sum
``u_front.u_lanes.s1_carry[3]``          ``u_front.u_lanes.s2_sum[6]``                          71.5                              stage 2, SUM row
``u_front.u_lanes.s1_carry[2]``          ``u_front.u_lanes.s2_sum[16]``                         72.3                              stage 2, SUM row
``u_front.u_lanes.s1_magnitude[118]``    ``u_front.u_lanes.s2_sse[127]``                        73.8                              stage 2, SSE row
``u_tree.u_selector.u_builder.lr_1[0]``  ``u_tree.u_selector.u_builder.cost16_half[19]``        74.0                              part builder, 16x16 cost sum
``u_tree.u_selector.u_builder.lr_1[0]``  ``u_tree.u_selector.u_builder.cost8[21]``              74.1                              part builder, 8x8 cost sum
=======================================  =====================================================  ================================  ============================

Causes and what would be tried next:

* Stage 2 of the lane reduction (six of the ten). The worst path runs
  through six full adders of the SUM carry-save tree and its final bits
  (``FAx1`` sum and carry outputs, 486 ps of logic from clock to D). The
  lanes sit in the west strip, 150 to 170 um from the clock pin in the
  middle of the south edge, and the launch register's clock arrives at
  271.1 ps against the capture register's 223.8 ps (17.7 ps of that is
  given back as common path): about 30 ps of the path's time is skew
  against it. Next: useful skew on the stage-2 capture registers
  (``insert_buffer -load_pins`` on their leaf nets after the tree), and, if
  the margin had to grow further, the 1.1 GHz grade's RTL move of one
  carry-save level from stage 2 to stage 3.
* The part builder's cost sums (four of the ten). ``lr_1[0]`` and
  ``batch_select[7]`` start carry-ripple sums of 12 to 14 full adders and
  majority gates into the 16x16, 8x8 and SSE cost registers. Next: let the
  repairs take SLVT cells on these ends (the block uses none, limit 28%),
  then a parallel-prefix form of these sums in the RTL.

In shift mode every one of the ten worst paths starts at ``dec_ready``,
whose budget counts at the 5 ns shift period, and ends in the decision
egress FIFO (``u_tree.u_egress.fifo[196]`` at +2,513.9 ps, then
``fifo[202]``, ``[200]``, ``[194]``, ``[193]``, ``[199]``, ``[197]``,
``[192]``, ``[198]`` and ``[204]`` up to +2,516.4 ps).

5 Worst hold paths at FF
========================

All four modes have the same ten hold ends with the same slack.

===================================================  ==========================================  =====  =================================
Start                                                End                                         Slack  Path
===================================================  ==========================================  =====  =================================
``spare_73_flop``                                    ``u_tree.u_selector.decided32_cost[45]``    11.4   scan-chain link from a spare flop
``u_tree.u_selector.u_best1.compare_q[1]``           ``u_context.u_rate.select_nearest[11]``     12.1   register to register, short
``u_config.g_stream[0].g_word[10].u_word.value[1]``  ``u_tree.u_selector.new4[25]``              12.5   configuration word to selector
``u_tree.u_selector.u_variance16.square4[18]``       ``u_tree.u_selector.u_variance16.p02[5]``   12.5   register to register, short
``u_front.u_current.u_buffer1.op_q[1]``              ``u_front.u_current.delay_prediction[96]``  12.6   register to register, short
``u_front.u_lanes.stat[31]``                         ``u_front.u_lanes.s1_magnitude[42]``        12.9   register to register, short
``u_tree.u_selector.u_builder.cost16_half[63]``      ``u_tree.u_selector.u_builder.cost32[37]``  12.9   register to register, short
``u_tree.u_selector.u_variance16.square4[34]``       ``u_tree.u_selector.u_builder.sse64[9]``    13.1   register to register, short
``u_front.u_lanes.s2_sse[140]``                      ``u_front.u_lanes.acc_sse[4]``              13.1   register to register, short
``u_context.u_mvlist.above_left_pending[65]``        ``u_tree.u_selector.decided32_cost[15]``    13.2   register to register, short
===================================================  ==========================================  =====  =================================

Cause: hold was repaired after the tree at FF with the flow's hold margin,
and these ends stopped a few ps above it; the least is a scan link out of a
spare flop into the tree selector's write-back register, whose clock comes
late on its leaf. All are met by at least 11.4 ps, more than the 4 to 6 ps by
which a top's flat timing can read a block's hold worse than the block
alone. Next, if a top needs more: a delay cell on the
spare flop's scan output and on the shortest register pairs, by an ECO on
the routed database with ``insert_buffer -load_pins``.

6 Ports and the candidate egress
================================

``make port-paths CONFIG=ardrossan16_wide`` times the worst setup path at SS
and hold path at FF through each port without a register at its pin, in
every mode, from the sign-off's parasitics (24 sessions, 5 min 30 s).

==============  =======  ==========================  =========================
Port            Mode     Setup at SS (ps)            Hold at FF (ps)
==============  =======  ==========================  =========================
``cand_ready``  func     +78.9 to ``cand_data[63]``  +31.0 to ``cand_valid``
``cand_ready``  mbist    +78.9                       +31.0
``cand_ready``  capture  +128.0                      +30.9
``cand_ready``  shift    +2,528.0                    +30.9
``dec_ready``   func     +114.9 to ``fifo[196]``     +30.5 to ``dec_valid``
``dec_ready``   mbist    +114.9                      +30.5
``dec_ready``   capture  +113.9                      +30.3
``dec_ready``   shift    +2,513.9                    +30.3
``mbist_fail``  func     +328.8 from ``fail_q[6]``   +42.8 from ``fail_q[14]``
``mbist_fail``  mbist    +328.8                      +42.8
``mbist_fail``  capture  +329.7                      +43.0
``mbist_fail``  shift    +2,729.7                    +43.0
==============  =======  ==========================  =========================

The slack of every interface's group of ports in func is in *Ardrossan-MD
integration notes at 16 lanes*, section 12.3: ``cand_ready`` (+78.9 ps) and
``cand_data`` (+131.0 ps) keep the least setup margin of the block.

Where the candidate egress sits. The candidate pins are on the west edge at
y = 2.8 to 45.6 um. The egress's cells (253 um2) lie at x = 224 to 240 um,
95% of them in the south band (specification, section 13.2), and its 65
output registers (``cand_data``, ``cand_valid``) at x = 219.7 to 237.2 um,
y = 2.7 to 26.2 um. ``cand_ready`` enters at the pin, passes an INVx8 at
x = 27.4 um, an AND2x4 at x = 131.7 um and an INVx8 at x = 155.7 um along
the band's south row, and reaches the egress's enable logic at x = 222 to
228 um: 372.5 ps from the input's external delay to the register's D pin,
of which the three repeaters and their 200 um of wire take 88 ps. The
capture register's clock arrives 17.6 ps before the mean.

Why the placer put them there. Placement minimizes wire length. The egress
shares 175 nets with the last stage of the list pipe to the front (x = 242
to 257 um), 52 with the response pipe (x = 203 to 230 um), 45 with the tree
selector and 32 with the header pipe, all east of x = 200 um, and only its
66 port nets with the west pins. Pulling it west would stretch about 300
short nets to save 66 long ones, so it sits at the east end of its nets and
the port nets cross the band.

If the pipe's output budget on that interface grew (the pipe taking more
than its 450 ps of the cycle), the block's side has 78.9 ps to give at
``cand_ready`` and 131.0 ps at ``cand_data``. Beyond that, in order:
a placement region for the egress's output registers and enable logic in
the west strip beside the candidate pins (about 250 um2 in a strip whose
1,907 um2 above the band hold 1,014 um2 of cells), which moves the 200 um onto the
register-to-register paths from the list pipe, whose slack is not among
the worst; judged at global route first, since a region for the
configuration sets failed there (run record *Global route of the low-row
derivative*); and, if more were needed, a registered ``cand_ready`` at the
pin (a skid buffer of 66 flops in the RTL), which decouples the ready path
from the egress at one cycle of latency on that interface.

7 Own checks
============

``make CONFIG=ardrossan16_wide own-checks`` passed all 15 checks on the
release run's report and layout (2 min 4 s), and ``own-checks-bad`` saw each
of its 13 checks fail on its bad input (55 s). The feed point check is new
with this release (section 8.2).

==========================  =====================================================================
Check                       Result
==========================  =====================================================================
macro-slack                 worst input 468.3 ps, output 555.7 ps, no pin of 2,390 under 50 ps
slvt                        0% of 80,487 cells (limit 28%)
utilization                 54.33% placed, 56.06% repaired, 60.33% routed with taps
clock                       mean register arrival 248.0 / 182.6 / 146.6 ps at SS / TT / FF,
                            register skew 28.7 / 25.8 / 25.4 ps, macro clock pins +1.9 to
                            +25.8 ps from the mean
mbist-netlist               clean run and a fault in each of the 17 macros on its own bit,
                            ``mbist_done`` at 2,572 cycles
scan-shift-final            12 chains of 1,566 to 1,569 flops flushed at 5 ns
scan-capture                17 of 17 collars, 1,290 of 1,290 memory inputs shown
xcheck-rtl, xcheck-final    every output known after reset, RTL and routed netlist
list-loop                   40 of 40 cycles in the worst configuration case
unit-front                  the front unit's bench passes
case-bench,                 every case with both seeds, the variance case and edge_var
case-bench-edge-var
spare-check                 103 clusters, 1,236 cells at their map positions, farthest row point
                            17.86 um from a cluster (reach 20 um)
feed-points-check           186 feed points a rail equal the sign-off sources and the committed
                            view
==========================  =====================================================================

``make CONFIG=ardrossan16_wide check-floorplan`` passed in CI on the
stitched placement of the same content.

8 Hand-off
==========

8.1 Views
---------

``make CONFIG=ardrossan16_wide handoff`` built the views under
``build/ardrossan16_wide/handoff`` in 6 min 30 s at four threads, at
commit a713438: GDS, LEF, Liberty at SS, TT and FF (each written in a
session of its own corner, so the fast view carries the fast clock to
output), the routed netlist, SPEF at each corner as sign-off extracts it,
the four mode SDCs at 1.0 GHz (5 ns in shift), the spare map and the feed
points. It wrote the block's own pin list, *Ardrossan-MD pin list of the
low-row derivative*, from its final DEF and LEF: 325 signal pins (212 west,
66 east, 47 south) and 2 supply pins, LEF and DEF agree, every pin on its
interface's edge. The GDS check passed: top cell ``ardrossan``, 327 pin
labels for 327 LEF pins, 511 pin shapes, 17 macros as references of 3
cells placed as the DEF and the MBIST group map of *Ardrossan-MD
integration notes at 16 lanes* (section 4) give. The views' own sessions
read +52.4 / +201.0 / +261.2 ps setup and +39.4 / +23.5 / +11.4 ps hold at
SS / TT / FF. The func SDC states the reference registers below.

======  ==========  =========  =========  ======================================================
Corner  Early (ps)  Late (ps)  Mean (ps)  Reference register clock pin (func)
======  ==========  =========  =========  ======================================================
SS      228.807     267.202    248.004    ``u_context.u_mvlist.sb_list[422]$_DFFE_PP_/CLK``
TT      167.805     197.399    182.602    ``u_context.u_rate.lr[434]$_DFFE_PP_/CLK``
FF      135.657     157.475    146.566    ``u_context.u_mvlist.above_raw[133]$_DFFE_PP_/CLK``
======  ==========  =========  =========  ======================================================

The bad cases of the pin list and GDS checks were each rejected for their
own fault (27 s): a DEF with ``dec_data[0]`` moved to the west edge, a LEF
with ``clk`` on M4, a group map that gives the rate table the wrong macro
and a GDS with the ``mbist_done`` label renamed.

``make CONFIG=ardrossan16_wide handoff-sdc-check`` read each mode's SDC at
each corner in a fresh OpenSTA session with the kit's Liberty, the macros'
Liberty, the hand-off netlist and SPEF (12 sessions): every endpoint
(36,038 in func, 36,056 in mbist, 38,882 in capture and shift) came within
1 ps of the sign-off's slack (largest difference 0.000 ps), and each worst
slack equalled the sign-off's. ``handoff-views-check`` put each Liberty view
in a wrapper with the BUFx4 driver at every input and the budgets from the
stated arrivals: no port of 316 is negative at any corner. Against the
flat sign-off, the views read hold up to 8.4 ps better at SS (8.1 at TT,
6.0 at FF, each at ``in_side[15]``) and ``cand_data`` up to 7.9 ps worse
in setup. Both checks took 4 min 9 s, and their bad cases, a budget
tightened by 20 ps and budgets counted from the clock edge, were each
rejected for their own fault (42 s).

8.2 Feed points
---------------

The pipe feeds the block at its two M8 rows alone, so the feed points are a
view of their own: ``doc/feed_points16_wide.csv``, written by
``scripts/feed_points.py`` (``make CONFIG=ardrossan16_wide feed-points``)
from the final DEF and the feed rows of the block's settings, and copied by
the hand-off as ``feed_points.csv``. Each line gives a feed point's rail,
layer, x and y in um from the die's origin, and the strap width: 186 points
a rail, on 93 M7 straps of each rail at y = 19.1 and 69.1 um. The own check
``feed-points-check`` holds the layout's points to the sign-off's
``[power] sources`` and to the committed view; its bad cases, a sign-off
source moved 0.5 um east and a DEF that has lost one VDD strap, each fail on
VDD alone.

9 Drop with the pipe's rows elsewhere
=====================================

The drop of section 3 assumes the pipe's M8 rows at the base's offset, 19.1
um plus multiples of 50 um, which on this die land at 19.1 and 69.1 um. A
move of the pipe's offset by one whole strap pitch, 50 um, lands the same
two rows (the row at 69.1 takes the place of the one at 19.1, and the next
row south comes up to 19.1), so the figure stands. A move by part of a pitch
changes it. ``make CONFIG=ardrossan16_wide feed-shift-drop
FEED_SHIFT_ROWS=...`` copies the sign-off configuration with its sources at
other rows (``scripts/feed_points.py --config-out``) and runs the sign-off's
drop check alone on the same layout (``--only ir``, 2 jobs, 10 to 12 min
each). Five such runs, ``feed_shift_*``:

=====================  ==================================  ==============  =========
Rows (um)              Offset against the base's           Worst drop      Verdict
=====================  ==================================  ==============  =========
19.1, 69.1             none (release run)                  1.554%          pass
29.9, 79.9             +10.8 um (one M7 strap pitch)       0.958%          pass
51.0, 101.0            +31.9 um, the south end farthest    1.080%          pass
8.3, 58.3, 108.3       -10.8 um, three rows land           0.835%          pass
13.2, 63.2             -5.9 um, the north end farthest     2.253% VDD,     fail
                                                           2.219% VSS
69.1 alone             the row at 19.1 lost                2.192% VDD      fail
=====================  ==================================  ==============  =========

The memories and the clock tree's macro branch load the north edge, so the
drop follows the distance from the upper row to the north edge. With its
upper row at 63.2 um (offset -5.9 um, the lowest at which only two rows land,
so that the upper one lies farthest south; any lower and a third row lands
at the north edge) the block alone exceeds the 2% limit,
and with the row at 19.1 um lost it does too. Offsets between -5.9 um and
the base's were not run. The specification fixes the pipe's M8 offset at
the base's, where the block takes 1.55%, so these are conditions on the
pipe and not misses of the block: the pipe keeps its M8 offset at the
base's (or at one of the tested offsets that passed) and both rows whole
over the block.

10 Unit placement
=================

``make CONFIG=ardrossan16_wide unit-placement`` gives where each unit's
cells landed in the final DEF (12 s). The table and what fills the east
strip are in *Ardrossan-MD specification*, section 13.2.

M7 over the block. ``make m7-tracks`` counts the M7 tracks that the supply
straps leave free: 3,494 of 5,354 (65.3%), 110 of 169 in each 10.8 um, on
the low-row block, against 3,838 of 4,345 (88.3%), 149 of 169, on the base
of release 1.2. The block's own signal wires take 4.2% of the M7 track
length over the die (base 4.5%). The global router counts 660,338 M7
track edges on the block before its reserves against 910,505 on the base,
27.5% fewer on almost the same area.

11 Corrections to earlier records
=================================

* Mutant 108 at 16 lanes. The release notes of 1.1 said that the sign-off
  command set it aside by rule. Run ``mutants16_108`` (the mutant check
  alone on the 16-lane base, ``signoff run signoff/ardrossan16.toml --only
  mutants``, 5 min 22 s at commit 137d5ba) gives it the verdict
  ``equivalent``: the command's proof finds that it changes no output, and
  the draw replaces it, as it does mutant 96. No mutant of the 16-lane
  draws is set aside. The notes and the grade's first-run record (which
  said "1 equivalent, 1 set aside") were corrected.
* Clock figures. The 16-lane base of release 1.1 has two means at SS: 250.5
  ps is the sign-off clocks check's mean arrival (run
  ``signoff16_release``), which the README and the sign-off records quote;
  250.4 ps is the project's clock check's mean of the register arrivals
  on the same parasitics, which the integration notes give. Neither is the
  latest arrival (292.1 ps, a macro clock pin). Tables labelled as the
  sign-off's now carry the sign-off's figure: 250.5 ps in release notes
  6.4 and run record ``base16_release``, and 272.6 ps for the 1.1 GHz grade
  (its own check reads 272.5). Rows once named "insertion" are named
  "mean arrival".
* CI times. Each measured CI time stands beside the commit and run that
  measured it in the release notes' table of CI runs; the README quotes the
  latest.

12 Not checked
==============

The memories have typical views only, so every figure on a path to or from
a macro is an estimate, and they are black boxes in the GDS. The DRC deck
ran on 84 of the die's 420 windows. Six of 57,664 compare points of the RTL
check rest on 20,000 random cycles. The block's RTL was not changed for this
release, so the bench, coverage, equivalence and mutant figures are those of
the settled RTL. The worst paths and port paths are read from the sign-off's
parasitics in the project's own OpenSTA sessions, whose worst figures equal
the sign-off's. The drop study runs the sign-off's drop check alone; the
rows between the tested offsets were not run.

13 Clean checkout
=================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran once, uninterrupted, in a
fresh clone of the release commit 5a9ea03 with an empty build folder and an
empty HOME (run ``signoff_release14_clean``). It rebuilt the five blocks from
the RTL to the GDS, signed each off, ran every own check of each, and then
``make release-unchanged`` and its bad case, in 2 h 1 min 25 s, and exited
0. A CI run in another clean clone ran beside it for its first 15 minutes.
The clone lay beside the project checkout, so the lock check had the lock
to compare and passed for each block.

.. code-block:: text

   SIGNOFF PASS ardrossan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ardrossan16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ardrossan16eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ardrossan16_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ardrossan16_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   build/synth/ardrossan.v: OK
   build/flow/final.def: OK
   build/ardrossan16/synth/ardrossan.v: OK
   build/ardrossan16/flow/final.def: OK
   build/ardrossan16eco1/flow/final.def: OK
   build/ardrossan16_1100/synth/ardrossan.v: OK
   build/ardrossan16_1100/flow/final.def: OK
   build/ardrossan16_wide/synth/ardrossan.v: OK
   build/ardrossan16_wide/flow/final.def: OK
   build/checks/release_bad/final.def: FAILED
   changed DEF rejected as expected

======================  ==========================  ===============
Block                   Sign-off                    Own checks
======================  ==========================  ===============
``ardrossan``           SIGNOFF PASS, 29 passed     12 of 12 pass
``ardrossan16``         SIGNOFF PASS, 29 passed     13 of 13 pass
``ardrossan16eco1``     SIGNOFF PASS, 30 passed     14 of 14 pass
``ardrossan16_1100``    SIGNOFF PASS, 29 passed     14 of 14 pass
``ardrossan16_wide``    SIGNOFF PASS, 29 passed     15 of 15 pass
======================  ==========================  ===============

Each block's record check passed 21 of 21 against the committed rows. The
release hashes held all nine files of releases 1.0 to 1.4, so the clean
checkout builds the low-row block's layout of the release run byte for
byte. Its figures there equal those of the release run: setup +52.8 ps,
hold +11.4 ps, drop 1.554%, power 112.5 mW, mean clock arrival 248.0 ps
and skew 28.7 ps at SS. Without ``--release`` the mutant check counts the
case testbench too, so its draw gave 28 of 30 there.
