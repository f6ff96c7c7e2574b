Nontronite-PRM integration notes
================================

``prm_top`` is delivered as a hard macro on ASAP7 of 633.708 um by
307.8 um. It contains six copies of the hardened carrier lane ``prm_lane``
in one row above a strip of standard cells, and it takes its supply from
flip-chip bumps on its own M9 straps. Its signals use M1 to M7, and M8 and
M9 carry power only. The block runs ``core_clk`` at 943 ps and ``apb_clk``
at 10 ns in functional mode, and both clocks at 10 ns in scan shift. What
the ports carry is defined in the interface document, and the function
behind them in the specification.

The figures below name the run they come from. Runs lane-route-4 and
top-route-2 are the frozen design, both signed off, and their sign-off
records hold the verdict lines. The hand-off views are written from the
final databases of these two runs by ``make handoff``.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die of ``prm_top``, origin at the south-west corner
     - 633.708 um by 307.8 um
   * - die of ``prm_lane``
     - 95.148 um by 275.94 um
   * - lane origins, orientation N, lane 0 to lane 5 from west to east
     - x = 5.760, 111.168, 216.576, 321.984, 427.392 and 532.8 um,
       y = 23.76 um
   * - channels between lanes
     - 10.26 um
   * - signal layers
     - M1 to M7 at the top, M1 to M6 in the lane
   * - supply layers above the lanes
     - M8 and M9, over the whole die

The channels, the side margins and the gaps above and below the lanes hold
no rows and carry hard placement blockages. The outline, lane origins and
channel width are those of the final DEF and the floorplan log of run
top-route-2.

Pins
----

Every signal pin sits on the die edge. The streams leave in the order of the
downstream neighbour, and no stream crosses a channel.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer, pitch
     - Pins, from west to east or from south to north
   * - south
     - M5, 0.384 um
     - ``s_axis_tdata[127:0]``, ``s_axis_tdest``, ``s_axis_tuser``,
       ``s_axis_tlast``, ``s_axis_tvalid`` and ``s_axis_tready``, 144 pins
       from x = 1.980 to 56.892 um, then for each lane n ``mN_axis_tdata``,
       ``tuser``, ``tlast``, ``tvalid`` and ``tready``, 77 pins below lane n
       (stream 0 from x = 59.292 um, stream 5 ending at 607.212 um)
   * - west
     - M4, 0.192 um
     - ``core_clk``, ``core_rst_n``, ``apb_clk``, ``apb_rst_n``,
       ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``, ``scan_en``, ``scan_in[51:48]`` and
       ``scan_out[51:48]``, from y = 3.228 to 21.084 um
   * - north
     - M5
     - ``scan_in[8n+k]`` followed by ``scan_out[8n+k]``, k = 0 to 7, above
       lane n (lane 0 from x = 26.508 to 81.468 um)
   * - supply
     - M9
     - ``VDD`` and ``VSS``, the M9 straps

The LEF abstract of the top gives every pin shape. Bus bits run in
ascending order from west to east and from south to north.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Uncertainty
     - Mean latency from the pin, SS / TT / FF
   * - ``core_clk``
     - 943 ps
     - 10 ns
     - 30 ps setup, 8 ps hold
     - 564.8 / 422.1 / 337.7 ps
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - 30 ps setup, 8 ps hold
     - 266.8 / 200.1 / 161.5 ps

``apb_clk`` is asynchronous to ``core_clk`` in both modes. The latencies are
the mean arrival at the top's own registers in the sign-off of run
top-route-2, which also measured 16.3 ps of skew among the top's port
registers on ``core_clk`` at SS (limit 47 ps) and 27.9 ps of clock-pin slew
at TT (limit 60 ps). The block's clock trees are built, so the chip times the
block with propagated clocks and sets no network latency for it.

``core_clk`` enters at the west end of the strip, runs along the strip to
its middle and feeds a balanced tree with one tap at each lane's clock pin,
in the middle of the lane's south edge. Each lane pin is driven early by the
lane's insertion delay, 217.2 ps at SS and 144.8 ps at FF in the lane's
timing views (clock tree stage of run top-route-2). On the final database of
top-route-2 with the hand-off SPEF the lane pins see:

.. list-table::
   :header-rows: 1

   * - Corner
     - Arrival at the six lane pins
     - Mean at the top's own registers
   * - SS
     - 342.4 to 359.1 ps
     - 557.8 ps
   * - TT
     - 259.7 to 274.9 ps
     - 414.7 ps
   * - FF
     - 209.6 to 223.5 ps
     - 330.4 ps

Inside the lane the registers follow the pin by a mean of 238.2 ps at SS,
184.1 ps at TT and 153.7 ps at FF, measured on the final database of run
lane-route-4 with the hand-off SPEF and with the driving cell that the lane
SDC puts on ``core_clk``. The sum puts the lanes' registers 23 to 47 ps
after the top's mean, the most for lane 0 at FF. It counts the driving cell
and so overstates the lag. The lane port budget allows 47 ps between the
two means. The six lanes' means differ from one another by up to 17 ps at
SS.

Resets
------

Both resets are asserted low, assert asynchronously and are released
through a two-stage synchronizer of their own clock. Each must be held for
its minimum length, derived in the specification, section Minimum reset
lengths.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Functional mode
     - Shift mode
   * - ``core_rst_n``
     - 64 ``core_clk`` periods and at least 50 ns
     - 60.4 ns
     - 640 ns
   * - ``apb_rst_n``
     - 4 ``apb_clk`` periods
     - 40 ns
     - 40 ns

The reset inputs are constrained by a maximum delay of 943 ps to their
synchronizers, without clock latency, and carry no hold check.
``s_axis_tready`` is low from the assertion of the core reset until the
configuration has been reloaded after its release. Every ``mN_axis_tvalid``
is low while the core reset is asserted, and ``apb_pready`` is low while the
APB reset or its release synchronizer is asserted.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
   * - ``s_axis_*`` inputs, ``mN_axis_tready``
     - ``core_clk``
     - 425 / 0 ps
     -
   * - ``s_axis_tready``, ``mN_axis_*`` outputs
     - ``core_clk``
     -
     - 380 / 0 ps
   * - ``apb_*``
     - ``apb_clk``
     - 4.5 / 0 ns
     - 4.5 / 0 ns
   * - ``scan_in[50:0]``, ``scan_out[50:0]``
     - ``core_clk``
     - 425 / 0 ps
     - 380 / 0 ps
   * - ``scan_in[51]``, ``scan_out[51]``
     - ``apb_clk``
     - 425 / 0 ps
     - 380 / 0 ps

Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output loads 4 fF.
Every top port is registered inside the top, and no port path reaches a
lane register. The scan inputs are held low in functional mode. In shift
mode ``scan_en`` is timed as data with 200 ps against each clock, as the
specification's section Constraints gives.

Port delays count from the clock arrival at one register of the top, the one
nearest the mean of the top's own registers at every corner, as defined in
the specification, section Port timing reference. The hand-off SDC names
that register's clock pin as the ``-reference_pin`` of every port delay, so
that the chip and the flat timing of the top count the port delays from the
same point. On the frozen design the reference pins are:

.. list-table::
   :header-rows: 1

   * - Level, clock
     - Reference pin
     - Offset from the mean, SS / TT / FF
   * - top, ``core_clk``
     - ``u_reset_tree.unit_rst_n[3]$_DFF_P_/CLK``
     - +1.0 / -0.2 / -1.1 ps
   * - top, ``apb_clk``
     - ``u_apb_regs.g_staged[0].staged[16]$_SDFFE_PP0P_/CLK``
     - -0.5 / +0.5 / +0.8 ps
   * - lane, ``core_clk``
     - ``u_input.u_prefetch1.slots[10][1]$_DFFE_PP_/CLK``
     - +0.1 / 0.0 / 0.0 ps

One pin serves every corner. The sign-off command picks its pin corner by
corner on its own extraction, so its port slacks can differ from a timing
run on the hand-off SDC by about 1 ps at the top.

Scan
----

