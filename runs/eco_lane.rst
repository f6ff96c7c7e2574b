Kit update ECO, lane
====================

Run eco-lane-1 starts from the frozen lane of lane-route-4 and applies the
kit update on it: the withdrawn cells are replaced, the new gates placed and
routed incrementally, and the lane repaired and extracted on the updated
Liberty and RC rules. Outline, pins and SRAM placement are those of the
frozen lane.

Replacement
-----------

Every withdrawn cell keeps its Vt. A full adder becomes an XOR2x2 of A and
B, an XNOR2x2 of that and CI for SN, and an AOI22x1 for CON. A majority gate
became an AO222x2 in this run, and a NAND2x1 of a NAND2x1 and an OAI21x1
from run eco-lane-3 on (section Clean runs). Where an output's only load was an inverter, the
complement gate (XOR2x2 or AO22x1) drives the inverter's net and the
inverter is removed. Each mapping was proved by truth table against the
installed and the updated Liberty before the edit::

    mapping: 18 replacements and 27 inverters proved by truth table
    edit: 782 inverters folded, 0 cells swapped
    reroute: 8165 nets
    reroute: 0 violations, 0 antenna violations

.. list-table::
   :header-rows: 1

   * - Cell
     - LVT
     - RVT
     - SLVT
   * - FAx1 removed
     - 1,226
     - 274
     - 255
   * - MAJx2 removed
     - 63
     - 22
     - 37
   * - XOR2x2 added
     - 1,565
     - 326
     - 284
   * - XNOR2x2 added
     - 885
     - 222
     - 226
   * - AOI22x1 added
     - 927
     - 138
     - 218
   * - AO22x1 added
     - 297
     - 29
     - 36
   * - AO222x2 added
     - 63
     - 22
     - 37

The frozen lane held no HAxp5, MAJIxp5, MAJx3 or INVxp33.

Timing
------

After the replacement, setup at SS missed by 173.3 ps on the rotator's
products. The worst path runs through six chained majority gates, now
AO222x2 at 58 to 75 ps each, behind two XOR stages of a full adder. The
updated wire capacitance alone costs little. The frozen database extracted
with the updated rules reads +22.0 ps of setup against +29.4 ps with the
installed ones.

The shift-mode hold miss of 23.7 ps (``u_rotator.yi_high[1][10]`` at SE)
comes from the shift constraints, which now time ``scan_en`` as data. The
frozen database reads the same miss under them.

The repair at both corners in both modes resized 402 cells (299 of them to
a faster Vt) and added 213 hold buffers. It changed 605 cells and routed
1,519 nets again, with no violation::

    repair: setup slack -173.33 ps, hold slack -23.73 ps before
    repair: 605 cells added or resized
    reroute: 1519 nets
    reroute: 0 violations, 0 antenna violations

.. list-table::
   :header-rows: 1

   * - Check (ps)
     - Frozen, installed kit
     - Replaced, updated kit
     - After repair
     - Sign-off
   * - setup, func, SS
     - +29.4
     - -173.3
     - +0.3
     - +6.0
   * - setup, func, FF
     - +258.2
     - +255.8
     - +255.9
     - +249.8
   * - hold, func, SS
     - +30.5
     - +30.9
     - +30.9
     - +30.6
   * - hold, func, FF
     - +7.5
     - +7.9
     - +11.5
     - +11.3
   * - setup, shift, SS
     - +8941
     - +7131
     - +7132
     - +7139
   * - hold, shift, FF
     - +7.5
     - -23.7
     - +11.5
     - +11.3

The first three columns are the flow's own, on its extraction. The last is
the sign-off command's ``timing``, ``electrical`` and ``frozen`` groups on
the ECO variant, which all passed::

    PASS  frozen       5 of 5 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=0.943 setup_slack_ns=0.005965 hold_slack_ns=0.011279

The [frozen] check found no change of outline, pins, pin order, ports or
M7, and counted 5,488 cells added, 2,659 removed, 262 resized and 9,911
nets rerouted. ``make check-eco-macros`` found the 14 SRAMs with the frozen
name, master, place and orientation, and the lane's abstract is the frozen
one byte for byte. SLVT is 10.2% of the cells.

The sign-off command's ``power`` and ``ir`` checks passed too. The
workload takes 63.36 mW at TT, and the static drop is 0.546% on VDD and
0.478% on VSS against the lane's 0.6%, as on the frozen grid::

    drop/VDD 0.54614 % (at most 0.6), 3.82 mV at u_layer_buf0.u_macro (8.36, 11.088)
    drop/VSS 0.478 % (at most 0.6), 3.35 mV at u_layer_buf1.u_macro (86.788, 10.704)

Utilization
-----------

Utilization failed. The routed ECO lane holds 53.54% of its core (14,031
of 26,204 um2), against 52% within one point (``make check-eco-util-lane``). A full adder takes 14 sites
and its replacement 32, and no mapping of the allowed sizes is smaller. The
1,643 full adders with both outputs in use add 445 um2, or 1.7 points, in
an outline that the ECO may not change. The folded inverters saved about 40 um2.
Recovering power by sizing gave no change. A trial that removed the 1,248
hold and repair buffers whose slack allowed it reached 53.11% before any
repair and broke slew and capacitance limits, so it was not kept.

