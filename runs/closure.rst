Closure and the clean runs
==========================

The design was taken from its first sign-off to one ``make signoff`` in a
fresh clone with an empty build folder. Five gaps of the first sign-off
were closed on the way, and a new testbench scenario found a fault of the
RTL (``doc/design_review.rst``, section Closure review). Two clean runs
were made: clean-1 at commit 0d08df2 and clean-2 at commit baf675a. They
differ only in the ECO lane's repair and mapping, so their frozen designs
are the same databases (the routed lanes' DEFs have one sha256).

Scan enable
-----------

Shift mode held ``scan_en`` at 1 by case analysis, so no mode timed its
trees (review item T2). The shift constraints now give it an input delay,
every lane stage repairs with the shift scenes loaded, and the lane's views
keep its arcs. The frozen lane read one hold miss under the new constraints
(-23.3 ps at FF, ``u_rotator.yi_high[1][10]`` at SE), which the rebuilt
lane repaired.

At the top, two false paths from each clock's budget to the other clock's
flops left those crossings unbounded, which sign-off refuses, and a
``-through`` on the net crashed its timer. A bound of 10 ns then broke the
locked limit of 0.943 ns on max delays::

    fail limits/shift: set_max_delay: 10 (at most 0.943)

The crossing bounds of shift mode now start at the registers of each clock,
so ``scan_en`` reaches the other clock's flops as an ordinary 10 ns check.
``make report-scan-enable`` on the frozen design, the same in both clean
runs:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Endpoints
     - Worst slack (ps)
     - Tree delay from the pin (ps)
     - Slew at most (ps)
   * - lane, SS (setup)
     - 5951
     - +7067.4
     - 152.6 to 764.3
     - 170.9
   * - lane, FF (hold)
     - 5951
     - +35.9
     - 78.1 to 383.5
     - 83.9
   * - top, SS (setup)
     - 7206
     - +7504.9
     - 193.6 to 1476.8
     - 165.9
   * - top, FF (hold)
     - 7206
     - +34.1
     - 97.4 to 713.1
     - 131.0

The top's endpoints include the six lane pins, which its shift mode times
through the lanes' views. The slew limit is the Liberty's 320 ps, and the
sign-off ``electrical`` check found no pin over it in either mode.

Trial builds
------------

Before the clean runs the changes were tried on trial builds in the shared
build folder. Run lane-trial-se (the lane with ``scan_en`` timed) closed at
+20.6 ps of setup on the flow's extraction and +31.3 ps and +11.6 ps of hold
in the sign-off command's timing groups, with the one hold miss repaired.
Run top-trial-se on its views found the false paths refused (``constrained``
and ``exceptions`` failed), and a rehearsal of ``make signoff`` at commit
f2e661b found the 10 ns bound that followed refused (``sdc``).
Run top-trial-cdc, with the configuration-transfer fix and the crossing
bounds starting at the registers, passed the ``crossings``, ``sdc``,
``exceptions``, ``constrained`` and ``slack`` checks at +37.9 ps of setup
and +17.9 ps of hold. Only the checks named were run on these trials.

Port reference and flat timing
------------------------------

Flat timing now reads the top's stand-alone SDC of the hand-off, whose port
delays name the reference pin chosen at the top, and judges paths from the
inputs and to the outputs as well as between registers. Clean-1 and clean-2 read the same:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Registers setup / hold (ps)
     - Inputs setup / hold (ps)
     - Outputs setup / hold (ps)
   * - func, SS
     - +28.2 / +31.4
     - +34.5 / +77.9
     - +122.5 / +61.5
   * - func, FF
     - +425.5 / +11.6
     - +246.3 / +30.5
     - +321.2 / +21.3
   * - shift, SS
     - +473.7 / +31.4
     - +716.7 / +51.1
     - +4832.5 / +61.5
   * - shift, FF
     - +731.8 / +11.6
     - +831.6 / +26.7
     - +5166.2 / +21.3

The top's own sign-off reads +52.6 ps of output hold at FF. The flat
reading is 31.3 ps lower. The hand-off SDC takes one reference pin for all
corners, chosen with the three corners loaded in one session, where
sign-off picks one per corner on its own extraction, and the top's clock
tree sees the lanes' clock inputs as their views' pin capacitance at the
top and as the lanes' trees when flat. The hierarchical margin covers that
spread. ``make check-flat-fails`` feeds the flat run SDC with a 300 ps
output hold on the grid streams and sees it fail::

    flat func FF outputs: hold -276.5 ps
    flat timing: FAIL

Configuration transfer
----------------------

The ``resets`` run failed on its new scenario of both resets with the APB
reset's first edge two to four ``core_clk`` edges after the core's release
(six grid mismatches, ``tb/README.rst``). After the change to
``prm_cfg_cdc`` and the register file (commit 2bea265) the run passes, and
the mutant checks at the top caught 26 of 30 over all modules and 19 of 20
in control logic.

Continuous integration
----------------------

CI now proves the placed lane's netlist equal to the RTL at ``scan_en`` =
0 (``make eq-lane-placed``). The first two CI runs of the new target
failed, the first because its rules named the lane's folder before it was
defined (``No rule to make target '/place.odb'``), the second because its
stamp hashed the folder of synthesis stages. The third passed in 13 min 13 s
on a fresh clone with an empty ``HOME``.

Clean runs
----------

Each clean run built every level from the RTL in a fresh clone with an
empty build folder (``make signoff``). In clean-1 and clean-2 ``make`` ended
with exit 2, in clean-2 on the ECO lane's utilization alone. Clean-3 ended
with every check passed.

.. list-table::
   :header-rows: 1

   * - Design
     - clean-1 (0d08df2)
     - clean-2 (baf675a)
     - clean-3 (e87eeaf)
   * - ``prm_lane-base``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - ``prm_top-base``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - ``prm_lane-eco``
     - SIGNOFF FAIL on setup (-14.4 ps)
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - ``prm_top-eco``
     - SIGNOFF FAIL on the lanes' minimum period and ``levels``
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed
   * - own checks
     - all pass but the ECO lane's utilization (53.54%)
     - all pass but the ECO lane's utilization (53.60%)
     - all pass (ECO lane 52.70%)

The own checks of clean-2: scan shift through the lane's 8 chains (5,623
flops) and the top's 52 (40,732 flops) passed, no control output was unknown
after reset (RTL top and lane netlist), the routed lane holds 51.97% of its
core, the grid read takes at most 5 cycles, flat timing passed in both modes
at SS and FF (table above), SLVT is 8.4% of the
lane's cells and 5.9% of the top's, the derived kit passed its check, and no
withdrawn cell is left in the six netlists of the ECO, whose 14 SRAMs stand
as frozen. The ECO lane holds 53.60% and misses its window.

