.. ============================================================================
.. mutant_proofs.rst
.. Equivalence proofs of the surviving mutants
.. ============================================================================

====================================================
Run mutant_proofs: surviving mutants against the RTL
====================================================

1 Setup
=======

The sign-off mutant check of the first full pass left five mutants alive
(25 of 30 caught against 26). Three of them change only reset values or
enables, and were taken to the equivalence checker: a complete sequential
proof from reset that the mutant acts as the RTL at the ports would have
shown that no test can catch it. The RTL under ``rtl/`` was not
changed. Each mutant is a patch in ``tests/cases/mutants`` that
``make mutant-proofs`` applies to a copy in ``build/checks/mutants/NAME``.

The table gives the patches and the sign-off mutants that they reproduce.
The change of each was read from the sign-off's mutant list and its mutated
design.

========================  ======  ==================================  =====================================================
Patch                     Mutant  Place                               Change in the copy
========================  ======  ==================================  =====================================================
``current_read_reset``    3       ``rtl/current_buffer.sv:52``        ``read_q`` set instead of cleared in reset
``builder_gate2_enable``  15      ``rtl/clock_gate.sv:13``            enable of ``u_tree.u_selector.u_builder.u_gate2``
                                                                      tied to 1 at its ``clock_gate``
``bist_west_stage0``      19      ``rtl/mbist_group_pipe.sv:25``      ``stage_q[0] <= op_in`` also in reset, in
                                                                      ``u_mbist.u_pipe_west`` alone
``mvlist_clamp_high``     28      ``rtl/mv_list_builder.sv:78``       bit 14 of ``col_high_limit`` read as 0 in
                                                                      ``value > high``, for ``near[1].col`` alone
========================  ======  ==================================  =====================================================

Mutants 15, 19 and 28 are bound to one instance or one call. The part
builder has one instance, and its ``clock_gate`` passes ``enable`` straight
to ``ENA`` of the cell, so tying the connection in ``part_builder.sv`` is the
sign-off's change at that pin. For mutant 19 the pipe gets a parameter that
only ``u_pipe_west`` sets, and the other two pipes stay as they are. The
sign-off mutated one of the twelve ``clamp`` calls. Its mask in the mutated
design selects bits 67 to 81 of each ``sb_list`` entry, which is
``near[1].col``, so the copy gives that call alone a clamp with the mutated
comparison. Mutant 28 is reachable with a superblock beyond the frame's right
edge, where the column limit is negative, and serves as the bad input.

Every job started from ``rst_n`` low for 8 cycles, held ``scan_en`` at 0 and
left every other input free in every cycle. A frame of the traces below is
half a clock cycle, so the 8 reset cycles take 16 frames. Designs were
compared from reset,
with registers free to pair in any way, at four threads, with a budget of
1,800 s and 20 GB, two jobs side by side. The 17 macros were compared at
their pins, with their read data free. A control job proved the unchanged
copy, prepared the same way, equal to the RTL.

2 Free inputs
=============

The first run left ``test_mode`` and ``mbist_en`` free as well. The table
gives its results, from ``make mutant-proofs`` and ``make mutant-proofs-bad``
before the harness of section 3 was added.

========================  ======  ================  ====  =======  ==================================================
Patch                     Mutant  Result            Exit  Time     First difference or reason
========================  ======  ================  ====  =======  ==================================================
control                   none    equivalent        0     29 s
``current_read_reset``    3       not equivalent    1     87 s     ``u_tree.u_grid.u_bank_s0_q1.u_ram.we_in``,
                                                                   frame 46
``builder_gate2_enable``  15      no answer         2     1,528 s  no relation between the registers within
                                                                   the budget
``bist_west_stage0``      19      not equivalent    1     1,402 s  ``u_front.u_current.u_buffer0.u_ram.we_in``,
                                                                   frame 46
``mvlist_clamp_high``     28      not equivalent    1     543 s    ``cand_data[14]``, frame 70
========================  ======  ================  ====  =======  ==================================================

The difference of mutant 19 rests on inputs that the interface forbids. In
its trace ``mbist_en`` rises for one cycle while ``rst_n`` is high and
``rst_n`` falls for one cycle, so the MBIST reset lasts a single cycle. The
mutated stage samples the controller's operation register at the same edge
that clears it, so after that reset it still holds the last operation and
passes it to the west collars. With a reset of two cycles or more it samples
the idle operation. Mutant 3 also failed with ``test_mode`` and ``mbist_en``
held at 0 (75 s, same macro pin), so its difference does not need a test
input.

