.. ============================================================================
.. integration16.rst
.. Notes for the pipe integrator, 16 lanes
.. ============================================================================

================================================
Ardrossan-MD integration notes at 16 lanes
================================================

1 Hand-off views
================

The 16-lane derivative is delivered flat as one level, ``ardrossan``, a die of
278.10 um by 139.05 um with its origin at the south-west corner. It has the
cell name, ports, pin order, modes, memories and self-test of the 8-lane block
(*Ardrossan-MD integration notes*), with its own outline, pin positions,
timing and power. ``make handoff CONFIG=ardrossan16`` builds the views below
under ``build/ardrossan16/handoff`` from the routed layout. The figures in
these notes come from the release run of version 1.1 recorded in
*Ardrossan-MD release notes*, section 5, unless a section names another run.
Release 1.2 delivers the block after metal ECO 1, whose views ``make handoff
CONFIG=ardrossan16eco1`` builds under ``build/ardrossan16eco1/handoff``, with
the spare map beside them. Section 10 gives what changes with it, and section
11 the 1.1 GHz grade of release 1.3 (``make handoff CONFIG=ardrossan16_1100``).

=========  ==================================  ===============  ====================================
View       File under ``handoff``              Make target      Content
=========  ==================================  ===============  ====================================
GDS        ``ardrossan.gds``                   ``gds``          Routed layout, macros as black boxes
LEF        ``ardrossan.lef``                   ``handoff``      Abstract, pins on their edges
Liberty    ``ardrossan_<corner>.lib``          ``handoff``      Timing model at SS, TT and FF
Netlist    ``ardrossan.v``                     ``handoff``      Routed netlist, taps and fill left out
SPEF       ``ardrossan_<corner>.spef``         ``handoff``      Parasitics, as sign-off extracts them
SDC        ``ardrossan_<mode>.sdc``            ``handoff``      Constraints of each mode
Pin list   *Ardrossan-MD pin list at 16        ``pin-list``     Every port bit with pin, budget, role
           lanes*
Spare map  ``spare_map.csv``                   ``handoff``      Every spare cell with its position
                                                                and use, from release 1.2
                                                                (section 10.3)
=========  ==================================  ===============  ====================================

Every make target above takes ``CONFIG=ardrossan16``,
``CONFIG=ardrossan16eco1`` or ``CONFIG=ardrossan16_1100``, the last with the
grade's own pin list (section 11.1). The corners are
``slow``, ``typical`` and ``fast`` and the modes ``func``, ``mbist``,
``capture`` and ``shift``. Each Liberty view is written in a timing session
of its own corner, so that a fast view never carries slow delays. ``make
handoff`` also runs the pin list and the GDS check (section 9), and ``make
handoff-sdc-check`` compares each mode's SDC with the sign-off (section 8).

2 Pins
======

The pin list, *Ardrossan-MD pin list at 16 lanes*, gives every port bit with
its edge, layer, position, budget in each mode and role in each mode. It is
generated from the derivative's final DEF and checked against its LEF
abstract. The edges, layers and bit counts are those of the 8-lane block. The
west edge holds the ingress (146 bits, 1.260 um to 112.668 um from the south)
and the candidate egress (66 bits) on M4, the east edge the decision egress
(66 bits) on M4, and the south edge the clock (at x = 150.156 um), reset, scan
and self-test pins on M5. The north edge has no pins. The supplies ``VDD``
and ``VSS`` are the block's M7 straps.

3 Clock
=======

``clk`` is the only clock and enters at the south edge. The table gives the
tree's insertion delay from the ``clk`` pin to the register clock pins and the
spread among those pins, from the project's clock check on the sign-off
parasitics.

======  ==================  ========================  =================  ======================
Corner  Mean arrival (ps)   Arrival range (ps)        Register skew      Macro clock pins
                                                      (ps)               against mean (ps)
======  ==================  ========================  =================  ======================
SS      250.4               237.7 to 292.1            37.9               +14.0 to +41.7
TT      183.0               173.4 to 212.9            26.9               +10.1 to +29.9
FF      146.1               137.9 to 170.5            21.0               +6.4 to +24.4
======  ==================  ========================  =================  ======================

The port budgets count from the mean register arrival, as at 8 lanes. At the
pipe, the clock at the block's ``clk`` pin must lead the clock of the
neighbouring registers by the mean arrival of the corner, which is 12 ps
(SS) to 9 ps (FF) shorter than at 8 lanes.

Both clock figures of the 16-lane base of release 1.1 are means, not the
latest arrival. The table's 250.4 ps is the project's clock check: the mean
over the register clock pins of the arrival midway between early and late.
The sign-off's clocks check gives its own mean arrival, 250.5 ps at SS (run
``signoff16_release``), on the same parasitics; the README and the release
record of 1.1 quote that one. The latest clock pin, 292.1 ps at SS, is a
macro's, at the top of the arrival range.

4 Reset and boot self-test
==========================

Reset, the boot sequence and the rules for ``mbist_en`` and ``test_mode`` are
those of the 8-lane block. ``mbist_done`` rises 2,572 cycles after the
release of ``rst_n`` at 16 lanes too (bench run ``test=mbist`` and the
self-test check on the routed netlist), within the SoC's boot slot of 16,000
cycles.

The derivative has the same 17 memories in the same three group pipelines,
and its netlist uses the instance names of the table below. Each memory sits
in a wrapper that holds its collar, and the macro inside is ``u_ram``. The GDS
check reads this table and finds each macro where the derivative's DEF
places it.

