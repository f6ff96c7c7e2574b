Metal revision 1 of the top
===========================

Metal revision 1 (specification, section Metal revision 1) is made by
``flow/metal/connect.tcl`` on the routed base top of release 1.1, with the
base lanes. These runs built it in the working build folder on the base of
runs lane-route-6 and top-route-5.

First versions
--------------

The first version took for each gate the free spare nearest to the centre
of the pins of its input nets, and chose only among the register-file
islands r0 to r2 while they had spares. It routed clean, but the flow's
report of the changed top showed slew misses at SS on nets whose driver is
far from the register file::

    spare_r0_nand2_1/B                    320.00  683.40 -363.40 (VIOLATED)
    rebuffer398/Y                         320.00  677.13 -357.13 (VIOLATED)
    u_apb_reset_sync.rst_out_n$_DFF_PN0_/QN  320.00  490.84 -170.84 (VIOLATED)

The APB inputs reach the strip through hold buffers (``HB1xp67``) near the
west end, and the APB reset synchronizer sits at the west edge, 215 um from
island r0. Each added load there hung a long wire on a weak driver. The
fix places each gate by the drivers of its inputs, so the address decode
lies by the ports, and takes any net whose new loads lie more than twice
the reach (78 um) from its driver through a spare large buffer beside the
driver. The report then showed no slew, load or fanout miss.

Run metal-top-1
---------------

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
   * - ``BUFx4`` (long runs)
     - 12
   * - total
     - 51

METAL bit 0 moved from its tie-low cell to the tie-high cell beside it.
The router rerouted 89 nets, with no routing or antenna violation. Each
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
     - 55.6
     - 55.5
     - 51.8
     - 51.8
   * - func FF
     - 260.2
     - 260.7
     - 19.1
     - 19.1
   * - shift SS
     - 408.3
     - 408.3
     - 51.8
     - 51.8
   * - shift FF
     - 680.9
     - 680.9
     - 19.1
     - 19.1

Every new path is on ``apb_clk`` at 10 ns, so the worst paths of each scene,
which are on ``core_clk``, hardly move.
A sign-off run of the variant ``metal`` without the DRC deck (``--only``
every other check) passed all 30 checks that it ran: the bench of the
patched RTL, equivalence with the patched RTL's own synthesis, the
register-level check against the patched RTL, structure, crossings and the
frozen check among them. Its frozen figures::

    cells_added 0  cells_moved 0  cells_resized 0  cells_removed 1  nets_rerouted 92

Both netlists that the frozen check wrote hold the same instances at the
same places. The one cell that the final netlist shows with no connection
is the tie-low cell of METAL bit 0, which the figure counts as removed.
The check counts 92 rerouted nets against the 89 that the change's own
record lists, because the router also moved wires of nets that the change
did not touch.
