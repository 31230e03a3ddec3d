.. ============================================================================
.. scan_capture.rst
.. Scan capture through the macro collars
.. ============================================================================

=====================================================
Run scan_capture: capture through the macro collars
=====================================================

1 Setup
=======

The routed netlist and chain list of the layout of commit f37ebf2 were
checked with ``make scan-capture``, with the simulator at four threads. The
script traces every macro input back through the collar mux to the one
register that drives it with ``scan_en`` at 0, ``test_mode`` at 1 and
``mbist_en`` at 0, and takes the inversion on the way from the cell functions.
The read register of each data bit is found forward from the macro's
``rd_out`` pin, and the bypass register in the read register's input cone.
Every link of the 12 chains is traced from ``scan_in`` to ``scan_out`` and
compared with the chain list.

Each pattern loads those registers through the chains at 5 ns, holds
``scan_en`` low for one capture edge and unloads while the next pattern loads.
The functional side gets 18 patterns: all zero, all one, and eight code bits
with their complements. Each input of a macro has its own 8-bit code, so no
two inputs of one macro carry the same sequence, and every input takes both
values while the other input of its XOR is held. The bypass register is
loaded with the inverse of its expected capture and the read register with
the inverse of the bypass register, so a register that does not capture is
wrong at every bit. An input counts as shown when each bypass register that
observes it toggles with it and every captured bit matches.

2 Result
========

The check passed on all 17 macros. Its report lines read:

.. code-block:: text

   Chains build/flow/scan_chains.txt: 18751 flops in 12 chains traced from scan_in to scan_out, 0 links through an odd number of inverters
   Macros: 17 found, 17 traced to their registers
     u_context.u_rate.u_table.u_ram: 20 inputs tied to a constant on the functional side, to be shown through the BIST register
   Patterns: 22 (18 functional, 4 bist), 0 register conflicts between macros, 35971 cycles
   Simulation of 35971 cycles at 5 ns in 19.7 s (log build/checks/scan_capture/sim.log)
   SCAN CAPTURE PASS: 17 of 17 macros pass, 1290 of 1290 inputs shown, 1120 read-register bits, 49280 captured bits checked

The table gives the figures of each macro. Inputs count every bit of
``wd_in``, ``addr_in``, ``ce_in`` and ``we_in``, and checks count the bypass
and read register bits compared over all 22 patterns.

===================================  ===============  =======  =======  =========  ======  ======
Macro                                Cell             Inputs   By BIST  Read bits  Checks  Result
===================================  ===============  =======  =======  =========  ======  ======
``u_front.u_current.u_buffer0``      fakeram_256x128  138/138  0        128        5,632   pass
``u_front.u_current.u_buffer1``      fakeram_256x128  138/138  0        128        5,632   pass
``u_tree.u_grid.u_bank_s0_q0``       fakeram_256x64   74/74    0        64         2,816   pass
``u_tree.u_grid.u_bank_s0_q1``       fakeram_256x64   74/74    0        64         2,816   pass
``u_tree.u_grid.u_bank_s0_q2``       fakeram_256x64   74/74    0        64         2,816   pass
``u_tree.u_grid.u_bank_s0_q3``       fakeram_256x64   74/74    0        64         2,816   pass
``u_tree.u_grid.u_bank_s1_q0``       fakeram_256x64   74/74    0        64         2,816   pass
``u_tree.u_grid.u_bank_s1_q1``       fakeram_256x64   74/74    0        64         2,816   pass
``u_tree.u_grid.u_bank_s1_q2``       fakeram_256x64   74/74    0        64         2,816   pass
``u_tree.u_grid.u_bank_s1_q3``       fakeram_256x64   74/74    0        64         2,816   pass
``u_tree.u_selector.u_best0``        fakeram7_256x32  42/42    0        32         1,408   pass
``u_tree.u_selector.u_best1``        fakeram7_256x32  42/42    0        32         1,408   pass
``u_context.u_rate.u_table``         fakeram7_256x32  42/42    20       32         1,408   pass
``u_context.u_mvlist.u_above0``      fakeram_256x64   74/74    0        64         2,816   pass
``u_context.u_mvlist.u_above1``      fakeram_256x64   74/74    0        64         2,816   pass
``u_context.u_mvlist.u_above2``      fakeram_256x64   74/74    0        64         2,816   pass
``u_context.u_mvlist.u_above3``      fakeram_256x64   74/74    0        64         2,816   pass
===================================  ===============  =======  =======  =========  ======  ======

The whole check took 31 s, of which the simulation of 35,971 cycles took
20 s. Every macro input other than the 20 tied ones follows the bit stored
in one register (the inverse of its QN). 244 of these registers drive inputs
of more than one macro, because the grid banks, the current buffers and the
best stores share their write registers, and the codes asked no such register
for two different values.

3 Tied inputs of the MV cost table
==================================

The rate estimator writes 12 of the 32 bits of the MV cost table and ties the
functional data of ``wd_in[31:12]`` to 0. With ``mbist_en`` at 0 these 20
inputs are 0 in every capture, so the functional patterns see them at 0 only.
The check therefore adds four patterns with ``mbist_en`` at 1 through load and
capture, in which the collar mux passes the BIST operation register, with the
four combinations of data and control. An input counts as shown on the BIST
side only where the trace proves its functional side constant. All 17 macros
are compared in these four patterns as well. These patterns lie outside the
capture mode of the specification, which holds ``mbist_en`` at 0.

4 Bad input
===========

``make scan-capture-bad`` ties the enable of the bypass clock gate of
``u_tree.u_grid.u_bank_s0_q3`` low in a copy of the netlist (the gate is found
from the bypass registers' clock pins). Shift still reaches the bypass
registers through the gate's scan enable, but the capture edge does not, and
the check failed on that macro alone in 42 s:

.. code-block:: text

   u_tree.u_grid.u_bank_s0_q3.u_ram    fakeram_256x64      0/74        0         64    2816  FAIL
   FAIL  u_tree.u_grid.u_bank_s0_q3.u_ram: bypass register: 1408 of 1408 captured bits wrong, first bypass[0] (u_tree.u_grid.u_bank_s0_q3.bypass_q[0]$_DFF_P_) in pattern 'functional all 0': seen 1, expected 0
   FAIL  u_tree.u_grid.u_bank_s0_q3.u_ram: 74 of 74 inputs not shown: wd_in[0], wd_in[1], wd_in[2], wd_in[3], wd_in[4], wd_in[5] ...
   SCAN CAPTURE FAILED: 16 of 17 macros pass, 1216 of 1290 inputs shown, 1120 read-register bits, 49280 captured bits checked

Two further copies were run once by hand and are not make targets. With
``wd_in[3]`` and ``wd_in[4]`` of ``u_bank_s1_q1`` swapped at the macro, the
bypass register failed at 4 of 1,408 bits. With the bypass leg of the
read-register mux of ``u_best1`` cut, the read register failed at 390 of 704
bits.

5 Not checked
=============

The simulation has no delays, and capture ran at the 5 ns shift period, so
capture timing at 1.0 GHz is left to the sign-off's capture mode. Only the
collar registers are compared after capture. The macro's own behaviour and
the functional leg of the read-register mux are not exercised, because
``test_mode`` blocks ``rd_out`` from every register. On the BIST side all data
inputs come from one register, so those patterns cannot tell data inputs
apart. The mux leg from the BIST register is shown only for the 20 tied inputs
of the MV cost table.