====  ===================================  ================  ======
Bit   Wrapper instance                     Macro             Group
====  ===================================  ================  ======
0     ``u_front.u_current.u_buffer0``      fakeram_256x128   west
1     ``u_front.u_current.u_buffer1``      fakeram_256x128   west
2     ``u_tree.u_grid.u_bank_s0_q0``       fakeram_256x64    middle
3     ``u_tree.u_grid.u_bank_s0_q1``       fakeram_256x64    middle
4     ``u_tree.u_grid.u_bank_s0_q2``       fakeram_256x64    middle
5     ``u_tree.u_grid.u_bank_s0_q3``       fakeram_256x64    middle
6     ``u_tree.u_grid.u_bank_s1_q0``       fakeram_256x64    middle
7     ``u_tree.u_grid.u_bank_s1_q1``       fakeram_256x64    middle
8     ``u_tree.u_grid.u_bank_s1_q2``       fakeram_256x64    middle
9     ``u_tree.u_grid.u_bank_s1_q3``       fakeram_256x64    middle
10    ``u_tree.u_selector.u_best0``        fakeram7_256x32   east
11    ``u_tree.u_selector.u_best1``        fakeram7_256x32   east
12    ``u_context.u_rate.u_table``         fakeram7_256x32   east
13    ``u_context.u_mvlist.u_above0``      fakeram_256x64    east
14    ``u_context.u_mvlist.u_above1``      fakeram_256x64    east
15    ``u_context.u_mvlist.u_above2``      fakeram_256x64    east
16    ``u_context.u_mvlist.u_above3``      fakeram_256x64    east
====  ===================================  ================  ======

The self-test check on the derivative's routed netlist planted one stuck-at
fault in each of the 17 macros in turn. Each was reported on its own bit
alone, and every run ended at 2,572 cycles.

5 Scan
======

The derivative has the twelve scan chains and the shift and capture modes of
the 8-lane block. Chains 5 and 11 hold 1,559 flops and the other ten 1,558,
18,698 in all. Chains of odd length (5 and 11) invert their data from
``scan_in`` to ``scan_out``, because the scan flops have only an inverted
output. The scan shift check flushes all twelve chains on the routed netlist,
and the scan capture check shows every memory input at its bypass register.

6 Power
=======

The supply pins are 26 ``VDD`` and 26 ``VSS`` straps on M7, 0.544 um wide and
10.8 um apart. The drop analysis feeds each rail where the pipe's M8 straps,
50 um apart, land on every M7 strap at y = 19.1, 69.1 and 119.1 um from the
block's south edge, 78 points a rail.

The table gives the power at the workload and the static drop.

================================  ===============  ===============
Figure                            8 lanes          16 lanes
================================  ===============  ===============
Power, workload run (mW)          110.2            112.1
Of which the 17 macros (mW)       90.5             90.5
Static drop, worst rail           1.58% (11.1 mV)  1.54% (10.7 mV)
Left for the pipe above M7        0.42% (2.9 mV)   0.46% (3.3 mV)
================================  ===============  ===============

The limit is 2% of 0.7 V per rail for the whole path from the bump to the
cell. The derivative takes 1.54% of it from its M7 straps down, so the pipe's
grid must keep its own drop to the landing points within the 0.46% that is
left.

7 Throughput and latency
========================

At 16 lanes the ingress takes one beat a cycle. A superblock takes 3,330
cycles against the target of 3,400, so one engine carries two 4K60 streams or
one 8K30 stream. From the last ingress beat of a superblock to the first beat
of its decision takes 48 cycles (limit 96), and from that beat to the next
superblock's list leaving west 8 cycles (limit 40). The figures come from the
workload run of the testbench at 16 lanes.

Configuration between two superblocks holds the ingress for two cycles a
register write and ten an MV_COST write. Up to 33 register writes (66 cycles
of configuration beats) between superblocks keep the list loop within its 40
cycles, as at 8 lanes (specification, section 10.5). A full configuration of
one stream is 111 beats and 894 cycles, and the first superblock behind it
sends its list 21 cycles after its header (specification, section 10.6).

8 Constraints and timing views
==============================

The SDCs have the form of the 8-lane ones: one file a mode, standing alone,
with the clock, uncertainty, derates, case analysis, driving cell and load,
and every port budget, and the Tcl variable ``corner`` must be set to ``SS``,
``TT`` or ``FF`` before a file is read. The budgets are those of the
interface document. The reference registers and their arrivals differ, and
the func file states the ones below.

======  ==========  =========  =========  ======================================================
Corner  Early (ps)  Late (ps)  Mean (ps)  Reference register clock pin
======  ==========  =========  =========  ======================================================
SS      228.365     272.455    250.410    ``u_front.u_lanes.acc_sad[7]$_DFF_P_/CLK``
TT      169.566     196.429    182.997    ``u_tree.u_grid.u_bank_s0_q2.rdata_q[47]$_DFF_P_/CLK``
FF      135.572     156.635    146.103    ``u_context.u_rate.difference[78]$_DFFE_PP_/CLK``
======  ==========  =========  =========  ======================================================

Read in a fresh OpenSTA session with the kit's Liberty of the corner, the
macros' Liberty, the hand-off netlist and the corner's SPEF, each mode's SDC
gives the sign-off's slack at every endpoint to 0.000 ps. The table gives the
worst slack of each mode.

