Rotator coefficient width and clock gating
==========================================

The lane's size was measured at the first complete synthesis, at the slow
corner with every Vt, against the lane's functional constraints. The plan
asks for about 24,000 cells with ``ROT_COEF_W`` anywhere from 12 to 16.

Without clock gating every enabled register keeps a hold multiplexer, and the
lane came out 4,500 to 6,300 cells above the plan at every width. The cells
sit mostly in the three 12-entry FIFOs (input beats and the two prefetch
FIFOs), which the throughput derivation needs at that depth, so no width in
range reaches the plan. With gates inferred on enabled banks of 16 bits or
more, 328 ICG cells take the place of about 7,500 multiplexers.

.. list-table::
   :header-rows: 1

   * - ROT_COEF_W
     - Clock gating
     - Cells (14 SRAMs included)
     - Registers
     - Area (um2)
     - Worst slack, estimate (ps)
   * - 12
     - none
     - 28,475
     - 5,575
     - 12,952
     - -66
   * - 14
     - none
     - 29,389
     - 5,599
     - 13,064
     - -59
   * - 16
     - none
     - 30,320
     - 5,623
     - 13,175
     - -53
   * - 12
     - 16 bits and more
     - 20,830
     - 5,575
     - 12,312
     - -40
   * - 14
     - 16 bits and more
     - 22,015
     - 5,599
     - 12,445
     - -33
   * - 16
     - 16 bits and more
     - 22,749
     - 5,623
     - 12,542
     - -47

The slack column is the synthesis estimate with ideal clocks and wire load
by fan-out, before any repair, so it only ranks the builds.

Clock gating stays on, as the specification asks, and ``ROT_COEF_W`` is set
to 16, the width nearest 24,000 cells (22,749, 5% under the plan). The
equivalence check of the gated netlist against the RTL passes. The test cases
were regenerated at the new width.
