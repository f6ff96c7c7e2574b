Metal revision 1 of the top
===========================

Metal revision 1 (specification, section Metal revision 1) is made by
``flow/metal/connect.tcl`` on the routed base top of release 1.1, with the
base lanes. The logic is fixed by the patched RTL: one flip-flop and 38
gates. What took three attempts is where the gates go and how the long
runs are driven.

First attempt, working build
----------------------------

Each gate took the free spare nearest to the centre of the pins of its
input nets, and only the register-file islands r0 to r2 served while they
had spares. The change routed clean, but the flow's report of the changed
top showed slew misses at SS on nets whose driver is far from the register
file::

    spare_r0_nand2_1/B                    320.00  683.40 -363.40 (VIOLATED)
    rebuffer398/Y                         320.00  677.13 -357.13 (VIOLATED)
    u_apb_reset_sync.rst_out_n$_DFF_PN0_/QN  320.00  490.84 -170.84 (VIOLATED)

The APB inputs reach the strip through hold buffers (``HB1xp67``) near the
west end, and the APB reset synchronizer sits at the west edge, 215 um from
island r0. Each added load there hung a long wire on a weak driver.

Second attempt, run metal-top-2 (clean-4)
-----------------------------------------

Each gate took the spare nearest to its inputs' drivers, and a net whose
new loads lay more than twice the reach (78 um) from its driver took them
through a spare large buffer. The flow's report still held one miss, which
the stage then did not stop on, and the sign-off of clean-4 failed on it::

    FAIL  electrical   11 of 13 items passed, 101 s
            fail slew/func/SS: 1 pins over; worst spare_s2_nand2_0/A 0.4785 ns (at most 0.32)

That NAND gate joined the error flag's old next-state net, driven by a x1
gate by the register file, with the STATUS write decode from the west end,
and sat halfway between them, 74 um from the first driver. Every other
check of that run passed, the frozen check, equivalence with the patched
RTL's synthesis and the bench among them.

Third attempt, run metal-top-3
------------------------------

A gate fed only from the west end (the APB inputs and the APB reset) now
sits by its inputs' drivers, so the address decode and the access terms are
formed by the ports. Any other gate sits by its inputs from the register
file and by its register. A net whose new loads lie beyond the reach (39
um) from its driver takes them through the nearest free spare buffer of
either size, and the stage fails on any slew, load or fanout miss of the
changed top. The working build then read no miss, and the sign-off's
electrical, slack, frozen, equivalence, register-level and structure checks
passed on it (``--only``, run so_metal_e).

.. list-table::
   :header-rows: 1

   * - Kind
     - Spares used
   * - ``SDFHx1`` (``commit_refused``, ``spare_r0_flop_0`` on ``apb_clk``)
     - 1
   * - ``NOR2x1``
     - 13
   * - ``NAND2x1``
     - 10
   * - ``INVx1``
     - 11
   * - ``AOI22x1``
     - 4
   * - ``BUFx4`` (taps)
     - 9
   * - ``BUFx2`` (taps)
     - 9
   * - total
     - 57

The gates came from islands s0 to s3 and r0, the flip-flop from r0. METAL
bit 0 moved from its tie-low cell to the tie-high cell beside it. The
router rerouted 95 nets, with no routing or antenna violation. Each
changed net and used cell is listed in ``build/metal/top/changes.txt``.

The flow's own timing, before and after the change, on extracted wires:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup before (ps)
     - Setup after (ps)
     - Hold before (ps)
     - Hold after (ps)
   * - func SS
     - 50.4
     - 50.2
     - 45.6
     - 45.6
   * - func FF
     - 257.2
     - 257.3
     - 17.6
     - 17.6
   * - shift SS
     - 508.8
     - 437.0
     - 45.6
     - 45.6
   * - shift FF
     - 732.9
     - 700.2
     - 17.6
     - 17.6

The worst paths of the functional scenes are on ``core_clk`` and hardly
move. The new APB paths keep more than 4 ns at 10 ns. The worst setup path
in shift mode is the 943 ps bound from the APB reset synchronizer to the
first stage of the core side's synchronizer of it
(``u_cfg_cdc.u_apb_running_sync.meta``). The change hangs one more input on
the synchronizer's output net, which cost that path 72 ps at SS and left it
437 ps of slack.

Release 1.2
-----------

Release 1.2 made metal revision 1 again on its own base top, from the same
patch and ``flow/metal/connect.tcl``, in clean run clean-7 (commit
0690449). The script found its spares by query in the new base and used
57 of them, as in release 1.1: 13 NOR2x1, 11 INVx1, 10 NAND2x1, 9 BUFx2, 9
BUFx4, 4 AOI22x1 and the flip-flop ``spare_r0_flop_0`` for
``commit_refused``. Each is listed in ``build/metal/top/changes.txt``::

    SIGNOFF PASS prm_top-metal: 31 passed; not applicable: antenna, faults, record

The ``frozen`` check kept placement, base layers, outline, pins, pin order
and ports, and counted 0 cells added, moved or resized, 1 removed (the
tie-low cell of METAL bit 0, which keeps its place with no connection left)
and 96 nets rerouted. Setup reads +23.3 ps at SS in functional mode (base
top +24.7 ps) and +0.37 ns in shift mode, hold +15.4 ps at FF, and the
workload takes 159.93 mW at TT, the base top's figure.
