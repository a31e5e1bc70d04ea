.. ============================================================================
.. interface.rst  Ports, registers and control-port ordering
.. ============================================================================

======================
Crediton-TCM Interface
======================

1 Design
========

Crediton-TCM has four valid/ready streams on ``core_clk``, an APB3 control
port on ``apb_clk``, two asynchronous active-low resets and a scan test port.
The FFT and IFFT buses and the two framer buses carry whole symbols of 512
tone pairs. The word layouts, the bit counts of a pair and the memory word
layouts are those of the Crediton-TCM Specification, sections 2 and 3.

Each output is driven directly by a flop, and no input reaches an output in
the same cycle. Data and ``last`` inputs go directly into a flop. The valid,
ready and APB inputs pass a few gates before they reach the flops and clock
gate enables of their port logic.

2 Ports
=======

2.1 Stream ports
----------------

The stream ports are listed below. The delays are those of the functional
SDC, as maximum and minimum input or output delay against the mean arrival
of the port's clock at the block's registers. The column "In reset" gives
the value from the fifth ``core_clk`` edge after ``core_rst_n`` falls to the
release (section 3.6).

.. table:: Stream ports

   ================  ====  =====  ============  =============  ===========
   Port              Dir   Width  Clock         In reset       Delay, ns
   ================  ====  =====  ============  =============  ===========
   ``fft_data``      in    56     ``core_clk``  ignored        3.4 / 0.0
   ``fft_last``      in    1      ``core_clk``  ignored        3.4 / 0.0
   ``fft_valid``     in    1      ``core_clk``  ignored        3.4 / 0.0
   ``fft_ready``     out   1      ``core_clk``  low            3.4 / 0.0
   ``ifft_data``     out   48     ``core_clk``  zero           3.4 / 0.0
   ``ifft_last``     out   1      ``core_clk``  low            3.4 / 0.0
   ``ifft_valid``    out   1      ``core_clk``  low            3.4 / 0.0
   ``ifft_ready``    in    1      ``core_clk``  ignored        3.4 / 0.0
   ``frm_tx_data``   in    32     ``core_clk``  ignored        4.3 / 0.0
   ``frm_tx_last``   in    1      ``core_clk``  ignored        4.3 / 0.0
   ``frm_tx_valid``  in    1      ``core_clk``  ignored        4.3 / 0.0
   ``frm_tx_ready``  out   1      ``core_clk``  low            4.3 / 0.0
   ``frm_rx_data``   out   32     ``core_clk``  zero           4.3 / 0.0
   ``frm_rx_last``   out   1      ``core_clk``  low            4.3 / 0.0
   ``frm_rx_valid``  out   1      ``core_clk``  low            4.3 / 0.0
   ``frm_rx_ready``  in    1      ``core_clk``  ignored        4.3 / 0.0
   ================  ====  =====  ============  =============  ===========

2.2 Control port
----------------

The control port is listed below. Its outputs are reset by ``apb_rst_n``
only.

.. table:: Control port

   ================  ====  =====  ===========  ========  ===========
   Port              Dir   Width  Clock        In reset  Delay, ns
   ================  ====  =====  ===========  ========  ===========
   ``apb_paddr``     in    16     ``apb_clk``  ignored   9.0 / 0.0
   ``apb_psel``      in    1      ``apb_clk``  ignored   9.0 / 0.0
   ``apb_penable``   in    1      ``apb_clk``  ignored   9.0 / 0.0
   ``apb_pwrite``    in    1      ``apb_clk``  ignored   9.0 / 0.0
   ``apb_pwdata``    in    32     ``apb_clk``  ignored   9.0 / 0.0
   ``apb_prdata``    out   32     ``apb_clk``  zero      9.0 / 0.0
   ``apb_pready``    out   1      ``apb_clk``  low       9.0 / 0.0
   ``apb_pslverr``   out   1      ``apb_clk``  low       9.0 / 0.0
   ================  ====  =====  ===========  ========  ===========

2.3 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below. In shift mode each port
other than ``scan_en`` and ``test_mode`` has 10 ns of input or output delay
(a quarter of the 40 ns shift period) against the clock of its domain, and
both resets count as ports of their own domain.

