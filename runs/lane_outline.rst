Lane outline from the first routed lane
=======================================

The lane's core width was first derived from the synthesized cell area with
the plan's allowances (25% for the clock tree, setup repair and hold
buffers, plus taps): 99.576 um by 275.4 um. The first routed lane
(lane-route-1) then measured 49.7% utilization, standard cells, taps and
the 14 SRAMs over the core, against 52% within one point. The cells grew
about 13% from the netlist through the clock tree, repair and routing, not
the 25% allowed for.

The width is now fixed at 95.148 um (1762 sites), which gives 52% at the
same cell area. The second routed lane (lane-route-2) measured 51.74% and
closed with no router violation::

    utilization 51.74% (13558 of 26204 um2; fill 11979 um2 left out), target 52.0 +- 1.0

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Utilization
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - Router violations
   * - lane-route-1
     - 99.576 x 275.4
     - 49.68%
     - +30.7
     - +8.1
     - 0
   * - lane-route-2
     - 95.148 x 275.4
     - 51.74%
     - +28.6
     - +7.8
     - 0

Slack figures are the flow's own, after extraction, in functional mode. The
sign-off timing groups were run on lane-route-1 only (setup +40.4 ps, hold
+8.1 ps). The narrower lane moves the top's die to about 636 um.