A fourth trial mapped each full adder to the smallest gates of the kit
(XOR2xp5, XNOR2xp5 and AOI22xp5, 24 sites), which the flow otherwise bars
to ease congestion, on the lane of the scan-enable rework. It routed clean
and reached 52.88%, inside the window, but setup at SS read -243.1 ps after
the replacement and -57.0 ps after the repair, so it was not kept either::

    finish: utilization 52.88% of 95.148 x 275.400 um, 52% at a width of 96.8 um
    worst slack max -56.98

The full adders of that lane sit mostly 25 to 100 ps from failing (1,376 of
1,755), so a mapping by slack could give the small gates to only about 260
of them, far short of the 1,210 that the window needs. The miss is listed in
``signoff/pending``.

Other checks
------------

The sign-off command's ``equiv`` check proved the ECO lane equal to the
frozen synthesis netlist with the same replacements, and its ``placement``,
``grid``, ``macros`` and ``routing`` checks passed (the kit has no antenna
rules, and the router found no antenna violation).

The first GDS failed both decks in every cell::

    fail gds/cells: 442335 cells differ between the GDS and the database: ICGx6p67DC_ASAP7_75t_SL is not drawn as in its library, ...
    fail rule/M1.A.1: 37943 of 'Min. area of M1 : 504nm2' ...

The layout reader had taken the updated cell LEFs, given by relative path,
from the DEF's folder, missed 215 masters and drawn them as empty boxes.
With the paths given whole, and the stage failing on a missed master, both
decks passed::

    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed

The DRC deck ran on 56 of the lane's 280 windows, as the sign-off command
samples them. The ``structure``, ``crossings`` and ``gatesim`` checks passed
as well, the last with 24 of 24 testbench runs on the routed netlist, and
so did ``size`` and ``rtl``. The die stays at 26,255 um2 (goal at most
26,256).

Clean runs
----------

The clean runs start from the frozen lane of the scan-enable rework
(lane-route-5), whose setup at SS reads +31.3 ps. In clean-1 (run
eco-lane-2, commit 0d08df2) the same ECO ended at -24.5 ps on the flow's
extraction, and sign-off failed on setup::

    fail setup/func/SS: -0.014444 ns (at least 0), u_precoder.p_re0[4]$_DFFE_PP_/QN to u_rotator.zr_low[0][24]$_DFF_P_/D; 58 of 12598 endpoints miss, by 0.3867 ns in all
    SIGNOFF FAIL prm_lane-eco (not signed off): 28 passed; failed: slack

The repair had stopped at sizing (420 cells resized, -24.0 ps left) on the
rotator's chains of AO222 majority gates. A trial with a second setup
repair call went on to +9.9 ps of its own target, and a mapping of each
majority gate to two levels, NAND2x1 of NAND2x1 (A, B) and OAI21x1 (A, B, C),
starts the repair from -165.8 ps instead of -208.1 ps. Both went into
clean-2 (run eco-lane-3, commit baf675a), with the repair aiming 30 ps past
zero:

.. list-table::
   :header-rows: 1

   * - Check (ps)
     - eco-lane-2, flow
     - eco-lane-2, sign-off
     - eco-lane-3, flow
     - eco-lane-3, sign-off
   * - setup, func, SS
     - -24.5
     - -14.4
     - +29.6
     - +36.1
   * - hold, func, FF
     - +12.0
     - +11.9
     - +12.0
     - +11.9
   * - setup, shift, SS
     - not read
     - +7063
     - not read
     - +7062
   * - utilization (own check)
     - 53.54%
     - not judged
     - 53.60%
     - not judged

In eco-lane-3 the edit replaced 1,755 FAx1 (1,358 L, 288 R, 109 SL) and 122
MAJx2 (81 L, 29 R, 12 SL), folded 792 inverters and routed 8,405 nets again
with no violation, and the repair changed 770 cells and routed 2,029 nets
again. The sign-off command gave::

    SIGNOFF PASS prm_lane-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its ``frozen`` check found no change of outline, pins, pin order, ports or
M7, and counted 5,528 cells added, 2,669 removed, 408 resized, 15 moved and
10,015 nets rerouted. The drop is 0.546% on VDD and 0.478% on VSS, the
workload takes 63.37 mW, port skew is 20.7 ps and clock slew 32.5 ps.
Utilization stays the one miss, at 53.60%.


Area recovery
-------------

A fifth attempt at the utilization miss sizes down after the repair instead
of mapping small. Once setup and hold are repaired, every logic gate whose
outputs keep 25 ps of setup slack takes the smallest cell of its function
and Vt, the xp5 and xp67 sizes included, and the design, setup and hold
repairs run again. Buffers, inverters and cells on clock paths keep their
size. The first version chose the gates one at a time on the changing
timing and stopped at 4,597 gates (166.8 um2) and 52.96%, inside the window
by 0.04 points. Choosing all of them on the timing before the change took
6,593 gates and 244.5 um2 out, and the repairs gave 791 of them speed back.