.. table:: Clocks, resets and test ports

   ===================  ====  =====  ============  ============================
   Port                 Dir   Width  Clock         Functional timing
   ===================  ====  =====  ============  ============================
   ``core_clk``         in    1                    8.51 ns period
   ``apb_clk``          in    1                    20 ns period
   ``core_rst_n``       in    1      none          8.51 ns to its synchronizer
   ``apb_rst_n``        in    1      none          8.51 ns to its synchronizer
   ``test_mode``        in    1      static        held low
   ``scan_en``          in    1      static        held low
   ``scan_in[3:0]``     in    4      ``core_clk``  4.255 / 0.0 ns
   ``scan_in[7:4]``     in    4      ``apb_clk``   10.0 / 0.0 ns
   ``scan_out[3:0]``    out   4      ``core_clk``  4.255 / 0.0 ns
   ``scan_out[7:4]``    out   4      ``apb_clk``   10.0 / 0.0 ns
   ===================  ====  =====  ============  ============================

The resets are asynchronous and have no hold check. The SDC bounds each of
them with a maximum delay of one core period, counted without clock latency.
``scan_out`` is low in the RTL and is driven by the last flop of its chain
once the chains are stitched. In functional mode it follows that flop and
carries no meaning.

The SDC drives the inputs with ``sg13g2_buf_4`` and loads the FFT and IFFT
outputs with 10 fF and the other outputs with 20 fF (20 fF on all outputs in
shift mode).

3 Streams
=========

3.1 Transfers
-------------

A transfer takes place at a rising edge of ``core_clk`` at which valid and
ready are both high. The rules below hold for all four streams outside a core
reset.

* A ready output of the block does not depend on the valid input of the same
  cycle. A source can raise valid without waiting for ready.
* The block samples data and ``last`` only at a transfer and does not
  require a source to hold them while ready is low.
* The block can lower a ready output in any cycle, with or without a
  transfer.
* Once the block raises a valid output, valid, data and ``last`` stay
  unchanged until the transfer. Only a core reset withdraws them.
* A ready input of the block can change in any cycle and need not wait for
  valid.
* Idle cycles are allowed anywhere in a symbol and between symbols. A symbol
  can follow the previous one in the next cycle.

3.2 FFT input
-------------

The block numbers the pairs it accepts from 0 to 511, starting with the first
transfer after a core reset, and frames symbols by this count alone.
``fft_last`` is expected with pair 511 and nowhere else. A ``last`` flag on
any other pair, or a missing one on pair 511, sets ``RX_LAST_ERROR`` and
changes nothing else.

``fft_ready`` is low in the following cases:

* while the core logic is in reset, and afterwards until ``RX_EN`` is set,
* between symbols while ``RX_EN`` is 0 (``RX_EN`` is looked at only while
  no receive symbol is open, and a symbol in progress always completes),
* for one cycle when a control-port access to ``u_rxmap`` or ``u_feq`` has
  waited 64 cycles (section 6.3),
* when accepting the pair could overwrite a survivor word that the traceback
  or the re-slicer has not yet read, or could make a second traceback pass
  pending. This happens when the back end falls behind, because the framer
  holds ``frm_rx_ready`` low or because a control-port access to ``u_delay``
  took a cycle from the re-slicer while the FFT sent in every cycle.

In the metal revision every cycle with ``fft_valid`` high and ``fft_ready``
low sets ``RX_STALLED`` (section 5.2).

Once a pair is accepted, the front end does not stall. The ``u_feq`` word of a
pair is read in the cycle after its transfer and the ``u_rxmap`` word six
cycles after it. After pair 511 the whole symbol is decoded and delivered
without further input. Within a symbol the decoded bits of a pair can wait
for later pairs. The receive latency limit is given in the Crediton-TCM
Specification, section 6.2.

3.3 IFFT output
---------------

The pairs of a transmit symbol are sent in order, with ``ifft_last`` high on
pair 511.
Symbols follow each other without a gap while ``TX_EN`` stays set and the
framer keeps up. ``ifft_valid`` is low between pairs when framer words are
late, for one cycle when a control-port access to ``u_txmap`` has waited 64
cycles, and between symbols when ``TX_EN`` is 0.

A low ``ifft_ready`` stops only the output. No pair is issued while three
issued pairs wait to be sent, and each issued pair has a place in the output
register or in a two-entry queue behind it. No pipeline stage or map read
stops. The framer buffer then fills and ``frm_tx_ready`` falls.

3.4 Framer transmit input
-------------------------

The data bits of a symbol are taken from bit 0 of each word upwards, and the
number of bits per pair follows the transmit map (Crediton-TCM Specification,
section 3.2). The bits above the last data bit of a symbol's final word are
dropped, and the next symbol starts with the next word. The block frames
symbols by the map. ``frm_tx_last`` must be high on the word that holds the
final data bit of a symbol. A flag anywhere else, or a missing one, sets
``TX_LAST_ERROR`` and changes nothing else.

