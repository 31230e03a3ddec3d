===================================================
Run place_split_tree: buffer trees of the test pins
===================================================

1 Setup
=======

The netlist of run place_no_repair (SHA-256 prefix ``aafaf20afcd6``) was
placed with three versions of the buffer trees that the stitch stage builds on
``scan_en``, ``test_mode`` and ``mbist_en``. Each tree splits the loads by
location, level by level, up to at most 32 loads a ``BUFx4``.

2 Frozen trees
==============

With all three trees held from later repairs, the collar paths from
``test_mode`` became the worst of the block and 729 macro pins fell under the
50 ps target. The merged mode gives these pins a 400 ps input budget, and a
fixed tree leaves the repair no way to speed the select of the read-data
multiplexers:

::

    test_mode (input) -> u_tree.u_selector.u_best0.rdata_q[12]   -75.1 ps
    u_tree.u_grid.u_bank_s0_q3.u_ram  wd_in[32]  in               -34.4 ps

Only the ``scan_en`` tree is now held. The ``test_mode`` and ``mbist_en``
trees remain buffer trees straight to their loads, and the repair may resize
and rebuffer them. In the sign-off modes these pins are constants.

3 Split in proportion
=====================

Splitting each group in halves gave leaf groups of 16 to 32 loads and 1,056
buffers on ``scan_en``. Splitting in proportion to the buffers each side
needs gave 592 buffers and took the utilization at placement from 54.53% to
54.30%. The setup repair then met a different placement, and with pin swaps
barred it reached -110.9 ps. Allowing pin swaps, which keep the logic,
brought -69.9 ps.

The table gives the three runs.

==========================  =========  ===========  ===========
Figure                      Frozen     Split, no    Split
                                       pin swap
==========================  =========  ===========  ===========
Buffers on ``scan_en``      1,056      592          592
WNS (ps)                    -81.0      -110.9       -69.9
TNS (ps)                    -44,504.2  -7,504.7     -4,843.5
Worst macro input (ps)      -34.4      51.0         43.2
Macro pins under 50 ps      729        0            1
Utilization, placed (%)     54.53      54.30        54.30
Utilization, repaired (%)   56.42      55.84        55.79
==========================  =========  ===========  ===========

4 Open
======

The worst paths of the last run lie in the tree selector's part builder
(``half_sad_1`` to ``whole16_sad``, ``slot_index`` to
``square_part_cost``), logic that synthesis estimated at 6 ps of slack. One
macro input (``addr_in[0]`` of current buffer 1) is 6.8 ps under the 50 ps
target before the clock tree. A trial global route of this run ended without
overflow. The early sign-off run on the stitched placement passed its taps,
SDC, exceptions and constrained checks. Routing, DRC and hold at FF were not
run.
