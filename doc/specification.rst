.. ============================================================================
.. specification.rst  Crediton-TCM functional specification
.. ============================================================================

==================================
Crediton-TCM Specification
==================================

1 Design
========

Crediton-TCM is the trellis-coded DMT modem datapath of an LED-fiber access
transceiver. It is one flat block, ``crediton_tcm``, built on IHP SG13G2 with
eight single-port SRAM macros.

The transmit path takes data bits from the framer, codes each pair of tones
with a 16-state four-dimensional Wei trellis code, maps each tone to a QAM
point of 1 to 12 bits, scales it by a per-tone fine gain and hands the pair to
the IFFT. The receive path takes tone pairs from the FFT, equalizes each tone
with a complex frequency-domain equalizer (FEQ), forms 2D subset distances and
eight 4D subset metrics, runs a 16-state add-compare-select (ACS) array at one
trellis step per clock, traces back through four survivor banks and re-slices
delayed tones to recover the uncoded bits for the framer. An APB3 control port
on its own clock reaches every register and memory.

A symbol is 1,024 tones, which is 512 tone pairs and 512 trellis steps. Pair
``p`` (0 to 511) holds tone ``2p`` (the first tone, label ``v``, load ``x``)
and tone ``2p+1`` (the second tone, label ``w``, load ``y``). Both directions
move one pair per ``core_clk`` cycle, so a symbol takes 512 of the 587 cycles
available at 200k symbols/s.

The path-metric width ``METRIC_WIDTH`` (W below) is a parameter of the top
level. Every width from 8 to 12 decodes correctly. The value used is given in
the run record of the first synthesis.

2 Data formats
==============

2.1 Port words
--------------

Tones are signed two's complement. The first tone of a pair occupies the low
half of each bus.

.. table:: Port word layouts

   ===================  ==========  =================================
   Bus                  Bits        Field
   ===================  ==========  =================================
   ``fft_data``         13:0        tone ``2p``, I
   ``fft_data``         27:14       tone ``2p``, Q
   ``fft_data``         41:28       tone ``2p+1``, I
   ``fft_data``         55:42       tone ``2p+1``, Q
   ``ifft_data``        11:0        tone ``2p``, I
   ``ifft_data``        23:12       tone ``2p``, Q
   ``ifft_data``        35:24       tone ``2p+1``, I
   ``ifft_data``        47:36       tone ``2p+1``, Q
   ``frm_tx_data``      31:0        data bits, bit 0 first
   ``frm_rx_data``      31:0        data bits, bit 0 first
   ===================  ==========  =================================

``fft_last`` and ``ifft_last`` are high with pair 511 of a symbol.
``frm_tx_last`` and ``frm_rx_last`` are high with the final word of a symbol.
The data bits of a symbol are a continuous stream, taken from bit 0 of each
word upwards. The final word of a symbol is padded with zeros above the last
data bit, so every symbol starts on a word.

2.2 Memory words
----------------

The tone maps hold one pair per word. The transmit map uses the loads and
the gains. The receive map uses the loads, and its gain fields are free for
software.

.. table:: Tone-map word (``u_txmap``, ``u_rxmap``), word ``p``

   =======  ==================================
   Bits     Field
   =======  ==================================
   3:0      bit load of tone ``2p``
   14:4     fine gain of tone ``2p``, unsigned
   15       spare bit of tone ``2p``
   19:16    bit load of tone ``2p+1``
   30:20    fine gain of tone ``2p+1``, unsigned
   31       spare bit of tone ``2p+1``
   =======  ==================================

The base revision ignores the spare bits of both maps. In the tone-erasure
revision the spare bit of a receive-map tone erases that tone (section 13).

.. table:: FEQ word (``u_feq``), word ``p``, signed coefficients

   =======  ==============================
   Bits     Field
   =======  ==============================
   15:0     tone ``2p``, real part
   31:16    tone ``2p``, imaginary part
   47:32    tone ``2p+1``, real part
   63:48    tone ``2p+1``, imaginary part
   =======  ==============================

The delay buffer holds the 6-bit bins (section 5.2) of two pairs per word.
Word ``m`` holds pairs ``2m`` and ``2m+1`` of the symbol.

.. table:: Delay-buffer word (``u_delay``), word ``m``

   =======  ===================================
   Bits     Field
   =======  ===================================
   5:0      pair ``2m``, tone ``2p``, I bin
   11:6     pair ``2m``, tone ``2p``, Q bin
   17:12    pair ``2m``, tone ``2p+1``, I bin
   23:18    pair ``2m``, tone ``2p+1``, Q bin
   47:24    pair ``2m+1``, same layout
   =======  ===================================

Each survivor bank holds one block of 32 trellis steps. Step ``i`` of the
block (0 to 31) is step ``32b + i`` of the symbol for block ``b``, and block
``b`` of every symbol is held in bank ``b mod 4``.

.. table:: Survivor-bank words (``u_surv0`` to ``u_surv3``)

   ==========  =======  ===============================================
   Word        Bits     Field
   ==========  =======  ===============================================
   0 to 15     31:0     decisions of step ``2j`` (word ``j``)
   0 to 15     63:32    decisions of step ``2j+1``
   16 to 23    15:0     side data of step ``4m`` (word ``16+m``)
   16 to 23    31:16    side data of step ``4m+1``
   16 to 23    47:32    side data of step ``4m+2``
   16 to 23    63:48    side data of step ``4m+3``
   24 to 63    all      not used by the datapath
   ==========  =======  ===============================================

The decisions of one step hold two bits per state, the decision of state ``t``
in bits ``2t+1:2t``. The side data of one step holds the effective load ``x``
in bits 3:0, the effective load ``y`` in bits 7:4 and the eight subset choice
bits in bits 15:8, the choice bit of 4D subset ``k`` in bit ``8+k``.

3 Tone maps and bit counts
==========================

3.1 Effective loads
-------------------

A bit load of 1 to 12 is valid. Both directions replace an invalid load before
use, so that a transmitter and a receiver with the same map agree:

* a load of 0 is used as 1,
* a load of 13, 14 or 15 is used as 12,
* in pairs 510 and 511, which terminate the code, a pair whose effective loads
  are both 1 is used with ``y = 2``.

The replaced values are the effective loads. Each replacement sets the
direction's sticky ``MAP_INVALID`` status bit (section 8.2).

