Release 1.3
===========

Every figure of this record comes from clean run clean-9 of commit 5c94598,
unless it names another run. This is the README's record of release 1.3 as
it stood before the top was laid out again for the MBSFN parity and the
set of a waiting first beat, moved here with only its headings changed.

Release 1.3 is commit 5c94598. It adds the fast grade: both levels closed
at 833 ps at SS on the updated kit from synthesis on, with the same
function and bench, as a drop-in for the base grade (``make GRADE=fast``,
or the targets ``fast-NAME``; specification, section Speed grades). The
five designs of release 1.2 keep their RTL, constraints and layout; the
flow's new settings are off for them, and their figures came out equal to
those of release 1.2.

A trial at 833 ps on the RTL of release 1.2 (run fast-trial-1, commit
a1f3238) found no class of path below zero at placement or after routing
(``runs/speed_grade.rst``), so the RTL does not change and no stage is
added. The trial missed elsewhere: the routed lane came to 54.42% of its
core, since the withdrawn adder cells cost synthesis 12% more cell area,
and the top held 7,903 hold buffers. The fast lane may use the kit's xp
sizes (52.27% in run fast-lane-2, and in clean-9), the chains of both
levels are put in clock tree order after the tree, and the top repairs
hold once, on extracted wires (1,811 hold buffers in run fast-top-4, and
in clean-9). The plan and its review (findings
G1 to G12, ``doc/design_review.rst``, section Speed grade) are in the
documents.

Clean run clean-9 (``make signoff SIGNOFF_RECORD=--release`` in a fresh
clone of commit 5c94598 with an empty build folder, started at 04:59 UTC)
ended with exit code 0 at 08:19 UTC. Each of its seven sign-offs was the sign-off
command's release run (``--release``, where nothing may be open and the
record check compares the figures with ``runs/signoff.csv``), one at a
time, and each gave SIGNOFF PASS:

::

    SIGNOFF PASS prm_lane-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prm_top-base: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS prm_lane-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS prm_top-eco: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS prm_top-metal: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS prm_lane-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prm_top-fast: 31 passed; not applicable: frozen, antenna, faults

Every own check of both grades passed (``make signoff-checks`` and ``make
signoff-checks-fast`` within the run), ``signoff/pending`` and
``tb/pending`` are empty, and ``signoff lock`` gives LOCK PASS. The
sign-off command refuses ``--release`` together with ``--record`` (the
first start of clean-9 stopped so, at its first sign-off, and was started
again without ``--record``), so the record is the one committed: it was
written by the ``--record`` runs of clean-7 (the five base designs),
clean-8 (``prm_lane-fast``, again) and so-top-fast-1 on the working build
of commit e80450c (``prm_top-fast``). After clean-9, ``signoff run
signoff/prm_top.fast.toml --record`` on its build (SIGNOFF PASS, 30
passed) wrote the fast top's figures again and left the file unchanged.
Every figure that each release run
records was equal, to the six digits of the record, to that file, and the
synthesis netlists and routed DEFs of the lane and the top of both grades
in clean-9 are the same, byte for byte, as on the working build. The excerpt is in
``runs/release_1_3.txt``. Release 1.3 is signed off. The commits after
5c94598 add records and excerpts only; none changes the design, its
constraints or a layout stage. The fast top's picture from clean-9 is the
same file, byte for byte, as the one committed before.

Status
------

Closed:

- Both fast designs meet every target at 833 ps: setup, hold, flat timing
  with ports, port-register skew, clock-pin slew, drop, power against the
  bounds scaled by the clock (25.69 of 28.3 mW, 165.46 of 181.0 mW), SLVT
  share, throughput, scan, reset, utilization in the release 1.2 outline,
  and no withdrawn cell in any of their netlists.
- The five designs of release 1.2 were built again from the RTL in the same
  run and gave every recorded figure unchanged.
- The locked testbench is unchanged (the release runs' lock check compares
  it), no RTL changed, and ``signoff/pending`` is empty.
- The hand-off views of all four layouts (base, eco, metal, fast) were
  written from clean-9's build with ``make handoff``, each with its
  manifest.

Open:

