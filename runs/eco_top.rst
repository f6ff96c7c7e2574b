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
