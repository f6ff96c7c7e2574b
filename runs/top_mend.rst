MBSFN parity and the set of a waiting first beat
================================================

Two faults of the top's RTL showed at its ports at commit 124cf5c, both
in the top's own logic, so the lane did not change. The top was laid out
once more for both mends, in all four designs that contain it: the base
top, its kit-update ECO, metal revision 1 and the fast grade.

Faults and mends
----------------

MBSFN RS positions. The reserved-position generator put the MBSFN RS on odd
k in symbols 2 and 10 and on even k in symbol 6, and the reference model and
its equalization self-test did the same. TS 36.211 section 6.10.2.2 gives
k = 2m for l other than 0 and k = 2m + 1 for l = 0 at 15 kHz, so even k in
symbols 2 and 10 and odd k in symbol 6. Commit 5aac77e swaps the two
conditions in ``prm_rsv_gen``, the model and its self-test, takes the
locked testbench package, which follows the standard, and regenerates the
four cases that hold MBSFN RS symbols (commit, mbsfn, mixed, short_long).

Set of a waiting first beat. The distributor took a carrier's live set
into the start record when the first beat left the head of the input skid,
and a first beat waits there while its carrier has no record or layer
credit, so a commit that landed meanwhile changed a symbol that was
accepted before it. Commit 9289dd7 gives each of the two skid entries a
copy of its carrier's set, taken in the cycle after acceptance, and the
start record takes that copy.

Tests before and after
----------------------

The locked bench with the regenerated cases, on the top RTL of 124cf5c and
on the mended RTL (working build, seed 1, 943 ps):

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of 124cf5c
     - Mended RTL
   * - ``mbsfn``
     - BENCH FAIL: 10 errors, stopped
     - BENCH PASS, 18 MBSFN RS symbols equalized
   * - ``sequential``
     - BENCH FAIL: 6 errors
     - BENCH PASS
   * - ``first_flag``
     - BENCH FAIL: 10 errors, stopped
     - BENCH PASS
   * - ``commit``
     - not run
     - BENCH PASS

The first error of the ``mbsfn`` run on the old RTL::

    ERROR at 4808.828 ns (mbsfn): stream 0 symbol 6 (rank 1, 300 beats) k=0: tdata 00000000e923079f, expected 00000000eef5110b

The model's self-test with the model of 124cf5c fails on each MBSFN symbol
(600 mismatches each), and passes with the mended model.

The new test ``commit_hold`` (``tb/README.rst``, section Commit against
waiting first beats) passes on the mended RTL, and its fails target,
which puts back a start record that takes the live set, gives the
12 mismatches that the distributor of 124cf5c also gives::

    COMMIT HOLD PASS: 48 symbols, 35 required the old set and 12 the new, 1 free
    ERROR at 66919.217 ns: carrier 1 symbol 13 accepted 630 cycles before the COMMIT write of trial 1 came out with set 0, expected set 1

The sign-off's bench, coverage and mutant checks of the top on the mended
RTL (run ci-top-function, ``--only lock,design,bench,coverage,mutants``)
passed: bench 16 of 16 items, coverage 3 of 3, mutants 2 of 2, with the
same four survivors as before.

Layouts
-------

First layout, commit 9289dd7. The base top closed in the flow at +40.6 ps
of setup and +16.5 ps of hold, but the fast top missed by 13.5 ps on
``s_axis_tvalid`` to the enable of a clock gate of the input skid::

    clockgate$_77/ENA (ICGx8DC_ASAP7_75t_L) 1167.55 1181.08  -13.53 (VIOLATED)
    clockgate$_92/ENA (ICGx8DC_ASAP7_75t_SL) 1182.87 1185.92   -3.05 (VIOLATED)

The gate's clock arrives 210 ps before the reference of the port budgets,
and synthesis had put the spare entry's new carrier register behind the
same gate as the skid's spare data, on an enable formed from
``s_axis_tvalid``. Commit c738b7d loads the spare's carrier whenever the
spare is empty and lets its copy flag follow the spare alone, so no input
pin reaches the new registers but TDEST. The fast top then closed at
+1.5 ps and +6.8 ps in the flow, and the base top at +15.1 ps and +15.5 ps.

Kit-update ECO. On the new base top the replacement of the withdrawn cells
left the layer paths from the distributor's last strip stage to lane 5 at
-16.9 ps. The repair to 0 ps reached +0.004 ps, but the hold repair then
added 846 buffers, the reroute took 1,907 nets, and the finish stage read::

    u_lane_5/lyr_data[33] (prm_lane)     1288.50 1296.63   -8.13 (VIOLATED)

The path is 620 ps of buffered wire from the strip register to lane 5.
Commit e57456b repairs setup to 20 ps before the reroute, and the same
database then read +21.1 ps of setup and +17.4 ps of hold at the finish
stage.

Sign-off timing of the working build (``--only timing``, before the clean
run):

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Setup (ps)
     - Hold (ps)
   * - so-base-timing
     - ``prm_top-base``
     - +19.3
     - +15.4
   * - so-eco-timing
     - ``prm_top-eco``
     - +23.9
     - +17.2
   * - so-fast-timing
     - ``prm_top-fast``
     - +1.5
     - +4.8

