Nontronite-PRM specification
============================

``prm_top`` is the precoder and resource-element mapper of a three-sector
LTE broadcast base station. It takes the layer symbols of six 20 MHz
carriers from one AXI4-Stream input, precodes them by SFBC or by two-layer
large-delay CDD, inserts reference symbols, applies a cyclic-delay phase
ramp and a gain to each of two antenna ports, and sends the grid of each
carrier on an AXI4-Stream output of its own. It is built on ASAP7 in two
levels. The carrier lane ``prm_lane`` is hardened once and placed six
times, and lane n serves carrier n. The top holds the lanes, the APB3
register file and its clock-domain crossing, the input distributor, the
reserved-position generators and the output merge. Ports, registers and
framing are given in the interface document.

Function
--------

Notation
~~~~~~~~

A complex value has 16-bit two's complement I and Q parts. ``sat16(v)``
limits an integer to -32768 ... 32767. ``>>>`` is an arithmetic shift to
the right, which rounds towards minus infinity. Every operation is applied
to I and Q separately unless a complex product is written. ``k`` is the
resource element (RE) index in a symbol, 0 to 1199, from the lowest
subcarrier up. The DC subcarrier is not counted, so k = 599 is subcarrier -1
and k = 600 is subcarrier +1. The subcarrier number of k is

    n(k) = k - 600 for k < 600, and k - 599 for k >= 600.

A symbol's tags are ``symbol`` (0 to 13), ``subframe`` (0 to 9) and
``mbsfn``. A carrier's configuration is CELL_ID, MBSFN_ID, MODE, STEP0,
STEP1, GAIN0 and GAIN1 (see the interface document, section Registers).

Reserved positions
~~~~~~~~~~~~~~~~~~

Every k of a symbol has one class. Cell RS, sync and PBCH positions follow
3GPP TS 36.211 (sections 6.10.1.2, 6.11 and 6.6.4) for normal cyclic prefix
and two antenna ports, and MBSFN RS positions follow section 6.10.2.2 for
15 kHz subcarrier spacing. With ``v_shift = CELL_ID mod 6``,
``sym`` and ``sf`` the tags, the first rule that applies gives the class:

1. MBSFN region: ``mbsfn = 1`` and ``sym >= 2``. The class is MBSFN RS if
   ``sym`` is 2 or 10 and k is even, or ``sym`` is 6 and k is odd. All other
   k are data.
2. Cell RS: ``sym`` is 0, 4, 7 or 11 (with ``mbsfn = 1`` only 0). With
   ``l = sym mod 7``, port 0's offset is ``v0 = 0`` for l = 0 and 3 for
   l = 4, and port 1's is ``v1 = 3`` for l = 0 and 0 for l = 4. k is cell RS
   port 0 if ``k mod 6 = (v0 + v_shift) mod 6``, and cell RS port 1 if
   ``k mod 6 = (v1 + v_shift) mod 6``.
3. Sync: ``sf`` is 0 or 5, ``sym`` is 5 or 6, and 564 <= k <= 635.
4. Broadcast channel (PBCH): ``sf = 0``, ``sym`` is 7 to 10, and
   564 <= k <= 635.
5. Otherwise data.

Class codes on the ``rsv_`` port: data 0, cell RS port 0 1, cell RS port 1
2, MBSFN RS 3, sync 4, PBCH 5.

The data count D of a symbol is the number of its data REs: 1200 in a
symbol without reserved REs, 800 in a cell RS symbol, 1128 in a sync symbol,
752 in PBCH symbol 7 and 1128 in PBCH symbols 8 to 10, 600 in an MBSFN RS
symbol.

Data REs and layer symbols
~~~~~~~~~~~~~~~~~~~~~~~~~~

Data REs are numbered i = 0 to D-1 in order of k. Layer symbols of a
symbol are numbered in order of arrival: beat j carries x0(2j), x0(2j+1) of
layer 0 and x1(2j), x1(2j+1) of layer 1.

- CDD (MODE = 1): data RE i uses x0(i) and x1(i). The symbol needs
  ``ceil(D / 2)`` beats.
- SFBC (MODE = 0): data REs 2p and 2p+1 form a pair and use x0(p) and x1(p).
  The symbol needs ``ceil(D / 4)`` beats. An SFBC pair can straddle a
  reserved RE, a grid word or a grid bank.

If the symbol closes with fewer beats, every data RE whose layer symbols
did not arrive has x0 = x1 = 0, and SHORT counts the symbol. Beats beyond
the needed number are dropped, and LONG counts the symbol once.

Precoding
~~~~~~~~~

Precoding gives the RE pair (y0, y1) for ports 0 and 1 at data RE i.

Two-layer large-delay CDD with two ports (3GPP TS 36.211, section 6.3.4.2.2,
with W = I/sqrt(2), U = [[1, 1], [1, -1]]/sqrt(2) and D(i) = diag(1, (-1)^i))
reduces to

    y0 = sat16((x0 + x1 + 1) >>> 1)
    d  = sat16((x0 - x1 + 1) >>> 1)
    y1 = d for even i, and sat16(-d) for odd i.

SFBC (TS 36.211, section 6.3.4.3, without the 1/sqrt(2), which the gain
provides) gives, for pair p:

    i = 2p:    y0 = x0(p),   y1 = -conj(x1(p)) = (sat16(-I(x1)), Q(x1))
    i = 2p+1:  y0 = x1(p),   y1 = conj(x0(p))  = (I(x0), sat16(-Q(x0)))

Reference symbols
~~~~~~~~~~~~~~~~~

The pseudo-random sequence is the length-31 Gold sequence of TS 36.211,
section 7.2: c(n) = (x1(n + 1600) + x2(n + 1600)) mod 2, with x1(0) = 1,
x1(1..30) = 0, x1(n+31) = x1(n+3) + x1(n), x2(n+31) = x2(n+3) + x2(n+2) +
x2(n+1) + x2(n) (mod 2), and x2(0..30) the bits of c_init, bit 0 first.

- Cell RS: ns = 2 sf + (1 if sym >= 7), l = sym mod 7,
  c_init = 2^10 (7 (ns + 1) + l + 1)(2 CELL_ID + 1) + 2 CELL_ID + 1.
  The m-th RE of a port in the symbol (m = k div 6, 0 to 199) carries
  r(m + 10). Both ports use the same r(m) at their own positions.
- MBSFN RS: ns = 2 sf + (1 if sym >= 6), l = sym for sym < 6 and sym - 6
  otherwise, c_init = 2^9 (7 (ns + 1) + l + 1)(2 MBSFN_ID + 1) + MBSFN_ID.
  The m-th RE of the symbol (m = k div 2, 0 to 599) carries r(m + 30).