3.2 Data bits per pair
----------------------

A pair with effective loads ``x`` and ``y`` carries ``x + y`` coded bits. It
carries ``n = x + y - 1`` data bits in pairs 0 to 509 and ``n = x + y - 3`` in
pairs 510 and 511, whose two encoder inputs are used to terminate the code.
A symbol therefore carries between 510 and 11,772 data bits.

The data bits of a pair are taken from the stream in order and assigned to the
label bits as follows. ``u0`` is the encoder's parity bit and is never data.

1. ``u1`` is the next data bit, except in pairs 510 and 511 (section 4.2).
2. ``u2`` is the next data bit, except in pairs 510 and 511, and except when
   ``x = y = 1``, where ``u2 = u0``.
3. ``u3`` is the next data bit when ``x >= 2`` and ``y >= 2``. When ``x = 1``,
   ``u3 = u1``. When ``x >= 2`` and ``y = 1``, ``u3 = u0 ^ u1 ^ u2``.
4. Bit conversion gives the two coset bits of each tone:
   ``v0 = u3``, ``v1 = u1 ^ u3``, ``w0 = u2 ^ u3``,
   ``w1 = u0 ^ u1 ^ u2 ^ u3``.
5. The next ``x - 2`` data bits are ``v2`` to ``v(x-1)``, lowest first, and
   the next ``y - 2`` data bits are ``w2`` to ``w(y-1)``.

The rules of steps 2 and 3 make ``v1 = 0`` on a one-bit first tone and
``w1 = 0`` on a one-bit second tone. A one-bit tone therefore carries only its
bit 0, and the code still runs from every state.

4 Transmit path
===============

4.1 Trellis encoder
-------------------

The encoder is the Wei 16-state systematic feedback encoder with parity-check
polynomials ``h0 = 23``, ``h1 = 04`` and ``h2 = 16`` (octal). Its state
``s = (s3 s2 s1 s0)`` is 0 at the start of every symbol. For each pair:

.. code-block:: text

   u0  = s0
   s0' = s0 ^ s1 ^ u2
   s1' = s2 ^ u1 ^ u2
   s2' = s3 ^ u2
   s3' = s0

Every state is reachable from every other in two steps, and the predecessors
of a state ``t`` are the four states

.. code-block:: text

   s0 = t3,  s1 = t0 ^ t3 ^ u2,  s2 = t1 ^ u1 ^ u2,  s3 = t2 ^ u2

for the four values of ``(u1, u2)``.

4.2 Termination
---------------

The last two pairs drive the encoder back to state 0. Their inputs depend only
on the state at the start of the pair:

.. table:: Terminating inputs

   ======  =================  =============
   Pair    ``u1``             ``u2``
   ======  =================  =============
   510     ``s1 ^ s2``        ``s0 ^ s1``
   511     ``s2 ^ s3``        ``s3``
   ======  =================  =============

4.3 Constellation encoder
-------------------------

A tone with effective load ``b`` and label bits ``l(b-1)`` to ``l0`` (``v``
for the first tone, ``w`` for the second) is mapped to integers ``X`` and
``Y``:

* bit ``i`` of ``X`` is ``l(2i+1)`` and bit ``i`` of ``Y`` is ``l(2i)``, each
  read as a two's complement number of as many bits as it receives
  (``X`` gets ``floor(b/2)`` bits, ``Y`` gets ``ceil(b/2)``; an empty ``X`` is
  0);
* the point is ``(2X + 1, 2Y + 1)`` on the odd-integer grid.

So the two lowest label bits choose the 2D coset ``c = 2 l1 + l0``: ``l1`` is
the lowest bit of ``X`` and ``l0`` the lowest bit of ``Y``. Even loads give
square constellations and loads 1 and 3 give rectangles of 1 x 2 and 2 x 4
points.

For odd ``b = 2n + 1`` with ``n >= 2``, the ``2^n`` by ``2^(n+1)`` rectangle
is folded into a cross. Let ``q = 2^(n-2)``, ``bx = floor(X / q)``,
``by = floor(Y / q)`` and ``ox = X - q bx``, ``oy = Y - q by``. Blocks in the
top and bottom block rows (``by = 3`` or ``by = -4``) move to the side
columns:

.. code-block:: text

   bx' = 2  if bx is even,  -3 if bx is odd
   by' = (-2 if bx < 0 else 0) + (1 if by = 3 else 0)
   X   = q bx' + ox
   Y   = q by' + oy

All other points stay. The move keeps the lowest bit of ``X`` and ``Y``, so
the coset of every point is kept, and the result is the cross of side
``3 * 2^(n-1)`` points without its four corner blocks.

.. table:: Constellation ranges (largest coordinate on each axis)

   =====  =====  ======  ====  =====  =====  ======
   Load   Shape  X, Y    .     Load   Shape  X, Y
   =====  =====  ======  ====  =====  =====  ======
   1      rect   1 only  .     7      cross  11
   2      sq     1       .     8      sq     15
   3      rect   1, 3    .     9      cross  23
   4      sq     3       .     10     sq     31
   5      cross  5       .     11     cross  47
   6      sq     7       .     12     sq     63
   =====  =====  ======  ====  =====  =====  ======

For load 1 the only ``X`` coordinate is +1. For all other loads the range of
each axis is symmetric.

4.4 Fine gain
-------------

Each coordinate ``P`` (an odd integer up to 63 in magnitude) is scaled by the
tone's 11-bit unsigned gain ``g`` and rounded to the 12-bit IFFT word:

.. code-block:: text

   out = saturate12( (P * g + 4) >>> 3 )

where ``>>>`` is an arithmetic shift and ``saturate12`` limits to
[-2048, 2047]. A gain of 256 gives ``32 P``.

5 Receive path
==============

5.1 FEQ
-------

Each tone ``Y = (Yr, Yi)`` (14-bit) is multiplied by its coefficient
``C = (Cr, Ci)`` (16-bit) and rounded to 12 bits:

.. code-block:: text

   Pr = Yr * Cr - Yi * Ci
   Pi = Yr * Ci + Yi * Cr
   Zr = saturate12( (Pr + 2^15) >>> 16 )
   Zi = saturate12( (Pi + 2^15) >>> 16 )

