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

The figures below name the run they come from. Those of release 1.0 were
made by the clean run clean-3, a ``make signoff`` in a fresh clone of commit
e87eeaf, and those of release 1.1 (sections Clocks, last part, and Metal
revision and spare cells) by the clean runs clean-4 and clean-5 of commits
7c72283 and a84d9ed, which gave the same base and ECO databases. Runs
lane-route-5 and top-route-3 are the frozen design, first made by clean-2
and made again DEF for DEF by clean-3, so figures of the frozen design that
name clean-2 hold for clean-3 as well. Runs eco-lane-4 and eco-top-4 are
the kit-update ECO on their databases. All four are signed off.
The hand-off views are written from the final databases of these runs by
``make handoff``.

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
top-route-3.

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
     - 578.2 / 430.3 / 342.5 ps
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - 30 ps setup, 8 ps hold
     - 283.7 / 210.3 / 167.8 ps

``apb_clk`` is asynchronous to ``core_clk`` in both modes. The latencies are
the mean arrival at the top's own registers in the sign-off of run
top-route-3, which also measured 17.1 ps of skew among the top's port
registers on ``core_clk`` at SS (limit 47 ps) and 27.4 ps of clock-pin slew
at TT (limit 60 ps). The block's clock trees are built, so the chip times the
block with propagated clocks and sets no network latency for it.

``core_clk`` enters at the west end of the strip, runs along the strip to
its middle and feeds a balanced tree with one tap at each lane's clock pin,
in the middle of the lane's south edge. Each lane pin is driven early by the
lane's insertion delay, which the clock tree stage of run top-route-3 read
from the lane's timing views as 219.6 ps at SS and 146.6 ps at FF.

Inside the lane the registers follow the pin by a mean of 237.5 ps at SS,
183.8 ps at TT and 153.7 ps at FF in the sign-off of run lane-route-5, which
counts the driving cell that the lane SDC puts on every input, ``core_clk``
included. The lane's port registers lie within 20.4 ps of that mean at SS.
The lane port budget allows 47 ps between the mean of the lanes' registers
and that of the top's own. ``make report-clock-arrival`` measures both on
the flat netlists and extracted wires of the top with its six lanes. On the
base top of release 1.1 (run top-route-6 with lane-route-6, clean run
clean-5), against a mean arrival of 555.7 ps at the top's 5,661 registers at
SS and 330.9 ps at FF:

.. list-table::
   :header-rows: 1

   * - Lane
     - Pin, SS (ps)
     - Registers' mean, SS (ps)
     - Lag, SS (ps)
     - Pin, FF (ps)
     - Registers' mean, FF (ps)
     - Lag, FF (ps)
   * - 0
     - 360.4
     - 577.0
     - 21.2
     - 224.6
     - 364.9
     - 34.0
   * - 1
     - 352.3
     - 572.5
     - 16.7
     - 212.6
     - 353.9
     - 23.0
   * - 2
     - 352.5
     - 572.6
     - 16.9
     - 206.5
     - 347.8
     - 16.9
   * - 3
     - 356.6
     - 576.7
     - 21.0
     - 210.4
     - 351.7
     - 20.8
   * - 4
     - 361.5
     - 579.7
     - 23.9
     - 224.1
     - 364.8
     - 33.9
   * - 5
     - 358.5
     - 574.9
     - 19.2
     - 223.3
     - 363.4
     - 32.6

The pin arrival is read at the first cell inside each lane, the root of its
tree. Every lane's registers lie within the 47 ps of the budget, the
largest lag being 34.0 ps at FF in lane 0. Metal revision 1 reads, from the extraction of its own sign-off in clean-5,
a top mean of 560.1 ps at SS and 334.0 ps at FF and lags of 16.6 to
23.8 ps at SS and 16.9 to 33.9 ps at FF, within 0.1 ps of the base's
(``make report-clock-arrival``).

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
specification, section Constraints, gives.

