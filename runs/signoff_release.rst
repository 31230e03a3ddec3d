.. ============================================================================
.. signoff_release.rst
.. Release sign-off of Ardrossan-MD 1.0
.. ============================================================================

=============================================
Run signoff_release: release 1.0, signed off
=============================================

1 Setup
=======

The repository at commit 41c0d71 was cloned into a fresh folder with an empty
build folder, and ``make signoff`` ran there. Since 41c0d71, later commits
change only the hand-off scripts, the checks of the hand-off and the
documents. The RTL, the constraints and every flow stage up to the GDS are
the same, so the layout is that of every later commit.

The first call, with ``SIGNOFF_FLAGS="--release --record"``, rebuilt the block
from the RTL to the GDS in about 8 minutes. The sign-off command then refused
the pair of flags:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The own checks of that call failed for want of a sign-off folder. The second
call, with ``--record`` alone, reused the clone's build and ran the whole
sign-off and the own checks in 57.5 minutes at 8 threads. The final DEF and
netlist of the clone were equal byte for byte to those of the project
checkout, and the GDS differed only in its date. The sign-off command then ran
with ``--release`` in the project checkout on that layout (section 6).

2 Result
========

The recorded run ended SIGNOFF PASS, and every own check passed. Its last
lines read:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 1719 s
   PASS  mutants      2 of 2 items passed, 3131 s
           note: survivor 15 (all): rtl/clock_gate.sv:13: u_tree.u_selector.u_builder.valid[1] stuck at 1 at pin ENA of u_tree.u_selector.u_builder.u_gate2.u_icg
           note: survivor 19 (all): rtl/mbist_group_pipe.sv:25: 'stage_q[0] <= op_in' stuck at 1, in the logic of u_mbist.u_pipe_west.stage_q
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ardrossan: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable in the clone, which has no locked copy
beside it. It passed in the release run of the project checkout. The figures
written to runs/signoff.csv equalled the committed ones, so that file is
unchanged.

The table compares the run with the whole run of the first full pass
(``signoff_713ebce``, same layout).

======================================  ===============  ===============
Figure                                  signoff_713ebce  signoff_release
======================================  ===============  ===============
Verdict                                 OPEN             PASS
Setup slack, worst mode, SS (ps)        +64.0            +64.0
Hold slack, worst mode, FF (ps)         +11.4            +11.4
Clock skew / insertion, SS (ps)         31.7 / 262.5     31.7 / 262.5
Port skew, SS (ps)                      13.8             13.8
Static IR drop, worst rail              1.58%            1.58%
DRC markers judged                      0                0
Power, workload (mW)                    110.2            110.2
Placed cells                            76,205           76,205
Lines / branches covered                99.2% / 99.0%    99.6% / 99.4%
Mutants, all / control                  25/30, 17/20     28/30, 17/20
======================================  ===============  ===============

The own checks on the clone's layout and sign-off folder all passed: macro pin
slack (worst input 416.5 ps, output 545.9 ps, none of 2,390 pins under
50 ps), clock (macro clock pins +8.3 to +38.8 ps from the mean register
arrival at SS), SLVT 0%, utilization (54.47% placed, 59.93% routed), the
self-test on the routed netlist (17 of 17 planted faults on their own bit,
2,572 cycles), the scan flush of all 12 chains, the scan capture through all
17 collars (1,290 of 1,290 inputs) and the four-state checks.

3 Worst setup paths at SS
=========================

``scripts/worst_paths.py`` lists the five worst paths of each mode from the
sign-off timing reports. The table gives them with what each path does.
mbist and capture have the same five as func, so they are listed once.

======================  ============================================  ==================================================  ======  ==========================================
Modes                   Start                                         End                                                 Slack   Path
======================  ============================================  ==================================================  ======  ==========================================
func, mbist, capture    ``u_tree.u_selector.u_variance64.mag1[16]``   ``u_tree.u_selector.u_variance64.p12[12]``          64.0    64x64 variance, partial product of the
                                                                                                                                  squared sum, a full-adder chain
func, mbist, capture    ``u_context.u_rate.rate[6]``                  ``u_context.u_rate.partial[30]``                    64.5    rate times lambda, partial sum
func, mbist, capture    ``u_tree.u_selector.u_variance16.mag1[3]``    ``u_tree.u_selector.u_variance16.p01[11]``          64.6    16x16 variance, partial product
func, mbist, capture    ``u_tree.u_selector.u_variance64.mag1[16]``   ``u_tree.u_selector.u_variance64.p12[11]``          67.8    as the first, next bit
func, mbist, capture    ``u_tree.u_selector.batch_select[1]``         ``u_tree.u_selector.u_builder.top_sse_1[21]``       68.8    batch select into the half-block SSE sum
shift                   ``dec_ready``                                 ``u_tree.u_egress.fifo_count[2]``                   2,515   ready input at 2 ns into the record FIFO
                                                                                                                                  count