``Z`` is in units of 1/16 of the constellation grid, so the point
``(2X + 1, 2Y + 1)`` is at ``Z = (16 (2X + 1), 16 (2Y + 1))``.

5.2 Bins and the axis slicer
----------------------------

For each axis of each tone the BMU forms the bin between neighbouring odd grid
values:

.. code-block:: text

   k = clip( (z + 16) >>> 5, -32, 31 )        (6-bit signed)

The bins are written to the delay buffer. The nearest point of a coset on one
axis follows from the bin alone, so the BMU and the re-slicer use one slicer.
For a bin ``k``, a wanted lowest integer bit ``beta`` and the axis range
``[lo, hi]`` of the tone's load (section 4.3):

.. code-block:: text

   p = 2k + 1   if bit 0 of k = beta,   else 2k - 1
   if p > hi:  p = hi   if bit 0 of (hi - 1)/2 = beta,  else hi - 2
   if p < lo:  p = lo   if bit 0 of (lo - 1)/2 = beta,  else lo + 2

The only empty class is ``beta = 1`` on the ``X`` axis of a one-bit tone,
where ``lo = hi = 1``.

5.3 Branch metrics
------------------

For each tone and each 2D coset ``c = 2 c1 + c0`` the BMU slices the ``X``
axis with ``beta = c1`` and the ``Y`` axis with ``beta = c0``, giving the point
``(px, py)``, and forms

.. code-block:: text

   ex = min( |zr - 16 px|, 63 )
   ey = min( |zi - 16 py|, 63 )
   d  = min( (ex^2 + ey^2) >> (14 - W),  M )
   M  = floor( (2^(W-1) - 1) / 3 )

where ``d = M`` for an empty coset. ``M`` is 42, 85, 170, 341 and 682 for W
from 8 to 12, and its scale puts it at about 10.7 squared grid units at every
width.

The 4D subset ``k = 4 u2 + 2 u1 + u0`` is the union of two products of 2D
cosets, chosen by ``u3``. With ``a = 2 u1`` and
``b = 2 (u0 ^ u1 ^ u2) + u2`` (the cosets for ``u3 = 0``):

.. code-block:: text

   s0     = dv[a] + dw[b]
   s1     = dv[3 - a] + dw[3 - b]
   choice = 1 if s1 < s0 else 0
   m[k]   = min( min(s0, s1), M )

``m[0]`` to ``m[7]`` are the branch metrics and ``choice`` is the subset
choice bit of subset ``k`` (its decoded ``u3``). In the tone-erasure
revision the distances of an erased tone are replaced before these sums
(section 13).

5.4 Add-compare-select
----------------------

The 16 path metrics are W-bit unsigned numbers that wrap modulo ``2^W``. A
metric ``a`` is less than ``b`` when bit ``W-1`` of ``(a - b) mod 2^W`` is
set. For each state ``t`` and each ``d = 2 u2 + u1`` the candidate is

.. code-block:: text

   c[d] = ( PM[pred(t, u1, u2)] + m[4 u2 + 2 u1 + t3] ) mod 2^W

Candidates 0 and 1 are compared, then 2 and 3, and then the two winners. At
each comparison the later candidate wins only if it is less, so ties go to the
lower ``d``. The winner's ``d`` is the 2-bit decision of ``t`` and its
candidate the new metric.

Before the first step of every symbol the metrics are taken as 0 for state 0
and ``M`` for all others. After that step every metric lies in ``[0, 2M]``,
and from the second step on every state is within ``2M`` of the best one,
because every state is reachable from it in two steps. Competing candidates
therefore differ by at most ``3M``, which is below ``2^(W-1)``, and the RTL
asserts this. A larger start value for the other states would break the bound
at the second step.

5.5 Traceback
-------------

Decisions are kept in blocks of 32 steps, block ``b`` of a symbol in bank
``b mod 4`` (section 2.2). One traceback pass reads one word (two steps) per
clock. From state ``t`` after step ``j`` with decision ``d``, the step's
inputs are ``u1 = d[0]`` and ``u2 = d[1]``, its parity bit is ``u0 = t3``, its
decoded subset is ``4 u2 + 2 u1 + u0``, and the state before it is
``pred(t, u1, u2)``.

.. table:: Traceback passes of one symbol

   =====================  =========================  ==================  ============
   Pass                   Starts                     Start state         Decodes
   =====================  =========================  ==================  ============
   ``P1`` to ``P14``      when block ``k`` is        best metric after   block ``k-1``
                          complete                   its last step
   ``P15``                when block 15 is complete  0                   block 14
   final                  32 clocks after ``P15``    0                   block 15
   =====================  =========================  ==================  ============

Pass ``Pk`` first traces back through block ``k`` without output (the merge)
and then through block ``k-1``, whose decoded subsets it writes into the
reversal buffer, newest first. The best metric is found over the metrics after
the block's last step by a tournament in index order (0 against 1, 2 against
3, and so on, then the winners), the higher index winning only if it is less.

The reversal buffer holds two blocks. Each block is handed to the re-slicer in
step order as soon as its decode is complete. A pass only writes an entry that
the re-slicer has already taken, and a pass that cannot start keeps its start
state until it can.

5.6 Re-slice and demap
----------------------

For each step in order the re-slicer takes the decoded subset
``(u0, u1, u2)``, the choice bit of that subset from the side data as ``u3``,
the effective loads from the side data and the four bins of the pair from the
delay buffer. Bit conversion (section 3.2, step 4) gives the cosets of both
tones, the axis slicer (section 5.2) gives each tone's point, and the inverse
of section 4.3 gives its label bits.

