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
plan (rows D6 and D7 in the sign-off configuration and the tests), and is
covered by the test or run named. The status column gives the
last result of that test or run, with the commit that gave it. Rows D1 to D5
come from the same review of the 16-lane derivative (specification, section
10), rows D6 and D7 from its closure, and rows E1 to E6 from the review of
the plan for release 1.2 (specification, section 11), rows F1 to F6
from the review of the plan for the 1.1 GHz grade (specification,
section 12), and rows G1 to G3 from the review of the plan for the low-row
derivative (specification, section 13).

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
   * - D1
     - The derivative's cell ceiling was planned at twice its estimate of
       about 64,000 cells, 128,000. A netlist of 100,001 to 128,000 cells
       would then pass the derivative's sign-off and still exceed the
       specification's limit of 100,000 cells.
     - serious
     - The derivative keeps the ceiling of 100,000 cells. Its limits name
       100,000 cells, and because the sign-off size check allows 1.5 times
       that figure, its sign-off configuration sets the ratio to 1.0. Its
       planned size is about 64,000 cells.
     - Sign-off size check of the derivative at a ratio of 1.0, and the first
       synthesis at 16 lanes with its count (specification, section 10.9).
     - passed: 63,452 cells counted, at most 100,000 (63,615 synthesized,
       buffers and ties included), run signoff_both
   * - D2
     - The derivative's drop was to be estimated from its power at the
       workload, at which the memories draw about 7.5 mW, while sign-off
       judges the drop with all 17 memories at full access (42.5 mW). With
       55 mW of 16-lane logic the estimate gives 1.36% and leaves the grid
       as it is, and the judged case gives about 2.12% and fails after
       routing. The plan also left out that every unit behind the lanes works
       twice as often at 16 lanes.
     - serious
     - The estimate before routing is the 16-lane logic power at the workload
       plus 42.5 mW for the memories at full access, and the grid is
       strengthened before routing when it reaches 1.8% (specification,
       section 10.8).
     - Drop estimate on the first placed derivative, in its run record, and
       the sign-off drop check of the routed derivative.
     - passed: estimate 1.63% before routing, so the grid was kept
       (run ir_estimate16); 1.54% at sign-off (run signoff16_first,
       951ad62)
   * - D3
     - Configuration beats between superblock ``n`` and the header of ``n+1``
       delay the list of ``n+1`` cycle for cycle, because the list needs the
       header. Nothing capped their number, so 34 register writes or more
       there break the 40-cycle list loop with the block working as
       designed.
     - minor
     - The specification states the limit, 33 register writes or 66 cycles
       of configuration beats at either lane count, and counts the loop for
       a superblock whose header is in before the first decision beat of the
       one before (section 10.5).
     - Specification, section 10.5, the workload run at 16 lanes (list
       loop), and the list-loop check with register writes before a header.
     - passed: list loop 8 cycles (sign-off bench at 16 lanes, 951ad62);
       40 cycles behind 33 writes, and 42 behind 34, which the check fails,
       at both lane counts (run list_loop)
   * - D4
     - Read as an ingress stop, the best-store wait at each candidate
       boundary (about five cycles with the registered read and compare)
       would take 11 x 5 = 55 of the 71 spare cycles at 16 lanes.
     - minor
     - The tree selector holds the wait. Its sequencer keeps one batch
       pending and issues the first read of a candidate once no write to that
       store is in flight. The ingress takes no signal from it, so
       ``in_ready`` never drops at a candidate boundary (specification,
       section 10.4).
     - Workload run at 16 lanes, interval at most 3,400 cycles, with the
       assertions ``batch_queue_no_overflow`` and
       ``best_store_single_access``.
     - passed: 3,330 cycles (sign-off bench at 16 lanes, 951ad62)
   * - D5
     - The released workload configures both streams before its first
       header, so its measured interval holds no configuration beat, while
       the plan counted configuration in the 71 spare cycles.
     - minor
     - Configuration comes once per frame and stream, and its cost is stated
       per frame: 111 beats and 894 cycles for a full configuration with the
       MV_COST table, 0.013% of a 4K frame. The 71 cycles hold only what
       steady streaming spends (specification, sections 10.2 and 10.6).
     - Specification, section 10.6, and the workload run at 16 lanes.
     - passed: 3,330 cycles (sign-off bench at 16 lanes, 951ad62)
   * - D6
     - The 8-lane sign-off configuration kept the size check's default ratio
       of 1.5, so a netlist of up to 150,000 cells would pass it, against
       the specification's limit of 100,000. Row D1 holds for both lane
       counts.
     - minor
     - The 8-lane sign-off configuration sets the ratio to 1.0, as the
       derivative's does. The released netlist does not change.
     - Sign-off size check at 8 lanes in the whole run of ``make signoff``.
     - passed: 62,222 cells counted, at most 100,000 (62,362 synthesized,
       buffers and ties included), whole sign-off run of ``make signoff``
       at eab8513 (run signoff16_release, section 4)
   * - D7
     - At 16 lanes the sign-off mutation draw left a stuck bit in the last
       lane's SUM row (survivor 17) that no run showed, because the engine
       cases reach an 8x8 SUM only through the variance flags and their
       thresholds lie far from every variance.
     - minor
     - The variance case sets frame thresholds and pixel content so that the
       best candidate's variance of each decided 16x16, 32x32 and 64x64
       lies just above or just below its low or high threshold, and each
       flag decides its square. Every lane carries differences of both signs
       with bit 6 of the magnitude set and clear, so a stuck SUM row bit in
       any lane moves a variance across its threshold. A case testbench
       replays it, since the released testbench runs a fixed list of cases.
     - Case testbench with the variance case at both lane counts, two seeds
       each, as an extra bench of both sign-off configurations and among the
       own checks, with the SUM row mutant and a changed record as its bad
       cases.
     - passed: the case passes at both lane counts and catches mutant 17
       with its first seed, 28 of 30 at 16 lanes (eab8513). The release
       count takes the design's own testbench alone and keeps it as a
       survivor, 27 of 30 (run signoff16_release)

   * - E1
     - ECO 1 first planned EDGE_VAR_OFF as bit 31 of FRAME_SIZE, which the
       locked configuration case writes set and reads back, expecting 0.
     - serious
     - CONTROL at 0x006, an address that no locked case writes or reads.
       Before the ECO it is unlisted and reads 0.
     - The seven locked cases on the patched RTL and on the ECO'd netlist.
     - passed: the patched top-level bench and the case bench at 16 lanes
       (``make CONFIG=ardrossan16eco1 eco-case-bench``); sign-off bench and
       gate simulation of ``ardrossan16eco1`` (run eco1_release)
   * - E2
     - At 4,320 rows, superblock row 67, the 64x64 square has ``has_rows``
       false and the last candidate wins it with its variance above the high
       threshold. Its flags bypass the best store, so a gate after the
       store's read register would leave the forced split in place.
     - serious
     - The gate stands at the partition decision's force and forbid inputs,
       qualified by the square's ``has_rows`` and ``has_cols`` and by the
       active bit of its superblock's parity.
     - Case ``edge_var``, which holds that square (candidate 11, forced
       split), and its bad case on the patched RTL without the gate.
     - passed: the square is decided horizontal with the bit set; without
       the gate ``edge_var`` fails at that record while the locked cases
       pass (``eco-case-bench-ungated``)
   * - E3
     - Spare flops run on the ungated clock. With only their D cones mapped
       they would load every cycle, so a later VAR_16 write would clear the
       shadow bit, and a write between superblocks would change the
       superblock still being decided.
     - serious
     - Each clock-gate enable of the new registers becomes a hold
       multiplexer on the spare flop's D, with Q from QN through a spare
       inverter where the logic needs it.
     - Sign-off equivalence of the ECO'd routed netlist with the patched
       RTL; the writes between superblocks in ``edge_var``.
     - passed: equivalence 6 of 6 with the five spare flops matched;
       both writes land before the first record of the superblock before
       them (run eco1_release)
   * - E4
     - Reconnecting spare pins alone changes no existing cell's input, so
       the change could not take effect.
     - serious
     - The patch moves the D pins of the four allowed-set registers of the
       partition decision and of bit 0 of the response register onto patch
       outputs, and the ECO lists each move.
     - Sign-off's frozen check with ``base_layers``; equivalence.
     - passed: 0 cells added, removed, moved or resized, 116 nets rerouted,
       five pins moved (run eco1_release)
   * - E5
     - Editing rtl/ and model/ for the ECO would break the rule that the
       frozen design's RTL and scripts stay as they are.
     - serious
     - The RTL, model, case generator and testbench changes are patches in
       eco/, applied by make to a copy under the ECO's build folder, which
       its synthesis and sign-off configuration read.
     - The base's synthesized netlist against release 1.1's hash;
       ``signoff lock`` on the unchanged tb/.
     - passed: ``make release-unchanged`` (base netlist equal to release
       1.1's, 8-lane netlist and DEF equal to release 1.0's); lock passes
   * - E6
     - A spare check of distance alone passes with an interior cluster
       removed, since its neighbours still reach every row point.
     - minor
     - The check also compares every cluster of the committed map, with its
       cells, against the DEF. Its bad case removes the cluster nearest a
       core corner.
     - ``make CONFIG=ardrossan16 spare-check`` and ``spare-check-bad``.
     - passed: farthest row point 18.7 um of 20, 86 clusters as mapped; the
       bad case, without corner cluster 08, fails on the map and on the reach
       (32.8 um)

   * - F1
     - A fallback fired only at 5% of the period (45.5 ps) short could never
       fire, since the base's paths are about 34 ps short at 909 ps and SLVT
       only speeds them up. A trial at -15 ps would have had no next step,
       and the variance paths (-30.8 ps) no remedy.
     - serious
     - The trial placement decides at 0 ps. Below it, each failing cone is
       shortened in a patch of the grade's own, lane stage 2 first and then
       the 16x16 variance partial products, with the interval and latencies
       in cycles unchanged.
     - The trial placement's worst paths in its record; the bench on the
       grade's RTL and netlist.
     - passed: first trial -82.3 ps in lane stage 2, which decided the
       grade's patch; second trial met, func +39.1 ps (run trial16_1100);
       bench 15 of 15 on the grade's RTL, gate simulation of its synthesized
       and routed netlists, setup +48.1 ps at SS in every mode (release run
       signoff16_1100_release, 71aae1e)
   * - F2
     - The base places at 54.77% with spares, and synthesis at 909 ps
       upsizes, so a 1% growth would place at about 55.3%, outside the
       floorplan check's tolerance. A die-area cap only bounds utilization
       from below.
     - serious
     - The grade's own outline from its own area, with the spare clusters
       of its grid counted as well as the taps, joining its limits at its
       RTL freeze.
     - ``make CONFIG=ardrossan16_1100 check-floorplan`` on the grade; the
       die-area goal after the freeze.
     - passed: the floorplan check holds the grade to its outline, 54.33%
       at placement against 54%, die 279.72 x 139.86 um (run trial16_1100,
       5e61643); the die-area goal, at most 39,122 um2, is in the grade's
       locked limits and the release run's goals check read 39,122
       (39,121.6 um2), SIGNOFF PASS (run signoff16_1100_release, 71aae1e)
   * - F3
     - ``cand_ready`` and ``dec_ready`` drive their output registers' load
       enables directly and ``mbist_fail`` comes from the collars' sticky
       bits, so not every port is registered at its pin. At 909 ps these
       keep 459, 509 and 509 ps less uncertainty.
     - minor
     - They are named in closure, and their slack is reported at the trial
       and at sign-off.
     - ``make CONFIG=ardrossan16_1100 trial-report``; the grade's sign-off
       timing and its record.
     - passed: trial cand_ready +39.1, dec_ready +69.0, mbist_fail
       +267.8 ps; routed func and mbist at SS +64.8, +73.0, +267.6 ps and
       hold at FF +20.3, +18.5, +44.0 ps; capture +152.7, +110.9, +302.5 ps
       and hold +21.3, +19.5, +43.0 ps; shift above +2,565 ps, hold as
       capture (``make port-paths``, whose bad case, a name that matches no
       net, fails; release run signoff16_1100_release, 71aae1e)
   * - F4
     - A hold rule for SLVT judged before the clock tree misses the hold
       slack that useful skew takes on the same cones.
     - minor
     - Hold is judged and mended after the tree, with its latencies in
       place, at SS and FF together.
     - Sign-off hold at FF in every mode.
     - passed: hold at FF +9.6 ps, worst of all modes, after the tree, on
       scan-chain links whose capture clock arrives 18 to 28 ps late
       (release run signoff16_1100_release, 71aae1e, ten worst paths of
       every mode in its record)
   * - F5
     - Denser straps would change supply pins and feed points kept from the
       base, and M6 straps could take clock tracks.
     - minor
     - The grade's own supply pins and feed points, stated in its
       integration notes; denser straps only where the drop estimate
       reaches 1.8%, keeping the clock's tracks on M5 and M6.
     - The sign-off drop check with its feed points; the drop estimate at
       placement.
     - passed: estimate 1.76% under 1.8%, so the grid was kept
       (run ir_estimate16_1100); sign-off drop 1.68% VDD and 1.66% VSS with
       78 feed points a rail, the same in the release run
       (signoff16_1100_release, 71aae1e); supply pins at the base's x
       positions and feed points at its coordinates, stated with the drop
       left for the pipe (0.32%) in the integration notes at 16 lanes,
       section 11.4
   * - F6
     - Release 1.1's layout is superseded and rebuilt only from its commit.
     - minor
     - Hashes of release 1.0's 8-lane netlist and final DEF, release 1.1's
       16-lane netlist and release 1.2's final DEFs of the base and of the
       ECO'd block, checked by ``make release-unchanged``, with its bad
       case.
     - ``make release-unchanged`` in the clean-checkout ``make signoff``.
     - passed: ``make release-unchanged`` gave all five hashes in the
       clean-clone ``make signoff`` of eff1964, which signed off every block
       with its own checks (run signoff16_1100_first, section 6), and
       ``release-unchanged-bad`` rejected a changed DEF there; at the
       release commit of 1.3 (6ba4acf) the clean-clone ``make signoff``
       held all seven hashes, release 1.3's grade netlist and final DEF
       among them, and rejected the changed DEF (run signoff_release13_clean,
       release record of 1.3, section 10)
   * - G1
     - The pipe's 50 um M8 rows at the base's offset land at 19.1 and
       69.1 um on a die 114 um high, so the top 44 um of every M7 strap,
       over the macro stacks, is fed from below only and drops about three
       times as much as the base's worst span. Denser M6, first planned,
       carries no current north.
     - serious
     - The block is designed for the two landing rows: M7 made denser from
       the first grid as far as the first floorplan's drop estimate shows,
       and again before routing if the estimate at placement reaches 1.8%.
       The sign-off drop check is fed at the two rows.
     - Drop estimates on the first floorplan and at placement in the
       block's trial record; the sign-off drop check with the 186 feed
       points a rail; the feed points in the specification, section 13.4.
     - passed: floorplan estimate 2.76% with the base's grid, 1.26% with
       two more M7 pairs per pitch over the core; 1.06% at placement, so no
       second strengthening; sign-off 1.55% (10.9 mV) on the worst rail
       (runs trial16_wide at 73bca32 and signoff16_wide_first at a63d8c7);
       release run signoff16_wide_release (137d5ba): 1.554% on VDD and
       1.493% on VSS, 0.45% left for the pipe, the 186 feed points a rail
       held to the layout by the own check feed-points-check. The same
       layout fed at other rows passes at offsets +10.8, +31.9 and -10.8
       um (0.84 to 1.08%) and fails at -5.9 um (2.25%) or with one row
       lost (2.19%), runs feed_shift_*; the pipe keeps the base's offset,
       as the specification fixes it
   * - G2
     - The south band keeps a third of the rows and must carry about
       4,000 um2 of cells at 54%, but the plan gave it only the crossing
       pipes and the tree selector's share. Channels sized for their units
       alone would need 175 um against the 156 um beside the columns.
     - serious
     - Each unit gets its channel and the stretch of band below it. A
       channel is sized only for what its stretch of band cannot hold at
       54%. The floorplan check holds the columns, channels and strips to
       the plan and the core width.
     - Floorplan check on the placed block (aspect, columns flush north,
       channel and strip widths against the plan, utilization, keep-outs),
       with a bad case for each new rule; the placed density map in the
       trial record.
     - passed: channels 11.4, 24.3, 24.3, 12.4 and 31.7 um, strips 21.2 and
       29.6 um, each within 0.41 um of the plan; utilization 54.33%; band
       at 54.1% and the rest at 54.4% of their free area; bad cases fail
       on each new rule (run trial16_wide, 73bca32). The placer does not
       keep units to their stretches, and a region for the configuration
       sets failed at global route (run route16_wide). On the released
       placement the band holds 4,785 um2 of cells, the channels 6,134,
       the west strip 1,015 and the east strip 1,370, whose north third is
       20.8% full (specification, section 13.2; run signoff16_wide_release,
       ``make unit-placement``); the block signs off with +52.8 ps of setup
       at SS and no routing violation
   * - G3
     - A core of 336 x 112 um with the base's margins gives a die of
       340 x 114 um, 2.98 to 1, which fails a one-row aspect check on the
       outline that the integrator receives.
     - minor
     - Margins of 3.24 um east and west and 1.08 um north and south keep
       the die at three to one; the aspect is checked on the die.
     - The floorplan check's aspect rule on die and core, within one row,
       with its bad case; the outline table of specification section 13.1.
     - passed: die 342.63 x 114.21 um and core 336.15 x 112.05 um, both
       3.00 to 1; the bad case at 2.90 to 1 fails (run trial16_wide,
       73bca32); the release run's goals check holds the die area to the
       outline goal, 39,131.77 against at most 39,132 um2 (run
       signoff16_wide_release, 137d5ba)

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
