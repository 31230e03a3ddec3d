.. ============================================================================
.. specification.rst
.. Function, floorplan, clocking and budgets
.. ============================================================================

==============================
Ardrossan-MD specification
==============================

1 Design
========

Ardrossan-MD is the inter partition decision engine of one VP9 encoder pipe.
For each 64x64 superblock it takes the current pixels and twelve candidate
predictions, measures each candidate on every 8x8 block, builds the cost of
every block and block half from 8x8 to 64x64, picks the partition tree and the
best candidate of each prediction block, and sends the tree east as decision
records. It also builds the reference MV list of the next superblock and sends
it west, so that the upstream stage can fetch the NEAREST and NEAR
predictions. The ports, packets and registers are given in the interface
document, *Ardrossan-MD interface*.

The block is one flat level in ASAP7 with one clock at 1.0 GHz, 17 SRAM macros,
memory self-test and full scan. The SoC has two pipes with one engine each.
At 16 pixel lanes each engine carries one 8K30 stream or two 4K60 streams
(section 10), and at 8 lanes one 4K60 stream.

2 Function
==========

2.1 Statistics
--------------

Every pixel lane forms the absolute difference, the difference and its square
of one current and one predicted pixel. Per candidate and 8x8 block the lanes
reduce these to the statistics in the table below.

=========  ====  ===========================================
Statistic  Bits  Definition
=========  ====  ===========================================
SAD        14    sum of ``|cur - pred|``
SUM        15    sum of ``cur - pred``, two's complement
SSE        22    sum of ``(cur - pred)^2``
=========  ====  ===========================================

An 8x8 block lies inside the frame when its frame row is below ``height / 8``
and its frame column below ``width / 8``. The statistics of an 8x8 block outside
the frame count as zero.

2.2 Block parts and costs
-------------------------

A superblock has 169 block parts: the 64 8x8 blocks, and for each of the 16
16x16, the four 32x32 and the one 64x64 squares, the whole square and its top,
bottom, left and right halves. The statistics of a part are the sums over its
8x8 blocks. A part with no 8x8 block inside the frame is outside and is never
used.

The rate of candidate ``c`` is taken once per superblock:

``R(c) = MODE_COST[mode_ctx][mode(c)] + REF_COST[ref_ctx][ref(c)] + MVR(c)``

where ``MVR(c)`` is zero except for NEW candidates, for which it is
``MV_COST[0][bin(|dr|)] + MV_COST[1][bin(|dc|)]`` with ``(dr, dc)`` the NEWMV of
the reference less its NEAREST after the clamp of section 2.5. ``bin(v)`` is
``v`` below 32 and ``32 + floor(log2 v) - 5`` above, at most 41. The weighted
rate is ``LR(c) = (LAMBDA * R(c)) >> 4``. The cost of a part for a candidate is
its SAD plus ``LR(c)``, saturated at ``2^26 - 1``.

The best candidate of a part is the one with the least cost. A later candidate
replaces the best only with a strictly lower cost, so equal costs keep the
lower index. The best is kept as a 32-bit word of the force-split flag, the
forbid-split flag, the candidate (4 bits) and the cost (26 bits).

2.3 Variance flags
------------------

For a whole 16x16, 32x32 or 64x64 square of ``N`` pixels (256, 1,024 or 4,096)
the candidate's variance measure is ``V = N * SSE - SUM^2``. Split is forced
when ``V > N^2 * HIGH`` and forbidden when ``V < N^2 * LOW``, with the
thresholds of that size. Outside 8x8 blocks count as zero and ``N`` keeps its
nominal value. Halves and 8x8 blocks carry no flags. The flags of a part are
those of its best candidate.

2.4 Partition decision
----------------------

The tree is decided bottom up. For a square ``B`` of size ``S`` with its top-left
8x8 at frame row ``gy`` and column ``gx`` (in 8x8 units), ``h = S / 16``,
``rows8 = height / 8`` and ``cols8 = width / 8``:

* ``B`` is outside when ``gy >= rows8`` or ``gx >= cols8``. It then costs 0 and
  sends no record.
* The edge set follows VP9. With ``has_rows = gy + h < rows8`` and
  ``has_cols = gx + h < cols8``, all four partitions are allowed when both
  hold, horizontal and split when only ``has_cols`` holds, vertical and split
  when only ``has_rows`` holds, and split alone when neither holds. A limit
  therefore applies only when the lower or right half starts outside the
  frame.
* The variance flags of the best whole-square candidate then narrow the set.
  A forced split leaves split alone. A forbidden split removes split unless
  split is the only partition left. From ECO 1 of the 16-lane block, the flags
  are ignored for a square with ``has_rows`` or ``has_cols`` false when
  EDGE_VAR_OFF (register CONTROL) is set in the active set of the square's
  superblock, which leaves such a square its whole edge set.
* The partition context is ``above + 2 * left``. ``above`` is 1 when any
  above-row entry over the columns of ``B`` holds a square size (record bits
  [55:54]) smaller than ``S``, and ``left`` the same for the left-column
  entries over its rows. Every block of the superblock, inner ones too, takes
  these entries from the superblock's outer neighbours, so the decision of a
  block never waits for a sibling. An unavailable entry counts as 64x64.
* The costs are ``C_none = best(whole) + LRp(none)``,
  ``C_horz = best(top) + best(bottom) + LRp(horz)``,
  ``C_vert = best(left) + best(right) + LRp(vert)`` and
  ``C_split`` = the sum of the four children's decided costs + ``LRp(split)``,
  where ``LRp(t) = (LAMBDA * PART_COST[size][ctx][t]) >> 4`` and an outside half
  or child adds 0. Sums saturate at ``2^26 - 1``.
* The least cost among the allowed partitions wins, with ties going to none,
  then horizontal, vertical and split.

An 8x8 block inside the frame costs its best. The decision records follow the
chosen tree (interface, section 5.2).

2.5 MV list and contexts
------------------------

Each superblock's list is built from eight neighbour positions of the row
above and the left column, scanned in this order: above column 3, left row 3,
above column 4, left row 4, above-left, above column 0, left row 0, above
column 6. The above row is available when the superblock row is not 0 and the
header does not start a frame, and an above entry when its column is also
inside the frame. The left column is available unless the header starts a
frame, a row or a tile, and a left entry when its row is also inside the
frame. The above-left entry is available when the above row and the left
column both are.

For each reference the first available entry of that reference gives NEAREST,
and the first later one with a different vector gives NEAR. A missing vector is
zero. Each vector is then clamped, in 1/8 pel, to rows
``-8 * (y0 + 80)`` to ``8 * (height - y0 + 16)`` and columns
``-8 * (x0 + 80)`` to ``8 * (width - x0 + 16)``, where ``(x0, y0)`` is the
superblock's top-left pixel, and then to plus or minus 16,383. The comparison
for NEAR uses the unclamped vectors.

The mode context is ``3 * n_new + n_zero`` over the available entries of the
first two positions, counting NEW and ZERO modes, and the reference context is
the number of those entries that use LAST.

2.6 Neighbour stores
--------------------

