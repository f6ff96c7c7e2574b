Kit update ECO, top
===================

Run eco-top-1 starts from the frozen top of top-route-2 and times it with
the views of the ECO lane (eco-lane-1) and the updated kit. The six lanes
keep their places, and the top's outline, pins and M8 and M9 grid are those
of the frozen top.

Replacement
-----------

The top held 2,763 INVxp33 (2,758 RVT, 5 LVT), nearly all behind scan
flops, and 35 FAx1 (34 RVT, 1 LVT). INVx1 has the same size as INVxp33, and
each of its pin shapes contains the old one, so the inverters were swapped in
place and kept their wires. The full adders were mapped as in the lane::

    edit: 1 inverters folded, 2763 cells swapped
    reroute: 159 nets
    reroute: 0 violations, 0 antenna violations

.. list-table::
   :header-rows: 1

   * - Cell
     - LVT
     - RVT
   * - INVxp33 swapped to INVx1
     - 5
     - 2,758
   * - FAx1 removed
     - 1
     - 34
   * - XOR2x2 added
     - 1
     - 34
   * - XNOR2x2 added
     - 1
     - 34
   * - AOI22x1 added
     - 0
     - 23
   * - AO22x1 added
     - 0
     - 1

Eleven of the full adders drive SN alone, and one CON was folded into its
inverter.

Timing
------

After the replacement, setup and hold met, but under the heavier wires two
repair buffers on long nets saw more than the 320 ps slew limit at their
inputs (349.3 ps at ``rebuffer1464`` and 321.7 ps at ``rebuffer1456``). The
repair mended both, and raised hold to the top's ECO margin of 15 ps at
454 endpoints with 3,175 hold buffers. It changed 3,402 cells and routed
6,248 nets again, with no violation.

.. list-table::
   :header-rows: 1

   * - Check (ps)
     - Frozen, installed kit
     - Replaced, updated kit
     - After repair
     - Sign-off
   * - setup, func, SS
     - +39.7
     - +35.9
     - +34.5
     - +36.5
   * - setup, func, FF
     - +260.3
     - +258.6
     - +253.3
     - +251.6
   * - hold, func, SS
     - +23.4
     - +23.7
     - +38.1
     - +37.5
   * - hold, func, FF
     - +7.2
     - +7.6
     - +17.3
     - +16.8
   * - setup, shift, SS
     - +370.4
     - +352.3
     - +349.9
     - +356.5
   * - hold, shift, FF
     - +7.2
     - +7.6
     - +17.3
     - +16.8

The first three columns are the flow's own, on its extraction. The last is
the sign-off command's ``timing``, ``electrical`` and ``frozen`` groups on
the ECO variant. Every check of these passed but ``sdc``::

    PASS  frozen       6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    FAIL  sdc          22 of 23 items passed
            fail limits/shift: set_max_delay: 10 (at most 0.943)

The failing item is the shift constraints' 10 ns bound on ``scan_en``,
which the ECO does not change. The [frozen] check found no change of
outline, pins, pin order, ports, M8 or M9, and counted 3,281 cells added,
36 removed, 2,978 resized and 6,744 nets rerouted. SLVT is 5.2% of the
top's cells.

Other checks
------------

The sign-off command's ``equiv`` check proved the ECO top equal to the
frozen synthesis netlist with the same replacements. That netlist was
synthesized again from the RTL before commit 2bea265, from which the frozen
top was built. The ``placement``, ``grid``, ``macros`` and ``routing``
checks passed.