The inverse of the cross fold moves a point in a side column
(``bx' = 2`` or ``-3``) back to the top row if ``by'`` is odd and to the
bottom row if it is even, with ``bx = (-2 if by' < 0 else 0) + (0 if bx' = 2
else 1)``. A point in a corner block, which no transmitter sends, is first
moved two blocks towards the ``X`` axis (``by' = 2`` becomes 0 and
``by' = -3`` becomes -1).

The pair's data bits are then read out in the order of section 3.2 (the data
bits among ``u1``, ``u2`` and ``u3``, then ``v2`` upwards, then ``w2``
upwards) and packed into framer words.

6 Flow control and timing
=========================

6.1 Throughput
--------------

With every neighbour offering and accepting data in every cycle, each
direction moves one pair per cycle and a symbol starts every 512 cycles. The
transmit path holds at most three framer words ahead of the pair being
issued, and words that arrive beyond the end of a symbol are kept for the next
one. The receive path drops ``fft_ready`` only as stated in section 6.3.

6.2 Receive latency
-------------------

The receive latency of a pair is counted from the cycle in which the pair is
accepted on the FFT port to the cycle of the framer-port transfer that carries
its last data bit, with ``frm_rx_ready`` always high. It is at most 260
cycles with symbols arriving at the 587- and 588-cycle cadence of 200k
symbols/s and their 75 idle cycles anywhere in the symbol.

6.3 Receive back-pressure
-------------------------

The front end (FEQ, BMU, ACS, survivor writes) never stalls once a pair is
accepted. ``fft_ready`` is low

* while the receive logic is in reset or ``RX_EN`` is 0 at a symbol boundary,
* for one cycle when a control-port access to ``u_rxmap`` or ``u_feq`` has
  waited 64 cycles (section 8.4),
* for about two cycles after the re-slicer has been held for a control-port
  access to ``u_delay``, through the overwrite rule below,
* when accepting the pair could overwrite a survivor word that a pass or the
  re-slicer has not yet read, or could make a second traceback pass pending.

When the framer holds ``frm_rx_ready`` low the back end stops, and
``fft_ready`` falls before any of these overwrites could happen.

6.4 Transmit flow
-----------------

A pair is issued only when its data bits are held and the output stage has
room for it and for every pair already in the pipeline, so a stall on
``ifft_ready`` never stops a pipeline stage or an SRAM read.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

``core_clk`` (8.51 ns) runs the datapath, the memories and the core side of
the control port. ``apb_clk`` runs at 20 ns, with no phase relation to
``core_clk``, and runs only the APB interface and the APB halves of the
synchronizers. The two clocks are asynchronous. The rules of the Crediton-TCM
Interface are given for these two periods.

7.2 Resets
----------

``core_rst_n`` and ``apb_rst_n`` are active low and asynchronous at the pins.
Each must be held low for at least 200 ns, and at least 10 cycles of each
clock, with both clocks running. The two may be asserted alone or together.

``core_rst_n`` is sampled by a two-flop synchronizer. The SRAM enables are
forced low from the second ``core_clk`` edge after the synchronizer output
falls, and the rest of the core logic enters reset one edge later. On release
the core logic leaves reset on the third edge after ``core_rst_n`` rises and
the SRAM enables are freed with it. The SRAM address, data, mask, write-enable
and enable inputs are driven from flops without reset, the enable and the read
enable through one gate with the static ``scan_en``, so no SRAM pin changes
between clock edges. Memory contents
survive a core reset. A transfer accepted in the cycles between the fall of
``core_rst_n`` and the core logic entering reset is discarded.

``apb_rst_n`` is asserted asynchronously in the APB logic and released through
a two-flop synchronizer. The core keeps running during an APB reset.

While ``test_mode`` is high both synchronizers are bypassed and the reset pins
act directly.

7.3 Modes
---------

In ``func``, ``scan_en`` and ``test_mode`` are low. In ``shift`` both clocks
run at 40 ns from the tester, ``scan_en`` and ``test_mode`` are high and eight
scan chains shift, four in each clock domain. Clock gates take ``scan_en`` on
their test enable. ``scan_out`` is low in the RTL and driven once the chains
are stitched.

8 Control port
==============

8.1 Access
----------

The control port is an APB3 slave with a 16-bit byte address and 32-bit data.
Address bits 1:0 are ignored. ``ID`` and addresses outside the map complete
with no wait state (one just after an APB reset, Crediton-TCM Interface,
section 6.4), an address outside the map with ``apb_pslverr`` and no
effect. Every other access is passed to the core clock as a four-phase
request and acknowledge through two-flop synchronizers, with the address and
write data held in registers without reset until the acknowledge returns to
idle, and completes after several wait states. A write to a read-only
register or field completes without error and has no effect.

8.2 Registers
-------------

.. table:: Register map

   ========  ===========  ======  ======  ==================================
   Address   Name         Access  Reset   Fields
   ========  ===========  ======  ======  ==================================
   0x0000    ``ID``       R       const   revision ID, listed below
   0x0004    ``CONTROL``  RW      0       bit 0 ``TX_EN``, bit 1 ``RX_EN``
   0x0008    ``STATUS``   R/W1C   0       see below
   0x000C    ``SYMBOLS``  R       0       15:0 transmit, 31:16 receive
   ========  ===========  ======  ======  ==================================

``ID`` holds 0x5443_4D and the number of the revision in its low byte, so
that software can tell the revisions apart. The values are listed below.

.. table:: Revision IDs

   ================  ============  =========
   Revision          ``ID``        Section
   ================  ============  =========
   base              0x5443_4D01
   tone erasure      0x5443_4D02   13
   metal             0x5443_4D03   14
   ================  ============  =========

``CONTROL``, ``STATUS`` and ``SYMBOLS`` are in the core domain and are reset
by ``core_rst_n`` only. The enables are sampled at symbol boundaries, so a
symbol in progress always completes. ``SYMBOLS`` counts, modulo ``2^16``, the
symbols completed on the IFFT port and on the framer receive port.

.. table:: STATUS fields

   =====  =====================  ======  ==========================================
   Bit    Name                   Access  Set when
   =====  =====================  ======  ==========================================
   0      ``TX_MAP_INVALID``     W1C     the transmit path replaced a load
   1      ``RX_MAP_INVALID``     W1C     the receive path replaced a load
   2      ``TX_LAST_ERROR``      W1C     ``frm_tx_last`` disagreed with the map
   3      ``RX_LAST_ERROR``      W1C     ``fft_last`` was not high on pair 511 only
   4      ``RX_STALLED``         W1C     ``fft_valid`` was high with ``fft_ready``
                                         low, metal revision only (section 14)
   8      ``TX_BUSY``            R       a transmit symbol is in progress
   9      ``RX_BUSY``            R       a receive symbol is in progress
   =====  =====================  ======  ==========================================

The transmit path frames symbols by the map's bit counts and the receive path
by its own pair count, so a wrong ``last`` flag is only reported.

A transmit symbol is in progress from the tone-map read of its pair 0 to the
IFFT transfer of its pair 511. The transmitter reads the map up to three
pairs ahead of the pair it issues, also across a symbol boundary, and samples
``TX_EN`` at the read of pair 0, so ``TX_BUSY`` stays high between symbols and
while it waits for framer data as long as ``TX_EN`` is set. A receive symbol is in progress from the FFT transfer of its pair 0 to
that of its pair 511.

8.3 Memory windows
------------------

Every memory is readable and writable. A 64-bit or 48-bit word is reached as
two 32-bit locations, the lower half at the lower address, and a write to one
half leaves the other unchanged. The upper 16 bits of a delay-buffer location
read as zero and are not written.

.. table:: Memory windows

   ===============  ============  =========================
   Addresses        Memory        Word
   ===============  ============  =========================
   0x1000-0x17FC    ``u_txmap``   ``(a - 0x1000) / 4``
   0x2000-0x27FC    ``u_rxmap``   ``(a - 0x2000) / 4``
   0x4000-0x4FFC    ``u_feq``     ``(a - 0x4000) / 8``
   0x6000-0x67FC    ``u_delay``   ``(a - 0x6000) / 8``
   0x8000-0x81FC    ``u_surv0``   ``(a - 0x8000) / 8``
   0x8200-0x83FC    ``u_surv1``   ``(a - 0x8200) / 8``
   0x8400-0x85FC    ``u_surv2``   ``(a - 0x8400) / 8``
   0x8600-0x87FC    ``u_surv3``   ``(a - 0x8600) / 8``
   ===============  ============  =========================

8.4 Arbitration
---------------

The datapath has priority at every memory. A control-port access to a memory
is performed in the first cycle in which the datapath does not use that
memory. If it has waited 64 cycles, the datapath client is held for one cycle
(``fft_ready`` for ``u_rxmap`` and ``u_feq``, the pair issue for ``u_txmap``
and the re-slicer for ``u_delay``), so every access completes. The survivor
banks have idle cycles in every block time. Each datapath read is captured by
its own register in the cycle after the SRAM returns it, and control-port
reads by a separate register, so a control-port read never replaces data that
the datapath has asked for.

A control-port write takes effect for every datapath read issued after the
access completes on the APB port.

8.5 Accesses around resets
--------------------------

The APB side keeps a copy of the core's reset state through a two-flop
synchronizer, which lags the core by up to three ``apb_clk`` cycles. While the
copy is set an access to a core register or memory is held for four
``apb_clk`` cycles. If the copy is still set then, the access completes with
``apb_pslverr`` and has no effect. Otherwise it is run normally, so an access
in the first cycle after a core reset completes normally. An access already
passed to the core when its reset begins completes with ``apb_pslverr``
unless its acknowledge reaches the APB side before the copy is set, in which
case it completes normally. A write among them may have landed.

When ``apb_rst_n`` falls during an access, the core completes a request that it
has already granted and drops one that it has not. The request never reaches
the core again, and a write among them may have landed.

9 Memories and timing
=====================

Each memory is reached through a wrapper that registers every SRAM input,
ties the BIST inputs inactive and ``A_DLY`` high. A request presented to the
wrapper in cycle ``n`` reaches the macro's pins at the end of cycle ``n``, the
macro acts on the edge that ends cycle ``n+1``, and read data is captured at
the end of cycle ``n+2``.

.. table:: Datapath accesses

   ============  =========================================  ==================
   Memory        Datapath accesses                          Idle for the port
   ============  =========================================  ==================
   ``u_txmap``   one read per transmit pair                 pair gaps
   ``u_rxmap``   one read per receive pair, at the BMU      pair gaps
   ``u_feq``     one read per receive pair, at the input    pair gaps
   ``u_delay``   one write per two pairs on even cycles,    gaps and stalls
                 one read per two steps on odd cycles
   ``u_surv*``   24 writes, 16 merge reads, 16 decode       8 or more a block
                 reads or 8 side-data reads per block time
   ============  =========================================  ==================

10 Floorplan
============

10.1 Outline
------------

The die is a rectangle of 1.25 : 1, wider than tall, and the core holds the
standard cells and the macros at 52% utilization at the floorplan. With the
cell area ``A_c`` of the synthesized netlist (ABC buffers removed), the macro
area ``A_m`` = 582,349 um2 and core margins of 12.00 um (25 sites) in x and
11.34 um (3 rows) in y, the die height ``h`` solves

.. code-block:: text

   (1.25 h - 24.00) (h - 22.68) = (A_c + A_m) / 0.52

and is rounded to whole rows and sites. At ``METRIC_WIDTH`` = 9,
``A_c`` = 455,585 um2 gives a core of 1582.56 x 1262.52 um and a die of
1606.56 x 1285.20 um (run 005), 51.95% used at the floorplan.

10.2 Macros
-----------

Every macro is placed unrotated (R0, pins south) or mirrored about x (MX,
pins north), because its pins lie on Metal2 along one long edge and its supply
pins run north to south on Metal4. Each faces its pins to the logic that uses
it.

.. table:: Macro placement

   ===========  ====================================================  =====
   Macro        Place                                                 Pins
   ===========  ====================================================  =====
   ``u_feq``    west end of the row 270 um below the north core edge  north
   ``u_txmap``  east end of the same row                              north
   ``u_delay``  south-west corner                                     north
   ``u_rxmap``  above ``u_delay`` across the 80 um tone channel       south
   ``u_surv0``  south-east, 40 um from the east core edge             north
   ``u_surv1``  112 um above ``u_surv0``                              south
   ``u_surv2``  on ``u_surv1``, back to back                          north
   ``u_surv3``  112 um above ``u_surv2``                              south
   ===========  ====================================================  =====

The survivor banks form one column of two facing pairs, each pair around its
own channel of 112 um that is open at both ends. The column is about 488 um
tall. The channels were first sized at 65 um. At placement the global router
found the lower channel's nets crossing the banks, where the macros leave no
Metal4 capacity, and 80 um channels cut that overflow by 40%. With 80 um
channels and ``u_delay`` above ``u_rxmap``, the passage between the east end
of ``u_delay`` and the column was 162 um wide at the west mouth of the upper
channel, and the detailed router stalled at about 400 markers at the corner
of ``u_surv2`` there. The wider ``u_delay`` now lies below ``u_rxmap``, which
widens that passage to 342 um, and the channels became 96 um. Once the
global router was given no capacity over the macros and the last global
route had to end without overflow (run 009), 96 um channels overflowed by 22
at the upper channel's west mouth, where all nets into the channel run on
the two horizontal layers, and the channels are now 112 um.

Rows stop 6 um short of a macro's pin edge and a hard blockage keeps cells
10 um from its other edges. The north strip of 270 um holds the FEQ datapath
under the FFT pins and the transmit datapath and packer under the framer pins.
It was first sized at 190 um, where the FEQ datapath spilled south of
``u_feq`` and its adder nets had to run round the macro's east end.

Macro inputs that are tied off (BIST pins, unused masks) share one tie cell
among four neighbouring pins, so the tie cells stay at the pin edge.
The BMU, the ACS array and the re-slicer sit between the tone channel and the
survivor column, facing the channels' west mouths.

10.3 Pins
---------

The four wide buses are on the north edge on Metal4, the FFT and IFFT buses
on its west half and the framer buses on its east half, each in the
neighbour's pin order. APB, clocks, resets and scan are on the west edge on
Metal3. The order is kept in ``constraints/pin_order.cfg`` and given in the
Crediton-TCM Interface, section 4.

11 Clocking
===========

11.1 Clocks and gates
---------------------

``core_clk`` and ``apb_clk`` each have their own tree, entered on the west
edge. Clock gates (``sg13g2_slgcp_1`` behind ``clock_gate``) cut the clock to
register groups loaded only on a valid, among them the FEQ and BMU pipeline
stages and the SRAM input registers, and take ``scan_en`` on their test
enable so that gated flops shift. The kit's fanout limit of 8 binds every
clock net.

SRAM outputs are late (6.4 to 6.6 ns clock-to-output at the slow corner for
the 512-word macros and 5.2 to 5.4 ns for the others), and their inputs need
0.8 to 1.05 ns of hold at the slow corner. The SRAM clock pins are therefore
clocked up to about 0.6 ns ahead of their neighbouring flops at the slow
corner and never after them. The read paths gain the same time, and the rest
of the hold is met with delay cells at the pin edges, for which room is left
along every pin edge.

The tone-erasure revision adds six flops to the BMU stages, so the base tree
leaves a free sink on the gated leaves of those stages near the tone channel.

11.2 Clock tree plan
--------------------

This plan sets the ``core_clk`` tree of release 1.2. It is derived from the
power of release 1.1 by group (section 12.2) and from the floorplan
(section 10). Release 1.1's tree was the builder's H-tree with ``sg13g2_buf_16``
at every trunk branch, ``sg13g2_buf_8`` at every leaf and a repeater every
100 um, and it grew through repairs: SRAM tap buffers, 39 cloned gates,
fanout splits and clock-pin buffers in the ECO stage. It had 1,344 buffers
in 17 levels for 3,768 sinks, and 768 of them were ``sg13g2_buf_16``.

Regions. The floorplan gives the tree five regions, joined by the central
band between the survivor column (top edge y = 499 um) and the macro row of
``u_feq`` and ``u_txmap`` (bottom edge y = 813 um), which holds no macro:

.. table:: Clock regions
   :widths: 22 40 38

   ===================  =======================================  ==============================
   Region               Place                                    Reached from the band
   ===================  =======================================  ==============================
   central band         x 12 to 1595, y 499 to 813               the trunk runs along it
   north strip          y 1004 to 1273, the full width           through the gap between
                                                                 ``u_feq`` and ``u_txmap``
                                                                 (x 796 to 1178)
   tone channel, west   around ``u_delay`` and ``u_rxmap``,      south, west of the survivor
                        x 12 to 770                              column
   survivor channels    the two 112 um channels and the strip    from their west mouths
                        east of the column                       (x 770)
   pin edges            the first rows past each macro's 6 um    leaves of the region's logic
                        pin-edge gap
   ===================  =======================================  ==============================

Trunk and levels. ``core_clk`` enters on the west edge at y = 503.5 um, in
the central band. The tree builder works on the macros and hard blockages
as obstructions, so no clock buffer stands over a macro, and its trunk and
branches run in the band and the gap to reach each region from its open
side. Trunk, branch and root buffers are ``sg13g2_buf_8`` with a repeater
at most every 200 um of clock wire; leaf buffers are ``sg13g2_buf_4``. A
leaf drives at most 7 sinks within 60 um, so that every leaf keeps one free
sink under the fanout limit of 8. The six tone-erasure flops each join a
different leaf of the BMU stages' gated trees near the tone channel, and
the free-sink check counts those leaves on the base layout. The clock gates
are sinks of the top tree, held at the median of their own sinks while the
trees are built. A gate whose sinks lie on both sides of a macro is cloned
for each group that lies apart. Two sinks are in one group when they lie
within 150 um and the straight line between them crosses no macro. Because
such chains can still link a group round a macro's end, a group is split
again where the straight line from a sink to the group's central sink (the
sink nearest the median) crosses a macro. The ungated tree and each gated
tree are then balanced by the builder's delay buffers.

