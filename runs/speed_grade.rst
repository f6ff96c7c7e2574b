Speed grade 1.20 GHz
====================

The fast grade closes both levels at 833 ps on the updated kit from
synthesis on (specification, section Speed grades). It is built by
``make GRADE=fast`` in ``build/fast``. Every run below was made on this
machine with four threads a stage, from the commits named with it.

Trial at 833 ps
---------------

Run fast-trial-1 synthesized the RTL of release 1.2 at 833 ps on the updated
kit, with the cells, scan, clock gates, OCV and uncertainty of the base
grade, and took it through the lane's stages on the lane floorplan. The top
was synthesized the same way and placed over the views of that routed lane.
The figures are worst setup slack at SS per class of path and the count of
endpoints below zero, from ``make GRADE=fast report-path-classes-lane`` and
``report-path-classes-top`` (``PATHS_STAGE=place``, ``cts``, ``final``),
placement with ideal clocks, the later stages with the built tree.

Lane (28,263 cells synthesized):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Placed (ps)
     - After the tree (ps)
     - Routed (ps)
     - Below zero
   * - rotator and precoder
     - 1254
     - +28.0
     - +21.8
     - +31.3
     - 0
   * - symbol setup
     - 546
     - +35.0
     - +40.4
     - +43.9
     - 0
   * - mapper
     - 434
     - +82.4
     - +49.5
     - +83.2
     - 0
   * - input ports
     - 409
     - +124.2
     - +31.2
     - +35.9
     - 0
   * - output ports
     - 89
     - +140.1
     - +116.1
     - +121.8
     - 0
   * - gate enables
     - 347
     - +158.2
     - +75.5
     - +111.6
     - 0
   * - grid read (bank to output register)
     - 46 (6 after the tree)
     - +230.0
     - see grid reader
     - +146.0
     - 0
   * - grid reader
     - 909
     - +161.5
     - +119.8
     - +111.2
     - 0
   * - SRAM inputs
     - 1034
     - +232.8
     - +173.6
     - +161.8
     - 0

Top (17,651 cells synthesized):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Placed (ps)
     - After the tree (ps)
     - Routed (ps)
     - Below zero
   * - input ports
     - 853
     - +103.0
     - +7.8
     - +31.6
     - 0
   * - output ports
     - 543
     - +66.5
     - +29.4
     - +34.5
     - 0
   * - top to lane
     - 1374
     - +68.8
     - +13.2
     - +62.0
     - 0
   * - lane to top
     - 473 to 762
     - +165.8
     - +124.9
     - +120.9
     - 0
   * - reserved-position generators
     - 2667
     - +59.6
     - +39.1
     - +92.2
     - 0
   * - gate enables
     - 207
     - +177.3
     - +67.9
     - +44.1
     - 0
   * - distributor
     - 1347
     - +184.6
     - +124.3
     - +133.4
     - 0
   * - merge
     - 2976 to 3204
     - +232.9
     - +162.1
     - +224.9
     - 0
   * - register file and crossing
     - 5053
     - +304.3
     - +313.3
     - +303.2
     - 0

No class missed at placement or later, so no RTL stage was added. Placed
timing was +28.0 ps in the lane and +59.6 ps at the top, within 5% of the
period. The trial missed elsewhere:

* The routed lane measured 54.42% of its core (14,261 of 26,204 um2) against
  52 +- 1%, with setup +31.3 ps at SS and hold +9.1 ps at FF.
* The routed top held 7,903 hold buffers and 11,155 repair buffers in all.
* The top's mean register arrival was 603.3 ps at SS and 354.5 ps at FF.
  The lanes' registers were 4.8 ps ahead to 8.8 ps behind that mean at SS,
  and 19.9 to 32.1 ps behind it at FF.

A sign-off run on the trial lane (``signoff run signoff/prm_lane.fast.toml``)
gave SIGNOFF PASS with 28 checks, setup +36.6 ps and hold +3.7 ps (an input
port at FF), and 26.37 mW. Its outline check cannot see the 54.42%, which
is the project's own check.

Lane area
---------

