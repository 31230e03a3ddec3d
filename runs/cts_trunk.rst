==========================================================
Run cts_trunk: south band trunk against the builder's tree
==========================================================

1 Setup
=======

The plan's clock structure was built by script on the detailed placement of
the back end (18,768 register clock pins, 111 clock gates, 17 macros) and
compared with the tree builder's own topology, bounded to 30 ps of skew, which
was run again on the same placement as the reference. Both runs went through
the clock tree stage and global route. The trunk is selected with
``CLOCK_STRUCTURE=trunk``.

The trunk script finds the macro columns by their halo boxes, takes every gap
between columns wider than 1 um as a channel, and cuts the south band (1.08 to
47.12 um) at the channel edges into six regions. A branch buffer stands at the
mouth of each of the five channels and in the middle of each band region, 11
in all. The trunk is a binary tree of BUFx12f along the middle of the band
(y = 24.1 um): a root at the centre of the branch span, two halves and four
quarters, so that every branch sees three trunk buffers and mirrored wires.
Each register and clock gate goes to its nearest branch, and the tree builder
builds the local trees below the 11 branch nets and the 111 gated nets. The
macro clock pins hang beside the leaf buffer of their read register, as in the
builder's tree.

2 Runs
======

In the first run, the local trees were built and nothing else was done. The
ungated registers of each branch agreed within 3 ps, but the branches spread
from 216 ps (east band region) to 264 ps (fourth channel), because the channel
trees climb up to 90 um and take a fourth level. The gated registers came 305
to 454 ps, since each gated net was built as a tree of its own behind a gate
that hung at the leaf level, as the tree builder does not balance gated
branches against the rest when the nets are listed. Hold repair added 15,105
buffers and still left FF hold at -120 ps.

Two causes were mended for the second run. Every early branch gets BUFx4
delay stages in front of its branch buffer until its mean register arrival
comes within half a stage of the latest branch (9 stages on 8 branches, about
27 ps a stage). Every clock gate's clock pin is then moved up its branch, as far
as a trunk segment, to the net whose arrival brings the mean of its gated
registers nearest to that of the branches. All 111 gates moved, most onto the
quarter and half segments of the trunk, since a gate and its own tree take
about 170 ps against 115 ps for a branch's local tree.

3 Result
========

The table compares the builder's tree with the evened trunk (late arrival at
SS from the stage's own report, latency and skew from report_clock_latency and
report_clock_skew, which carry the 5% derates).

==========================================  ============  ============
Figure                                      Builder       Trunk
==========================================  ============  ============
Clock buffers (tree, trunk, delay)          947           1,496
Register arrival at SS (ps)                 285 to 344    256 to 436
Latency at SS, early to late (ps)           243 to 344    219 to 436
Latency at FF, early to late (ps)           141 to 206    128 to 256
Setup skew at SS / FF (ps)                  188 / 122     303 / 182
Hold buffers at the tree stage              5,850         14,456
Setup at SS after the tree (ps)             +2.9          +0.3
Hold at FF after the tree (ps)              +13.7         +13.7
Hold buffers at global route                2,223         2,617
Setup at SS after global route (ps)         +27.4         +10.6
Hold at FF after global route (ps)          +13.5         +11.5
Global route overflow (edges)               0             1
Design area after the tree (um2)            25,040        25,934
==========================================  ============  ============

The remaining spread of the trunk comes from the gated registers. A gate moved
onto a trunk segment lands at one of a few discrete arrivals, and the 111
gates added to the segments slow them after the branches were evened. The
worst setup skew at SS is now on a clock gate's enable: the gate's clock pin
sits on the trunk at 95 ps and the register that drives its enable is clocked
at 381 ps, so the gate check loses that difference. The builder's tree pays
the same kind of price (188 ps), but less.

4 Decision
==========

The trunk is worse than the builder's tree on every figure that was compared:
skew, hold buffers (2.5 times as many), setup after global route and routing
overflow. The builder's topology stays the default (``clock_structure`` is
``builder``), and the trunk is kept as a selectable structure.

5 Not checked
=============

The trunk was not routed in detail nor taken to sign-off. A separate gate
branch under each trunk segment, which would spare the segments the gate
loads, was not tried, and neither were smaller delay stages for the branches.
The make stamp of the clock tree stage does not include the trunk script, so a
change to that script alone does not rerun the stage; the default structure
does not read it.