The block holds up to three words (the pin register and two words being
unpacked). ``frm_tx_ready`` is high when one of them is free and either a
transmit symbol is open or ``TX_EN`` is set.

The transmitter opens a symbol by reading the ``u_txmap`` word of its pair 0.
With ``TX_EN`` set it does so as soon as the map reads of the previous symbol
are done, while up to three pairs of that symbol still wait to be issued,
and whether or not a framer word of the new symbol has arrived. ``TX_EN`` is sampled
only at this read. An open symbol always completes, and clearing ``TX_EN``
stops the transmitter only after the framer has delivered the words of the
open symbol. Words taken beyond the end of the last symbol are kept for the
next one, and a core reset discards them.

3.5 Framer receive output
-------------------------

Each receive symbol is delivered as a stream of words with its data bits from
bit 0 upwards. The final word has ``frm_rx_last`` high and is padded with
zeros above the last data bit, and the next symbol starts on a new word.

A low ``frm_rx_ready`` stops the back end (traceback, re-slicer and packer).
``fft_ready`` falls before any survivor or delay-buffer word that the back
end still needs could be overwritten, and no data is lost at a framer
stall. The receive latency limit assumes ``frm_rx_ready`` high.

3.6 Streams around a core reset
-------------------------------

``core_rst_n`` passes a two-flop synchronizer, and the core logic enters reset
at the fifth ``core_clk`` edge after the fall (one edge later when the fall
meets the setup window of the first edge). The outcomes are listed below.

.. list-table:: Streams around a core reset
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Input transfer at the first to fifth edge after the fall
     - Taken by the port and discarded by the reset.
   * - Output transfer at the first to fifth edge after the fall
     - Part of a symbol that is not completed. The neighbour must drop the
       partial symbol.
   * - From the fifth edge until release
     - ``fft_ready`` and ``frm_tx_ready`` are low, ``ifft_valid`` and
       ``frm_rx_valid`` are low and the data and ``last`` outputs are zero.
       A valid output falls even while its ready input is low.
   * - Release
     - The core logic leaves reset at the third ``core_clk`` edge after
       ``core_rst_n`` rises. ``CONTROL`` is 0, so the ports stay idle until
       software sets the enables.
   * - First transfers after the release
     - The first FFT pair is pair 0 of a symbol and the first framer word
       starts a symbol.
   * - ``test_mode`` high
     - The reset pin acts directly, and the ports are idle one edge after
       the fall.
   * - APB reset
     - No effect on the streams.

4 Pin order
===========

The order of the north-edge groups is that of the FFT and framer
specifications, as written down for this block. Positions are fractions of
the edge length, counted on the north edge from its west end and on the west
edge from its north end. The pins of a group are spread evenly over its span
in the order given, and a bus runs bit by bit from bit 0. The east and south
edges carry no signal pins. The order is defined in ``constraints/pin_order.cfg``
and is given below.

.. list-table:: Pin order
   :header-rows: 1
   :widths: 10 12 8 70

   * - Edge
     - Span
     - Pins
     - Order
   * - north
     - 0.03 to 0.47
     - 110
     - ``fft_data[0]`` to ``fft_data[55]``, ``fft_last``, ``fft_valid``,
       ``fft_ready``, ``ifft_data[0]`` to ``ifft_data[47]``, ``ifft_last``,
       ``ifft_valid``, ``ifft_ready``
   * - north
     - 0.53 to 0.97
     - 70
     - ``frm_tx_data[0]`` to ``frm_tx_data[31]``, ``frm_tx_last``,
       ``frm_tx_valid``, ``frm_tx_ready``, ``frm_rx_data[0]`` to
       ``frm_rx_data[31]``, ``frm_rx_last``, ``frm_rx_valid``,
       ``frm_rx_ready``
   * - west
     - 0.33 to 0.67
     - 107
     - ``apb_paddr[0]`` to ``apb_paddr[15]``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[0]`` to
       ``apb_pwdata[31]``, ``apb_prdata[0]`` to ``apb_prdata[31]``,
       ``apb_pready``, ``apb_pslverr``, ``apb_clk``, ``apb_rst_n``,
       ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``

5 Control port
==============

5.1 Transfers
-------------