The block has 52 scan chains, all shifted by ``scan_en`` = 1. Every
flip-flop is a scan flip-flop except the reset synchronizers, and every
clock gate takes ``scan_en`` as its test enable. No chain crosses clocks.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flip-flops per chain
   * - 8 per lane, 48 in all
     - ``scan_in[8n+7:8n]``, ``scan_out[8n+7:8n]`` for lane n, north edge
     - ``core_clk``
     - 702 or 703
   * - 3 in the top
     - ``scan_in[50:48]``, ``scan_out[50:48]``, west edge
     - ``core_clk``
     - 1716, 1716 and 1717
   * - 1 in the top
     - ``scan_in[51]``, ``scan_out[51]``, west edge
     - ``apb_clk``
     - 1349

The chain lengths are those that the scan shift checks counted on the
routed databases, as the project overview records in its section Targets
and results. ``scan_en`` is 0 in functional mode. In shift mode both clocks
run at 10 ns, and ``scan_en`` reaches every flop of the top and of the six
lanes through its own buffer tree, with a driver in the north band above
each lane.

Power
-----

Supply enters through flip-chip bumps with 16 um pads, one bump of each
rail every 50 um in each direction, with the VSS bumps offset by half a
pitch in both directions. Each bump feeds the M9 straps of its net under its
pad at four points per strap. The top's grid has 78 VDD and 72 VSS bumps,
which give 720 and 624 feed points.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width, pitch
     - Use
   * - M9
     - vertical
     - 2.0 / 6.2 um
     - supply pins and bump landing
   * - M8
     - horizontal
     - 2.0 / 6.6 um
     - crosses each lane and lands on its M7 supply pins, and feeds the strip
       and the north band
   * - M7
     - vertical
     - 0.544 / 10.8 um
     - the lane's supply pins, nine straps per net

The block has no ring, and its only supply pins are the M9 straps. The
drop figures below hold for bumps at exactly these places, which the feed
points of ``signoff/prm_top.power.toml`` list, so a chip bump map that puts
them elsewhere needs the drop analysed again.

The static drop from bump to cell may reach 2% per rail. Because the drops
of the two levels add, the specification (section Power) gives 0.6% to the
lane and 1.4% to the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
     - Run
   * - lane
     - 0.6%
     - 0.546% (3.82 mV)
     - 0.478% (3.34 mV)
     - lane-route-4
   * - top
     - 1.4%
     - 0.650% (4.55 mV)
     - 0.964% (6.75 mV)
     - top-route-2
   * - top with the drop along the lanes' M7 straps
     - 1.4%
     - 0.818%
     - 1.211%
     - derived in the specification, section Power
   * - both levels
     - 2%
     - 1.36%
     - 1.69%
     - sum of the two rows above

The block draws 387 mW at TT on the sustained workload (sign-off of run
top-route-2), of which 377.6 mW are the six lanes at 62.94 mW each (run
lane-route-4).

Timing views
------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Process, voltage, temperature
     - Used for
   * - SS
     - slow, 0.63 V, 100 C
     - setup
   * - TT
     - typical, 0.7 V, 25 C
     - clock-pin slew and power
   * - FF
     - fast, 0.77 V, 0 C
     - hold

Each level has two modes, ``func`` and ``shift``. OCV is 5% on cells and
nets and 10% on the SRAMs, and the views are written with these derates
set. Each Liberty view is written in a session of its own corner from the
level's functional SDC without ``set_driving_cell``, whose slow buffer would
otherwise count into every arc. The top's views also leave out the case
analysis on the scan ports, so that they carry the scan arcs that shift
mode times. The lane's views come from the lane's own views stage, and the
manifest states for every view whether it has timing arcs on ``scan_en``.
The lane's views hold the lane as seen from its pins, its clock insertion
delay included, and the top's views hold the whole block with its six
lanes.

The timing of the frozen design, in the sign-off of each level and in flat
timing of the top with the six routed lanes' netlists (register to register,
both modes), is:

.. list-table::
   :header-rows: 1

   * - Analysis
     - Setup at SS
     - Worst hold
     - Run
   * - lane sign-off
     - +38.5 ps
     - +7.8 ps
     - lane-route-4
   * - top sign-off, lanes by their views
     - +40.8 ps
     - +5.9 ps
     - top-route-2
   * - flat, top with six lanes
     - +38.3 ps
     - +5.9 ps
     - top-route-2 with lane-route-4

The top's timing model leaves out the exceptions with ``-to``, which are
the crossings between ``core_clk`` and ``apb_clk``. Paths between the two
clocks through the model may therefore read tighter than in the block's
own timing, where one core period bounds them and their hold check is
void.

