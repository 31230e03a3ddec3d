.. ============================================================================
.. base16_release.rst
.. Release sign-off of the 16-lane base with spare cells
.. ============================================================================

==========================================================
Run base16_release: the 16-lane base with spare cells
==========================================================

1 Setup
=======

The base of release 1.2 is the 16-lane derivative with spare cells
(specification, section 11.1). Its RTL is the frozen RTL of commit 951ad62,
and its synthesized netlist is release 1.1's byte for byte (SHA-256
308e4179..., ``make release-unchanged``). The spares come from a setting of
the derivative's flow alone, so the stages from the stitch on ran again:
``make CONFIG=ardrossan16 gds timing`` took 2 min 13 s at eight threads. The
8-lane flow ran its stitch stage again for the script's new lines and gave
the same checkpoint, so its final DEF still equals release 1.0's.

The first layout with spares left them free after the stitch. Timing repair,
legalization and the tree builder then moved some by up to 23.8 um, and split
cluster 72 in two, 41 um apart. The stitch stage now locks every spare once
it is legal, and the map of the placed DEF equals that of the final DEF
exactly. The sign-off run below is the second layout, at commit 58d4a0d.

The run was ``signoff run signoff/ardrossan16.toml --release -j 8`` in the
project checkout (45 min 20 s).

2 Verdict
=========

The run ended SIGNOFF PASS with the release bars:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 1285 s
   PASS  ir           2 of 2 items passed, 2199 s
   PASS  drc          3 of 3 items passed, 2511 s
   PASS  mutants      2 of 2 items passed, 2702 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ardrossan16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every main figure lay within the record's 2% of release 1.1's row, so the
record check passed without a new row. The mutation draw is release 1.1's,
27 of 30 caught, with survivors 15, 17, 19, 101 and 102 as before.

3 Figures against release 1.1
=============================

The table compares this run with the release run of 1.1 (run
``signoff16_release``).

==========================================  ===============  ===============
Figure                                      Release 1.1      Base of 1.2
==========================================  ===============  ===============
Setup slack, func, SS (ps)                  +54.2            +57.2
Hold slack, worst mode, FF (ps)             +12.1            +12.2
Static drop, worst rail (%)                 1.54             1.60
Power at the workload (mW)                  112.1            113.4
Clock power (mW)                            6.16             7.24
Synthesized cells                           63,615           63,615
Placed cells                                78,302           79,617
Utilization at placement (%)                54.24            54.77
Scan chains (flops)                         1,558 or 1,559   1,565 or 1,566
Mean clock arrival at SS, sign-off (ps)     250.5            271.9
Clock skew (ps)                             37.9             27.4
Spare clusters / cells                      none             86 / 1,032
Farthest row point from a cluster (um)      none             18.7
==========================================  ===============  ===============

The utilization at placement comes from the floorplan check, and the placed
cells from sign-off. The 1,032 spares are 1.3% of the standard cells without
fill, decap and taps, and add 0.53 points of utilization.

The clock moved most. The 86 spare flops are sinks of the ungated clock,
spread evenly over the whole core, its edges and the macro channels
included. The tree reaches them with more and longer branches, which adds
21.5 ps of insertion at SS and 1.1 mW of clock power; the rest of the power
rise, and the drop's 0.06 points, follow from it. The skew fell by 10.5 ps
with no change of the tree's settings. The worst setup path is of the same
kind as before, stage 1 to stage 2 of the lane adder rows (now
``s1_magnitude[18]`` to ``s2_sum[2]``). The worst hold path at FF now starts
at a spare flop's scan link (``spare_59_flop`` to
``u_tree.u_selector.cap_cost[197]``), at +12.2 ps.

4 Own checks
============

``make CONFIG=ardrossan16 own-checks`` on this run's report passed all 13
checks in 4 min 11 s, the spare check among them:

.. code-block:: text

   spare check: 1032 spares of the map at their map positions, tolerance 0 um
   spare check: farthest row point (2.160, 52.380) on ROW_189_1, 18.706 um from cluster 17 at (3.789, 35.303), reach 20 um
   spare check: 86 clusters, 1032 spare cells, 1.30 % of 79617 standard cells without filler, decap and tap cells, 0.27 % of all 387683 components
   SPARE CHECK PASSED

``own-checks-bad`` fed each of the 11 bad inputs to its check, and every
check failed on its own fault. The spare check's bad case removes cluster
08, the one nearest a core corner, and fails on both counts:

.. code-block:: text

   FAIL map: cluster 08 (12 cells) is not in the DEF
   FAIL reach: row point (275.940, 1.080) on ROW_0 is 32.778 um from the nearest cluster, more than 20 um

The map itself, ``doc/spare_map16.csv``, is written by ``make
CONFIG=ardrossan16 spare-map`` from this layout's final DEF. The placed DEF
holds every spare where the final one does (``spare-check-placed`` with a
tolerance of 0 um), which CI checks on every landing.

5 Not checked here
==================

The record of this base is renewed by the recorded run of the release commit
(run record *ECO 1 release*, section 6), since the sign-off command takes
``--release`` and ``--record`` only in separate runs.
