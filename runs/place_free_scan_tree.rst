==========================================
Run place_free_scan_tree: scan-enable tree
==========================================

1 Setup
=======

A copy of the RTL with eight pixel lanes and the tree selector's long paths
cut (62,379 cells, 18,751 registers, SHA-256 prefix ``08c21d4aa382``) was
synthesized on its own and taken through the flow twice: at commit
``cfa906a``, where the stitch stage held the ``scan_en`` tree from later
repairs, and at commit ``5ef83df``, where it does not.

2 Result
========

With the tree held, the worst paths after the grid-bank read path were the
scan enables themselves. The port drives the top level of the tree, one net
of some 20 buffers spread across the 272 um die, and the merged mode gives
the pin a 400 ps input budget at 1 GHz:

::

    u_tree.u_grid.u_bank_s0_q2.rdata_q[23] -> u_tree.u_selector.u_builder.sum_low_1[7]   -84.0 ps
    scan_en (input) -> SE of scan flops                                                  -37.5 ps

With the tree free, the repair resized and rebuffered its upper levels and
kept 566 of its leaf and middle buffers, and setup was met before the clock
tree.

The table compares the two runs.

=========================  ==========  ==========
Figure                     Held        Free
=========================  ==========  ==========
WNS (ps)                   -84.0       6.0
TNS (ps)                   -7,069.6    0.0
Utilization, placed (%)    54.47       54.47
Utilization, repaired (%)  55.66       56.04
=========================  ==========  ==========

3 Decision
==========

All three test-pin trees are built by location in the stitch stage and then
left to the repair, which keeps them trees of buffers. In the sign-off modes
``scan_en`` is a constant, so its 1 GHz timing here only costs repair
effort.

4 Not checked
=============

One seed was run; the seed spread recorded in place_seed1 to 4 (27 ps of WNS)
is smaller than the 90 ps gained here. Hold at FF, routing and DRC were not run.
