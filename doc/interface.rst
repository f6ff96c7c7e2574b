Nontronite-PRM interface
========================

The block ``prm_top`` takes carrier-tagged layer symbols on one AXI4-Stream
input, maps them for six carriers and sends each carrier's resource grid on
its own AXI4-Stream output. Software configures it over APB3. This document
gives what is seen at the ports and registers. The function behind them
(precoding, reserved positions, reference symbols, rotation and gain) is
defined bit for bit in the specification, section Function.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - core clock in functional mode, 943 ps in the base grade and 833 ps in
       the fast grade, and 10 ns in scan shift
   * - ``apb_clk``
     - in
     - APB clock, 10 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - core reset, asserted low, asynchronous assertion, release synchronized
       to ``core_clk``
   * - ``apb_rst_n``
     - in
     - APB reset, asserted low, asynchronous assertion, release synchronized
       to ``apb_clk``

In functional mode ``core_clk`` may also run at any period up to 10 ns, and
every cycle count of this document holds there. ``apb_clk`` may stop while
PENDING is 0. The core domain then keeps its configuration and its traffic,
and the APB side resumes when the clock returns.

Each reset must be held low for its minimum length:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must cover
   * - ``core_rst_n``
     - 64 ``core_clk`` periods and at least 50 ns
     - the two-stage release synchronizer, the two-edge lag of
       ``lane_rst_n``, the deepest core pipeline that must see one reset
       edge, and three ``apb_clk`` periods so that the APB side of the
       configuration handshake sees the core side return to idle
   * - ``apb_rst_n``
     - 4 ``apb_clk`` periods
     - the release synchronizer and one period of synchronous reset, so
       that the core side of the handshake sees the request fall

A reset shorter than this leaves the state undefined until the next reset
of that length. At 833 ps, 64 ``core_clk`` periods are 53.3 ns, so the same
count holds in both grades.

Layer symbol input
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axis_tdata[127:0]``
     - in
     - two symbols of each layer, see below
   * - ``s_axis_tdest[2:0]``
     - in
     - carrier 0 to 5; 6 and 7 name no carrier
   * - ``s_axis_tuser[9:0]``
     - in
     - bit 9 on every beat; the tags in bits 8:0 on the first beat of a
       symbol only
   * - ``s_axis_tlast``
     - in
     - last beat of one carrier's symbol
   * - ``s_axis_tvalid``
     - in
     - beat valid
   * - ``s_axis_tready``
     - out
     - beat accepted when both are high at a rising ``core_clk`` edge

Beat layout. A complex symbol is 32 bits, with I in bits 15:0 and Q in bits
31:16, both two's complement.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 31:0
     - layer 0, symbol 2j
   * - 63:32
     - layer 0, symbol 2j+1
   * - 95:64
     - layer 1, symbol 2j
   * - 127:96
     - layer 1, symbol 2j+1

where j is the beat's index within its symbol, counting from 0.

TUSER layout, also used on the grid outputs:

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Description
   * - 3:0
     - ``symbol``
     - OFDM symbol in the subframe, 0 to 13
   * - 7:4
     - ``subframe``
     - subframe in the radio frame, 0 to 9
   * - 8
     - ``mbsfn``
     - the subframe is an MBSFN subframe
   * - 9
     - ``first``
     - first beat of a symbol

Framing. Each carrier is framed on its own. A symbol of a carrier starts
with a beat whose ``first`` bit is set and ends with a beat whose TLAST is
set. One beat may be both. Beats of different carriers may interleave in
any order, and the beats of one carrier keep their order. For each carrier
the block keeps a state, idle or open:

.. list-table::
   :header-rows: 1

   * - State
     - Beat with ``first``
     - Beat without ``first``
   * - idle
     - opens a symbol with this beat's tags and the carrier's
       configuration
     - dropped, and the carrier's DROP count is incremented
   * - open
     - closes the open symbol as if its last beat had TLAST, then opens a
       new symbol with this beat
     - a data beat of the open symbol

TLAST closes the open symbol. Every carrier is idle after a core reset, so
the first complete symbol after reset is kept and a partial one is dropped.
A beat with TDEST 6 or 7 is accepted and dropped, and BAD_DEST is
incremented.

A symbol needs a number of data beats that depends on its reserved positions
and its precoding mode (specification, section Function). If fewer arrive,
the missing data resource elements are written as zero and the carrier's
SHORT count is incremented. If more arrive, the extra beats are dropped and
LONG is incremented once for the symbol. Symbols left over in the last
needed beat are ignored and not counted.

``s_axis_tready`` is low while the core reset is asserted, and after its
release until the committed configuration has been loaded into the core
domain.

Sustained rate. The block accepts one beat per cycle while no carrier
receives more than 16 of any 32 consecutive accepted beats and no carrier
holds more than 140 accepted beats that its lane has not yet mapped (12
beats of input FIFO and 128 of layer buffer). A carrier that holds more can
back-pressure the input. A lane maps one symbol in 1207 cycles (1200 REs
and 7 cycles between symbols) in either mode, so a carrier that is sent
symbols faster than that gathers beats. The input is one stream with one
``s_axis_tready``, so a beat whose lane has no room holds every beat
accepted after it, and a stalled grid output of one carrier delays the
others. Any order is mapped correctly.