- The fast top's tree is as deep as the floorplan sets (591.8 ps mean
  arrival at SS in clean-9's release run, against 555.7 ps in release 1.2,
  clean-7), since four runs of other tree settings (fast-top-t4 to t7)
  gave no shorter tree, and the input ports still take 1,395 of its 1,811
  hold buffers against the OCV of that depth (``make
  report-hold-buffers`` in clean-9). The lanes' registers lag the top's
  mean by 22.4 to 26.7 ps at FF (read at the tree stage of run
  fast-top-4, commit 5dca5b1; not read again in clean-9).
- The fast lane has 29,602 cells after synthesis (clean-9), over the
  plan's size, since it uses the kit's xp sizes.
- No metal-only change was made on the fast top. Its REVISION register and
  its eight METAL tie pairs are in clean-9's routed netlist, but a change
  at the farthest spare would cost about 129 ps on the updated kit's
  heavier wires (an estimate by reasoning in the review, finding G8,
  not a run), above the 120 ps that the base grade keeps in hand.
- The open items of release 1.1 still stand for both grades: the
  typical-only SRAM views, which make every SRAM path and the power and
  drop figures estimates; the LONG count mutant that survives in the
  sign-off bench and is caught by ``make test-long-count-fails`` outside it;
  the hand-off SDC's single reference pin for all corners; and no mutant
  of the sign-off's draw in the REVISION read path or the COMMIT_REFUSED
  logic.

Targets and results
-------------------

