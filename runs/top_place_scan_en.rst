Top placement: scan enable in functional mode
=============================================

The first placement of the top (top-place-1) missed 943 ps at SS on six
endpoints only, the ``scan_en`` pins of the six lanes::

    u_lane_N/scan_en  slack -600.8 ps (worst), TNS -2829.4 ps

With those endpoints left out the same database had +58.0 ps and no failing
endpoint. The lane's timing view needs ``scan_en`` about 400 to 500 ps
after the edge, since it fans out to every scan flip-flop and clock gate of
the lane. The top's constraints gave the port a 200 ps input delay, and the
pin sits on the lane's north edge, 276 um above the strip, with no room for
a buffer on the way.

The enable only switches in shift mode, which runs every clock at 10 ns. The
functional constraints of both levels now hold ``scan_en`` at 0 by case
analysis, as the sign-off modes do. The shift constraints hold it at 1, so
its tree is timed in neither mode, which stays open.
The second placement (top-place-2) met 943 ps with +121.6 ps and no failing
endpoint.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - top-place-1
     - -600.8
     - -2,829.4
     - 6
   * - top-place-2
     - +121.6
     - 0
     - 0

Hold was not timed at placement.