The above-row store holds one 64-bit entry per 8x8 column (vector, reference,
mode and block size) at column ``480 * stream + column``, so that one 8K stream
uses columns 0 to 959 and two 4K streams 480 each. The left column of each
stream is kept in registers. When a superblock's tree is decided its bottom
8x8 row is written to the above-row store and its right 8x8 column to the left
column. The write first saves the old entry at its own last column, which is
the above-left of the stream's next superblock.

The list of a superblock is built once its header has been taken and the
previous superblock, of either stream, has written back. Its packet leaves
west, and its vectors and contexts are kept by parity for the rates and the
records.

3 Data flow and schedule
========================

The units are listed in data-flow order, west to east, with their memories.

=====================  =====================================================  =========================
Unit                   Function                                               Memories
=====================  =====================================================  =========================
Ingress and control    Port registers, framing, configuration, replies        none
Configuration          Shadow set per stream, active set per parity           none
Current buffer         Current pixels by superblock parity                    2 x fakeram_256x128
Pixel lanes            Difference, absolute difference and square, per-8x8    none
                       reduction
Grid banks             Statistics of all candidates, set = parity, bank =     8 x fakeram_256x64
                       8x8 quadrant, address = candidate x 16 + 16x16 index
Tree selector          Parts, costs, flags, best per part, bottom-up          2 x fakeram7_256x32
                       decision
Rate estimator         Rates per candidate, MV cost table                     1 x fakeram7_256x32
MV list builder        Above row, left columns, list, contexts                4 x fakeram_256x64
Decision egress        Records of the chosen tree                             none
Candidate egress       List packets and replies                               none
Self-test              March C- controller, three group pipelines, a collar   none
                       per memory
=====================  =====================================================  =========================

The pixel lanes follow the SAD datapath of *Optimization of Propagate Partial
SAD and SAD Tree Motion Estimation Hardwired Engine for H.264* (section II):
absolute differences with a deferred carry and carry-save rows in the
reduction tree, with one carry-propagate adder per statistic at the end.

At 8 lanes a beat takes two cycles at the ingress. At 16 lanes the ingress
takes one beat a cycle, and section 10.2 gives how the 3,400-cycle target
(``13 x 4,096 / 16 + 72``) is spent.

Candidate ``c`` reads the running bests from best store ``(c - 1) mod 2`` and
writes them to store ``c mod 2``; candidate 0 only writes. About ten and a half
parts are updated per 16x16, one a cycle. At a candidate boundary the first read
of the next candidate waits for the last write of the previous one to the same
store. The 32x32 and 64x64 accumulators are kept per candidate parity. During
candidate 11 each square is decided as soon as its parts are final, and the
decision egress then reads store 1 once per record.

The ingress stops before the first beat of candidate 1 of a superblock while
that superblock's rates are not ready, or while the last record of the
previous superblock has not been read from the best store. With both egresses
ready neither condition holds at that point.

4 Latency budgets
=================

The two loop latencies of the requirements are budgeted as follows, in cycles.
The figures measured by the testbench are in the README.

=============================================  ========  ====
Step                                           Decision  List
=============================================  ========  ====
Lane pipeline and 8x8 accumulation             8
Crossing east and bank write                   5
Bank read and part builder                     4
Cost, flags, best read and compare             6
Last 16x16, 32x32 and 64x64 parts              19
Bottom-up decision of the last squares         6
First record read and registered at the port   4
Write-back of the edge entries                           4
List build, deduplication and clamp                      12
Crossing west and egress register                        6
Total, against the bound                       52 of 96  22 of 40
=============================================  ========  ====

5 Floorplan
===========

5.1 Outline
-----------

The die is a rectangle twice as wide, west to east, as it is high. Its core is
the macro area with 1.5 um halos plus the standard-cell area over 0.54. The
standard-cell area is counted after scan insertion, tap cells included and
before the clock tree, and the flow computes the outline from the placed
netlist. The macro area with halos is given below.

===================  ==============  ===============  =====  ===============
Macro                Size (um)       With halos (um)  Count  Area (um2)
===================  ==============  ===============  =====  ===============
fakeram_256x128      16.72 x 84.00   19.72 x 87.00    2      3,431
fakeram_256x64       16.72 x 42.00   19.72 x 45.00    12     10,649
fakeram7_256x32      8.36 x 42.00    11.36 x 45.00    3      1,534
Total                                                 17     15,614
===================  ==============  ===============  =====  ===============

The flow measures the standard-cell area from the synthesized netlist with
every flop counted as its scan twin, adds the tap cells, and sizes the core
from it. At 8 lanes, for the RTL of the placement record
``place_rtl_19bc597``, the figures below result. The outline at 16 lanes is
given in section 10.7.

=============================================  =============
Quantity                                       Value
=============================================  =============
Standard cells, scan flops counted (um2)       11,396.4
Tap cells (um2)                                205.6
Cells over 0.54 (um2)                          21,485
Macros with halos (um2)                        15,613.7
Core area (um2)                                37,099
Core height, 504 rows of 0.27 um (um)          136.08
Core width, twice the height (um)              272.16
Die, with 2.16 um east and west and            276.48 x 138.24
1.08 um north and south (um)
=============================================  =============

The cell area is 1.8 times the 6,500 um2 of the first estimate, so the strips
and the south band are wider than first planned.

The RTL is frozen at its content of commit 19bc597. A later change of the RTL
needs a reason from a report, a review or a failing test. With the frozen RTL
at 8 lanes the outline is a die of 276.48 um by 138.24 um (38,220.6 um2)
around a core of 272.16 um by 136.08 um (37,035.5 um2), and this outline is
the goal that joins the limits of the 8-lane block.

5.2 Macro placement
-------------------

The fakeram pins lie on M4 along the macro's west edge, so macros stand in R0
(pins west) or MY (pins east) only, and each pin edge faces a logic channel.
The 42 um macros stand in stacks of two, flush with the north core edge, and
the current buffers singly, which leaves a band along the south edge for the
datapath. The ten macro columns (eight of 19.72 um and two of 11.36 um with
halos) form five facing pairs around five channels, west to east:

1. West strip with the west port registers.
2. Current buffer 0 (MY) and current buffer 1 (R0) around the first channel,
   with the pixel lanes in the band below.
3. Grid banks in four stacks around two channels: quadrants 0 and 1 of both
   sets face the second channel, quadrants 2 and 3 the third. The tree selector
   sits in the band below.
4. Best stores and the MV cost table around the fourth channel, beside the
   tree selector and rate estimator.
5. Above-row stacks around the last channel, with the MV list builder below,
   then the east strip with the east port registers.

Only the per-8x8 statistics (one 64-bit word every eight cycles at 8 lanes,
every four at 16) cross from the lanes to the grid banks, and only list beats
and replies cross back west. Both crossings are registered every 60 um or
less. The stock tap insertion leaves short rows beside macros without taps, so
taps are placed by script in every row segment.

5.3 Pins
--------

The ingress and candidate egress pins sit on the west edge, the decision
egress on the east edge, and clock, reset, scan and self-test pins on the
south edge. The north edge has no pins.

