.. ============================================================================
.. ir_estimate16_1100.rst
.. Static drop estimate of the placed 1.1 GHz grade
.. ============================================================================

================================================================
Run ir_estimate16_1100: static drop of the placed 1.1 GHz grade
================================================================

1 Method
========

The drop is judged with the logic at the workload and all 17 memories at
full access. At 1.1 GHz the memories draw 46.75 mW in that case (4.4 mW per
256x128, 2.75 mW per 256x64 and 1.65 mW per 256x32). The method is that of
run ``ir_estimate16``: the base's sign-off drop is scaled by the supply
current. The grade keeps the base's grid pattern, M7 strap positions and
feed points (78 on each rail), so only the current changes.

The logic power of both placed blocks was computed by
``make power-estimate`` on ``6_detail.def`` at TT, with wires estimated from
placement. A placed netlist has no activity of its own, so each took the
workload activity that a sign-off power run wrote for its routed netlist:
the grade's first whole sign-off (run ``signoff16_1100_first``) and
``signoff run signoff/ardrossan16.toml --only power`` on the base of
release 1.2, rebuilt at commit eff1964. The routed logic of the grade is the
base's sign-off logic power scaled by the placed ratio.

2 Result
========

The next table gives the figures. The base's drop is that of its release 1.2
run (run ``base16_release``).

=============================================  ==============  ==============
Figure                                         Base, 1.0 GHz   Grade, 909 ps
=============================================  ==============  ==============
Logic power, placed, script (mW)               15.83           17.48
Logic power, routed, sign-off (mW)             22.93           25.32 (est.)
Memories at full access (mW)                   42.5            46.75
Current of the judged case, as power (mW)      65.43           72.07 (est.)
Static drop, worst rail                        1.60%           1.76% (est.)
Static drop, worst rail (mV)                   11.2            12.3 (est.)
=============================================  ==============  ==============

The grade's logic draws 10% more than the base's, in proportion to its clock.
The estimate of 1.76% lies below the 1.8% at which the M6 and M7 straps
would have been made denser, so the grade was routed on the base's grid, and
the clock's tracks on M5 and M6 are those of the base.

3 Against sign-off
==================

The grade's first whole sign-off measured the drop on the routed block.

=============================================  ==============  ==============
Figure                                         Estimate        Sign-off
=============================================  ==============  ==============
Logic power at the workload (mW)               25.32           25.33
Static drop, VDD                               1.76%           1.68% (11.8 mV)
Static drop, VSS                               1.76%           1.66% (11.6 mV)
=============================================  ==============  ==============

The logic power came within 0.01 mW. The drop came 0.08 points below the
scaled figure, so the scaling by the total current erred on the safe side.
The grade's worst point lies at the supply pin of
``u_tree.u_selector.u_best0.u_ram`` (193.4, 116.4 um), a 256x32 memory of the tree selector.

4 Not checked
=============

The estimate scales one worst point and does not place the extra current
where it flows. The activity of each placed netlist came from its routed
netlist, so pins that only the placed netlist has took the default activity.