Expected tree, from a trial of these settings on release 1.1's placement
(run 014, placement parasitics): 1,049 buffers and 106 gates in 15 levels,
``sg13g2_buf_8`` in the trunk and branches, ``sg13g2_buf_4`` at the leaves,
about 129 mm of clock wire, register arrivals from 2.17 to 2.70 ns at the
slow corner (mean 2.48 ns), and 5.1 mW of clock power at the workload
against 7.8 mW for release 1.1's settings on the same placement. That tree
misses the skew target by 0.13 ns and the latency target by 0.28 ns before
routing, and release 1.1's skew grew by 0.28 ns from the tree to the final
layout. The spread lies between the trees of different gates (each gated
tree spreads by less than 0.03 ns), and the latency has a floor in the
clock path from the west-edge root to the north strip through the gap
(about 2,300 um, at least 12 ``sg13g2_buf_8`` stages). Three settings of
the builder were tried for the spread, with the results in the run record
of run 014; a target that they miss stands in ``signoff/pending`` with its
figure. On the routed layout of run 014's trial the clock network read
6.10 mW at the workload, and the register arrivals spread from 2.30 to
3.48 ns at the slow corner (mean 2.72 ns). On release 1.2's layout (run
015) it read 6.13 mW, and the arrivals spread from 2.30 to 3.60 ns (mean
2.74 ns).