6 Clocking
==========

The block has one clock, ``clk``, at 1.0 GHz in the functional, self-test and
capture modes and 200 MHz in scan shift. Nothing is asynchronous. The clock
enters on the south edge. The plan's tree is a trunk west to east along the
south band with branches up each channel. The tree built today is the tree
builder's own topology, bounded to 30 ps of skew, and the hand-placed trunk is
an open item of the runs. The macro clock pins hang on the register tree: each
macro gets a buffer of its own beside the leaf buffer of its nearest read
register, so a macro and the registers that capture its data see about the
same latency (4 ps before to 42 ps after the mean register at SS in the
8-lane layout). Clock tree wires use M5 and M6 at double spacing. The kit's M5
and M6 have no wider wire rule, so double width is not available.

Clock gates are instantiated through one wrapper around ICGx1_ASAP7_75t_R,
with the test enable on ``scan_en``. They gate the lane pipeline, the tree
selector accumulators, the decision registers, the configuration sets and the
memory bypass registers.

The modes differ only by case analysis on the static pins, as the table gives.

=======  ======  =========  =========  ========  ==========================
Mode     Period  scan_en    test_mode  mbist_en  Port budgets
=======  ======  =========  =========  ========  ==========================
func     1.0 ns  0          0          0         per interface
mbist    1.0 ns  0          0          1         per interface
capture  1.0 ns  0          1          0         40% of the period
shift    5.0 ns  1          1          0         40% of the period
=======  ======  =========  =========  ========  ==========================

The port budgets count from the mean clock arrival at the registers: 500 ps on
the ingress, 450 ps on the candidate egress, 400 ps on the decision egress and
400 ps on the south pins. Setup uncertainty is 30 ps and hold 8 ps, with 5%
derates on cells and nets and 10% on the memories, whose only timing view is
typical.

7 Power
=======

The grid has M1 and M2 rails, M5 straps over the macros to reach their M4
supply pins, M6 straps, and M7 straps that are the block's supply pins. The
halos cut the rails in each channel into pieces about 7 um long, so every
channel gets extra M5 strap pairs halfway between the core ones, which brings
every rail piece within about 2.7 um of a via stack. No signal or supply uses
M8 or M9. With all 17 memories at full access, which is
the self-test case, they add 42.5 mW (4 mW per 256x128, 2.5 mW per 256x64 and
1.5 mW per 256x32). The static drop limit is 2% of 0.7 V, 14 mV, per rail.

8 Test
======

8.1 Scan
--------

Every flop is a scan flop (SDFH, which has only an inverted output), and no
flop sits in the path of ``scan_en`` or ``test_mode``. Twelve chains of equal
length within 5% are stitched by location after global placement, each from
``scan_in`` to ``scan_out`` on the south edge, all on ``clk``. In test mode the
read register of each memory takes a bypass register, which captures an XOR of
the memory's data, address and control inputs. Every memory input is then
observed by a flop and every memory output path is driven by one.

8.2 Memory self-test
--------------------

One controller runs March C- on all 17 memories at once, ten operations a
word, 2,560 operations in all. Three pipelines carry the operations to the
west (current buffers), middle (grid banks) and east (best stores, MV cost
table, above-row banks) groups. Each memory's collar compares its own read
data with the expected background and keeps a sticky fail bit. The run starts
when the internal reset ends with ``mbist_en`` high, takes about 2,600 cycles
of the 16,000 allowed, and ends with ``mbist_done``. The group map is in the
integration notes.

9 Budgets
=========

The targets and where each is measured are listed below.

=================  ====================================================  ===============================
Target             Figure                                                Measured by
=================  ====================================================  ===============================
Clock              1.0 ns at SS, 30 ps setup and 8 ps hold uncertainty,  sign-off timing
                   5% OCV, hold also at FF
Macro paths        50 ps setup slack to and from every macro pin, SS     project script on sign-off paths
SLVT share         at most 28% of cells                                  project script on the netlist
Size               planned 50,000, corrected to 62,362 cells at 8 lanes  sign-off size check
                   (section 9.1), limit 100,000
Utilization        54% after macros and 1.5 um halos                     floorplan check
Throughput         ``13 x 4,096 / LANES + 72`` cycles a superblock       testbench workload run
Decision latency   at most 96 cycles                                     testbench workload run
List loop          at most 40 cycles                                     testbench workload run
Self-test          under 16,000 cycles, pass or fail per memory          testbench self-test runs
Scan               12 chains within 5%                                   floorplan check, shift simulation
Static IR drop     2% per rail                                           sign-off drop analysis
Routing            M1 to M7                                              sign-off routing check
=================  ====================================================  ===============================

9.1 Cell count
--------------

The plan counted about 50,000 standard cells. The first synthesis at 8 lanes
gave 60,956, and the frozen RTL gives 62,362 in the synthesized netlist (the
sign-off size figure of run ``signoff_713ebce``), so the cell budget is
corrected to the measured count. The layout adds the clock tree, port buffers
and repair to 76,205 placed cells, taps and fill aside.

The excess lies in registers, not in the lane datapath. The next table gives
the registers of each unit in the synthesized netlist at 8 lanes. Each
register is one scan flop and brings its own input logic, so the register
count drives the cell count.

==========================================  =========  ==========================================
Unit                                        Registers  Content
==========================================  =========  ==========================================
Tree selector (``u_tree.u_selector``)       4,957      block-part costs and the decision pipeline
MV list builder (``u_context.u_mvlist``)    3,232      left column, neighbour scan, two lists
Configuration sets (``u_config``)           3,387      shadow and active set of both streams
Rate estimator (``u_context.u_rate``)       1,415      candidate rates of both parities
Grid banks (``u_tree.u_grid``)              1,351      request and read registers of 8 banks
Current buffers (``u_front.u_current``)     979        request and read registers of 2 buffers
Pixel lanes (``u_front.u_lanes``)           663        8 lanes and their reduction
Crossings, egresses, ingress, MBIST, reset  2,767      register pipes and port registers
Total                                       18,751
==========================================  =========  ==========================================

The tree selector keeps the costs of all 169 block parts for two candidate
parities, the MV list builder holds the left column and both lists, and each
stream has a shadow and an active configuration set. None of these shrinks
with the lane count, which is why 16 lanes add only 1,270 cells to the
8-lane count (section 10.9).

Every read of a memory is registered in its read cycle behind at most two
gates, and every memory input comes from a register through the collar
multiplexer alone. Because the flops have only an inverted output, synthesis
builds that multiplexer as an AND-OR cell and an inverter. The memory clock-to-output of 218 ps carries a 10% derate
(240 ps), and its 50 ps setup becomes 55 ps. A path from a memory to its read
register then uses about 350 ps of the period, and a path from a register
through the collar to a memory pin about 200 ps, which leaves the 50 ps margin
when the registers stand beside the pins. The memories also need 50 ps of hold
at every corner, so the channels keep room for hold buffers.

10 Derivative at 16 lanes
=========================

10.1 Design
-----------