=======  =================  =================
Mode     Setup at SS (ps)   Hold at FF (ps)
=======  =================  =================
func     +54.2              +12.1
mbist    +54.2              +12.1
capture  +54.2              +12.2
shift    +2,507.0           +12.2
=======  =================  =================

The clock-gate ``when`` condition and the tap and fill cells that the netlist
leaves out are handled as at 8 lanes. With the BUFx4_ASAP7_75t_R driver at
every input, no port of any view has a negative setup or hold slack (worst
hold +46.5 ps at SS, +27.7 ps at TT and +14.1 ps at FF, each at
``in_side[10]``). Against the flat sign-off, the views read the hold of the
``in_side`` inputs up to 4.5 ps better at SS (3.8 ps at TT and 3.4 ps at FF).
A pipe that times the block from the views alone should keep that much hold
margin at those inputs, or time them flat with the netlist and SPEF.

9 GDS merge
===========

The GDS merge is that of the 8-lane block: one top cell, ``ardrossan``, with
the kit's standard cells, and the three fakeram cells as black boxes of
outline and pin labels (2 of fakeram_256x128, 12 of fakeram_256x64 and 3 of
fakeram7_256x32), which the integrator replaces with the memories' layouts of
the same cell names. The top cell draws on M1 to M7. ``make gds-check
CONFIG=ardrossan16`` checks that the one top cell is ``ardrossan``, that its
327 pin labels match the derivative's LEF abstract, and that the 17 macro
references lie where its DEF places the instances of section 4.

10 Release 1.2
==============

10.1 Delivered block
--------------------

Release 1.2 delivers ``ardrossan16eco1``. Its base, ``ardrossan16``, is the
synthesized netlist of release 1.1 laid out again in the same die with spare
cells (section 10.3), and metal ECO 1 then changes the base's wiring alone
(section 10.4). The cell name, ports, modes, memories, self-test and views are
those of sections 1 to 9. Sign-off's frozen check holds the pins, outline,
clock tree and base layers of the delivered block to those of its base.

The new base changes the figures of sections 3, 5, 6 and 8, as the table gives.
The columns come from the release runs ``signoff16_release`` (release 1.1),
``base16_release`` (the base) and ``eco1_release`` (the delivered block).

==============================  =============  =============  ========================
Figure                          Release 1.1    1.2 base       1.2 delivered (ECO 1)
==============================  =============  =============  ========================
Setup at SS (ps)                +54.2          +57.2          +57.2
Hold at FF (ps)                 +12.1          +12.2          +12.2
Mean clock arrival, SS (ps)     250.4          271.9          271.9
Register skew, SS (ps)          37.9           27.4           27.4
Scan chain length (flops)       1,558 / 1,559  1,565 / 1,566  1,565 / 1,566
Power, workload run (mW)        112.1          113.4          113.4
Static drop, worst rail         1.54%          1.60%          1.60%
Placed cells                    78,302         79,617         79,617
==============================  =============  =============  ========================

The 86 spare flops are further clock sinks, spread evenly over the whole
core, so the base's tree arrives 21.5 ps later at SS than release 1.1's. The clock at the block's ``clk`` pin must lead the neighbouring
registers by the delivered block's mean arrival of each corner, which the
func SDC of the hand-off states with its reference registers, in the form of
section 8. The pipe's grid must keep its own drop within what the block's
drop leaves of the 2% limit.

10.2 CONTROL register
---------------------

ECO 1 adds one register to each stream's set (*Ardrossan-MD interface*,
section 4.1), given in the table.

=======  ========  ==================  =====
Address  Name      Field               Reset
=======  ========  ==================  =====
0x006    CONTROL   [0] EDGE_VAR_OFF    0
=======  ========  ==================  =====

With EDGE_VAR_OFF set, a square whose edge set the frame limits is decided by
cost among that edge set, and the variance flags no longer narrow it. With the
bit clear the block behaves as without ECO 1.

Software detects ECO 1 by writing 1 to CONTROL of a stream and reading it
back. The read returns 1 only with ECO 1. In every other layout (release 1.1,
the base and the 8-lane block) 0x006 is an unlisted address, so the write is
ignored and the read returns 0. Like any other write, it applies from the
stream's next header, so software that does not want the bit set must write 0
before that header.

10.3 Spare cells and the spare map
----------------------------------

The base carries 86 spare clusters, 77 on a staggered grid of 34.22 um by
17.11 um and 9 added for reach, so that no point of a cell row lies farther
than 18.7 um from a cluster's center. Every cluster holds the cells of the
table, 1,032 in all, which are 1.3% of the 79,617 standard cells (fill,
decap and tap cells excluded). ECO 1 uses 65 of them.

============  ============  ======  =============
Cell          Per cluster   In all  Used by ECO 1
============  ============  ======  =============
NAND2x1       2             172     14
NOR2x1        2             172     14
INVx1         2             172     22
AOI22x1       1             86      2
OAI22x1       1             86      5
AO22x1        1             86      3
BUFx2         1             86      0
SDFHx1        1             86      5
TIELOx1       1             86      0
============  ============  ======  =============

A free spare has its inputs tied low by its cluster's tie cell and its output
open. The spare flops run on the ungated clock and shift in the scan chains
(*Ardrossan-MD specification*, section 11.1).

