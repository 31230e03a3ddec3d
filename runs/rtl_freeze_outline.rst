==========================================
RTL freeze and the outline it gives
==========================================

The RTL was frozen at its content of commit 19bc597, after the placement,
clock tree, routing and sign-off runs of this table asked for no further RTL
change. Later RTL changes need a reason from a report, a review or a failing
test.

The floorplan stage sizes the core from the synthesized netlist of the frozen
RTL, with every flop counted as its scan twin and the tap cells added, at 54%
after the macros and their halos. The table gives the outline, as written by
``flow/1_floorplan.tcl`` in run ``place_rtl_19bc597`` and every later run.

=====================================  ======================
Quantity                               Value
=====================================  ======================
Standard cells with scan (um2)         11,396.4
Tap cells (um2)                        205.6
Macros with 1.5 um halos (um2)         15,613.7
Core (um)                              272.16 x 136.08
Core area (um2)                        37,035.5
Die (um)                               276.48 x 138.24
Die area (um2)                         38,220.6
Utilization at placement               54.47%
=====================================  ======================

The die is twice as wide as it is high, and this outline is the goal that
joins the locked limits.