The lane's synthesized cell area was 12,581 um2 in release 1.2, 13,028 um2
on the updated kit at 943 ps and 13,090 um2 at 833 ps, so the withdrawn adder
cells, and not the shorter period, cost most of the area. Each run below
changed one thing from fast-trial-1 and was routed to the end.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Synthesized (um2)
     - Routed utilization
     - Setup SS / hold FF (ps)
   * - fast-trial-1
     - none
     - 13,090
     - 54.42%
     - +31.3 / +9.1
   * - fast-lane-e1
     - synthesis effort high
     - 13,016
     - 54.19%
     - +22.5 / +6.8
   * - fast-lane-e2
     - synthesis derate 0.02 in place of 0.05
     - 13,090
     - 54.58%
     - +13.0 / +11.8
   * - fast-lane-e4
     - synthesis goal area
     - 13,090
     - 54.42%
     - +31.3 / +9.1
   * - fast-lane-e6
     - XOR2xp5 and XNOR2xp5 allowed
     - 12,989
     - not routed
     -
   * - fast-lane-e5
     - every xp size allowed
     - 12,581
     - 52.38% before the finish
     - +7.3 / +8.3 (before the finish)
   * - fast-lane-e7
     - xp sizes allowed, delay cells barred
     - 12,579
     - 52.51%
     - +9.3 / +8.2
   * - fast-lane-2
     - as e7, chains in tree order
     - 12,579
     - 52.27%
     - +21.0 / +9.7

Run e5 stopped at the finish stage's port check, because hold repair had put
HB1xp67 delay cells in place of the grid output port buffers. Run e7 bars
the delay cells and keeps the rest, and run fast-lane-2 adds the chain order
of the tree, which took the lane's hold buffers from 1,940 (818 of them on
scan inputs) to 1,048 (26). The fast grade uses the settings of fast-lane-2.
The lane's power recovery, which keeps 120 ps in hand, changed no cell at
833 ps (684 endpoints below 120 ps before and after).

Hold buffers of the top
-----------------------

``make report-hold-buffers`` classes each hold buffer of a routed top by the
path that it pads. Release 1.2 (clean-7) held 7,877, of which the repair on
extracted wires added 3,204. 4,577 of the 7,877 sat in front of scan
inputs, on shift paths.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2
     - fast-trial-1
     - fast-top-2
     - fast-top-3
     - fast-top-4
   * - input ports
     - 1903
     - 1460
     - 1428
     - 1606
     - 1395
   * - top to lane
     - 12
     - 152
     - 144
     - 253
     - 45
   * - lane to top
     - 0
     - 0
     - 0
     - 0
     - 0
   * - top internal
     - 4905
     - 5041
     - 1632
     - 794
     - 122
   * - APB
     - 724
     - 1020
     - 20
     - 1
     - 3
   * - output ports
     - 333
     - 230
     - 316
     - 218
     - 246
   * - total
     - 7877
     - 7903
     - 3540
     - 2872
     - 1811
   * - of which on scan inputs
     - 4577
     - 4864
     - 342
     - not counted
     - 21
   * - repair buffers in all
     - 11,074
     - 11,155
     - 6,921
     - not counted
     - 5,176
   * - routed cells, without fill, taps and lanes
     - 29,149
     - 29,716
     - not counted
     - not counted
     - 23,785

The causes and their fixes, class by class:

* Top internal and APB. 3,838 and 1,019 of these buffers in the trial
  padded shift paths, because the chains were stitched by location before
  the tree, so that consecutive flops hung on different branches and their
  clocks parted near the root. Run fast-top-2 put the chains in the order
  of the tree after it was built (specification, section Scan chains in
  tree order), and the buffers on scan inputs fell from 4,864 to 342.
* Input ports. An input's minimum delay of 0 counts from the clock arrival
  at the reference register, and the timer gives an external delay no
  credit for the clock path that the two registers share. With the input
  skid 17 ps later than the reference at FF, a path such as
  ``s_axis_tdata[97]`` needed about 54 ps of padding at FF. After the tree
  the placement's estimate asked for more: in fast-top-2 the same path kept
  24 ps more slack after routing than the 15 ps margin. Run fast-top-4
  repairs hold once, on extracted wires.
* Top to lane. The lanes' registers lag the top's mean by 20 to 32 ps at FF
  (see Clock arrival below). The buffers rose from 12 to 152 in the trial
  and fell to 45 in fast-top-4, where the repair runs once on extracted
  wires with 15 ps across the lane pins.
