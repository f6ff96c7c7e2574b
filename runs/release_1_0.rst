Release 1.0
===========

Every figure of this record comes from clean run clean-3 of commit e87eeaf.

Release 1.0 is commit e87eeaf, whose README gives its layout pictures. Its
clean run clean-3 (``make signoff`` in
a fresh clone with an empty build folder) gave SIGNOFF PASS for all four
sign-offs, ``prm_lane-base``, ``prm_top-base``, ``prm_lane-eco`` and
``prm_top-eco``, and every own check of the project passed, so
``signoff/pending`` is empty. The sign-off command's release runs on that
build gave SIGNOFF PASS for all four as well (``runs/closure.rst``).

Status of release 1.0
---------------------

The frozen design and the kit-update ECO are signed off. The frozen
databases of clean-3 are those of clean-2, DEF for DEF. The ECO lane now
gives the logic gates with setup slack to spare their smallest size after
its repair, which brings it from 53.60% to 52.70% of its fixed outline
(``runs/eco_lane.rst``, section Area recovery).

Open: the top has 17,084 cells against about 15,000, grown by the holding
register of the configuration transfer (492 flops) and hold repair, which
no bar of the specification judges; top mutant 14 (saturation of the LONG
count) survives in the sign-off bench, whose runs cannot reach 65,535
symbols, and is caught by ``make test-long-count-fails`` outside it
(``tb/README.rst``, section Mutants); the SRAM views are typical only, so
every SRAM path and the power and drop figures are estimates; the hand-off
SDC takes one reference pin for all corners, and flat timing reads output
hold 31.3 ps below the top's own sign-off (``runs/closure.rst``).

RTL freeze was declared at commit 6ecc8ab. The one RTL change since, in
commit 2bea265, follows a failing testbench run (review item C6 in
``doc/design_review.rst``). The lane outline is fixed at 95.148 um by
275.94 um (``runs/lane_outline.rst``) and the top's die at 633.7 um by
307.8 um.

Targets and results, release 1.0
--------------------------------

Every figure comes from the clean run clean-3 of commit e87eeaf (``make
signoff`` in a fresh clone with an empty build folder, ``runs/closure.rst``).
Sign-off figures are the sign-off command's, whose verdict lines are in
``runs/signoff_*.txt`` and whose figures are in ``runs/signoff.csv`` as
committed in e87eeaf. The project's own figures (flat timing, the ``scan_en`` report, scan chains,
reset, read latency, SLVT share and utilization) come from the own checks
of the same run. The frozen runs lane-route-5 and top-route-3 were first
made by clean-2, and clean-3 gave the same DEFs.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Frozen design (lane-route-5, top-route-3)
     - ECO (eco-lane-4, eco-top-4)
   * - setup at SS with OCV, lane
     - 943 ps, slack >= 0
     - +31.3 ps (func), +7.08 ns (shift)
     - +36.1 ps (func), +7.04 ns (shift)
   * - hold at SS, TT and FF, lane
     - slack >= 0
     - +11.6 ps
     - +11.8 ps
   * - setup at SS with OCV, top
     - 943 ps, slack >= 0
     - +36.6 ps (func), +0.47 ns (shift)
     - +31.2 ps (func), +0.46 ns (shift)
   * - hold at SS, TT and FF, top
     - slack >= 0
     - +17.8 ps, ports +52.6 ps
     - +13.6 ps, ports +52.6 ps
   * - flat timing, top with six routed lanes
     - slack >= 0, ports included
     - setup +28.2 ps (SS), hold +11.6 ps, port hold +21.3 ps (FF)
     - setup +36.2 ps, input setup +28.1 ps (SS), hold +11.8 ps, port hold +19.6 ps (FF)
   * - ``scan_en`` trees, shift mode
     - slack >= 0, slew <= 320 ps
     - lane 5951 endpoints, hold +35.9 ps, slew 170.9 ps; top 7206, hold +34.1 ps, slew 165.9 ps
     - timed in the ECO's sign-off (shift slack above)
   * - port-register skew
     - 47 ps
     - lane 20.3 ps, top 17.1 ps
     - lane 20.7 ps, top 16.8 ps
   * - clock-pin slew at TT
     - 60 ps
     - lane 31.6 ps, top 27.4 ps
     - lane 32.5 ps, top 28.1 ps
   * - static IR drop
     - 0.6% lane, 1.4% top
     - lane 0.546% (VDD); top 0.711% (VDD), 1.036% (VSS), 1.283% with the lane strap
     - lane 0.546%; top 0.722%, 1.064% (VSS)
   * - symbols of six carriers to their grids
     - at most 3780 cycles
     - 3625 (workload), 3647 (runs of 16 beats)
     - same RTL
   * - grid read to output pins
     - at most 6 cycles
     - 5 (``make check-read-latency``)
     - same RTL
   * - SLVT share
     - at most 28% of cells
     - lane 8.4%, top 5.9%
     - lane 10.3%, top 5.8%
   * - lane utilization, routed
     - 52% within one point
     - 51.97%
     - 52.70%
   * - top aspect ratio and channels
     - about 2:1, channels at most 12 um
     - 2.06:1, channels 10.26 um
     - as frozen
   * - scan chains
     - 8 per lane, 4 in the top
     - 8 (5,623 flops), 52 through the top (40,732 flops), all shifted through
     - the same chains, all shifted through
   * - control outputs after reset, four states
     - none unknown
     - none unknown (RTL top, lane netlist)
     - none unknown (ECO lane netlist)
   * - withdrawn cells in the ECO's netlists
     - none
     - not applicable
     - none in 6 netlists
   * - lane SRAM placement, outline and pins
     - as frozen
     - not applicable
     - 14 of 14 SRAMs as frozen; outline, pins, ports unchanged
   * - lane cells
     - about 24,000
     - 22,693 and 14 SRAMs (synthesis, ``ROT_COEF_W`` = 16)
     - 25,548 (sign-off count)
   * - top cells
     - about 15,000
     - 17,084 (sign-off count)
     - 17,136