Port delays count from the clock arrival at one register of the top, the one
nearest the mean of the top's own registers at every corner, as defined in
the specification, section Port timing reference. The hand-off SDC names
that register's clock pin as the ``-reference_pin`` of every port delay, so
that the chip and the flat timing of the top count the port delays from the
same point. The hand-off of clean-3 names these pins, with the offsets from
the mean on the hand-off SPEF:

.. list-table::
   :header-rows: 1

   * - Design, level, clock
     - Reference pin
     - Offset from the mean, SS / TT / FF
   * - frozen top (top-route-3), ``core_clk``
     - ``u_cfg_cdc.core_cfg[374]$_DFF_P_/CLK``
     - 0.0 / +0.1 / 0.0 ps
   * - frozen top (top-route-3), ``apb_clk``
     - ``u_apb_regs.committed_cfg[428]$_SDFF_PP0_/CLK``
     - 0.0 / 0.0 / -0.1 ps
   * - frozen lane (lane-route-5), ``core_clk``
     - ``u_rotator.zi[1][15]$_DFF_P_/CLK``
     - 0.0 / -0.1 / +0.1 ps
   * - ECO top (eco-top-4), ``core_clk``
     - ``u_rsv_gen_1.queue[0][65]$_DFFE_PP_/CLK``
     - +0.1 / 0.0 / 0.0 ps
   * - ECO top (eco-top-4), ``apb_clk``
     - ``u_apb_regs.g_staged[5].staged[29]$_SDFFE_PP0P_/CLK``
     - 0.0 / +0.1 / 0.0 ps
   * - ECO lane (eco-lane-4), ``core_clk``
     - ``u_input.u_prefetch1.slots[5][1]$_DFFE_PP_/CLK``
     - 0.0 / -0.1 / 0.0 ps

One pin serves every corner, in both modes. The ECO moved the reference
pins, so the chip must take the SDC of the design that it integrates. The
sign-off command picks its own pin corner by corner on its own extraction.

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
     - 1882
   * - 1 in the top
     - ``scan_in[51]``, ``scan_out[51]``, west edge
     - ``apb_clk``
     - 1348

The chain lengths are those that the scan shift checks of clean-2 counted
on the routed databases of lane-route-5 and top-route-3, where every chain
shifted correctly. ``scan_en`` is 0 in functional mode. In shift mode both
clocks run at 10 ns, and ``scan_en`` reaches every flop of the top and of
the six lanes through its own buffer tree, with a driver in the north band
above each lane. The tree is timed from the pin to the SE pin of every scan
flip-flop and clock gate, setup at SS and hold at FF. The lane takes
``scan_en`` between 0 and 2000 ps after the top's mean register arrival,
a window derived in the specification, section Scan enable.
``make report-scan-enable`` read on the frozen design of clean-2:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Endpoints
     - Worst slack
     - Tree delay from the pin
     - Largest slew
     - Run
   * - lane, SS (setup)
     - 5951
     - +7067.4 ps
     - 152.6 to 764.3 ps
     - 170.9 ps
     - lane-route-5
   * - lane, FF (hold)
     - 5951
     - +35.9 ps
     - 78.1 to 383.5 ps
     - 83.9 ps
     - lane-route-5
   * - top, SS (setup)
     - 7206
     - +7504.9 ps
     - 193.6 to 1476.8 ps
     - 165.9 ps
     - top-route-3
   * - top, FF (hold)
     - 7206
     - +34.1 ps
     - 97.4 to 713.1 ps
     - 131.0 ps
     - top-route-3

The top's endpoints include the six lane pins, which it times through the
lanes' views. The slew limit on the tree is the Liberty's 320 ps.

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
     - lane-route-5
   * - top
     - 1.4%
     - 0.711% (4.98 mV)
     - 1.036% (7.25 mV)
     - top-route-3
   * - top with the drop along the lanes' M7 straps
     - 1.4%
     - 0.879%
     - 1.283%
     - top-route-3, derived in the specification, section Power
   * - both levels
     - 2%
     - 1.43%
     - 1.76%
     - sum of the lane row and the row above

