=======================================================
Run ir_channel_rails: static drop in the macro channels
=======================================================

1 Drop before
=============

The last whole sign-off run failed the static IR drop limit of 2% by a small
margin. VDD dropped 14.5 mV (2.07%) and VSS 12.5 mV (1.79%), both at the macro
clock buffer ``clkbuf_macro19724`` (112.59, 90.45) in the channel between the
grid banks q0 and q1. Only about 40 instances were more than 12 mV down, 27 of
them within 10 um of that buffer. The other channels came next, at 12.1 to
12.4 mV.

2 Cause
=======

The rails in a channel between two macro columns are cut at both halos, so
each is a piece about 7 um long that reaches M5 only where a core strap pair
crosses it. The core pairs stand 5.4 um apart, so a channel held one pair at
most (x = 115.8 and 116.0 um in the q0 to q1 channel). The rail ends lay up
to 4 um of M1 and M2 rail from that via stack, and the clock tree stage puts
the macro clock buffers (BUFx12f) exactly there, beside the macro clock pins.
The spot also lies near the middle between the feed rows at y = 69.1 and
119.1 um, where the M7 straps already carry most of their drop, so the local
rail drop of about 4 mV came on top of about 10 mV.

3 Fix
=====

The power grid stage now finds the channels between macro columns and adds
M5 strap pairs halfway between the core ones in each, at the same width and
spacing. Six pairs were added in five channels, which halves the distance
from a channel rail to its nearest via stack. M7, the supply pins and the
feed points are unchanged, and M8 and M9 stay unused.

4 Results
=========

The sign-off ran the power, ir and grid checks on the new layout, with the
feed points of the Ardrossan-MD integration notes, section 5 (Power). The
table gives the worst static drop on each rail, with timing and routing.

===========================================  ===============  ===============
Figure                                       Before           After
===========================================  ===============  ===============
VDD worst drop                               14.5 mV (2.07%)  10.5 mV (1.49%)
VSS worst drop                               12.5 mV (1.79%)  11.1 mV (1.58%)
VDD worst in the q0 to q1 channel            14.5 mV          9.5 mV
VSS worst in the q0 to q1 channel            12.5 mV          9.2 mV
Power at the sign-off's workload             111.5 mW         110.2 mW
Setup slack, SS                              +35.6 ps         +41.0 ps
Hold slack, FF                               +14.4 ps         +12.8 ps
Global-route overflow                        0                0
Router violations                            0                0
===========================================  ===============  ===============

The worst VSS point is now ``clkbuf_leaf_39_clk`` (197.53, 102.60) in the
channel between the selector and rate-table macros, and the worst VDD point is
the supply pin of ``u_context.u_rate.u_table``. An own static analysis with
the same feed points and the same instance powers read 14.5 mV and 12.5 mV
on the old layout, equal to the sign-off's, and 10.4 mV and 10.8 mV on the
new one. The timing figures are those of the flow summary, which moved by a
few picoseconds because placement and routing ran again.

5 Not checked
=============

Only the power, ir and grid checks of the sign-off ran on the new layout.
Its routing, DRC, LVS and timing checks were not run, so the router's own
count and the flow summary stand for them here. Current density was not
judged, as the kit gives no limit. The macro power is an estimate, since the
fakeram Liberty files carry little of it. The grid stage still warns, as
before, that the rail beside the rate-table macro at y = 92.07 um has no via
stack over its last 13 um, and that seven M5 to M6 vias at y = 50.05 um are left
out. The layout tool's own drop analysis reads higher than the sign-off's (18.9
and 20.0 mV before, 16.3 and 19.8 mV after, the worst at macro supply pins)
and was not used for the figures.