The 16-lane derivative is the same RTL with the package value ``LANES`` set to
16 by the define ``ARDROSSAN_LANES=16``. Only the derivative's design file and
build pass the define, so the 8-lane block builds as before. Two generate
branches depend on the lane count: the ingress keeps ``in_ready`` high through
a superblock (``g_pace_full`` in the ingress control), and the lanes take a
whole beat in one cycle (``g_whole_beat`` in the pixel lanes). The functions,
memories, ports, clock, modes and targets of sections 1 to 9 apply unchanged.
The derivative is laid out in its own outline and signed off in its own
configuration, ``ardrossan16``.

Two 4K60 streams or one 8K30 stream bring 244,800 superblocks a second. At
1.0 GHz the 3,400-cycle target carries 294,118 a second, while the 6,728
cycles of 8 lanes carry 148,633.

10.2 Schedule
-------------

At 16 lanes the ingress takes one beat a cycle. A superblock is 3,329 beats
(a header and 13 blocks of 256 pixel beats) against the target of 3,400
cycles, which leaves 71 cycles. The next table shows how the measured interval
and the target are made up in steady streaming with both egresses ready.

==============================================  ======
Item                                            Cycles
==============================================  ======
Header                                          1
Pixel beats, 13 x 256                           3,328
``in_ready`` low in the cycle after the header  1
Measured interval                               3,330
Reserve                                         70
Target                                          3,400
==============================================  ======

The ingress registers its ready one edge ahead, before it has decoded the beat
that may move at the current edge. Inside a superblock that beat can only be a
pixel beat, so ``in_ready`` stays high. Between superblocks it may be a header,
a read or an MV_COST write, and each of these changes what the ingress may
take next, so ``in_ready`` is low for one cycle after every beat between
superblocks. In steady streaming this costs the cycle after each header. At 8
lanes that cycle falls in the idle second cycle of a beat.

Nothing else stops the ingress in steady streaming. The only stop inside a
superblock is the one before the first beat of candidate 1 (section 3), which
waits for the superblock's rates and for the last record of the previous
superblock to be read from the best store. The rates reach the ingress 72
cycles after the header at either lane count, and the first beat of candidate 1
moves 514 cycles after the header at 16 lanes, so that stop does not act while
both egresses are ready. The other 70 cycles are therefore a reserve for gaps in ``in_valid`` from the
upstream stage and for a late stop before candidate 1. Configuration is not
counted in them (section 10.6). The workload at 16 lanes was also simulated
with a monitor that printed every cycle in which a beat was offered and not
taken. Apart from the cycles after reset and the configuration at the start,
the only such cycle was the one after each header. That monitor is not among
the project's checks, and the workload's interval of 3,330 cycles is the
figure that the testbench measures.

10.3 Unit rates
---------------

Every unit behind the ingress works twice as often at 16 lanes as at 8. The
next table gives the work of each unit as the RTL schedules it.

============================  ===============================================  =================  =================
Unit                          Work                                             8 lanes            16 lanes
============================  ===============================================  =================  =================
Ingress                       one beat                                         every 2 cycles     every cycle
Current buffer                one write (current block) or read (candidates)   every 2 cycles     every cycle
Pixel lanes                   one row of 8 pixels at 8 lanes, a whole beat     every cycle        every cycle
                              at 16
Statistics crossing east      one 64-bit word, the statistics of one 8x8       every 8 cycles     every 4 cycles
Grid banks, write             one bank, chosen by the 8x8 quadrant             every 8 cycles     every 4 cycles
Grid banks, read              all four banks, one 16x16                        every 32 cycles    every 16 cycles
Tree selector, best stores    169 updates of one candidate, one a cycle        in 512 cycles      in 256 cycles
Rate estimator                12 rates with 6 table reads                      once a superblock  once a superblock
MV list builder               one list and one write-back                      once a superblock  once a superblock
Decision egress               the records of one tree                          once a superblock  once a superblock
============================  ===============================================  =================  =================

At 8 lanes the second row of each beat is held for the next cycle, so the
lanes work in every cycle at both counts. At 16 lanes each statistic reduces
16 rows instead of 8, which takes six carry-save levels in stage 2 of the lanes
instead of four. The four-bank read of a 16x16 goes out one cycle after its
quadrant 3 write, and statistics words arrive at least four cycles apart, so
no bank sees a read and a write in one cycle at 16 lanes either (assertion
``grid_bank_single_access``). Each update reads the running best from one best
store and writes the result to the other four cycles later. The rate estimator
and the MV list builder work once a superblock, so their work per superblock
does not change.

10.4 Best-store wait at a candidate boundary
--------------------------------------------

The tree selector holds the wait at each candidate boundary, and ``in_ready``
never drops there. The statistics of a candidate stay in the grid banks, and
the update sequencer of the tree selector issues one slot of the current
16x16 batch a cycle, with one further batch held pending (``pend_valid``). A
slot writes its best store four cycles after issue, so the first read of a
candidate waits while any of the last four issued slots writes the store that
it reads. The sequencer finds this from a four-deep history of issued slots
and their stores (``history_valid``, ``history_store``). The ingress takes no
signal from the tree selector, so the wait cannot reach ``in_ready``.

At 16 lanes batches arrive 16 cycles apart, and the last batch of a candidate
has 19 slots. The first batch of each of candidates 1 to 11 is therefore
issued as the next table gives.

============================================================  ======
Step                                                          Cycles
============================================================  ======
Wait behind the last three slots of the previous candidate    3
Wait for the last write to the best store that it reads       4
Nine updates of the first 16x16                               9
Total, against the 16 cycles between batches                  16
============================================================  ======

The first 16x16 of every candidate leaves no idle cycle at 16 lanes. A longer
wait delays the batches behind it, and the sequencer holds only one pending
batch, which the assertion ``batch_queue_no_overflow`` checks. The sequencer
is busy for 173 of the 256 cycles of a candidate (169 updates and the 4-cycle
wait). At 8 lanes batches arrive 32 cycles apart, the last writes of a
candidate have ended before its successor's first batch arrives, and no wait
occurs.

10.5 List loop with configuration between superblocks
-----------------------------------------------------

The list loop runs from the first decision beat of superblock ``n`` to the
first beat of the list of ``n+1`` at the candidate egress. The list needs both
the header of ``n+1`` and the write-back of ``n``. With the header in early,
the list leaves 8 cycles after the first decision beat. With a late header it
leaves 21 cycles after the header. The workload's first superblock, which has
no write-back to wait for, shows this figure.

Between superblocks the ingress takes a beat at most every other cycle
(section 10.2). A configuration register write therefore holds the ingress for
two cycles. An MV_COST write holds it for ten, because it waits for the
table's acknowledge across the block, and a read holds it until its reply is
queued. For ``P`` register writes between superblock ``n`` and the header of
``n+1``, with ``T`` the edge at which the last pixel beat of ``n`` moves, the
events fall as the next table gives.