The stage was shaped by trials in a scratch harness (run
eco-lane-trial-sizing) that ran the repair script on the edit of clean-2 and
stopped before the reroute, so their figures are the flow's on the edit's
extraction. The router's own power recovery (``repair_timing
-recover_power`` with the small gates allowed) took 4.0 to 4.5% of the cell
area out but left setup 6 to 12 ps under its aim, and then took every change
back, at aims of 10, 20 and 30 ps. A first version of the stage that also
downsized buffers and clock-path cells left slews up to 708 ps against the
320 ps limit and a hold miss of 89.6 ps at a clock buffer, and its hold
repair added back most of the area. With those cells kept, the threshold
set the result:

.. list-table::
   :header-rows: 1

   * - Slack threshold (ps)
     - Gates downsized
     - Utilization after the repairs
     - Setup after the repairs (ps)
   * - 25
     - 6,593
     - 52.70%
     - +30.2
   * - 40
     - 5,669
     - 52.80%
     - +30.1
   * - 55
     - 4,775
     - 52.93%
     - +30.1

The stage takes 25 ps, which leaves the most room in the window.

Run eco-lane-trial-recovery (commit eb2fb47) applied the stage to a copy of
the clean-2 build, from the same edit::

    repair: setup slack -165.84 ps, hold slack 12.03 ps before
    recovery: 6593 cells downsized, 244.5 um2
    repair: 7006 cells added or resized
    reroute: 12003 nets
    reroute: 0 violations, 0 antenna violations
    utilization 52.70% (13809 of 26204 um2; fill 11729 um2 left out), target 52.0 +- 1.0

.. list-table::
   :header-rows: 1

   * - Check
     - eco-lane-3 (clean-2)
     - eco-lane-trial-recovery
   * - utilization (own check)
     - 53.60%
     - 52.70%
   * - setup, func, SS, flow (ps)
     - +29.6
     - +27.6
   * - setup, sign-off (ps)
     - +36.1
     - +36.1
   * - hold, sign-off (ps)
     - +11.9
     - +11.8
   * - cell area, sign-off (um2)
     - 4,806.7
     - 4,570
   * - workload power at TT (mW)
     - 63.37
     - 63.07

Most XOR, XNOR and AOI22 gates ended at the smallest size (2,420 XOR2xp5, 1,528 XNOR2xp5
and 1,348 AOI22xp5). The sign-off command's run on the trial passed every
group but ``record``, which compares the cell area with the recorded 4,806.7
um2 of clean-2 and passes once the run is recorded. Its DRC, LVS, gate-level
simulation and equivalence passed with the small gates.

The clean run clean-3 (run eco-lane-4, commit e87eeaf) rebuilt the frozen
lane, DEF for DEF that of clean-2, and gave the trial's ECO lane again, DEF
for DEF. Its sign-off, with the run recorded::

    SIGNOFF PASS prm_lane-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``frozen`` check counted 5,539 cells added, 2,669 removed, 1,836 resized
and 36 moved, and 12,774 nets rerouted, with no change of outline, pins,
pin order, ports or M7. Setup reads +36.1 ps in functional mode and
+7.04 ns in shift mode at SS, hold +11.8 ps at FF in both, and the drop
0.546% on VDD and 0.478% on VSS. Port skew is 20.7 ps and clock slew
32.5 ps. ``make check-eco-util-lane`` passed at 52.70%.

Release 1.2
-----------

Release 1.2 made the kit-update ECO again on its own base lane, with the
same scripts but one change, in clean run clean-7 (commit 0690449). The edit
replaced 1,876 withdrawn cells (1,656 FAx1 and 220 MAJx2), and the repair
found the setup slack at -82.0 ps and the hold slack at +8.3 ps on the
updated kit::

    repair: setup slack -82.04 ps, hold slack 8.26 ps before
    recovery: 6878 cells downsized, 256.1 um2
    repair: 7107 cells added or resized
    finish: utilization 52.96% of 95.148 x 275.400 um, 52% at a width of 96.9 um

The base lane of release 1.2 routes at 52.34% where that of 1.1 routed at
51.99%, and in clean run clean-6 the ECO lane came out at 53.05%, over its
window. The hold repair had padded about 300 ends that met its 6 ps margin
narrowly, none that missed it. It now pads only ends that miss the margin
(``runs/power_recovery.rst``, section Clean run clean-6 and the ECO lane's
utilization), and the ECO lane needs no hold buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (clean-5)
     - Release 1.2 (clean-7)
   * - setup, func, SS (ps)
     - +41.4
     - +38.2
   * - hold, FF (ps)
     - +10.5
     - +8.3
   * - utilization (own check)
     - 52.78%
     - 52.96%
   * - workload power at TT (mW)
     - 63.21
     - 25.12

Its sign-off::

    SIGNOFF PASS prm_lane-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``frozen`` check counted 5,520 cells added, 2,672 removed, 1,900
resized and 9 moved, and 12,958 nets rerouted, with no change of outline,
pins, pin order, ports or M7.