The table above holds the drop of runs lane-route-5 and top-route-3.
The base grade now draws far less and measures 0.222% (VDD) and 0.194%
(VSS) in the lane and 0.586% and 0.758% at the top (clean run clean-11), so
the strap drop that the specification derives for 62.94 mW per lane is on
the safe side.

The base grade draws 159.9 mW at TT on the sustained workload (sign-off of
clean-11), of which 150.1 mW are the six lanes at 25.02 mW each. Release 1.1
drew 387.9 mW, with 63.07 mW per lane. The difference is clock gating: each
SRAM is clocked only in the cycles in which its chip enable is high, and the
rotator's stages only when they take a valid element (specification,
section Clock gating and power recovery). Every gate opens while
``scan_en`` is high, so scan shift clocks every chain flip-flop and every
SRAM, as before. Of the lane's figure, 15.8 mW are the planned macro
figures, which the power analysis adds whatever the activity.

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
otherwise count into every arc. With several corners loaded in one session,
the fast view would get the slow clock-to-output and hide hold misses at the
top. In the base lane's views of clean run clean-5, the smallest entry of the
``cell_rise`` tables of the 178 rising-edge arcs from ``core_clk`` is
333.5 ps at SS, 247.1 ps at TT and 197.5 ps at FF, and the largest 468.5,
331.1 and 261.3 ps: each view carries its own corner's delays. The top's views also leave out the case
analysis on the scan ports, so that they carry the scan arcs that shift
mode times. The lane's views come from the lane's own views stage, and the
manifest states for every view whether it has timing arcs on ``scan_en``.
The lane's views hold the lane as seen from its pins, its clock insertion
delay included, and the top's views hold the whole block with its six
lanes.

The timing of the frozen design is given below from the sign-off of each
level and from flat timing of the top with the six routed lanes' netlists.
Flat timing reads the top's stand-alone SDC of the hand-off and the
sign-off extraction of both levels, in both modes, and judges the paths
from the inputs and to the outputs as well as those between registers.
Setup is read at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Analysis
     - Setup at SS
     - Worst hold
     - Run
   * - lane sign-off
     - +31.3 ps
     - +11.6 ps
     - lane-route-5
   * - top sign-off, lanes by their views
     - +36.6 ps
     - +17.8 ps
     - top-route-3
   * - top sign-off, to the outputs
     - +169.1 ps
     - +52.6 ps
     - top-route-3
   * - flat, between registers
     - +28.2 ps
     - +11.6 ps
     - clean-2, top-route-3 with lane-route-5
   * - flat, from the inputs
     - +34.5 ps
     - +26.7 ps (shift), +30.5 ps (func)
     - clean-2, top-route-3 with lane-route-5
   * - flat, to the outputs
     - +122.5 ps
     - +21.3 ps
     - clean-2, top-route-3 with lane-route-5

Flat output hold reads 31.3 ps less than the top's sign-off. The hand-off
SDC counts the port delays from one reference pin for all corners, where
sign-off picks one per corner on its own extraction. The top's clock tree
also sees each lane's clock input as the pin capacitance of its view in
sign-off, and as the lane's whole tree in flat timing.

The top's timing model leaves out the exceptions with ``-to``, which are
the crossings between ``core_clk`` and ``apb_clk``. Paths between the two
clocks through the model may therefore read tighter than in the block's
own timing, where one core period bounds them and their hold check is
void.

Hand-off
--------

``make handoff`` writes one folder per design, ``build/handoff/base`` for
the frozen design, ``build/handoff/eco`` for the kit-update ECO and
``build/handoff/metal`` for metal revision 1 of the top with the base
lane. A file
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
top's registers of top-route-3 is 578.2 ps at SS against 572.6 ps with the
hand-off SPEF.

