Release 1.1
===========

Every figure of this record comes from clean run clean-5 of commit a84d9ed.

Release 1.1 is commit a84d9ed. It adds the REVISION register, the spare-cell
islands of both levels and metal revision 1 of the top, a metal-only change
of the routed base top that sets METAL to 1 and adds STATUS bit 2
(COMMIT_REFUSED). Its clean run clean-5 (``make signoff`` in a fresh clone
with an empty build folder) ended with exit code 0 and gave SIGNOFF PASS for
all five sign-offs, ``prm_lane-base``, ``prm_top-base``, ``prm_lane-eco``,
``prm_top-eco`` and ``prm_top-metal``, and every own check of the project
passed, so ``signoff/pending`` is empty. The sign-off command's release
runs (``--release``) on that build gave SIGNOFF PASS for all five designs:
``prm_lane-base`` 29 passed, ``prm_lane-eco`` 30, ``prm_top-base`` 31,
``prm_top-eco`` 32 and ``prm_top-metal`` 32, each with its record check
matching ``runs/signoff.csv`` (``runs/release_1_1.txt``).

Status of release 1.1
---------------------

Closed: the base design, the kit-update ECO on the new base and metal
revision 1 of the top are signed off. The plan of release 1.1 was reviewed,
and its twelve findings and their fixes are in ``doc/design_review.rst``,
section Metal-only changes. The lane holds 528 spares and the top 573, about
2% of the cells of each, and the floorplan checks count them by kind and
island and hold every cell within 39 um of each kind (``runs/spare_cells.rst``).
Metal revision 1 moved no cell and changed no base layer: the sign-off's
frozen check kept placement, base layers, outline, pins, pin order and
ports (``runs/metal_top.rst``).

Open: the top has 17,189 cells (sign-off count of release 1.1) against
about 15,000; the specification now plans the measured size, grown by the
holding register of the configuration transfer (492 flops) and hold repair,
which no bar judges. Top mutant 14 (saturation of the LONG count) survives
in the sign-off bench, whose runs cannot reach 65,535 symbols, and is caught
by ``make test-long-count-fails`` outside it (``tb/README.rst``, section
Mutants). The SRAM views are typical only, so every SRAM path and the power
and drop figures are estimates. The hand-off SDC takes one reference pin for
all corners, and flat timing reads output hold below the top's own sign-off
(``doc/integration.rst``, section Timing views). The real cost of a metal
change at the far edge of an island's reach is larger than the spacing rule
counts, so a change must find it in the slack of the paths it joins
(specification, section Spare cells). The sign-off's draw of mutants placed
none in the REVISION read path or the COMMIT_REFUSED logic, which rest on
the bench's own checks (``tb/README.rst``, section Metal revision 1). On
release 1.1, ``make test-long-count`` passed and ``make
test-long-count-fails`` refused the wrapping copy, both on the build of
clean-5.

Targets and results, release 1.1
--------------------------------

