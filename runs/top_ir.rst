Top static IR drop
==================

The top's first whole sign-off (top-route-1) passed every check but static
drop::

    fail drop/VDD: 2.1159 % (at most 1.4), 14.8 mV at u_lane_1 (159.375, 162.125)
    fail drop/VSS: 1.7391 % (at most 1.4), 12.2 mV at clkbuf_leaf_31_core_clk_trunk3562 (36.612, 16.74)

The voltage and current maps showed the drop building up in the lanes' M7
supply straps. The analysis joins each lane's supply pins to the top's grid
at the middle and both ends of each M7 strap, and on lane 1 the middle point
of the strap at x = 161.768 um drew 7.1 mA, 4.9 mA of it through 2.25 um of
M7 (1.66 ohm), about 8 mV, because the nearest M8 straps of its net stood
4.2 and 2.2 um away. With one layer's resistance cut to 1% in turn, VDD fell
to 0.48% for M7 and stayed near 1.4% for M8 or M9. The VSS point in the
strip had no VSS bump row over it, and M9 and M7 each held about 6 mV.

M8 and M9 straps are now 2.0 um wide, the deck's widest, at 6.6 and 6.2 um
pitch, and the M8 straps over the lanes start 0.6 um from each lane's south
end, so that a strap of each net stands near the middle and both ends of
every lane. The bump pitch is unchanged, and the feed points rose from 552
and 504 to 720 and 624.

.. list-table::
   :header-rows: 1

   * - Run
     - M8 width / pitch (um)
     - M9 width / pitch (um)
     - VDD drop
     - VSS drop
     - Setup / hold (ps)
   * - top-route-1
     - 1.6 / 8.0
     - 1.6 / 8.0
     - 2.116%
     - 1.739%
     - +76.3 / +4.2
   * - top-route-2
     - 2.0 / 6.6
     - 2.0 / 6.2
     - 0.650%
     - 0.964%
     - +40.8 / +5.9

Slack figures are the sign-off command's. The DRC deck found no new class
of marker, and the stock classes it allows rose from 289,135 to 347,163
markers, mostly at the added M7 to M8 vias. Much of the gain comes from
placing straps where the analysis attaches each lane's current; a real lane
draws its current along its whole M7 straps, so its true drop is likely
above the figure measured here, though below the first, since the wider M8
and M9 help either way.
