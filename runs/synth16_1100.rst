.. ============================================================================
.. synth16_1100.rst
.. First synthesis of the 1.1 GHz grade
.. ============================================================================

===========================================================
Run synth16_1100: first synthesis of the 1.1 GHz grade
===========================================================

1 Setup
=======

The grade's sources are ECO 1's patched copy of the 16-lane RTL (release
1.2's function). They were synthesized at SS against the grade's constraints,
with the clock at 909 ps, by ``make CONFIG=ardrossan16_1100 synth`` at commit
5e61643 before the grade's own patch was applied. Synthesis maps onto RVT and
LVT, as for the released blocks. SLVT is left to the layout's repairs, so
that it goes only where placement shows a need. The script, its 90% aim and
the register policy are those of release 1.2.

2 Results
=========

Cells are counted by ``scripts/count_cells.py``, as the sign-off size figure
counts them. The table compares the grade with the base's synthesis at
1.0 GHz (release 1.1's netlist) and gives the same figures for the netlist
after the grade's patch (run *Trial placement of the 1.1 GHz grade*).

=====================================  ==============  ==============  ==============
Figure                                 Base, 1.0 GHz   Grade, 909 ps   Grade, patched
=====================================  ==============  ==============  ==============
Standard cells                         63,615          64,789          64,929
Registers                              18,698          18,703          18,813
Standard-cell area (um2)               10,223.9        10,297.2        10,354.5
Macro area (um2)                       12,039.5        12,039.5        12,039.5
LVT share of cells                     8.5%            10.3%           10.4%
SLVT share of cells                    0%              0%              0%
Setup slack at SS, estimate (ps)       +68             +60             +54
Cell ceiling                           100,000         100,000         100,000
=====================================  ==============  ==============  ==============

The grade has 1,174 more cells than the base (1.8%) and 5 more registers,
those of CONTROL. The area grows by 0.7%, mostly in LVT upsizing of the
carry-save rows and the tree selector. The size stays at 65% of the ceiling.

The synthesis estimate counts an estimate of the layout at 90% of the
period. Its tightest paths were the output ports behind their registers
(``in_ready``, ``dec_data``, ``mbist_done``, about 30 ps short of the 90% aim
before port buffers) and the tree selector's SSE build from
``batch_select`` into ``top_sse_1`` (12.8 ps short of the aim). It named no
lane path among them. The trial placement did, so the estimate alone would
have missed the lane reduction (run *Trial placement of the 1.1 GHz grade*).

3 Not checked
=============

Equivalence of this netlist with the RTL was not run on its own. Sign-off
proves the grade's netlists against its patched RTL (run *First whole
sign-off of the 1.1 GHz grade*).
