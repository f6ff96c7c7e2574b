Runs
====

One row per run that decided something. Slack figures are at the SS corner
in functional mode; before the clock tree they are with ideal clocks.
Records of the runs marked with a name are in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-w12-w16
     - lane
     - d1b970e
     - synthesis, six builds
     - -66 to -33 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,312 to 13,175
     - synth_width.rst
   * - lane-place-1
     - lane
     - 71fe002
     - detailed placement (netlist without inferred gates, 28,984 cells)
     - +19.6
     - 0
     - not timed
     - n/a
     - n/a
     - core 104.2 x 275.4
     -
   * - lane-place-2
     - lane
     - ceeed90
     - detailed placement (gated netlist, ROT_COEF_W = 16)
     - +12.5
     - 0
     - not timed
     - n/a
     - n/a
     - core 99.6 x 275.4, 48.9% utilization
     -
   * - top-place-1
     - top
     - 816d871
     - detailed placement
     - -600.8 (six lane scan_en pins)
     - -2,829.4
     - not timed
     - n/a
     - n/a
     - die 661.2 x 300.8, strip 24.0% utilization
     - top_place_scan_en.rst
   * - top-place-2
     - top
     - 6fb1d95
     - detailed placement
     - +121.6
     - 0
     - not timed
     - n/a
     - n/a
     - die 661.2 x 300.8
     - top_place_scan_en.rst
   * - lane-route-1
     - lane
     - 173e813
     - routed, filled, GDS and views
     - +30.7
     - 0
     - +8.1
     - 0 after repair
     - 0
     - core 99.576 x 275.4, 49.68% utilization
     - lane_outline.rst
   * - lane-route-2
     - lane
     - d6b10be
     - routed, filled, GDS and views
     - +28.6
     - 0
     - +7.8
     - 0 after repair
     - 0
     - core 95.148 x 275.4, 51.74% utilization
     - lane_outline.rst
   * - lane-route-3
     - lane
     - 021e578
     - routed, filled, GDS and views; whole sign-off FAIL on setup only
       (-3.2 ps, scan_in[3] to a scan input)
     - +3.3
     - 0
     - +7.4
     - 0 after repair
     - 0
     - core 95.148 x 275.4, 51.93% utilization
     - lane_ir.rst
   * - lane-route-4
     - lane
     - dd03a0f
     - routed, filled, GDS and views; whole sign-off PASS
     - +29.4 (sign-off in signoff_lane.txt)
     - 0
     - +7.5
     - 0 after repair
     - 0
     - core 95.148 x 275.4, 51.92% utilization
     - signoff_lane.txt
   * - top-route-1
     - top
     - 0ccec38
     - routed, filled, GDS; whole sign-off FAIL on structure, crossings (both listed since) and ir
     - +76.3 (sign-off)
     - 0
     - +4.2 (sign-off, FF)
     - 0
     - 0
     - die 633.7 x 307.8
     - signoff_top.txt
   * - top-route-2
     - top
     - 15d6cdf
     - routed, filled, GDS; whole sign-off
     - +40.8
     - 0
     - +5.9
     - 0
     - 0
     - die 633.7 x 307.8
     - top_ir.rst, signoff_top.txt
   * - lane-route-5
     - lane
     - 0d08df2, baf675a
     - clean runs clean-1 and clean-2: routed, filled, GDS and views; whole sign-off PASS
     - +31.3 (sign-off)
     - 0
     - +11.6
     - 0 after repair
     - 0
     - core 95.148 x 275.4, 51.97% utilization
     - closure.rst, signoff_lane.txt

   * - top-route-3
     - top
     - 0d08df2, baf675a
     - clean runs clean-1 and clean-2: routed, filled, GDS; whole sign-off PASS
     - +36.6 (sign-off)
     - 0
     - +17.8 (FF)
     - 0
     - 0
     - die 633.7 x 307.8
     - closure.rst, signoff_top.txt

   * - eco-lane-1
     - lane
     - eb3df59
     - kit-update ECO on lane-route-4: replaced, repaired, rerouted, filled, GDS and views; sign-off checks run one by one pass; utilization fails
     - +6.0 (sign-off), +0.3 (flow)
     - 0
     - +11.3
     - 0
     - 0
     - core 95.148 x 275.4, 53.54% utilization
     - eco_lane.rst

   * - eco-top-1
     - top
     - eb3df59
     - kit-update ECO on top-route-2 with eco-lane-1's views; sign-off sdc and crossings fail (constraints and RTL changed since), the rest pass
     - +36.5 (sign-off)
     - 0
     - +16.8
     - 0
     - 0
     - die 633.7 x 307.8
     - eco_top.rst

   * - eco-lane-2
     - lane
     - 0d08df2
     - clean-1: kit-update ECO on lane-route-5; whole sign-off FAIL on setup
     - -14.4 (sign-off), -24.5 (flow)
     - -386.7
     - +11.9
     - 0
     - 0
     - 53.54% utilization
     - eco_lane.rst

   * - eco-top-2
     - top
     - 0d08df2
     - clean-1: kit-update ECO on top-route-3 with eco-lane-2's views; whole sign-off FAIL on slack (the lanes' min_period, -24.5 ps, from eco-lane-2's view) and levels (eco-lane-2 not signed off)
     - see eco-lane-2
     -
     -
     - 0
     - 0
     - die 633.7 x 307.8
     - eco_top.rst

   * - eco-lane-3
     - lane
     - baf675a
     - clean-2: kit-update ECO on lane-route-5, majority gates as NAND and OAI, two setup repairs; whole sign-off PASS; utilization fails
     - +36.1 (sign-off), +29.6 (flow)
     - 0
     - +11.9
     - 0
     - 0
     - 53.60% utilization
     - eco_lane.rst

   * - eco-top-3
     - top
     - baf675a
     - clean-2: kit-update ECO on top-route-3 with eco-lane-3's views; whole sign-off PASS
     - +31.2 (sign-off)
     - 0
     - +13.6 (FF)
     - 0
     - 0
     - die 633.7 x 307.8
     - eco_top.rst, signoff_top_eco.txt

   * - lane-trial-se
     - lane
     - 2f90955
     - trial lane with scan_en timed in shift: routed, filled, views; sign-off timing groups pass
     - +31.3 (sign-off), +20.6 (flow)
     - 0
     - +11.6
     - 0 after repair
     - 0
     - core 95.148 x 275.4, 51.97% utilization
     - closure.rst


   * - top-trial-se
     - top
     - 2f90955, f2e661b
     - trial top on lane-trial-se: routed; sign-off constrained and exceptions FAIL with false paths on scan_en; the 10 ns bound that followed failed sdc in a rehearsal of make signoff at f2e661b
     - +25.5 (sign-off)
     - 0
     - +16.0
     - 0
     - 0
     - die 633.7 x 307.8
     - closure.rst


   * - top-trial-cdc
     - top
     - 2bea265, f5252bb
     - trial top with the configuration-transfer fix and register-based crossing bounds: routed; sign-off crossings, sdc, exceptions, constrained, slack PASS
     - +37.9 (sign-off)
     - 0
     - +17.9
     - 0
     - 0
     - die 633.7 x 307.8
     - closure.rst


   * - eco-lane-trial-xp5
     - lane
     - c6951ea (mapping changed in a scratch copy)
     - ECO on lane-trial-se with the kit's smallest adder gates: routed, filled; not kept
     - -57.0 (flow)
     -
     - +12.0
     - 0
     - 0
     - 52.88% utilization
     - eco_lane.rst


   * - eco-lane-trial-nand
     - lane
     - baf675a (in a scratch copy before the commit)
     - ECO on lane-trial-se with NAND/OAI majority gates and two setup repairs: routed, filled; became eco-lane-3
     - +29.6 (flow)
     - 0
     - +12.0
     - 0
     - 0
     - 53.60% utilization
     - eco_lane.rst


   * - eco-lane-trial-recovery
     - lane
     - eb2fb47 (on a copy of the clean-2 build)
     - ECO with area recovery after the repair: routed, filled, sign-off passed but for the record of the cell area
     - +36.1 (sign-off)
     - 0
     - +11.8
     - 0
     - 0
     - 52.70% utilization
     - eco_lane.rst


   * - lane-route-5, top-route-3 (clean-3)
     - lane, top
     - e87eeaf
     - clean-3: the frozen design built again from the RTL, DEF for DEF that of clean-2; whole sign-off PASS at both levels
     - +31.3, +36.6 (sign-off)
     - 0
     - +11.6, +17.8 (FF)
     - 0
     - 0
     - 51.97% utilization; die 633.7 x 307.8
     - closure.rst, signoff_lane.txt, signoff_top.txt


   * - eco-lane-4
     - lane
     - e87eeaf
     - clean-3: kit-update ECO with area recovery on lane-route-5; whole sign-off PASS
     - +36.1 (sign-off)
     - 0
     - +11.8 (FF)
     - 0
     - 0
     - 52.70% utilization
     - eco_lane.rst, signoff_lane_eco.txt


   * - eco-top-4
     - top
     - e87eeaf
     - clean-3: kit-update ECO on top-route-3 with eco-lane-4's views; whole sign-off PASS
     - +31.2 (sign-off)
     - 0
     - +13.6 (FF)
     - 0
     - 0
     - die 633.7 x 307.8
     - eco_top.rst, signoff_top_eco.txt


   * - eco-lane-trial-sizing
     - lane
     - 288faeb to eb2fb47 (scripts in a scratch harness on the clean-2 edit)
     - ECO repair with power recovery or downsizing at 25, 40 and 55 ps, stopped before the reroute; chose the area recovery stage
     - +30.2 at 25 ps (flow, before reroute)
     - 0
     - +12.0
     - n/a
     - n/a
     - 52.70% to 52.93% utilization
     - eco_lane.rst
   * - lane-route-6
     - lane
     - 5b600ec
     - release 1.1 base, 12 spare islands in the chains; whole sign-off PASS
     - +37.1 (sign-off)
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 51.99% utilization
     - spare_cells.rst
   * - top-route-4
     - top
     - 5b600ec
     - release 1.1 base, 24 spare islands and the METAL ties; sign-off FAIL on port_buffers (4 APB inputs)
     - n/a
     - 0
     - n/a
     - 0
     - 0
     - die 633.7 x 307.8
     - spare_cells.rst
   * - top-route-5
     - top
     - bf93353
     - top-route-4 with every port buffered; flow timing +55.6 setup, +19.1 hold
     - +55.6 (flow)
     - 0
     - +19.1 (FF, flow)
     - 0
     - 0
     - die 633.7 x 307.8
     - spare_cells.rst
   * - eco-lane-5
     - lane
     - 2a6437a
     - kit-update ECO on lane-route-6; whole sign-off PASS
     - +29.6 (flow)
     - 0
     - +10.8 (flow)
     - 0
     - 0
     - 52.78% utilization
     - spare_cells.rst
   * - metal-top-1
     - top
     - 2a6437a
     - metal revision 1 on top-route-5, 51 spares, 89 nets rerouted; sign-off without DRC, 30 of 30 PASS
     - +54.1 (sign-off)
     - 0
     - +12.8 (FF)
     - 0
     - 0
     - die 633.7 x 307.8
     - metal_top.rst
   * - top-route-6
     - top
     - 7c72283
     - top-route-5 with the METAL ties in RVT; clean-4 gave the same DEF; whole sign-off PASS
     - +50.9 (sign-off)
     - 0
     - +17.0 (FF)
     - 0
     - 0
     - die 633.7 x 307.8
     - spare_cells.rst, signoff_top.txt
   * - eco-top-6
     - top
     - 7c72283
     - clean-4: kit-update ECO on top-route-6 with eco-lane-5's views; whole sign-off PASS
     - +47.7 (sign-off)
     - 0
     - +17.2 (FF)
     - 0
     - 0
     - die 633.7 x 307.8
     - signoff_top_eco.txt
   * - metal-top-2
     - top
     - 7c72283
     - clean-4: metal revision 1 on top-route-6, taps at twice the reach; sign-off FAIL on one slew (479 ps at spare_s2_nand2_0/A), stopped in its DRC
     - n/a (slack passed, no report written)
     - 0
     - n/a
     - 0
     - 0
     - die 633.7 x 307.8
     - metal_top.rst
   * - metal-top-3
     - top
     - a84d9ed
     - metal revision 1 on top-route-6, west and east placement, taps at the reach; 57 spares, 95 nets rerouted
     - +50.2 (flow)
     - 0
     - +17.6 (FF, flow)
     - 0
     - 0
     - die 633.7 x 307.8
     - metal_top.rst
   * - clean-4
     - both
     - 7c72283
     - clean make signoff; four sign-offs PASS, metal FAIL on one slew; stopped in the metal DRC
     - see rows above
     - 0
     - see rows above
     - 0
     - 0
     - n/a
     - closure.rst
   * - clean-5
     - both
     - a84d9ed
     - clean make signoff, exit 0; five sign-offs PASS, every own check passing; handoff of three designs; release runs of all five designs PASS
     - +37.1 lane, +50.9 top, +49.5 metal (sign-off)
     - 0
     - +8.5 lane, +17.0 top (FF)
     - 0
     - 0
     - 51.99% / 52.78% lane utilization
     - closure.rst, signoff_*.txt
   * - clean-5-release
     - both
     - a84d9ed
     - signoff run --release of all five designs on the build of clean-5, one at a time: lane-base 29, lane-eco 30, top-base 31, top-eco 32, top-metal 32 passed, all SIGNOFF PASS, record checks matching signoff.csv; test-long-count-fails refused the wrapping copy
     - +37.1 lane, +41.4 ECO lane, +50.9 top, +47.7 ECO top, +49.5 metal (release runs' figures)
     - 0
     - +8.5 lane, +10.5 ECO lane, +17.0 top, +17.2 ECO top, +17.0 metal (release runs' figures)
     - 0
     - 0 (drc 3 of 3 in each run)
     - n/a
     - closure.rst, release_1_1.txt
   * - lane-pwr-1
     - lane
     - 103a639 and a flow change
     - finish, failed on a clock pin slew of 70.2 ps
     - +34.4 (route, extracted)
     - 0
     - +8.2
     - 0
     - 0
     - n/a
     - power_recovery.rst
   * - lane-pwr-2
     - lane
     - 103a639 and a flow change
     - finish
     - +8.5 (route, extracted)
     - 0
     - +7.2
     - 0
     - 0
     - 52.36% utilization
     - power_recovery.rst
   * - lane-pwr-3
     - lane
     - 103a639 and a flow change
     - clock tree, stopped by the placement check (DPL-0033)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - power_recovery.rst
   * - lane-pwr-4
     - lane
     - 103a639 and a flow change
     - finish
     - +45.6 (route, extracted)
     - 0
     - +8.0
     - 0
     - 0
     - 52.40% utilization
     - power_recovery.rst
   * - lane-pwr-5
     - lane
     - a0e5111
     - sign-off, 28 passed, ``record`` failed against the figures of release 1.1; power 25.02 mW
     - +64.1 (sign-off)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 52.34% utilization
     - power_recovery.rst
   * - top-pwr-1
     - top
     - a0e5111
     - finish, sign-off slack alone
     - +24.7 (sign-off)
     - 0
     - +15.4 (FF)
     - 0
     - 0
     - n/a
     - power_recovery.rst
   * - clean-6
     - both
     - f79bb6f
     - clean make signoff, exit 2; five sign-offs PASS (lane 28, top 30, ECO lane 29, ECO top 31, metal 31 passed), one own check failed: ECO lane utilization 53.05%
     - +64.1 lane, +24.7 top, +41.4 ECO lane, +19.2 ECO top, +23.3 metal (sign-off)
     - 0
     - +8.2 lane, +15.4 top, +11.2 ECO lane (FF)
     - 0
     - 0
     - 52.34% / 53.05% lane utilization
     - power_recovery.rst
   * - clean-7
     - both
     - 0690449
     - clean make signoff, exit 0; five sign-offs PASS (lane 28, top 30, ECO lane 29, ECO top 31, metal 31 passed), every own check passing; power 25.02 lane, 159.93 top, 25.12 ECO lane, 160.82 ECO top, 159.93 metal (mW)
     - +64.1 lane, +24.7 top, +38.2 ECO lane, +16.3 ECO top, +23.3 metal (sign-off)
     - 0
     - +8.2 lane, +15.4 top, +8.3 ECO lane, +15.8 ECO top, +15.4 metal (FF)
     - 0
     - 0
     - 52.34% / 52.96% lane utilization
     - power_recovery.rst, eco_lane.rst, eco_top.rst, metal_top.rst, signoff_*.txt
   * - clean-7-release
     - lane and top
     - 0690449
     - signoff run --release of prm_lane-base (29 passed), prm_lane-eco (30), prm_top-base (31), prm_top-eco (32) and prm_top-metal (32) on the build of clean-7, all SIGNOFF PASS, record checks matching signoff.csv
     - +64.1 lane, +38.2 ECO lane, +24.7 top, +16.3 ECO top, +23.3 metal
     - 0
     - +8.2 lane, +8.3 ECO lane, +15.4 top, +15.8 ECO top, +15.4 metal
     - 0
     - 0 (drc 3 of 3 in each run)
     - n/a
     - closure.rst, release_1_2.txt
   * - recovery-trials
     - lane
     - 103a639 and a flow change
     - repair stage alone on the routed lane of lane-pwr-4, recovery margins 60 and 120 ps; 120 ps kept
     - +57.7 (120 ps), +52.9 (60 ps), flow on extracted wires
     - 0
     - +8.0
     - n/a
     - not routed
     - n/a
     - power_recovery.rst
   * - eco-util-trials
     - lane (ECO)
     - f79bb6f and a flow change
     - ECO repair and finish of the lane, four hold and recovery settings; hold padding only at missed ends kept (commit 0690449)
     - +28.3 to +28.7, +21.0 with a 20 ps margin (flow)
     - 0
     - +8.3 to +12.0
     - 0
     - 0
     - 53.02% to 52.96% lane utilization
     - power_recovery.rst
   * - power-flow-1.1, power-flow-1.2
     - lane and top
     - 6ba68e9 (report), builds of clean-5 (a84d9ed) and clean-7 (0690449)
     - make report-power-flow at placement, tree, global route, detailed route and after recovery, bench passed on all 16 netlists, every pin annotated; lane 61.14 to 63.23 mW (1.1) and 23.37 to 25.18 mW (1.2) against sign-off's 63.07 and 25.02 mW; top 384.63 to 387.99 mW and 156.31 to 159.98 mW against 387.93 and 159.93 mW
     - n/a
     - n/a
     - n/a
     - lane 4 and 1 tracks, top 8 and 4 tracks, at the report's own global route (1.1, 1.2)
     - n/a
     - n/a
     - power_recovery.rst
   * - fast-trial-1
     - lane
     - a1f3238
     - routed, 833 ps, release 1.2 RTL on the updated kit
     - +28.0 placed, +31.3 routed
     - 0
     - +9.1 (FF)
     - none
     - 0
     - util 54.42% (14,261 of 26,204)
     - speed_grade.rst
   * - fast-trial-1
     - top
     - a1f3238
     - routed over the trial lane's views
     - +59.6 placed, +31.6 routed
     - 0
     - flow's own
     - none
     - 0
     - 7,903 hold buffers
     - speed_grade.rst
   * - fast-lane-e1 to e7
     - lane
     - b68c0f7
     - routed (e5 to the finish's port check, e6 synthesis only)
     - +7.3 to +31.3
     - 0
     - +6.8 to +11.8
     - none
     - 0
     - util 52.38% to 54.58%
     - speed_grade.rst
   * - fast-lane-2
     - lane
     - 5dca5b1
     - routed, xp sizes, chains in tree order
     - +21.0 (flow), +17.7 (sign-off)
     - 0
     - +9.7 (flow), +8.8 (sign-off)
     - none
     - 0
     - util 52.27%, 1,048 hold buffers
     - speed_grade.rst
   * - fast-top-2, fast-top-3
     - top
     - 5dca5b1
     - routed, chains in tree order; then margins 8 / 5 ps
     - +24.9, +25.2 (ECO stage)
     - 0
     - +19.7, +8.9 (ECO stage)
     - none
     - 0
     - 3,540 and 2,872 hold buffers
     - speed_grade.rst
   * - fast-top-t2 to t7
     - top
     - 5dca5b1
     - routed (t4: 2 violations after the route)
     - +2.9 to +13.3 (ECO stage)
     - 0
     - +5.0 to +5.9 (ECO stage)
     - none
     - 0 (t4: 2)
     - mean arrival 588 to 643 ps at SS
     - speed_grade.rst
   * - fast-top-4
     - top
     - 5dca5b1
     - routed, hold on extracted wires only
     - +28.0 (ECO stage)
     - 0
     - +9.2 (ECO stage)
     - none
     - 0
     - 1,811 hold buffers, 5,176 repair buffers
     - speed_grade.rst
   * - so-lane-fast-1
     - lane
     - a1f3238
     - sign-off of the trial lane (54.42%)
     - +36.6
     - 0
     - +3.7 (FF, an input port)
     - none
     - 0
     - 26.37 mW
     - speed_grade.rst
   * - so-lane-fast-2
     - lane
     - 5dca5b1
     - sign-off, SIGNOFF PASS (28 passed)
     - +17.7 (func), +6.75 ns (shift)
     - 0
     - +8.8
     - none
     - 0
     - 25.69 mW, 52.27%
     - speed_grade.rst
   * - so-top-fast-1
     - top
     - 5dca5b1
     - sign-off, SIGNOFF PASS (30 passed)
     - +26.3 (func), +0.37 ns (shift)
     - 0
     - +9.4
     - none
     - 0
     - 165.46 mW
     - speed_grade.rst
   * - clean-8
     - both
     - e80450c
     - make signoff, fresh clone; six of seven SIGNOFF PASS, stopped by hand in prm_top-fast's DRC step
     - as recorded
     - 0
     - as recorded
     - none
     - 0
     - every figure equal to runs/signoff.csv
     - speed_grade.rst
   * - power-flow-fast-1
     - both
     - e80450c
     - make GRADE=fast report-power-flow at five stages, bench passed on every netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane 23.22 to 25.19 mW, top 160.79 to 164.95 mW against 25.69 and 165.46 mW; read the installed kit's wire estimates and ran at 943 ps
     - speed_grade.rst
   * - power-flow-fast-2
     - both
     - 3dde194
     - the same after the fix: the grade's wire estimates and period
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane 23.82 to 25.76 mW, top 161.39 to 165.54 mW, within 0.3% of sign-off after routing
     - speed_grade.rst
   * - ci-15
     - both
     - b51ee3c
     - .ci/run in a fresh clone with an empty HOME, ci exit 0 in 23 min 26 s beside clean-8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - clean-9-first
     - both
     - 5c94598
     - make signoff SIGNOFF_RECORD="--release --record", fresh clone; SIGNOFF ERROR at the first sign-off (the command refuses --record with --release), stopped and started again
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - speed_grade.rst
   * - clean-9
     - both
     - 5c94598
     - make signoff SIGNOFF_RECORD=--release, fresh clone, exit 0; seven release runs SIGNOFF PASS, every own check passing
     - as recorded
     - 0
     - as recorded
     - none
     - 0
     - every recorded figure equal to runs/signoff.csv
     - release_1_3.txt
   * - handoff-9
     - both
     - 5c94598
     - make handoff on clean-9's build: views of base, eco, metal and fast, 24 files each in its manifest, exit 0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - speed_grade.rst
   * - ci-16
     - both
     - dcf7126
     - .ci/run in a fresh clone with an empty HOME, ci exit 0 in 17 min 3 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - speed_grade.rst
   * - record-top-fast-9
     - top
     - 5c94598
     - signoff run signoff/prm_top.fast.toml --record on clean-9's build, SIGNOFF PASS (30 passed)
     - +26.3 (func), +0.37 ns (shift)
     - 0
     - +9.4
     - none
     - 0
     - runs/signoff.csv unchanged
     - speed_grade.rst
   * - top-mend-1
     - top, both grades
     - 9289dd7
     - routed, base and fast tops in the working build
     - base +40.6, fast -13.5 (s_axis_tvalid to an input-skid clock gate enable), flow
     - n/a
     - base +16.5, fast +4.8
     - none
     - 0
     - n/a
     - top_mend.rst
   * - top-mend-2
     - top, both grades
     - c738b7d
     - routed, base and fast tops in the working build
     - base +15.1, fast +1.5, flow
     - 0
     - base +15.5, fast +6.8
     - none
     - 0
     - n/a
     - top_mend.rst
   * - so-base-timing
     - top
     - c738b7d
     - signoff run signoff/prm_top.toml --only timing on the working build, 8 passed
     - +19.3
     - 0
     - +15.4
     - n/a
     - n/a
     - n/a
     - top_mend.rst
   * - so-fast-timing
     - top
     - c738b7d
     - signoff run signoff/prm_top.fast.toml --only timing on the working build, 8 passed
     - +1.5
     - 0
     - +4.8
     - n/a
     - n/a
     - n/a
     - top_mend.rst
   * - ci-top-function
     - top
     - c738b7d
     - signoff run signoff/prm_top.toml --only lock,design,bench,coverage,mutants on the working build: bench 16 of 16, coverage 3 of 3, mutants 2 of 2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_mend.rst
   * - eco-top-mend-1
     - top ECO
     - c738b7d
     - routed ECO of the new base top, repair to 0 ps
     - -8.1 (u_lane_5/lyr_data[33], finish stage)
     - n/a
     - +17.4
     - none
     - 0
     - n/a
     - top_mend.rst
   * - clean-10
     - both
     - fd3deb7
     - make signoff in a fresh clone, stopped by hand during the first builds once eco-top-mend-1 had missed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_mend.rst
   * - ci-17
     - both
     - fd3deb7
     - .ci/run in a fresh clone with an empty HOME, ci exit 0 in 13 min 28 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_mend.rst
   * - eco-top-mend-2
     - top ECO
     - e57456b
     - routed ECO of the new base top, repair to 20 ps
     - +21.1 (finish stage)
     - 0
     - +17.4
     - none
     - 0
     - n/a
     - top_mend.rst
   * - so-eco-timing
     - top ECO
     - e57456b
     - signoff run signoff/prm_top.toml -D variant=eco --only timing on the working build, 8 passed
     - +23.9
     - 0
     - +17.2
     - n/a
     - n/a
     - n/a
     - top_mend.rst
   * - clean-11
     - both
     - e57456b
     - make signoff in a fresh clone with an empty build folder (--record), exit 0 in 2 h 1 min; seven SIGNOFF PASS, every own check passing
     - tops: base +19.3, eco +23.9, metal +19.2, fast +1.5; lanes as recorded
     - 0
     - tops: base +15.4, eco +17.2, metal +15.5, fast +4.8
     - none
     - 0
     - top cells 4,577.97 (base), 4,651.05 (eco), 4,379.28 (fast)
     - top_mend.rst
   * - handoff-11
     - both
     - e57456b
     - make handoff on clean-11's build: views of base, eco, metal and fast, 24 files each in its manifest, exit 0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_mend.rst
   * - ci-18
     - both
     - 82f2f79
     - .ci/run in a fresh clone with an empty HOME, ci exit 0 in 17 min 31 s, commit_hold and its failing copy included
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_mend.rst
   * - release-11
     - both
     - e57456b
     - signoff run ... --release on clean-11's build for all seven designs, one at a time, 18:09 to 19:53 UTC; seven SIGNOFF PASS, record check 18 of 18 (lanes) and 19 of 19 (tops)
     - as recorded
     - 0
     - as recorded
     - none
     - 0
     - every recorded figure equal to runs/signoff.csv
     - clean_11_release.txt
