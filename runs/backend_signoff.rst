==================================================
Run backend_signoff: routed block against sign-off
==================================================

1 Setup
=======

The placed database of run place_free_scan_tree was taken through the clock
tree, global and detailed route, ECO and finish stages, streamed to GDS, and
checked by sign-off with its slack, electrical, clocks, placement and routing
checks. The first run was at commit ``031a09a``; two faults that it showed were
mended and the back end was run again at commit ``88c1140``.

2 First sign-off run
====================

Placement, routing, clocks and slack passed in every mode and corner. The
electrical check failed on two ports:

::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: dec_ready, in_valid

The placement repair had rebuilt the cones behind these two inputs, so that
each port drove an OR2 or AND2 gate straight. The clock tree stage now gives
every input port that drives anything but registers, buffers or inverters a
BUFx4 of its own, held from later repairs.

Hold at FF was met by only 3.2 ps (capture and shift) and 3.8 ps (func and
MBIST), about 6 ps less than the flow's own figure of 9.3 ps, since the flow's
timing extraction leaves out coupling. The hold margin of the repairs was
raised from 10 to 15 ps. That added about 2,600 hold buffers at the tree
stage and 1.1 points of utilization.

3 Second sign-off run
=====================

All 127 items of the five checks passed. The worst hold path at FF runs from
``in_side[8]`` to its ingress register. The table compares the two runs
(sign-off figures, worst over modes).

==============================  ============  ============
Figure                          First run     Second run
==============================  ============  ============
Setup slack, SS (ps)            +44.5         +53.2
Hold slack, SS (ps)             +25.6         +31.5
Setup slack, FF (ps)            +288.3        +286.4
Hold slack, FF (ps)             +3.2          +5.5
Clock latency, SS mean (ps)     265           265
Clock skew (ps)                 39.8          39.1
Port skew (ps)                  14.5          13.8
Clock slew (ps)                 32.6          32.3
Port buffers                    2 missing     none missing
Router violations               0             0
Placed cells                    74,369        77,073
Cell area (um2)                 12,500        12,736
Wire length (mm)                580.6         583.6
==============================  ============  ============

The flow's own figures for the second run are given in the next table.

==========================================  ============
Figure                                      Value
==========================================  ============
Setup, SS, after the tree (ps)              +2.9
Hold, FF, after the tree (ps)               +13.7
Global route overflow                       0
Setup, SS, routed (ps)                      +42.5
Hold, FF, routed (ps)                       +12.3
Router violations after detailed route      0
ECO round                                   not needed
Utilization after routing (%)               60.41
==========================================  ============

Utilization here is the cell and tap area over the core less the macros and
their halos, as at placement (56.04%).

4 Not checked
=============

Only these five checks were run. The IR drop with the new feed points, the
power grid, DRC and LVS on the GDS, the timing views and the equivalence of
the routed netlist were not. Paths through the macros rest on their typical
view with a 10% derate, so their slack is an estimate. The ECO stage found
nothing to mend and was only tried with a raised hold target (12 ps), where
it added 2,194 hold buffers and rerouted them without a violation.
