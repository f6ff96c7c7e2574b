Kit update ECO
==============

The kit update withdraws the full-adder, half-adder and majority cells and
the xp33 inverter in every Vt, and raises wire capacitance on M1 to M7. The
ECO absorbs it in the layout alone. Each withdrawn cell of the frozen lane
and top databases is replaced by allowed cells of the same function, and
both levels are repaired and routed again on the updated kit. The
replacement gates are larger than the cells they replace, so the lane then
gives every logic gate with setup slack to spare the smallest size of its
function and repairs again, which keeps it at 52% of its fixed outline
within one point.

No RTL or testbench change is needed, so this folder holds no patch. The
stages are in ``flow/update`` and run with ``make eco-lane`` and
``make eco-top``.
