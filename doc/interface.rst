.. ============================================================================
.. interface.rst
.. Ports, packets, registers and reset behaviour
.. ============================================================================

==========================
Ardrossan-MD interface
==========================

1 Overview
==========

Ardrossan-MD takes superblocks of one or two interleaved VP9 streams on its
west ingress and answers with decision records on the east egress and reference
MV lists on the west candidate egress. Every port is synchronous to ``clk``.
This document gives all that is seen at the ports, and is the basis of the
testbench and of the reference model.

2 Ports
=======

The block has the ports below. Widths are in bits, and each port sits on the
edge named.

================  ====  =====  ======  ====================================================
Port              Dir   Width  Edge    Function
================  ====  =====  ======  ====================================================
``clk``           in    1      south   Clock, 1.0 GHz
``rst_n``         in    1      south   Synchronous reset, active low
``in_data``       in    128    west    Ingress beat
``in_side``       in    16     west    Ingress sideband
``in_valid``      in    1      west    Ingress beat offered
``in_ready``      out   1      west    Ingress beat taken when ``in_valid`` is also high
``cand_data``     out   64     west    MV list and reply beats
``cand_valid``    out   1      west    Candidate beat offered
``cand_ready``    in    1      west    Candidate beat taken when ``cand_valid`` is also high
``dec_data``      out   64     east    Decision record
``dec_valid``     out   1      east    Record offered
``dec_ready``     in    1      east    Record taken when ``dec_valid`` is also high
``scan_en``       in    1      south   Scan shift enable, static in a mode
``test_mode``     in    1      south   Scan test mode, changed only in reset
``mbist_en``      in    1      south   Memory self-test mode, changed only in reset
``scan_in``       in    12     south   Scan chain inputs
``scan_out``      out   12     south   Scan chain outputs
``mbist_done``    out   1      south   Self-test finished
``mbist_fail``    out   17     south   Self-test failure, one bit a memory
================  ====  =====  ======  ====================================================

A beat moves on a rising edge of ``clk`` at which valid and ready are both
high. A source holds valid and data stable until its beat moves. The block
holds ``cand_valid`` and ``dec_valid``, and their data, in the same way. The
block may lower ``in_ready`` in any cycle. Every input is registered at its
pin, except ``cand_ready`` and ``dec_ready``, which load the output registers
directly, and the three static pins. Every output comes straight from a
register.

3 Ingress
=========

3.1 Sideband
------------

The sideband word gives each beat its kind, as the next table shows.

=========  ==========================================================
Bits       Field
=========  ==========================================================
[1:0]      Kind: 0 pixels, 1 header, 2 configuration write,
           3 configuration read
[2]        Stream, 0 or 1 (headers and configuration beats)
[7:3]      Reserved, ignored
[15:8]     Tag, returned in the reply to a configuration read
=========  ==========================================================

A superblock is a header followed by exactly 3,328 pixel beats. While a
superblock is in progress every beat is taken as a pixel beat and the sideband
is ignored. Between superblocks the ingress takes headers and configuration
beats. A pixel beat offered between superblocks is taken and dropped.

3.2 Header
----------

The header carries the position of the superblock and the three motion vectors
of the upstream search, in the fields below. Motion vectors are two's
complement in 1/8 pel and must lie in -16,383 to 16,383. The superblock's left
edge ``x0`` and top edge ``y0`` (64 times its column and row) must be less than
``width + 2,064`` and ``height + 2,064``, so that the clamp limits of the list
stay in 15 bits, and its above-row store columns (specification, section 2.6)
must lie below 1,024. The flags of bits [114:112] are used as given, at any
position.

