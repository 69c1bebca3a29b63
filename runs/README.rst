Runs
====

One row for each run of the flow that decided something, failed ones included. Figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 28 ps setup uncertainty, with ideal clocks before the clock
tree. Overflow is the global route's, in tracks. A record of the cause and the fix stands beside the table
for each run that changed the design or the flow.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - P1
     - lane, 55.6 x 104 um
     - 4a30b13
     - placement
     - +12.2
     - 0
     - not repaired
     - trial: 3.2% of the die above capacity
     - not run
     - 2,070
     - `partition outline <partition-outline.rst>`__
   * - P1t
     - lane, 40.7 um wide (52% by area)
     - 4a30b13, trial settings
     - global route
     - not judged
     - not judged
     - not judged
     - 35% of the die above capacity, 361% at the banks
     - not run
     - 2,070
     - `partition outline <partition-outline.rst>`__
   * - G1
     - gearbox, 72.2 x 104 um
     - 4a30b13
     - placement
     - +67.8
     - 0
     - not repaired
     - trial: 0.7% of the die above capacity
     - not run
     - 3,690
     - `partition outline <partition-outline.rst>`__
   * - P2
     - lane, 55.6 x 76.15 um
     - 473222c
     - placement
     - +20.3
     - 0
     - not repaired
     - not run
     - not run
     - 2,076
     - `partition outline <partition-outline.rst>`__, `placement gate <placement-gate.rst>`__
   * - P3
     - lane
     - 39c1892
     - placement and gate
     - +32.2
     - 0
     - -5.9
     - not run
     - not run
     - 2,075
     -
   * - G3
     - gearbox, 98.9 x 76.15 um
     - 39c1892
     - placement and gate
     - +66.1
     - 0
     - -7.9
     - not run
     - not run
     - 3,678
     -
   * - T1
     - top, partitions 104 um tall
     - 3511afe
     - placement
     - -190
     - not recorded
     - not repaired
     - 1,665
     - not run
     - not recorded
     - `top placement and congestion <top-congestion.rst>`__
   * - T2
     - top, partitions 104 um tall
     - aecbeba
     - global route
     - +134
     - 0
     - not repaired
     - 22
     - not run
     - not recorded
     - `top placement and congestion <top-congestion.rst>`__
   * - T3
     - top, partitions 76.15 um tall
     - 39c1892
     - placement, repair, global route
     - +128.3
     - 0
     - -6.9
     - 530
     - not run
     - 27,234 with the partitions
     - `top placement and congestion <top-congestion.rst>`__
   * - L1
     - lane
     - 5a35410
     - whole sign-off
     - -34.2
     - -597
     - -20.6
     - 0
     - 0
     - 1,016.6
     - `partition back end <partition-backend.rst>`__
   * - L2
     - lane
     - b8e4c58
     - whole sign-off
     - -14.9
     - -85
     - -16.0
     - 0
     - 0
     - 1,080.4
     - `partition back end <partition-backend.rst>`__
   * - L3
     - lane
     - 710b7a4
     - whole sign-off
     - -22.3
     - -94
     - -26.5
     - 0
     - 0
     - 1,073.9
     - `partition back end <partition-backend.rst>`__
   * - L4
     - lane
     - 9bfb3d4
     - whole sign-off, OPEN
     - -7.8
     - -58
     - +3.8
     - 0
     - 0
     - 1,084.5
     - `partition back end <partition-backend.rst>`__
   * - B1
     - gearbox
     - 710b7a4
     - whole sign-off
     - +25.9
     - 0
     - +3.8
     - 0
     - 0
     - 4,139.4
     - `partition back end <partition-backend.rst>`__
   * - B2
     - gearbox
     - 1310d69
     - whole sign-off, record only open
     - +27.2
     - 0
     - +6.2
     - 0
     - 0
     - 4,176.8
     - `partition back end <partition-backend.rst>`__
   * - T4
     - top
     - 612bf5f
     - whole sign-off
     - +32.5
     - 0
     - +2.5
     - 0
     - 0
     - 4,485
     - `top back end <top-backend.rst>`__
   * - T5
     - top
     - 5975f1d
     - whole sign-off
     - +36.5
     - 0
     - +3.1
     - 0
     - 0
     - not recorded
     - `top back end <top-backend.rst>`__
   * - T6
     - top
     - a0ca126
     - whole sign-off
     - +56.7
     - 0
     - +6.2
     - 0
     - 0
     - 4,471
     - `top back end <top-backend.rst>`__
   * - L5
     - lane
     - 0b42d4d
     - whole sign-off, OPEN (slack, ir)
     - -7.8
     - -58
     - +3.8
     - 0
     - 0
     - 1,084.5
     - `partition back end <partition-backend.rst>`__
   * - L6
     - lane
     - 2402339
     - whole sign-off with record, OPEN (ir)
     - +3.4
     - 0
     - +3.8
     - 0
     - 0
     - 1,084.5
     - `sign-off excerpt <excerpts/ofec_lane_signoff.txt>`__
   * - B3
     - gearbox
     - 0b42d4d
     - whole sign-off, PASS
     - +27.2
     - 0
     - +6.2
     - 0
     - 0
     - 4,176.8
     - `sign-off excerpt <excerpts/ofec_gearbox_signoff.txt>`__
   * - T7
     - top
     - 0b42d4d
     - whole sign-off with record, OPEN (ir, levels)
     - +56.7
     - 0
     - +6.2
     - 0
     - 0
     - 4,471.1
     - `sign-off excerpt <excerpts/ofec_top_signoff.txt>`__
   * - F1
     - flat, both levels
     - ab2e4a5
     - flat timing of L5, B3 and T7
     - +52.6
     - 0
     - +6.2
     - not applicable
     - not applicable
     - not applicable
     - `flat timing <flat-timing.rst>`__
   * - V1
     - every level, hand-off views
     - c5fcede
     - ``make handoff`` on the layouts judged in L6, B3 and T7: views at SS, TT and FF, each GDS streamed
       twice with equal bytes, mean clock arrival at the top's registers
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - `integration notes <../doc/integration.rst>`__
   * - H1
     - gearbox
     - 0b42d4d (layout of B3)
     - analysis: hold cells traced, tree stage again without hold repair
     - +27.2
     - 0
     - +6.2
     - 0
     - 0
     - 4,176.8
     - `hold cells <hold-cells.rst>`__
   * - H2
     - gearbox, chains swept by clock branch in every level
     - 1a07a1d, trial settings
     - route, sign-off slack only
     - +12.4
     - 0
     - +4.5
     - 0
     - 0
     - 4,001.6
     - `hold cells <hold-cells.rst>`__
   * - H3
     - lane, same trial
     - 1a07a1d, trial settings
     - detailed route, failed
     - not judged
     - not judged
     - not judged
     - 43
     - 392
     - not recorded
     - `hold cells <hold-cells.rst>`__
   * - H4
     - gearbox
     - 08c30e7
     - whole sign-off, PASS
     - +12.4
     - 0
     - +4.5
     - 0
     - 0
     - 4,001.6
     - `hold cells <hold-cells.rst>`__
   * - H5
     - lane
     - 08c30e7
     - detailed route, stopped (not converging)
     - not judged
     - not judged
     - not judged
     - 21
     - 73 to 414
     - not recorded
     - `hold cells <hold-cells.rst>`__
   * - H6
     - gearbox, chains swept after the timing-driven placement
     - 08c30e7, trial script (not committed)
     - route
     - -14.6 (flow's estimate)
     - not recorded
     - +3.2 (flow's estimate)
     - not recorded
     - 0
     - 4,074.1
     - `hold cells <hold-cells.rst>`__
   * - K0
     - flat, both levels, layouts of T7, L6 and B3
     - 1a07a1d
     - flat timing and figures
     - +52.6
     - 0
     - +6.2
     - not applicable
     - not applicable
     - not applicable
     - `clock tree <clock-tree.rst>`__
   * - K1
     - top, clock tree rebuilt
     - 1ecc914
     - clock tree to GDS, flat timing, sign-off slack and clocks
     - +83.0
     - 0
     - +7.5
     - 1 (M6, free tracks left)
     - 0
     - 4,457.6
     - `clock tree <clock-tree.rst>`__
   * - K2
     - top, thresholds chosen together
     - 4819db5
     - clock tree to GDS, flat timing, FAIL (gearbox 12.7 ps)
     - +52.6 flat
     - 0
     - +5.7 flat
     - not recorded
     - 0
     - not recorded
     - `clock tree <clock-tree.rst>`__
   * - K3
     - top, thresholds against the budgets
     - 92f63d8
     - clock tree to GDS, flat timing, sign-off slack and clocks
     - +74.3
     - 0
     - +7.5
     - not recorded
     - 0
     - not recorded
     - `clock tree <clock-tree.rst>`__
   * - L7
     - lane, new outline, pins in bit order
     - a03e80e trial
     - detailed route, stopped
     - not judged
     - not judged
     - not judged
     - 0
     - 11
     - not recorded
     - `rebuild for the bit-level interleave <interleave-rebuild.rst>`__
   * - L8
     - lane, pins in bank order
     - a03e80e
     - whole sign-off, drop open
     - +5.6 (flow)
     - 0
     - +5.4 (flow)
     - 0
     - 0
     - 1,301.9
     - `rebuild for the bit-level interleave <interleave-rebuild.rst>`__
   * - L9
     - lane, adv budget 443 ps
     - 9493333
     - final report
     - +5.7 (flow)
     - 0
     - +8.7 (flow)
     - 0
     - 0
     - 1,316.7
     - `rebuild for the bit-level interleave <interleave-rebuild.rst>`__
   * - L10
     - lane, straps 4.536 um
     - cefed3d
     - whole sign-off, SIGNOFF PASS
     - +23.6
     - 0
     - +6.7
     - 0
     - 0
     - 1,319.5
     - `supply drop <supply-drop.rst>`__
   * - L11
     - lane, straps 3.024 um
     - 2fdb1ed
     - whole sign-off, SIGNOFF PASS, recorded
     - +20.3
     - 0
     - +5.6
     - 0
     - 0
     - 1,294.0
     - `supply drop <supply-drop.rst>`__
   * - B4
     - gearbox, new outline
     - a03e80e
     - final report
     - -11.8 (flow)
     - not recorded
     - not read
     - 0
     - 0
     - not recorded
     - `rebuild for the bit-level interleave <interleave-rebuild.rst>`__
   * - B5
     - gearbox, adv registers two levels early
     - d5dd55b
     - final report
     - +4.9 (flow)
     - 0
     - +5.6 (flow)
     - 0
     - 0
     - not recorded
     - `rebuild for the bit-level interleave <interleave-rebuild.rst>`__
   * - B6
     - gearbox, chains by clock branch
     - bc5d5ef
     - final report
     - +4.7 (flow)
     - 0
     - +2.4 (flow)
     - 0
     - 0
     - not recorded
     - `rebuild for the bit-level interleave <interleave-rebuild.rst>`__
   * - B7
     - gearbox, adv budget 133 ps
     - 9493333
     - whole sign-off, SIGNOFF PASS, recorded
     - +51.2
     - 0
     - +7.6
     - 0
     - 0
     - 4,040.2
     - `rebuild for the bit-level interleave <interleave-rebuild.rst>`__
   * - T8
     - top, new outline
     - d5dd55b
     - GDS
     - +105.7 (flow)
     - 0
     - not recorded
     - not recorded
     - 0
     - not recorded
     - `rebuild for the bit-level interleave <interleave-rebuild.rst>`__
   * - IR0
     - top, layouts of T7
     - 1a07a1d
     - sign-off ir only
     - not run
     - not run
     - not run
     - 0
     - not run
     - not recorded
     - `supply drop <supply-drop.rst>`__
   * - IR1
     - top, M7 straps and middle arrays
     - 7896c21
     - global route, sign-off ir only
     - not run
     - not run
     - not run
     - 26
     - not run
     - not recorded
     - `supply drop <supply-drop.rst>`__
   * - T9
     - top, own stacks (IR2)
     - 18d09cd
     - whole sign-off, FAIL on ir and drc
     - not recorded
     - 0
     - not recorded
     - 32 (adjusted capacity)
     - 12 (M6.W.2)
     - not recorded
     - `supply drop <supply-drop.rst>`__
   * - IR3
     - top, split stacks, M8 pairs at the middle
     - 2fdb1ed trial
     - route, sign-off ir and drc
     - not run
     - not run
     - not run
     - 107 (adjusted capacity)
     - 0
     - not recorded
     - `supply drop <supply-drop.rst>`__
   * - IR4
     - top, M9 3.0 um
     - 2fdb1ed trial
     - route, sign-off ir only
     - not run
     - not run
     - not run
     - 107 (adjusted capacity)
     - not run
     - not recorded
     - `supply drop <supply-drop.rst>`__
   * - IR5
     - top, lane straps 3.024 um
     - 2fdb1ed
     - route, sign-off ir only
     - not run
     - not run
     - not run
     - 77 (adjusted capacity)
     - not run
     - not recorded
     - `supply drop <supply-drop.rst>`__
   * - T10
     - top
     - 2fdb1ed
     - whole sign-off, SIGNOFF PASS, recorded
     - +26.4
     - 0
     - +4.0
     - 77 (adjusted capacity)
     - 0
     - 4,721.5
     - `supply drop <supply-drop.rst>`__
   * - V2
     - every level, hand-off views
     - 2fdb1ed
     - make handoff on L11, B7, T10
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - `integration notes <../doc/integration.rst>`__
   * - F2
     - flat, both levels, runs L11, B7, T10
     - 2fdb1ed
     - flat timing and figures
     - +29.1
     - 0
     - +4.0
     - not applicable
     - not applicable
     - not applicable
     - `flat timing <flat-timing.rst>`__
   * - K4
     - top, gearbox tap on the spine
     - trial on fa5301a, not committed
     - detailed route, stopped
     - not judged
     - not judged
     - not judged
     - not recorded
     - not run
     - not recorded
     - `clock tree <clock-tree.rst>`__
   * - K5
     - top, partition taps with delay cells
     - trial on fa5301a, not committed
     - final; flat timing and figures; sign-off slack and clocks only
     - +8.4 (flat)
     - 0
     - +0.2 (flat, FF)
     - not recorded
     - not run
     - not recorded
     - `clock tree <clock-tree.rst>`__
   * - K6
     - top, thresholds before the repair, gearbox aimed 6 ps early
     - trial on fa5301a, not committed
     - final; flat timing and figures (gearbox 18.9 ps, FAIL)
     - +28.5 (flat)
     - 0
     - +5.4 (flat, FF)
     - not recorded
     - not run
     - not recorded
     - `clock tree <clock-tree.rst>`__
   * - K7
     - top, thresholds before and after the repair
     - trial on fa5301a, not committed
     - final; flat timing (hold FAIL) and figures
     - +28.9 (flat)
     - 0
     - -0.1 (flat, FF)
     - not recorded
     - not run
     - not recorded
     - `clock tree <clock-tree.rst>`__
   * - K8
     - top, routed hold margin 8 ps
     - 868c61e
     - final; flat timing and figures pass
     - +27.2 (flat)
     - 0
     - +4.6 (flat, FF)
     - not recorded
     - not run
     - not recorded
     - `clock tree <clock-tree.rst>`__
   * - T11
     - top, gearbox pin on its own tap
     - 868c61e
     - whole sign-off, SIGNOFF PASS, recorded
     - +21.4
     - 0
     - +4.8
     - 94 (adjusted capacity)
     - 0
     - 4,678.6
     - `clock tree <clock-tree.rst>`__
   * - F3
     - flat, both levels, runs L11, B7, T11
     - 868c61e
     - flat timing and figures, all pass
     - +27.2
     - 0
     - +4.6
     - not applicable
     - not applicable
     - not applicable
     - `flat timing <flat-timing.rst>`__
   * - V3
     - every level, hand-off views
     - 868c61e
     - make handoff on L11, B7, T11
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - `integration notes <../doc/integration.rst>`__
   * - S1
     - every level, clean checkout
     - 868c61e
     - make signoff: SIGNOFF PASS at every level, own checks pass
     - lane +20.3, gearbox +51.2, top +21.4
     - 0
     - lane +5.6, gearbox +7.6, top +4.8
     - as L11, B7, T11
     - 0
     - as L11, B7, T11
     - `sign-off excerpts <excerpts/README.rst>`__
   * - S2
     - every level, clean checkout
     - cc434d5
     - make signoff: SIGNOFF PASS at every level, own checks pass
     - lane +20.3, gearbox +51.2, top +21.4
     - 0
     - lane +5.6, gearbox +7.6, top +4.8
     - as L11, B7, T11
     - 0
     - as L11, B7, T11
     - `sign-off excerpts <excerpts/README.rst>`__
   * - S3
     - every level, clean checkout
     - 37c4503
     - make signoff: SIGNOFF PASS at every level, own checks pass
     - lane +20.3, gearbox +51.2, top +21.4
     - 0
     - lane +5.6, gearbox +7.6, top +4.8
     - as L11, B7, T11
     - 0
     - as L11, B7, T11
     - `release 1.0 <release-1.0.rst>`__
   * - V4
     - every level, hand-off views
     - 37c4503
     - make handoff on S3: 27 views, manifest equal to V3's
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - `release 1.0 <release-1.0.rst>`__
   * - R1-lane
     - lane, release run
     - 37c4503
     - signoff --release on S3's layout: SIGNOFF PASS, 28 passed
     - +20.3
     - 0
     - +5.6
     - as L11
     - 0
     - 1,294.0
     - `release 1.0 <release-1.0.rst>`__
   * - R1-gearbox
     - gearbox, release run
     - 37c4503
     - signoff --release on S3's layout: SIGNOFF PASS, 27 passed
     - +51.2
     - 0
     - +7.6
     - as B7
     - 0
     - 4,040.2
     - `release 1.0 <release-1.0.rst>`__
   * - R1-top
     - top, release run
     - 37c4503
     - signoff --release on S3's layout: SIGNOFF PASS, 30 passed, die area 47,177.6 um2 (goal at most 47,178)
     - +21.4
     - 0
     - +4.8
     - as T11
     - 0
     - 4,678.6
     - `release 1.0 <release-1.0.rst>`__
   * - X1
     - top, ECO trial
     - de61c4d, scratch
     - ECO stage: new cells placed at the mean of their nets' pins, moved up to 138 um
     - -437.2 (stage report)
     - -39,734
     - +6.4
     - none
     - 0
     - not judged
     - `ECO counters <eco-counters.rst>`__
   * - X2
     - top, ECO trial
     - de61c4d, scratch
     - ECO stage: legalization failed (DPL-0036), new cells outside the registers' fence
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not judged
     - `ECO counters <eco-counters.rst>`__
   * - X3
     - top, ECO trial
     - de61c4d, scratch
     - ECO stage: cells in the fence; the cones loaded the reset register's own net
     - -132.4 (stage report)
     - -10,289
     - +6.4
     - none
     - 0
     - not judged
     - `ECO counters <eco-counters.rst>`__
   * - X4
     - top, ECO trial
     - de61c4d, scratch
     - ECO stage: inputs from local buffered copies
     - +6.2 (stage report)
     - 0
     - +6.4
     - none
     - 0
     - not judged
     - `ECO counters <eco-counters.rst>`__
   * - E1
     - top, release 1.1 ECO
     - de61c4d (layout), 666adcf (run)
     - make eco (X4's layout byte for byte); whole sign-off of the ECO's configuration: SIGNOFF PASS, 30 passed; 603 cells added, 445 removed, 0 moved, 1,367 nets rerouted
     - +21.4
     - 0
     - +4.8
     - none
     - 0
     - 4,689.7
     - `ECO counters <eco-counters.rst>`__
   * - F4
     - flat, release 1.1
     - 666adcf
     - flat timing on E1 and the partitions' whole runs: PASS, 17 figures PASS (skew 93.7 ps, insertion 519.2 ps)
     - +27.2
     - 0
     - +3.2 (shift, FF)
     - as E1
     - 0
     - as E1
     - `ECO counters <eco-counters.rst>`__
   * - S4
     - every level and the ECO, clean checkout
     - 5d99cf4
     - make signoff: SIGNOFF PASS at the lane, the gearbox, the top and the ECO'd top, own checks pass on both tops
     - lane +20.3, gearbox +51.2, top +21.4, ECO'd top +21.4
     - 0
     - lane +5.6, gearbox +7.6, top +4.8, ECO'd top +4.8
     - as L11, B7, T11, E1
     - 0
     - as L11, B7, T11, E1
     - `release 1.1 <release-1.1.rst>`__
   * - V5
     - every level, hand-off views of both releases
     - 5d99cf4
     - make handoff: release 1.0's views equal V4's, release 1.1's in build/handoff_1.1
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - `release 1.1 <release-1.1.rst>`__
   * - R2-lane
     - lane, release run
     - 5d99cf4
     - signoff --release: SIGNOFF PASS, 28 passed
     - +20.3
     - 0
     - +5.6
     - as L11
     - 0
     - 1,294.0
     - `release 1.1 <release-1.1.rst>`__
   * - R2-gearbox
     - gearbox, release run
     - 5d99cf4
     - signoff --release: SIGNOFF PASS, 27 passed
     - +51.2
     - 0
     - +7.6
     - as B7
     - 0
     - 4,040.2
     - `release 1.1 <release-1.1.rst>`__
   * - R2-eco
     - ECO'd top, release run
     - 5d99cf4
     - signoff --release on the ECO's configuration: SIGNOFF PASS, 31 passed, goals 7 of 7
     - +21.4
     - 0
     - +4.8
     - as E1
     - 0
     - 4,689.7
     - `release 1.1 <release-1.1.rst>`__
   * - B2
     - ECO'd top, bench of 236a55c
     - 236a55c
     - signoff --only lock,design,bench,coverage,mutants,gatesim on the ECO's configuration: 6 passed; survivors gearbox_rst_q stuck at 1 and SLIPS's saturation term
     - not judged
     - not judged
     - not judged
     - not judged
     - not run
     - not judged
     - `release 1.1 <release-1.1.rst>`__
   * - Y1 to Y8
     - all levels, release 1.2 spares
     - scratch, before 894975a
     - tries of the spare stage (sites, pin access, held wiring as special wires or obstructions); router violations from 3 unreachable pins and 18 shorts to 0, 0, 0 at Y8
     - not judged
     - not judged
     - not judged
     - none
     - router check only
     - not judged
     - `spare cells <spares.rst>`__
   * - SP1
     - lane and gearbox, release 1.2
     - first layouts (Y4)
     - whole sign-off runs: every check passed but goals (cells_added 160 against 170: an open high tie is not counted)
     - +20.3 (lane)
     - 0
     - +5.6
     - none
     - 0
     - 1,314.6 (lane)
     - `spare cells <spares.rst>`__
   * - SP2-lane
     - lane, release 1.2
     - 894975a
     - whole sign-off run with --record: SIGNOFF PASS, 29 passed; 170 cells added, 0 removed, moved or resized, 10 nets rerouted
     - +20.2
     - 0
     - +5.6
     - none
     - 0
     - 1,314.6
     - `spare cells <spares.rst>`__
   * - SP2-gearbox
     - gearbox, release 1.2
     - 894975a
     - whole sign-off run with --record: SIGNOFF PASS, 28 passed; 476 cells added, 0 removed, moved or resized, 28 nets rerouted
     - +51.5
     - 0
     - +7.6
     - none
     - 0
     - 4,097.8
     - `spare cells <spares.rst>`__
   * - SP3
     - top, release 1.2
     - 894975a
     - whole sign-off run with --record on the partitions of SP2: SIGNOFF PASS, 31 passed; 629 cells added, 0 removed, moved or resized, 37 nets rerouted; partition abstracts equal release 1.0's
     - +21.4
     - 0
     - +4.8
     - none
     - 0
     - 4,765.8
     - `spare cells <spares.rst>`__
   * - W1
     - partition views, release 1.2
     - 0f4e757
     - sign-off rebuilt check of the Liberty views against release 1.0's: 1 of 6 pass; area, input constraints up to 1.1 ps and regrouped tables, traced to the spares' area and tie-wire coupling
     - not judged
     - not judged
     - not judged
     - none
     - not run
     - not judged
     - `spare cells <spares.rst>`__
   * - F5
     - flat, release 1.2
     - 0f4e757
     - flat timing on SP2 and SP3 and the 17 figures: PASS; equal to F4 but for the port budgets' reference register (FF hold +4.8 and +4.6 ps)
     - +27.2
     - 0
     - +4.8 (FF)
     - none
     - not run
     - not judged
     - `spare cells <spares.rst>`__
   * - D1 to D10
     - all levels, release 1.2
     - 894975a (layouts)
     - further draws of the sign-off's DRC (--only drc --seed N): lane seeds 1 and 2, gearbox 1 to 12, top 1 to 14, every draw passed; groups covered counted by flow/spares/drc_windows.py
     - not judged
     - not judged
     - not judged
     - none
     - 0 in every draw
     - not judged
     - `spare cells <spares.rst>`__
   * - S5
     - all levels, release 1.2
     - 516133c
     - make signoff on a fresh clone, empty build, 36.3 minutes: SIGNOFF SUMMARY PASS (lane 29, gearbox 28, top 31 passed), every project check PASS; layouts byte for byte SP2's and SP3's
     - +21.4 (top)
     - 0
     - +4.8
     - none
     - 0
     - 4,765.8 (top)
     - `release 1.2 <release-1.2.rst>`__
   * - S5-1.0, S5-1.1
     - releases 1.0 and 1.1
     - 516133c
     - make signoff-1.0 and make signoff-1.1 on the same clone: SIGNOFF SUMMARY PASS each, 30.8 and 30.9 minutes; layouts byte for byte S4's
     - +21.4 (top)
     - 0
     - +4.8
     - none
     - 0
     - as S4
     - `release 1.2 <release-1.2.rst>`__
   * - V6
     - hand-off, releases 1.0 to 1.2
     - 516133c
     - make handoff on the same clone: 27 views for each release with manifests; 1.0 and 1.1 equal to V4 and V5
     - not judged
     - not judged
     - not judged
     - none
     - not run
     - not judged
     - `release 1.2 <release-1.2.rst>`__
   * - R3-lane, R3-gearbox, R3-top
     - release 1.2
     - 516133c
     - signoff --release on the three release 1.2 configurations: SIGNOFF PASS with 30, 29 and 32 passed; lock, frozen, goals and record passed
     - +20.2, +51.5, +21.4
     - 0
     - +5.6, +7.6, +4.8
     - none
     - 0
     - as SP2, SP3
     - `release 1.2 <release-1.2.rst>`__
   * - Z1
     - top, release 1.3
     - 4156795
     - the stage's first run: pruning stopped on a via kept on a cut pin (fixed: a via needs both layers joined); router check 0 violations; sign-off frozen failed on M1 alone (42 new V1 pads), so M1 left the kept layers
     - +6.2 (stage)
     - 0
     - +2.8 (stage, FF)
     - none
     - 0
     - 4,765.8
     - `REVISION ECO <revision-eco.rst>`__
   * - Z2
     - top, release 1.3
     - 4156795
     - --only frozen,goals: frozen 18 of 18; 0 cells added, removed, moved or resized, 42 nets rerouted (goal at most 43)
     - not judged
     - not judged
     - not judged
     - none
     - not run
     - 4,765.8
     - `REVISION ECO <revision-eco.rst>`__
   * - Z3
     - top, release 1.3
     - 4156795
     - --only equiv, rtl, structure, crossings, size: all passed, the spare flip-flop matched to phase_revision
     - not judged
     - not judged
     - not judged
     - none
     - not run
     - not judged
     - `REVISION ECO <revision-eco.rst>`__
   * - SR1
     - top, release 1.3
     - 73c3522
     - whole sign-off run: 29 passed; design failed on 13 bench runs (at most 12), record had no row
     - +21.4
     - 0
     - +1.8
     - none
     - 0
     - 4,765.8
     - `REVISION ECO <revision-eco.rst>`__
   * - SR2
     - top, release 1.3
     - 73c3522
     - whole sign-off run with --record, the revision run with the registers run: SIGNOFF PASS, 30 passed; 0 cells added, removed, moved or resized, 42 nets rerouted
     - +21.4
     - 0
     - +1.8
     - none
     - 0
     - 4,765.8
     - `REVISION ECO <revision-eco.rst>`__
   * - F6
     - flat, release 1.3
     - 73c3522
     - flat timing of SR2 with the release 1.2 partitions, both modes and corners: func SS +27.2 / +27.1, FF +301.0 / +1.8, shift SS +369.2 / +27.1, FF +654.9 / +1.8; 17 figures equal F5
     - +27.2
     - 0
     - +1.8
     - none
     - not judged
     - not judged
     - `REVISION ECO <revision-eco.rst>`__
   * - S6
     - release 1.3 candidate
     - d7c2e52
     - make signoff on a fresh clone: partitions SIGNOFF PASS and every project check PASS, but the top's run failed 14 checks on missing patched sources (make revision did not make them; fixed at 091a285)
     - +21.4
     - 0
     - +1.8
     - none
     - 0
     - 4,765.8
     - `release 1.3 <release-1.3.rst>`__
   * - S7
     - release 1.3
     - 091a285
     - make signoff on a fresh clone with an empty build: SIGNOFF SUMMARY PASS (29, 28, 30 passed), every project check PASS, 51.3 minutes; layouts byte for byte SR2's
     - +20.2, +51.5, +21.4
     - 0
     - +5.6, +7.6, +1.8
     - none
     - 0
     - as SP2, SR2
     - `release 1.3 <release-1.3.rst>`__
   * - V7
     - hand-off, releases 1.0 to 1.3
     - 091a285
     - make handoff after S7: 27 views a release with manifests; 1.0, 1.1 and 1.2 equal V4, V5 and V6
     - not judged
     - not judged
     - not judged
     - none
     - not run
     - not judged
     - `release 1.3 <release-1.3.rst>`__
   * - S6-1.0, S6-1.1, S6-1.2
     - releases 1.0, 1.1, 1.2
     - d7c2e52
     - make signoff-1.0, -1.1 and -1.2 on S6's clone: SIGNOFF SUMMARY PASS each (29.9, 27.1 and 28.0 minutes); layouts byte for byte S5's
     - as S4, S5
     - 0
     - as S4, S5
     - none
     - 0
     - as S4, S5
     - `release 1.3 <release-1.3.rst>`__
   * - CI
     - release 1.3
     - 091a285
     - .ci/run with an empty HOME on a fresh clone, SIGNOFF_JOBS=6 beside S6-1.2: passed, 22.5 minutes
     - not judged
     - not judged
     - not judged
     - none
     - not run
     - not judged
     - `release 1.3 <release-1.3.rst>`__
   * - R4-lane, R4-gearbox, R4-top
     - release 1.3
     - d7c2e52
     - signoff --release on the three release 1.3 configurations: SIGNOFF PASS with 30, 29 and 31 passed; lock, frozen, goals and record passed
     - +20.2, +51.5, +21.4
     - 0
     - +5.6, +7.6, +1.8
     - none
     - 0
     - as SP2, SR2
     - `release 1.3 <release-1.3.rst>`__
   * - SY1
     - lane, gearbox, top (1.0, 1.1, 1.3)
     - d020556
     - synthesis of each release from its own sources, compared with the netlists built before: all five byte for byte equal
     - not judged
     - not judged
     - not judged
     - none
     - not run
     - not judged
     - `release 1.3 sources <sources-1.3.rst>`__
   * - MF1
     - release sources
     - d020556
     - make release-check with one line added to rtl/ofec_lane.sv, and with one line added to release 1.0's copy of ofec_top.sv: MANIFEST FAIL both times, as required
     - not judged
     - not judged
     - not judged
     - none
     - not run
     - not judged
     - `release 1.3 sources <sources-1.3.rst>`__
   * - PA1, PA2, PA3
     - top-level bench
     - d020556
     - registers and revision run with +revision=00000302 (PA1), without +revision (PA2), workload with +payload_latency=11 (PA3): BENCH FAIL each, as required
     - not judged
     - not judged
     - not judged
     - none
     - not run
     - not judged
     - `release 1.3 sources <sources-1.3.rst>`__
   * - FN1
     - lane, gearbox (1.2, 1.3)
     - d020556
     - sign-off lock, design, bench, coverage and mutants on the new partition descriptions with release 1.3's runs: 5 passed each
     - not judged
     - not judged
     - not judged
     - none
     - not run
     - not judged
     - `release 1.3 sources <sources-1.3.rst>`__
   * - SG1
     - lane, gearbox, top, flat
     - 582b8af
     - speed grade study at clk 941 ps on SP2 and SR2's files, functional mode
     - +20.3, +51.5, +21.4, flat +27.2
     - 0
     - +5.6, +7.6, +1.8, flat +1.8
     - none
     - not run
     - as SP2, SR2
     - `speed grade study <speed-grade-study.rst>`__
   * - SG2
     - lane, gearbox, top, flat
     - 582b8af
     - the same at 889 ps: 1, 0, 5 and 4 failing endpoints
     - -4.7, +25.5, -30.6, flat -24.8
     - -4.7, 0, -90.1, flat -66.7
     - as SG1
     - none
     - not run
     - as SP2, SR2
     - `speed grade study <speed-grade-study.rst>`__
   * - SG3
     - lane, gearbox, top, flat
     - 582b8af
     - the same at 833 ps: 71, 10, 40 and 219 failing endpoints
     - -45.7, -13.7, -86.6, flat -80.8
     - -1,083.3, -64.8, -1,153.1, flat -4,037.5
     - as SG1
     - none
     - not run
     - as SP2, SR2
     - `speed grade study <speed-grade-study.rst>`__
   * - S8
     - release 1.3
     - c8fc83d
     - make signoff on a fresh clone with an empty build, SIGNOFF_JOBS=4 beside S8-1.0 and S8-1.2: SIGNOFF SUMMARY PASS (29, 28, 30 passed), every project check PASS, 120 minutes; 455 files byte for byte S7's
     - +20.2, +51.5, +21.4
     - 0
     - +5.6, +7.6, +1.8
     - none
     - 0
     - as SP2, SR2
     - `release 1.3 sources <sources-1.3.rst>`__
   * - V8
     - hand-off, releases 1.0 to 1.3
     - c8fc83d
     - make handoff after S8: 27 files a release; manifests V7's but for the line that names the commit
     - not judged
     - not judged
     - not judged
     - none
     - not run
     - not judged
     - `release 1.3 sources <sources-1.3.rst>`__
   * - S8-1.0, S8-1.1
     - releases 1.0, 1.1
     - c8fc83d
     - make signoff-1.0 then make signoff-1.1 on a second fresh clone: SIGNOFF SUMMARY PASS each (27, 26, 29 and 27, 26, 30 passed), 73 and 61 minutes; 164 files byte for byte S7's
     - as S6-1.0, S6-1.1
     - 0
     - as S6-1.0, S6-1.1
     - none
     - 0
     - as S6-1.0, S6-1.1
     - `release 1.3 sources <sources-1.3.rst>`__
   * - S8-1.2
     - release 1.2
     - c8fc83d
     - make signoff-1.2 on a third fresh clone: SIGNOFF SUMMARY PASS (29, 28, 31 passed), 105 minutes; 228 files byte for byte S7's
     - as SP2, SP3
     - 0
     - as SP2, SP3
     - none
     - 0
     - as SP2, SP3
     - `release 1.3 sources <sources-1.3.rst>`__
   * - CI2
     - release 1.3
     - 582b8af
     - .ci/run with an empty HOME on a fresh clone, SIGNOFF_JOBS=4, beside S8 and S8-1.1 for its first 25 minutes: passed, 58 minutes; the function checks of all seven configurations, release 1.3's on the project's sources and the earlier ones' on their copies, and the workload run with release 1.3's plusargs
     - not judged
     - not judged
     - not judged
     - none
     - not run
     - not judged
     - `release 1.3 sources <sources-1.3.rst>`__
   * - SY2
     - lane, gearbox, top (1.0, 1.1, 1.3)
     - 842944f
     - synthesis of each release from its copy in the chain from the project's sources, compared with the reference build: all five netlists byte for byte equal
     - not judged
     - not judged
     - not judged
     - none
     - not run
     - not judged
     - `release 2.0 sources <sources-2.0.rst>`__
   * - MF2, MF3
     - release sources
     - 842944f
     - make release-check with a line of release 1.3's copy of ofec_top.sv edited (MF2), and with a line added to rtl/ofec_lane.sv (MF3): MANIFEST FAIL both times, as required; after make release-patch-1.3 the three copies pass
     - not judged
     - not judged
     - not judged
     - none
     - not run
     - not judged
     - `release 2.0 sources <sources-2.0.rst>`__
   * - FN2
     - top (1.0, 1.3), lane (1.3)
     - 842944f
     - sign-off lock, design and bench on ofec_top_revision, ofec_lane_spares and ofec_top, every file from the copies: 3 passed each
     - not judged
     - not judged
     - not judged
     - none
     - not run
     - not judged
     - `release 2.0 sources <sources-2.0.rst>`__
   * - GP1
     - lane, gearbox at 833 ps (release 1.3 RTL)
     - working tree before 19e5932
     - routed
     - lane: router left 10 faults; gearbox -14.4
     - -48.6 (gearbox)
     - +7.0 (gearbox)
     - none
     - 10 (lane)
     - 1,348 / 4,056
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - GP2
     - lane, gearbox
     - 19e5932
     - routed
     - lane -12.8, gearbox +8.7
     - not judged
     - +4.3, +8.1
     - none
     - 0
     - 1,348 / 4,048
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - GP3
     - lane, gearbox, spares before routing
     - d750326
     - routed
     - +6.9, +8.9
     - 0
     - +4.8, +7.3
     - none
     - 0
     - 1,367 / 4,103
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - GP4
     - lane, gearbox, release 2.0 RTL
     - 95eb5bb
     - routed
     - lane -15.3, gearbox +2.5
     - -965.3 (lane)
     - +7.6, +3.7
     - none
     - 0
     - 1,394 / 4,207
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - GP5
     - lane, hist_out at 570 ps
     - 8f895b6
     - routed
     - +5.8
     - 0
     - +8.2
     - none
     - 0
     - 1,360
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - GP6
     - lane, lane_id at 300 ps
     - 3ab2b18
     - routed
     - +6.1
     - 0
     - +7.8
     - none
     - 0
     - 1,375
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - GT1
     - top at 833 ps on GP3 (release 1.3 RTL)
     - d750326
     - routed
     - +16.4
     - 0
     - +8.2
     - 133
     - 0
     - not judged
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - GT2
     - top on GP4, east strip 13.5 um
     - 95eb5bb
     - clock tree: legalizer 5,063 sites short
     - not judged
     - not judged
     - not judged
     - none
     - not run
     - not judged
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - GT3
     - top, channels 8.7 um
     - 8f895b6
     - routed
     - -119.5
     - -443.5
     - +2.9
     - 824
     - 0
     - not judged
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - GT4
     - top, west strip 11.232 um, channels 9.2 to 9.5 um
     - 51792eb
     - global route
     - -36.3
     - not judged
     - -9.7
     - 518
     - not run
     - not judged
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - GT5
     - top, link reset registers fenced
     - 51792eb
     - routed
     - -18.4
     - -443.5
     - +4.3
     - 55
     - 0
     - not judged
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - GT6
     - top, routed hold margin 3 ps
     - 3ab2b18
     - routed
     - +14.9
     - 0
     - +0.9
     - 55
     - 0
     - not judged
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - GT7
     - top on GP6
     - 3ab2b18
     - routed
     - +15.9
     - 0
     - +4.4
     - 54
     - 0
     - 4,785
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - GT8
     - top, 8 ps more hold kept at the input station
     - 75a1137
     - routed
     - +15.0
     - 0
     - +8.4
     - 54
     - 0
     - not judged
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - FT4
     - flat trial on GT6, GP6, GP4
     - 93904fe
     - flat timing, func and shift
     - -10.5
     - -10.5
     - -6.5 (FF)
     - none
     - none
     - not judged
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - FT5
     - flat trial on GT7, GP6, GP4
     - 93904fe
     - flat timing
     - +26.5
     - 0
     - -6.5 (FF, 1 endpoint)
     - none
     - none
     - not judged
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - FT6
     - flat trial on GT8, GP6, GP4
     - 75a1137
     - flat timing: PASS
     - +30.7
     - 0
     - +1.8 (FF)
     - none
     - none
     - not judged
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - B833
     - top-level bench, release 1.3 and 2.0 RTL
     - a5ae846
     - bench: reset_clk and snapshots fail at 833 ps by a skipped falling-edge step of the simulator
     - not judged
     - not judged
     - not judged
     - none
     - none
     - not judged
     - `bench at 833 ps <grade-bench-833.rst>`__
   * - RB1
     - releases 1.0 to 1.3, fresh clone
     - 93904fe
     - make signoff-layouts revision and make handoff: 388 files byte for byte S7, 4 manifests differ in the commit line
     - not judged
     - not judged
     - not judged
     - none
     - not run
     - not judged
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - CI3
     - CI, fresh clone, empty HOME
     - 3ab2b18
     - make ci passed in 48 minutes
     - not judged
     - not judged
     - not judged
     - none
     - none
     - not judged
     - this table
   * - GP7
     - gearbox, adv one buffer early, adv at 660 ps
     - c7b68bf
     - routed
     - +24.1
     - 0
     - +5.7
     - none
     - 0
     - 4,215
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - GT9
     - top on GP7
     - c7b68bf
     - routed
     - +4.0
     - 0
     - +3.4
     - 24
     - 0
     - not judged
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - S9-lane
     - lane, whole sign-off run with --record (GP6)
     - 3ab2b18
     - SIGNOFF OPEN: bench, coverage, mutants, gatesim on tool rows; 23 passed
     - +4.1
     - 0
     - +8.4
     - none
     - clean (sampled windows)
     - 1,387
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - S9-gearbox
     - gearbox, whole sign-off run with --record (GP4)
     - 95eb5bb
     - SIGNOFF OPEN: as the lane; 22 passed
     - +23.5
     - 0
     - +7.1
     - none
     - clean (sampled windows)
     - 4,209
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - S9-top
     - top, whole sign-off run with --record (GT8)
     - 75a1137
     - SIGNOFF OPEN: as the lane, and levels open on the partitions' runs; 24 passed, frozen included
     - +29.4
     - 0
     - +7.3
     - none
     - clean (sampled windows)
     - 4,776
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - FL9
     - flat timing of S9's runs, and the figures
     - 75a1137
     - FLAT TIMING PASS; FIGURES FAIL: worst pair 104.1 ps of skew against 100
     - +30.7
     - 0
     - +1.8 (FF)
     - none
     - none
     - not judged
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - FT7
     - flat trial on GT9, GP6, GP7, and the figures
     - c7b68bf
     - FLAT TIMING PASS; FIGURES PASS (skew 76.7 ps)
     - +13.0
     - 0
     - +1.1 (FF), shift +0.1
     - none
     - none
     - not judged
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - S10-top
     - top, whole sign-off run (GT9), stopped
     - c7b68bf
     - electrical FAIL: u_lane0/scan_en slew 304.7 ps against 274.6 ps; stopped and rebuilt
     - not judged
     - not judged
     - not judged
     - none
     - not run
     - not judged
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - MS1
     - make signoff, fresh clone
     - b830fce
     - built every layout of releases 1.0 to 1.3 and 2.0 in 35 minutes; stopped in the lane's sign-off run to free the machine; its lane and top DEFs are the working build's byte for byte
     - not judged
     - not judged
     - not judged
     - none
     - not run
     - not judged
     - this table
   * - S10-gearbox
     - gearbox, whole sign-off run with --record (GP7)
     - c7b68bf
     - SIGNOFF OPEN: bench, coverage, mutants, gatesim on tool rows
     - +29.3
     - 0
     - +6.1
     - none
     - clean (sampled windows)
     - 4,215
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - GT10
     - top, scan_en drivers made BUFx12f
     - 4932dc6
     - routed
     - +8.3
     - 0
     - +3.7
     - 25
     - 0
     - not judged
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - FT8
     - flat trial on GT10, GP6, GP7
     - 4932dc6
     - flat timing FAIL: payload inputs' hold at FF
     - +16.4
     - 0
     - -1.4 (FF, 10 endpoints)
     - none
     - none
     - not judged
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - GT11
     - top, 12 ps more hold kept at the input station
     - 2b52422
     - routed
     - +2.1
     - 0
     - +3.7
     - 25
     - 0
     - not judged
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - FT9
     - flat trial on GT11, GP6, GP7, and the figures
     - 2b52422
     - flat timing FAIL in shift mode only; FIGURES PASS (17 of 17)
     - +13.1
     - 0
     - +1.6 (FF); shift -0.4
     - none
     - none
     - not judged
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - GT12
     - top, the same 12 ps in the shift-mode hold repair
     - working tree after 2b52422
     - routed; dropped
     - -69.7
     - not judged
     - +5.5
     - 268
     - not run
     - not judged
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - CI4
     - CI, fresh clone, empty HOME
     - b830fce
     - make ci passed in 53 minutes
     - not judged
     - not judged
     - not judged
     - none
     - none
     - not judged
     - this table
   * - S11-top
     - top, whole sign-off run with --record (GT11)
     - 2b52422
     - SIGNOFF OPEN: bench, coverage, mutants, gatesim on tool rows, levels open on the partitions' runs; frozen, electrical, drc, lvs, ir pass
     - +10.6
     - 0
     - +3.2
     - none
     - clean (sampled windows)
     - 4,758
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - FL10
     - flat timing of S9-lane, S10-gearbox and S11-top, and the figures
     - 2b52422
     - FLAT TIMING FAIL in shift mode only (hold -0.4 ps at FF); FIGURES PASS (17 of 17)
     - +13.1
     - 0
     - +1.6 (FF); shift -0.4
     - none
     - none
     - not judged
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - B833-2
     - lane bench, release 2.0, sign-off 1.6d
     - 26318dc
     - bench: reset_clk and snapshots fail as in B833 (the tool rows tried again)
     - not judged
     - not judged
     - not judged
     - none
     - none
     - not judged
     - `bench at 833 ps <grade-bench-833.rst>`__
   * - SE1
     - top, ECO stage on GT11's route: shift-mode hold with the routed repair
     - working tree after 26318dc
     - final stage; dropped
     - -300.7 (a mesh link behind buffer chains of the design-rule pass)
     - -593.3
     - +3.7
     - as GT11
     - 0
     - not judged
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - SE2
     - top, ECO stage: hold alone, 3 ps in hand
     - ba2aeec
     - final stage; dropped for SE3 (34 coded-row bits padded)
     - +2.1
     - 0
     - +3.7
     - as GT11
     - 0
     - not judged
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - FT10
     - flat trial on SE2, GP6, GP7, and the figures
     - ba2aeec
     - FLAT TIMING PASS in both modes; FIGURES PASS (17 of 17)
     - +10.9
     - 0
     - +0.8 (FF); shift +0.8
     - none
     - none
     - not judged
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - S12-top
     - top, whole sign-off run with --record (SE2)
     - 0652793
     - SIGNOFF OPEN: bench, coverage, mutants, gatesim on tool rows, levels open on the partitions' runs
     - +10.1
     - 0
     - +3.2
     - none
     - clean (sampled windows)
     - 4,760
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - FL11
     - flat timing of S9-lane, S10-gearbox and S12-top, and the figures
     - 0652793
     - FLAT TIMING PASS; FIGURES PASS (17 of 17); bus plan check FAIL against GT11's plan
     - +10.9
     - 0
     - +0.8 (FF); shift +0.8
     - none
     - none
     - not judged
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - GT13
     - top, GT11 and the ECO stage with no margin beyond the scan inputs' 20 ps (SE3)
     - bbc54b8
     - routed, ECO stage, final
     - +2.1
     - 0
     - +3.7
     - 25 (global route)
     - 0
     - not judged
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - FT11
     - flat trial on GT13, GP6, GP7, and the figures
     - bbc54b8
     - FLAT TIMING PASS in both modes; FIGURES PASS (17 of 17)
     - +13.1
     - 0
     - +1.65 (FF); shift +1.65
     - none
     - none
     - not judged
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - S13-top
     - top, whole sign-off run with --record (GT13)
     - 976cfb7
     - SIGNOFF OPEN: bench, coverage, mutants, gatesim on tool rows, levels open on the partitions' runs; frozen, electrical, drc, lvs, ir pass
     - +10.1
     - 0
     - +3.2
     - none
     - clean (sampled windows)
     - 4,758
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - FL12
     - flat timing of S9-lane, S10-gearbox and S13-top, the figures and every project check of make signoff-checks-2.0
     - 976cfb7
     - FLAT TIMING PASS; FIGURES PASS (17 of 17); scan, reset, spare figures, bus plan, bench latencies, stand-in, grade checks and mutants PASS
     - +13.1
     - 0
     - +1.65 (FF); shift +1.65
     - none
     - none
     - not judged
     - `release 2.0 layout <release-2.0-layout.rst>`__
   * - V9
     - hand-off of release 2.0
     - 976cfb7 with uncommitted records
     - make handoff-2.0: 27 files, three GDS streamed twice and equal; the top's database built again byte for byte
     - not judged
     - not judged
     - not judged
     - none
     - none
     - not judged
     - this table
   * - S14-1.3
     - release 1.3, fresh clone
     - ba2aeec
     - make signoff-1.3 beside S14-1.0, S14-1.2 and SE1 to S13-top: SIGNOFF SUMMARY PASS (29, 28, 30 passed), every project check PASS, 122 minutes
     - as SP2, SR2
     - 0
     - as SP2, SR2
     - none
     - 0
     - as SP2, SR2
     - this table
   * - S14-1.0, S14-1.1
     - releases 1.0, 1.1, a second fresh clone
     - ba2aeec
     - make signoff-1.0 then make signoff-1.1: SIGNOFF SUMMARY PASS each (27, 26, 29 and 27, 26, 30 passed), 57 and 67 minutes; 164 files byte for byte S7's
     - as S6-1.0, S6-1.1
     - 0
     - as S6-1.0, S6-1.1
     - none
     - 0
     - as S6-1.0, S6-1.1
     - this table
   * - S14-1.2
     - release 1.2, a third fresh clone
     - ba2aeec
     - make signoff-1.2: SIGNOFF SUMMARY PASS (29, 28, 31 passed), 106 minutes; 228 files byte for byte S7's
     - as SP2, SP3
     - 0
     - as SP2, SP3
     - none
     - 0
     - as SP2, SP3
     - this table
   * - V10
     - hand-off, releases 1.0 to 1.3, after S14-1.3
     - ba2aeec
     - make handoff: 455 of S7's 459 files byte for byte; the four manifests differ only in the line that names the commit
     - not judged
     - not judged
     - not judged
     - none
     - not run
     - not judged
     - this table
   * - CI5
     - CI, fresh clone, empty HOME
     - e18f5ac
     - .ci/run with its parts side by side (four at a time, 3 cores for each function run on 15), beside MS2: passed in 866 s (14.4 minutes)
     - not judged
     - not judged
     - not judged
     - none
     - none
     - not judged
     - this table
   * - RL1
     - lane, sign-off run with --release (GP6)
     - c85a7e6
     - SIGNOFF FAIL: 24 passed; bench, coverage, mutants, gatesim fail on the two mis-scheduled bench entries, which --release does not take as pending
     - +4.1
     - 0
     - +8.4
     - none
     - clean (sampled windows)
     - not judged
     - `release 2.0 layout <release-2.0-layout.rst>`__

Hold in runs P1 to T3 is reported before the clock tree and is not repaired at placement. From L1 on,
setup is at SS and hold at FF from the whole sign-off runs, with parasitics extracted from the routed
layout. Cell area is that of the level's own standard cells, without macros and partitions.