Clean-3 adds the ECO lane's area recovery (``runs/eco_lane.rst``, section
Area recovery), the testbench's input hold-off check and the ECO's own
checks. Its frozen lane and top are those of clean-2, DEF for DEF, and its
ECO lane is that of the trial eco-lane-trial-recovery, DEF for DEF. Every
own check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen design
     - ECO
   * - scan shift
     - 8 lane chains (5,623 flops), 52 through the top (40,732 flops)
     - the same, all shifted through
   * - four-state reset
     - RTL top and lane netlist, no control output unknown
     - ECO lane netlist, no control output unknown
   * - lane utilization
     - 51.97%
     - 52.70%
   * - flat timing, registers, setup at SS / hold at FF
     - +28.2 / +11.6 ps
     - +36.2 / +11.8 ps
   * - flat timing, inputs, setup at SS / hold at FF
     - +34.5 / +26.7 ps
     - +28.1 / +32.4 ps
   * - flat timing, outputs, setup at SS / hold at FF
     - +122.5 / +21.3 ps
     - +115.0 / +19.6 ps
   * - SLVT share, lane / top
     - 8.4% / 5.9%
     - 10.3% / 5.8%
   * - derived kit, withdrawn cells, SRAM placement
     - not applicable
     - passed, none in 6 netlists, 14 SRAMs as frozen
   * - grid read latency (RTL)
     - 5 cycles (bound 6)
     - same RTL
   * - ``scan_en`` report
     - lane 5,951 endpoints, hold +35.9 ps; top 7,206, hold +34.1 ps
     - not run on the ECO, whose sign-off times ``scan_en`` in shift mode