* Margins. Run fast-top-3 repaired the top's own paths to 8 ps after the
  tree and 5 ps on extracted wires, and paths across a lane pin to 20 and
  15 ps. The total fell to 2,872, but the input ports rose to 1,606 and the
  top-to-lane paths to 253, because the buffers after the tree still
  followed the estimate. Run fast-top-4 keeps the margins of fast-top-3 on
  extracted wires and drops the repair after the tree.

Runs fast-top-t2 to t5 built the top with the lane's xp sizes as well.
Without the repair after the tree (t2) the top held 1,738 hold buffers, but
the slow xp cells on the ``mN_axis_tready`` paths into the pin FIFOs left
+2.9 ps of setup after the repair on extracted wires, against +28.0 ps in
fast-top-4 with the cells of the base grade. The top keeps those cells.

Clock arrival and insertion delay
---------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Top mean, SS (ps)
     - Top mean, FF (ps)
     - Lanes against the mean, SS (ps)
     - Lanes against the mean, FF (ps)
   * - fast-trial-1
     - 603.3
     - 354.5
     - -8.8 to +4.8
     - +19.9 to +32.1
   * - fast-top-4
     - 619.6
     - 366.6
     - -6.9 to -4.7 (lanes 0 and 5)
     - +22.4 to +26.7 (lanes 0 and 5)

These are the tree stage's own readings (``cts:`` lines of its log). The
tree has up to 14 levels. The trunk from the west pin to the middle of the
strip takes about 136 ps at FF (four BUFx16f repeaters, 115 um apart), and
the balanced tree below it up to 10 levels more. Four runs changed the
tree's settings, each against the tree builder's own choice of 603 to
620 ps at SS:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Top mean, SS (ps)
     - Setup after the ECO stage (ps)
   * - fast-top-t4
     - clock cells BUFx8 to BUFx24 (xp top)
     - 598.3
     - 2 violations after the route
   * - fast-top-t5
     - those cells, clusters of 32 within 40 um, clock wires on M6 and M7
       (xp top)
     - 588.1
     - not read
   * - fast-top-t6
     - clusters of 40 within 60 um
     - 616.9
     - +3.3
   * - fast-top-t7
     - three BUFx24 trunk repeaters 160 um apart, clock wires estimated on M6
     - 643.3
     - +13.3

None came within 5% of a shorter tree, so the fast top keeps the tree
builder's own tree, and the specification (section Clock tree of the top)
takes the OCV of that depth into the port budgets.

Sign-off on the working build
-----------------------------

Runs so-lane-fast-2 and so-top-fast-1 took the sign-off command over the
fast lane of fast-lane-2 and the fast top of fast-top-4 (``signoff run
signoff/prm_lane.fast.toml``, ``signoff/prm_top.fast.toml``), one after the
other, on the working build of commit e80450c.

::

    SIGNOFF PASS prm_lane-fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prm_top-fast: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``prm_lane-fast``
     - ``prm_top-fast``
   * - setup at SS, functional / shift
     - +17.7 ps / +6.75 ns
     - +26.3 ps / +0.37 ns
   * - worst setup path
     - ``scan_in[4]`` to a rotator flop's scan input (functional mode)
     - ``s_axis_tdata[53]`` to the input skid
   * - hold, every corner and mode
     - +8.8 ps
     - +9.4 ps
   * - power at TT
     - 25.69 mW (bound 28.3 mW)
     - 165.46 mW (bound 181.0 mW)
   * - static IR drop, VDD / VSS
     - 0.232% / 0.203%
     - 0.577% / 0.771%
   * - port-register skew at SS, functional
     - 6.6 ps
     - 19.1 ps
   * - mean register arrival, SS / TT / FF
     - 239.0 / 184.7 / 153.4 ps
     - 591.8 / 441.8 / 352.6 ps

``make signoff-checks-fast`` then passed on the same build: scan shift
through 8 lane chains (5,635 flops) and 52 top chains (40,819 flops), the
four-state reset, lane utilization 52.27%, flat timing (registers +37.5 ps
setup at SS and +8.8 ps hold at FF, inputs +28.3 and +7.8 ps, outputs
+65.7 and +28.3 ps), SLVT 12.4% in the lane and 7.4% in the top, and no
withdrawn cell in the four netlists of the grade.