``spare_map.csv`` lists every spare cell on a line of its own. Three comment
lines, each starting with ``#``, come first and name the DEF and commit that
the map was written from. The delivered map is that of the ECO'd block, and
its columns are given in the table.

==================================  ====================================================
Column                              Content
==================================  ====================================================
``cluster``                         Cluster number, 00 to 85
``instance``                        Instance name in the netlist and DEF
``master``                          Cell master, with its ``_ASAP7_75t_R`` suffix
``x_um``, ``y_um``                  Lower-left corner of the cell from the die's
                                    origin (um)
``used``                            ``yes`` for a cell that ECO 1 uses, otherwise ``no``
``center_x_um``, ``center_y_um``    Center of the cluster, the mean of its cell
                                    centers (um)
==================================  ====================================================

10.4 Masks and nets of ECO 1
----------------------------

ECO 1 adds, removes, moves and resizes no cell. It uses 65 spare cells, adds
60 nets, moves five D pins onto the patch's outputs (those of
``u_tree.u_selector.u_decision.allowed1[0]`` to ``[3]`` and of
``u_config.cfg_rsp_data[0]``), and reroutes 116 nets, as counted by
sign-off's frozen check. The run record *ECO 1 release* lists the nets.

The router routes signals on M2 to M7 and reaches M1 only at cell pins. The
rerouted nets use M1 to M7 and the vias VIA12 to VIA67, so ECO 1 changes every
signal metal and via mask of the block, as the table gives. Wafers of the
base held before M1 can therefore take ECO 1.

========================  ===============
Masks                     ECO 1
========================  ===============
M1 to M7                  changed
V1 to V6                  changed
Base layers below M1      unchanged
========================  ===============

11 The 1.1 GHz grade
====================

Release 1.3 delivers ``ardrossan16_1100``, the 16-lane block at 1.1 GHz
(*Ardrossan-MD specification*, section 12). Its cell name, ports, pin order,
edges and layers, modes, memories, MBIST group map (section 4), self-test,
scan modes and CONTROL register are those of the block that release 1.2
delivers. Its die, pin positions, timing, power and views are its own. The
figures below come from its release run, ``signoff16_1100_release``, on the
layout of commit 71aae1e (the layout of the frozen RTL of 5e61643), and from
the project's checks on that run (*Ardrossan-MD release notes*, section 7).

11.1 Views, outline and pins
----------------------------

``make handoff CONFIG=ardrossan16_1100`` builds the views of section 1 under
``build/ardrossan16_1100/handoff``, with the grade's own spare map, in which
no spare is used. Each Liberty view is written in a timing session of its
own corner. The pin list is *Ardrossan-MD pin list of the 1.1 GHz grade*,
generated from the grade's final DEF and checked against its LEF abstract.

The die is 279.72 um by 139.86 um (39,121.6 um2), 1.62 um wider and 0.81 um
higher than the base's, with its origin at the south-west corner. The pins
keep their edges, layers and order and are spread by the base's scripts, so
their coordinates are the grade's own, as the table gives against the base.

=============================  =====  ==================  ==================
Interface                      Edge   Base (um)           Grade (um)
=============================  =====  ==================  ==================
Ingress, 146 bits              west   1.260 to 112.668    6.540 to 117.948
Candidate egress, 66 bits      west   2.316 to 36.636     7.596 to 50.364
Decision egress, 66 bits       east   23.964 to 58.284    36.636 to 70.956
Control, scan and MBIST        south  8.988 to 269.100    9.036 to 270.684
Clock                          south  150.156             149.628
=============================  =====  ==================  ==================

The GDS check found the one top cell ``ardrossan``, its 327 pin labels as in
the grade's LEF, and the 17 macro references where the grade's DEF places the
instances of the group map of section 4.

11.2 Clock
----------

The clock period is 909 ps in func, mbist and capture and 5 ns in shift.
The table gives the tree's insertion delay from the ``clk`` pin to the
register clock pins and the spread among those pins, from the project's
clock check on the sign-off parasitics.

======  ==================  ========================  =================  ======================
Corner  Mean arrival (ps)   Arrival range (ps)        Register skew      Macro clock pins
                                                      (ps)               against mean (ps)
======  ==================  ========================  =================  ======================
SS      272.5               261.2 to 302.9            25.9               +6.5 to +30.4
TT      199.9               187.0 to 226.9            26.0               +6.8 to +27.0
FF      160.0               144.8 to 185.2            27.9               +6.4 to +25.3
======  ==================  ========================  =================  ======================

The sign-off's clock check reads 27.9 ps of skew, the largest of the three
corners, and the port registers lie within 8.6 ps of the mean (limit
45.45 ps at 909 ps). The port budgets count from the mean register arrival,
as in section 8: the clock at the block's ``clk`` pin must lead the
neighbouring registers by the mean arrival of each corner, 0.6 ps more at SS
than the base's 271.9 ps. The func SDC of the hand-off states the reference
registers below.

======  ==========  =========  =========  ========================================================
Corner  Early (ps)  Late (ps)  Mean (ps)  Reference register clock pin
======  ==========  =========  =========  ========================================================
SS      249.484     295.500    272.492    ``u_config.g_active[1].active_set[234]$_DFF_P_/CLK``
TT      184.461     215.342    199.901    ``u_tree.u_selector.u_variance64.p02[5]$_DFF_P_/CLK``
FF      147.571     172.425    159.998    ``u_tree.u_selector.cap_cost[277]$_DFFE_PP_/CLK``
======  ==========  =========  =========  ========================================================