==============================================  ===============  ===============
Event                                           16 lanes         8 lanes
==============================================  ===============  ===============
First beat between the superblocks              T + 1            T + 2
Header of ``n+1``                               T + 1 + 2P       T + 2 + 2P
First decision beat of ``n``                    T + 48           T + 49
Latest list of ``n+1`` within the 40 cycles     T + 88           T + 89
List of ``n+1`` with a late header              T + 22 + 2P      T + 23 + 2P
Largest ``P`` that meets the bound              33               33
==============================================  ===============  ===============

The bound holds for up to 33 register writes, or 66 cycles of configuration
beats, at either lane count. Six MV_COST writes and three register writes,
for example, also fit. A simulation with ``P`` writes of an unchanged value
inserted before a header of the workload gave a loop of 40 cycles at
``P = 33`` and 42 cycles at ``P = 34``, at both lane counts.

The 40-cycle bound is counted for a superblock whose header is in before the
first decision beat of the superblock before it. This is the case for up to
23 register writes at either lane count, and the testbench counts the loop on
exactly these superblocks. A superblock whose header comes later, such as the
first of a frame behind a full configuration (section 10.6), sends its list
21 cycles after its header.

10.6 Configuration per frame
----------------------------

Configuration comes once per frame and stream, between two superblocks, and
is not counted in the 71 spare cycles of section 10.2. The next table gives
the beats and ingress cycles of a full configuration of one stream,
MV_COST table included, at either lane count.

=========================================  =====  ===============  ======
Registers                                  Beats  Cycles per beat  Cycles
=========================================  =====  ===============  ======
FRAME_SIZE, LAMBDA                         2      2                4
VAR_16, VAR_32, VAR_64                     3      2                6
PART_COST, 3 sizes x 4 contexts            12     2                24
MODE_COST                                  7      2                14
REF_COST                                   3      2                6
MV_COST, 2 components x 42 bins            84     10               840
Total                                      111                     894
=========================================  =====  ===============  ======

A 4K frame (3,840 by 2,160 pixels) has 60 x 34 = 2,040 superblocks, or
6,936,000 cycles at the 3,400-cycle target. A full configuration of its stream
adds 894 cycles, 0.013% of the frame. The workload's configuration of both
streams takes 1,788 cycles before its first header. A frame change that
leaves the MV_COST table as it is takes 27 register writes (54 cycles), which
stays within the 66 cycles of section 10.5.

10.7 Outline
------------

The macros, their order west to east and the channels of section 5.2 stay.
The 16 lanes sit in the band below the current buffers, as the 8 do.
The outline follows the rule of section 5.1 from the standard-cell area of the
synthesized netlist at 16 lanes, and becomes the goal that joins the
derivative's limits at its RTL freeze. The figures below come from the
derivative's first placement.

=============================================  =============
Quantity                                       Value
=============================================  =============
Standard cells, scan flops counted (um2)       11,587.0
Tap cells (um2)                                206.6
Cells over 0.54 (um2)                          21,840.0
Macros with halos (um2)                        15,613.7
Core area (um2)                                37,477.7
Core height, 507 rows of 0.27 um (um)          136.89
Core width, twice the height (um)              273.78
Die, with the margins of section 5.1 (um)      278.10 x 139.05
=============================================  =============

10.8 Power and static drop
--------------------------

Logic power rises at 16 lanes, since every unit behind the lanes works twice
as often. The drop is judged with all 17 memories at full access (42.5 mW, the
self-test case) on top of the logic at the workload. The first placed
derivative is estimated the same way before routing, from the 16-lane logic
power at the workload plus 42.5 mW for the memories. If that estimate reaches
1.8% of 0.7 V (12.6 mV) on a rail, the grid is strengthened before routing.
At 8 lanes the power at the workload was 110.2 mW and the drop at sign-off
1.58% (11.1 mV) on the worst rail. The next table gives the figures of the
derivative.

=============================================  ===============
Figure                                         16 lanes
=============================================  ===============
Logic power at the workload, placed (mW)       15.7
Estimated drop before routing, worst rail      1.63% (11.4 mV)
Power at the workload, routed (mW)             112.1
Drop at sign-off, worst rail                   1.54% (10.7 mV)
=============================================  ===============

10.9 Measured figures
---------------------

The sign-off testbench at 16 lanes gave the figures below, beside those of
the 8-lane release.

=======================================  ================  ==========  ==========
Figure                                   Limit             8 lanes     16 lanes
=======================================  ================  ==========  ==========
Superblock interval (cycles)             13 x 4,096 /      6,658       3,330
                                         LANES + 72
Decision latency (cycles)                96                49          48
List loop (cycles)                       40                8           8
Self-test (cycles)                       16,000            2,572       2,572
=======================================  ================  ==========  ==========

The first synthesis at 16 lanes, at SS, gave the cell and register counts
below (run ``synth16``, the sign-off size figure). Its area is 22,263.4 um2
with the memories, of which 10,223.9 um2 are standard cells, and its
estimated setup slack is +68 ps. The cell ceiling stays at 100,000 for the
derivative.

=======================================  ==========  ==========
Figure                                   8 lanes     16 lanes
=======================================  ==========  ==========
Standard cells                           62,362      63,615
Registers                                18,751      18,698
=======================================  ==========  ==========

The lane reduction would be pipelined in the RTL if timing at SS showed a
lane path within 5% of the period. No lane path was among the twenty worst
after placement, and after routing the worst lane path keeps 54.2 ps, so the
reduction is left as it is. The layout figures below come from the first
whole sign-off run of the derivative (run ``signoff16_first``, layout of
commit 951ad62), in which every judged check passed.

=======================================  ====================  ===============  ==========
Figure                                   Target                8 lanes          16 lanes
=======================================  ====================  ===============  ==========
Placed cells, taps and fill aside        none                  76,205           78,302
Utilization after macros and halos       54%                   54.47%           54.24%
Setup slack at SS, worst mode (ps)       0                     +64.0            +54.2
Hold slack at FF, worst mode (ps)        0                     +11.4            +12.1
Macro pin setup slack, func, SS (ps)     50                    416.5 in,        438.8 in,
                                                               545.9 out        512.1 out
Scan chains                              12 within 5%          1,562 or 1,563   1,558 or 1,559
Routing violations                       0, M1 to M7           0                0
=======================================  ====================  ===============  ==========

10.10 RTL freeze
----------------

The RTL of the derivative is frozen at its content of commit 951ad62, the
RTL of release 1.0 with ``LANES`` set by the define. The first full pass asked
for no RTL change. The outline that the frozen RTL gives is the die of
278.10 x 139.05 um (38,669.8 um2) with a core of 273.78 x 136.89 um, and it is
the goal that joins the derivative's limits (run record *RTL freeze of the
16-lane derivative*). Release 1.1 is the layout of commit eab8513 with this
RTL (*Ardrossan-MD release notes*, section 5).

11 Spare cells and metal ECO 1
==============================

Release 1.2 gives the 16-lane block spare cells in its base layers and
changes its function once, by a metal-only ECO on that base. The 8-lane block
keeps the layout of release 1.0 and has no spare cells.

11.1 Spare cells
----------------

