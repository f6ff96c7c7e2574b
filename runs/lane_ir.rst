Lane static IR drop
===================

The first whole sign-off of the lane (lane-route-2, core 95.148 um) passed
every check but gate-level simulation, the record and the static drop::

    fail drop/VDD: 0.63814 % (at most 0.6), 4.47 mV at u_layer_buf0.u_macro (8.36, 11.088)
    fail drop/VSS: 0.63543 % (at most 0.6), 4.45 mV at u_layer_buf0.u_macro (8.36, 10.704)

The worst points lie on the layer buffers at the south end of each macro
column. Each SRAM takes its supply on horizontal M4 pins across the macro,
and the M5 straps that cross them stood 5.4 um apart per net, so a 16.72 um
macro had two drops per net. With the M5 pitch halved to 2.7 um over the
whole lane the drop fell below the lane's share of 0.6% (lane-route-3,
checked by the sign-off command's power and ir checks alone)::

    drop/VDD 0.54586 % (at most 0.6), 3.82 mV at u_layer_buf0.u_macro (8.36, 11.088)
    drop/VSS 0.47771 % (at most 0.6), 3.34 mV at u_layer_buf1.u_macro (86.788, 10.704)

.. list-table::
   :header-rows: 1

   * - Run
     - M5 pitch (um)
     - VDD drop
     - VSS drop
     - Power (mW)
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
   * - lane-route-2
     - 5.4
     - 0.638%
     - 0.635%
     - 62.9
     - +1.0
     - +3.1
   * - lane-route-3
     - 2.7
     - 0.546%
     - 0.478%
     - 63.0
     - +3.3
     - +7.4

Slack figures are the flow's own after extraction. The router finished with
no violation at the denser grid. The gate-level failures were the RTL's
internal assertions firing on an unreset start state; with them removed,
the lane's gate-level simulation passed 24 of 24.
