Runs
====

One row per run of the flow. Slack is at the SS corner with 5% OCV and
33 ps of setup uncertainty; before the clock tree the clocks are ideal.
Area is standard-cell area without taps, fill or macros. The records
beside this table give cause and fix for each run that decided something.
Runs F1 to F5, S13 and S14 are of the 1.0 GHz grade, at a 1.0 ns clk.
Run V1 rebuilt releases 1.0, 1.1 and 1.2 for the views of release 1.2.1.
Runs SP1 to SP5 are release 1.0's netlist with spare cells, and runs B1
to B6, S15 and S16 are release 1.3 (the 1.1 sources with REVISION), whose
cells and area leave the spares out. Runs MR1 to MR3 and S17 to S19 are
release 1.3.1, the metal-only change on release 1.3. Runs R20-1 to R20-6,
S20 and S21 are release 2.0 on its own outline, whose cells and area leave the
spares out as well. Runs T1 to T9 and R20-7 trace release 2.0's hold and
setup spread before closure, on the frozen netlist and outline, and S22 to
S24 are its record and release runs. Runs V3 and V4
rebuilt releases 1.0 to 1.3.1 after release 2.0 changed the scripts that
they share. Runs W1 and W2 rebuilt release 2.0 for the split of its
power. Runs C1 to C5 (chain order), K0 to K9 (clock tree), Z0 to Z2
(sizing) and G0 to G2 (clock gating of the register groups) are the
trials of release 2.1, and S25 is its first full pass; their cells and
area leave the spares out. Run V5 rebuilt releases 1.0 to 2.0 after the
trials changed the scripts that they share. Runs R21-1 to R21-7 set the
clock arrival of release 2.1 and tried a balanced tree, S26 and S27 are
its record and release runs, and V6 rebuilt releases 1.0 to 2.0 on the
closed scripts. Runs RI-1 to RI-4 trace the reset inputs' bound, and S28
to S42 sign every release off again under it.