Input hold-off. Each carrier also queues the start records of a few
symbols, so the first beat of a symbol can be held at the input until an
earlier symbol of the same carrier starts mapping. The hold-off is bounded
for a run of symbols that one carrier sends back to back, which means that
every beat of the run after its first is valid from the cycle after the
carrier's previous beat was accepted and no other beat is sent between
them. The first beat of the run may follow any pause. Number the
symbols of the run from 0. If each has 1 to 12 beats and the carrier's grid
output has its ready held high during the run, the first beat of symbol m
(m of 4 or more) is accepted at least 13 - b cycles before the beat of
k = 0 of symbol m - 4 is taken on the carrier's grid output, where b is the
number of beats of symbol m - 1. This holds for every carrier in both
modes, whatever its lane held before the run. The rule does not cover beats
of other carriers sent between those of the run, which delay them further,
nor longer symbols, whose beats wait for the layer buffer instead.

Grid outputs
------------

There are six grid streams, N = 0 to 5, one per carrier.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``mN_axis_tdata[63:0]``
     - out
     - bits 31:0 port 0's resource element, bits 63:32 port 1's, each with
       I in the low half and Q in the high half
   * - ``mN_axis_tuser[9:0]``
     - out
     - the symbol's tags, with ``first`` set on the beat of k = 0
   * - ``mN_axis_tlast``
     - out
     - set on the beat of k = 1199
   * - ``mN_axis_tvalid``
     - out
     - beat valid
   * - ``mN_axis_tready``
     - in
     - beat taken when both are high

Each symbol is sent as 1200 beats, k = 0 to 1199 in order, and a carrier's
symbols leave in the order in which their first beats arrived. A symbol can
start on its grid output before its close, once all the beats that it needs
have arrived, and extra beats that follow are still dropped and counted in
LONG. While the core reset is asserted every ``mN_axis_tvalid`` is low, and
a symbol that was partly sent is not completed. A receiver must treat a beat with ``first`` as
the end of any unfinished symbol.

Grid read latency. From the cycle in which a lane reads a grid word to the
cycle in which its first beat is valid at ``mN_axis_tdata`` takes four
cycles when the word finds the output path empty, and five when it follows
the previous word's second beat. At most six is required, with the output
not stalled.

APB3 slave
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB3 control
   * - ``apb_paddr[11:0]``
     - in
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata[31:0]``
     - in
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - read data, valid in the access phase when ``apb_pready`` is high
   * - ``apb_pready``
     - out
     - high in every access phase outside reset, so transfers take two
       cycles; low while the APB reset or its release synchronizer is
       asserted, so an access started then waits
   * - ``apb_pslverr``
     - out
     - error response, see below

An access to an address not in the map, a write to a read-only register, and
a write of COMMIT = 1 while a commit is pending end with ``apb_pslverr``
high. Such a write changes nothing. The first two return 0 as read data,
and every other transfer, a write included, returns the register as it
stood in the cycle before the transfer completes, which is its setup phase
when the transfer does not wait. From metal revision 1 on, STATUS is
writable (bit 2 write 1 to clear), so a write to it ends without
``apb_pslverr`` and leaves bits 1:0 as they are. Bits 31:3 of STATUS read
0 in every revision.

Registers
---------

Global registers:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x50524D31
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 COMMIT: writing 1 copies every carrier's CFG, STEP and GAIN into
       the committed set and starts its transfer to the core domain; reads
       as the pending flag
   * - 0x008
     - STATUS
     - RO, bit 2 W1C from metal revision 1
     - 0
     - bit 0 PENDING: a commit or reload is in progress; bit 1 CORE_READY:
       the core domain is out of reset and holds a loaded set, after an APB
       reset alone the one that it held before; bit 2
       COMMIT_REFUSED (metal revision 1 on, reads 0 before): set when a
       write of COMMIT = 1 is refused because a commit is pending, cleared
       by a write of STATUS with bit 2 = 1
   * - 0x00C
     - BAD_DEST
     - RO
     - 0
     - bits 15:0, beats accepted with TDEST 6 or 7, saturating at 0xFFFF
   * - 0x010
     - REVISION
     - RO
     - revision
     - bits 7:0 METAL: the metal revision of the layout, 0 in the base
       layout; other bits read 0

Per-carrier registers, at 0x100 + 0x20 x c for carrier c = 0 to 5:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - CFG
     - RW
     - 0
     - bits 8:0 CELL_ID, bits 23:16 MBSFN_ID, bit 24 MODE (0 SFBC, 1
       two-layer large-delay CDD); other bits read 0
   * - 0x04
     - STEP
     - RW
     - 0
     - bits 15:0 STEP0, bits 31:16 STEP1: phase step per subcarrier of
       ports 0 and 1, in units of 1/65536 turn
   * - 0x08
     - GAIN
     - RW
     - 0x40004000
     - bits 15:0 GAIN0, bits 31:16 GAIN1: unsigned gain of ports 0 and 1,
       0x4000 is unity
   * - 0x0C
     - SHORT
     - RO
     - 0
     - bits 15:0, symbols that ended before their last data beat
   * - 0x10
     - LONG
     - RO
     - 0
     - bits 15:0, symbols that had beats beyond their last data beat
   * - 0x14
     - DROP
     - RO
     - 0
     - bits 15:0, beats dropped while the carrier was idle

