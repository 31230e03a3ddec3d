=====================================================
Run drc_macro_pins: M4 spacing at the fakeram pins
=====================================================

1 Markers before
================

The sign-off DRC of the routed block found 172 markers of M4.S.2 (40 nm
horizontal spacing between M4 shapes) in 79 of the die's 392 windows, a rule
that stock blocks do not break. Every marker lies on the pin edge of a fakeram
macro, at exactly 0.024 um or 0.048 um from that edge in the macro's own frame,
on nine of the 17 macros in those windows. The first ones were at
(167.21, 75.52) and (167.23, 75.52), on bank s1_q3.

2 Cause
=======

In the kit's fakeram abstracts every signal pin is a 24 x 24 nm square on M4
from x = 0 to 0.024 um, on a 0.288 um pitch, and the VDD and VSS rails on M4
start at x = 0.048 um, 96 nm tall every 0.384 um. Where a pin falls within the
height of a rail (one pin in four, such as ``wd_in[27]`` of fakeram_256x64 at
y = 26.880 um beside VSS at 26.880 to 26.976 um), the two shapes stand 24 nm
apart. The GDS merge drew all of these LEF shapes into each macro cell as M4
pin metal, so the sign-off took the macros as drawn cells ("traced to their
pins, and not checked inside" in its LVS notes) and judged the abstract's own
gaps as part of the layout.

Placement, tracks, the router and blockages play no part. The kit's
fakeram_256x64 abstract alone, with no wiring, gives 70 markers of M4.S.2 in
the same deck. The routed wire at the first marker runs from x = 165.777 um to
167.208 um, so it ends exactly on the pin's east edge, and no wire or via of
the top lies inside any macro outline beyond the pin shapes.

3 Fix
=====

The GDS merge now keeps only the outline and the pin labels of each fakeram
cell. The macros then carry no metal and stand as black boxes, as in stock
blocks: the sign-off draws their LEF pins itself, checks the top's wiring
against them, and counts a marker only where it leaves the macro's own pin
area. The routed database is unchanged, so timing stays at SS setup
+35.6 ps and FF hold +14.4 ps, with no global-route overflow.

4 Results
=========

The check ran the sign-off's deck on 17 windows, one over the pin edge of each
macro, 6 um wide and 1 um taller than the macro at each end, cut as the
sign-off cuts them (shapes whole, pin datatype counted as metal) on M3, V3,
M4, V4 and M5. Markers within 1 um of a window's cut edge were not counted.
The table gives the M4.S.2 markers of all 17 windows.

==============================================  ==============  ==============
Figure                                          Before          After
==============================================  ==============  ==============
M4.S.2, GDS as streamed                         1,222           0
M4.S.2, LEF pins drawn as for a black box       not drawn       1,222
M4.S.2 that the sign-off counts                 1,222           0
Top shapes in macro outlines beyond the pins    0               0
==============================================  ==============  ==============

All 1,222 markers with the pins drawn lie inside the pin area of their own
macro. The sign-off's LVS passed on the new GDS (7 of 7 items), with the three
fakeram masters noted as black boxes taken as their LEF pins. The other M4
markers in the windows belong to M4.S.3, M4.S.4 and M4.S.5, which stock blocks
also break. The last row of the table counts metal and vias from M1 to M4 of
the top inside each macro outline, less the LEF pin shapes.

5 Not checked
=============

The sign-off's own DRC was not run on the new GDS, so its count over the
whole sample of windows is still to be read. The windows held only M3 to M5,
and cover the pin edges alone, not the rest of the die. A marker inside a
macro's pin area is not counted by the sign-off, so a wire that crossed a pin
into the macro would go unseen there. The check of top metal inside the
outlines above shows none in this layout, but it is not part of the flow. The
gaps inside the abstract remain, and a real memory's layout must meet the rule
at its own pins.
