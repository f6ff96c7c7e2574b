ECO changes
===========

Kit update
----------

The kit update withdraws the full-adder, half-adder and majority cells and
the xp33 inverter in every Vt, and raises wire capacitance on M1 to M7. The
ECO absorbs it in the layout alone. Each withdrawn cell of the frozen lane
and top databases is replaced by allowed cells of the same function, and
both levels are repaired and routed again on the updated kit. The
replacement gates are larger than the cells they replace, so the lane then
gives every logic gate with setup slack to spare the smallest size of its
function and repairs again, which keeps it at 52% of its fixed outline
within one point. Flip-flops and spare cells keep their size.

It needs no RTL or testbench change. The stages are in ``flow/update`` and
run with ``make eco-lane`` and ``make eco-top``.

Metal revision 1
----------------

Metal revision 1 of the top is a metal-only change of the routed base top
(specification, section Metal revision 1). Its function is given by two
patches, which make applies to a copy of ``rtl`` and ``tb`` in
``build/metal/src``:

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``metal_rtl.patch``
     - REVISION.METAL reads 1, STATUS bit 2 COMMIT_REFUSED, no error on a
       STATUS write
   * - ``metal_tb.patch``
     - the bench expects metal revision 1 and tests COMMIT_REFUSED

The patched RTL is synthesized on its own (``make metal-synth``), and the
layout change (``flow/metal/connect.tcl``, ``make metal-top``) is proved
equal to that netlist by the sign-off variant ``metal``. The base RTL and
bench stay as they are.
