=============================================
Run signoff_713ebce: whole sign-off, open
=============================================

1 Setup
=======

The block was rebuilt with ``make gds`` at commit 713ebce, after the power
grid gained its channel straps (run ``ir_channel_rails``) and the GDS merge
left the fakeram macros as black boxes (run ``drc_macro_pins``). The sign-off
command then ran every check in every mode and corner with ``--record``, and
``make own-checks`` ran on the same layout and sign-off folder.

2 Result
========

The verdict was SIGNOFF OPEN. Every check passed except the mutant bar over
all modules, which is on the pending list. Its lines read:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 542 s
   PASS  ir           2 of 2 items passed, 1287 s
   PASS  drc          3 of 3 items passed, 1350 s
   fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   SIGNOFF OPEN ardrossan (not signed off): 27 passed; open: mutants

The table compares this run with the previous whole run ``full3`` (layout of
commit 4c8baea).

======================================  ==============  ==============
Figure                                  full3           signoff_713ebce
======================================  ==============  ==============
Setup slack, worst mode, SS (ps)        +82.2           +64.0
Hold slack, worst mode, FF (ps)         +12.5           +11.4
Clock skew / insertion, SS (ps)         30.6 / 257.8    31.7 / 262.5
Static IR drop, worst rail              2.068%          1.582%
DRC markers judged                      154 (M4.S.2)    0
Router violations                       0               0
Power, workload (mW)                    111.5           110.2
Placed cells                            77,720          76,205
Cell area (um2)                         12,809.6        12,632.2
Mutants, all / control                  25/30, 17/20    25/30, 17/20
======================================  ==============  ==============

The project's own checks all passed: worst macro input pin slack 416.5 ps and
output pin 545.9 ps with none under 50 ps, macro clock pins within 19 ps of the
mean register arrival, SLVT 0%, utilization 54.47% at placement and 59.93%
after routing, the MBIST runs on the routed netlist, the scan flush of all
12 chains (1,562 or 1,563 flops) and the four-state reset check.

3 Not checked
=============

The fakeram macros have typical timing views only, so their paths carry the
10% derate and are estimates. The clock trunk of the plan is not built
(run ``cts_trunk``). The macros' own layouts are black boxes in the GDS.

4 Rebuild from a clean checkout
===============================

``make signoff`` was then run in a fresh clone of commit d238f5f, whose
flow and constraints equal those of 713ebce, with an empty build folder. It
rebuilt the block from the RTL to the GDS and gave a final DEF and netlist
byte for byte equal to those judged above, and the sign-off command again
ended SIGNOFF OPEN with only the mutant bar open and its record check
passing (21 of 21 figures within 2% of runs/signoff.csv).

The project's own checks then failed once in that clone: the utilization
check needs the flow's placement summary, which ``make signoff`` did not yet
build. ``make signoff`` now builds it (target ``timing``) before the sign-off
command. With the summary in place every own check passed in the clone.