Metal revision 1 ran unchanged on the new base top (``flow/metal/connect.tcl``
finds its nets and spares by query), so no script or patch of an earlier
layout is left unused.

Clean run clean-11
------------------

``make signoff`` in a fresh clone of commit e57456b with an empty build
folder ran from 15:59 to 18:00 UTC and ended with exit code 0. Each
sign-off ran with ``--record``, which rewrote the top rows of
``runs/signoff.csv`` and left every lane row as it was, and every own
check of both grades passed::

    SIGNOFF PASS prm_lane-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prm_top-base: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS prm_lane-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prm_top-eco: 31 passed; not applicable: antenna, faults, record
    SIGNOFF PASS prm_top-metal: 31 passed; not applicable: antenna, faults, record
    SIGNOFF PASS prm_lane-fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prm_top-fast: 30 passed; not applicable: frozen, antenna, faults, record
    COMMIT HOLD PASS: 48 symbols, 35 required the old set and 12 the new, 1 free

The three lanes gave every recorded figure unchanged. The tops before
(clean-9, release 1.3) and after (clean-11), sign-off at SS in functional
mode for setup and the worst of every corner and mode for hold:

.. list-table::
   :header-rows: 1

   * - Design
     - Setup (ps)
     - Hold (ps)
     - Power at TT (mW)
     - Cells, synthesis or ECO netlist
   * - ``prm_top-base``
     - +24.7 to +19.3
     - +15.4 to +15.4
     - 159.93 to 159.93
     - 17,189 to 17,985
   * - ``prm_top-eco``
     - +16.3 to +23.9
     - +15.8 to +17.2
     - 160.82 to 160.82
     - 17,243 to 18,047
   * - ``prm_top-metal``
     - +23.3 to +19.2
     - +15.4 to +15.5
     - 159.93 to 159.93
     - 17,079 to 18,046
   * - ``prm_top-fast``
     - +26.3 to +1.5
     - +9.4 to +4.8
     - 165.46 to 166.72
     - 17,651 to 18,637

The power of the base top and of metal revision 1 equals the record of
release 1.3 to its six digits. The routed DEFs and synthesis netlists of
clean-11 are the same, byte for byte, as those of the working build on
which the paths above were read. Flat timing
passed in both modes at SS and FF for all four tops (functional mode,
setup at SS and hold at FF):

.. list-table::
   :header-rows: 1

   * - Top
     - Registers (ps)
     - Inputs (ps)
     - Outputs (ps)
   * - ``prm_top-base``
     - +22.0 / +8.2
     - +15.8 / +24.3
     - +118.8 / +28.5
   * - ``prm_top-eco``
     - +29.6 / +8.4
     - +21.9 / +21.2
     - +106.2 / +29.4
   * - ``prm_top-metal``
     - +22.0 / +8.2
     - +17.1 / +21.2
     - +117.7 / +30.1
   * - ``prm_top-fast``
     - +39.9 / +7.7
     - +4.2 / +1.3
     - +61.3 / +31.9

Fast top. Its worst setup path runs from ``m3_axis_tready`` through three
hold buffers (87 ps) into the count of lane 3's output FIFO, and its flat
input hold at FF is +1.3 ps, so the fast top keeps far less margin than in
release 1.3. Its hold buffers by class (``make report-hold-buffers``):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.3 (clean-9)
     - clean-11
   * - input ports
     - 1395
     - 1625
   * - top to lane
     - 45
     - 1
   * - lane to top
     - 0
     - 0
   * - top internal
     - 122
     - 272
   * - APB
     - 3
     - 1
   * - output ports
     - 246
     - 78
   * - total
     - 1811
     - 1977
   * - on scan inputs
     - 21
     - 34

Its tree's mean arrival at SS is 604.6 ps (591.8 ps in release 1.3).

Metal revision 1 on the new base top: the ``frozen`` check counted 0 cells
added, moved or resized, 1 removed (the tie-low cell of METAL bit 0) and
95 nets rerouted, with no change of placement, base layers, outline, pins,
pin order or ports; 57 spare cells were taken into use. The kit-update ECO
of the top counted 953 cells added, 39 removed, 3,522 resized, 5 moved and
2,695 nets rerouted, with no change of outline, pins, pin order, ports, M8
or M9. ``make handoff`` on clean-11's build (run handoff-11) wrote the
views of all four layouts, 24 files in each manifest.

Not run: the locked bench's ``commit`` run on the RTL of 124cf5c, and any
seed other than 1 in the sign-off bench. The MBSFN parity rests on the
standard's equation alone, since the model's self-test builds its receiver
from the same rule.

Continuous integration
----------------------

``.ci/run`` in a fresh clone with an empty HOME passed on commit fd3deb7
(run ci-17, 13 min 28 s) and on commit 82f2f79 (run ci-18, 17 min 31 s),
with ``test-commit-hold`` and ``test-commit-hold-fails`` in ``make ci``.

Release runs
------------

The sign-off command's release runs (``--release``, each with its own
``--out``) on clean-11's build, one at a time from 18:09 to 19:53 UTC (run
release-11), gave SIGNOFF PASS for all seven designs, and each record check
passed (18 of 18 items for the lanes, 19 of 19 for the tops), so every
recorded figure equals ``runs/signoff.csv``. The excerpt is
``runs/clean_11_release.txt``.