Bench runs are not flow runs and have no row here. ``bench_simulator.rst``
records the move of make bench into the team's simulator, and
``bench_r11.rst`` the release 1.1 bench.
``releases.rst`` lists the record of each release, with release 1.3.1's
signed-off figures, the closure of release 2.0 and what stays open.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - P1 depth 12
     - befb168
     - placement
     - 0 (+118.4)
     - 0
     - not run
     - 0
     - not run
     - 31,888
     - 7,036.4
     - `queue_depth.rst`
   * - P2 depth 8
     - befb168, depth 8
     - placement
     - 0 (+35.6)
     - 0
     - not run
     - 0
     - not run
     - 28,231
     - 6,006.3
     - `queue_depth.rst`
   * - P3 depth 16
     - befb168, depth 16
     - placement
     - 0 (+55.2)
     - 0
     - not run
     - 0
     - not run
     - 36,653
     - 8,168.6
     - `queue_depth.rst`
   * - P4
     - 4a6e90e, outline refixed at depth 16
     - placement
     - 0 (+48.4)
     - 0
     - not run
     - 0
     - not run
     - 36,986
     - 8,167.0
     - `queue_depth.rst`
   * - S1
     - e822143
     - routed, whole sign-off
     - 0 (+60.9)
     - 0
     - +6.5 func FF, -41.9 shift
     - 0
     - 175,882 markers (GDS cells misplaced)
     - 42,324
     - 8,765.9
     - `first_signoff.rst`
   * - S2
     - 4fa4cb1
     - routed, whole sign-off
     - 0 (+58.6)
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 43,157
     - 8,847.1
     - `first_signoff.rst`
   * - S3
     - 4fa4cb1, layout at b8fabb8
     - routed, whole sign-off
     - 0 (+81.1)
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 43,157
     - 8,847.1
     - `final_signoff.rst`
   * - S4
     - 4fa4cb1, layout at 59ee0fd
     - routed, whole sign-off, SIGNOFF PASS
     - 0 (+141.2)
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 42,840
     - 8,833.5
     - `final_signoff.rst`
   * - S5
     - 4fa4cb1, layout at 39ee0d0
     - routed, whole sign-off
     - 0 (+140.6)
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 42,847
     - 8,830.0
     - `scan_out_budget.rst`
   * - S6
     - 4fa4cb1, layout at 4c70ef7, clean clone
     - routed, whole sign-off, SIGNOFF PASS
     - 0 (+132.4)
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 42,872
     - 8,831.6
     - `scan_out_budget.rst`
   * - V1
     - 4fa4cb1, layout at 4c70ef7
     - routed, sign-off timing alone, hand-off views
     - 0 (+132.4)
     - 0
     - +6.3 (FF)
     - not run
     - not run
     - 42,872
     - 8,831.6
     - `views.rst`
   * - R1 pin plan
     - 4fa4cb1, layout at b4c69d5
     - routed, sign-off timing, placement, routing and macros
     - 0 (+151.4)
     - 0
     - +5.1 (FF)
     - 0
     - 0 at the router, sign-off DRC not run
     - 42,375
     - 8,788.5
     - `pin_plan.rst`
   * - E1
     - 4fa4cb1, layout at b19c78b, decap fill
     - ECO stage (no change); sign-off timing, routing, DRC, LVS, placement
     - 0 (+132.4)
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 42,872
     - 8,831.6
     - `eco_stage.rst`
   * - E2
     - 4fa4cb1, layout at b19c78b, ECO hold margin 10 ps (scratch)
     - ECO stage (1,932 hold buffers); sign-off routing, slack, electrical
     - 0 (+132.6)
     - 0
     - +9.8 (FF)
     - not read
     - 0 router markers, no DRC run
     - 44,804
     - 8,977.0
     - `eco_stage.rst`
   * - S7 attempt
     - 4fa4cb1, layout at 0055b94
     - stopped at the ECO stage's sign-off extraction
     - not read
     - not read
     - not read
     - 0
     - not run
     - 42,375
     - 8,788.5
     - `release.rst`
   * - S7
     - 4fa4cb1, layout at a50ab27
     - whole sign-off with --record, SIGNOFF PASS
     - 0 (+151.4)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 42,375
     - 8,788.5
     - `release.rst`
   * - S8
     - 4fa4cb1, release 1.0 at acc86a7
     - whole sign-off with --release, SIGNOFF PASS
     - 0 (+151.4)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 42,375
     - 8,788.5
     - `release.rst`
   * - C1
     - 4fa4cb1, layout at 4c70ef7 (S6) rebuilt
     - final stage, clock report and tree walk
     - 0 (+129.3)
     - 0
     - +6.1 (FF)
     - 0
     - 0 at the router, sign-off DRC not run
     - 42,872
     - 8,831.6
     - `clock_insertion.rst`
   * - C2
     - 4fa4cb1, layout at b4c69d5, pin plan alone
     - final stage, clock report and tree walk
     - 0 (+145.7)
     - 0
     - +7.3 (FF)
     - 0
     - 0 at the router, sign-off DRC not run
     - 42,375
     - 8,788.5
     - `clock_insertion.rst`
   * - C3
     - 4fa4cb1, layout at 0c0ec75, decap fill alone
     - final stage, clock report and tree walk
     - 0 (+129.2)
     - 0
     - +6.1 (FF)
     - 0
     - 0 at the router, sign-off DRC not run
     - 42,872
     - 8,831.6
     - `clock_insertion.rst`
   * - R11-1
     - 8422f2e (1.1), cones copied down to registers, ports and macros
     - 9_r11, the flow's timing on sign-off's parasitics of 8_patch
     - 0 (+111.7, flow)
     - 0
     - +7.0 (FF, flow)
     - not read
     - 0 router markers
     - 42,400
     - not read
     - `eco_r11.rst`
   * - R11-2
     - 8422f2e (1.1), patch at edf3d49
     - 9_r11; sign-off timing, equiv, placement, routing and DRC passed
     - 0 (+152.8)
     - 0
     - +5.1 (FF)
     - not read
     - 0
     - 42,397
     - 8,790.4
     - `eco_r11.rst`
   * - S9
     - 4fa4cb1 and the 1.1 counters module, at 5b95ba1
     - whole 1.1 sign-off with --record, SIGNOFF PASS
     - 0 (+152.8)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 42,397
     - 8,790.4
     - `release_r11.rst`
   * - S10
     - 4fa4cb1 and the 1.1 counters module, release 1.1 at 40e2c08
     - whole 1.1 sign-off with --release, SIGNOFF PASS
     - 0 (+152.8)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 42,397
     - 8,790.4
     - `release_r11.rst`
   * - S11
     - 4fa4cb1, release 1.0 rebuilt at 995b2d4
     - whole 1.0 sign-off with --release, SIGNOFF PASS
     - 0 (+151.4)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 42,375
     - 8,788.5
     - `release_r11.rst`
   * - F1
     - 1.1 sources at 1.0 ns, release 1.0 settings
     - ECO stage
     - 0 (+34.3)
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 43,012
     - 8,859.3
     - `speed_grade.rst`
   * - F2
     - as F1, root delay 2 x BUFx12f LVT
     - clock tree
     - 0 (+15.8)
     - 0
     - +6.8 (FF)
     - not run
     - not run
     - 42,141
     - 8,787.8
     - `speed_grade.rst`
   * - F3
     - as F2, threshold swap within 60 ps
     - routing
     - 0 (+46.2)
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - 43,294
     - 8,884.8
     - `speed_grade.rst`
   * - F4
     - as F2, threshold swap within 100 ps
     - ECO stage
     - 0 (+50.4)
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 43,267
     - 8,882.9
     - `speed_grade.rst`
   * - F5
     - as F4, root delay 2 x BUFx12f SLVT
     - ECO stage
     - 0 (+39.4)
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 43,154
     - 8,877.5
     - `speed_grade.rst`
   * - S12
     - 4fa4cb1 and the 1.1 counters module, at e692db6 (flow variables)
     - whole 1.1 sign-off, SIGNOFF PASS
     - 0 (+152.8)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 42,397
     - 8,790.4
     - `release_1ghz.rst`
   * - S13
     - 4fa4cb1 and the 1.1 counters module, 1.0 GHz grade at 27ef624
     - whole grade sign-off with --record, SIGNOFF PASS
     - 0 (+44.4)
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 43,154
     - 8,877.5
     - `release_1ghz.rst`
   * - S14
     - 4fa4cb1 and the 1.1 counters module, release 1.2 at e38a6ac
     - whole grade sign-off with --release, SIGNOFF PASS
     - 0 (+44.4)
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 43,154
     - 8,877.5
     - `release_1ghz.rst`
   * - SP1
     - release 1.0 netlist, flow at 33cfd82, SPARE_CELLS=1
     - final stage
     - 0 (+68.5)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 42,688
     - 8,819.9
     - `spare_cells.rst`
   * - SP2
     - release 1.0 netlist, 12 um islands on any row point
     - final stage
     - 0 (+146.3)
     - 0
     - +3.1 (FF)
     - not kept
     - not kept
     - not kept
     - not kept
     - `spare_cells.rst`
   * - SP3
     - release 1.0 netlist, 12 um islands on row pieces
     - final stage
     - 0 (+30.1)
     - 0
     - +6.1 (FF)
     - not kept
     - not kept
     - not kept
     - not kept
     - `spare_cells.rst`
   * - SP4
     - release 1.0 netlist, flow at 7202a2e, SPARE_CELLS=1
     - ECO stage
     - 0 (+61.0)
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 42,190
     - 8,786.0
     - `spare_cells.rst`
   * - SP5
     - release 1.0 netlist, as SP4 with two root delay buffers
     - final stage
     - 0 (+37.3)
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 42,175
     - 8,796.4
     - `spare_cells.rst`
   * - B1
     - 1.3 sources, release 1.0 settings, no spares
     - final stage
     - 0 (+75.5)
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 42,429
     - 8,803.2
     - `release_r13.rst`
   * - B2
     - 1.3 sources, spares, swap within 150 ps, one root delay BUFx12f SLVT
     - final stage
     - 0 (+153.9)
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 43,382
     - not kept
     - `release_r13.rst`
   * - B3
     - as B2 without root delay
     - final stage
     - 0 (+137.4)
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 43,297
     - not kept
     - `release_r13.rst`
   * - B4
     - as B2 with two root delay buffers (release 1.3's settings), 4 threads
     - ECO stage
     - 0 (+162.2)
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 43,388
     - 8,875.6
     - `release_r13.rst`
   * - B5
     - as B4, swap within 200 ps
     - route stage
     - 0 (+112.9)
     - 0
     - not kept
     - 0
     - not kept
     - not kept
     - not kept
     - `release_r13.rst`
   * - B6
     - as B4 on 8 threads
     - final stage
     - 0 (+159.7)
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 43,388
     - 8,875.6
     - `release_r13.rst`
   * - S15
     - 1.3 sources at 65d94bc
     - whole 1.3 sign-off with --record, SIGNOFF PASS
     - 0 (+161.2)
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 43,388
     - 8,875.6
     - `release_r13.rst`
   * - S16
     - 1.3 sources, release 1.3 at d8b55d3
     - whole 1.3 sign-off with --release, SIGNOFF PASS
     - 0 (+161.2)
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 43,388
     - 8,875.6
     - `release_r13.rst`
   * - V1
     - releases 1.0, 1.1 and 1.2 at d8b55d3 (release 1.2.1)
     - ECO stage of each, sign-off timing, views and trial top
     - 0 (+151.4, +152.8, +44.4 at 1.0 ns)
     - 0
     - +5.1, +5.1, +6.1 (FF)
     - 0
     - 0
     - as S8, S10, S14
     - as S8, S10, S14
     - `slot_abstract.rst`
   * - MR1 to MR3
     - 1.3 layout with two test edits and the release 1.3.1 edit
     - metal route of the changed nets on M2 to M5 (7, 317 and 171 nets)
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - as S16
     - as S16
     - `metal_route_r131.rst`
   * - S17
     - 1.3.1 at 544fb75
     - whole 1.3.1 sign-off with --record, SIGNOFF FAIL (two faults of one
       name; faults check not run), every own check passed
     - 0 (+159.8)
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 43,388 and 49 spares used
     - 8,875.6
     - `release_r131.rst`
   * - S18
     - 1.3.1 at 40d4dc2
     - whole 1.3.1 sign-off with --record, SIGNOFF PASS
     - 0 (+159.8)
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 43,388 and 49 spares used
     - 8,875.6
     - `release_r131.rst`
   * - S19
     - 1.3.1, release 1.3.1 at b407d7b
     - whole 1.3.1 sign-off with --release, SIGNOFF PASS
     - 0 (+159.8)
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 43,388 and 49 spares used
     - 8,875.6
     - `release_r131.rst`
   * - V2
     - releases 1.0, 1.1 and 1.2 at 4dbe93c
     - ECO stage of each (release 1.1's repair stage)
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - as S8, S10, S14
     - as S8, S10, S14
     - `release_r131.rst`
   * - R20-1
     - 2.0 at 1ec38da, buffer columns facing
     - routing, 674 markers at the R0 column's pins
     - 0 (+94.4, placed)
     - 0
     - not extracted
     - 0
     - 674
     - 38,712 (placed)
     - 8,474.6 (placed)
     - `floorplan_r20.rst`
   * - R20-2
     - as R20-1, R0 column 1.3 um west
     - routing, 673 markers at the R0 column's pins
     - 0 (+105.6, placed)
     - 0
     - not extracted
     - 0
     - 673
     - not kept
     - not kept
     - `floorplan_r20.rst`
   * - R20-3
     - as R20-1, columns back to back
     - routing, 673 markers at the R0 column's pins
     - 0 (+66.2, placed)
     - 0
     - not extracted
     - 0
     - 673
     - not kept
     - not kept
     - `floorplan_r20.rst`
   * - R20-4
     - as R20-3, R0 column 0.216 um off the grid
     - ECO stage and GDS; sign-off of layout, timing and decks
     - 0 (+175.6)
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 45,194
     - 9,186.9
     - `floorplan_r20.rst`
   * - R20-5
     - 2.0 at 943de42, as R20-4
     - routing, 6 markers at two R0 pins
     - 0 (+146.8)
     - 0
     - +7.2 (FF)
     - 0
     - 6
     - 45,625
     - 9,288.1
     - `floorplan_r20.rst`
   * - R20-6
     - 2.0 at 943de42, R0 column 0.162 um off the grid
     - ECO stage and GDS; sign-off of layout, timing, power and decks
     - 0 (+154.5)
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 45,388
     - 9,281.7
     - `floorplan_r20.rst`
   * - S20
     - 2.0 at d2861ab (RTL 943de42)
     - routed, whole sign-off (SIGNOFF FAIL on the record alone, 29 passed)
     - 0 (+154.5)
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 45,388
     - 9,281.7
     - `first_pass_r20.rst`
   * - S21
     - 2.0 at 32e401b (RTL 943de42)
     - routed, whole sign-off (SIGNOFF FAIL on the record alone, 29 passed); every own check passed
     - 0 (+154.5)
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 45,388
     - 9,281.7
     - `first_pass_r20.rst`
   * - T1
     - 2.0 at 6d6d2bf (RTL 943de42), density 0.58
     - routing
     - 0 (+134.6)
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 45,925
     - 9,310.1
     - `closure_r20.rst`
   * - T2
     - 2.0 at 6d6d2bf, density 0.62
     - routing
     - 0 (+142.1)
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 46,336
     - 9,309.6
     - `closure_r20.rst`
   * - T3
     - 2.0, chain order by clock gate
     - routing
     - 0 (+99.9)
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 43,446
     - not kept
     - `closure_r20.rst`
   * - T4
     - T3 with 150 ps of setup kept by hold repair
     - routing
     - 0 (+140.6)
     - 0
     - +10.7 (FF)
     - 0
     - 0
     - 43,438
     - not kept
     - `closure_r20.rst`
   * - T5
     - T4 at density 0.58
     - routing
     - 0 (+159.8)
     - 0
     - +11.2 (FF)
     - 0
     - 0
     - 42,905
     - not kept
     - `closure_r20.rst`
   * - T6
     - T4 at density 0.62
     - routing
     - 0 (+116.5)
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 43,396
     - not kept
     - `closure_r20.rst`
   * - R20-7
     - 2.0 at 95cc501, closure settings
     - ECO stage and GDS; sign-off of layout, timing, power and decks
     - 0 (+175.3)
     - 0
     - +10.8 (FF)
     - 0
     - 0
     - 43,348
     - 9,134.6
     - `closure_r20.rst`
   * - T7
     - R20-7 at density 0.58
     - routing
     - 0 (+174.3)
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 42,813
     - 9,075.4
     - `closure_r20.rst`
   * - T8
     - R20-7 at density 0.61
     - routing
     - 0 (+186.6)
     - 0
     - +11.5 (FF)
     - 0
     - 0
     - 43,253
     - 9,110.2
     - `closure_r20.rst`
   * - T9
     - R20-7 at density 0.62
     - routing
     - 0 (+166.9)
     - 0
     - +12.1 (FF)
     - 0
     - 0
     - 43,418
     - 9,119.9
     - `closure_r20.rst`
   * - V3
     - releases 1.0 to 1.3.1 at 8f68f53
     - ECO stage of 1.0, 1.2 and 1.3, 1.1's repair stage, 1.3.1's metal route
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - as S8, S10, S14, S16, S19
     - as S8, S10, S14, S16, S19
     - `first_pass_r20.rst`
   * - S22
     - 2.0 at 9f74373 (RTL 943de42), closure settings
     - routed, whole sign-off with --record (SIGNOFF FAIL on gate simulation alone, 28 passed); every own check passed
     - 0 (+175.3)
     - 0
     - +10.8 (FF)
     - 0
     - 0
     - 43,348
     - 9,134.6
     - `bench_r20.rst`
   * - S23
     - 2.0 at 9cba3da (RTL 943de42)
     - routed, whole sign-off with --record (SIGNOFF PASS, 29 passed); every own check passed
     - 0 (+175.3)
     - 0
     - +10.8 (FF)
     - 0
     - 0
     - 43,348
     - 9,134.6
     - `release_r20.rst`
   * - S24
     - 2.0 at d4ece69 (RTL 943de42)
     - routed, whole sign-off with --release (SIGNOFF PASS, 30 passed); every own check passed
     - 0 (+175.3)
     - 0
     - +10.8 (FF)
     - 0
     - 0
     - 43,348
     - 9,134.6
     - `release_r20.rst`
   * - V4
     - releases 1.0 to 1.3.1 at 6a081c7
     - ECO stage of 1.0, 1.2 and 1.3, 1.1's repair stage, 1.3.1's metal route
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - as S8, S10, S14, S16, S19
     - as S8, S10, S14, S16, S19
     - `closure_r20.rst`
   * - W1
     - 2.0 at 0d578a3 (RTL 943de42)
     - ECO stage rebuilt (DEF d2b4d61b0f9b), sign-off power and the split (56.235 mW)
     - as S24
     - as S24
     - as S24
     - 0
     - 0
     - as S24
     - as S24
     - `power_split_r20.rst`
   * - W2
     - 2.0 at e79b350, bench with the 2.1 selection
     - as W1 (56.235 mW)
     - as S24
     - as S24
     - as S24
     - 0
     - 0
     - as S24
     - as S24
     - `power_split_r20.rst`
   * - C1
     - 2.1 at 0e487c4 (RTL before gating)
     - ECO stage, gate order
     - 0 (+155.2)
     - 0
     - +9.7 (FF)
     - 0
     - not read
     - 43,037
     - 9,022.7
     - `trials_r21_chain.rst`
   * - C4
     - 2.1 at 0e487c4 (RTL before gating)
     - ECO stage, nearest order
     - 0 (+171.7)
     - 0
     - +10.9 (FF)
     - 0
     - not read
     - 43,192
     - 9,049.4
     - `trials_r21_chain.rst`
   * - C5
     - 2.1 at 0e487c4 (RTL before gating)
     - routed, window order (40 um)
     - 0 (+175.3)
     - 0
     - +9.6 (FF)
     - 0
     - not read
     - 43,106
     - 9,103.0
     - `trials_r21_chain.rst`
   * - K0
     - 2.1 at 0e487c4 (RTL before gating)
     - ECO stage, release 2.0 tree settings
     - 0 (+155.2)
     - 0
     - +9.7 (FF)
     - 0
     - not read
     - 43,037
     - 9,022.7
     - `trials_r21_tree.rst`
   * - K8
     - 2.1 at 0e487c4 (RTL before gating)
     - routed, BUFx8 root, 45 ps leaf slew, BUFx6f leaves, root delay
     - 0 (+166.8)
     - 0
     - +10.8 (FF)
     - 0
     - not read
     - 42,750
     - 8,953.8
     - `trials_r21_tree.rst`
   * - K9
     - 2.1 at 0e487c4 (RTL before gating)
     - routed, K8 with an SLVT BUFx3 root delay
     - 0 (+182.5)
     - 0
     - +9.0 (FF)
     - 0
     - not read
     - 42,311
     - 8,914.0
     - `trials_r21_tree.rst`
   * - Z0
     - 2.1 at 0e487c4 (RTL before gating)
     - ECO stage, no power recovery (55.703 mW)
     - 0 (+161.9, sign-off)
     - 0
     - +9.9 (FF)
     - 0
     - not read
     - 43,037
     - 9,022.7
     - `trials_r21_sizing.rst`
   * - Z1
     - 2.1 at 0e487c4 (RTL before gating)
     - ECO stage, recovery to 110 ps, ECO setup margin 100
     - 0 (+140.2, sign-off)
     - 0
     - +9.8 (FF)
     - 0
     - not read
     - 43,025
     - 9,035.1
     - `trials_r21_sizing.rst`
   * - Z2
     - 2.1 at 0e487c4 (RTL before gating)
     - ECO stage, recovery to 100 ps with TT timed (55.725 mW)
     - 0 (+123.8, sign-off)
     - 0
     - +10.2 (FF)
     - 0
     - not read
     - 43,083
     - 9,046.5
     - `trials_r21_sizing.rst`
   * - G0
     - 2.1 at 9bb9d19
     - ECO stage, sign-off power only (55.703 mW)
     - 0 (+161.9)
     - 0
     - +9.9
     - 0
     - 0
     - 43,037
     - 9,022.7
     - `gating_r21.rst`
   * - G1
     - 2.1 at c6f37c7
     - ECO stage, sign-off power only (52.851 mW)
     - 0 (+201.2)
     - 0
     - +11.3
     - 0
     - 0
     - 43,037
     - 9,124.0
     - `gating_r21.rst`
   * - G2
     - 2.1 at 3bede3f
     - ECO stage, sign-off power only (52.577 mW)
     - 0 (+180.4)
     - 0
     - +10.9
     - 0
     - 0
     - 43,145
     - 9,136.6
     - `gating_r21.rst`
   * - S25
     - 2.1 at 23c1d5d (gated RTL)
     - routed, whole sign-off (SIGNOFF FAIL, 28 passed; faults and record failed); own checks failed: check-spares, check-arrival
     - 0 (+180.1)
     - 0
     - +10.8 (FF)
     - 0
     - 0
     - 36,370 synthesized, 47,445 placed
     - 9,450.9 (with spares)
     - `first_pass_r21.rst`
   * - V5
     - releases 1.0 to 2.0 at 6471c78
     - ECO stage of 1.0, 1.2, 1.3 and 2.0, 1.1's repair stage, 1.3.1's metal route
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - as S8, S10, S14, S16, S19, S24
     - as S8, S10, S14, S16, S19, S24
     - `first_pass_r21.rst`
   * - A1
     - 2.1 at 3bc7a97, no root delay
     - ECO stage, sign-off clocks run (arrival 262.1 ps SS, 151.2 ps FF)
     - not timed
     - not timed
     - +9.8 (FF, flow)
     - 0
     - not read
     - not read
     - not read
     - `first_pass_r21.rst`
   * - R21-1
     - 2.1 at 3dcd9c8, root BUFx8 SLVT, SLVT BUFx3 delay
     - ECO stage, sign-off clocks run (arrival 291.0 ps SS, 171.6 ps FF, skew 31.9 ps)
     - 0 (+195.9, flow)
     - 0
     - +10.8 (FF, flow)
     - 0
     - 0
     - 43,089 (flow, with spares)
     - 8,996.9 (flow, with spares)
     - `closure_r21.rst`
   * - R21-2
     - 2.1 at 3dcd9c8, root BUFx8 SLVT, SLVT BUFx2 delay
     - ECO stage, sign-off clocks run (arrival 291.4 ps SS, 171.6 ps FF, skew 30.5 ps)
     - not kept
     - not kept
     - not kept
     - 0
     - not kept
     - not kept
     - not kept
     - `closure_r21.rst`
   * - R21-3
     - 2.1 at 3dcd9c8, root BUFx6f SLVT, SLVT BUFx3 delay
     - ECO stage, sign-off clocks run (arrival 276.6 ps SS, 163.1 ps FF, skew 24.6 ps); same DEF at 4 and 7 threads
     - 0 (+173.7, flow)
     - 0
     - +9.0 (FF, flow)
     - 0
     - 0
     - 42,582 (flow, with spares)
     - 8,953.4 (flow, with spares)
     - `closure_r21.rst`
   * - R21-4
     - 2.1 at 6b1e2ca, SLVT BUFx3 delay, root to BUFx12f SLVT after the tree
     - ECO stage, sign-off clocks run (arrival 263.0 ps SS, 154.7 ps FF, skew 34.4 ps)
     - 0 (+170.8, flow)
     - 0
     - +9.9 (FF, flow)
     - 0
     - 0
     - 43,367 (flow, with spares)
     - 9,030.4 (flow, with spares)
     - `closure_r21.rst`
   * - R21-5
     - 2.1 at 6b1e2ca, SLVT BUFx3 delay, root to BUFx10 SLVT after the tree
     - ECO stage, sign-off clocks run (arrival 266.4 ps SS, 156.4 ps FF, skew 34.2 ps)
     - 0 (+171.5, flow)
     - 0
     - +9.3 (FF, flow)
     - 0
     - 0
     - 43,030 (flow, with spares)
     - 8,982.8 (flow, with spares)
     - `closure_r21.rst`
   * - R21-6
     - 2.1 at 9afe68a, SLVT BUFx2 delay, root to BUFx12 LVT after the tree
     - ECO stage, sign-off clocks run (arrival 273.6 ps SS, 159.3 ps FF, skew 34.5 ps)
     - 0 (+170.7, flow)
     - 0
     - +8.3 (FF, flow)
     - 0
     - 0
     - 43,285 (flow, with spares)
     - 9,012.8 (flow, with spares)
     - `closure_r21.rst`
   * - R21-7
     - as R21-1 with CLOCK_MAX_SKEW=15
     - ECO stage, sign-off clocks run (arrival 289.0 ps SS, 171.2 ps FF, skew 13.4 ps)
     - 0 (+202.1, flow)
     - 0
     - +9.4 (FF, flow)
     - 0
     - 0
     - 43,135 (flow, with spares)
     - 9,059.8 (flow, with spares)
     - `closure_r21.rst`
   * - S26
     - 2.1 at 9afe68a (record run)
     - routed, whole sign-off with --record (SIGNOFF PASS, 29 passed, faults 21 of 21); every own check passed; 4,952 s
     - 0 (+168.1)
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 36,370 synthesized, 47,354 placed
     - 9,410.3 (with spares)
     - `release_r21.rst`
   * - S27
     - 2.1 at 3fd76e1 (release run)
     - routed, whole sign-off with --release (SIGNOFF PASS, 30 passed, record 22 of 22); every own check passed; DEF f73622a685e2, GDS 08eba0abd8a8; 4,776 s
     - 0 (+168.1)
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 36,370 synthesized, 47,354 placed
     - 9,410.3 (with spares)
     - `release_r21.rst`
   * - V6
     - releases 1.0 to 2.0 at 124bde6
     - ECO stage of 1.0, 1.2, 1.3 and 2.0, 1.1's repair stage, 1.3.1's metal route; every DEF as released; 3,462 s
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - as S8, S10, S14, S16, S19, S24
     - as S8, S10, S14, S16, S19, S24
     - `release_r21.rst`
   * - RI-1
     - releases 2.1, 2.0, 1.3 and 1.0 at 5543cdb (bound in the functional constraints)
     - ECO stage of each; every DEF changed (the flow's setup repair took the reset path); stopped before sign-off
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - not counted
     - not counted
     - `reset_inputs.rst`
   * - RI-2
     - 2.1 at 7c6c8d8
     - ECO stage, make eco-r21 PNR_THREADS=6; DEF f73622a685e2 as released
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - as S27
     - as S27
     - `reset_inputs.rst`
   * - RI-3
     - RI-1's 2.1 layout, bound in its own file (817e97d's configuration)
     - sign-off parasitics, slack, exceptions, constrained and sdc only: all passed
     - 0 (+163.8)
     - 0
     - +13.8 (FF)
     - 0
     - not run
     - not counted
     - not counted
     - `reset_inputs.rst`
   * - RI-4
     - RI-1's 2.1 layout with the planted fault reset_path_delayed
     - sign-off parasitics and slack only: slack failed on rst_n, as planted
     - -274.3
     - -274.3
     - not judged
     - 0
     - 0 (router)
     - not counted
     - not counted
     - `reset_inputs.rst`
   * - S28
     - 2.1 at 817e97d (record run under the reset bound)
     - routed, whole sign-off with --record (SIGNOFF PASS, 29 passed, faults 22 of 22); every own check passed; DEF f73622a685e2, GDS 08eba0abd8a8; 10,614 s with the build, beside four other runs
     - 0 (+168.1)
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 36,370 synthesized, 47,354 placed
     - 9,410.3 (with spares)
     - `reset_inputs.rst`
   * - S29
     - 2.0 at 817e97d, sign-off at a56a1ab (record run under the reset bound)
     - routed, whole sign-off with --record (SIGNOFF PASS, 29 passed); every own check passed; DEF d2b4d61b0f9b; 6,272 s for the sign-off and own checks
     - 0 (+40.9, rst_n)
     - 0
     - +10.8 (FF)
     - 0
     - 0
     - as S24
     - as S24
     - `reset_inputs.rst`
   * - S30
     - 1.0 at a56a1ab (record run under the reset bound)
     - routed, whole sign-off with --record (SIGNOFF PASS, 29 passed); every own check passed; DEF f393870530e2; 6,113 s with the build
     - 0 (+151.4)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - as S8
     - as S8
     - `reset_inputs.rst`
   * - S31
     - 1.3 at a56a1ab (record run under the reset bound)
     - routed, whole sign-off with --record: SIGNOFF FAIL, 29 passed, faults 11 of 12 (views_bump_moved undone in sign-off's copy); DEF b5bd3bd2abf3; figures not committed
     - 0 (+142.2, rst_n)
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - as S16
     - as S16
     - `reset_inputs.rst`
   * - S32
     - 1.1 at a56a1ab, in S30's clone (record run under the reset bound)
     - patched and repaired 1.0 layout, whole sign-off with --record (SIGNOFF PASS, 30 passed); every own check passed; DEF fbe4711c3a94
     - 0 (+152.8)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - as S10
     - as S10
     - `reset_inputs.rst`
   * - S33
     - 1.3.1 at a56a1ab
     - metal route; sign-off parasitics, slack, exceptions, constrained and sdc only (SIGNOFF PARTIAL), all passed; DEF 6742b0606e7c
     - 0 (+142.2, rst_n)
     - 0
     - +6.1 (FF)
     - 0
     - not run
     - as S19
     - as S19
     - `reset_inputs.rst`
   * - S34
     - 1.2 at d2e6ea0
     - ECO stage; sign-off parasitics, slack, exceptions, constrained and sdc only (SIGNOFF PARTIAL), all passed; DEF aeb1e5a5a3f6
     - 0 (+44.4)
     - 0
     - +6.1 (FF)
     - 0
     - not run
     - as S14
     - as S14
     - `reset_inputs.rst`
   * - S35
     - 2.1 at d2e6ea0 (release run under the reset bound)
     - routed, whole sign-off with --release, stopped after 2,759 s with 25 checks passed and none failed (drc, mutants, goals, faults and record not run)
     - 0 (+168.1)
     - 0
     - +8.3 (FF)
     - 0
     - not run
     - as S28
     - as S28
     - `reset_inputs.rst`
   * - S36
     - 1.3 at 06700da (record run under the reset bound)
     - routed, whole sign-off with --record (SIGNOFF PASS, 30 passed, faults 12 of 12); every own check passed; DEF b5bd3bd2abf3; 7,492 s for the make target, beside two other runs
     - 0 (+142.2, rst_n)
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - as S16
     - as S16
     - `reset_inputs.rst`
   * - S37
     - 1.3.1 at 06700da, in S36's clone (record run under the reset bound)
     - metal route, whole sign-off with --record: SIGNOFF FAIL, 29 passed, goals 13 of 14 (setup +142.2 ps against the goal +156.2 ps); DEF 6742b0606e7c; figures not committed
     - 0 (+142.2, rst_n)
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - as S19
     - as S19
     - `reset_inputs.rst`
   * - S38
     - 1.2 at 06700da (record run under the reset bound)
     - ECO stage, whole sign-off with --record (SIGNOFF PASS, 30 passed, faults 10 of 10); every own check passed; DEF aeb1e5a5a3f6; 6,947 s for the make target, beside two other runs
     - 0 (+44.4)
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - as S14
     - as S14
     - `reset_inputs.rst`
   * - S39
     - 2.1 at 06700da (release run under the reset bound)
     - routed, whole sign-off with --release (SIGNOFF PASS, 30 passed, record 22 of 22, faults 22 of 22); every own check passed; DEF f73622a685e2, GDS 08eba0abd8a8; 7,385 s for the make target, beside two other runs
     - 0 (+168.1)
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - as S28
     - as S28
     - `reset_inputs.rst`
   * - S40
     - 1.3.1 at a549bc9 (record run under the reset bound)
     - metal route, whole sign-off with --record (SIGNOFF PASS, 30 passed, goals 14 of 14, faults 21 of 21); every own check passed; DEF 6742b0606e7c, GDS 17199307eaa8; 7,541 s for the make target, alone but for S41, S42 and a CI run
     - 0 (+142.2, rst_n)
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - as S19
     - as S19
     - `reset_inputs.rst`
   * - S41
     - 1.3 at a549bc9, on S36's build
     - sign-off parasitics, slack, constrained, exceptions and sdc only with --record (SIGNOFF PARTIAL, 5 passed); rows equal to S36's figures
     - 0 (+142.2, rst_n)
     - 0
     - +6.1 (FF)
     - 0
     - not run
     - as S16
     - as S16
     - `reset_inputs.rst`
   * - S42
     - 1.2 at a549bc9, on S38's build
     - sign-off parasitics, slack, constrained, exceptions and sdc only with --record (SIGNOFF PARTIAL, 5 passed); rows equal to S38's figures
     - 0 (+44.4)
     - 0
     - +6.1 (FF)
     - 0
     - not run
     - as S14
     - as S14
     - `reset_inputs.rst`
