===================================================
Run place_resize_in_placer: repair during placement
===================================================

1 Setup
=======

The netlist of run place_no_repair was placed again at commit ``9313c1d``
with one change: global placement was allowed to buffer and resize as it
went, as its timing-driven mode does by default. Every later stage was the
same, including the setup repair with ideal clocks.

2 Result
========

Placement added 352 um2 of cells (3.1%), so that the utilization of the
stitched, legalized placement missed the 54% target by more than the check's
tolerance of one point:

::

    FAIL  utilization 56.04 % (12004.1 um2 over 21421.9 um2) within 1.0 of 54 %

Timing after the setup repair was also worse than with a netlist that
placement did not touch.

The table compares the two runs.

=======================  ======================  ==================
Figure                   place_resize_in_placer  place_setup_repair
=======================  ======================  ==================
WNS (ps)                 -90.7                   -77.9
TNS (ps)                 -3,182.9                -1,195.1
Worst macro input (ps)   71.8                    73.6
Utilization, placed (%)  56.04                   54.53
Utilization, repaired    56.23                   56.03
=======================  ======================  ==================

3 Decision
==========

Global placement keeps its timing weights but leaves the netlist as
synthesis sized it. The utilization at placement is then the one that the
outline was sized for, and all sizing happens in one repair after the stitch.

4 Not checked
=============

Both runs used one placement seed. Routing overflow and DRC were not run.