Every figure comes from the clean run clean-5 of commit a84d9ed. Sign-off
figures are the sign-off command's, whose verdict lines are in
``runs/signoff_*.txt`` and whose figures are in ``runs/signoff.csv`` as
committed in a84d9ed. The
project's own figures come from the own checks of the same run. Clean-5
built the same DEFs as the runs named in the table's heading
(``runs/table.rst``), the base and the ECO as clean-4 did before it and the
metal top as run metal-top-3 of the working build.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Base (lane-route-6, top-route-6)
     - Kit-update ECO (eco-lane-5, eco-top-6)
     - Metal revision 1 (metal-top-3)
   * - setup at SS with OCV, lane
     - 943 ps, slack >= 0
     - +37.1 ps (func), +6.65 ns (shift)
     - +41.4 ps (func), +6.62 ns (shift)
     - base lane
   * - hold at SS, TT and FF, lane
     - slack >= 0
     - +8.5 ps
     - +10.5 ps
     - base lane
   * - setup at SS with OCV, top
     - 943 ps, slack >= 0
     - +50.9 ps (func), +0.52 ns (shift)
     - +47.7 ps (func), +0.52 ns (shift)
     - +49.5 ps (func), +0.45 ns (shift)
   * - hold at SS, TT and FF, top
     - slack >= 0
     - +17.0 ps, output ports +55.0 ps
     - +17.2 ps, output ports +55.6 ps
     - +17.0 ps, output ports +55.9 ps
   * - flat timing, top with six routed lanes
     - slack >= 0, ports included
     - registers setup +36.8 ps (SS), hold +8.5 ps (FF); inputs +52.6 / +24.0 ps; outputs +75.6 / +27.9 ps
     - registers +37.5 / +10.5 ps; inputs +48.5 / +24.5 ps; outputs +71.4 / +26.5 ps
     - registers +36.8 / +8.5 ps; inputs +52.2 / +23.9 ps; outputs +75.5 / +27.9 ps
   * - port-register skew at SS
     - 47 ps
     - lane 18.1 ps, top 11.3 ps
     - lane 18.9 ps, top 11.7 ps
     - top 11.4 ps, base lane
   * - clock-pin slew at TT
     - 60 ps
     - lane 31.0 ps, top 28.7 ps
     - lane 32.0 ps, top 30.8 ps
     - top 28.7 ps, base lane
   * - static IR drop
     - 0.6% lane, 1.4% top
     - lane 0.545% (VDD), 0.478% (VSS); top 0.617% (VDD), 0.967% (VSS)
     - lane 0.546%, 0.478%; top 0.625%, 0.969%
     - top 0.617% (VDD), 0.967% (VSS); base lane
   * - symbols of six carriers to their grids
     - at most 3780 cycles
     - 3625 (workload), 3647 (runs of 16 beats)
     - same RTL
     - 3625, 3647 (patched RTL)
   * - grid read to output pins
     - at most 6 cycles
     - 5 (``make check-read-latency``)
     - same RTL
     - same lanes and merge
   * - SLVT share
     - at most 28% of cells
     - lane 6.0%, top 5.3%
     - lane 8.0%, top 5.3%
     - top 5.3%
   * - lane utilization, routed
     - 52% within one point
     - 51.99%
     - 52.78%
     - base lane
   * - top aspect ratio and channels
     - about 2:1, channels at most 12 um
     - 2.06:1, channels 10.26 um
     - as the base
     - as the base
   * - scan chains
     - 8 per lane, 4 in the top
     - 8 (5,635 flops, 12 spare flops among them), 52 through the top (40,819 flops), all shifted through
     - the same chains, all shifted through
     - 52 through the top (40,819 flops), all shifted through; ``commit_refused`` is a spare flop of chain 51
   * - control outputs after reset, four states
     - none unknown
     - none unknown (RTL top, lane netlist)
     - none unknown (ECO lane netlist)
     - none unknown (patched RTL top)
   * - spare cells
     - about 2% of each level's cells, every cell within reach of each kind
     - lane 528 (12 islands), top 573 (24 islands); farthest cell 38.6 um (lane), 38.0 um (top), reach 39 um
     - as the base, none changed by the ECO
     - 57 taken into use
   * - withdrawn cells in the ECO's netlists
     - none
     - not applicable
     - none in 6 netlists
     - not applicable
   * - lane SRAM placement, outline and pins
     - as the base
     - not applicable
     - 14 of 14 SRAMs as the base; outline, pins, ports unchanged
     - base lane
   * - metal-only change
     - only metal and via layers change
     - not applicable
     - not applicable
     - placement, base layers, outline, pins, pin order and ports as the base top; 0 cells added, moved or resized, 99 nets rerouted; ``cells_removed`` reads 1 for the tie-low cell of METAL bit 0, which keeps its place but has no connection left
   * - lane cells
     - about 24,000
     - 22,693 and 14 SRAMs (synthesis), 26,412 placed
     - 25,548 (sign-off count)
     - base lane
   * - top cells
     - about 15,000 (the specification now plans the measured size)
     - 17,189 (sign-off count), 573 spares apart
     - 17,243
     - 17,079 (sign-off count of the patched RTL's synthesis)