SRAM taps. Each SRAM clock pin hangs on its own ``sg13g2_buf_8`` beside the
tree net whose slow arrival, with the buffer and the wire round the macros
to the pin, comes closest to 0.40 ns ahead of the earliest flop that the
macro's pins reach through any depth of logic, never less than 0.05 ns ahead
and never more than 0.55 ns. The search looks first within 200 um of wire
measured round the macros, and doubles the reach only where no nearer net
leads. The bound of 0.65 ns (the clock-tree check) is on the advance over
the earliest such flop. Later flops see more advance, which the SRAM input
setup paths pay; the sign-off times those paths and the read paths with 5%
OCV, so the advance is a placement target and not a timing margin. The taps
are placed with the tree and need no buffer after it, and the ECO stage
adds no clock buffer at a macro. The clock-tree check holds every SRAM
clock pin within 150 ps of slew.

Clock wires. Clock nets take the default rule on Metal2 to Metal5, like the
signal nets: a non-default rule stopped timing repair after the tree in an
earlier run (ODB-0445). Their estimate before routing is the kit's clock
wire model with the slow corner's 12% more capacitance.

Targets. On the final layout of each revision, measured by the project's
clock-tree check at the slow corner: the skew among register clock pins of
``core_clk`` (latest less earliest arrival) at most 0.40 ns; latency (mean
register arrival) at most 2.2 ns; the SRAM clock pins apart, with their
advance against the bound of 0.65 ns; clock pin slew within 150 ps at the
slow corner (the sign-off holds it at the typical corner, and the check
fails a clock pin over it at the fast corner); no clock cell over a macro
and no clock net whose straight line from driver to load crosses a macro.
The sign-off keeps every port register within 500 ps of the mean arrival at
every corner. The tree holds no bound of its own on them, so the functional
rounds of the ECO stage move a register on a timed port path that is
clocked more than 0.45 ns after its clock's mean at the slow corner: behind
a clock gate, to a clone of the gate beside it, clocked from a net of the
gate's own tree whose arrival lands it nearest the mean; on an ungated
branch, to a buffer fed from an earlier net of the same tree. The clock network's power at the workload is at most 6.7 mW
(a goal of the specification's limits). The total of 17.6 mW then needs
the clock network at 6.46 mW or less unless the data path gives more.

Scan shift. In the ``shift`` mode ``scan_en`` holds every gate open, so the
gated trees clock every flop. The scan links between flops of different
gated trees carry almost no logic and see the whole skew between the trees,
so hold is repaired in both modes after the tree, and again in the shift
round of the base flow's ECO stage on the routed layout.

12 Power
========

12.1 Grid
---------

Standard-cell rails on Metal1 (0.44 um) connect to TopMetal1 straps running
north to south (6 um wide every 75.6 um) and to TopMetal2 straps running east
to west (10 um wide every 90 um). Over each SRAM, Metal5 straps (2.5 um wide
every 12 um) cross the macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``) and join TopMetal1. The 12 um pitch is below the 18.9 um that
``VDDARRAY!`` spans on a 64-word macro. The grid is fed only at block pins on
the TopMetal2 strap ends at the east and west die edges, where the chip's ring
connects. The TopMetal2 straps of the two nets stand 35 um apart, above the
5 um that lines wider than 5 um must keep. The static drop on each rail must
stay within 3% at the workload's power.