The stand-alone SDC is written from the final database with every corner
loaded and the clock tree built. It has every reference pin and case
analysis resolved and sources nothing. ``make handoff`` checks each file
by reading it back in a fresh session and comparing the worst slack of
every endpoint of a port path, by corner and delay, with that of the
project SDC. In the hand-off of clean-3 no slack differed, in the frozen
design or in the ECO, on the same number of paths for both:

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
     - 52,062
     - 0.000 ps

The shift files were written from the shift constraints in which
``scan_en`` is timed as data.

``make handoff-sdc-fails`` removes the reference pins from a copy of the
lane's functional SDC, as if it had been written before the tree, and
expects the read-back to reject it. It was not run on the hand-off of
clean-2.

Kit-update ECO
--------------

The kit update withdraws the cells FAx1, HAxp5, MAJIxp5, MAJx2, MAJx3 and
INVxp33 in every Vt and raises the wire capacitance per unit length by 10%
on M1 to M4 and by 6% on M5 to M7, for estimation and extraction alike. The
ECO works on the frozen databases, keeps the lane outline, pins and macro
placement, and is held to the same limits. The specification, section
Kit-update ECO, describes it. Its runs in clean-3 are eco-lane-4 on the
database of lane-route-5 and eco-top-4 on that of top-route-3, which is timed
with the views of the ECO lane.

Each withdrawn cell is replaced by allowed cells of the same Vt:

- FAx1 by an XOR2x2 of A and B, an XNOR2x2 of that and CI for SN, and an
  AOI22x1 for CON.
- MAJx2 by a NAND2x1 of a NAND2x1 (A, B) and an OAI21x1 (A, B, C).
- INVxp33 by INVx1, which has the same size and pin shapes that contain the
  old ones, so it is swapped in place and keeps its wires.

Where an output's only load is an inverter, the complementary gate
(XOR2x2, AO22x1 or AND2x2) drives the inverter's output net and the
inverter is removed. Every mapping was proved by truth table against the
installed and the updated Liberty before the edit. The frozen databases
held no HAxp5, MAJIxp5 or MAJx3, and the lane no INVxp33.

The replacement takes more area than the cells it replaces. After its
repair, the lane gives every logic gate whose outputs keep 25 ps of setup
slack the smallest cell of its function and Vt, the xp5 and xp67 sizes
included, and repairs again. In eco-lane-4 this took 6,593 gates down in
size (244.5 um2), and most of the XOR2, XNOR2 and AOI22 gates of the
replacement ended at xp5. Buffers, inverters and clock-path cells keep their
size. The top is not resized this way.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell replaced
     - LVT
     - RVT
     - SLVT
     - Inverters removed
   * - lane (eco-lane-4)
     - FAx1
     - 1,358
     - 288
     - 109
     - 783
   * - lane (eco-lane-4)
     - MAJx2
     - 81
     - 29
     - 12
     - 9
   * - top (eco-top-4)
     - FAx1
     - 3
     - 25
     - 4
     - 4
   * - top (eco-top-4)
     - INVxp33
     - 11
     - 3,160
     - 0
     - none

The new wires and the scaled capacitance raise the total wire capacitance of
the sign-off extraction from 41.99 pF (lane-route-5) to 46.79 pF (eco-lane-4)
in the lane and from 48.71 pF (top-route-3) to 53.21 pF (eco-top-4) at the
top. The ECO's hand-off SPEF carries the updated capacitance, and the ECO
lane's timing views are written from the updated kit's Liberty.

Both levels were then repaired incrementally at the updated corners, and
the changed nets were routed again with no routing violation. The sign-off
command passed both ECO variants:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``prm_lane-eco`` (eco-lane-4)
     - ``prm_top-eco`` (eco-top-4)
   * - verdict
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 31 checks passed
   * - setup at SS
     - +36.1 ps
     - +31.2 ps
   * - hold at FF
     - +11.8 ps
     - +13.6 ps
   * - output hold at FF
     - +60.7 ps
     - +52.6 ps
   * - static drop, VDD / VSS
     - 0.546% / 0.478% (limit 0.6%)
     - 0.722% / 1.064% (limit 1.4%)
   * - port register skew at SS, ``core_clk``
     - 20.7 ps
     - 16.8 ps
   * - clock-pin slew at TT
     - 32.5 ps
     - 28.1 ps
   * - power at TT on the workload
     - 63.07 mW
     - 389.1 mW
   * - cells added, removed, resized, moved
     - 5,539, 2,669, 1,836, 36
     - 555, 36, 3,217, 0
   * - nets routed again
     - 12,774
     - 1,252