The decks passed on the GDS that merges the ECO lane's corrected layout
(see the lane's record)::

    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed

The ``structure``, ``power`` and ``ir`` checks passed. The workload takes
9.87 mW at TT, and the static drop is 0.402% on VDD
and 0.576% on VSS against the top's 1.4%. The ``crossings`` check failed::

    fail unlisted/func: 492 crossings with no [[crossing]] entry: u_apb_regs.committed_cfg[9] (apb_clk) to u_cfg_cdc.core_cfg[9] (core_clk). ...

The crossing entries now follow the configuration transfer of commit
2bea265, which changed the RTL after this frozen top was built, so the
frozen top and its ECO still hold the earlier transfer. The ECO top will be
built again from the rebuilt frozen top. Gate-level simulation and flat
timing of the ECO top have not been run.

Clean runs
----------

In clean-1 (run eco-top-2, commit 0d08df2) the ECO top was built on the
rebuilt frozen top (top-route-3) with the views of eco-lane-2, whose own
setup miss showed at the top as the lanes' minimum period, and its
``levels`` check refused a lane that no run had signed off::

    fail min_period/func/SS: -0.024513 ns (at least 0), u_lane_0/core_clk; 6 of 6 endpoints miss, by 0.1471 ns in all
    SIGNOFF FAIL prm_top-eco (not signed off): 29 passed; failed: slack, levels

In clean-2 (run eco-top-3, commit baf675a), on the views of eco-lane-3, the
edit swapped 3,171 INVxp33 (3,160 R, 11 L) to INVx1 in place and replaced 32
FAx1 (25 R, 4 SL, 3 L), routing 154 nets again. The repair started from
+32.4 ps of setup and +16.2 ps of hold, changed 514 cells and routed 1,022
nets again, both with no violation. The sign-off command gave::

    SIGNOFF PASS prm_top-eco: 31 passed; not applicable: antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (top-route-3)
     - ECO (eco-top-3)
   * - setup, func, SS (ps)
     - +36.6
     - +31.2
   * - hold, FF (ps)
     - +17.8
     - +13.6
   * - output hold, FF (ps)
     - +52.6
     - +52.6
   * - static drop, VDD / VSS
     - 0.711% / 1.036%
     - 0.723% / 1.065%
   * - workload power (mW)
     - 388.0
     - 390.9
   * - port skew, core_clk, SS (ps)
     - 17.1
     - 16.8
   * - clock slew, TT (ps)
     - 27.4
     - 28.1

The ``frozen`` check found no change of outline, pins, pin order, ports, M8
or M9, and counted 555 cells added, 36 removed, 3,218 resized and 1,257 nets
rerouted. With the worst drop along a lane strap (specification, section
Power) the VSS figure comes to 1.312%, under the top's 1.4%. Gate-level
simulation passed within the whole run. Flat timing of the ECO with the
ECO lanes has not been run.

Clean-3
-------

In clean-3 (run eco-top-4, commit e87eeaf) the top's ECO ran on the same
frozen top with the views of eco-lane-4, whose gates the area recovery had
resized. The top's edit and repair changed nearly the same cells as in
eco-top-3 (3,217 resized against 3,218), and the sign-off figures moved by
a few tenths of a ps or less::

    SIGNOFF PASS prm_top-eco: 31 passed; not applicable: antenna, faults, record

Setup reads +31.2 ps at SS in functional mode and +0.46 ns in shift mode,
hold +13.6 ps at FF, output hold +52.6 ps at FF, and the drop 0.722% on VDD
and 1.064% on VSS. The ``frozen`` check counted 555 cells added, 36
removed, 3,217 resized and 1,252 nets rerouted. The workload takes
389.1 mW at TT.

Flat timing of the ECO top with its six ECO lanes (``make check-flat-eco``)
passed in both modes at SS and FF: registers setup +36.2 ps at SS and hold
+11.8 ps at FF, inputs setup +28.1 ps and hold +32.4 ps, outputs setup
+115.0 ps and hold +19.6 ps. The scan shift of the ECO top passed through
all 52 chains (40,732 flops), and SLVT is 5.8% of its cells.

Release 1.2
-----------

In clean run clean-7 (commit 0690449) the top's ECO ran on the base top of
release 1.2 with the views of its ECO lane. The edit replaced 3,142
withdrawn cells (3,109 INVxp33 and 33 FAx1), and reported 3 inverters
folded and 3,109 cells swapped. The repair then added or resized 1,258
cells::

    repair: setup slack 19.4 ps, hold slack 15.8 ps before
    repair: 1258 cells added or resized
    SIGNOFF PASS prm_top-eco: 31 passed; not applicable: antenna, faults, record

Setup reads +16.3 ps at SS in functional mode (release 1.1: +47.7 ps) and
+0.43 ns in shift mode, hold +15.8 ps at FF, and the drop 0.557% on VDD and
0.700% on VSS. The worst setup paths are those of the base top, from
``s_axis_*`` into the distributor's input skid. The ``frozen`` check
counted 1,241 cells added, 36 removed, 3,216 resized, 1 moved and 3,165
nets rerouted, with no change of outline, pins, pin order, ports, M8 or M9.
The workload takes 160.8 mW at TT (release 1.1: 389.1 mW).