3 Legal reset and MBIST inputs
==============================

The interface lets ``rst_n`` fall for at least four cycles, and lets
``mbist_en`` change only while ``rst_n`` is low, stable for a cycle before it
rises. Holding ``mbist_en`` at a constant would still leave one-cycle resets,
so both designs were put into the harness ``legal_inputs.sv`` instead. It
stretches every low ``rst_n`` to four cycles and takes ``mbist_en`` only
where the stretched reset holds for the next cycle. Every legal sequence can
still be reached through it, so a proof covers exactly the legal inputs.
``test_mode`` stays free, which also covers every change of mode.

The table gives the results with the harness, which ``make mutant-proofs``
now uses. The control, mutant 3 and the bad case ran through the make
targets. Mutants 15 and 19 ran through the same script with the same options
under other folder names, one job each beside the others.

========================  ======  ================  ====  =======  ==================================================
Patch                     Mutant  Result            Exit  Time     First difference or reason
========================  ======  ================  ====  =======  ==================================================
control                   none    equivalent        0     27 s
``current_read_reset``    3       not equivalent    1     80 s     ``u_block.u_tree.u_grid.u_bank_s0_q2.u_ram.we_in``,
                                                                   frame 52
``builder_gate2_enable``  15      no answer         2     1,377 s  no relation between the registers within
                                                                   the budget
``bist_west_stage0``      19      no answer         2     1,420 s  no relation between the registers within
                                                                   the budget
``mvlist_clamp_high``     28      not equivalent    1     514 s    ``cand_data[10]``, frame 76
========================  ======  ================  ====  =======  ==================================================

No mutant was proved. Mutant 3 changes the write enable of a grid bank (``s0_q1``
without the harness, ``s0_q2`` with it) 15 cycles after ``rst_n`` rises. The first
pass took the extra lane beat to be overwritten before use. It is not: a
reset once a superblock is finished makes the stray beat repeat the last
pixel beat, and the reset run of the testbench now catches mutant 3 at the
decision egress (design review, row C2). Mutants 15 and 19 ended without an answer at the budget, which is
no proof. Both need a relation that holds only together with the pipeline's
valid or reset bits (the gated stage reloads only values that it already
holds, and the stale stage is cleared while reset lasts), and the checker's
search found none.

4 Bad input
===========

``make mutant-proofs-bad`` proves ``mvlist_clamp_high`` and passes only when
the proof ends in a difference, and fails on a time-out, a refused input or a
crash. The proof found a difference at a port, in the NEAREST/NEAR list that
leaves west, 76 frames after the start:

.. code-block:: text

   MUTANT PROOF mvlist_clamp_high: not equivalent (exit 1) in 514 s, first difference at cand_data[10]
   mvlist_clamp_high: bad mutant rejected as expected

Without the harness the same mutant failed at ``cand_data[14]`` in 543 s.
The first pass took mutant 28 for a limit bit that is always 0, but both
runs carry it to a port within 30 cycles of reset with legal reset and mode
inputs. The ingress beats of the traces were not checked against the packet
rules of the interface. The edges run of the testbench now sends a
superblock beyond the frame's right edge and catches it.

5 What the proofs claim
=======================

A pass would state that for every input sequence after the 8 reset cycles,
with ``scan_en`` at 0 and the reset and MBIST inputs as the interface allows,
every output port and every macro input pin of the mutant equals that of the
RTL in every cycle, whatever the macros return. It covers the functional,
capture and MBIST modes, and it is stronger than equality at the ports,
since the macro pins are compared as well. The RTL may start in whatever
state serves for registers without a reset. Each x of the RTL (a case
default or a read past an array's end) is a don't-care on the RTL side and 0
in the mutant.

The proofs do not cover scan shift, a start without reset, or what the
macros store. A difference at a macro pin alone says nothing about the
ports. The traces that the checker wrote were read only for the reset and
mode inputs, so the difference of mutant 3 was not followed to a port.
Peak memory was 3.6 GB per job.

6 Outcome
=========

With the testbench runs of design review rows C1 and C2, the sign-off mutant
check catches 28 of 30 mutants over all modules (bar 26). Mutants 15 and 19
survive. No legal input was found that shows either at a port (row C2 gives
the reasoning), and their proofs ended without an answer, which is no proof.
They stay survivors within the bar, and ``make mutant-proofs`` fails on them.
It is kept outside CI and ``make own-checks`` for that reason.