A sign-off run on the trial lane (so-lane-fast-1) had passed as well, at
+3.7 ps of hold, but that lane was out of its utilization window, which is
the project's own check, and its synthesis netlist was overwritten by the
next build while the run was under way, so it decided only that the
trial's timing holds in sign-off.

Power of the top by stage
-------------------------

``make GRADE=fast report-power-flow`` runs the workload on each stage's
netlist of the fast top and reads its activity into that stage's database
at TT. The top's own cells, split by kind with the report's own script,
read as follows on the working build (mW, cells in parentheses):

.. list-table::
   :header-rows: 1

   * - Kind
     - place
     - cts
     - groute
     - route
     - final
   * - clock buffers and trunk
     - 0
     - 2.459 (353)
     - 2.541
     - 2.459
     - 2.460
   * - clock gates
     - 0.149
     - 0.233
     - 0.235
     - 0.233
     - 0.234
   * - flip-flops
     - 3.731
     - 3.635
     - 3.634
     - 3.643
     - 3.643
   * - hold buffers
     - 0
     - 0.000 (3)
     - 0.000 (3)
     - 0.000 (9)
     - 0.631 (1,811)
   * - port buffers
     - 0.213
     - 0.213
     - 0.210
     - 0.208
     - 0.216
   * - other repair buffers
     - 2.048 (2,422)
     - 2.272 (2,495)
     - 2.860
     - 3.083 (2,567)
     - 3.085
   * - other logic
     - 0.435
     - 0.439
     - 0.475
     - 0.467
     - 0.466
   * - top's own cells
     - 6.577
     - 9.250
     - 9.955
     - 10.093
     - 10.734

Sign-off gives 11.29 mW for the top's own cells. After the tree, which
places the clock buffers, the largest change is the ECO stage, +0.64 mW, and
0.63 mW of it are the 1,802 hold buffers that the stage adds. 1,352 of them
lie on the input data paths into the input skid, at about 0.43 uW each,
since they carry the workload's data. The route stage's +0.14 mW is the sum
of three effects, measured by runs of the same script:

* +0.25 mW of cells on equal wire estimates. The route stage's setup repair
  took the worst setup slack from -69 ps to +2.8 ps by sizing 2,031 cells,
  531 repair buffers larger (+0.26 mW), 150 buffers added (+0.22 mW), 78
  removed (-0.15 mW) and 123 smaller (-0.04 mW).
* -0.40 mW from detailed routing and extraction against the global-route
  estimate on the same cells: the extracted clock wires are 16% lighter
  (3.10 to 2.60 pF) and the signal wires 6% lighter (54.63 to 51.22 pF).
* +0.29 mW that the report left out: its place, cts and groute rows read
  the installed kit's wire estimates, not the updated kit's, so the global
  route read 50.01 pF of signal wire where the fast grade's estimates give
  54.52 pF.

The trace also found that the report ran the workload at 943 ps in both
grades. With the 943 ps constraints on the final stage the clock group fell
from 2.69 to 2.40 mW and the flip-flops from 3.64 to 3.34 mW, while the
logic stayed at 4.40 mW, which is part of the report's distance from
sign-off (10.73 against 11.29 mW). Both faults of the report are mended:
the early stages now read the grade's own estimates and the workload runs
at the grade's period. The 0.28 mW rise of release 1.2's route stage was
not measured again; on the fast top the same stage's setup repair is what
adds cells on equal wires.

The mended report, run again on the same build (mW at TT):

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane total
     - Top's own cells
     - Top total
   * - place
     - 23.82
     - 7.24
     - 161.39
   * - cts
     - 25.81
     - 9.98
     - 164.13
   * - groute
     - 25.83
     - 10.79
     - 164.96
   * - route
     - 25.76
     - 10.64
     - 164.81
   * - final
     - 25.76
     - 11.37
     - 165.54
   * - sign-off
     - 25.69
     - 11.29
     - 165.46

It now reads within 0.3% of sign-off after routing at both levels, and the
top's own cells within 0.7%. From global route to the routed database the
top's own cells fall by 0.15 mW, and the ECO stage's hold buffers then add
0.73 mW.

Clean run clean-8
-----------------

``make signoff`` in a fresh clone of commit e80450c with an empty build
folder, started at 01:08 UTC, gave these verdicts in turn, and the base
grade's own checks passed between the fifth and the sixth:

::

    SIGNOFF PASS prm_lane-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prm_top-base: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS prm_lane-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prm_top-eco: 31 passed; not applicable: antenna, faults, record
    SIGNOFF PASS prm_top-metal: 31 passed; not applicable: antenna, faults, record
    SIGNOFF PASS prm_lane-fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each run recorded its figures into the clone's ``runs/signoff.csv``, which
then had no difference from the committed file, so the five designs of
release 1.2 came out as in clean-7 and the fast lane as on the working
build. At 04:34 UTC the run was at the DRC step of ``prm_top-fast``'s
sign-off, with every earlier check of that run passed, and it was stopped
by hand so that the session ends between runs. It has no exit code, the
grade's own checks did not run in it, and a clean run that ends in full and
the release runs are still to come.

Clean run clean-9 and the release runs
--------------------------------------

The first start of clean-9, ``make signoff SIGNOFF_RECORD="--release
--record"`` in a fresh clone of commit 5c94598 at 04:56 UTC, stopped at its
first sign-off with ``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``: the sign-off command takes a
release run's figures only to compare. It was stopped by hand, and the
clone and its build folder were made again.

The second start, ``make signoff SIGNOFF_RECORD=--release`` in a fresh
clone of 5c94598 with an empty build folder at 04:59 UTC, ended with exit
code 0 at 08:19 UTC. Its seven sign-offs were release runs, one at a time,
in the order below, and the own checks of the base grade ran after the
fifth and those of the fast grade after the seventh, all passing:

::

    SIGNOFF PASS prm_lane-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prm_top-base: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS prm_lane-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS prm_top-eco: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS prm_top-metal: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS prm_lane-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prm_top-fast: 31 passed; not applicable: frozen, antenna, faults

Each run's record check passed (18 of 18 items for the lanes, 19 of 19 for
the tops), and each figure that the runs record, read from their
``report.json``, was equal to the committed ``runs/signoff.csv`` to its six
digits. The synthesis netlists and routed DEFs of the base and fast lanes
and tops were the same, byte for byte, as on the working build of e80450c,
so the figures this record gives from that build hold for clean-9 too.
The grade's own checks gave in clean-9:

* scan shift: 8 chains of 5,635 flops in the lane and 52 chains of 40,819
  flops through the top, all shifted through;
* four-state reset: 9 control outputs of the top's RTL and 6 of the lane
  netlist known after reset;
* lane utilization 52.27% (13,696 of 26,204 um2), target 52 +- 1%;
* flat timing of the top with its six routed lanes, functional mode:
  registers +37.5 ps setup at SS and +8.8 ps hold at FF, inputs +28.3 /
  +7.8 ps, outputs +65.7 / +28.3 ps;
* SLVT 12.4% of the routed lane's cells and 7.4% of the top's;
* no withdrawn cell in the grade's four netlists;
* 1,811 hold buffers at the top, 1,395 of them on input ports;
* power by part at TT in ``build/fast/checks/power/``; the clock gates
  cover 5,447 of 5,635 lane flops (347 gates) and 5,012 of 7,013 top flops
  (207 gates), as in the base grade.

The release excerpt is ``runs/release_1_3.txt``. After clean-9,
``signoff run signoff/prm_top.fast.toml --record`` on its build (run
record-top-fast-9, 08:41 to 09:10 UTC) gave ``SIGNOFF PASS prm_top-fast:
30 passed; not applicable: frozen, antenna, faults, record`` and wrote the
fast top's 17 figures into the clone's ``runs/signoff.csv``, which then had
no difference from the committed file.

Run handoff-9, ``make handoff`` on clean-9's build after the run (08:20 to
08:23 UTC), wrote the hand-off views of the base, eco, metal and fast
layouts and exited 0; each manifest lists its 24 files, and for each of
the four the lane's stand-alone constraints passed their port-path
comparison (3,174 functional and 39,066 shift paths, none differing); the
top's were compared within clean-9's own checks. Run ci-16, ``.ci/run`` in
a fresh clone of commit dcf7126 with an empty HOME (08:23 to 08:40 UTC),
exited 0 in 17 min 3 s; the sign-off runs in it end SIGNOFF PARTIAL by
design, since ``--only`` and ``--early`` leave checks out.
