.. ============================================================================
.. trial16_1100.rst
.. Trial placement of the 1.1 GHz grade
.. ============================================================================

==========================================================
Run trial16_1100: trial placement of the 1.1 GHz grade
==========================================================

1 Setup
=======

The trial placement decides whether the grade's RTL changes
(*Ardrossan-MD specification*, section 12.2). It runs the flow of the
released blocks through repair and detailed placement
(``make CONFIG=ardrossan16_1100 timing trial-report``): the grade's own
outline, scan flops swapped in and stitched, spare clusters, clock gates,
5% OCV and 30 ps of setup uncertainty at SS, ideal clocks. The repairs after
placement may move cells to SLVT besides sizing and buffering them, since the
grade's settings give them the SLVT libraries. The rule is the plan's: at
or above 0 ps no RTL change, below it each failing cone is shortened in a
patch of the grade's own.

2 First trial: the lane reduction misses
========================================

On ECO 1's RTL as it stands, the placed grade missed the clock by 82.3 ps
(ten worst ends below, merged mode, which also times the test paths).
Placement repair left 84 ends failing, and it reported that it set a few far
ends apart so that the others could meet.

====  ============================================  ==========================  =========
No.   Start                                         End                         Slack (ps)
====  ============================================  ==========================  =========
1     ``u_front.u_lanes.s1_carry[8]``               ``s2_sum[5]``               -82.3
2     ``u_front.u_lanes.s1_carry[0]``               ``s2_sum[6]``               -75.1
3     ``u_front.u_lanes.s1_carry[8]``               ``s2_sum[19]``              -62.5
4     ``u_front.u_lanes.s1_carry[0]``               ``s2_sum[7]``               -56.1
5     ``u_front.u_lanes.s1_carry[0]``               ``s2_sum[18]``              -55.8
6     ``u_front.u_lanes.s1_carry[0]``               ``s2_sum[20]``              -54.8
7     ``u_front.u_lanes.s1_carry[0]``               ``s2_sum[4]``               -54.3
8     ``u_front.u_lanes.s1_magnitude[35]``          ``s2_sad[3]``               -51.9
9     ``u_front.u_lanes.s1_magnitude[35]``          ``s2_sum[3]``               -46.1
10    ``u_front.u_lanes.s1_magnitude[73]``          ``s2_sse[87]``              -45.9
====  ============================================  ==========================  =========

All ten run through stage 2 of the lane reduction, from the stage-1
magnitude and carry registers through six carry-save levels of full adders
into the stage-2 row registers (all in ``u_front.u_lanes``). The worst path
is 17 cells, all RVT, ten of its rows on FAx1 pins, with 54 ps of scan-flop
setup at its end:

.. code-block:: text

   104.3  104.3 v u_front.u_lanes.s1_carry[8]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
    62.2  166.6 v rebuffer20041/Y (BUFx3_ASAP7_75t_R)
    ...
    74.7  907.3 ^ _111636_/SN (FAx1_ASAP7_75t_R)
                907.3   data arrival time
               -54.0   library setup time
                -82.3   slack (VIOLATED)

The eleventh and twelfth ends are SSE rows of the same stage (-45.3 ps) and
the tree selector's half SAD from a grid bank (-45.0 ps). The repair moved
10,777 cells to another threshold (8.37% SLVT in the end) but left the worst
lane cones in RVT. The figure is the one the rule reads, so the trial
decides an RTL change.

3 The patch
===========

The grade's patch (``grade1100/rtl.patch``, applied by make to its copy
after ECO 1's patches) ends stage 2 of the lane reduction one carry-save
level earlier. The SAD, count and SUM trees stop at three rows instead of
two, and the SSE tree at 14 instead of 10, so each cone loses one level of
full adders. Stage 3 takes the extra rows into the accumulation, whose trees
grow from 6 to 8 rows (SAD), 4 to 5 (SUM) and 12 to 16 (SSE). The registers
between the stages stay where they are, so the interval and both latencies
in cycles do not change; 110 row bits are added. All rows are non-negative
with totals below their width, so no carry is lost at either stage (the
paper *Optimization of Propagate Partial SAD and SAD Tree Motion Estimation
Hardwired Engine for H.264*, section II-B, keeps the rows in carry-save form
up to the final adder in the same way).

The patched RTL passes the front-unit bench at 16 lanes and all eight cases
of the case testbench with both seeds (locked cases, variance and edge_var,
``make CONFIG=ardrossan16_1100 grade-case-bench``).

4 Second trial: met
===================

With the patch, the placed grade meets the clock. The merged mode's worst
ends are the ``scan_en`` input paths at +37.5 ps. In func mode, read with
``trial-report``, the ten worst are below.

====  ============================================  ===================================  =========
No.   Start                                         End                                  Slack (ps)
====  ============================================  ===================================  =========
1     ``cand_ready``                                ``u_front.u_egress.cand_data[16]``   +39.1
2     ``cand_ready``                                ``cand_data[58]``                    +40.4
3     ``cand_ready``                                ``cand_data[14]``                    +43.1
4     ``cand_ready``                                ``cand_data[21]``                    +44.4
5     ``cand_ready``                                ``cand_data[38]``                    +44.7
6     ``u_front.u_lanes.s2_sse[99]``                ``acc_sse[20]``                      +45.1
7     ``u_front.u_lanes.s2_sse[259]``               ``acc_sse[19]``                      +45.2
8     ``cand_ready``                                ``cand_data[56]``                    +48.4
9     ``cand_ready``                                ``cand_data[53]``                    +51.3
10    ``u_front.u_lanes.s2_sse[258]``               ``acc_sse[18]``                      +51.9
====  ============================================  ===================================  =========

Seven of the ten are the ``cand_ready`` enable tree into the 64 candidate
egress registers, which starts 450 ps into the period and leaves 459 ps,
mostly SLVT after repair. The other three are the SSE accumulation of stage
3, which now takes 16 rows, all RVT. The ports without a register at their
pin (design review, row F3) give:

==================  =========================================  ==========
Port                Worst end                                  Slack (ps)
==================  =========================================  ==========
``cand_ready``      ``u_front.u_egress.cand_data[16]``/D       +39.1
``dec_ready``       ``u_tree.u_egress.dec_data[55]``/D         +69.0
``mbist_fail``      ``mbist_fail[12]``                         +267.8
==================  =========================================  ==========

The 16x16 variance partial products are not among the failing cones, so
their split is not made. The grade's RTL is frozen at this content.

5 Figures
=========

The table gives both trials. Utilization at placement is the floorplan
check's (stitched placement, spares and taps counted); after repair it is
the flow report's.

=========================================  ================  ================
Figure                                     First trial       Second trial
=========================================  ================  ================
Worst setup slack, merged mode (ps)        -82.3             +37.5
Worst setup slack, func mode (ps)          not read          +39.1
TNS (ps)                                   -1,544.1          0
Cells after repair                         71,746            71,939
SLVT share after repair                    8.37%             7.24%
Die (um)                                   279.18 x 139.59   279.72 x 139.86
Utilization at placement                   not read          54.33%
Utilization after repair                   56.01%            56.05%
Macro pin slack, func (ps)                 335.3 in,         346.3 in,
                                           511.6 out         504.1 out
=========================================  ================  ================

6 Not checked
=============

The first trial's func-mode report was not written, since the report target
came with the patch; its merged-mode paths above are from the flow's report.
Whether a repair that had moved the worst lane cones to SLVT would have
closed the first trial was not tried: the rule decides on the trial as run.
