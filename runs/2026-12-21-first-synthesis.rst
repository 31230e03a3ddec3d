=========================================
First synthesis at 16 and 8 lanes
=========================================

The complete RTL (commit a8ae33b) was synthesized at the SS corner once with
the package value LANES = 16 and once with LANES = 8, the two lane counts
that the specification allows. The lane count is set by the rule that the
count whose cell count is nearer 50,000 is taken. Both runs used RVT flops and
clock gates, RVT and LVT logic, and the merged-mode constraints (functional
port budgets with scan_en, test_mode and mbist_en left free).

1 Results
=========

The table gives both runs. Logic cells leave buffers and tie cells aside, as
the sign-off size figure does. The estimated slack includes wires, the clock
tree and port buffers; the ideal-clock slack takes every net unbuffered.

=====================================  ============  ============
Figure                                 LANES = 16    LANES = 8
=====================================  ============  ============
Standard cells                         62,492        60,956
Logic cells                            62,335        60,790
Registers                              17,999        18,052
Clock gates (instantiated)             109           110
Macros                                 17            17
Standard-cell area (um2)               9,960.8       9,779.2
Macro area (um2)                       12,039.5      12,039.5
LVT share of cells                     7.4%          7.1%
SLVT share of cells                    0%            0%
Worst setup slack, estimate (ps)       +13           +8
Worst setup slack, ideal clocks (ps)   -398          -726
=====================================  ============  ============

By the rule, LANES = 8 is nearer 50,000 in both counts (10,956 against
12,492 standard cells above it), so the package was set to LANES = 8 after
this run. At 8 lanes the testbench's workload run measured 6,658 cycles a
superblock against the target of 6,728 (``13 x 4,096 / 8 + 72``). The difference
is small because the pixel lanes hold about 600 of the 18,000 registers at
either count. Most registers sit in the tree selector (4,496), the MV list
builder (3,232), the shadow and active configuration sets (1,628 each) and the
grid banks (1,351). Both counts lie about 25% above the planned
50,000 and well inside the limit of 100,000. At 8 lanes one engine carries one
4K60 stream, not two.

The standard-cell area is 9,961 um2 at 16 lanes, against the 6,500 um2 from
which the floorplan was first sized. At 54% utilization after the 15,614 um2
of macros with halos, the core grows to about 34,060 um2 (261 um by 130 um)
before scan insertion.

2 Timing
========

No path misses the clock in the estimate, so SLVT was not tried. The tightest
paths at 16 lanes are listed below.

=========================================================  ==========  ==============================================
Path                                                       Slack (ps)  Content
=========================================================  ==========  ==============================================
``u_front.u_ingress.ready_q`` to ``in_ready``              +13         register to port, 500 ps output budget
``u_context.u_rate.active_parity`` to ``difference[62]``   +15         parity select on 32 loads, then one subtraction
``test_mode`` to ``u_front.u_current.u_buffer1`` gate      +40         static pin, merged mode only
``mbist_en`` to ``u_context.u_rate.u_table.bypass_q[3]``   +46         static pin through the collar, merged mode only
=========================================================  ==========  ==============================================

At 8 lanes the worst path runs from ``u_tree.u_selector.batch_lr[0]`` to
``u_tree.u_selector.u_builder.cost64[21]`` (+8 ps): one 26-bit addition of
the rate to a 64x64 SAD, built as a chain of 15 full-adder and majority cells
because the clock was met that way. It is one adder in its stage, as the RTL
conventions ask, so no RTL change is needed.

The ideal-clock figures come from the collar multiplexers of the NEWMV cost
table (``u_context.u_rate.u_table``), whose select from ``mbist_en`` drives
32 to 38 loads through one unbuffered cell. The layout buffers such nets.
``mbist_en`` is constant in every sign-off mode and is timed here only so that
placement builds its tree.

3 Checks
========

The 16-lane netlist was proved equal to the RTL from a reset of 8 cycles.
The reference holds an x in 13 reads that can pass the end of an array (such
as index 3 of a three-entry array), in ``mv_list_builder.sv`` (lines 60 to 62 and 650),
``rate_estimator.sv`` (238, 300, 324, 375, 377) and ``tree_selector.sv`` (633,
638, 639, 660). These are taken as don't-cares in the proof, so the netlist's
value there is not checked.

The early sign-off run on the 16-lane netlist passed lock, sdc, constrained
and exceptions in func, mbist, capture and shift (75,206 timed endpoints).

The 8-lane netlist was neither proved nor checked early. Nothing was placed.

4 Commands
==========

The runs were made from the repository root::

    make synth cells-synth equiv-synth
    mkdir -p build/lanes8/rtl && cp rtl/*.sv build/lanes8/rtl/
    sed -i 's/LANES        = 16;/LANES        = 8;/' build/lanes8/rtl/ardrossan_pkg.sv
    make synth cells-synth SYNTH_DIR=build/lanes8/synth \
        RTL_FILES="build/lanes8/rtl/ardrossan_pkg.sv $(ls build/lanes8/rtl/*.sv | grep -v _pkg)"
    signoff run signoff/ardrossan.toml --early build/synth/ardrossan.v