12.2 Power at the workload
--------------------------

Power is read on the whole ``+test=workload`` run at the typical corner in
the ``func`` mode, from the final netlist with its extracted parasitics. The
goals are at most 17.6 mW in all and at most 6.7 mW in the clock network.
Release 1.1 read 19.52 mW, 8.38 mW of it in the clock network. By group
(``flow/power_groups.tcl`` on release 1.1's final layout, parasitics and
workload activity; a clock net's switching power is split between its wire
and its load pins by capacitance):

.. table:: Release 1.1 power by group, mW
   :widths: 40 12 12

   =====================================  =======  ======
   Group                                  Cells    mW
   =====================================  =======  ======
   clock buffers, internal                1,344    4.828
   clock wires, switching                 --       1.944
   clock cell input pins, switching       --       0.918
   register clock pins, switching         --       0.407
   clock gates, internal                  106      0.206
   SRAM clock taps and pins               8        0.074
   clock network                          --       8.376
   registers (internal and outputs)       3,851    4.938
   macros                                 8        3.876
   other data logic                       35,728   2.106
   hold buffers and delay cells           923      0.077
   all groups                             --       19.373
   =====================================  =======  ======

The groups sum to 19.37 mW, 0.15 mW below the sign-off's 19.52 mW, which
reads the ports and macros through views of its own; the clock network
agrees with the sign-off's 8.376 mW.

The clock buffers' internal power and the input pins that they load are 5.7
of the 8.38 mW, and most of it is in the ``sg13g2_buf_16`` branches and the
``sg13g2_buf_8`` leaves: this plan sizes the tree down (section 11.2). The
wires are 1.94 mW for 156 mm; the tree of section 11.2 shortens them by
repeaters and regions, not by layer.

The power is that of the workload as the testbench runs it, with its idle
and configuration cycles. The macros are enabled (``A_MEN``) in 5 to 12% of
its cycles. In sustained traffic the architecture accesses the tone maps,
the FEQ memory and the delay buffer about once a pair, and the macros alone
would then draw far more than the goal; that figure is not a goal of this
release and has not been computed from a power run.

Timing repair's power recovery downsizes cells on paths with slack, and
takes them to zero slack whatever margin it is given. The flow runs it after
the tree with the ``core_clk`` setup uncertainty raised by 0.30 ns, so that
no downsized path comes within 0.30 ns of the slow-corner setup limit. On
the trial's placement it resized 1,340 cells (0.4% of cell area) for
0.009 mW: the data logic's power is mostly in its wires.

Changes that were weighed and not taken:

- SRAM enables. The kit's model gives a macro's clock pin no energy with
  ``A_MEN`` low only when ``A_WEN`` and ``A_REN`` are low too, and 0.25 to
  2.6 units a cycle with either high, against 36 to 91 for an access. The
  wrappers hold ``A_REN`` high in most idle cycles of ``u_delay`` and the
  survivor banks (duty 0.95 to 0.97) and ``A_WEN`` high in most idle cycles
  of ``u_feq``, ``u_rxmap`` and ``u_txmap`` (duty 0.88). From those duties
  and the kit's idle energies, about 0.3 mW of the macros' 3.88 mW is idle
  energy that gating both enables with ``A_MEN`` in the wrappers would
  save. It is an estimate, not a power run, and the change lifts the RTL
  freeze, so it is kept for a release that needs it.
