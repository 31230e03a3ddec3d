.. ============================================================================
.. integration.rst
.. Notes for the pipe integrator
.. ============================================================================

===================================
Ardrossan-MD integration notes
===================================

1 Hand-off views
================

The block is delivered flat as one level, ``ardrossan``, a die of 276.48 um by
138.24 um with its origin at the south-west corner. ``make handoff`` builds
the views below under ``build/handoff`` from the routed layout. The figures in
these notes come from the release run recorded in *Ardrossan-MD release notes*,
section 3, unless a section names another run.

========  ==================================  ===============  ====================================
View      File under ``build/handoff``        Make target      Content
========  ==================================  ===============  ====================================
GDS       ``ardrossan.gds``                   ``gds``          Routed layout, macros as black boxes
LEF       ``ardrossan.lef``                   ``handoff``      Abstract, pins on their edges
Liberty   ``ardrossan_<corner>.lib``          ``handoff``      Timing model at SS, TT and FF
Netlist   ``ardrossan.v``                     ``handoff``      Routed netlist, taps and fill left out
SPEF      ``ardrossan_<corner>.spef``         ``handoff``      Parasitics, as sign-off extracts them
SDC       ``ardrossan_<mode>.sdc``            ``handoff``      Constraints of each mode
Pin list  *Ardrossan-MD pin list*             ``pin-list``     Every port bit with pin, budget, role
========  ==================================  ===============  ====================================

The corners are ``slow``, ``typical`` and ``fast`` and the modes ``func``,
``mbist``, ``capture`` and ``shift``. Every view was built from the layout of
the release run by ``make handoff`` (run ``handoff_sdc``), and the GDS and
netlist by ``make gds`` within ``make signoff``.

``make handoff`` also runs the pin list and the GDS check (section 9) and
stops when either fails. ``make handoff-sdc-check`` reads each mode's SDC in a
fresh timing session with only the kit's Liberty, the macros' views, the
netlist and the SPEF, and compares the slack with the sign-off (section 8).

The 16-lane derivative has the same cell name, ports, pin order and modes in
an outline of 278.10 um by 139.05 um, with its own pin positions. ``make
handoff CONFIG=ardrossan16`` builds its views under
``build/ardrossan16/handoff``, and *Ardrossan-MD pin list at 16 lanes* gives
its pins. *Ardrossan-MD integration notes at 16 lanes* give its figures. The
rest of these notes describes release 1.0 at 8 lanes.

2 Pins
======

The pin list, *Ardrossan-MD pin list*, gives every port bit with its edge,
layer, position, budget in each mode and role in each mode. It is generated
from the final DEF and checked against the LEF abstract. The west edge holds
the ingress (146 bits) and the candidate egress (66 bits) on M4, the east edge
the decision egress (66 bits) on M4, and the south edge the clock, reset, scan
and self-test pins on M5. The north edge has no pins. The supplies ``VDD`` and
``VSS`` are the block's M7 straps.

3 Clock
=======

``clk`` is the only clock and enters at the south edge. The table gives the
tree's insertion delay from the ``clk`` pin to the register clock pins and the
spread among those pins, from the project's clock check on the sign-off
parasitics. The mean arrival is the point from which every port budget counts.

======  ==================  ========================  =================  ======================
Corner  Mean arrival (ps)   Arrival range (ps)        Register skew      Macro clock pins
                                                      (ps)               against mean (ps)
======  ==================  ========================  =================  ======================
SS      262.5               249.1 to 301.3            31.7               +8.3 to +38.8
TT      193.2               181.1 to 222.5            24.0               +5.7 to +29.2
FF      155.3               144.5 to 179.4            20.7               +4.2 to +24.1
======  ==================  ========================  =================  ======================

The port budgets of the interface document are the outside share of the
period. An input budget of 500 ps means that the data must arrive at the pin
no later than 500 ps after the clock edge at the mean register arrival, and an
output budget of 400 ps means that the outside logic may take 400 ps from the
pin. At the pipe, the clock at the block's ``clk`` pin must therefore lead the
clock of the neighbouring registers by the mean arrival of the corner, or the
budgets shift by the difference.