Every figure comes from clean run clean-9 of commit 5c94598. Sign-off
figures are the sign-off command's release runs, whose verdict lines are in
``runs/release_1_3.txt`` and whose recorded figures equal
``runs/signoff.csv``; the project's own figures come from the own checks of
the same run. The five base columns are equal to release 1.2's.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``prm_lane-base``
     - ``prm_top-base``
     - ``prm_lane-eco``
     - ``prm_top-eco``
     - ``prm_top-metal``
     - ``prm_lane-fast``
     - ``prm_top-fast``
   * - period and setup at SS with OCV
     - 943 ps (base grade), 833 ps (fast grade), slack >= 0
     - +64.1 ps (func), +6.64 ns (shift)
     - +24.7 ps (func), +0.44 ns (shift)
     - +38.2 ps (func), +6.62 ns (shift)
     - +16.3 ps (func), +0.43 ns (shift)
     - +23.3 ps (func), +0.37 ns (shift)
     - 833 ps: +17.7 ps (func), +6.75 ns (shift)
     - 833 ps: +26.3 ps (func), +0.37 ns (shift)
   * - hold at SS, TT and FF, both modes
     - slack >= 0
     - +8.2 ps
     - +15.4 ps
     - +8.3 ps
     - +15.8 ps
     - +15.4 ps
     - +8.8 ps
     - +9.4 ps
   * - power at TT on the workload
     - base grade: at most 85% of release 1.1; fast grade: 28.3 mW lane, 181.0 mW top
     - 25.02 mW (39.7% of 63.07 mW)
     - 159.93 mW (41.2% of 387.93 mW)
     - 25.12 mW (39.7% of 63.21 mW)
     - 160.82 mW (41.3% of 389.05 mW)
     - 159.93 mW (41.2% of 387.93 mW)
     - 25.69 mW
     - 165.46 mW
   * - port-register skew at SS, functional mode
     - 5% of the period: 47.2 ps, 41.7 ps
     - 9.7 ps
     - 16.9 ps
     - 10.2 ps
     - 17.2 ps
     - 17.1 ps
     - 6.6 ps
     - 19.1 ps
   * - clock-pin slew at TT
     - 60 ps
     - 34.5 ps
     - 29.6 ps
     - 35.7 ps
     - 30.6 ps
     - 29.6 ps
     - 32.8 ps
     - 28.0 ps
   * - static IR drop
     - 0.6% lane, 1.4% top
     - 0.222% (VDD), 0.194% (VSS)
     - 0.543% (VDD), 0.686% (VSS)
     - 0.223% (VDD), 0.194% (VSS)
     - 0.557% (VDD), 0.700% (VSS)
     - 0.543% (VDD), 0.687% (VSS)
     - 0.232% (VDD), 0.203% (VSS)
     - 0.577% (VDD), 0.771% (VSS)
   * - flat timing, top with its six routed lanes
     - slack >= 0, ports included
     - not applicable
     - registers setup +63.7 ps (SS), hold +8.2 ps (FF); inputs +22.2 / +20.6 ps; outputs +83.3 / +24.2 ps
     - not applicable
     - registers +35.9 / +8.4 ps; inputs +18.5 / +25.6 ps; outputs +87.6 / +21.8 ps
     - registers +63.7 / +8.2 ps; inputs +23.0 / +24.1 ps; outputs +93.3 / +22.5 ps
     - not applicable
     - registers setup +37.5 ps (SS), hold +8.8 ps (FF); inputs +28.3 / +7.8 ps; outputs +65.7 / +28.3 ps
   * - symbols of six carriers to their grids
     - at most 3780 cycles
     - 3625 (workload), 3647 (runs of 16 beats)
     - same RTL
     - same RTL
     - same RTL
     - 3625, 3647 (patched RTL)
     - 3625, 3647 (same RTL)
     - same RTL
   * - grid read to output pins
     - at most 6 cycles
     - 5 (``make check-read-latency``)
     - same lanes and merge
     - same RTL
     - same RTL
     - same lanes and merge
     - same RTL
     - same RTL
   * - SLVT share
     - at most 28% of cells
     - 8.1%
     - 4.2%
     - 8.8%
     - 4.0%
     - 4.2%
     - 12.4%
     - 7.4%
   * - lane utilization, routed
     - 52% within one point
     - 52.34%
     - not applicable
     - 52.96%
     - not applicable
     - base lane
     - 52.27%
     - not applicable
   * - outline and floorplan
     - lane 95.148 x 275.94 um; top about 2:1, channels at most 12 um
     - 95.148 x 275.94 um
     - 2.06:1, channels 10.26 um
     - as the base, 14 of 14 SRAMs in place, pins and ports unchanged
     - as the base
     - as the base
     - 95.148 x 275.94 um, from the base lane's floorplan script and pins
     - 2.06:1, channels 10.26 um, from the base top's floorplan script
   * - scan chains
     - 8 per lane, 4 in the top
     - 8 (5,635 flops), all shifted through
     - 52 through the top (40,819 flops), all shifted through
     - the same chains, all shifted through
     - the same chains, all shifted through
     - 52 through the top, all shifted through
     - 8 (5,635 flops), all shifted through
     - 52 through the top (40,819 flops), all shifted through
   * - control outputs after reset, four states
     - none unknown
     - none unknown (lane netlist)
     - none unknown (RTL top)
     - none unknown (ECO lane netlist)
     - not run
     - none unknown (patched RTL top)
     - none unknown (lane netlist)
     - none unknown (RTL top)
   * - clock gates, flip-flops behind one
     - not a target
     - 347 gates, 5,447 of 5,635 (96.7%); 14 of 14 SRAMs
     - 207 gates, 5,012 of 7,013 (71.5%)
     - as the base lane
     - as the base top
     - as the base top
     - 347 gates, 5,447 of 5,635 (96.7%)
     - 207 gates, 5,012 of 7,013 (71.5%)
   * - spare cells
     - about 2% of each level's cells, every cell within reach of each kind
     - 528 (12 islands)
     - 573 (24 islands)
     - as the base, none changed by the ECO
     - as the base
     - 57 taken into use
     - 528 (12 islands)
     - 573 (24 islands)
   * - withdrawn cells
     - none in the ECO's and the fast grade's netlists
     - not applicable
     - not applicable
     - none
     - none
     - not applicable
     - none (synthesis and routed netlists)
     - none (synthesis and routed netlists)
   * - metal-only change
     - only metal and via layers change
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - placement, base layers, outline, pins, pin order and ports as the base top; 0 cells added, moved or resized, 96 nets rerouted, ``cells_removed`` 1 (the tie-low cell of METAL bit 0)
     - not applicable
     - none made; REVISION register and METAL ties in place
   * - cells, synthesis or ECO netlist
     - lane about 24,000, top about 15,000 (the specification plans the measured size)
     - 23,123 and 14 SRAMs
     - 17,189
     - 25,963
     - 17,243
     - 17,079
     - 29,602 and 14 SRAMs
     - 17,651