11.3 Port budgets and slack at 909 ps
-------------------------------------

The port budgets keep their values in ps, so the pipe's registers keep the
time that they had at 1.0 GHz and the block's side loses 91 ps. The table
gives both sides in func and the worst slack that the block keeps inside its
side: the worst path through each group of port nets, setup at SS and hold
at FF, timed on the sign-off's parasitics (``make port-paths
CONFIG=ardrossan16_1100`` with the groups as ``PORT_NETS`` and ``func`` as
``WORST_MODES``).

==================  ===================  ========  ========  ==============================  ==========  =========
Interface           Ports                Pipe's    Block's   Worst end                       Setup, SS   Hold, FF
                                         side      side                                      (ps)        (ps)
                                         (ps)      (ps)
==================  ===================  ========  ========  ==============================  ==========  =========
Ingress             ``in_data``,         500       409       ``in_data[24]``,                +142.5      +16.0
                    ``in_side``,                             ``in_side[11]``
                    ``in_valid``
Ingress             ``in_ready``         500       409       ``in_ready``                    +184.1      +72.6
Candidate egress    ``cand_data``,       450       459       ``cand_data[34]``               +225.3      +61.1
                    ``cand_valid``
Candidate egress    ``cand_ready``       450       459       ``cand_data[53]`` register      +64.8       +20.3
Decision egress     ``dec_data``,        400       509       ``dec_data[39]``, ``[35]``      +266.3      +50.2
                    ``dec_valid``
Decision egress     ``dec_ready``        400       509       ``fifo[150]`` register          +73.0       +18.5
South pins          ``mbist_fail``       400       509       ``mbist_fail[10]``, ``[11]``    +267.6      +44.0
South pins          ``mbist_done``       400       509       ``mbist_done``                  +297.5      +69.6
South pins          ``rst_n``            400       509       ``u_reset.rst_n_q``             +277.3      +20.7
==================  ===================  ========  ========  ==============================  ==========  =========

``cand_ready`` and ``dec_ready`` drive the load enables of their output
registers and are the two interfaces with the least margin. In every other
mode they keep at least as much (run record *Release 1.3: the 1.1 GHz grade*,
section 6).

The SDCs have the form of section 8, one file a mode at 909 ps (5 ns in
shift). Read in a fresh OpenSTA session with the kit's Liberty of the
corner, the macros' Liberty, the hand-off netlist and the corner's SPEF,
each gives the sign-off's slack at every endpoint (36,268 in func, 36,286 in
mbist, 39,053 in capture and shift) within 0.004 ps (``make handoff-sdc-check CONFIG=ardrossan16_1100``, 12 sessions).
The worst slack of each mode:

=======  =================  =================
Mode     Setup at SS (ps)   Hold at FF (ps)
=======  =================  =================
func     +48.1              +9.6
mbist    +48.1              +9.6
capture  +48.1              +9.6
shift    +2,565.5           +9.6
=======  =================  =================

With the BUFx4_ASAP7_75t_R driver at every input, no port of any Liberty
view has a negative setup or hold slack (``make handoff-views-check
CONFIG=ardrossan16_1100``). Against the flat sign-off, the views read the
hold of the ``in_side`` inputs up to 4.2 ps better at SS (3.4 ps at TT and
2.9 ps at FF), and the ready inputs up to 4.9 ps worse in setup and 8.1 ps
worse in hold. A pipe that times the block from the views alone should keep
4.2 ps of hold margin at the ``in_side`` inputs, or time them flat with the
netlist and SPEF.

11.4 Power
----------

The supply pins are the base's: 26 ``VDD`` and 26 ``VSS`` straps on M7,
0.544 um wide and 10.8 um apart, at the base's x positions (``VDD`` from
4.624 um to 275.168 um, ``VSS`` from 3.888 um to 274.432 um), running from
y = 1.071 um to 138.789 um, 0.81 um further north than the base's. The drop
estimate at placement stayed under the 1.8% at which the straps would have
been made denser (1.76%, run ``ir_estimate16_1100``), so the grade keeps the
base's grid. The drop analysis feeds each rail at the same points as the
base's: where the pipe's M8 straps, 50 um apart, land on every M7 strap at
y = 19.1, 69.1 and 119.1 um from the block's south edge, 78 points a rail.

================================================  ===============  ===============
Figure                                            1.2 base         1.1 GHz grade
================================================  ===============  ===============
Power, workload run (mW)                          113.4            124.6
Of which the 17 macros, by their views (mW)       90.5             99.3
Of which the logic (mW)                           22.9             25.3
Of which the clock / leakage (mW)                 7.24 / 2.22      7.93 / 2.30
Memories at full access (mW)                      42.5             46.75
Drop case: logic at the workload and memories     65.4             72.1
at full access (mW)
Static drop, worst rail                           1.60% (11.2 mV)  1.68% (11.8 mV)
Left for the pipe above M7                        0.40% (2.8 mV)   0.32% (2.2 mV)
================================================  ===============  ===============