=========  ==========================================================
Bits       Field
=========  ==========================================================
[15:0]     NEWMV row of LAST
[31:16]    NEWMV column of LAST
[47:32]    NEWMV row of GOLDEN
[63:48]    NEWMV column of GOLDEN
[79:64]    NEWMV row of ALTREF
[95:80]    NEWMV column of ALTREF
[102:96]   Superblock column (the left edge is at 64 times this)
[110:104]  Superblock row (the top edge is at 64 times this)
[112]      First superblock of a frame
[113]      First superblock of a superblock row
[114]      First superblock of a tile column in this row
other      Reserved, write 0
=========  ==========================================================

A superblock may therefore lie wholly outside its frame, to the right of it
(``x0 >= width``) or below it (``y0 >= height``). It is taken like any other
superblock: its 3,328 pixel beats are taken, its list packet is sent, and it
has no decision record. The clamp of its list follows the specification's
section 2.5 as written, so past ``width + 16`` the upper column limit
``8 * (width - x0 + 16)`` is negative and even a zero column is clamped to it
(likewise for rows). Its write-back leaves the entries that it writes
undefined: the left column and above-left entry of its stream, and the
above-row entries at its columns, which for stream 0 beyond column 59 belong
to stream 1. Any superblock also leaves undefined its entries at 8x8 positions
outside the frame. A later superblock may take such an entry as available only
after a superblock inside the frame has written it again.

3.3 Pixel beats
---------------

The 3,328 pixel beats form 13 blocks of 256 beats: the current pixels, then the
twelve candidates of section 6 in index order. Beat ``b`` of a block holds rows
``2q`` and ``2q+1`` of 8x8 block ``k``, where ``k = b >> 2`` and ``q = b & 3``.
Pixel ``c`` (0 to 7) of row ``r`` (0 for the upper row) occupies bits
``64r + 8c + 7`` down to ``64r + 8c`` as an unsigned byte. The 64 blocks of a
superblock arrive in Z order. With ``k = {y2, x2, y1, x1, y0, x0}``, the block's
column inside the superblock is ``{x2, x1, x0}`` and its row ``{y2, y1, y0}``,
so that every 16x16 block is complete after 16 beats.

3.4 Configuration beats
-----------------------

A configuration write carries its address in ``in_data[9:0]`` and its data in
``in_data[63:32]``, and has no reply. A configuration read carries its address
in ``in_data[9:0]`` and its tag in the sideband, and is answered by one reply
beat on the candidate egress. Other bits of the beat are ignored. After a read
the ingress takes no further beat until the reply has been queued for the
candidate egress. With ``cand_ready`` low the candidate egress holds two
replies, or one behind a waiting list packet, and the next read then holds the
ingress until a beat leaves.

4 Registers
===========

Each stream has its own copy of the registers below, selected by the stream bit
of the configuration beat. Writes go to the stream's shadow set, and reads
return it. Unlisted bits read as 0 and are not stored. Unlisted addresses
ignore writes and read as 0.

=================  ==========  ===================================================  ==================
Address            Name        Fields                                               Reset
=================  ==========  ===================================================  ==================
0x000              FRAME_SIZE  [12:0] width, [28:16] height, in pixels               3,840 by 2,160
0x001              LAMBDA      [11:0] lambda, 4 fractional bits                      0
0x002              VAR_16      [15:0] low, [31:16] high variance threshold           high 0xFFFF
0x003              VAR_32      As VAR_16, for 32x32 blocks                           high 0xFFFF
0x004              VAR_64      As VAR_16, for 64x64 blocks                           high 0xFFFF
0x006              CONTROL     [0] EDGE_VAR_OFF, from ECO 1 (section 4.1)            0
0x010 + 4s + ctx   PART_COST   Bytes for none, horizontal, vertical, split           0
0x020 + ctx        MODE_COST   Bytes for ZERO, NEW, NEAREST, NEAR                    0
0x028 + ctx        REF_COST    Bytes for LAST, GOLDEN, ALTREF                        0
0x100 + 64c + n    MV_COST     [11:0] cost of bin ``n`` of component ``c``           not reset
0x3FF              IDENT       Read only, 0x41524431                                 constant
=================  ==========  ===================================================  ==================

