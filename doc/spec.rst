Nontronite-PRM specification
============================

Function
--------

Notation
~~~~~~~~

A complex value has 16-bit two's complement I and Q parts. ``sat16(v)``
limits an integer to -32768 ... 32767. ``>>>`` is an arithmetic shift to
the right, which rounds towards minus infinity. Every operation is applied
to I and Q separately unless a complex product is written. ``k`` is the
resource element (RE) index in a symbol, 0 to 1199, from the lowest
subcarrier up; the DC subcarrier is not counted, so k = 599 is subcarrier -1
and k = 600 is subcarrier +1. The subcarrier number of k is

    n(k) = k - 600 for k < 600, and k - 599 for k >= 600.

A symbol's tags are ``symbol`` (0 to 13), ``subframe`` (0 to 9) and
``mbsfn``. A carrier's configuration is CELL_ID, MBSFN_ID, MODE, STEP0,
STEP1, GAIN0 and GAIN1 (see the interface document, section Registers).

Reserved positions
~~~~~~~~~~~~~~~~~~

Every k of a symbol has one class. With ``v_shift = CELL_ID mod 6``,
``sym`` and ``sf`` the tags, the first rule that applies gives the class:

1. MBSFN region: ``mbsfn = 1`` and ``sym >= 2``. The class is MBSFN RS if
   ``sym`` is 2 or 10 and k is even, or ``sym`` is 6 and k is odd; all other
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
