.. ============================================================================
.. design_review.rst
.. Review findings of the plan and their coverage
.. ============================================================================

=============================
Ardrossan-MD design review
=============================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below was shown with a failing case, fixed in the
plan, and is covered by the test or run named. The status column gives the
last result of that test or run, with the commit that gave it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 20 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A configuration packet for the next frame arrives between the last
       superblock of a frame and the first of the next, while the last one's
       tail and decision still run, which then use the new values.
     - serious
     - Shadow set per stream, active set per superblock parity, copied at the
       header.
     - Bench run ``test=config`` against the model.
     - passed (abc436d)
   * - R2
     - A ready input registered at its pin is seen a cycle late, so a record
       is taken twice or lost.
     - serious
     - ``cand_ready`` and ``dec_ready`` load the output registers directly.
     - Bench runs ``test=stalls`` with random ready on both egresses.
     - passed (abc436d)
   * - R3
     - At 16 lanes the tail updates of one candidate overlap the first reads
       of the next on one single-port best store.
     - serious
     - The first read of a candidate waits for the last write to that store;
       32x32 and 64x64 accumulators are kept per candidate parity.
     - Assertion ``best_store_single_access`` in the tree selector, and the
       workload run against the model at 16 lanes.
     - passed, assertion held in every run in the four-state simulator (abc436d)
   * - R4
     - Static test pins registered and stitched into chains lose shift or the
       bypass select.
     - serious
     - The three static pins drive buffer trees straight to their loads.
     - Scan shift simulation of every chain on the routed netlist; capture
       mode timed with ``test_mode`` at 1.
     - passed: scan flush of all 12 chains on the routed netlist, capture timed by sign-off (713ebce)
   * - R5
     - In the last superblock row of an 8K or 4K frame the plan could send a
       partition that VP9 cannot code.
     - serious
     - The tree selector masks partitions by the frame edge and sends no
       record for a block wholly outside.
     - Bench run ``test=edges`` (rows at 4,320 and 2,160 lines, a right edge)
       against the model.
     - passed (abc436d)
   * - R6
     - At 12 lanes a beat's rows split across cycles, which the per-8x8
       reduction cannot do.
     - minor
     - LANES is 8 or 16.
     - First synthesis at 16 lanes and the choice recorded in the runs.
     - done: 62,492 cells at 16 lanes, 60,956 at 8, LANES = 8
   * - R7
     - Ten macro columns leave too little width for channels of 14 um, which
       short rows need for taps.
     - serious
     - Taps placed by script in every row segment, channels sized from their
       wrappers, logic in the south band.
     - Floorplan check and the early tap check on the placed design.
     - passed: floorplan check and sign-off taps and placement (713ebce)
   * - R8
     - Sizing the outline to exactly 54% leaves no room for taps and hold
       buffers, and the stage of the count was not stated.
     - minor
     - 54% is counted after scan insertion, taps included, before the clock
       tree; later growth is reported.
     - Utilization in the runs table at placement and after routing.
     - reported: 54.47% placed, 59.93% after routing, routed clean (713ebce)

2 Later cases
=============

Later readings of the plan raised the cases below. Each is settled in the
specification, and the status names the test that shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 20 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L1
     - The partition context of a block inside the superblock had no stated
       source, and two readings give different trees.
     - serious
     - Every block takes its partition context from the superblock's outer
       neighbours (above row and left column), as the MV list does, so the
       bottom-up decision has no inner dependency.
     - Bench runs ``test=workload`` and ``test=edges`` against the model,
       with non-zero partition costs in every context.
     - passed (abc436d)
   * - L2
     - At the bottom of a 2,160-line frame the plan forbade partitions whose
       lower half still starts inside the frame.
     - serious
     - A limit applies only when the lower or right half starts outside the
       frame; outside 8x8 blocks count as zero and wholly outside parts cost
       nothing.
     - Bench run ``test=edges`` (superblock row 33 of a 2,160-line frame).
     - passed (abc436d)
   * - L3
     - MBIST started from a mode pin whose change is never timed.
     - serious
     - ``mbist_en`` changes only in reset; the self-test starts at the release
       of the internal reset, and leaving it takes another reset.
     - Bench runs ``test=mbist`` and ``test=mbist_fault``.
     - passed (abc436d)
   * - L4
     - The plan reads a superblock's above row at its header. In a frame one
       superblock wide the superblock above is the previous one of the same
       stream, whose write-back comes after that header, so the list would
       see the row before it.
     - serious
     - A list always sees the previous superblock's write-back: the above
       row is taken from the write-back when the two meet.
     - Bench run ``test=edges`` (a 64-pixel-wide frame of three superblock
       rows) against the model, and the model's own test of that case.
     - passed (abc436d)