In PART_COST, ``s`` is 0 for 16x16, 1 for 32x32 and 2 for 64x64 blocks, and the
partition context ``ctx`` runs from 0 to 3. MODE_COST has seven mode contexts
and REF_COST three reference contexts. In PART_COST, MODE_COST and REF_COST,
byte ``i`` (bits ``8i+7`` to ``8i``) holds the cost of code ``i`` of section 5.2,
and byte 3 of PART_COST the cost of split. In MV_COST, component 0 is the row
and 1 the column. ``n`` runs to 63, and words 42 to 63 are stored and read back
but never used. Frame width and height must be multiples of 8 and at least 64.

A header copies its stream's shadow set into the active set of the
superblock's parity, which is the count of headers since reset, modulo 2. Every
unit works on a superblock with the active set of its parity, so a write made
between two superblocks applies from the next header of that stream, and a
superblock still being decided keeps its own values.

4.1 CONTROL
-----------

CONTROL is present from ECO 1 of the 16-lane block (``ardrossan16eco1``,
release 1.2). It is shadowed, copied into the active set by the header and read
back like the registers above. With EDGE_VAR_OFF set in a superblock's active
set, the variance flags do not narrow the partitions of a square whose edge set
the frame limits (specification, section 2.4), so such a square is decided by
cost among its edge set. With the bit clear the block behaves as without ECO 1.

In every earlier layout, release 1.1's and the 8-lane block's, 0x006 is an
unlisted address: a write is ignored and a read returns 0. Software tells the
two apart by writing 1 to EDGE_VAR_OFF of a stream and reading it back, which
returns 1 only with ECO 1. The write then applies from the stream's next header,
as any other.

MV_COST is one table in memory with no shadow. Its entries for a superblock
are read after that superblock's header and before its second candidate
starts, and configuration arrives only between superblocks. A write therefore
applies from the next header of its stream.

5 Egress packets
================

5.1 Candidate egress
--------------------

Every candidate beat names its type in ``cand_data[63:60]``. A reply is one
beat, laid out as follows.

=========  ==========================================================
Bits       Field
=========  ==========================================================
[63:60]    0x2
[59]       Stream
[58:51]    Tag
[50:41]    Address
[40:32]    0
[31:0]     Register data
=========  ==========================================================

An MV list packet is four beats for one superblock: a head beat and one beat a
reference, LAST, GOLDEN and ALTREF in that order.

=========  ================================  ================================
Bits       Head beat                         Reference beat ``r``
=========  ================================  ================================
[63:60]    0x1                               0x4 + ``r``
[59]       Stream                            NEAREST row [59:45]
[58:52]    Superblock row                    NEAREST column [44:30]
[51:45]    Superblock column                 NEAR row [29:15]
[44:42]    Mode context                      NEAR column [14:0]
[41:40]    Reference context
[39:0]     0
=========  ================================  ================================

Motion vectors in a list are 15-bit two's complement. Packets are never
interleaved, and leave in the order of the ingress beats that caused them: a
reply at its read, and a list packet at its superblock's header.

5.2 Decision egress
-------------------

Each decision record describes one prediction block, as the next table gives.

=========  ==========================================================
Bits       Field
=========  ==========================================================
[63]       Last record of the superblock
[62]       Stream
[61:59]    8x8 row of the prediction block's top-left corner
[58:56]    8x8 column of the same
[55:54]    Size of the partitioned square: 0 64x64, 1 32x32, 2 16x16,
           3 8x8
[53:52]    Partition of that square: 0 none, 1 horizontal, 2 vertical
[51:50]    Reference: 0 LAST, 1 GOLDEN, 2 ALTREF
[49:48]    Mode: 0 ZERO, 1 NEW, 2 NEAREST, 3 NEAR
[47:33]    MV row, 15-bit two's complement
[32:18]    MV column
[17:0]     Cost of the prediction block, saturated at 262,143
=========  ==========================================================

