.. ============================================================================
.. mbist_netlist_all.rst
.. Self-test on the routed netlist, a fault per macro
.. ============================================================================

==============================================================
Run mbist_netlist_all: self-test with a fault in every macro
==============================================================

1 Setup
=======

The routed netlist of the layout of commit f37ebf2 (``build/flow/final.v``)
was simulated with the top-level testbench in its MBIST test, without delays
and from unknown register values, with the project's models of the three
fakeram macros. ``make mbist-netlist`` ran one clean run and 17 fault runs. Each
fault run plants one stuck-at bit in one macro through the models' fault
plusargs and expects ``mbist_fail`` to carry exactly that macro's bit of the
MBIST group map (Ardrossan-MD integration notes, section 3).

The faults are fixed per fail bit *i* of the 17 macros. The kind alternates
between stuck-at-1 on even bits and stuck-at-0 on odd bits, the word is
*i* x 255 / 16 (0 to 255) and the bit is (16 - *i*) x (width - 1) / 16, so the
first and last words and the top and bottom bits are all hit, and low words
go with high bits. A run fails when the simulator crashes or exceeds 300 s, when
``mbist_done`` or ``mbist_fail`` is unknown, when a line cannot be parsed, when
the model plants any other fault than the one asked for, or when the seen bits
or the cycle count differ from those expected.

2 Result
========

The check passed. Every run ended with ``mbist_done`` 2,572 cycles after the
reset release, which is 16.1% of the specification's boot self-test slot of
16,000 cycles. The table lists each run (fault as kind, word and bit, fail bits
in hexadecimal).

===================================  ===  ============  ========  =====  ======  ====  ======
Macro                                Bit  Fault         Expected  Seen   Cycles  Time  Result
===================================  ===  ============  ========  =====  ======  ====  ======
none (clean run)                     -    none          00000     00000  2572    6 s   pass
u_front.u_current.u_buffer0.u_ram    0    SA1 w0 b127   00001     00001  2572    6 s   pass
u_front.u_current.u_buffer1.u_ram    1    SA0 w15 b119  00002     00002  2572    6 s   pass
u_tree.u_grid.u_bank_s0_q0.u_ram     2    SA1 w31 b55   00004     00004  2572    6 s   pass
u_tree.u_grid.u_bank_s0_q1.u_ram     3    SA0 w47 b51   00008     00008  2572    5 s   pass
u_tree.u_grid.u_bank_s0_q2.u_ram     4    SA1 w63 b47   00010     00010  2572    6 s   pass
u_tree.u_grid.u_bank_s0_q3.u_ram     5    SA0 w79 b43   00020     00020  2572    5 s   pass
u_tree.u_grid.u_bank_s1_q0.u_ram     6    SA1 w95 b39   00040     00040  2572    6 s   pass
u_tree.u_grid.u_bank_s1_q1.u_ram     7    SA0 w111 b35  00080     00080  2572    5 s   pass
u_tree.u_grid.u_bank_s1_q2.u_ram     8    SA1 w127 b31  00100     00100  2572    6 s   pass
u_tree.u_grid.u_bank_s1_q3.u_ram     9    SA0 w143 b27  00200     00200  2572    6 s   pass
u_tree.u_selector.u_best0.u_ram      10   SA1 w159 b11  00400     00400  2572    5 s   pass
u_tree.u_selector.u_best1.u_ram      11   SA0 w175 b9   00800     00800  2572    5 s   pass
u_context.u_rate.u_table.u_ram       12   SA1 w191 b7   01000     01000  2572    6 s   pass
u_context.u_mvlist.u_above0.u_ram    13   SA0 w207 b11  02000     02000  2572    5 s   pass
u_context.u_mvlist.u_above1.u_ram    14   SA1 w223 b7   04000     04000  2572    6 s   pass
u_context.u_mvlist.u_above2.u_ram    15   SA0 w239 b3   08000     08000  2572    5 s   pass
u_context.u_mvlist.u_above3.u_ram    16   SA1 w255 b0   10000     10000  2572    5 s   pass
===================================  ===  ============  ========  =====  ======  ====  ======

The clean run and the first and last fault runs read:

.. code-block:: text

   test mbist, seed 1, clock period 1.000 ns
   MBIST done 2572 cycles after the reset release, mbist_fail=00000
   BENCH PASS
   ardrossan_tb.dut.u_front.u_current.u_buffer0.u_ram: stuck-at-1 planted on bit 127 of word 0
   MBIST done 2572 cycles after the reset release, mbist_fail=00001
   ardrossan_tb.dut.u_context.u_mvlist.u_above3.u_ram: stuck-at-1 planted on bit 0 of word 255
   MBIST done 2572 cycles after the reset release, mbist_fail=10000

The check's closing line was:

.. code-block:: text

   MBIST NETLIST CHECK PASSED: clean run pass, 17 of 17 faults on their own bit only,
   mbist_done 2572 cycles after the reset release (limit 16000), 18 runs in 29 s wall time, 4 at a time

3 Bad inputs
============

``make mbist-netlist-bad`` passed, because the check failed on each of its two
bad inputs for that input's cause alone. In the first, the clean run also got
the fault of bit 8 (stuck-at-1 on bit 31 of word 127), and the testbench
stopped it when that bit rose, while all 17 fault runs still passed. In the
second, the expected map had bits 3 and 12 exchanged, and exactly those two
fault runs failed.

.. code-block:: text

   FAIL  clean run: bench: cycle 533: mbist_fail=00100, only 00000 may rise
   MBIST NETLIST CHECK FAILED: clean run FAIL, 17 of 17 faults on their own bit only, ...
   FAIL  u_tree.u_grid.u_bank_s0_q1.u_ram: mbist_fail 00008, expected 01000
   FAIL  u_context.u_rate.u_table.u_ram: mbist_fail 01000, expected 00008
   MBIST NETLIST CHECK FAILED: clean run pass, 15 of 17 faults on their own bit only, ...

4 Run time
==========

Each run takes 5 to 6 s. The 18 runs were timed side by side in four
arrangements on the shared machine (load average 20 to 40 from other work),
with the cores in use sampled every 0.5 s. Some of these runs also held the
simulator's compile threads to the same count, which changed neither figure
much. The table gives the figures.

==============  ==========  ==========  ==========
Runs x threads  Wall time   Peak cores  Mean cores
==============  ==========  ==========  ==========
4 x 2           26 to 33 s  7.6         5.2
8 x 1           20 to 23 s  11.4        7.2
4 x 1           29 s        8.8         5.1
2 x 4           54 s        not taken   not taken
==============  ==========  ==========  ==========

Every run keeps about one more core busy than its simulator threads, so eight
runs at one thread overran eight cores. The check therefore runs four at a time
with two simulator threads each (``MBIST_JOBS`` and ``MBIST_THREADS``). With
that, ``make mbist-netlist`` took 29 s and ``make mbist-netlist-bad`` 53 s.

5 Not checked
=============

The faults are single stuck-at bits planted in the read path of the macro
models, one per run. Transition, coupling and address decoder faults, faults
in the collars or the controller, and more than one fault at a time were not
run. The netlist ran without delays, so the run says nothing about timing in
the MBIST mode, which is the sign-off command's. Only one seed and the routed
netlist were run, not the hand-off netlist. The macro models are behavioural,
so the result rests on their port behaviour matching the macros'.