shift                   ``dec_ready``                                 ``u_tree.u_egress.dec_data[0]``                     2,527   ready input into the output register
shift                   ``dec_ready``                                 ``u_tree.u_egress.dec_data[11]``                    2,528   as above
shift                   ``dec_ready``                                 ``u_tree.u_egress.dec_data[56]``                    2,528   as above
shift                   ``dec_ready``                                 ``u_tree.u_egress.dec_data[54]``                    2,529   as above
======================  ============================================  ==================================================  ======  ==========================================

The worst path reads, in part:

.. code-block:: text

   Startpoint: u_tree.u_selector.u_variance64.mag1[16]$_DFF_P_
   Endpoint: u_tree.u_selector.u_variance64.p12[12]$_DFF_P_
        0.2846 ^ u_tree.u_selector.u_variance64.mag1[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        0.4109 ^ u_tree.u_selector.u_variance64.mag1[16]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        0.5143 ^ rebuffer17020/Y (INVx1_ASAP7_75t_L)
        0.6897 v _101853_/SN (FAx1_ASAP7_75t_R)
        1.1363 ^ u_tree.u_selector.u_variance64.p12[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                        0.0640   slack (MET)

The next step for margin on the functional paths would be the threshold
voltage: the block has no SLVT cell against the 28% allowed, and the five
worst paths hold 62 cells, two thirds of them LVT full adders and majority
gates already. Swapping them to SLVT in the ECO stage changes no routing, so it would be judged by the
sign-off slack at SS and the leakage at the workload. The shift paths have
2.5 ns to spare and need nothing.

4 Worst hold paths at FF
========================

Every one of the worst hold paths in every mode is a link of a scan chain: the
inverted output of one scan flop straight into the scan input of the next,
with no cell between. The functional modes time them too, because the scan
input's hold check does not depend on ``scan_en``.

======================  ==================================================  ==================================================  ======
Modes                   Start                                               End (scan input)                                    Slack
======================  ==================================================  ==================================================  ======
all                     ``u_req_to_config.g_stages.data_q[0][39]``          ``u_config.g_active[0].active_set[147]``            11.4
func, mbist             ``u_tree.u_selector.u_decision.whole1[2]``          ``u_tree.u_selector.u_decision.done_cost[21]``      11.8
func, mbist             ``u_front.u_ingress.cfg_req_addr[9]``               ``u_config.g_active[0].active_set[179]``            12.5
func, mbist             ``u_tree.u_selector.u_decision.vert1[17]``          ``u_tree.u_selector.cap_cost[99]``                  12.7
func, mbist             ``u_tree.u_selector.u_decision.size3[1]``           ``u_tree.u_selector.wb_right[9]``                   12.8
capture, shift          ``u_tree.u_grid.u_bank_s0_q2.op_q[10]``             ``u_tree.u_grid.u_bank_s0_q3.bypass_q[26]``         11.6
capture, shift          ``u_tree.u_grid.bank_addr[28]``                     ``u_tree.u_grid.u_bank_s0_q3.bypass_q[9]``          12.4
======================  ==================================================  ==================================================  ======

The worst reads, in part:

.. code-block:: text

   Startpoint: u_req_to_config.g_stages.data_q[0][39]$_DFFE_PP_
   Endpoint: u_config.g_active[0].active_set[147]$_DFF_P_
        0.1471 ^ u_req_to_config.g_stages.data_q[0][39]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        0.1866 v u_req_to_config.g_stages.data_q[0][39]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        0.1867 v u_config.g_active[0].active_set[147]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                        0.0114   slack (MET)

The next step for hold margin would be a delay cell on each chain link whose
hold slack at FF is under a chosen margin (15 ps, say), inserted on the scan
input pin by the ECO stage. Each such link has room, since the shift paths
have 2.5 ns of setup to spare.

5 Not checked
=============

The fakeram macros have typical timing views only, so every path to or from
a macro carries the 10% derate and is an estimate. The macros' own layouts are
black boxes in the GDS, as stock blocks have them. The mutant draw leaves two
survivors that the bar allows for (design review, row C3).

6 Earlier whole run of this layout
==================================

A whole run on the same layout at commit f37ebf2 (``signoff_f37ebf2``) read
the testbench of the working tree, which already held the capture phase, the
new resets and the superblock beyond the frame edge of design review rows C1
and C2. It ended SIGNOFF FAIL on one line alone:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 4607 s
           fail pending/all: nothing fails under the pending row ardrossan:mutants:all: remove the row

The mutant bar was met, so the pending row was removed with the testbench
changes, and every other check passed with the figures of section 2.

7 Release run
=============

``signoff run signoff/ardrossan.toml -j 8 --release`` ran in the project
checkout on the same layout at commit 99ddbcb, whose flow up to the GDS
equals that of 41c0d71, and took 51 minutes. It applied the release bars, and
its record check compared the figures with runs/signoff.csv. Its last lines
read:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 3048 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ardrossan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of section 2: setup +64.0 ps at SS, hold +11.4 ps at
FF, 1.58% drop, 99.6% of lines and 99.4% of branches, 28 of 30 mutants.