Records follow the chosen tree depth first, squares in Z order, horizontal
halves top first and vertical halves left first. A prediction block wholly
outside the frame has no record. The motion vector of a record is zero for
ZERO, the header's NEWMV for NEW, and the superblock's own list entry for
NEAREST and NEAR.

6 Candidates
============

The twelve candidates of a superblock arrive in the order below.

=======  =====  =====  ======  ======  ======  ======  =======  =====  =======  ======  =======  ======
Index    0      1      2       3       4       5       6        7      8        9       10       11
=======  =====  =====  ======  ======  ======  ======  =======  =====  =======  ======  =======  ======
Mode     ZERO   NEW    ZERO    NEW     ZERO    NEW     NEAREST  NEAR   NEAREST  NEAR    NEAREST  NEAR
Ref      LAST   LAST   GOLDEN  GOLDEN  ALTREF  ALTREF  LAST     LAST   GOLDEN   GOLDEN  ALTREF   ALTREF
=======  =====  =====  ======  ======  ======  ======  =======  =====  =======  ======  =======  ======

7 Ordering and shared resources
===============================

The cases in which two requests meet on one address or resource have the
outcomes below.

===================================  ======================================================
Case                                 Outcome
===================================  ======================================================
Best stores at a candidate boundary  The first read of a candidate waits for the last write
                                     of the previous one to the same store. No store is
                                     read and written in one cycle.
Above-row write-back against the     A superblock's list always sees the bottom row that the
next superblock's read               previous superblock wrote back, also when that
                                     superblock sits directly above (a frame one superblock
                                     wide). The one word that a write-back overwrites and
                                     that the next superblock of the stream still needs (its
                                     above-left) is kept in a register first.
Configuration against a superblock   A write goes to the shadow set and reaches a superblock
in flight                            only through its header, so no superblock in flight
                                     changes its parameters.
MV_COST writes                       Apply from the next header of the stream.
Reply and list packet                Leave in the order of the ingress beats that caused
                                     them.
Decision egress held off             The decision egress holds five records of a
                                     superblock. The ingress stops before the second
                                     candidate of the next superblock until the last record
                                     has been read from the best store.
Candidate egress held off            A list packet waits whole. The list of a superblock is
                                     not built while the packet of the superblock before it
                                     is still waiting, and the ingress then stops before
                                     that superblock's second candidate.
===================================  ======================================================

8 Reset
=======

``rst_n`` is registered at its pin and reaches the logic through a register
pipeline of three stages in all. Call E0 the first rising edge at which
``rst_n`` is sampled low. The logic is in reset from edge E3, so ``in_ready``,
``cand_valid`` and ``dec_valid`` are low from E3 on, and stay low while the
block is in reset: no port takes or offers a beat. Beats taken between E0 and
E3 are dropped with the rest of the traffic. A reset in mid-traffic drops
every superblock in flight and any beat offered at the egresses. The
configuration registers return to their reset values. The memories keep their
contents, so after a reset each stream must start again at a frame start.

Call R0 the first rising edge at which ``rst_n`` is sampled high again. The
logic leaves reset at edge R3 and ``in_ready`` rises at edge R3, so a beat
offered from the first cycle after reset is taken at edge R4. The block is
between superblocks after reset, so that beat is taken as one between
superblocks (section 3.1). ``rst_n`` must stay low for at least four cycles.

9 Memory self-test
==================