The spares stand in clusters, each of two NAND2, two NOR2, two inverters, one
AOI22, one OAI22, one AO22 and one buffer (x1 or x2, regular Vt), one scan
flop (SDFHx1) and a tie cell. The clusters are created after global placement
and before the chains are stitched, on a grid that spans the core from edge
to edge with pitches of 34.22 um by 17.11 um, alternate rows offset by half a
pitch. A grid point inside a macro or its halo moves to the nearest row, and
a cluster is added wherever a row point would lie more than 17.5 um from one.
The grid gives 77 clusters and the reach adds 9, 86 in all, or 1,032 cells
(1.3% of the standard cells). Once legal they are locked, so that later
repairs keep each cluster together.

Every input of a combinational spare is tied low by its cluster's tie cell,
its output is open, and it is dont_touch. The spare flop's D is tied low; it
is clocked from the ungated clock, shifts in a scan chain and is left free
for the tree builder. The farthest row point lies 18.7 um from a cluster's
center, against a reach of 20 um. The spare map lists each cluster with its
position and cells, and marks those that an ECO uses.

11.2 ECO 1
----------

ECO 1 adds register CONTROL (*Ardrossan-MD interface*, section 4.1). Its
changes to the RTL, model, case generator and testbench stand as patches,
which are applied to a copy, so that the base keeps its RTL. The RTL change
adds the shadow bit of each stream under its own clock gate, its decode and
read-back, the bit in the active set of each parity, and a gate on the
variance flags at the partition decision's inputs. The gate takes the active
bit of the square's superblock parity and the square's ``has_rows`` and
``has_cols``, so it also holds where the last candidate wins the whole square
and its flags bypass the best store.

In the layout the change takes five spare flops (the decode, two shadow bits
and two active bits) and 60 spare gates. A clock gate's enable becomes a hold
multiplexer on the spare flop's D, since the spares run on the ungated clock.
The D pins of the four allowed-set registers of the partition decision and of
bit 0 of the response register move onto the patch's outputs. No cell is
added, removed, moved or resized.

12 Speed grade at 1.1 GHz
=========================

Release 1.3 is the 16-lane block as a speed grade at 1.1 GHz, for a pipe
clocked 10% faster with the same budgets in cycles. Its function is that of
release 1.2. The grade is built from ECO 1's patched RTL, so CONTROL is made
of ordinary cells, with a patch of its own for timing (section 12.2). It has
its own outline and its own spare cells. The top, clock, reset, modes, ports,
corners, macros and scan chains keep their names. The 8-lane block, the base
and the ECO'd block keep their RTL, constraints, netlists and layouts.

12.1 Timing
-----------

The clock runs at 909 ps in the functional, self-test and capture modes and
at 5 ns in scan shift. The port budgets of section 6 are absolute, so they
leave less time inside the block, as the next table gives. Uncertainty,
derates, corners, the 50 ps macro-pin margin and the SLVT ceiling of 28% of
the cells are unchanged.

=======================  ===============  ===============
Interface                Outside (ps)     Inside (ps)
=======================  ===============  ===============
Ingress                  500              409
Candidate egress         450              459
Decision egress          400              509
South pins               400              509
=======================  ===============  ===============

Every data port is registered at its pin except ``cand_ready`` and
``dec_ready``, which drive the load enables of their output registers, and
``mbist_fail``, which comes from the collars' sticky bits. Their slack is
reported at the trial placement and after routing.

Timing is closed in this order: synthesis at SS on RVT and LVT, threshold
assignment in the layout's repairs that may move cells to SLVT, sizing and
buffering, and useful skew from a stated latency where a path still fails.
Hold at FF is judged after the clock tree, with its latencies in place, and
mended there with buffers.

12.2 Trial placement and RTL change
-----------------------------------

A trial placement at SS, with scan flops, clock gates, OCV and uncertainty
in, decides the grade's RTL. At or above 0 ps nothing changes. Below 0 ps
each failing cone is shortened in a patch of the grade's own, in this order:
stage 2 of the lane reduction ends one carry-save level earlier, then the
16x16 variance partial products are split the same way. The interval and
the latencies in cycles do not change.

The first trial missed by 82.3 ps, with every one of the worst paths in stage
2 of the lane reduction. In the grade's patch the SAD, count and SUM trees of
stage 2 stop at three rows and the SSE tree at 14, and the trees of stage 3
take 8, 5 and 16 rows. The second trial met the clock (+39.1 ps in func, on
the ``cand_ready`` enable tree), so the variance partial products were not
split (run record *Trial placement of the 1.1 GHz grade*).

12.3 Outline
------------

The outline follows the rule of section 5.1 from the grade's own cell area
at its second trial placement, with the spare clusters counted besides the
taps. The macro order, channels, pin sides, clock structure, grid pattern and
spare grid are those of the base, placed by the same scripts. The grade has
86 spare clusters (1,032 cells), as the base.

The outline counts the 77 clusters of the staggered grid alone, 103.2 um2.
The floorplan knows the grid from the core's size, but the other 9 clusters
are added only after global placement, where a row edge is left beyond the
reach of every grid point, so their number is not known when the die is
sized. Counted too, they would add 9 x 1.34 = 12.1 um2 of cells. The rule
would then ask for 22.3 um2 more core (37,936.0 um2 against 37,913.7 um2
before the rounding to rows), whose height of 510.09 rows rounds to the same
510 rows, so the die and the area goal stay as the table gives. The 9
clusters take 0.05 points of the utilization after macros and halos, which
the placed figure of section 12.5 includes. The die would grow by a row only
past about 111 counted clusters (148 um2).

=============================================  =============
Quantity                                       Value
=============================================  =============
Standard cells, scan flops counted (um2)       11,726.0
Tap cells (um2)                                212.8
77 grid spare clusters of 1.34 um2 (um2)       103.2
Macros with halos (um2)                        15,613.7
Core, 510 rows of 0.27 um (um)                 275.40 x 137.70
Die, with the margins of section 5.1 (um)      279.72 x 139.86
Die area (um2)                                 39,121.6
=============================================  =============

12.4 Power and static drop
--------------------------

Each memory at full access costs 10% more at 1.1 GHz: 4.4 mW per 256x128,
2.75 mW per 256x64 and 1.65 mW per 256x32, 46.75 mW for all 17. The drop is
estimated at placement with the logic at the workload and the memories at
full access. At 1.8% or more of 0.7 V the M6 and M7 straps would be made
denser before routing. The estimate was 1.76% (run record *Static drop of
the placed 1.1 GHz grade*), so the grade keeps the base's grid, and its
supply pins and feed points lie at the base's coordinates
(*Ardrossan-MD integration notes at 16 lanes*, section 11).

=============================================  ===============  ===============
Figure                                         Base of 1.2      Grade
=============================================  ===============  ===============
Power at the workload (mW)                     113.4            124.6
Of which leakage (mW)                          2.22 (2.0%)      2.30 (1.8%)
Estimated drop before routing, worst rail      none             1.76% (12.3 mV)
Drop at sign-off, worst rail                   1.60% (11.2 mV)  1.68% (11.8 mV)
=============================================  ===============  ===============