The control port is an APB3 slave with a 16-bit byte address and 32-bit
data. Address bits 1:0 are ignored, and each location is a whole word. A
transfer is taken in its setup phase, and ``apb_paddr``, ``apb_pwrite`` and
``apb_pwdata`` must stay stable until it completes. ``apb_pready`` is high for
one cycle, the completing cycle of the access phase. ``apb_pslverr`` and
``apb_prdata`` are valid in that cycle only, and ``apb_prdata`` is zero for
writes, for errors and between transfers.

``ID`` and addresses outside the map are answered on the APB side without a
wait state. All other accesses are passed to the core clock by a four-phase
request and acknowledge, and a new request waits until the acknowledge of
the previous one has returned to idle.

The wait states below were measured in a directed simulation of the RTL
(Verilator, with the kit's behavioural SRAM models) at 8.51 ns and 20 ns,
with 300 accesses of each kind at random clock phase, and agree with a
count of the synchronizer and pipeline stages in the RTL. "Isolated" accesses
start at least one idle cycle after the previous one, "back-to-back" accesses
start in the cycle after the previous one completes. Under traffic both
directions ran at one pair per cycle and the control port read one memory
back-to-back, 150 times. Because the simulation has no metastability, a
silicon synchronizer can add one more wait state.

.. table:: Control-port wait states, measured

   =========================================  ========  ============  ============
   Access                                     Isolated  Back-to-back  Traffic
   =========================================  ========  ============  ============
   ``ID``, read or write                      0         0             0
   outside the map                            0         0             0
   ``CONTROL``, ``STATUS``, ``SYMBOLS``       5         5 or 6        5 or 6
   ``u_txmap`` write                          5         5 or 6        32 or 33
   ``u_surv0`` write                          5         5 or 6        5 to 13
   other memory write                         5         5 or 6
   ``u_txmap`` read                           6         6 or 7        33 to 35
   ``u_rxmap`` read                           6         6 or 7        36 to 38
   ``u_feq`` read                             6         6 or 7        34 or 35
   ``u_delay`` read                           6         6 or 7        9 to 35
   ``u_surv0`` to ``u_surv3`` read            6         6 or 7        6 to 14
   =========================================  ========  ============  ============

Register writes and writes to ``u_rxmap``, ``u_feq`` and ``u_delay`` were not
measured under traffic.

A memory access is performed in the first cycle in which the datapath leaves
that memory idle, and the longest waits under traffic come from the bounded
wait of section 6.3.

5.2 Registers
-------------

The registers are listed below. ``CONTROL``, ``STATUS`` and ``SYMBOLS`` are
in the core domain and are reset by ``core_rst_n`` only. A write to a
read-only register or field completes without error and has no effect.

.. table:: Register map

   ========  ===========  ======  ===========  ===================================
   Address   Name         Access  Reset        Fields
   ========  ===========  ======  ===========  ===================================
   0x0000    ``ID``       R       constant     revision ID, listed below
   0x0004    ``CONTROL``  RW      0            bit 0 ``TX_EN``, bit 1 ``RX_EN``
   0x0008    ``STATUS``   R/W1C   0            see the next table
   0x000C    ``SYMBOLS``  R       0            15:0 transmit, 31:16 receive
   ========  ===========  ======  ===========  ===================================

Unlisted bits read as zero. ``TX_EN`` is sampled when the transmitter opens a
symbol (section 3.4) and ``RX_EN`` while no receive symbol is open (section
3.2). ``SYMBOLS`` counts, modulo 2^16, the IFFT transfers with ``ifft_last``
high and the framer receive transfers with ``frm_rx_last`` high.

``ID`` holds 0x5443_4D and the number of the revision in its low byte. The
values are listed below.

.. table:: Revision IDs

   ======================  ============
   Revision                ``ID``
   ======================  ============
   base                    0x5443_4D01
   tone erasure            0x5443_4D02
   metal                   0x5443_4D03
   ======================  ============

The ``STATUS`` fields are listed below. A sticky bit that is set in the same
cycle as its clearing write stays set.

.. table:: STATUS fields

   =====  =====================  ======  ================================================
   Bit    Name                   Access  Set when
   =====  =====================  ======  ================================================
   0      ``TX_MAP_INVALID``     W1C     the transmit path replaced a load
   1      ``RX_MAP_INVALID``     W1C     the receive path replaced a load
   2      ``TX_LAST_ERROR``      W1C     ``frm_tx_last`` disagreed with the map
   3      ``RX_LAST_ERROR``      W1C     ``fft_last`` was not high on pair 511 only
   4      ``RX_STALLED``         W1C     ``fft_valid`` was high with ``fft_ready`` low,
                                         metal revision only
   8      ``TX_BUSY``            R       from the map read of pair 0 to the IFFT
                                         transfer of pair 511 of a symbol
   9      ``RX_BUSY``            R       from the FFT transfer of pair 0 to that of
                                         pair 511 of a symbol
   =====  =====================  ======  ================================================

While ``TX_EN`` stays set, ``TX_BUSY`` stays high between symbols, because the
next symbol is opened before the previous one is issued. Load replacement is
defined in the Crediton-TCM Specification, section 3.1, and ``RX_STALLED`` in
its section 14. Bit 4 reads as zero in the base and tone-erasure revisions.

5.3 Memory windows
------------------

All memories are readable and writable through the windows below. The
contents are undefined after power-up and are kept through either reset.
A 64-bit word takes two locations, the lower half at the lower address, and a
write to one half leaves the other unchanged. A ``u_delay`` word takes two
locations as well, and the upper location holds bits 47:32 of the word in
its bits 15:0. Its bits 31:16 read as zero and are not written. The word
layouts are those of the Crediton-TCM Specification, section 2.2.

.. table:: Memory windows

   ===============  ============  ======  ======================
   Addresses        Memory        Bits    Word
   ===============  ============  ======  ======================
   0x1000-0x17FC    ``u_txmap``   32      ``(a - 0x1000) / 4``
   0x2000-0x27FC    ``u_rxmap``   32      ``(a - 0x2000) / 4``
   0x4000-0x4FFC    ``u_feq``     64      ``(a - 0x4000) / 8``
   0x6000-0x67FC    ``u_delay``   48      ``(a - 0x6000) / 8``
   0x8000-0x81FC    ``u_surv0``   64      ``(a - 0x8000) / 8``
   0x8200-0x83FC    ``u_surv1``   64      ``(a - 0x8200) / 8``
   0x8400-0x85FC    ``u_surv2``   64      ``(a - 0x8400) / 8``
   0x8600-0x87FC    ``u_surv3``   64      ``(a - 0x8600) / 8``
   ===============  ============  ======  ======================

An address outside the registers and these windows completes with
``apb_pslverr`` and has no effect.

Each tone-map word holds one spare bit per tone, which every revision stores
and returns on a read. Their meaning is given below. The metal revision
uses them as the tone-erasure revision does, and the erasure rule is that of
the Crediton-TCM Specification, section 13.

.. table:: Tone-map spare bits

   ===========  ====  ================  ====================================
   Memory       Bit   Base revision     Tone-erasure revision
   ===========  ====  ================  ====================================
   ``u_rxmap``  15    ignored           1 erases tone ``2p`` of word ``p``
   ``u_rxmap``  31    ignored           1 erases tone ``2p+1`` of word ``p``
   ``u_txmap``  15    ignored           ignored
   ``u_txmap``  31    ignored           ignored
   ===========  ====  ================  ====================================

6 Ordering
==========

6.1 Memory accesses
-------------------

The datapath has priority at each memory. A control-port access is granted
only in a cycle in which the datapath leaves that memory idle. A control-port
write granted in core cycle ``g`` reaches the macro at the end of cycle
``g+1``, and a control-port read granted in cycle ``g`` samples the word at
that same edge. The outcomes where the two kinds of request meet are given
below.

.. list-table:: Control port and datapath at one memory
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Control-port write and datapath read of the same word
     - A datapath read issued after the grant returns the new word, and one
       issued before it the old word. Hence a datapath read issued after the
       APB transfer completes returns the new word. For a read issued during
       the transfer the order is free. A word is read whole, and old and new
       fields are not mixed within one word.
   * - Write to the tone map of the pair being read
     - The pair uses either the whole old or the whole new word. The
       ``u_txmap`` word of a pair can be read while up to three earlier pairs
       still wait to be issued, and long before its IFFT transfer when
       framer words are late. The ``u_rxmap`` word is read six cycles after the
       pair's FFT transfer, and its loads travel with the pair. The branch
       metrics and the re-slicer therefore use the same loads. In the
       tone-erasure and metal revisions the erasure flags travel with the
       loads.
   * - Write to a ``u_feq`` word during reception
     - The two halves are written by two transfers, and each holds the
       coefficient of one tone. A pair read between them uses the new
       coefficient for one tone and the old one for the other.
   * - Control-port read and datapath write (survivor banks, delay buffer)
     - The read returns the word as it stands at the grant, with all
       datapath writes issued before the grant cycle and none after it. Seen
       from the APB port the order is free. The two halves of a word are read
       by separate transfers and can come from different datapath writes.
   * - Control-port write to a survivor bank or the delay buffer during
       reception
     - The write lands in an idle cycle, and the datapath can overwrite it or
       decode from it. The decoded bits of the symbols in flight are then
       undefined. These memories must be written only while ``RX_EN`` is
       0, ``RX_BUSY`` is 0 and the final framer word of the last symbol has
       been transferred.
   * - Control-port read granted while the datapath behind the memory is
       stalled
     - Each datapath read is captured by its own register in the cycle after
       the macro returns it, whatever the stall, and control-port reads are
       captured by a separate register. The datapath keeps the word it asked
       for and the control port receives its own word.

6.2 Registers
-------------

The outcomes where a register write meets the datapath are given below.

.. list-table:: Register writes and the datapath
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``CONTROL`` write near a symbol boundary
     - A write that completes on the APB port before the boundary's sampling
       point (sections 3.2 and 3.4) applies at that boundary, and one that
       starts after it applies at the next. For a transfer that spans the
       sampling point the order is free.
   * - ``STATUS`` clearing write and a new event in the same cycle
     - The bit stays set.
   * - ``STATUS`` or ``SYMBOLS`` read during traffic
     - The value is sampled in the core cycle of the grant.

6.3 Bounded wait
----------------

When a control-port access to a memory has waited 64 core cycles, the
datapath client of that memory is held for one cycle, and the freed slot
reaches the memory a fixed number of cycles after the 64th waiting cycle.
The holds are listed below, with the cycle of the grant counted from the
64th waiting cycle.

.. table:: Holds of the bounded wait

   =================  =============================================  ==========
   Memory             Hold seen at the ports                         Grant
   =================  =============================================  ==========
   ``u_txmap``        pair issue held for one cycle, a one-cycle     +1
                      gap at the IFFT port when its queue is empty
   ``u_feq``          ``fft_ready`` low for one cycle                +3
   ``u_rxmap``        ``fft_ready`` low for one cycle                +8
   ``u_delay``        re-slicer read held on the next odd cycle,     +1 or +2
                      the back end loses one cycle
   survivor banks     none
   =================  =============================================  ==========

The survivor banks have no hold because the bank schedule leaves each bank
idle cycles in each block time of 32 cycles. Each hold costs its datapath
client one cycle, and two holds of one memory are more than 64 cycles apart.

6.4 Resets
----------

The APB side keeps a copy of the core's reset state through a two-flop
synchronizer, which lags the core by up to three ``apb_clk`` cycles. The
outcomes of accesses around either reset are listed below. Wait states are
measured as in section 5.1.

.. list-table:: Control-port accesses around resets
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``ID`` or an address outside the map while the core is in reset
     - Answered as at any other time, without a wait state.
   * - Core register or memory, started while the copy is set
     - Held while the copy is set. If the copy is still set in the fourth
       held cycle, the access completes with ``apb_pslverr`` after four wait
       states and has no effect. Otherwise it runs normally.
   * - Access passed to the core before its reset
     - Decided by what the APB side sees first. If it sees the acknowledge,
       the access completes normally. If it sees the copy of the reset, the
       access completes with ``apb_pslverr``, and a write among these may
       have landed.
   * - Access in the first APB cycle after ``core_rst_n`` rises
     - Held until the copy clears, then completes normally (5 to 7 wait
       states measured for a ``CONTROL`` read).
   * - Transfer in progress when ``apb_rst_n`` falls
     - ``apb_pready`` stays low. The core completes a request that it has
       already granted and drops one that it has not, and a write among them
       may have landed. The master is expected to be reset with the port.
   * - Master outside the APB reset that keeps its transfer
     - The transfer is taken again in its access phase once the APB logic
       leaves reset, and completes normally. A write is then performed again
       with the same data.
   * - Access in the first APB cycle after ``apb_rst_n`` rises
     - The APB logic leaves reset at the second ``apb_clk`` edge after the
       rise. The transfer is taken in its access phase and completes
       normally (6 wait states measured for a ``CONTROL`` read). An ``ID``
       or outside-the-map access then takes one wait state.
   * - Register values
     - A core reset clears ``CONTROL``, ``STATUS`` and ``SYMBOLS``. An APB
       reset leaves them, and the core keeps running.