Hand-off
--------

``make handoff`` writes one folder per design, ``build/handoff/base`` for
the frozen design and ``build/handoff/eco`` for the kit-update ECO. A file
is redone when the content of its inputs changes. Each folder holds:

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
     - Source
   * - ``gds``
     - ``prm_lane.gds``, ``prm_top.gds``
     - the final GDS of each level, the top's with the lane merged in at
       each instance
   * - ``lef``
     - ``prm_lane.lef``, ``prm_top.lef``
     - abstracts of the final databases
   * - ``lib``
     - ``prm_lane_{SS,TT,FF}.lib``, ``prm_top_{SS,TT,FF}.lib``
     - timing models, one corner a session
   * - ``verilog``
     - ``prm_lane.v``, ``prm_top.v``
     - final netlists without fill and tap cells and without supply
       connections, with the SRAMs and lanes as macro instances
   * - ``spef``
     - ``prm_lane_{SS,TT,FF}.spef``, ``prm_top_{SS,TT,FF}.spef``
     - one extraction per level
   * - ``sdc``
     - ``prm_lane_{func,shift}.sdc``, ``prm_top_{func,shift}.sdc``
     - stand-alone constraints per mode
   * - ``MANIFEST.txt``
     - size and sha256 of every file, with notes
     - written by the same target

The kit has one extraction rule set, which serves every corner. Each
level's three SPEF files are therefore one extraction, made by the
finishing stage of the layout, and the manifest shows equal sums for them.
The sign-off command extracts again from the same rules with its own via
resistances, and on that extraction the mean ``core_clk`` arrival at the
top's registers is 564.8 ps at SS against 557.8 ps with the hand-off SPEF.

The stand-alone SDC is written from the final database with every corner
loaded and the clock tree built. It has every reference pin and case
analysis resolved and sources nothing. ``make handoff-sdc`` checks each file
by reading it back in a fresh session and comparing the worst slack of
every endpoint of a port path, by corner and delay, with that of the
project SDC. On the frozen design no slack differed:

.. list-table::
   :header-rows: 1

   * - File
     - Port paths compared
     - Largest difference
   * - ``prm_lane_func.sdc``
     - 3174
     - 0.000 ps
   * - ``prm_lane_shift.sdc``
     - 38,880
     - 0.000 ps
   * - ``prm_top_func.sdc``
     - 8514
     - 0.000 ps
   * - ``prm_top_shift.sdc``
     - 49,038
     - 0.000 ps

The shift files were written from the shift constraints in which
``scan_en`` is timed as data.

``make handoff-sdc-fails`` removes the reference pins from a copy of the
lane's functional SDC, as if it had been written before the tree, and the
read-back then rejects all 3174 paths, by up to 259.7 ps.

Kit-update ECO
--------------

The kit update withdraws the cells FAx1, HAxp5, MAJIxp5, MAJx2, MAJx3 and
INVxp33 in every Vt and raises the wire capacitance per unit length by 10%
on M1 to M4 and by 6% on M5 to M7, for estimation and extraction alike. The
ECO works on the frozen databases, keeps the lane outline, pins and macro
placement, and is held to the same limits. The specification, section
Kit-update ECO, describes it.

No ECO database exists yet, so ``build/handoff/eco`` has not been written
and ``make handoff`` stops at the first missing input of the ECO with its
name. The ECO's slack, drop, withdrawn-cell count and frozen-placement
comparison will be taken from its run records once its runs are made.
Until then every figure in these notes is that of the frozen design.

Estimates
---------

The following figures rest on models rather than on the layout alone:

- Every delay through an SRAM. The SRAM views are typical only and serve
  every corner with a 10% derate each way.
- Power and static drop. Each 256x64 macro is taken at 1.2 mW and each
  128x64 macro at 0.7 mW, 15.8 mW per lane, and the activity comes from a
  simulation without cell delays, so glitch power is left out.
- The drop along the lanes' M7 straps, which neither level's analysis
  counts. The specification derives it from the lane's via currents.
- The lag of the lanes' registers behind the top's mean, which adds two
  analyses and counts the lane SDC's driving cell.