12.5 Measured figures
---------------------

The grade's first synthesis and its release run gave the figures below (run
records *First synthesis of the 1.1 GHz grade* and *Release 1.3: the 1.1 GHz
grade*, run ``signoff16_1100_release`` on the layout of commit 71aae1e, whose
final DEF is that of the frozen RTL of 5e61643). Every check of that run
passed with the release bars and the outline goal. The throughput in cycles
and the self-test do not depend on the clock and are as at 16 lanes
(section 10.9). The base's macro-pin slack is that of its own check in the
clean-checkout run ``signoff_clean_eff1964``, whose final DEF of the base
equals release 1.2's by hash; the base's release record does not give it.

=======================================  ====================  ===============  ===============
Figure                                   Target                Base of 1.2      Grade
=======================================  ====================  ===============  ===============
Synthesized cells                        100,000               63,615           64,929
Registers                                none                  18,698           18,813
Placed cells, taps and fill aside        none                  79,617           82,951
SLVT share of placed cells               28%                   0%               7.70%
Utilization at placement                 54%                   54.77%           54.33%
Setup slack at SS, worst mode (ps)       0                     +57.2            +48.1
Hold slack at FF, worst mode (ps)        0                     +12.2            +9.6
Macro pin setup slack, func, SS (ps)     50                    411.3 in,        274.3 in,
                                                               524.1 out        456.0 out
Scan chains                              12 within 5%          1,565 or 1,566   1,574 or 1,575
Routing violations                       0, M1 to M7           0                0
=======================================  ====================  ===============  ===============

12.6 RTL freeze
---------------

The RTL of the grade is frozen at its content of commit 5e61643: release
1.2's patched RTL with the grade's patch of section 12.2. The first full pass
asked for no further change. The outline that the frozen RTL gives is the die
of 279.72 x 139.86 um (39,121.6 um2) with a core of 275.40 x 137.70 um, and
it is the goal that joins the grade's limits (run record *RTL freeze of the
1.1 GHz grade*).

13 Low-row derivative
=====================

The derivative ``ardrossan16_wide`` is the 16-lane block with release 1.2's
function, for an SoC that places its encoder pipes in a lower row. Its
outline is three times as wide, west to east, as it is high. It is built
from ECO 1's patched RTL at 1.0 GHz, as the 1.1 GHz grade is built without
the grade's patch, and it has its own spare cells. The top, clock, reset,
modes, ports, edges, budgets, memories, utilization and every other target
are those of the base. The four released blocks keep their RTL,
constraints, netlists and layouts.

13.1 Outline
------------

The outline follows the rule of section 5.1 from the block's own cell area,
with the taps and the 84 spare clusters of the grid counted, at three to
one and in whole rows. The margins are 1.08 um north and south and 3.24 um
east and west, so that the die is three to one as well as the core. The
table gives the outline of the settled RTL, as the floorplan stage writes it.

=============================================  =============
Quantity                                       Value
=============================================  =============
Standard cells, scan flops counted (um2)       11,586.9
Tap cells, 6,559 (um2)                         191.3
84 grid spare clusters of 1.34 um2 (um2)       112.6
Macros with halos (um2)                        15,613.7
Core, 415 rows of 0.27 um (um)                 336.15 x 112.05
Core area (um2)                                37,665.61
Die (um)                                       342.63 x 114.21
Die area (um2)                                 39,131.77
=============================================  =============

After global placement 19 more clusters are added where a row point lies
beyond the reach of the grid (103 clusters, 1,236 cells). Counted too, they
would add 25.5 um2 of cells and 47 um2 of core, and the height would stay
at 415 rows (415.08 before rounding), so the outline stands.

13.2 Macros and channels
------------------------

The macros keep the order, orientations and stacks of section 5.2, flush
with the north core edge. The stacks are 87 and 90 um high with their halos,
so the south band is 22.05 um high (25.05 um under the current buffers),
and the ten columns take 180.48 um of the 336.15 um core width.

The band holds a third of the rows, so each unit is given a channel and the
stretch of band below it. A channel is sized only for the part of its units'
area that its stretch of band cannot hold at 54%, that is
``(A / 0.54 - b x c) / h`` for units of area ``A`` beside columns ``c`` wide
over a band ``b`` high, in a core ``h`` high. The areas are those of the
placed base by unit. Cells without a hierarchical name, about two fifths of
the area, are given the unit of most of their neighbours. The next table
gives the sizing.

=====================================================  ==========  ========  =======  =========
Pair and units                                         Area (um2)  Columns   Band     Width
                                                                   (um)      (um)     (um)
=====================================================  ==========  ========  =======  =========
Current buffers: pixel lanes and buffer wrappers       1,220.7     39.44     25.05    11.36
Grid q0 and q1: half the tree selector and wrappers    1,934.4     39.44     22.05    24.21
Grid q2 and q3: the other half                         1,934.4     39.44     22.05    24.21
Best stores and cost table: rate estimator and         1,006.0     22.72     22.05    12.16
best-store wrappers
Above stores: MV list builder                          2,371.9     39.44     22.05    31.44
East strip: configuration sets, over the full height   1,627.6     none      none     26.90
West strip: the rest of the width                      none        none      none     21.08
=====================================================  ==========  ========  =======  =========

Snapping the columns to the 0.432 um macro grid leaves 2.67 um, which the
east strip takes. Sized for its channel alone, each pair would need 175.1 um
with the east strip against the 155.7 um beside the columns. The placer keeps
units by wire length, not by stretch, so the table sizes the channels and
does not assign cells. The configuration sets, held in the east strip by a
placement region, drew their nets across the die and the route failed, so
no unit is held by region (run record *Global route of the low-row
derivative*).

The sizing table sizes channels and assigns no cells: no unit is held to
its pair, its channel or its stretch of band. The next table gives where
each unit's cells landed in the released placement, from the final DEF of
run ``signoff16_wide_release`` by ``make CONFIG=ardrossan16_wide
unit-placement`` (``scripts/unit_areas.py --placement``, with the unit
mapping of the sizing: cells without a hierarchical name take the unit of
most of their neighbours). The x span holds the middle 80% of a unit's
area; the parts are those of the macros in the DEF with their 1.5 um halos:
the west strip (x below 24.42 um), the channels between the ten columns,
the east strip (x from 309.82 um) and the band below the columns. Units of
less than 100 um2 are left out of the table; the report lists them all.

==============================  ==========  ===========  ========  ========  ========  ========
Unit                            Area (um2)  x span (um)  West      Channels  East      Band
                                                         (um2)     (um2)     (um2)     (um2)
