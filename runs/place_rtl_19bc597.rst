===================================================
Run place_rtl_19bc597: placement of the current RTL
===================================================

1 Setup
=======

The RTL at commit ``19bc597`` (eight pixel lanes) was synthesized by the
project's make target (62,379 cells, 18,751 registers, SHA-256 prefix
``08c21d4aa382``) and taken through the layout flow at commit ``5ef83df``
into ``build/flow``, with the targets ``ci-flow``, ``timing`` and
``picture``. The result equals run place_free_scan_tree, which placed
the same netlist.

2 Floorplan
===========

The outline follows from the netlist: 11,396.4 um2 of cells after the scan
swap and 205.6 um2 of taps over 0.54, plus 15,613.7 um2 of macros with
halos, give a core of 272.160 um by 136.080 um and a die of 276.480 um by
138.240 um. The table gives the widths across the core, west to east.

=================================  ==========
Part                               Width (um)
=================================  ==========
West strip                         43.46
Current-buffer channel             6.42
Grid-bank channels (two)           6.65 each
Best-store and cost-table channel  4.00
Above-row channel                  6.65
East strip                         15.04
=================================  ==========

The south band under the 42 um stacks is 46.0 um high. The strips are wider
than the plan's estimate because the cell area is 11.4k um2 rather than
6.5k um2, and the channels take only what their wrappers and hold buffers
need.

3 Results
=========

The table gives the checks and figures of the run.

=================================  ===============================
Check or figure                    Result
=================================  ===============================
Floorplan check                    passed, utilization 54.47 %
Constraint, macro, supply checks   passed
Early sign-off on 5_stitch.def     lock, placement (taps), sdc,
                                   constrained, exceptions passed
Equivalence of 5_stitch.v to RTL   passed (scan_en at 0)
WNS / TNS, merged mode (ps)        6.0 / 0.0
Worst macro input / output, func   466.2 / 578.7 ps
SLVT share                         0.00 %
Utilization after repair           56.04 %
Trial global route                 no overflow
=================================  ===============================

4 Not checked
=============

Timing is before the clock tree, with ideal clocks and wires estimated from
placement at SS only; hold (-8.0 ps at SS on the port registers) is left to
the clock-tree stage and the FF corner. Routing, DRC and IR drop were not run.
The macro figures rest on the macros' typical-only view with the SDC's 10 %
derate, so they are estimates.