4 Reset and boot self-test
==========================

``rst_n`` is synchronous and active low and passes a pipeline of three
stages. It must be low for at least four cycles. The logic is in reset three
edges after the first edge at which ``rst_n`` is sampled low, and leaves it
three edges after the first edge at which it is sampled high, where
``in_ready`` rises (interface document, section 8). The memories keep their contents, but every
stream must start at a frame start after a reset.

The SoC's boot self-test slot is 16,000 cycles. The sequence is as follows:

1. Hold ``rst_n`` low and raise ``mbist_en``.
2. Release ``rst_n``. The self-test starts when the internal reset ends.
3. Wait for ``mbist_done``, which rises 2,572 cycles after the release
   (bench run ``test=mbist`` and the self-test check on the routed netlist).
4. Read ``mbist_fail``, one sticky bit a memory, in the order of the table
   below.
5. Lower ``rst_n``, lower ``mbist_en``, and release ``rst_n`` for normal
   operation.

``mbist_en`` and ``test_mode`` must never change while ``rst_n`` is high. A
reset during the self-test with ``mbist_en`` held high clears ``mbist_done``
and ``mbist_fail`` and starts the run again.

The memories, their groups and their fail bits are listed below. Each memory
sits in a wrapper that holds its collar, and the macro inside is ``u_ram``.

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

The self-test check on the routed netlist planted one stuck-at fault in each
of the 17 macros in turn. Each was reported on its own bit alone, and every
run ended at 2,572 cycles (run ``mbist_netlist_all``).

5 Scan
======

The block has twelve scan chains, ``scan_in[i]`` to ``scan_out[i]``, all on
``clk``. The table gives the modes of the static pins.

=======  ===========  =============  ============  ==========
Mode     ``scan_en``  ``test_mode``  ``mbist_en``  Clock
=======  ===========  =============  ============  ==========
Shift    1            1              0             200 MHz
Capture  0            1              0             1.0 GHz
=======  ===========  =============  ============  ==========

``test_mode`` changes only in reset, so a scan test enters its modes through
a reset and then switches ``scan_en`` alone. Chains 0, 3, 5, 6, 8, 10 and 11
hold 1,563 flops and chains 1, 2, 4, 7 and 9 hold 1,562, 18,751 in all. The
scan flops have only an inverted output, so each flop stores the inverse of
the bit shifted into it, and a chain of odd length inverts its data from
``scan_in`` to ``scan_out``. With ``test_mode`` high each memory's read
register takes a bypass register that captures a fold of the memory's inputs,
so every memory input is observed by a flop and no memory output reaches one.
The scan shift check flushes all twelve chains on the routed netlist, and the
scan capture check shows every one of the 1,290 memory inputs at its bypass
register (run ``scan_capture``).

6 Power
=======

The block's supply pins are its M7 straps, 25 for ``VDD`` and 26 for ``VSS``,
0.544 um wide and 10.8 um apart. The drop analysis feeds each rail where the
pipe's grid lands on those straps. The pipe's M8 straps are taken to cross
the block 50 um apart and to land on every M7 strap at y = 19.1, 69.1 and
119.1 um from the block's south edge, and the pipe's grid is taken to hold
the straps at the nominal supply there.

The table gives the power at the workload and the static drop.

================================  ===========
Figure                            Value
================================  ===========
Power, workload run (mW)          110.2
Of which the 17 macros (mW)       90.5
Static drop, worst rail           1.58% (11.1 mV)
Left for the pipe above M7        0.42% (2.9 mV)
================================  ===========

The limit is 2% of 0.7 V per rail for the whole path from the bump to the
cell. The block takes 1.58% of it from its M7 straps down, so the pipe's grid
must keep its own drop to the landing points within the 0.42% that is left.

7 Throughput and latency
========================

At 8 lanes a superblock takes 6,658 cycles at the ingress against the
specification's 6,728 (``13 x 4,096 / 8 + 72``), so one engine carries one
4K60 stream. From the last ingress beat of a superblock to the first beat of
its decision takes 49 cycles (limit 96), and from that beat to the next
superblock's list leaving west 8 cycles (limit 40). The figures come from the
workload run of the testbench.

