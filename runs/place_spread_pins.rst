=======================================
Run place_spread_pins: edge pin spacing
=======================================

1 Setup
=======

The netlist of run place_no_repair (SHA-256 prefix ``aafaf20afcd6``) was
floorplanned again at commit ``623fc5f`` with a least distance of 0.5 um
between pins, in place of two M4 tracks (0.096 um).

2 Result
========

The pins are placed before any cell, so each bus was packed at the least
distance: the 212 west pins stood in about 20 um around the middle of the
136 um edge, and their port registers crowded into the west strip there. At
0.5 um the west pins take about 106 um of the edge.

The table compares the run with the one before it.

=======================  ==================  =================
Figure                   place_macro_straps  place_spread_pins
=======================  ==================  =================
WNS (ps)                 -76.2               -66.8
TNS (ps)                 -7,584.2            -3,517.6
Utilization, placed (%)  54.30               54.30
=======================  ==================  =================

The worst paths stayed inside the tree selector. Both runs used one
placement seed, so part of the difference may be the spread between seeds,
which was not measured.