The power rows come from the sign-off power run at the workload at TT, the
macros by their views. The drop is judged with the 17 macros at full access,
4.4 mW per 256x128, 2.75 mW per 256x64 and 1.65 mW per 256x32 at 1.1 GHz,
and the logic at the workload. Its worst point is the supply pin of
``u_tree.u_selector.u_best0.u_ram``, at 1.68% on ``VDD`` and 1.66% on
``VSS``. The pipe's grid must keep its own drop to the landing points within
the 0.32% that the grade leaves of the 2% limit, 0.08 points less than the
base leaves.

11.5 Scan and self-test
-----------------------

The grade has the twelve scan chains and the shift and capture modes of the
base, with its own 86 spare flops among 18,899 scan flops. Chain 0 holds
1,574 flops and chains 1 to 11 hold 1,575 (a spread of 0.06%). The chains of
odd length (1 to 11) invert their data from ``scan_in`` to ``scan_out``,
since the scan flops have only an inverted output. The scan shift check
flushes all twelve chains on the routed netlist at 5 ns, and the scan capture
check shows all 1,290 memory inputs at their bypass registers through the 17
collars. ``mbist_done`` rises 2,572 cycles after the release of ``rst_n``, as
at 16 lanes, and the self-test check on the grade's routed netlist found a
stuck-at fault in each of the 17 macros on its own bit.

11.6 Swapping the grade for the base
------------------------------------

An integrator who places the grade where the delivered block of release 1.2
stood keeps the cell name, the ports and their order, the edges and layers,
the modes, the register map with CONTROL, the MBIST group map and the
number of scan chains. These differ:

* The outline is 279.72 x 139.86 um against 278.10 x 139.05 um, so the
  block takes 1.62 um more width and 0.81 um more height in the pipe's
  floorplan, and every signal pin has new coordinates (section 11.1 and
  the grade's pin list). The clock pin moves from x = 150.156 um to
  149.628 um.
* The clock is 909 ps in func, mbist and capture (shift stays at 5 ns). The
  port budgets keep their values in ps, so the pipe's side of every path
  keeps its time and the block's side loses 91 ps (section 11.3). The clock
  at ``clk`` must lead the neighbours by 272.5 ps at SS (199.9 at TT, 160.0 at
  FF), and the hand-off SDC names other reference registers.
* The supply straps keep their x positions and the feed points their
  coordinates, and the straps run 0.81 um further north. The block draws
  124.6 mW at the workload, 11.2 mW more, and leaves 0.32% of drop for the
  pipe, 0.08 points less.
* The chains hold 1,574 or 1,575 flops against 1,565 or 1,566, so a shift
  takes 9 more cycles, and chain 0 keeps its data's sense while chains 1 to
  11 invert it. The test program's chain lengths and expected data come from
  the grade's own netlist.
* 7.70% of the placed cells are SLVT (limit 28%), where the base has none:
  leakage is 2.30 mW against 2.22 mW at TT.
* The spare map is the grade's own: 86 clusters at the grade's positions,
  none used. ECO 1's function is in the grade's RTL, so a later metal ECO
  starts from this map and not from release 1.2's.
* Every figure on a path to or from a macro is an estimate, as for the
  released blocks, since the macros have typical views only.

12 The low-row derivative
=========================

The derivative ``ardrossan16_wide`` is the 16-lane block with release 1.2's
function in an outline three times as wide as high, for a pipe row that is
lower than the base's (*Ardrossan-MD specification*, section 13). Its cell
name, ports, pin order, edges and layers, modes, memories, MBIST group map
(section 4), self-test, scan modes, CONTROL register and port budgets are
those of the block that release 1.2 delivers. Its die, pin positions, clock,
supply pins, feed points and spare map are its own. Release 1.4 delivers
it. The figures below come from its release run ``signoff16_wide_release``
on the layout of the recorded run (commit a63d8c7, RTL of 73bca32) and from
the project's checks on that run (*Ardrossan-MD release notes*, section 8).

``make handoff CONFIG=ardrossan16_wide`` builds the views of section 1 under
``build/ardrossan16_wide/handoff``: GDS, LEF, Liberty at SS, TT and FF (each
written in a session of its own corner), the routed netlist, SPEF at each
corner, the four mode SDCs at 1.0 GHz (5 ns in shift), the block's own
spare map (``spare_map.csv``, 103 clusters, none used) and its feed points
(``feed_points.csv``, section 12.4). The pin list is *Ardrossan-MD pin list
of the low-row derivative*, generated from the block's final DEF and checked
against its LEF abstract. The GDS check found the one top cell
``ardrossan``, its 327 pin labels as in the block's LEF, and the 17 macro
references where the block's DEF places the instances of the group map of
section 4.

12.1 Outline and pins
---------------------

The die is 342.63 um by 114.21 um (39,131.77 um2) with its origin at the
south-west corner, 64.53 um wider and 24.84 um lower than the base's. The
pins keep their edges, layers and order and are spread by the base's
scripts over the new edges, as the table gives against the base.

=============================  =====  ==================  ==================
Interface                      Edge   Base (um)           Low-row block (um)
=============================  =====  ==================  ==================
Ingress, 146 bits              west   1.260 to 112.668    1.788 to 113.196
Candidate egress, 66 bits      west   2.316 to 36.636     2.844 to 45.612
Decision egress, 66 bits       east   23.964 to 58.284    0.732 to 35.052
Control, scan and MBIST        south  8.988 to 269.100    11.628 to 330.972
Clock                          south  150.156             171.324
=============================  =====  ==================  ==================

12.2 Clock
----------

The clock pin stands at the middle of the south edge, so the tree reaches
about 170 um each way. The table gives the insertion delay from the ``clk``
pin to the register clock pins and the spread among them, from the
project's clock check on the sign-off parasitics in func mode.

======  ==================  ========================  =================  ======================
Corner  Mean arrival (ps)   Arrival range (ps)        Register skew      Macro clock pins
                                                      (ps)               against mean (ps)
======  ==================  ========================  =================  ======================
SS      248.0               236.1 to 273.8            28.7               +3.4 to +25.8
TT      182.6               171.1 to 207.4            25.8               +4.0 to +24.8
FF      146.6               135.1 to 170.1            25.4               +1.9 to +23.5
======  ==================  ========================  =================  ======================

The sign-off's clocks check gives the same means, 248.0 / 182.6 / 146.6 ps
at SS / TT / FF in func and mbist (247.9 / 182.5 / 146.4 in capture and
shift), with a register skew of 28.7 ps at SS.
The mean arrival at SS is 23.9 ps earlier than the base's 271.9 ps, so the
clock at the block's ``clk`` pin must lead the neighbouring registers by
less: by 248.0 ps at SS, 182.6 ps at TT and 146.6 ps at FF. The port
registers lie within 11.8 ps of the mean. The func SDC of the hand-off
states the reference registers below, in the form of section 8.

======  ==========  =========  =========  ======================================================
Corner  Early (ps)  Late (ps)  Mean (ps)  Reference register clock pin
======  ==========  =========  =========  ======================================================
SS      228.807     267.202    248.004    ``u_context.u_mvlist.sb_list[422]$_DFFE_PP_/CLK``
TT      167.805     197.399    182.602    ``u_context.u_rate.lr[434]$_DFFE_PP_/CLK``
FF      135.657     157.475    146.566    ``u_context.u_mvlist.above_raw[133]$_DFFE_PP_/CLK``
======  ==========  =========  =========  ======================================================

12.3 Port slack
---------------

The port budgets are those of section 8 at 1.0 GHz. The table gives the
worst slack that the block keeps inside its side, through each group of
port nets, setup at SS and hold at FF in func mode, timed on the sign-off's
parasitics (``make port-paths CONFIG=ardrossan16_wide`` with the groups as
``PORT_NETS`` and ``func`` as ``WORST_MODES``).

==================  ===========================================  ==========  =========
Interface           Ports                                        Setup, SS   Hold, FF
                                                                 (ps)        (ps)
==================  ===========================================  ==========  =========
Ingress             ``in_data``, ``in_side``, ``in_valid``       +204.1      +20.5
Ingress             ``in_ready``                                 +296.8      +39.3
Candidate egress    ``cand_data``, ``cand_valid``                +131.0      +106.4
Candidate egress    ``cand_ready``                               +78.9       +31.0
Decision egress     ``dec_data``, ``dec_valid``                  +362.9      +46.8
Decision egress     ``dec_ready``                                +114.9      +30.5
South pins          ``mbist_fail``                               +328.8      +42.8
South pins          ``mbist_done``                               +386.2      +66.7
South pins          ``rst_n``                                    +352.3      +19.6
==================  ===========================================  ==========  =========

The budgets are 500 ps outside the block for the ingress, 450 ps for the
candidate egress and 400 ps for the decision egress and the south pins, of
the 1,000 ps cycle. In mbist the figures equal func's; capture times the
ready inputs with its own budget, and shift at 5 ns (run record *Release
1.4: the low-row derivative*, section 6).

The placer put the candidate egress registers at x = 220 to 237 um, beside
the last stage of the list pipe that feeds them, about 220 um from the west
pins, so ``cand_ready`` and ``cand_data`` cross the band: ``cand_ready``
passes three repeaters along the band's south row. They keep the least
setup margin of the block's ports and meet their budgets; a pipe that needs
more than 78.9 ps of the block's side of that interface needs the egress
moved west or a registered ``cand_ready`` (the run record gives both).

Read in a fresh OpenSTA session with the kit's Liberty of the corner, the
macros' Liberty, the hand-off netlist and the corner's SPEF, each mode's SDC
gives the sign-off's slack at every endpoint within 1 ps (largest
difference 0.000 ps). With the BUFx4_ASAP7_75t_R driver at every input, no
port of any Liberty view has a negative setup or hold slack. Against the
flat sign-off, the views read the hold of the ``in_side`` inputs up to
8.4 ps better at SS (8.1 ps at TT and 6.0 ps at FF) and ``cand_data`` up to
7.9 ps worse in setup. A pipe that times the block from the views alone
should keep 8.4 ps of hold margin at the ``in_side`` inputs, or time them
flat with the netlist and SPEF.

12.4 Power and feed points
--------------------------

The supply pins are the M7 straps, 0.544 um wide: 93 ``VDD`` straps from
x = 5.976 um to 337.176 um and 93 ``VSS`` straps from x = 5.240 um to
336.440 um (centres), 3.6 um apart within each rail, three pairs in every
10.8 um where the base has one. The pipe's M8 straps, 50 um apart at the
base's offset, land on every strap at y = 19.1 and 69.1 um from the block's
south edge, 186 feed points a rail, and the drop analysis is fed there. No
M8 row crosses the top 44 um of the block, which the denser straps feed
from below.