The log of clean-3 also holds a few lines of a first attempt of the same
run, which was stopped in the lane's clock-tree stage when the ECO's own
checks were added and whose build folder was removed (``ODB-0172``, cannot
write ``build/lane/cts.odb``). Its processes had written into the same log
file. Verdict lines are in ``runs/signoff_lane.txt``, ``signoff_top.txt``,
``signoff_lane_eco.txt`` and ``signoff_top_eco.txt``, and the figures in
``runs/signoff.csv``.

Hand-off
--------

``make handoff`` on the build of clean-3 wrote both designs' views, 22
files each with ``MANIFEST.txt`` (size and sha256 of each file, and notes):
GDS and LEF of both levels, the Liberty views of both levels at SS, TT and
FF (every one with timing arcs on ``scan_en``), the netlists, SPEF per
corner (one extraction per level, since the kit has one rule set), and the
stand-alone SDC per mode. The ECO's GDS is 70.8 MB for the lane and 142.3 MB
for the top, and the ECO lane's abstract equals the frozen one. Every
stand-alone SDC, read back in a fresh session, gave the slack of the project
SDC on every port path (3,174 and 38,880 in the lane, 8,514 and 52,062 at
the top, in both designs).

Release runs
------------

The sign-off command's release runs (``signoff run ... --release``) apply
the release bars, with every check and the record compared to
``runs/signoff.csv``. On the build of clean-2 all four passed, but the ECO
lane's utilization miss kept Release 1.0 from being signed off. On the
build of clean-3 they gave:

.. list-table::
   :header-rows: 1

   * - Design
     - clean-2 (baf675a)
     - clean-3 (e87eeaf)
   * - ``prm_lane-base``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - ``prm_lane-eco``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - ``prm_top-base``
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed
   * - ``prm_top-eco``
     - SIGNOFF PASS, 32 passed
     - SIGNOFF PASS, 32 passed

The release bars do not judge the project's own checks, which all passed
in clean-3 (section Clean runs). Commit e87eeaf is Release 1.0.

Release 1.1
-----------

Release 1.1 adds the REVISION register, the spare islands of both levels
and metal revision 1 of the top (``runs/spare_cells.rst``,
``runs/metal_top.rst``). Its clean runs built every level, the kit-update
ECO and metal revision 1 from the RTL in a fresh clone with an empty build
folder (``make signoff``).

.. list-table::
   :header-rows: 1

   * - Design
     - clean-4 (7c72283)
     - clean-5 (a84d9ed)
   * - ``prm_lane-base``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - ``prm_top-base``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - ``prm_lane-eco``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - ``prm_top-eco``
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed
   * - ``prm_top-metal``
     - failed ``electrical`` (one slew), stopped in its DRC
     - SIGNOFF PASS, 31 passed
   * - own checks
     - not reached in the run; run afterwards on its build for the base and the ECO
     - all pass
   * - exit code of ``make signoff``
     - none, stopped
     - 0

Clean-4 was stopped once its metal sign-off had failed, and clean-5 ran
with the change of ``runs/metal_top.rst``, section Third attempt. The two
runs gave the same DEFs for the base lane and top and the ECO lane and top.
Before clean-4, a first start of the same run was stopped in the lane's
stages when the project's own RTL simulations were found to lack models of
the LVT tie cells of METAL, which then became RVT (commit 7c72283).

The own checks of clean-5, every one of which passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Kit-update ECO
     - Metal revision 1
   * - scan shift
     - 8 lane chains (5,635 flops), 52 through the top (40,819 flops)
     - the same, all shifted through
     - 52 through the top (40,819 flops)
   * - four-state reset
     - RTL top and lane netlist, no control output unknown
     - ECO lane netlist, no control output unknown
     - patched RTL top, no control output unknown
   * - lane utilization
     - 51.99%
     - 52.78%
     - base lane
   * - flat timing, registers, setup at SS / hold at FF
     - +36.8 / +8.5 ps
     - +37.5 / +10.5 ps
     - +36.8 / +8.5 ps
   * - flat timing, inputs, setup at SS / hold at FF
     - +52.6 / +24.0 ps
     - +48.5 / +24.5 ps
     - +52.2 / +23.9 ps
   * - flat timing, outputs, setup at SS / hold at FF
     - +75.6 / +27.9 ps
     - +71.4 / +26.5 ps
     - +75.5 / +27.9 ps
   * - SLVT share, lane / top
     - 6.0% / 5.3%
     - 8.0% / 5.3%
     - base lane / 5.3%
   * - derived kit, withdrawn cells, SRAM placement
     - not applicable
     - passed, none in 6 netlists, 14 SRAMs as the base
     - not applicable
   * - grid read latency (RTL)
     - 5 cycles (bound 6)
     - same RTL
     - same lanes and merge
   * - ``scan_en`` report
     - lane 5,963 endpoints, hold +34.9 ps; top 7,222, hold +41.6 ps
     - timed in the ECO's sign-off
     - timed in the metal sign-off
   * - clock arrival at the lanes, largest lag behind the top's mean
     - 23.9 ps at SS, 34.0 ps at FF
     - not run
     - 23.8 ps at SS, 33.9 ps at FF

