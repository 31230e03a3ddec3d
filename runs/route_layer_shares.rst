=====================================================
Run route_layer_shares: global route overflow and NDR
=====================================================

1 Setup
=======

The clock tree database of run cts_macro_clock_pins was routed globally on M2
to M7 with four sets of layer shares (the part of each layer's tracks held
back from the global router), and then in detail. The first detailed route
also showed how the router draws the clock trunk's non-default rule.

2 Overflow
==========

With 0.5 on M2 and 0.25 on M4, 82 tracks overflowed on 77 gcell edges after
the router's own rounds. Almost all of them lay in one column of gcells at
x = 88.4 um, y = 7 to 19 um, where the lane outputs, the west candidate egress
and the roots of the gated lane clocks cross the south band below current
buffer 1 into the first grid channel. The edges were horizontal, on M2 and M4.
The table gives the overflow for each set of shares.

=========================================  ===================  ==================
Shares M2 / M3 / M4 / M5 / M6 / M7         First route          After repair
=========================================  ===================  ==================
0.50 / 0.30 / 0.25 / 0.20 / 0.20 / 0.20    82 on 77 edges       79 on 75 edges
0.40 / 0.25 / 0.15 / 0.15 / 0.15 / 0.15    26 on 26 edges       19 on 18 edges
0.40 / 0.25 / 0.15 / 0.10 / 0.05 / 0.15    14 on 14 edges       11 on 11 edges
0.30 / 0.25 / 0.10 / 0.10 / 0.05 / 0.15    0                    0
0.25 / 0.25 / 0.05 / 0.10 / 0.05 / 0.15    0                    0
=========================================  ===================  ==================

More router rounds changed nothing at 0.40 on M2. The last set was needed once
the two port buffers of run backend_signoff were added: at 0.30 and 0.10, one
horizontal edge at the mouth between the current buffers (x = 67 um, y = 50 um)
stayed one track over. The tightest gcells lie over current buffer 0 on M6.

3 Non-default rule
==================

The first detailed route used a rule of double width and double spacing on
M5 and M6 for the trunk and branch nets. The router drew 9,265 um of it at
the least width and without the rule's spacing, because the kit's width
tables hold no double width (M5: 0.024, then 0.120 um; M6: 0.032, then
0.160 um). The rule was changed to the default width and double spacing. With
it, only 35 um near pins is drawn at the plain rule.

The double spacing cost one overflowing edge at a channel mouth in the
incremental route that followed the repair after global routing. The stage now
routes the repaired placement afresh, which gave no overflow.

4 Result
========

The table gives the run with the fourth set of shares and the spaced rule;
run backend_signoff has the figures of the last set.

=============================  ===========  ===========
Figure                         SS           FF
=============================  ===========  ===========
Setup, global route (ps)       +4.9         +237.0
Hold, global route (ps)        +32.1        +10.3
Setup, routed (ps)             +33.9        +266.4
Hold, routed (ps)              +30.1        +9.3
=============================  ===========  ===========

Global routing had no overflow, and detailed routing ended with no router
violation after six rounds, using 582 mm of signal wire and 768,108 vias.
The antenna check found nothing, since the ASAP7 technology LEF has no
antenna rules.

5 Not checked
=============

Routed timing here comes from the router's own extraction for timing, without
coupling. Only one placement seed was routed.