``mbist_en`` may change only while ``rst_n`` is low, and must be stable for at
least one cycle before ``rst_n`` rises. With ``mbist_en`` high the self-test
starts when reset ends, and the functional logic stays in reset, so no port
takes or offers a beat. Every memory runs March C- (ten operations a word) at
once. ``mbist_done`` rises when the run is over and stays high, and
``mbist_fail`` then holds one sticky bit a memory, in the order of the
integration notes. ``mbist_done`` rises at edge R2571, with the edges named as
in section 8. A reset during the run, with ``mbist_en`` held high, clears
``mbist_done`` and ``mbist_fail`` from edge E3 and starts the run again when
it ends, so ``mbist_done`` rises at edge R2571 of that reset. Leaving the
self-test takes another reset with ``mbist_en`` low. With ``mbist_en`` low
both are 0 from edge E3.

10 Scan and capture
===================

10.1 Modes
----------

The static pins select the mode, as the table gives. ``test_mode``, like
``mbist_en``, may change only while ``rst_n`` is low and must be stable for at
least one cycle before ``rst_n`` rises, so the capture mode is entered and
left through a reset (section 8). ``scan_en`` is high in the shift mode alone
and may change without a reset, as a scan test needs. Section 10.3 gives the
capture mode as entered through a reset and held.

==========  ===========  =============  ============
Mode        ``scan_en``  ``test_mode``  ``mbist_en``
==========  ===========  =============  ============
Functional  0            0              0
Self-test   0            0              1
Capture     0            1              0
Shift       1            1              0
==========  ===========  =============  ============

``scan_out`` is specified in the shift mode alone.

10.2 Shift
----------

Twelve chains run from ``scan_in[i]`` to ``scan_out[i]``. The scan flops have
only an inverted output, so each flop stores the inverse of the bit shifted
into it, and a chain inverts its data when its length is odd. The chain
lengths are in the integration notes.

10.3 Capture
------------

With ``test_mode`` high each memory's read register takes, in place of the
memory's output, a bypass register that loads a fold of the memory's inputs in
every cycle. Bit ``i`` of the fold is bit ``i`` of the write data XOR bit
``i mod 10`` of the control word ``{we, ce, address[7:0]}``, so a read returns
the fold of the inputs of its own read cycle and no memory content reaches a
flop. The memories are still written as in the functional mode.

The ports then behave as in the functional mode, with these exceptions:

* A read of MV_COST returns the fold of the table's inputs. During that read
  the table's write data holds bits [43:32] of the read beat (``D`` below),
  and its address is ``A = {stream, address[6:0]}``, so the reply data is
  ``D[7:0] ^ A``, then ``D[8] ^ 1``, ``D[9]``, ``D[10] ^ A[0]`` and
  ``D[11] ^ A[1]`` in bits [11:8], and 0 in bits [31:12]. Every other
  configuration read is exact, because the registers are flops.
* The list packet of a header that starts a frame is exact, because it reads
  no neighbour entry: the vectors are zero before the clamp and both contexts
  are 0. For any other header only the head beat's type, stream, row and column
  are specified. Its contexts and vectors are not, because they come from the
  above-row store and from neighbour entries written in capture mode.
* The records of a superblock keep their framing. They carry the header's
  stream, follow a partition tree in the order of section 5.2 that covers the
  superblock's 8x8 blocks inside the frame, and the last one has bit 63 set.
  The tree and bits [51:0] of every record (reference, mode, motion vector,
  cost) are not specified, and may hold values that the functional mode never
  gives (such as reference 3). They rest on reads of
  the current buffers, grid banks and best stores, whose folds take write data
  left in the request registers by earlier accesses, so their values follow
  the block's internal schedule cycle by cycle.
* ``mbist_done`` and ``mbist_fail`` stay 0.

The records do not depend on the superblock's parity or on what any memory
holds. Three consecutive superblocks R, S and T of one stream therefore give S
and T the same records when all of the following hold:

* R, S and T start a frame, carry the same header and pixel beats, and use
  the same active configuration.
* Each follows the superblock before it after the same beats (none, when they
  are sent back to back).
* The ingress and egress timing of R and S repeats for S and T.

The neighbour entries written back in capture mode are undefined, so after
leaving capture mode each stream starts at a frame start, as after any reset.
