=====================================
Run place_no_repair: placement timing
=====================================

1 Setup
=======

The first full netlist (62,750 cells, 18,249 registers, SHA-256 prefix
``aafaf20afcd6``) was taken through the flow at commit ``75a95b6``. Global
placement weighted nets by timing but left the netlist alone, and the
detailed-placement stage only repaired slew, capacitance and fanout. Clocks
were ideal and parasitics were estimated from placement at SS.

2 Result
========

Timing was far off, although synthesis had estimated 6 ps of slack. The worst
paths ran through the tree selector's part builder and from ``mbist_en``
into the collar bypass registers:

::

    u_tree.u_selector.slot_index[16] -> u_tree.u_selector.square_part_cost[26]   -600.0 ps
    mbist_en (input)                 -> u_context.u_rate.u_table.bypass_q[11]    -544.7 ps
    mbist_en (input)                 -> u_context.u_rate.u_table.u_ram           -474.8 ps

The part-builder path carried three slew buffers of fanout 7 to 19 and
gates driving 13 to 24 fF, which synthesis leaves to layout (its estimate
counts these buffers as built). The ``mbist_en`` paths crossed the block on
inverter chains from the 400 ps input budget of the merged mode.

3 Fix
=====

A setup repair with ideal clocks was added to the detailed-placement stage,
after the electrical repair. The stitched design is now legalized in the stitch
stage, so that the floorplan check reads a legal placement taken before any
timing repair.

The table compares this run with the one that followed the fix.

=======================  ===============  ==================
Figure                   place_no_repair  place_setup_repair
=======================  ===============  ==================
WNS (ps)                 -600.0           -77.9
TNS (ps)                 -969,738.9       -1,195.1
Worst macro input (ps)   -474.8           73.6
Macro pins under 50 ps   1,289 of 2,410   0 of 2,410
Utilization, placed (%)  54.53            54.53
Utilization, repaired    55.31            56.03
=======================  ===============  ==================

4 Not checked
=============

Hold is read at SS with ideal clocks only (-9.3 ps), which says nothing of
hold at FF after the clock tree. Routing overflow and DRC were not run.
