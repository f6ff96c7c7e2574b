Release 1.2
===========

Every figure of this record comes from clean run clean-7 of commit 0690449,
unless it names another run. This is the README's record of release 1.2 as
it stood when release 1.3 was made, moved here with only its pointers to
other sections changed. The open items of
release 1.1 that it names are in ``runs/release_1_1.rst``.

Release 1.2 is commit 0690449. It recovers power and changes no function.
The commits after it add records, pictures and the flow's own power report
(``make report-power-flow``); none changes the design, its constraints or
a layout stage.
Release 1.1 drew 63.07 mW per lane and 387.93 mW at the top on the
sustained workload, and 39.9 mW of each lane's figure came from the SRAM
clock pins, which toggled in every cycle while the SRAMs were enabled in
1.7% to 22.6% of them (``runs/power_recovery.rst``). Each SRAM is now
clocked through a clock gate on its own chip enable, the rotator has one
gate per pipeline stage on that stage's valid, and the lane's last-beat
flags are clocked only on a layer-buffer write. The SRAM part of the gain
rests on the kit's typical-only SRAM Liberty, which charges the clock pin's
internal power on every rising and falling edge with no condition on
``ce_in``. A memory that draws less while it is not enabled would show less
of this gain. After routing, both levels give slack above 120 ps to higher
threshold voltages and smaller cells. The plan is in the specification,
section Clock gating and power recovery, and its review in
``doc/design_review.rst``, section Power recovery. The kit-update ECO and
metal revision 1 were made again on the new base, from the same scripts and
patch.

Clean run clean-7 (``make signoff`` in a fresh clone of commit 0690449
with an empty build folder) ended with exit code 0. It gave SIGNOFF PASS
for all five sign-offs, ``prm_lane-base`` (28 passed), ``prm_top-base``
(30), ``prm_lane-eco`` (29), ``prm_top-eco`` (31) and ``prm_top-metal``
(31), every own check of the project passed, and ``signoff/pending`` is
empty. The sign-off command's release runs (``--release``) on that build,
one at a time, gave SIGNOFF PASS for all five designs: ``prm_lane-base``
(29 passed), ``prm_lane-eco`` (30), ``prm_top-base`` (31), ``prm_top-eco``
(32) and ``prm_top-metal`` (32), each with its record check matching
``runs/signoff.csv`` (18 of 18 items for the lanes, 19 of 19 for the tops;
``runs/release_1_2.txt``). Release 1.2 is signed off.

Status of release 1.2
---------------------