- Register clock gating in the RTL. The registers' 4.94 mW are mostly their
  clock-pin internal power. Gating more of the 584 ungated ``core_clk``
  registers would lift the RTL freeze and move the tone-erasure and metal
  patches, so the RTL stays frozen in this release.

13 Tone-erasure revision
========================

13.1 Erasure rule
-----------------

The tone-erasure revision differs from the base revision only in the BMU and
in the revision number in ``ID``. In
the receive map, bit 15 of word ``p`` erases tone ``2p`` and bit 31 erases tone
``2p+1``. The base revision ignores both bits, and the spare bits of the
transmit map are unused in both revisions.

For an erased tone, each 2D subset distance ``d[c]`` of section 5.3 is
replaced by 0 before the 4D sums, except in a coset that the tone's effective
load leaves empty, which keeps ``d = M``. The only empty cosets are ``c = 2``
and ``c = 3`` of a tone with effective load 1. The sums, the choice bits, the
saturation at ``M`` and everything after the BMU follow sections 5.3 to 5.6
unchanged. Keeping ``M`` in the empty cosets keeps the one-bit rules of
section 3.2 in force, so an erased one-bit tone cannot change the decoded
coset of its partner.

Erasure changes nothing else. The effective loads, ``RX_MAP_INVALID``, the
bins written to the delay buffer and the layout of the side data are those
of the base revision. The re-slicer treats an erased tone like any other, so
its label bits above the coset are still sliced from its own bins.

13.2 Metrics of a pair with erased tones
----------------------------------------

With ``a``, ``b``, ``s0`` and ``s1`` as in section 5.3, the rule gives the
branch metrics and choice bits below.

.. table:: Branch metrics of a pair with erased tones

   ==========  ====================  ==========================  ==========================
   Erased      Effective loads       ``m[k]``                    Choice bit of ``k``
   ==========  ====================  ==========================  ==========================
   ``2p``      ``x >= 2``            ``min(dw[b], dw[3-b], M)``  1 if ``dw[3-b] < dw[b]``
   ``2p+1``    ``y >= 2``            ``min(dv[a], dv[3-a], M)``  1 if ``dv[3-a] < dv[a]``
   both        ``x >= 2, y >= 2``    0                           0
   both        ``x = 1, y >= 2``     0                           ``u1``
   both        ``x >= 2, y = 1``     0                           ``u0 ^ u1 ^ u2``
   both        ``x = 1, y = 1``      0 if ``u2 = u0``, else M    ``u1`` if ``u2 = u0``,
                                                                 else 0
   ==========  ====================  ==========================  ==========================

``u0``, ``u1`` and ``u2`` are the bits of the subset ``k``. An erased tone of
load 1 whose partner is not erased contributes 0 to one product and ``M`` to
the other, so ``m[k]`` is the partner's distance in the product that the
one-bit rule allows.

With both tones of a pair erased, nothing decides ``u3``, and erasures in
consecutive pairs can let a wrong path through the trellis at no cost. Data
bits are therefore lost in such pairs even without noise. In the reference
model, noiseless symbols with at most one erased tone in every second pair
decode without error at every ``METRIC_WIDTH``.

13.3 Flags in the BMU pipeline
------------------------------

The receive-map word of a pair is read at the BMU input (section 9) and
captured with the pair's tones and loads. The two erasure flags of the word
then move with the pair through the BMU register stages below, bit 0 for tone
``2p`` and bit 1 for tone ``2p+1``, and are applied where the subset
distances enter the 4D sums.

.. table:: Erasure flags in the BMU stages

   ==================  ====================================  ====================
   Stage               Holds                                 Flags
   ==================  ====================================  ====================
   map                 tones, loads from the map word        ``map_erase``
   axis error          axis errors, effective loads          ``error_erase``
   subset distance     2D subset distances, effective loads  ``distance_erase``
   branch metric       branch metrics, side data to the ACS  applied at the input
   ==================  ====================================  ====================

Each stage register is loaded only in a cycle in which the stage before it
holds a pair, and the flag registers share the clock gate of their stage. A
gap in the FFT stream or a cycle with ``fft_ready`` low therefore holds every
flag with its own pair, and the flags of word ``p`` affect only the branch
metrics of step ``p``. No flag is kept from one pair to the next, so the last
pair of a symbol never affects the first pair of the next, and pairs 510 and
511 are erased like any other pair. The flag registers have no reset, so that
the change adds no loads to the reset tree. A core reset clears the stage
valids, and every pair loads its own flags at each stage before its branch
metrics use them.

The flags come from the same read as the loads. A control-port write to the
word of a pair that is being read gives that pair either the old loads and
flags or the new ones, never a mix. The revision adds no cycle of latency and
changes no port, register field or memory layout.

14 Metal revision
=================

14.1 Stall flag
---------------

The metal revision is the tone-erasure revision with one more sticky bit in
``STATUS``, ``RX_STALLED`` (bit 4). It records that the FFT source offered a
pair which the block could not take, whatever the cause of the low
``fft_ready`` (section 6.3). In the base and tone-erasure revisions bit 4
reads as zero.

``RX_STALLED`` is set at the end of every ``core_clk`` cycle in which
``fft_valid`` is high and ``fft_ready`` is low. A cycle with ``fft_valid``
low, or with both signals high, leaves it unchanged. A write with bit 4 set
clears it in the core cycle in which the write is granted, and a write with
bit 4 clear leaves it unchanged. If ``fft_valid`` is high and ``fft_ready`` is
low in that same cycle, the flag stays set. A read returns the flag as it
stands in the cycle of its grant, so it does not show a stall of that cycle.
A core reset clears the flag, and no stall sets it while the core logic is in
reset.

14.2 Implementation
-------------------

The flag is bit 4 of ``status_q`` in ``u_mem_arb``, beside the other sticky
bits, and takes ``fft_valid`` and ``fft_ready`` from the top-level ports. The
change adds one flop on the core reset and a few gates, and every port,
other register field and memory layout is that of the tone-erasure revision.