The feed points are a hand-off view of their own, ``feed_points.csv``
(``doc/feed_points16_wide.csv`` in the project, written by
``scripts/feed_points.py`` from the final DEF): one line a point with its
rail, layer, x and y in um from the die's origin and the strap width. The
sign-off's drop analysis is fed at exactly these points, which an own check
holds.

================================================  ===============  ===============
Figure                                            1.2 base         Low-row block
================================================  ===============  ===============
Power, workload run (mW)                          113.4            112.5
Of which the logic (mW)                           22.9             21.9
Of which the clock / leakage (mW)                 7.24 / 2.22      6.27 / 2.22
Memories at full access (mW)                      42.5             42.5
Drop case: logic at the workload and memories     65.4             64.4
at full access (mW)
Static drop, worst rail                           1.60% (11.2 mV)  1.55% (10.9 mV)
Left for the pipe above M7                        0.40% (2.8 mV)   0.45% (3.1 mV)
================================================  ===============  ===============

The power rows come from the sign-off power run at the workload at TT, the
macros by their views. The drop is judged with the 17 macros at full access
(4.0 mW per 256x128, 2.5 mW per 256x64, 1.5 mW per 256x32) and the logic at
the workload. Its worst point is at the north edge, x = 215.2 um, between
the best-store and cost-table columns, 1.55% on ``VDD`` and 1.49% on
``VSS``, so the pipe's grid must keep its own drop to the landing points
within the 0.45% (3.1 mV) that is left of the 2% limit.

The drop figure assumes the pipe's M8 rows at the base's offset. A move of
that offset by one whole strap pitch, 50 um, lands the same two rows (the
row at 69.1 um takes the place of the one at 19.1 um and the next row
south comes up to 19.1 um), so the figure stands. A move by part of a pitch
does not: the sign-off's drop check with the rows elsewhere on the same
layout gave the figures below.

=====================  =========================  ============
Rows (um)              Pipe offset                Worst drop
=====================  =========================  ============
19.1, 69.1             the base's                 1.55%
29.9, 79.9             +10.8 um                   0.96%
51.0, 101.0            +31.9 um                   1.08%
8.3, 58.3, 108.3       -10.8 um                   0.84%
13.2, 63.2             -5.9 um                    2.25% (over)
69.1 alone             the row at 19.1 lost       2.19% (over)
=====================  =========================  ============

The drop follows the distance from the upper row to the memories at the
north edge. Offsets between -5.9 um and the base's were not run. The pipe
therefore keeps its M8 offset at the base's, or at one of the offsets
above that passed, and both rows whole over the block.

12.5 Routing over the block
---------------------------

The block routes its signals on M2 to M7, and its supply straps are on M7.
Three strap pairs in every 10.8 um leave 3,494 of the 5,354 M7 tracks over
the block free of straps (65.3%, 110 of 169 in each 10.8 um), against
3,838 of 4,345 (88.3%, 149 of 169) over the base (``make m7-tracks``). The
block's own M7 signal wires take 4.2% of the M7 track length (base 4.5%),
and the LEF abstract obstructs them and the straps shape by shape, so the
pipe has about 26% fewer M7 tracks per um over this block than over the
base. M8 and M9 are the pipe's alone.

The block's global route holds back less of two horizontal layers than the
base's: M2 0.20 (base 0.25) and M4 none (base 0.05); M3 0.25, M5 0.10, M6
0.05 and M7 0.15 are the base's. The base holds M2 and M4 back for the
mouths of its narrow channels; this block's channels are 11 to 32 um wide,
and with the base's reserves three gcell edges in the south band, each
with free tracks, came out one track over, so the lower reserves were
taken and detailed routing ended with no violation (run record *Global
route of the low-row derivative*). These are the block's own routing
settings and change nothing at its boundary.

12.6 Scan and self-test
-----------------------

The block has the twelve scan chains of the base with its own 103 spare
flops among 18,806 scan flops: 1,566 to 1,569 flops a chain (a spread of
0.19%). Chains 5 and 10 keep their data's sense from ``scan_in`` to
``scan_out`` and the others invert it. The scan shift check flushes all
twelve chains on the routed netlist at 5 ns, the scan capture check shows
every memory input at its bypass register through the 17 collars, and the
self-test check on the routed netlist found a stuck-at fault in each of the
17 macros on its own bit, with ``mbist_done`` 2,572 cycles after the release
of ``rst_n``.

12.7 Against the base
---------------------

An integrator who places the low-row block where the base stood keeps the
cell name, the ports and their order, the edges and layers, the modes, the
port budgets, the register map with CONTROL, the MBIST group map and the
number of scan chains. These differ:

* The outline is 342.63 x 114.21 um against 278.10 x 139.05 um, and every
  signal pin has new coordinates (section 12.1). The clock pin moves to the
  middle of the south edge, x = 171.324 um.
* The supply straps are three times as dense and the pipe's M8 rows land at
  two heights instead of three, at the base's offset only (section 12.4).
  M7 keeps 26% fewer free tracks over the block for the pipe's own wiring
  (section 12.5).
* The mean clock arrival is 248.0 ps at SS against 271.9 ps, and the
  hand-off SDC names its own reference registers (section 12.2).
* The chains hold 1,566 to 1,569 flops against 1,565 or 1,566, so a shift
  takes 3 more cycles, and the chains' sense follows the block's own
  netlist.
* The spare map is the block's own: 103 clusters, none used.
* Every figure on a path to or from a macro is an estimate, as for the
  released blocks, since the macros have typical views only.
