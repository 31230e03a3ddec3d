.. ============================================================================
.. integration.rst
.. Notes for the pipe integrator
.. ============================================================================

===================================
Ardrossan-MD integration notes
===================================

1 Hand-off views
================

The block is delivered flat as one level, ``ardrossan``, with the views in the
table below. ``make handoff`` builds them from this repository.

================  ==========================================
View              Content
================  ==========================================
GDS               Routed layout, macros as the kit's views
LEF               Abstract with pins on their edges
Liberty           Timing model at SS, TT and FF
Netlist           Final Verilog netlist
SPEF              Parasitics at each corner
SDC               Constraints of each mode
================  ==========================================

2 Clock and reset
=================

``clk`` is the only clock. It enters at the south edge and needs no phase
relation to anything but the port budgets of the interface document, which
count from the mean clock arrival at the block's registers. ``rst_n`` is
synchronous. It must be low for at least four cycles, and every stream must
start at a frame start after it.

3 Boot self-test
================

The SoC's boot self-test slot is 16,000 cycles. The sequence is: hold
``rst_n`` low, raise ``mbist_en``, release ``rst_n``, wait for ``mbist_done``,
read ``mbist_fail``, then lower ``rst_n``, lower ``mbist_en`` and release
``rst_n`` again for normal operation. ``mbist_en`` must never change while
``rst_n`` is high.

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

The placed position of each macro is in the layout's DEF and in the floorplan
record of the runs.

4 Scan
======

The block has twelve scan chains, ``scan_in[i]`` to ``scan_out[i]``, all on
``clk``. Shift runs at 200 MHz with ``scan_en`` and ``test_mode`` high, capture
at 1.0 GHz with ``test_mode`` high and ``scan_en`` low. The scan flops have
only an inverted output, so each chain inverts once per flop.

5 Power
=======

The block's supply pins are its M7 straps. The drop analysis feeds each rail
where the pipe's grid lands on those straps, and assumes that the pipe's grid
holds the straps at the nominal supply there. The pipe's M8 straps are taken
to cross the block 50 um apart and to land on every M7 strap at y = 19.1, 69.1
and 119.1 um from the block's south edge. The pipe's own drop comes on top
of the block's, so the pipe must keep its share of the 2% budget above M7.