with r(m') = (A (1 - 2 c(2m')), A (1 - 2 c(2m'+1))) as (I, Q) and
A = 5793.

RE values before rotation
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Port 0
     - Port 1
   * - data
     - y0
     - y1
   * - cell RS port 0
     - r
     - 0
   * - cell RS port 1
     - 0
     - r
   * - MBSFN RS
     - r
     - 0
   * - sync, PBCH
     - 0
     - 0

MBSFN RS is sent on port 0 only. To send MBSFN data over the same path, the
upstream selects CDD and sends equal symbols on both layers, which gives
y0 = x0 and y1 = 0 exactly.

Rotation and gain
~~~~~~~~~~~~~~~~~

Every RE of port p, reference and zero REs included, is rotated and scaled.
With ``W = ROT_COEF_W`` and ``K = 2^(W-1) - 1``:

1. Phase: ``phi = (STEPp x n(k)) mod 2^16``, in units of 1/65536 turn. The
   phase is a function of the subcarrier number, so it advances by two steps
   from k = 599 to k = 600. A cyclic delay of d samples of a 2048-point
   transform is programmed as ``STEPp = (-32 d) mod 65536``.
2. Coefficients: ``a = phi >> 6`` (0 to 1023), ``q = a >> 8``,
   ``r = a mod 256``, and S(t) = round(K sin(2 pi t / 1024)) for t = 0 to
   256, rounded to nearest with ties away from zero. Then (c, s) is
   (S(256-r), S(r)) for q = 0, (-S(r), S(256-r)) for q = 1,
   (-S(256-r), -S(r)) for q = 2 and (S(r), -S(256-r)) for q = 3.
3. Rotation: ``zr = (xr c - xi s + 2^(W-2)) >>> (W-1)``,
   ``zi = (xr s + xi c + 2^(W-2)) >>> (W-1)``.
4. Gain: ``yr = sat16((zr GAINp + 2^13) >>> 14)``, and ``yi`` alike.

Grid words and output
~~~~~~~~~~~~~~~~~~~~~

Each port's RE k lands in word ``w = k div 2`` of that port's grid, in bits
31:0 for even k and 63:32 for odd k, with I in the low half. Word w lies in
bank ``w div 256`` at address ``w mod 256``. The output beat of RE k carries
port 0's RE in bits 31:0 and port 1's in bits 63:32.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Notes
   * - top level
     - ``prm_top``
     - sign-off configuration ``signoff/prm_top.toml``
   * - lane
     - ``prm_lane``, placed as ``u_lane_0`` to ``u_lane_5``
     - sign-off configuration ``signoff/prm_lane.toml``. Lane n serves
       carrier n and drives grid stream n.
   * - variants
     - ``base``, ``eco``
     - the frozen design and the kit update, at both levels
   * - package
     - ``prm_pkg``
     - ``ROT_COEF_W``, ``LYR_CREDITS``, class codes, ``sym_record_t``
   * - sizing parameter
     - ``ROT_COEF_W``
     - rotator coefficient width, 16 bits, the top of its range of 12 to
       16, at which the lane synthesizes to 22,749 cells with clock gating
   * - lane port groups
     - ``lyr_``, ``sym_``, ``rsv_``, ``grd_``, ``scan_``
     - layer beats, start records, reserved classes, grid read stream, scan
   * - lane reset
     - ``lane_rst_n``
     - synchronous, from the top's core reset pipeline
   * - wrappers
     - ``prm_sync``, ``prm_reset_sync``, ``prm_clock_gate``,
       ``prm_sram_128x64``, ``prm_sram_256x64``
     - two-stage synchronizer, reset synchronizer, ICG with test enable,
       SRAM macros

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Logic
   * - ``core_clk``
     - 943 ps (1.06 GHz)
     - 10 ns
     - the lanes and the top, except the register file
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - the register file and the APB side of ``prm_cfg_cdc``

``apb_clk`` is asynchronous to ``core_clk`` in both modes. In ``func``
``scan_en`` is 0. In ``shift`` it is held at 1 and both clocks run at
10 ns.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are asserted low. Each asserts
asynchronously at its reset synchronizer (``prm_reset_sync``) and is
released through two stages of its own clock. The synchronizer outputs gate
the handshake outputs ``s_axis_tready``, ``mN_axis_tvalid`` and
``apb_pready`` directly, so these fall as soon as the reset is asserted and
no port completes a transfer while the logic behind it is in reset. All
other registers take the reset synchronously. In the core domain a short
register pipeline in the top drives ``lane_rst_n`` two edges after the
synchronizer, and each lane registers it once more before it fans out.
A clock gate in front of registers with a reset is forced open while its
domain is in reset, so a gated register takes the reset at the same edge
as the others.

.. list-table::
   :header-rows: 1

   * - Case
     - Core domain
     - APB domain
   * - core reset alone
     - Lanes, distributor, generators, merge and counters are cleared.
       The grid buffers are marked empty, and a grid symbol that was partly
       sent is not completed. Every carrier is idle. ``s_axis_tready``
       stays low until the committed set has been reloaded.
     - Registers and committed set are kept. The reload starts by itself
       after the release, with PENDING at 1 and CORE_READY at 0 until it
       ends.
   * - APB reset alone
     - The configuration that it holds is kept, and traffic goes on.
     - Registers and committed set return to their reset values, and a
       pending transfer is abandoned.
   * - both together
     - As alone. After the later release the reset configuration is
       loaded before ``s_axis_tready`` rises.
     - As alone.

Because ``s_axis_tready`` rises only after the reload, which takes far
longer than the lag of ``lane_rst_n``, no beat reaches a lane that is still
in reset.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The interface document (section Clocks and resets) requires 64
``core_clk`` periods and at least 50 ns for ``core_rst_n``, and 4
``apb_clk`` periods for ``apb_rst_n``. They are derived as follows.

The core logic alone needs 6 ``core_clk`` periods: two for the release
synchronizer, two for the lag of ``lane_rst_n``, one for the lane's
register of it, and the edge at which the last register, possibly behind a
clock gate, takes the reset. The longer need is the crossing. The core side
of ``prm_cfg_cdc`` is reset by a registered copy of the synchronizer
output, so its acknowledges and loaded flag fall at the second
``core_clk`` edge of a reset, and the APB side must see them low before
the core leaves reset. The reset is then seen on the APB side whatever the
phase of the handshake, and the reload follows as a fresh transfer. The
APB side samples these flags through a two-stage synchronizer and one
register, three ``apb_clk`` periods (30 ns). One ``apb_clk`` period for the
phase between the clocks and two ``core_clk`` periods for the first two
core edges give about 42 ns at 943 ps, which is 45 periods, and 60 ns in
shift mode. 64 periods are required, which leaves 19 periods of margin and
is 60.4 ns in functional mode and 640 ns in shift mode. The floor of 50 ns
covers the need at periods below 0.645 ns, where 64 periods fall short of
it.

At the first ``apb_clk`` edge of an APB reset, both requests of the APB
side fall. The core side must then see the configuration request low
through its synchronizer and check register, three ``core_clk`` periods,
so that it discards a transfer that the reset abandoned. That is 2.8 ns in
functional mode but 30 ns, three ``apb_clk`` periods, in shift mode. One
period for the first edge and three for the core side give 4 ``apb_clk``
periods. The release synchronizer keeps the domain in reset for two periods
more, which covers the phase between the clocks.

Configuration transfer
----------------------

The register file holds CFG, STEP and GAIN of each carrier as written. A
COMMIT write copies them into the committed set, 82 bits per carrier
(``carrier_cfg_t``) and 492 bits in all, which stays in the APB domain.
``prm_cfg_cdc`` moves the committed set to the core domain by a four-phase
request and acknowledge through two-stage synchronizers. The set is held
still while the request is high, and the core side copies it in one cycle
after the synchronized request rises. An APB reset returns the set to its
reset values at the same edge at which it drops the request, and the core
must not load a set that changed under its copy. The core side therefore
copies into a holding register and makes the copy its live set only if the
request is still high three ``core_clk`` periods after it was taken. It
also sees the APB domain's reset through a two-stage synchronizer, takes no
copy while that reset is asserted, and drops a copy that is being checked
when it is asserted. A copy that is dropped leaves the live set and the
loaded flag as they were, and after a core reset the APB side sends its
set again once it leaves its own reset. PENDING reads 1 from the COMMIT write until
the handshake is idle again, and by then the core uses the new set.

The core domain holds the live copy. A first beat waits at the head of the
distributor's input skid buffer (two entries) while its carrier has no
record credit or no layer credit, and a commit can land meanwhile. Each
beat in the skid buffer therefore keeps a copy of its carrier's live set,
taken in the cycle after its acceptance, and the start record of a symbol
takes the copy kept with its first beat, together with the symbol's tags.
A first beat that leaves the skid buffer in the cycle after its acceptance
takes the live set of that cycle. A symbol thus uses the set as it stood
just after the edge at which its first beat was accepted, however long that
beat waits, and one whole set for all of its REs. The start record travels
with the symbol to its lane.

After every core reset the core side has no configuration, and its loaded
flag, which reads as CORE_READY, is 0. The APB side then starts a
transfer of the committed set by itself, with PENDING at 1, and
``s_axis_tready`` stays low until the core has loaded the set. After a
reset of both domains the committed set holds its reset values, and these
are loaded. A COMMIT written during the reload is refused with
``apb_pslverr``, as during any pending commit.

The saturating counts (SHORT, LONG and DROP of each carrier and BAD_DEST,
19 counts of 16 bits) cross the other way in a second handshake of the same
kind, which the APB side repeats without pause. On each request the core
side copies the counts into a snapshot register that has no reset, so a
core reset cannot change it while the APB side samples it. The APB side
takes the snapshot when it sees the acknowledge. One round takes about 7
``apb_clk`` periods in functional mode and about 12 in shift mode
(estimate), well inside the refresh interval of 64 ``apb_clk`` periods.

Throughput and latency
----------------------

Sustained case
~~~~~~~~~~~~~~

The sustained case is two-layer CDD in symbols without reserved REs, on all
six carriers. A carrier then needs 1200 x 2 = 2400 layer symbols, which is
600 beats, and the six carriers need 3600 beats. At one beat per cycle the
input takes 3600 cycles, or 3.39 us, against the 5 us that the slot timeline
allows (5302 cycles).

A lane maps one RE per port per cycle. A CDD beat carries two REs and an
SFBC beat four (two pairs), so a lane takes one beat in two cycles in CDD
and one in four in SFBC. With the carriers interleaved beat by beat, each
lane receives one beat in six cycles and the input sets the pace.

The testbench sends the sustained case interleaved beat by beat and prints
``FIGURE symbol_cycles N``. N counts ``core_clk`` cycles from the first
accepted beat of a symbol to the first output beat of that symbol on the
last of the six grid streams. The goal is at most 3780 cycles (3.56 us),
the 3600 cycles of the input and 5% for the pipeline and the buffer swap.

Input order
~~~~~~~~~~~

The input runs at one beat per cycle under the two conditions of the
interface document (section Layer symbol input). The first, no carrier
receiving more than 16 of any 32 consecutive accepted beats, follows from
the layer buffers below. The second bounds the beats that a carrier holds
before its lane maps them. A lane maps every symbol in 1207 cycles (1200
REs and 7 cycles between symbols), whatever its data count and mode, so a
carrier that is sent faster gathers beats in its lane's 12-beat input FIFO
and 128-beat layer buffer. The bound of 140 counts only these two, and the
prefetch FIFO of 12 words per layer adds some margin. A CDD symbol of 800
data REs sent at one beat in two, for example, arrives in 800 cycles and
leaves about 135 beats waiting, while a full SFBC symbol sent so leaves
about 150, beyond the bound. Any order is mapped correctly.

The lane's input FIFO holds ``LYR_CREDITS`` = 12 beats. The credit loop,
from a send at the distributor through the two strip stages, the lane's
port register and FIFO, and the registered ``lyr_credit`` pulse back to the
counter, is about 8 cycles, so one lane can take a beat in every cycle of a
run without waiting for credits.

Both layer buffers are single-port, and writes take priority over reads, so
a run of 16 beats to one carrier stops the buffer reads for 16 cycles. In
CDD the precoder takes one symbol of each layer per cycle, half a word, so
the run uses 8 words of each layer's prefetch FIFO. When the run ends the
first read reaches the FIFO up to three cycles after it is issued (request
register, SRAM read, output register), which uses up to 2 more words.
Reads are issued only while the FIFO has room, judged from a count that is
one cycle old, which holds back 1 word. The prefetch FIFO must hold at
least 8 + 2 + 1 = 11 words per layer, and it holds 12. The rule leaves at
least 16 cycles without writes between runs, in which 16 words are read
and 8 used, so the FIFO regains what the run took before the next one.
SFBC uses a word in four cycles and needs less.

Grid read
~~~~~~~~~

A grid read reaches the pins in four cycles when the word finds the output
path empty: the lane's output register, the ``grd_`` port register, the
top's merge stage and the output skid buffer at the pins. A word read while
the previous word's second beat is still in the lane's output register waits
one cycle more, so the longest read to the pins without a stall is five
cycles. The bound is six.

Lane pipeline
-------------

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Use
     - Wrapper
     - Macro
     - Count
     - Size (um)
   * - layer buffer, one per layer
     - ``prm_sram_128x64``
     - ``fakeram7_128x64``
     - 2
     - 16.72 x 21.60
   * - grid, per port two buffers of three banks
     - ``prm_sram_256x64``
     - ``fakeram_256x64``
     - 12
     - 16.72 x 42.00

Both macros are single-port with no write mask, and their pins lie along
one long edge on M4. A grid buffer of three banks holds 768 words against
the 600 of a symbol.

Stages
~~~~~~

The lane maps one RE per port per cycle. Every valid and ready stage is a
two-entry skid buffer, so a stall loses no beat and no ready signal passes a
stage combinationally.

1. Input. The ``lyr_`` port register feeds the input FIFO, and a
   ``lyr_credit`` pulse is sent for each beat that leaves it. Each beat is
   written as one word into each layer buffer, which is used as a circular
   buffer of 128 beats. The address of the last beat of each symbol is
   queued beside the buffers. A beat with ``lyr_first`` closes an open
   symbol as if the beat before it had carried ``lyr_last``. In each cycle
   without a write, a read refills the prefetch FIFO of 12 words per layer
   if it has room.

2. Precoder. SFBC forms the Alamouti pair from two consecutive data REs,
   and CDD applies the fixed matrices given under Precoding. The output
   is a FIFO of RE pairs (port 0, port 1) counted in data REs, not in
   subcarriers. Each pair is marked when it is the last of its beat or of
   its symbol.

3. Mapper. A subcarrier counter walks k = 0 to 1199 under the symbol's
   start record and takes one class per k from the ``rsv_`` FIFO. A data
   class takes one precoded pair, a reference class takes the Gold value,
   and sync and PBCH take zero. An SFBC pair can therefore straddle a
   reserved RE, a word or a bank. If the symbol's data ends before its last
   data RE, the rest are written as zero and ``sym_short`` is pulsed. If
   whole beats remain after k = 1199, they are dropped up to the symbol's
   end and ``sym_long`` is pulsed once. Symbols left over in the last
   needed beat are dropped without a count.

4. Reference symbols. The Gold generator is seeded with c_init from the
   start record. A fixed GF(2) jump covers the 1600 steps and the offset of
   the sequence (20 bits for cell RS, 60 for MBSFN RS), so the first pair of
   bits is that of m = 0. The generator gives one pair of bits per m, that
   is every six subcarriers for cell RS and every two for MBSFN RS, as a
   QPSK value of amplitude ``RS_AMP`` = 5793. A cell RS RE carries the
   value on its own port and zero on the other, and MBSFN RS goes on port 0
   only.

5. Rotator and gain, per port, on every RE, reference and zero REs
   included. The phase accumulator starts at (-600 STEPp) mod 2^16 at
   k = 0 and adds STEPp per subcarrier, and 2 STEPp from k = 599 to
   k = 600, which gives STEPp x n(k). A table of the 257 values S(t) at
   ``ROT_COEF_W`` bits gives cosine and sine. A complex multiply, rounding,
   the real gain and saturation to 16 bits follow, pipelined to meet 943 ps
   at SS.

6. Word assembly. Two REs of a port form one 64-bit word, which is written
   whole. Word w goes to bank w div 256 of the buffer being filled, so
   banks 0 and 1 are full and bank 2 holds words 512 to 599.

7. Grid read. The other buffer is read one word per port every two cycles.
   The bank select, 6:1 over both buffers, goes into the lane's 128-bit
   output register in the read cycle. A 2:1 step then gives one 64-bit beat
   per cycle into the ``grd_`` port register. The buffers swap when the
   mapper has finished a symbol and the reader has sent the last beat of
   the other buffer. Each buffer keeps its symbol's tags for ``grd_user``.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``prm_apb_regs``
     - APB3 register file in the APB domain, with the global and
       per-carrier registers, the committed set and the read view of the
       count snapshot
   * - ``prm_cfg_cdc``
     - moves the committed set to the core domain and a snapshot of the
       counts back, each by a four-phase handshake, and starts the reload
       after a core reset
   * - ``prm_distributor``
     - input skid buffer at the pins, carrier decode, two register stages
       along the strip and a credit counter per lane. It keeps each
       carrier idle or open, drops and counts the beats of an idle carrier
       up to a beat with ``first``, counts beats with TDEST 6 or 7, and
       latches the start record at each first beat
   * - ``prm_rsv_gen`` (6)
     - one per lane, started by the distributor at each first beat. It
       sends the start record on ``sym_`` and then one class per subcarrier
       on ``rsv_``.
   * - ``prm_merge`` (6 paths)
     - takes the ``grd_`` stream through one skid stage to the output skid
       buffer at the pins
   * - ``prm_lane`` (6)
     - the carrier lanes
   * - wrappers
     - ``prm_sync``, ``prm_reset_sync``, ``prm_clock_gate`` and the SRAM
       wrappers

The saturating counters sit in the core domain beside the distributor and
take the lanes' ``sym_short`` and ``sym_long`` pulses.

Floorplan
---------

Lane
~~~~

The lane is a tall rectangle whose height is set by a column of seven
macros, 21.6 + 6 x 42.0 = 273.6 um. The west column holds layer buffer 0
and the six grid macros of port 0, mirrored so that their pins face east.
The east column holds layer buffer 1 and the grid of port 1, with pins
facing west. The layer buffers are at the south end. The logic lies in the
channel between the columns, with the input, precoder and output stages at
the south end and the mapper and rotators above them. The grid read path
from the farthest macro to the output register, up to about 250 um, is the
longest wire of the lane, so the order of the banks in a column is chosen
for it.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 12 grid macros, 16.72 x 42.00
     - 8427
   * - 2 layer-buffer macros, 16.72 x 21.60
     - 722
   * - 22,749 cells at ``ROT_COEF_W`` = 16, synthesized (measured, run synth-w12-w16)
     - 3393
   * - clock tree, setup repair and hold buffers, 25% (estimate)
     - 850
   * - taps (estimate)
     - 100
   * - total
     - 13,492

The allowance is 25% because each of the 1034 SRAM data, address and
control inputs needs about 50 ps of hold repair. Utilization counts all
standard cells, taps included, and the macros over the core, and is held
at 52% within one point on the routed lane. The core is then about
26,000 um2, which is 275.4 um (1020 rows of 0.27 um) by about 94 um.

The first routed lane came out at 49.7% in a core derived from the netlist
with these allowances, because its cells grew 13% through the clock tree,
repair and routing and not 25%. The outline is therefore fixed from that
lane at 95.148 um (1762 sites) by 275.4 um of rows, with one row of margin
above and below, a die of 95.148 by 275.94 um. The routed lane then
measures 51.9%.

Release 1.2 keeps this outline. With its clock gates, its hold buffers and
the recovery of cell sizes, the routed lane measures 52.34% (51.99% in
release 1.1), within the point allowed, so no smaller outline is needed and
the top's floorplan stays as it is.

The lane's ``lyr_``, ``sym_``, ``rsv_`` and ``grd_`` pins, ``sym_short``,
``sym_long``, the clock and the reset, 311 pins in all, are on the south
edge within the span of about 60 um between the macro columns, about one
pin every fourth M5 track. The scan pins are on the north edge.

Top
~~~

The six lanes stand in one row, lane 0 to lane 5 from west to east, with
10 um channels between them. A strip about 22 um high below them holds the
distributor, the merge paths and each lane's ``prm_rsv_gen`` under its
lane. The register file and ``prm_cfg_cdc`` sit at the west end. The
strip's height is set by the lane buses that it carries and not by its
cells, which fill about a fifth of it. The top's own logic is 17,084 cells
as synthesized for release 1.0 and 17,195 for release 1.1, which adds the
REVISION register, against the 15,000 first planned. The difference is
mostly the holding register of the configuration transfer (492 flops,
section Configuration transfer) and its read path, and the plan takes the
measured size. The copies of the set kept with the two entries of the
input skid (section Configuration transfer), 169 flops with their selects,
bring the base top to 17,985 cells in the sign-off's count of its
synthesized netlist. The 573 spare cells and their ties (section Spare
cells) are counted on their own.
Standard-cell rows exist in the strip and in a band of 24 rows along the
north edge, two rows above the lanes. Every scan port of the lanes must
meet a buffer at the top, and without rows near the north edge these ports
ran straight into the lanes. The band holds one buffer right below each of
the 96 ports and the lanes' scan-enable drivers. Its height is set by the
power grid, which needs one M8 strap of each net over it, and not by its
cells. Its rows span the die, so they are long
enough for taps at the kit's distance. The channels, the side margins and
the gaps between the lanes and the strip or band have no rows and carry a
hard placement blockage, because rows there would be shorter than the tap
rule allows.

The plan gave a width of 6 x 94 + 5 x 10 = 614 um with side margins of
about 5.5 um and a die of about 625 um by 300 um. With the lane fixed at
95.148 um, channels of 10.26 um and the north band, the die is 633.7 um by
307.8 um, 2.06 to 1.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order from west or south
   * - south
     - ``s_axis_*`` (144 pins) at the west end, then ``m0_axis_*`` to
       ``m5_axis_*`` (77 pins each), each below its lane
   * - west
     - APB, ``core_clk``, ``apb_clk``, ``core_rst_n``, ``apb_rst_n``,
       ``scan_en``, ``scan_in[51:48]``, ``scan_out[51:48]``
   * - north
     - ``scan_in[8n+7:8n]`` and ``scan_out[8n+7:8n]`` above lane n

This order is the downstream neighbour's, and no stream is routed through a
channel.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
     - Use
   * - lane
     - M1, M2
     - rails of the standard-cell rows
   * - lane
     - M5, M6
     - straps, with the M5 straps crossing the SRAMs' M4 supply pins
   * - lane
     - M7
     - straps that are the lane's supply pins
   * - top
     - M1, M2, M5 to M7
     - rails and straps of the strip
   * - top
     - M8, M9
     - straps that land on the lanes' M7 pins and feed the strip

Signals use M1 to M6 in the lane and M1 to M7 at the top. Supply enters
through flip-chip bumps, one per rail every 50 um in each direction. Each
bump is taken as a set of feed points on the M9 straps under its 16 um
pad, not as one point.

The static drop may reach 2% per rail from bump to cell, and since the
drops of the two levels add, 0.6% is given to the lane and 1.4% to the top.
At about 1 W/mm2 the lane is expected near 0.3% and the top near 0.8%
(estimates). Power is taken at the sustained workload's activity, with
1.2 mW for each 256x64 macro and 0.7 mW for each 128x64 macro, which is
15.8 mW of macros per lane.

Drop along the lane supply straps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane takes its supply on nine M7 straps per net, and every M8 strap of
the same net that crosses the lane lands on each of them with a via array,
42 crossings per strap at a pitch of 6.6 um. The lane's static analysis
holds its M7 straps at the supply, and the top's analysis draws each lane's
current only at the middle and both ends of every M7 strap. The drop along a
strap between its crossings is therefore counted at neither level, and it is
derived here and added to the top's share.

A lane draws 62.94 mW, which is 89.9 mA per rail at the 0.7 V that the
static analysis uses, or 9.99 mA per strap on average. Spread evenly along
the strap this is a load of 36.2 uA/um. A segment between two crossings is
fed at both ends and drops I R / 8 at its middle. The strap end beyond the
last crossing is fed from one side and drops I R / 2 at its tip. The M7
sheet resistance of the kit's RC rules is 0.401 ohm per square, the same
value that the static analysis uses, which is 0.737 ohm/um on a 0.544 um
strap.

.. list-table::
   :header-rows: 1

   * - Input
     - Value
   * - lane power at the workload's activity
     - 62.94 mW
   * - supply of the static analysis
     - 0.7 V
   * - M7 straps per net, width, length
     - 9, 0.544 um, 275.94 um
   * - M7 sheet resistance
     - 0.401 ohm per square
   * - M8 crossings per strap and net, pitch
     - 42, 6.6 um
   * - VDD crossings from the lane's south edge
     - 0.6 to 271.2 um
   * - VSS crossings from the lane's south edge
     - 3.9 to 274.5 um

The lane's real load is not even. It enters each strap at one M6 via per
M6 strap of the net, every 5.4 um, and the straps over the SRAM columns at
the lane's east and west edges carry up to 31.1 mA (VDD) and 28.0 mA (VSS),
against 1.8 mA over the logic. The second case below takes the via currents
of the lane's own static analysis as point loads and solves every strap
between its real crossings.

.. list-table::
   :header-rows: 1

   * - Case
     - VDD
     - VSS
   * - even load, mean strap, between crossings
     - 0.145 mV (0.021%)
     - 0.145 mV (0.021%)
   * - even load, mean strap, strap end (4.74 um VDD, 3.90 um VSS)
     - 0.300 mV (0.043%)
     - 0.203 mV (0.029%)
   * - lane's via currents, worst strap
     - 1.18 mV (0.168%)
     - 1.73 mV (0.247%)
   * - top sign-off (top-route-3)
     - 4.98 mV (0.711%)
     - 7.25 mV (1.036%)
   * - top sign-off plus worst strap
     - 0.879%
     - 1.283%

The worst VDD point is a 0.98 mA via load 3.47 um from the south edge of the
westmost VDD strap, between the crossings at 0.6 and 7.2 um. The worst VSS
point is the 3.9 um of the eastmost VSS strap south of its first crossing,
under layer buffer 1. Both lie on the SRAM columns, where the drop is about
eight times the figure for an evenly loaded mean strap.

The strap drop is about a quarter of the top's measured drop on each rail.
Added to it, the top stays within its 1.4%, by 0.52% (3.6 mV) on VDD and by
0.12% (0.8 mV) on VSS, so the top grid is kept as built. The sum is on the
safe side, because the measured figure already includes the lane's whole
current flowing through the short lengths of M7 between the three points
where the analysis draws it and their nearest vias. With the lane's own drop
the total is 1.43% on VDD and 1.76% on VSS, within the 2% per rail.

Note that the top's analysis shares each lane's current among its attach
points and not by the lane's load map, so the M8 and M9 drop under the SRAM
columns has not been recomputed with the uneven load.

Clock gating and power recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 drew 63.07 mW per lane at the workload's activity, and the
top 387.93 mW, of which 378.4 mW were its six lanes (run record Power
recovery, section Release 1.1 breakdown). Of the lane's figure, 57.68 mW is
counted on the 14 macros. The planned 15.8 mW is only part of it, because
the power analysis adds the planned figure to what the macro views give at
the workload's activity, and those views charge 1.345 pJ on every rising
and every falling clock edge, whether the macro is enabled or not. The
macro clock pins toggled in every cycle, which is about 2.85 mW per macro
or 39.9 mW per lane, while the macros were enabled in 4.8% (grid banks 0
and 1), 1.7% (grid bank 2) and 22.6% (layer buffers) of the cycles. The
standard cells drew only 5.4 mW, and 5,319 of the 5,635 flip-flops were
already behind a clock gate, so the recovery clocks each macro only in its
access cycles and gates the few register groups whose clock ran far more
often than their data. Note that these figures rest on typical-only SRAM
views and are estimates.

.. list-table::
   :header-rows: 1

   * - Group
     - Gate
     - Enable, the valid of the data that the group takes
     - Clocked cells
     - Share of cycles with valid data (1.1 workload)
   * - each SRAM (14)
     - ``u_clock_gate`` in the SRAM wrapper
     - the macro's ``ce_in``
     - one macro clock pin
     - 4.8%, 1.7% or 22.6%
   * - rotator coefficients
     - ``u_rotator.u_coef_gate``
     - ``m1_valid``
     - 64 flip-flops
     - 22.6%
   * - rotator products
     - ``u_rotator.u_product_gate``
     - ``p_valid``
     - 172 flip-flops
     - 22.6%
   * - rotator rounding
     - ``u_rotator.u_round_gate``
     - ``a_valid``
     - 72 flip-flops
     - 22.6%
   * - rotator gain products
     - ``u_rotator.u_gain_gate``
     - ``b_valid``
     - 184 flip-flops
     - 22.6%
   * - rotator result
     - ``u_rotator.u_result_gate``
     - ``c_valid``
     - 64 flip-flops
     - 22.6%
   * - last-beat flags of the layer buffers
     - ``u_input.u_flags_gate``
     - ``write``
     - 128 flip-flops
     - 11.3%
   * - grid reader words (as in 1.1)
     - ``u_reader.u_words_gate``
     - unchanged
     - unchanged
     - unchanged
   * - registers with a load enable of 16 bits or more
     - inserted by synthesis
     - the register's own load condition
     - about 4,760 flip-flops
     - mean enable duty 0.10

The counts are those of the routed lane, at the coefficient width of 16
bits and after synthesis has dropped the bits that are constant. In release 1.1 one gate clocked the whole rotator while
any stage held an RE, which was 67.6% of the cycles, because the REs of a
symbol arrive with gaps while the input is still arriving. Each stage now
loads only when the RE that it takes is valid. Every enable is a register
output of the pipeline (the macro chip enables of the input, grid writer
and grid reader, which reach the SRAM through at most one OR, and the stage
valids of the mapper, precoder and rotator), so no new control logic is
added.

Granularity and placement. Each macro has a gate of its own, which drives
its clock pin directly. The tree builder takes every gate as a sink and
balances the branch behind it against the registers, so it sizes the macro
gates, places them at the end of the row beside the macro's clock pin and
brings the macro clock to the mean arrival at the registers. Release 1.1
instead took the macro clock pins off the tree and fed each through a
buffer from a tap chosen by script. The two ports' macros of one bank share
their chip enable but not a gate, because they stand in opposite columns. A
rotator stage gate drives its stage's flip-flops and is placed by the global
placement among them.

Enable timing. A gate's clock pin sees the clock earlier than the cells
behind it, by the gate itself and, for the rotator gates, by the tree below
it. The enable must settle before that earlier edge. The macro gates' clock
arrives about one gate delay (50 ps at SS) before the macro clock pin. Their
enable leaves a register and passes at most one OR gate. The longest case
is a chip enable of the grid reader at the south end driving a gate at the
north bank, about 250 um away, which costs about 390 ps of wire unbuffered,
against the 770 ps left of the period after the early clock, the
uncertainty, the gate's setup and the register. The rotator gates' enables
leave a valid register and go straight to the gate. The kit update raises
the wire capacitance of these enable wires by 6% to 10%. The gates' enable
setup is timed as an ordinary check in sign-off and in the kit-update ECO,
which repairs it like any other path.

Scan. The SE pin of every gate, inserted ones included, is tied to
``scan_en``, so every gate is open in shift and every chain flip-flop
shifts. In capture ``scan_en`` is low and each gate follows its functional
enable. The macros are outside the chains. Their clocks run in shift as
they did in release 1.1.

Reset. No group gated in this release has a reset. The rotator's data
registers, the flags and the macros hold no reset value, while their valid
registers run on the free clock with a synchronous reset. During a reset
the valids are low, so these gates stay closed and the groups keep old data
that no valid marks. A gate inserted by synthesis in front of registers
with a synchronous reset is forced open while the reset is asserted
(section Resets), and equivalence of each netlist with the RTL covers it.

Held data. A closed gate keeps its group's last value. In release 1.1 the
rotator's stages also loaded data that no valid marked whenever any stage
was busy. Only values marked valid are used further on (word assembly
takes a rotator result with ``out_valid`` alone), so the outputs do not
change. A macro's read data holds while ``ce_in`` is low, both in its
model and with its clock stopped.

Threshold voltage and size recovery. After routing, the repair stage on
extracted wires of each level gives the slack that a path has over 120 ps
to a higher threshold voltage or a smaller cell, repairs hold where it then
misses and routes the changed nets. 120 ps stays in hand because a metal-only
change that takes in the farthest spare costs up to about 119 ps (section
Spare cells), and the kit update adds wire delay on top. The same repair
raises paths that are below 120 ps where it can. The cells that the flow
does not use (every xp size among them) stay excluded, so the recovery adds
no inverter that the kit update withdraws. Raising a path can take a lower
threshold voltage, so the SLVT share is measured again on the routed
design. The leakage of the standard cells is 0.03 mW per lane at TT, so the
gain is in the internal and switching power of smaller cells and is
expected to be small.

Clock tree. The register tree keeps the structure of release 1.1 (sink
clusters of 24 within 20 um, buffers from BUFx4 to BUFx16f, a slew limit of
60 ps at SS). Its sinks are the gates, the macro gates among them, and the
flip-flops that no gate drives. The tree and the gates drew 2.2 mW per lane
in release 1.1, 3.5% of the lane, so the tree is left as it is, and its
slew at every corner is checked at the layout.

The macro clock pins then toggle only in access cycles, which should bring
their 39.9 mW to about 2.6 mW and the lane to about 26 mW (an estimate from
the 1.1 enable duties). The saving rests on the views charging the clock pin
on every edge with no condition on ``ce_in``, and a memory that draws less
while it is not enabled would show less of it. The goal is 85% of the 1.1
figure at every design (53.6 mW for the base lane and 329.7 mW for the base
top).

Clocks and scan
---------------

``core_clk`` enters on the west edge at the strip and is taken to the
middle of the strip. From there a balanced tree feeds six taps, one at each
lane's clock pin in the middle of its south edge, and the strip's own
clusters. The top's port registers span about 600 um and must lie within
5% of the period (47 ps) of their mean arrival at every corner, so the tree
is balanced across the strip and not tapped along a trunk. The top delivers
each lane's clock pin early by the lane's insertion delay from its timing
view. In the lane each SRAM clock pin hangs on a clock gate of its own,
which is a sink of the register tree.
``apb_clk`` has a small tree at the west end.

Every flip-flop is a scan flip-flop with a synchronous reset, because the
scan cells of ASAP7 have no asynchronous reset. Only the reset
synchronizers use asynchronous-reset cells, and they are left out of the
chains. Clock gates are ASAP7's ICG with the test enable on ``scan_en``,
which has a buffer tree of its own.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Ports
   * - lane
     - 8
     - ``core_clk``
     - ``scan_in[7:0]``, ``scan_out[7:0]`` on the north edge
   * - top
     - 3
     - ``core_clk``
     - ``scan_in[50:48]``, ``scan_out[50:48]``
   * - top
     - 1
     - ``apb_clk``
     - ``scan_in[51]``, ``scan_out[51]``

No chain crosses clocks. The chains of each level are stitched by location
after the first global placement and balanced in length. They take in the
spare flip-flops (section Spare cells) as well.

Constraints
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - ``func``
     - ``shift``
   * - ``core_clk``
     - 943 ps
     - 10 ns
   * - ``apb_clk``
     - 10 ns
     - 10 ns
   * - uncertainty
     - 30 ps setup, 8 ps hold
     - same
   * - ``s_axis`` inputs and ``mN_axis_tready``
     - 425 ps max, 0 min
     - same
   * - ``s_axis_tready`` and ``mN_axis`` outputs
     - 380 ps max, 0 min
     - same
   * - APB inputs and outputs
     - 4.5 ns max, 0 min, on ``apb_clk``
     - same
   * - port drive and load
     - ``BUFx2_ASAP7_75t_L``, 4 fF
     - same
   * - top ``scan_en``
     - case analysis 0
     - 200 ps max, 0 min, against ``core_clk`` and against ``apb_clk``
   * - top ``scan_in``
     - case analysis 0
     - 425 ps max, 0 min
   * - top ``scan_out``
     - 380 ps max, 0 min
     - same
   * - lane ``scan_en``
     - case analysis 0
     - 2000 ps max, 0 min
   * - lane ``scan_in``
     - 300 ps max, -100 ps min
     - 480 ps max, -100 ps min
   * - other lane ports, ``scan_out`` included
     - 480 ps max, 0 min
     - same
   * - crossings between ``core_clk`` and ``apb_clk``
     - max delay 943 ps without clock latency, hold false path
     - same
   * - ``core_rst_n``, ``apb_rst_n``
     - max delay 943 ps to their synchronizers
     - same

The top's scan ports of chain 51 are timed against ``apb_clk`` and the
others against ``core_clk``.

Port timing reference
~~~~~~~~~~~~~~~~~~~~~

Port delays at each level count from the clock arrival at one register of
that level, the one whose arrival is nearest the mean of the level's own
registers at every corner. At the top the lanes and the SRAMs are left out
of the mean, because every top port is registered in the top and no port
path reaches a lane's register. The hand-off SDC of the top names that
register's clock pin, so that the chip's integrator times the ports against
it, and flat timing of the top with the lanes' netlists reads the same
SDC. Flat and hierarchical readings of the top's ports then differ only by
the lanes' timing views against their netlists.

Taking the lanes' registers into the mean moves the reference, because the
lanes' trees end later than the strip's. On the top of run top-route-2 this
read -4.3 ps of output hold at FF where the hierarchical reading gave
+49.7 ps, a spread of 54 ps that comes from the choice of reference and
not from the port paths, and it is not the reference of the hand-off.

Lane ports
~~~~~~~~~~

Every lane port is registered on both sides of the boundary, so each path
between the levels runs from a register in one to a register in the other
with only wire and buffers between. Setup uncertainty takes 30 ps of the
943 ps period, and the two levels' mean clock arrivals may differ by up to
47 ps, the same 5% window that holds each level's port registers around
its own mean. The remaining 866 ps are split evenly, so each level has
433 ps and the lane's input and output delays are 943 - 30 - 433 = 480 ps
from the mean arrival of its registers, with 0 ps minimum. Each registered
hop is about 150 ps (estimate), so both sides keep a similar margin.

The lane's ``scan_in`` pins are fed from the top's north edge through one
port buffer each, with little delay, and the top's clock reaches them with
5% OCV on about 580 ps of latency. The lane therefore takes ``scan_in`` with
a minimum input delay of -100 ps and pads its own scan inputs for hold,
where it has rows beside the pins. The top ties the scan inputs low in
functional mode, so their late budget of 300 ps there only keeps them timed.

Scan enable
~~~~~~~~~~~

``scan_en`` is held at 0 by case analysis in functional mode at both
levels. In shift mode it is timed as data from its pin to the SE pin of
every scan flip-flop and every clock gate, setup at SS and hold at FF, at
10 ns. The top gives it 200 ps against each clock, because the flops of
chain 51 shift on ``apb_clk``. In shift mode the crossing bound of one core
period starts at the registers of each clock and not at the clock, so it
does not take in ``scan_en``, which is no synchronized signal. The setup of
``scan_en`` to the other clock's flops is then checked at the shift period,
and its hold against each clock's own budget only.

The lane's budget comes from the top's arrival at the lane pins, measured
from the top's mean register arrival. On the top of run top-route-2,
``scan_en`` reached the six lane pins between 159 and 1552 ps after it at
SS (early and late), and from 87 ps at FF (lane 0, whose branch leaves the
tree nearest the west edge). The lane takes 0 to 2000 ps. On the top of
run top-route-3, built with the lanes' new timing views, the arrivals were
154 to 1559 ps at SS and from 92 ps at FF, which keeps 92 ps early and
441 ps late.

Corners and OCV
~~~~~~~~~~~~~~~

Setup is checked at SS (0.63 V, 100 C) and hold at FF, and power is taken
at TT. OCV is 5% on cells and nets and 10% on the SRAMs, whose views are
typical only, so every figure on an SRAM path is an estimate. SLVT cells
are held to 28% of the cells of each level, and LVT is not limited.

The crossings are two-stage synchronizers and buses held still under a
handshake. Their hold check is void because the receiving side samples a
bus only after a synchronized request or acknowledge, and 943 ps bounds
the skew among the bits of a bus to well under the two periods of that
synchronizer. The reset inputs assert asynchronously and are released
through their synchronizers, so only a bound on their delay is needed.

Kit-update ECO
--------------

The kit update withdraws the full-adder, half-adder and majority cells and
the smallest inverter (FAx1, HAxp5, MAJIxp5, MAJx2, MAJx3 and INVxp33) in
every Vt. It also raises the wire capacitance per unit length by 10% on M1
to M4 and by 6% on M5 to M7, in both the estimation RC and the extraction
rules. A script derives the updated kit at build time from the installed
one, removing those cells from the Liberty and cell LEF files and scaling
the capacitance.

The ECO reads the frozen lane and top databases, which the unchanged RTL
and scripts rebuild. It replaces each withdrawn cell by an equivalent made
of allowed cells, repairs timing incrementally at the updated corners and
reroutes the nets that it touched. The lane comes first, and the top is
then timed with the lane's new timing views. The lane outline, pins and
macro placement stay as frozen. Each level's ``eco`` variant names them in
its ``[frozen]`` table, carries the updated corners, and is held to the
same limits as the frozen design. Two results are measured: no withdrawn
cell remains in any netlist, and the lane outline, pins and macro placement
equal the frozen ones.

Metal-only changes
------------------

After tape-out a fault is mended, where it can be, by a change to the metal
and via layers alone. Both levels therefore carry islands of spare cells in
their base layers, and the top carries a metal revision that such a change
can set and that software can read. Release 1.1 adds both, and proves them
with one metal-only change of the top, metal revision 1.

Metal revision
~~~~~~~~~~~~~~

REVISION (interface document, section Registers) gives the metal revision in
bits 7:0. Each bit comes from its own ``prm_metal_bit`` wrapper, which holds
one tie-high and one tie-low cell and drives the bit from the one that its
parameter selects. The base layout takes the tie-low cell for every bit, so
METAL reads 0. Synthesis sees the two cells as instances whose outputs it
does not know, and keeps them (dont_touch) with the read path behind them.
After the first global placement the 16 cells are placed in one row beside
the register file, each pair abutted, and fixed. A bit is then changed by
moving its net from the output of one tie cell to that of the other, one
connection on M1 and the vias above it. The unused cell of each pair has no
load.

Spare cells
~~~~~~~~~~~

Every spare cell is a kept cell of the kit (none of those that the kit update
withdraws), in LVT, because a cell put into a path by a metal change sits on
a longer wire than the placer would have given it.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Lane island
     - Top strip island
     - Top register-file island
     - Top band island
   * - 2-input NAND
     - ``NAND2x1``
     - 6
     - 4
     - 6
     - 1
   * - 2-input NOR
     - ``NOR2x1``
     - 6
     - 4
     - 6
     - 1
   * - AND-OR-invert 2-2
     - ``AOI22x1``
     - 4
     - 3
     - 4
     - 1
   * - OR-AND-invert 2-2
     - ``OAI22x1``
     - 4
     - 3
     - 4
     - 1
   * - exclusive OR
     - ``XOR2x1``
     - 4
     - 3
     - 4
     - 1
   * - inverter, small
     - ``INVx1``
     - 6
     - 4
     - 6
     - 1
   * - inverter, large
     - ``INVx4``
     - 3
     - 2
     - 3
     - 1
   * - buffer, small
     - ``BUFx2``
     - 6
     - 3
     - 6
     - 1
   * - buffer, large
     - ``BUFx4``
     - 4
     - 3
     - 4
     - 1
   * - scan flip-flop
     - ``SDFHx1``
     - 1
     - 1
     - 1
     - 0
   * - cells
     -
     - 44
     - 30
     - 44
     - 9

Each island also holds tie-low cells, one for every 24 spare inputs, which
hold every gate input of its spares at 0. A spare gate's output is left
open. The flip-flop has D tied and belongs to a chain like every other flop.

The reach of an island follows from the wire that a metal change may add at
943 ps at SS. A x1 gate of the kit drives about 5 ps per fF there
(``NAND2x1`` and ``NOR2x1`` at 20 ps input slew), and the signal wire of the
estimate has 32.3 ohm and 0.173 fF per um. A wire of L um therefore costs
about 0.87 L ps of drive and 0.0028 L^2 ps of wire delay (0.5 r c L^2). A
spare gate that a change puts into a net d um away (Manhattan) adds a wire
out to the island and one back, 2 (0.87 d + 0.0028 d^2) ps, and about 17 ps
of its own. With one tenth of the period, 94 ps, for one such gate, d is
39 um, the reach that the islands are spaced for. A longer run takes a
spare buffer of the large size on the way.

This first-order figure is the spacing rule, not the cost of a change.
Counted with the slew that the wire gives the spare's input, a change at
the farthest point of the lane (38.4 um) costs about 119 ps with x1
drivers, and about 250 ps where synthesis left a xp33 driver on the net.
The kit update's heavier M1 to M4 would bring the rule's figure to 36 um.
A metal change therefore has to find its cost in the slack of the paths
that it joins, which the sign-off of the changed layout reads from its
extracted wires at every corner.

The islands follow the data flow:

* Lane. The logic lies in the 61.7 um channel between the macro columns,
  over the 275.4 um of rows. Two columns of islands stand a quarter of the
  channel's width in from its sides, 30.9 um apart, and six rows of them
  45.9 um apart, 12 islands in all. No point of the channel is farther than
  15.4 + 23.0 = 38.4 um from an island.
* Top strip. One row of 12 islands at the middle of the 22.1 um strip,
  52.6 um apart along its 631.5 um. The farthest point is 11.1 + 26.3 =
  37.4 um away.
* Register file. Three islands stand 15 um apart around the centre of the
  register file's read, decode and handshake registers (``apb_prdata``, the
  held decode flags, the transfer's request and its synchronizers) as the
  first global placement puts them, two with their flip-flop on
  ``apb_clk`` and one on ``core_clk``, since that is where most changes to
  the control logic will fall. The configuration store spreads along the
  strip and is left out of that centre.
* North band. Nine islands along the middle of the 6.5 um band, 70.2 um
  apart, give 3.2 + 35.1 = 38.3 um. The band holds only the buffers of the
  lanes' scan ports and of the scan enable, so its islands have no
  flip-flop, which would need a clock branch of about 280 um up from the
  strip. A change there that needs a register takes one from the strip.

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Spare cells
     - Share of the release 1.0 cells
   * - lane
     - 12 x 44
     - 528
     - 2.0% of 26,583
   * - top
     - 12 x 30, 3 x 44, 9 x 9
     - 573
     - 2.1% of 27,257

The lane's islands take 58 um2, 0.22% of its outline, so the base lane
moves from 51.97% to about 52.2% and the kit-update ECO from 52.70% to about
52.9%, inside 52% within one point.

The spares are created by the placement stage of each level, after the first
global placement and before the chains are stitched, the port buffers are
inserted and the first repair runs. Island positions are computed from the
floorplan and, for the register file, from the placed cells, found by
query. The cells of an island are placed in a block of rows at its centre,
on free sites, and held there (firm) while the rest is legalized. Spare
gates and ties are dont_touch, and so are the tie nets. The flip-flops are
left free, with their clock pin on the ungated root net of their clock, so
that the tree builder takes them in, and their scan enable on the net of
the nearest flop of that clock. The chains then take them in by location,
so the full-scan target holds for a flip-flop that a metal change takes
into use, and the chain order does not change.
Names carry the island and the kind, ``spare_<island>_<kind>_<n>`` and
``spare_<island>_tie_<n>``, with islands ``l0`` to ``l11`` in the lane and
``s0`` to ``s11``, ``r0`` to ``r2`` and ``b0`` to ``b8`` at the top.

The floorplan checks of each level run on the placed design. They count
the spares by kind and island, fail on a missing kind, a short count, a
spare of another cell or Vt, an input that is not tied, or a flip-flop on
another clock than its island's, and fail when a cell (every standard cell
but taps, fill, ties and spares) lies farther than 39 um from the nearest
spare cell of each kind that its zone needs. The distance is taken to each
spare cell and not to the island's centre. The layout pictures draw the
spares.

A metal change finds its spares by query. A spare gate is free when its
inputs are all on its island's tie nets and its output is open. A spare
flip-flop is free when its D is tied, and it is chosen by its clock, traced
from its clock pin back to the port. For each gate of the change, the
script takes the free spare of that kind nearest to the pins that it will
join. It finds the logic that it changes by the names of registers, which
keep their RTL names, and of ports, and never by the names of synthesized
nets. A spare taken into use keeps its own name, and the change's record
maps it to the register or signal of the RTL.

The kit-update ECO leaves the spares in place. They are not among the
withdrawn cells, the repair does not touch dont_touch cells, and its area
recovery passes over flip-flops and spares.

Metal revision 1
~~~~~~~~~~~~~~~~

The change of metal revision 1 is made on the routed base top of the
current release, the database that would be taped out, with that release's
base lanes unchanged. Release 1.2 makes it again, from the same patch, on
its own base. It is timed at the kit's own corners, as the base is, and is
independent of the kit-update ECO, whose netlists alone must be free of the
withdrawn cells. Its function, in the interface
document, is that REVISION.METAL reads 1, that STATUS bit 2 COMMIT_REFUSED
records a COMMIT write refused because a commit was pending and is cleared by
writing 1 to it, and that a write to STATUS no longer ends with
``apb_pslverr``.

It is written first as a patch to a copy of the RTL and of the testbench,
which make applies and synthesizes, and which is signed off as the variant
``metal``. The layout change follows the synthesized design's registers,
with the names of the patched RTL:

.. list-table::
   :header-rows: 1

   * - Register
     - Next state in the access or setup phase
     - Gates
   * - ``commit_refused`` (new, ``apb_clk``)
     - set by an access phase of a COMMIT = 1 write while PENDING, cleared by
       an access phase of a STATUS write with bit 2 = 1, reset by the APB
       reset
     - one spare flip-flop and about 12 gates
   * - ``error_held``
     - as before, but 0 for a STATUS write
     - about 10 gates for the STATUS decode, shared, and 2
   * - ``apb_prdata[1:0]``
     - as before, and PENDING and CORE_READY for a STATUS write
     - 2 each
   * - ``apb_prdata[2]``
     - as before, and ``commit_refused`` for any STATUS access
     - 4
   * - METAL bit 0
     - from the tie-high cell
     - none, one connection

PENDING is formed again from the registers behind it (the request, the
synchronized acknowledge and the synchronized loaded flag), because its net
has no name after synthesis. The logic takes 13 NOR, 10 NAND, 11
inverters, 4 AOI22 and one flip-flop. The APB inputs and the APB reset
enter at the west end, while the registers that change sit by the register
file. A gate fed only from the west end therefore takes the free spare of
its kind nearest to its inputs' drivers, so that the address decode and the
access terms are formed by the ports. Any other gate takes the spare
nearest to its inputs from the register file and to its register. A net
whose new loads lie beyond the reach (39 um) from its driver takes them
through the nearest free spare buffer, large or small, so that no weak
driver (a hold buffer, or a x1 spare) meets a long added wire, and the
stage fails on any slew, load or fanout miss of the changed top. The new
register is a spare flip-flop on ``apb_clk`` that is already in chain 51,
so its scan input, scan enable and chain stay as they were. It keeps its
spare name.

A COMMIT write is refused when PENDING is 1 in its access phase, the cycle
in which ``apb_pslverr`` is driven, and COMMIT_REFUSED is set from that
same cycle, so the error response and the bit always agree.

The stage reads the routed top, makes the connections, removes the wires of
each net whose pins changed, and routes those nets again incrementally.
Placement, fill and every base layer stay as routed. Its targets are those
of the base design at every corner and mode, with these of its own:

* placement, base layers (the same cells in the same places, fill
  included), outline, pins, pin order and ports equal to the routed base
  top, by the sign-off's frozen check;
* connections change only at spare cells, at the METAL tie cells, and at
  the D pins of the registers in the table above;
* every rerouted net is listed in the record, with the cells used by kind
  and the slack before and after at each corner and mode. The router may
  move wires of neighbouring nets and of the clock tree, so every mode is
  timed again, the clock arrivals at the lanes included.

Speed grades
------------

The block is built in two speed grades from one RTL, in the same outlines,
pins, macro placement, floorplan and power grid, so that either grade takes
the same place in the SoC floorplan.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``core_clk``
     - Kit
     - Build
     - Sign-off configurations
   * - base
     - 943 ps (1.06 GHz)
     - installed, then the kit-update ECO
     - ``make``
     - ``prm_lane.toml``, ``prm_top.toml`` (base, eco, metal)
   * - fast
     - 833 ps (1.20 GHz)
     - updated, from synthesis on
     - ``make GRADE=fast``, or the targets ``fast-NAME``
     - ``prm_lane.fast.toml``, ``prm_top.fast.toml``

The fast grade is built on the updated kit as the build derives it (section
Kit-update ECO), so no withdrawn cell is ever available to it and it needs
no ECO of its own. Scan shift and ``apb_clk`` stay at 100 MHz, and the
uncertainties stay at 30 ps for setup and 8 ps for hold.

Grade selection
~~~~~~~~~~~~~~~

The grade is chosen by the build alone. The RTL is the same for both grades,
with no define and no parameter, because the trial at 833 ps on the RTL of
the base grade found no class of path that misses at placement or after
routing (the speed grade record, section Trial at 833 ps). The RTL of the
base grade therefore does not change, no stage is added, and read latency
and throughput are those given under Throughput and latency. What differs is
listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - base
     - fast
   * - constraints
     - ``constraints/``
     - ``constraints/fast/``, every bound that follows the period derived
       from it
   * - lane port budget outside the lane
     - 480 ps
     - 422 ps
   * - crossing and reset bounds
     - 943 ps
     - 833 ps
   * - cells
     - no xp or x1p sizes
     - the lane may use xp sizes, but no delay cells (HB) or x1p sizes, and
       the top keeps the base's cells (section Lane area below)
   * - scan chain order
     - by location after the first placement
     - by location, then in the order of the clock tree once it is built
   * - top hold repair
     - after the tree (20 ps) and on extracted wires (15 ps)
     - on extracted wires only, 5 ps on the top's own paths and 15 ps on
       paths across a lane pin

Lane area
~~~~~~~~~

The lane keeps its outline and is held at 52% within one point. Without the
withdrawn adder cells, synthesis at the base grade's sizes gave 13,028 um2
at 943 ps and 13,090 um2 at 833 ps, against 12,581 um2 in release 1.2, and
the routed lane came to 54.42%. The kit's xp sizes bring the synthesized
area back to 12,579 um2 and the routed lane to 52.27%. Delay cells stay
barred, because hold repair would put them in place of the port buffers,
which the lane's finish stage requires to be buffers. The top has room, and
its port paths into the pin FIFOs need the drive of the base's cells.

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

Lane ports. As under Lane ports, the period less 30 ps of uncertainty and
5% (41.7 ps) between the two levels' clock means is split evenly, 381 ps a
level, so the lane's input and output delays are 833 - 30 - 381 = 422 ps
from the mean arrival of its registers, with 0 ps minimum. Its scan inputs
keep -100 ps minimum and 300 ps maximum in functional mode.

Top ports. The port budgets stay in absolute time: 425 ps input delay on the
layer symbols and 380 ps output delay on the grid streams, both from the
clock arrival at the reference register (section Port timing reference).
The timer gives an external delay no credit for the clock path that the
reference register shares with the port register, so the OCV of both whole
clock paths counts, 5% late and 5% early of about 600 ps at SS and 350 ps
at FF. An input path then has 833 - 425 - 30 - 60 = about 315 ps from the
pin to the input skid at SS, and an output path about 360 ps from its
register to the pin. Both units sit at the pins, so their own paths take
well under 100 ps. With the minimum delays of 0, hold at FF needs about
35 ps for the OCV and 8 ps of uncertainty over the data path, together with
the port register's own offset from the reference, so port paths are padded
for hold, on extracted wires.

Grid read. The farthest bank's read data crosses up to about 250 um of the
channel to the lane's output register (section Floorplan, Lane). The macro's
clock-to-output is 218 ps in its typical view and 240 ps with the 10%
derate, so the bank select and the wire have 833 - 30 - 240, less the
register's setup, about 550 ps, and up to 22 ps less for the OCV on the
part of the lane's clock (221 ps at SS) that the north gate and the output
register do not share. The wire takes about 450 ps of that on the heavier
kit, which leaves two gate levels for the 6:1 select. No stage is added on
this path.

Read latency and throughput. A grid read reaches the pins in four cycles
without contention and five at most, against the bound of six.
``bench_symbol_cycles`` is a count of cycles, and 3780 cycles are 3.15 us
at 833 ps against the 5 us of the slot.

Crossings and resets. The crossings keep one core period, now 833 ps, with
the hold check void (section Corners and OCV). The APB side's timing is
unchanged, and the handshake takes the same number of core cycles, so its
latency in time shrinks. The minimum ``core_rst_n`` of 64 periods is
53.3 ns at 833 ps, above the floor of 50 ns and the 41.7 ns that the
crossing needs at that period.

Clock-gate enables. A clock gate's enable must settle before the gate's own
clock edge, which comes earlier than the registers behind the gate by the
gate itself and the subtree below it, about 70 to 100 ps at SS. An RTL
gate's enable is a valid register of the same tree. A gate that synthesis
inserts takes a register's load condition, which is logic, so such an
enable has the period less those 70 to 100 ps, the uncertainty and the
gate's setup, and sign-off times every enable as a gating check.

Power. The planned figures of the macros (15.8 mW a lane, section Power)
stay as they are, and the rest of the power scales with the clock. At the
release 1.2 lane's 9.2 mW outside them, that gives about 26.2 mW a lane and
about 168 mW for the top, against the bounds of 28.3 and 181.0 mW, which
are release 1.2's figures scaled by 1200/1060. Sign-off of the routed fast
designs reads 25.69 and 166.72 mW (clean run clean-11).

Hold at FF. The heavier wires of the updated kit add delay to data and
clock wires alike. Hold between registers depends on the part of the clock
paths that is not shared, and the OCV on it, so it grows with the depth of
the tree below the point where two registers' clocks part.

Clock tree of the top
~~~~~~~~~~~~~~~~~~~~~

``core_clk`` enters at the west end of the strip, a trunk of repeaters takes
it to the middle, and the tree builder balances the strip's registers and
the six lane pins from there. The top delivers each lane's clock pin early
by the lane's insertion delay from its timing view, so that the lane's
registers meet the mean arrival of the top's own registers.

The tree builder takes the lanes' insertion delay from their SS views, so
the lanes' registers meet the top's mean at SS. In the trial at 833 ps the
top's mean register arrival was 603.3 ps at SS and 354.5 ps at FF, on a
tree of up to 14 levels. The lanes' registers were within 9 ps of that mean
at SS, but 20 to 32 ps behind it at FF, since the lane's own tree shrinks
less from SS to FF (221.3 to 146.4 ps, to 66%) than the top's (to 59%).
Paths from the top into a lane therefore need about 77 ps of data path for
hold at FF, which a registered hop of about 88 ps at FF mostly has.

The OCV on every register path, and on port paths the OCV of the whole
tree, grows with the insertion delay. The fast top's tree aims at no more
than the depth that its floorplan sets: the trunk from the west pin to the
middle of the strip (about 230 ps at SS) and a balanced tree over the
317 um either side, about 600 ps at SS in all, close to release 1.2's
555.7 ps. The port budgets above take the OCV of that depth. A shorter tree
would need a tree of fixed branches built by hand from the middle of the
strip, which the tree builder's own clusters and sizes did not give (the
speed grade record, section Clock arrival and insertion delay).

Scan chains in tree order
~~~~~~~~~~~~~~~~~~~~~~~~~

In the fast grade the chains of both levels are put in the order of the
clock tree right after the tree is built. Each chain keeps its flops, its
first flop, its last flop and its ports. Its other flops are taken in the
order in which a walk of the tree from its root meets them, branches from
west to east and the flops of one leaf from the nearest on, so that
consecutive flops mostly share their leaf net and their shift paths share
all but the last wire of their clock path. The walk passes every buffer,
inverter and clock gate to the registers behind it. Each chain keeps its
last flop, so no chain ends on the first stage of a synchronizer. In the
trial, shift paths
between flops on different branches took 4,864 of the top's 7,903 hold
buffers. The chains still shift every flop, which the scan shift test
checks on the routed netlists of both levels.

Checks of each grade
~~~~~~~~~~~~~~~~~~~~

Sign-off checks each fast design with its own configuration: setup at SS
and hold at SS, TT and FF in both modes, and every other check of the base.
The project's own checks run on the routed fast designs as on the base
(``make signoff-checks-fast``): scan shift through every chain of both
levels, the four-state reset, lane utilization, flat timing of the top with
its six fast lanes, the SLVT share, and no withdrawn cell in any netlist of
the grade.