==============================  ==========  ===========  ========  ========  ========  ========
Tree selector                   3,367.8     35 to 332    7.1       906.2     934.1     1,520.4
MV list builder                 2,547.6     260 to 311   0         1,872.4   312.7     362.5
Rate estimator                  956.1       84 to 234    0         323.9     0         632.1
Grid wrappers                   949.5       97 to 180    0         935.0     0         14.5
Current buffers                 687.2       24 to 54     73.9      613.2     0         0.2
Pixel lanes                     666.7       7 to 22      664.9     1.6       0         0.2
Configuration set active 0      555.4       126 to 193   0         190.4     0         364.9
Configuration set stream 0      485.6       136 to 186   0         172.5     0         313.1
Configuration set active 1      443.9       125 to 193   0         152.7     0         291.1
Configuration set stream 1      422.3       135 to 186   0         146.3     0         276.0
Header pipe to the east         263.4       107 to 227   0         207.9     0         55.5
Decision egress                 257.6       301 to 320   0         1.4       60.8      195.4
Candidate egress                253.2       224 to 240   0         11.8      0         241.4
Ingress control                 247.4       4 to 204     108.4     82.1      0         56.9
Taps                            191.3       24 to 325    19.2      107.1     29.2      35.8
Without a named neighbour       156.1       41 to 314    10.0      64.8      17.5      63.8
Spares                          138.2       24 to 319    12.1      69.6      15.7      40.7
Status pipe to the tree         135.0       14 to 35     119.0     11.4      0         4.7
List pipe to the front          134.3       242 to 257   0         0         0         134.3
Tree unit's own logic           131.9       223 to 267   0         64.7      0         67.1
All cells, fill aside           13,303.3                 1,014.5   6,134.2   1,370.1   4,784.5
==============================  ==========  ===========  ========  ========  ========  ========

The placer keeps each unit near the macros and pins that its nets reach,
not in the stretch that the sizing gave it. The pixel lanes fill the west
strip beside the ingress pins; the configuration sets sit in the band and
channels at x 125 to 193 um, between the columns whose units read them,
and not in the east strip that the sizing reserved for them; the tree
selector spreads over the whole width, with 45% of it in the band. The east
strip (29.57 um wide above the band, 2,663 um2) holds 1,370 um2: the tree
selector's decision end (934 um2), the MV list builder's east end beside
the above stores (313 um2) and part of the decision egress at the east pins
(61 um2), with taps and spares. By height its north third (y 83.1 to
113.1 um) is 20.8% full and the two thirds below 66 to 67%, which is the
nearly empty north-east corner of the placed density map: nothing that
reads a macro or a pin lies there, since the nearest column and the
decision pins are to the west and south.

13.3 Pins and clock
-------------------

The pins keep their edges, layers and order along each edge, spread by the
base's scripts. The table gives their spans beside the base's.

=============================  =====  ==================  ==================
Interface                      Edge   Base (um)           Low-row block (um)
=============================  =====  ==================  ==================
Ingress, 146 bits              west   1.260 to 112.668    1.788 to 113.196
Candidate egress, 66 bits      west   2.316 to 36.636     2.844 to 45.612
Decision egress, 66 bits       east   23.964 to 58.284    0.732 to 35.052
Control, scan and MBIST        south  8.988 to 269.100    11.628 to 330.972
Clock                          south  150.156             171.324
=============================  =====  ==================  ==================

The west pins take nearly the whole 114.21 um edge. The clock pin is placed
at the middle of the south edge, so that the tree reaches about 170 um each
way along the band. The clock tree is built as for the base.

13.4 Power grid
---------------

The grid keeps its pattern of section 7, with M1 and M2 rails, M5 straps
and the denser M5 straps over the macros, M6 straps, and M7 straps as the
supply pins. The pipe's M8 straps keep their 50 um pitch and the base's
offset, so only the rows at 19.1 and 69.1 um land on a die 114.21 um high,
and the top 44 um of every M7 strap is fed from below alone. Current runs
north on M7 and M5 only, since M6 runs west to east.

The block therefore has two more M7 strap pairs in every 10.8 um pitch, at
3.6 and 7.2 um from the core pairs, over the whole core width: 93 straps a
rail and 186 feed points a rail. The first floorplan's drop estimate, with
the memories at full access and the logic at the workload, decided it: the
base's grid gave 2.76%, one more pair 1.79%, two more over the macro columns
alone 1.59%, and two more over the whole core 1.26% (3.29%, 2.14%, 1.90% and
1.50% when scaled by the ratio of the base's sign-off to its own estimate).
The estimate at placement, 1.06%, matched the base's 1.08%, so the grid was
not strengthened again before routing. M7 is not a clock layer. The drop
at sign-off is given in section 13.6.

The offset of the pipe's M8 rows is part of this specification, since the
drop depends on it. A whole 50 um pitch lands the same rows. At other
offsets the sign-off drop check on the released layout gave 0.84% to 1.08%
at -10.8, +10.8 and +31.9 um, but 2.25% at -5.9 um, where the upper row
lies farthest south, and 2.19% with the row at 19.1 um lost (integration
notes at 16 lanes, section 12.4).

13.5 Trial placement and RTL
----------------------------

The crossings grow from about 270 to 330 um, so a trial placement at SS,
with scan flops, clock gates, OCV and uncertainty in, decides whether a
register pipe takes one more stage. A pipe short of 5% of the period (50 ps)
would take it in a patch of the block's own, applied after ECO 1's. Every
pipe that crosses the block, the self-test group pipes and the reset
pipeline kept at least +213.8 ps, and the worst func path was the
``cand_ready`` enable tree at +37.0 ps, so no patch is made. The block's RTL
is ECO 1's patched copy, settled at commit 73bca32, and the interval,
decision latency and list loop are release 1.2's (run record *Floorplan and
trial placement of the low-row derivative*).

13.6 Measured figures
---------------------

The block's first whole sign-off run gave the figures below beside the base
of release 1.2 (run ``signoff16_wide_first`` on the layout of commit
a63d8c7, whose route settings are those of run record *Global route of the
low-row derivative*). The base's figures are
those of section 12.5.

=======================================  ====================  ===============  ===============
Figure                                   Target                Base of 1.2      Low-row block
=======================================  ====================  ===============  ===============
Synthesized cells                        100,000               63,615           63,714
Registers                                none                  18,698           18,703
Placed cells, taps and fill aside        none                  79,617           80,487
SLVT share of placed cells               28%                   0%               0%
Utilization at placement                 54%                   54.77%           54.33%
Setup slack at SS, worst mode (ps)       0                     +57.2            +52.8
Hold slack at FF, worst mode (ps)        0                     +12.2            +11.4
Clock skew, SS (ps)                      none                  27.4             28.7
Clock insertion delay, SS (ps)           none                  271.9            248.0
Power at the workload (mW)               none                  113.4            112.5
Drop at sign-off, worst rail             2%                    1.60% (11.2 mV)  1.55% (10.9 mV)
Superblock interval (cycles)             3,400                 3,330            3,330
Decision latency (cycles)                96                    48               48
List loop (cycles)                       40                    8                8
Routing violations                       0, M1 to M7           0                0
=======================================  ====================  ===============  ===============

13.7 Outline goal
-----------------

With the RTL settled, the outline of section 13.1 is the goal that joins the
block's limits after this pass: a die of 342.63 x 114.21 um (39,131.77 um2)
around a core of 336.15 x 112.05 um, as ``die_area_um2`` at most 39,132
(run record *Outline of the low-row derivative*).