The drop along the lanes' M7 straps was derived for the frozen design only.
Added to the ECO's drops, the frozen strap figures (0.168% and 0.247%, from
the specification, section Power) give 1.44% on VDD and 1.79% on VSS for
the two levels, within the 2% per rail. This sum is an estimate, because
the ECO lane draws 63.07 mW where the strap figures assume 62.94 mW.

The two results that the ECO must show were measured on clean-3:

.. list-table::
   :header-rows: 1

   * - Result
     - Check
     - Outcome
   * - no withdrawn cell in any netlist
     - ``make check-eco-withdrawn`` on the routed DEF, the replaced
       synthesis netlist and the hand-off netlist of each ECO level
     - none of the six cells in the 6 netlists
   * - lane outline, pins and macro placement as frozen
     - the ``frozen`` check of the sign-off command, and
       ``make check-eco-macros``
     - no change of outline, pins, pin order, ports or M7 in the lane, nor
       of outline, pins, pin order, ports, M8 or M9 at the top, and the 14
       SRAMs with the frozen name, master, place and orientation

The routed ECO lane holds 52.70% of its core (13,809 of 26,204 um2, fill
left out), inside the 52% within one point that ``make
check-eco-util-lane`` holds it to. Flat timing of the ECO top with its six
ECO lanes passed in both modes at SS and FF (registers setup +36.2 ps at SS,
hold +11.8 ps at FF, outputs hold +19.6 ps at FF), all 8 lane chains and
all 52 chains through the ECO top shifted through, no control output of the
ECO lane was unknown after its reset, and SLVT is 10.3% of the ECO lane's
cells and 5.8% of the ECO top's. The ``scan_en`` report was made on the
frozen design only.

The ECO's hand-off views are in ``build/handoff/eco``, with the same files
as those of the frozen design, written from the final databases of
eco-lane-4 and eco-top-4. Their Liberty views and SPEF come from the
updated kit, and their netlists are among those that the withdrawn-cell
check read. A chip built with the ECO takes every view from this folder.

Metal revision and spare cells
------------------------------

Release 1.1 reads its metal revision from REVISION (0x010, bits 7:0 METAL,
interface document). The base layout reads 0 and metal revision 1 reads 1.
Software reads REVISION once after the APB reset and uses STATUS bit 2
(COMMIT_REFUSED) only where METAL is 1 or more. Each METAL bit has a
tie-high and a tie-low cell side by side in one row above the register
file (``u_apb_regs.g_metal[n].u_bit``), and a metal change sets a bit by
moving its net from one to the other.

Both levels carry islands of spare cells in their base layers, all LVT
kept cells of the kit, with every gate input on a tie-low cell of the
island, gate outputs open, and one ``SDFHx1`` per island (none in the
band) whose D is tied and which sits in a scan chain like every other
flop. The places are the island centres in the routed databases of runs
lane-route-6 and top-route-5.

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Cells of each
     - Centres (um)
     - Flip-flop clock
   * - lane
     - ``l0`` to ``l11``
     - 6 NAND2x1, 6 NOR2x1, 4 AOI22x1, 4 OAI22x1, 4 XOR2x1, 6 INVx1,
       3 INVx4, 6 BUFx2, 4 BUFx4, 1 SDFHx1, 4 TIELOx1
     - x 32.1 and 62.9, y 23.1, 69.0, 114.9, 160.8, 206.7 and 252.6
     - ``core_clk``
   * - top strip
     - ``s0`` to ``s11``
     - 4 NAND2x1, 4 NOR2x1, 3 AOI22x1, 3 OAI22x1, 3 XOR2x1, 4 INVx1,
       2 INVx4, 3 BUFx2, 3 BUFx4, 1 SDFHx1, 3 TIELOx1
     - y 12.0, x 27.5 to 606.2 every 52.6
     - ``core_clk``
   * - top register file
     - ``r0``, ``r1``, ``r2``
     - as a lane island
     - y 10.6, x 215.0, 230.0 and 245.0
     - ``apb_clk``, ``apb_clk``, ``core_clk``
   * - top north band
     - ``b0`` to ``b8``
     - one of each gate kind, 1 TIELOx1, no flip-flop
     - y 303.3, x 36.2 to 597.5 every 70.2
     - none

