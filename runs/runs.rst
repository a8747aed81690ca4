Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5 % OCV, 10 % on the SRAM macros and the 27 ps
setup uncertainty, from the flow's own report. Before the clock tree the
clocks are ideal and hold is not judged. Every figure through an SRAM rests
on its typical-only Liberty and is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Source
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - r01
     - tile, 8 lanes
     - working tree after b376218
     - detailed placement
     - -63.2
     - -3,707
     - not judged
     - not routed
     - not routed
     - 55.0 % of 22,317 um2
   * - r02
     - tile, 6 and 8 lanes
     - working tree after b376218
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 26,210 and 32,655 cells
   * - r03
     - tile, 6 lanes
     - 791bc97
     - detailed placement
     - +33.5
     - 0
     - not judged
     - not routed
     - not routed
     - 52.9 % of 20,586 um2
   * - r04
     - top
     - 68c468d, tile views from r03
     - detailed placement
     - -24.2
     - -24.2
     - -4.9 ps at FF, ideal clocks
     - not routed
     - not routed
     - spine rows 20.0 % of 22,903 um2
   * - r05
     - tile
     - 66ca897
     - detailed placement, scan flops
     - +33.6
     - 0
     - not judged
     - not routed
     - not routed
     - 54.5 % of 20,586 um2
   * - r05
     - top
     - 66ca897, tile views from r05
     - detailed placement, scan flops
     - +1.3
     - 0
     - not judged
     - not routed
     - not routed
     - spine rows 22.2 % of 22,903 um2
   * - r06
     - top
     - r05 floorplan
     - early IR on the floorplan grid
     - 
     - 
     - 
     - 
     - 
     - VDD 1.81 %, VSS 1.66 % (share 1.9 %)
   * - r07
     - tile
     - 5cada33
     - clock tree, stock then SRAM branch
     - -99.7, then +0.46
     - 
     - 5,752, then 3,245 hold buffers
     - not routed
     - not routed
     - 
   * - r08
     - tile
     - 5cada33
     - GDS, first route
     - -1.9 (sign-off)
     - -1.9
     - -12.3 ps at FF (sign-off)
     - 0
     - 4 M4 spacing
     - 57 %
   * - r09
     - tile
     - 8a6aaf7
     - GDS, sign-off
     - +24.2 (sign-off)
     - 0
     - +6.2 ps at FF (sign-off)
     - 0
     - 0
     - 57.3 % routed, 4,391 um2 of cells
   * - r10
     - top
     - working tree after fc1422f, tile views of r09
     - GDS, sign-off
     - -61.6 (sign-off)
     - -5,536
     - -78.5 ps at FF, 132 endpoints (sign-off)
     - 0
     - 0
     - 209,467 um2 die, 223,377 cells in all
   * - r11
     - top
     - a754ff8, tile views of r09
     - global route, stopped in detailed routing
     - +15.1
     - 
     - -30.5 ps, TNS -948 ps
     - 
     - not routed
     - 
   * - r12
     - top
     - 9d9f78c, r11 placement
     - global route, stopped
     - 
     - 
     - -41.9 ps, TNS -4,604 ps
     - 
     - not routed
     - 
   * - r13
     - top
     - d2d11ef, r11 placement
     - global route, lost in detailed routing
     - 
     - 
     - -32.6 ps, TNS -3,399 ps
     - 
     - not routed
     - 
   * - r14
     - top
     - 4570ca4, r11 placement
     - lost in the clock tree stage
     - 
     - 
     - 
     - 
     - not routed
     - 
   * - r15
     - tile
     - 504ccb0 RTL, clean build folder
     - GDS, sign-off
     - +20.0 (sign-off)
     - 0
     - +6.4 ps at FF (sign-off)
     - 0
     - 0
     - 20,727 um2 die, 4,408 um2 of cells
   * - r15
     - top
     - 504ccb0 RTL, 4570ca4 flow, tile views of r15
     - GDS, ECO, sign-off
     - -14.0 before the ECO, -0.65 after it (sign-off)
     - -0.9 after the ECO
     - -12.5 ps, then -2.6 ps at FF (sign-off)
     - 0
     - 0, but 68 nets open after the ECO
     - 209,467 um2 die, 29,697 synthesized cells
   * - r16a
     - top
     - r15 layout, ECO of 6658642 (full global route, 8 ps margins)
     - ECO, sign-off (grid, routing, lvs, parasitics, slack, electrical, clocks, power, ir, placement, macros)
     - +5.0 (sign-off)
     - 0
     - -4.6 ps at FF, 16 endpoints (sign-off)
     - 0
     - 0; grid, routing, LVS and IR pass
     - 1,620 tile pins over the new 80 ps view limit (built without it)
   * - r16
     - top
     - 504ccb0 RTL, flow of this run's commit, tile views with the 80 ps input limit
     - synthesis to GDS, ECO, sign-off, flat timing
     - -14.5 after the ECO (sign-off); flat -26.7
     - -61.2 (sign-off)
     - -3.7 ps at FF, 17 endpoints (sign-off); flat -7.4 ps
     - 0
     - 0
     - 209,467 um2 die, 29,697 synthesized cells
   * - r17
     - tile
     - 504ccb0 RTL, flow of d989d9b, empty build folder, 8 threads
     - synthesis to GDS, views with OCV at their inputs, sign-off
     - +20.0 (sign-off)
     - 0
     - +6.4 ps at FF (sign-off)
     - 0
     - 0
     - 20,727 um2 die, 57.4 % utilization routed, SIGNOFF PASS
   * - r17
     - top, before the ECO
     - 504ccb0 RTL, flow of d989d9b, tile views of r17, 8 threads
     - synthesis to GDS, sign-off timing only
     - -32.0 (sign-off)
     - 
     - -24.0 ps at FF, 155 endpoints (sign-off)
     - 0
     - 0
     - port skew 66.1 ps west, 37 unbuffered scan outputs, an SDC exception matching nothing
   * - r17
     - top, after the ECO
     - the routed top above, ECO of d989d9b
     - ECO, full sign-off with ``--record``, flat timing, own checks
     - -12.8 (sign-off)
     - -47.6 (sign-off)
     - -12.7 ps at FF, 80 endpoints (sign-off)
     - 0
     - 0
     - 209,467 um2 die; port skew 54.9 ps east; 4 slew pins
   * - r18
     - tile
     - ff2e6b5, clean clone, empty build folder, ``make signoff``, 8 threads
     - synthesis to GDS, views, sign-off with ``--record``
     - +20.0 (sign-off)
     - 0
     - +6.4 ps at FF (sign-off)
     - 0
     - 0
     - 20,727 um2 die, 57.4 % utilization routed, SIGNOFF PASS, the same figures as r17
   * - r18
     - top, after the ECO
     - ff2e6b5, same run, tile views of r18, 8 threads
     - synthesis to GDS, ECO, sign-off with ``--record``, own checks
     - -14.2 (sign-off)
     - -14.2 (sign-off)
     - +0.3 ps at FF, every corner passes (sign-off)
     - 0
     - 0
     - 209,467 um2 die; port skew within the limit; 2 slew pins; SIGNOFF FAIL in the run on a stale pending row, SIGNOFF OPEN (28 passed) with the list renewed
   * - r19
     - tile
     - r18's layout (equal stage stamps), sign-off at 494ef7d
     - sign-off with ``--record`` beside the top's ECO
     - +20.0 (sign-off)
     - 0
     - +6.4 ps at FF (sign-off)
     - 0
     - 0
     - SIGNOFF PASS (28 passed), the same figures as r18
   * - r19
     - top, first ECO round
     - 9e8ca16 RTL and flow to route, ECO of cdcf682, tile views of r18, 8 threads
     - synthesis to GDS, ECO with the sum register skew, sign-off of ad84e0a, flat timing
     - -12.2 (sign-off)
     - -13.3 (sign-off)
     - -11.6 ps at FF, 3 endpoints (sign-off)
     - 0
     - 0
     - 10 slew pins; the release's reciprocal miss gone; SIGNOFF FAIL in the first sign-off (stale pending list and record), SIGNOFF OPEN (27 passed) with both renewed
   * - r19
     - top, second ECO round
     - the first round's result, ECO round of 494ef7d
     - repair on extracted parasitics, reroute of the touched nets
     - +8.3 (ECO session)
     - 
     - +3.5 ps (ECO session)
     - 
     - 3,976 (router)
     - not signed off; the round was taken out of the flow at ad84e0a
   * - r20
     - tile
     - r18's layout (equal stage stamps), views rewritten at 63f25f7, sign-off at d18709e
     - views at the delivered clock edge, sign-off with ``--record``, own checks
     - +20.0 (sign-off)
     - 0
     - +6.4 ps at FF (sign-off)
     - 0
     - 0
     - SIGNOFF PASS (28 passed); the new views read the boundary within 0.3 ps (setup) and 1.4 ps (hold) of flat
   * - r20
     - top, second ECO round
     - r19's first round, ECO round of 711efe2, signed off at d18709e on the views of 63f25f7, 8 threads
     - repair on extracted parasitics, detailed route of every net on kept guides, sign-off with ``--record``, flat timing, own checks
     - +0.8 (sign-off)
     - 0
     - +2.3 ps at FF (sign-off)
     - 0
     - 0
     - 0 slew pins; SIGNOFF PASS (29 passed) in the second run, after the tile's; the first, beside the tile's, failed only ``levels``; ``--release`` passes at both levels (tile 29, top 30 passed); flat timing +1.4 ps setup, +2.3 ps hold
   * - r21
     - tile
     - clean clone of 69113e8, empty build folder, 8 threads
     - ``make signoff SIGNOFF_FLAGS=--record``, synthesis to GDS, views, sign-off, own checks
     - +20.0 (sign-off)
     - 0
     - +6.4 ps at FF (sign-off)
     - 0
     - 0
     - SIGNOFF PASS (28 passed); placed database equal to r18's
   * - r21
     - top, two ECO rounds
     - same run, 12 threads, first top on the views of 63f25f7
     - synthesis to GDS, two ECO rounds, sign-off with ``--record``, flat timing, own checks
     - +10.8 (sign-off)
     - 0
     - +0.7 ps at FF (sign-off)
     - 0
     - 0
     - SIGNOFF FAIL (28 passed; failed: electrical, one slew pin at 320.8 ps of 320); flat timing +18.3 ps setup, +0.7 ps hold; survivor checks undecided
   * - r21
     - top, third ECO round
     - r21's second round, ECO round of 6da95a0 run by its make commands, sign-off with ``--out``
     - threshold voltage swaps on 7 drivers, no cell or wire moved
     - +10.8 (sign-off)
     - 0
     - +0.7 ps at FF (sign-off)
     - 0
     - 0
     - SIGNOFF PASS (30 passed), run with ``--out`` outside make; worst slew 313.2 ps; flat timing and own checks not run on it
   * - r22
     - tile
     - clean clone, empty build folder, built at 46f7c49 and finished at a1add1f (same tile inputs but the finish stage), 8 threads
     - synthesis to GDS with the slew swaps in the finish stage, views, sign-off with ``--record``, own checks
     - +26.1 (sign-off)
     - 0
     - +2.6 ps at FF (sign-off)
     - 0
     - 0
     - SIGNOFF PASS (28 passed) after one threshold voltage swap (321.6 to 286.8 ps); SIGNOFF FAIL on that pin before it
   * - r22
     - top, three ECO rounds
     - same build folder, ``make signoff SIGNOFF_FLAGS=--record`` at a1add1f, 12 threads, first top with the wider sums
     - synthesis to GDS, three ECO rounds (no swap in the third), sign-off, flat timing and boundary correlation by hand
     - +10.7 (sign-off)
     - 0
     - -3.5 ps at FF (sign-off), 1 endpoint
     - 0
     - 0
     - SIGNOFF FAIL (slack: one scan hold path at FF); flat timing +10.4 ps setup, -5.1 ps hold on 4 endpoints; tile clock pins up to 59.3 ps at SS
   * - r22e
     - top, third ECO round again
     - r22's build folder, ``make signoff SIGNOFF_FLAGS=--record`` at 3ba2859 (only the third round redone), the top's sign-off again at 9039366 with the pending list renewed
     - third ECO round with hold swaps (109 swaps), sign-off at both levels, own checks with the flat SPEF copies
     - +10.7 (sign-off)
     - 0
     - +4.0 ps at FF (sign-off)
     - 0
     - 0
     - SIGNOFF PASS (29 passed) at 9039366, after SIGNOFF FAIL at 3ba2859 on two pending rows with nothing under them; tile SIGNOFF PASS (28 passed); flat timing +10.4 ps setup, +4.0 ps hold; boundary correlation within 0.3 ps (setup) and 1.4 ps (hold), tile clock pins up to 59.3 ps at SS against 56.0 ps
