.. ============================================================================
.. rtl_freeze16_1100.rst
.. RTL freeze of the 1.1 GHz grade and its outline
.. ============================================================================

==========================================
RTL freeze of the 1.1 GHz grade
==========================================

The grade's RTL is frozen at its content of commit 5e61643: release 1.2's
RTL with ECO 1's patch, and the grade's own patch, in which stage 2 of the
lane reduction ends one carry-save level earlier. The first trial placement
missed by 82.3 ps in that stage and decided the patch. The second trial met
the clock (+37.5 ps merged, +39.1 ps in func), so the 16x16 variance partial
products keep their form (run *Trial placement of the 1.1 GHz grade*). The
first full pass (run ``signoff16_1100_first``) passed every check of the
sign-off run, with setup +48.1 ps at SS, hold +9.6 ps at FF and a drop of
1.68%, and every own check, so it asked for no further RTL change. Later
RTL changes need a reason from a report, a review or a failing test.

The floorplan stage sizes the grade's core from its synthesized netlist with
every flop counted as its scan twin, the tap cells and the 77 spare clusters
of the grid added, at 54% after the macros and their 1.5 um halos, twice as
wide as high and in whole rows. The table gives the outline, as written by
``flow/1_floorplan.tcl`` for the grade, beside the base's.

=====================================  ======================  ======================
Quantity                               Grade                   Base (release 1.1)
=====================================  ======================  ======================
Standard cells with scan (um2)         11,726.0                11,587.0
Tap cells (um2)                        212.8                   206.6
Spare clusters counted (um2)           103.2                   none
Macros with 1.5 um halos (um2)         15,613.7                15,613.7
Core (um)                              275.40 x 137.70         273.78 x 136.89
Core area (um2)                        37,922.6                37,477.7
Die (um)                               279.72 x 139.86         278.10 x 139.05
Die area (um2)                         39,121.6                38,669.8
Utilization at placement               54.33%                  54.24%
=====================================  ======================  ======================

The core holds 510 rows of 0.27 um. The floorplan check holds the grade to
this die (``make check-floorplan CONFIG=ardrossan16_1100``), and the outline
is the goal that can join the grade's limits, as ``die_area_um2`` at most
39,122.