8 Constraints and timing views
==============================

The SDC of each mode stands alone. It holds the clock, the uncertainty, the
derates (5% on cells and nets, 10% on the fakeram macros, whose only view is
typical), the case analysis of the static pins, the driving cell
(BUFx4_ASAP7_75t_R) and the 4 fF load of the ports, and every port budget,
with no ``source`` and no path. The budgets count from the clock at the
register nearest the mean register arrival, which differs by corner, so the
file names that register for each corner and states its arrival. The reader
must set the Tcl variable ``corner`` to ``SS``, ``TT`` or ``FF`` before the
file is read, or it stops with an error. The func file states the arrivals
below.

======  ==========  =========  =========  ======================================================
Corner  Early (ps)  Late (ps)  Mean (ps)  Reference register clock pin
======  ==========  =========  =========  ======================================================
SS      239.940     284.980    262.459    ``u_config.g_active[1].active_set[779]$_DFF_P_/CLK``
TT      178.877     207.613    193.246    ``u_context.u_mvlist.bottom_word[42]$_DFFE_PP_/CLK``
FF      144.283     166.275    155.278    ``u_context.u_rate.difference[53]$_DFFE_PP_/CLK``
======  ==========  =========  =========  ======================================================

Read in a fresh OpenSTA session with the kit's Liberty of the corner, the
macros' Liberty, the hand-off netlist and the corner's SPEF, each mode's SDC
gives the sign-off's slack at every endpoint to 0.000 ps (run
``handoff_sdc``). The worst setup slack at SS is +64.0 ps in func, mbist and
capture and +2,515.4 ps in shift, and the worst hold slack at FF is +11.4 ps
in every mode.

Two details matter when the views are read elsewhere:

* The kit's clock gate (ICGx1) has a ``when`` condition on its falling clock
  arc. Where it holds, as with ``test_mode`` high in capture and shift, OpenSTA
  passes no rising edge through the gate and leaves every gated register
  untimed. The sign-off and the hand-off check time the gates with a copy of
  the kit's sequential library without that condition, and the integrator's
  timing of those modes needs the same.
* The netlist leaves out the tap and fill cells, which have no signal pin and
  no Liberty view. The GDS and the DEF hold them.

The Liberty views are timing models of func mode, written at each corner from
the hand-off parasitics. The model characterises each pin over its own range
of transitions and takes no notice of driving cells, so each view states in
its comment that the ports were driven by BUFx4_ASAP7_75t_R and the budgets
counted from the arrivals above. With that driver at every input no port of
any view has a negative setup or hold slack (worst hold +56.7 ps at SS,
+35.0 ps at TT and +18.4 ps at FF). Against the flat sign-off, the views read
the hold of the ``in_side`` inputs up to 11.2 ps better at SS (8.9 ps at TT and
6.8 ps at FF), because a view takes each pin's net as one capacitance. A pipe
that times the block from the views alone should keep that much hold margin
at those inputs, or time them flat with the netlist and SPEF.

9 GDS merge
===========

The GDS has one top cell, ``ardrossan``, with the kit's standard cells. The
kit has no layout of the fakeram macros, so each is a black box: a cell of the
macro's own name with only its outline (layer 235/0) and its pin labels (40/2),
which the integrator replaces with the memory's layout of the same cell name.
The table lists them.

===============  =========  =============  ======
Cell             Instances  Size (um)      Labels
===============  =========  =============  ======
fakeram7_256x32  3          8.36 x 42.00   77
fakeram_256x128  2          16.72 x 84.00  269
fakeram_256x64   12         16.72 x 42.00  141
===============  =========  =============  ======

The top cell draws on M1 to M7 and V1 to V6 with pins on datatype 251 and
labels on datatype 2 (M4 and M5 signal pins, M7 supplies). ``make gds-check``
reads the GDS and checks that its one top cell is ``ardrossan``, that its 327
pin labels match the LEF abstract, and that the 17 macro references lie where
the DEF places the instances of the group map of section 4.