Closed: the power of every design is at most 85% of its release 1.1
figure, at 39.7% to 41.3% of it, and the locked testbench is unchanged
(the sign-off's lock check compares it). The plan was reviewed, and its
five findings and their fixes are in ``doc/design_review.rst``, section
Power recovery. Every RTL clock gate's enable is compared in each cycle
with the data that its group takes, and the check refuses a copy with
gates held open (``make test-gate-enables``, ``make
test-gate-enables-fails``). The lane keeps its outline, at 52.34%
utilization, and its spare islands. On the RTL of release 1.2, ``make
test-long-count`` passed and ``make test-long-count-fails`` refused the
wrapping copy, each run once on the working build.

Closed as well: the release runs of all five designs passed.

Open: the top's setup slack fell
from +50.9 ps to +24.7 ps, on paths from ``s_axis_*`` into the distributor's
input skid, which now carry five hold buffers where they carried four, and
the top's own power rose by 0.28 mW with 758 more cells of repair; the
flow's power report places that rise in the route stage, not in the hold
buffers, and its cause there was not traced. The
recovery of threshold voltage and size was taken back at the top, and in
the lane it saved only 0.03 mW. While release 1.2 was made, the flow had
no power report of its own with the workload's activity, so every idea was
judged by the sign-off's power check after routing
(``runs/power_recovery.rst``, section Runs). That report was added after
the release (``make report-power-flow``, commit 6ba68e9); on the builds of
clean-5 and clean-7 it reads within 0.7% of sign-off at both levels from
the tree on and within 0.2% after routing, and at placement it shows the
SRAM gates' 37.8 mW (section Flow power report). The top's own cells read
0.9 mW low after the tree, before the hold repair, so they are best judged
from global route on. The ECO lane routes at 52.96%,
0.04 points inside its window. The open items of release 1.1, given
in full in its record, still stand, except that top mutant 14 and 16 are
now numbered 15 and 17 (``tb/README.rst``, section Mutants).

Targets and results, release 1.2
--------------------------------

Every figure comes from clean run clean-7 of commit 0690449. Sign-off
figures are the sign-off command's, whose verdict lines are in
``runs/signoff_*.txt`` and whose figures are in ``runs/signoff.csv``. The
project's own figures come from the own checks of the same run.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``prm_lane-base``
     - ``prm_top-base``
     - ``prm_lane-eco``
     - ``prm_top-eco``
     - ``prm_top-metal``
   * - power at TT on the workload
     - at most 85% of release 1.1
     - 25.02 mW (39.7% of 63.07 mW, goal 53.6 mW)
     - 159.93 mW (41.2% of 387.93 mW, goal 329.7 mW)
     - 25.12 mW (39.7% of 63.21 mW, goal 53.7 mW)
     - 160.82 mW (41.3% of 389.05 mW, goal 330.7 mW)
     - 159.93 mW (41.2% of 387.93 mW, goal 329.7 mW)
   * - setup at SS with OCV
     - 943 ps, slack >= 0
     - +64.1 ps (func), +6.64 ns (shift)
     - +24.7 ps (func), +0.44 ns (shift)
     - +38.2 ps (func), +6.62 ns (shift)
     - +16.3 ps (func), +0.43 ns (shift)
     - +23.3 ps (func), +0.37 ns (shift)
   * - hold at SS, TT and FF, both modes
     - slack >= 0
     - +8.2 ps
     - +15.4 ps
     - +8.3 ps
     - +15.8 ps
     - +15.4 ps
   * - port-register skew at SS
     - 47 ps
     - 12.9 ps
     - 18.8 ps
     - 13.1 ps
     - 19.3 ps
     - 19.0 ps
   * - clock-pin slew
     - 60 ps
     - 34.5 ps
     - 29.6 ps
     - 35.7 ps
     - 30.6 ps
     - 29.6 ps
   * - static IR drop
     - 0.6% lane, 1.4% top
     - 0.222% (VDD), 0.194% (VSS)
     - 0.543% (VDD), 0.686% (VSS)
     - 0.223% (VDD), 0.194% (VSS)
     - 0.557% (VDD), 0.700% (VSS)
     - 0.543% (VDD), 0.687% (VSS)
   * - flat timing, top with its six routed lanes
     - slack >= 0, ports included
     - not applicable
     - registers setup +63.7 ps (SS), hold +8.2 ps (FF); inputs +22.2 / +20.6 ps; outputs +83.3 / +24.2 ps
     - not applicable
     - registers +35.9 / +8.4 ps; inputs +18.5 / +25.6 ps; outputs +87.6 / +21.8 ps
     - registers +63.7 / +8.2 ps; inputs +23.0 / +24.1 ps; outputs +93.3 / +22.5 ps
   * - symbols of six carriers to their grids
     - at most 3780 cycles
     - 3625 (workload), 3647 (runs of 16 beats)
     - same RTL
     - same RTL
     - same RTL
     - 3625, 3647 (patched RTL)
   * - grid read to output pins
     - at most 6 cycles
     - 5 (``make check-read-latency``)
     - same lanes and merge
     - same RTL
     - same RTL
     - same lanes and merge
   * - SLVT share
     - at most 28% of cells
     - 8.1%
     - 4.2%
     - 8.8%
     - 4.0%
     - 4.2%
   * - lane utilization, routed
     - 52% within one point
     - 52.34%
     - not applicable
     - 52.96%
     - not applicable
     - base lane
   * - top aspect ratio and channels
     - about 2:1, channels at most 12 um
     - not applicable
     - 2.06:1, channels 10.26 um
     - not applicable
     - as the base
     - as the base
   * - scan chains
     - 8 per lane, 4 in the top
     - 8 (5,635 flops), all shifted through
     - 52 through the top (40,819 flops), all shifted through
     - the same chains, all shifted through
     - the same chains, all shifted through
     - 52 through the top, all shifted through
   * - control outputs after reset, four states
     - none unknown
     - none unknown (lane netlist)
     - none unknown (RTL top)
     - none unknown (ECO lane netlist)
     - not run
     - none unknown (patched RTL top)
   * - clock gates, flip-flops behind one
     - not a target
     - 347 gates, 5,447 of 5,635 (96.7%); 14 of 14 SRAMs
     - 207 gates, 5,012 of 7,013 (71.5%)
     - as the base lane
     - as the base top
     - as the base top
   * - spare cells
     - about 2% of each level's cells, every cell within reach of each kind
     - 528 (12 islands)
     - 573 (24 islands)
     - as the base, none changed by the ECO
     - as the base
     - 57 taken into use
   * - withdrawn cells in the ECO's netlists
     - none
     - not applicable
     - not applicable
     - none
     - none
     - not applicable
   * - lane SRAM placement, outline and pins
     - as the base
     - not applicable
     - not applicable
     - 14 of 14 SRAMs as the base; outline, pins, ports unchanged
     - not applicable
     - not applicable
   * - metal-only change
     - only metal and via layers change
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - placement, base layers, outline, pins, pin order and ports as the base top; 0 cells added, moved or resized, 96 nets rerouted, ``cells_removed`` 1 (the tie-low cell of METAL bit 0)
   * - cells, synthesis or ECO netlist
     - lane about 24,000, top about 15,000 (the specification plans the measured size)
     - 23,123 and 14 SRAMs
     - 17,189
     - 25,963
     - 17,243
     - 17,079

Power of each level at TT on the workload, release 1.1 (clean-5) against
release 1.2 (clean-7), split by ``make report-power`` (the SRAM figures are
estimates from typical-only views):

.. list-table::
   :header-rows: 1

   * - Part
     - Lane 1.1 (mW)
     - Lane 1.2 (mW)
     - Top 1.1 (mW)
     - Top 1.2 (mW)
   * - SRAM macros, views at the workload
     - 41.88
     - 4.52
     - in the lanes
     - in the lanes
   * - SRAM macros, planned figures
     - 15.80
     - 15.80
     - in the lanes
     - in the lanes
   * - six lanes, each at its own sign-off figure
     - not applicable
     - not applicable
     - 378.40
     - 150.12
   * - clock buffers and inverters
     - 1.84
     - 1.44
     - 2.02
     - 1.99
   * - clock gates
     - 0.35
     - 0.40
     - 0.22
     - 0.20
   * - flip-flops
     - 1.56
     - 1.12
     - 3.43
     - 3.43
   * - other logic
     - 1.63
     - 1.74
     - 3.87
     - 4.19
   * - total
     - 63.07
     - 25.02
     - 387.93
     - 159.93

