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
     - Scan shift and scan capture simulation of every chain on the routed
       netlist; capture mode timed with ``test_mode`` at 1.
     - passed: scan flush of all 12 chains and scan capture through all 17
       collars on the routed netlist, capture timed by sign-off (run
       ``signoff_release``)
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
   * - C1
     - Capture mode (``test_mode`` 1, ``scan_en`` 0) is a mode of the
       specification and of the constraints and can be reached at the ports,
       but the interface did not say what the ports show in it and no bench
       run entered it. A stuck bit in the bypass fold of grid bank set 1,
       quadrant 3, changed records in that mode and passed every run.
     - serious
     - The interface gives capture mode (section 10.3): ``test_mode`` changes
       only in reset, register reads are exact, an MV_COST read returns the
       fold of the read beat's data field and the table address, the list of
       a frame-start header is exact, records keep their framing and cover
       the superblock, and a superblock that repeats a like one after a like
       one repeats its records. The tree and record fields are stated as
       unspecified, with the reason. The model follows it.
     - Bench run ``test=config``: the capture case (four equal frame-start
       superblocks, ``VAR_16`` high between two 16x16 variances 2^27 apart)
       entered and left through reset, then the config case again.
     - passed, and the grid-bank fold mutant is caught by ``test=config``
       (measured with signoff ``--only bench`` and ``--only mutants`` on the
       working tree of 0e2bc54: 28 of 30 caught)
   * - C2
     - Four mutants passed the bench: the current buffer's read request
       resetting to 1, the part builder's stage-2 clock-gate enable stuck at
       1, the first stage of the west MBIST pipeline loading in reset, and
       the sign bit of the list's upper column limit stuck at 0. No run reset
       the block after a finished superblock with nothing in flight, reset a
       self-test run, or sent a superblock beyond the frame edge, which the
       interface did not forbid.
     - minor
     - The reset run resets again once every record is out and replays its
       case from the first cycle after the reset. The self-test runs reset in
       mid-run and end with an identity read in the first cycle after the
       reset that leaves the self-test. The interface gives the reach of a
       superblock beyond the right or bottom edge, its clamp, its lack of
       records and its undefined write-back, and the edges case sends one.
       The stage-2 enable reloads values that its inputs still hold, and the
       MBIST stage is cleared on the second cycle of any reset, which lasts at
       least four, so no legal input shows either at a port.
     - Bench runs ``test=reset``, ``test=edges`` and the self-test runs; the
       two mutants that no input reaches are left to equivalence proofs.
     - passed; the read request and clamp mutants are caught by ``test=reset``
       and ``test=edges``, the stage-2 enable and MBIST stage survive
       (measured with signoff ``--only bench`` and ``--only mutants`` on the
       working tree of 0e2bc54)
   * - C3
     - Two mutants pass every run: the part builder's stage-2 clock-gate
       enable stuck at 1, and the first stage of the west MBIST pipeline
       loading in reset. Neither shows at a port under any legal input found
       (row C2).
     - minor
     - None in the design. Each was taken to a sequential equivalence proof
       from reset at the ports and macro pins, with the reset and MBIST
       inputs as the interface allows. Both proofs ended without an answer
       at 1,377 s and 1,420 s, which is no proof, so both stay survivors.
       The mutant bar is met without them.
     - ``make mutant-proofs`` (run ``mutant_proofs``), whose bad case, the
       clamp mutant, is seen to fail at ``cand_data``.
     - open: 28 of 30 caught (bar 26), both survivors unproved
   * - H1
     - The hand-off constraints sourced a procedure of the sign-off command
       by its absolute path to find the clock arrival that the port budgets
       count from, so an integrator with only the views and the kit could
       not read them.
     - serious
     - Each mode's SDC is written with every number in place. It names the
       register nearest the mean arrival for each corner, with that
       register's early, late and mean arrival, and selects it by the Tcl
       variable ``corner``. The SPEF is extracted as sign-off extracts it.
     - ``make handoff-sdc-check``: each mode at each corner in a fresh
       timing session with the kit's Liberty, the macros' views, the
       hand-off netlist and SPEF, against sign-off's slack at every endpoint
       within 1 ps. Its bad case tightens one budget by 20 ps.
     - passed, every endpoint within 0.000 ps; the bad case fails on those
       65 outputs alone (run ``handoff_sdc``)
   * - H2
     - The timing model at SS showed ``in_side[9]`` hold at -7 ps, which
       sign-off, with the ports' driving cell, does not see.
     - minor
     - The model takes no notice of driving cells, so the views cannot be
       built with sign-off's driver. The views are now written from the
       sign-off parasitics (the router's own extraction gave 8% more
       capacitance), each states its conditions, and the integration notes
       give the figures with the driver in place and the hold of the
       ``in_side`` inputs that the views read up to 11.2 ps better than flat
       timing.
     - ``make handoff-views-check``: each view in a wrapper with the driver
       at every input and the budgets from the stated arrivals. Its bad case
       sets the SS arrival to 0.
     - passed, no negative slack at any corner, ``in_side[9]`` hold +75.7 ps
       at SS; the bad case fails on 156 ports (run ``handoff_sdc``)
   * - H3
     - The GDS keeps the fakeram macros as black boxes, and nothing told the
       integrator which cells to merge or showed that the GDS matched the
       abstract and the group map.
     - minor
     - The integration notes name the three memory cells, the top cell and
       the layers. A script reads the GDS and checks its top cell, its pin
       labels against the LEF abstract, and the macro references against
       the DEF and the MBIST group map.
     - ``make gds-check``, within ``make handoff``. Its bad cases rename one
       pin label and give one memory the wrong macro in a copy of the map.
     - passed, 327 labels and 17 macros; both bad cases fail on their own
       fault (layout of the release run)