``make signoff`` ended with exit code 0. Verdict lines are in
``runs/signoff_lane.txt``, ``signoff_top.txt``, ``signoff_lane_eco.txt``,
``signoff_top_eco.txt`` and ``signoff_top_metal.txt``, and the figures in
``runs/signoff.csv``. ``make handoff`` on the build of clean-5 then
wrote 22 files with a manifest for each of the three designs, base, ECO and
metal revision 1, and every stand-alone SDC it wrote read back with the
project SDC's slack on every port path.

The sign-off command's release runs on the build of clean-5, one at a time
and each into its own folder under ``build/release``, all passed; their
check and verdict lines are in ``runs/release_1_1.txt``:

.. list-table::
   :header-rows: 1

   * - Design
     - Release run on clean-5 (a84d9ed)
   * - ``prm_lane-base``
     - SIGNOFF PASS, 29 passed
   * - ``prm_lane-eco``
     - SIGNOFF PASS, 30 passed
   * - ``prm_top-base``
     - SIGNOFF PASS, 31 passed
   * - ``prm_top-eco``
     - SIGNOFF PASS, 32 passed
   * - ``prm_top-metal``
     - SIGNOFF PASS, 32 passed

Each release run's record check compared its figures with
``runs/signoff.csv`` as written by clean-5 and passed (18 of 18 items for
each lane, 19 of 19 for each top). In each top run DRC was the last check
to finish, 1,356 s (base), 1,312 s (ECO) and 1,179 s (metal) after the
start. ``make test-long-count`` (LONG COUNT PASS) and ``make
test-long-count-fails`` (the copy whose LONG counts wrap was refused, with
LONG reading 00000004 where 0000ffff is expected on each carrier) also ran
on the build of clean-5.


Release 1.2
-----------

Release 1.2 recovers power (``runs/power_recovery.rst``). Its clean runs
built every level, the kit-update ECO and metal revision 1 from the RTL in
a fresh clone with an empty build folder (``make signoff``).

.. list-table::
   :header-rows: 1

   * - Design
     - clean-6 (f79bb6f)
     - clean-7 (0690449)
   * - ``prm_lane-base``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - ``prm_top-base``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - ``prm_lane-eco``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - ``prm_top-eco``
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed
   * - ``prm_top-metal``
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed
   * - own checks
     - all but ``check-eco-util-lane`` (53.05%)
     - all pass, ECO lane at 52.96%
   * - exit code of ``make signoff``
     - 2
     - 0

The two runs built the same DEFs for the base lane, the base top and metal
revision 1. Only the ECO lane and top differ, by the change of commit
0690449. ``make signoff`` of clean-7 ended with exit code 0. Verdict lines
are in ``runs/signoff_lane.txt``, ``signoff_top.txt``,
``signoff_lane_eco.txt``, ``signoff_top_eco.txt`` and
``signoff_top_metal.txt``, and the figures in ``runs/signoff.csv``.

The sign-off command's release runs on the build of clean-7, one at a
time, gave SIGNOFF PASS for ``prm_lane-base`` (29 passed),
``prm_lane-eco`` (30), ``prm_top-base`` (31), ``prm_top-eco`` (32) and
``prm_top-metal`` (32), each with its record check matching
``runs/signoff.csv`` (18 of 18 items for the lanes, 19 of 19 for the
tops); their check and verdict lines are in ``runs/release_1_2.txt``. The
top runs took 24, 28 and 31 minutes, most of it in drc.