A lane holds 528 spares and the top 573, about 2% of the cells of each.
Every cell of the placed lane lies within 38.6 um, and every cell of the
placed top within 38.0 um, of a spare of each kind that its place needs.
Cells are named ``spare_<island>_<kind>_<n>`` and ties
``spare_<island>_tie_<n>``.

Metal revision 1 used 51 spares of the top, all from the strip and the
register-file islands: ``spare_r0_flop_0`` as ``commit_refused`` and 50
gates and buffers (``runs/metal_top.rst``). Its views are in
``build/handoff/metal``, with the base lane's. It changes no cell and no
base layer, and it holds the base design's port budgets, so a chip that
takes it changes only the top's GDS, netlist, SPEF and timing views.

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

Speed grade
-----------

The fast grade runs ``core_clk`` at 833 ps (1.20 GHz) in functional mode.
It is a drop-in for the base grade: the outline, the lane origins, every
pin, the supply straps and the feed points are the same, and so are the
ports and registers of the interface document. Its views are written by
``make handoff-fast`` into ``build/handoff/fast`` (netlists, SDC of both
modes, LEF, Liberty at SS, TT and FF, SPEF, DEF and GDS of both levels).
The figures below come from the sign-off runs of clean run clean-11 of
commit e57456b, and the hand-off views of both grades were written from
its build.

.. list-table::
   :header-rows: 1

   * - Item
     - Base grade
     - Fast grade
   * - ``core_clk``, functional mode
     - 943 ps
     - 833 ps
   * - mean latency of the top's registers from the pin, SS / TT / FF
     - 552.2 / 410.1 / 326.5 ps
     - 604.6 / 451.2 / 360.2 ps
   * - port-register skew at SS, functional mode, limit 5% of the period
     - 16.6 ps of 47.2 ps
     - 9.0 ps of 41.7 ps
   * - input budget on ``s_axis_*`` and ``mN_axis_tready``
     - 425 ps max, 0 min
     - 425 ps max, 0 min
   * - output budget on ``s_axis_tready`` and ``mN_axis_*``
     - 380 ps max, 0 min
     - 380 ps max, 0 min
   * - APB budgets on ``apb_clk``
     - 4.5 ns
     - 4.5 ns
   * - crossing and reset bounds in the SDC
     - 943 ps
     - 833 ps
   * - power at TT on the workload
     - 159.93 mW
     - 166.72 mW (bound 181.0 mW)
   * - static IR drop at the top, VDD / VSS
     - 0.586% / 0.758%
     - 0.575% / 0.835%

The port budgets are the same in absolute time, so the chip's own budget
around the block does not change, and the hand-off SDC of each grade names
its own reference register for them (the clock pin of
``u_rsv_gen_4.queue[1][29]`` in the fast grade and of
``u_distributor.u_input_skid.spare_data[132]`` in the base grade). ``scan_en``, the scan ports and ``apb_clk``
keep their timing of the base grade.

To swap the grades, an integrator takes the fast grade's views in place of
the base ones, sets ``core_clk`` to 833 ps in the chip's constraints, and
times the block with the fast SDC, whose crossing bounds follow the period.
The 64 periods of ``core_rst_n`` are 53.3 ns at 833 ps, so the minimum reset
count stays. Nothing else changes: the floorplan slot, the supply and the
pins are shared by both grades.