CFG, STEP and GAIN read back the value last written, which takes effect
only at the next commit. A symbol uses the set loaded in the core domain
when its first beat was accepted, however long that beat then waits inside
the block, for all of its resource elements.

The counts are kept in the core domain, saturate at 0xFFFF, and clear only
on a core reset. DROP and BAD_DEST count a beat when it leaves the input
buffer, which can be later than its acceptance (section Layer symbol input,
Sustained rate). SHORT and LONG count a symbol when its lane has walked its
1200 REs and reached its close, before the lane starts the carrier's next
symbol. The APB side reads a snapshot that is refreshed at least once every
64 ``apb_clk`` periods. After an APB reset the counts read 0 until the
first refresh, within 64 ``apb_clk`` periods of the release.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write of CFG, STEP or GAIN while a commit is pending
     - the register takes the value; the pending transfer carries the set
       copied at the COMMIT write, and the new value waits for the next
       commit
   * - COMMIT written while a commit is pending
     - a write of COMMIT = 1 is refused when PENDING is 1 in its access
       phase, including during the reload after a core reset; it is ignored,
       with ``apb_pslverr``, and from metal revision 1 on COMMIT_REFUSED is
       set at the end of that access phase
   * - refused COMMIT write against a clearing write of STATUS
     - both are APB transfers, which the slave serves one at a time, so they
       never fall in one cycle and COMMIT_REFUSED follows their order: a
       clearing write in the transfer right after a refused commit leaves
       it 0, and a refused commit in the transfer right after a clearing
       write leaves it 1
   * - commit against a carrier's first beat
     - a symbol whose first beat is accepted before the COMMIT write uses the
       old set, and one accepted after PENDING reads 0 uses the new set;
       in between the order is free, but every symbol uses one whole set
   * - core reset alone
     - core-domain state and counts are cleared and the grid buffers are
       marked empty. The APB registers and the committed set are kept, and
       the committed set is transferred again after the reset ends, without
       a new commit. ``s_axis_tready`` stays low until it has loaded.
       PENDING reads 1 from at most two ``core_clk`` and three ``apb_clk``
       periods after the reset is asserted until the set has loaded, and a
       COMMIT accepted before PENDING rises gives the set that the reload
       carries
   * - APB reset alone
     - the APB registers and the committed set return to their reset
       values; the core domain keeps the configuration that it holds until
       the next commit, and traffic is not disturbed; a pending transfer
       is abandoned
   * - both resets together
     - as both alone; after the later release the reset configuration is
       loaded into the core domain before ``s_axis_tready`` rises
   * - reset in any cycle of a transfer
     - no port completes a transfer while the logic behind it is in
       reset: ``apb_pready``, ``s_axis_tready`` and every
       ``mN_axis_tvalid`` fall asynchronously with their reset
   * - grid buffer swap against a stalled reader
     - the lane swaps its grid buffers only when the mapper has finished a
       symbol and the reader has sent the other buffer's last beat; the
       mapper waits, and the input back-pressures through the credits

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - scan shift enable; 0 in functional mode
   * - ``scan_in[51:0]``
     - in
     - chain inputs: bits 8n+7 to 8n for lane n, bits 51 to 48 for the top
   * - ``scan_out[51:0]``
     - out
     - chain outputs, numbered as the inputs

Carrier lane ports
------------------

The lane ``prm_lane`` is placed six times. Every lane input is registered
inside the lane, and every output comes from a register. The ``lyr_``
stream is credit-flow-controlled; the others are valid and ready streams.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``, ``lane_rst_n``
     - in
     - clock, synchronous reset asserted low
   * - ``lyr_valid``, ``lyr_data[127:0]``, ``lyr_first``, ``lyr_last``
     - in
     - one beat of this carrier, as on ``s_axis``
   * - ``lyr_credit``
     - out
     - one-cycle pulse for each beat that leaves the lane's input FIFO;
       the distributor starts with ``LYR_CREDITS`` = 12 credits, the depth of
       that FIFO
   * - ``sym_valid``, ``sym_ready``, ``sym_record[90:0]``
     - in, out, in
     - start record of one symbol: its tags and its carrier's configuration
       (specification, section Configuration transfer)
   * - ``rsv_valid``, ``rsv_ready``, ``rsv_class[2:0]``
     - in, out, in
     - one class per subcarrier, k = 0 to 1199
   * - ``grd_valid``, ``grd_ready``, ``grd_data[63:0]``, ``grd_user[9:0]``,
       ``grd_last``
     - out, in, out, out, out
     - grid read stream, as on ``mN_axis``
   * - ``sym_short``, ``sym_long``
     - out
     - one-cycle pulses counted in SHORT and LONG
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - scan chains
