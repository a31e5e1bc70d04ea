.. ============================================================================
.. integration.rst  Notes for chip integration of the block
.. ============================================================================

===============================
Crediton-TCM Integration Notes
===============================

1 Design
========

Crediton-TCM is one flat hard block, ``crediton_tcm``, on IHP SG13G2. It holds
the whole modem datapath of the transceiver and eight single-port SRAM macros,
runs on two asynchronous clocks and is fed from the chip's supply ring at its
east and west edges. The FFT and IFFT neighbour abuts its north edge on the
west half, and the framer buses use the east half. The ports, transfer rules,
registers and access ordering are given in the Crediton-TCM Interface.

2 Clocks
========

Both clocks enter on the west edge and drive clock trees built inside the
block. Their periods and their setup and hold uncertainty are listed below.

.. table:: Clocks

   ============  ==========  ======  =======  =======  ===========================================
   Clock         Functional  Shift   Setup    Hold     Domain
   ============  ==========  ======  =======  =======  ===========================================
   ``core_clk``  8.51 ns     40 ns   0.25 ns  0.05 ns  datapath, memories, core side of the
                                                       control port
   ``apb_clk``   20 ns       40 ns   0.6 ns   0.05 ns  APB interface and the APB halves of the
                                                       synchronizers
   ============  ==========  ======  =======  =======  ===========================================

The two clocks are asynchronous and need no phase or frequency relation.
Every crossing passes a two-flop synchronizer, and the address and data of a
control-port access are held in registers until the handshake returns to
idle. The SDC bounds each crossing to one core period, counted without clock
latency, and checks no hold between the clocks. The control port has been
simulated at the periods above only.

Clock gating inside the block uses ``sg13g2_slgcp_1`` cells, whose test
enable is ``scan_en``. Timing uses a derate of 5% on cell and net delays for
on-chip variation.

3 Resets
========

The two resets are active low and can be asserted alone or together. Their
behaviour is listed below.

.. table:: Resets

   ==============  =====================================  ==================  ============================================
   Reset           Entry                                  Release             Clears
   ==============  =====================================  ==================  ============================================
   ``core_rst_n``  sampled, logic in reset at the fifth   third ``core_clk``  core logic, ``CONTROL``, ``STATUS``,
                   ``core_clk`` edge after the fall       edge after rise     ``SYMBOLS``, every stream in flight
   ``apb_rst_n``   asynchronous in the APB logic          second ``apb_clk``  APB interface and the APB halves of the
                                                          edge after rise     synchronizers
   ==============  =====================================  ==================  ============================================

Each reset must be held low for at least 10 ``apb_clk`` cycles (200 ns) with
both clocks running. This lets the other domain's synchronizer see it and
every handshake return to idle. Memory contents survive either reset, and the
core keeps running during an APB reset.

At power-up both resets are held low for at least 200 ns with both clocks
running and are released in either order. The memory contents are undefined
then. Software loads ``u_txmap``, ``u_rxmap`` and ``u_feq`` through the
control port and then sets ``TX_EN`` and ``RX_EN``. After a core reset alone
the stream ports stay idle until the enables are set again. A symbol cut by
the reset is not completed, and the FFT and the framer must start again
with the first pair or word of a symbol. The APB master is expected to be
reset with ``apb_rst_n``. While ``test_mode`` is high both synchronizers are
bypassed and the reset pins act directly.

4 Test mode and scan
====================

The SDC has two modes, listed below. A capture cycle with ``test_mode`` high
has no constraint set of its own.

.. table:: Modes

   =========  ===========  =============  ============  ===========
   Mode       ``scan_en``  ``test_mode``  ``core_clk``  ``apb_clk``
   =========  ===========  =============  ============  ===========
   ``func``   0            0              8.51 ns       20 ns
   ``shift``  1            1              40 ns         40 ns
   =========  ===========  =============  ============  ===========

Every flop of the block is a scan flop. Eight chains run from ``scan_in[n]``
to ``scan_out[n]``, four in each clock domain, and no chain crosses a domain,
so no lockup latch is needed. The chains are stitched by placed location,
balanced in length within each domain and never end on the first stage of a
synchronizer. Their lengths in the current placement are listed below.

.. table:: Scan chains

   ========  ============  =================================
   Chains    Clock         Flops, current placement
   ========  ============  =================================
   0 to 3    ``core_clk``  922 each
   4 to 7    ``apb_clk``   24, 22, 22 and 23
   ========  ============  =================================

In shift the clock gates are held open by ``scan_en``, and the SRAM enables
are held low to keep the macros idle. The macros' BIST ports are tied
inactive inside the block, and the arrays can be tested through the control
port, which writes and reads each word.

5 Physical views
================

5.1 Outline, pins and layers
----------------------------

The die is a 1.25:1 rectangle sized for 52% utilization. At the floorplan
stage of the current flow it measures 1,606.56 x 1,285.20 um, with a core of
1,582.56 x 1,262.52 um. The LEF of the routed block will give the final
outline.

Signal pins are 0.26 um wide and 0.80 um long. Their spans and layers are
listed below, and their order is given in the Crediton-TCM Interface,
section 4. The pitch follows from the current outline.

.. table:: Signal pin groups

   ======  ============  ======  ==========  ============
   Edge    Span          Pins    Layer       Pitch, um
   ======  ============  ======  ==========  ============
   north   0.03 to 0.47  110     Metal4      6.4
   north   0.53 to 0.97  70      Metal4      10.1
   west    0.33 to 0.67  107     Metal3      4.1
   ======  ============  ======  ==========  ============

Signals are routed on Metal1 to Metal5. TopMetal1 and TopMetal2 carry the
block's power grid, and no channel over the block is kept for chip signals.

5.2 Hand-off views
------------------

The views and their state at the time of writing are listed below. The
Makefile runs the flow through placement (targets ``synth``, ``floorplan``,
``grid`` and ``place`` with their checks), the clock tree (``cts``), routing
(``route``) and the export of the database, netlist and GDS (``final``).
Detailed routing has not yet converged, so the routed views do not exist
yet.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 18 37 45

   * - View
     - Source
     - State
   * - RTL
     - ``rtl/``, file list in ``design.json``
     - exists
   * - Pin order
     - ``constraints/pin_order.cfg``
     - exists, applied at the floorplan
   * - SDC
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - exist. They take the reference point of the port delays from a Tcl
       procedure of the installed sign-off tool, and a self-contained SDC
       for chip timing is still to be written out.
   * - Gate netlist
     - ``build/flow/synth/crediton_tcm.v`` (``make synth``)
     - exists, without scan chains and clock tree. The placed database holds
       the stitched chains.
   * - Routed netlist, GDS
     - ``make final`` into ``build/flow/final/``
     - not produced yet, routing open
   * - SPEF, LEF, Liberty
     - later flow stages
     - not produced yet

6 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``. The SRAM supplies
``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` and ``VSS!`` to ``VSS``
inside the block. The supply pins are on TopMetal2 only, at the ends of the
TopMetal2 straps on the east and west die edges, where the chip's ring
connects. No supply pin is on the north or south edge. The grid layers are
listed below.

.. table:: Power grid

   ===========  ==============  ==========  ==========  =====================================
   Layer        Direction       Width, um   Pitch, um   Use
   ===========  ==============  ==========  ==========  =====================================
   Metal1       east to west    0.44        row         standard-cell rails
   Metal5       east to west    2.5         12.0        over the SRAMs, to their Metal4 pins
   TopMetal1    north to south  6.0         75.6        core straps
   TopMetal2    east to west    10.0        90.0        core straps, pins at both ends
   ===========  ==============  ==========  ==========  =====================================

In the current grid run there are 14 ``VDD`` and 14 ``VSS`` straps on
TopMetal2, each with a pin at both ends. Both edges must be connected,
because the static drop limit of 3% per rail applies inside the block with
the supply fed from both sides. The drop in the chip's ring up to the block pins
adds to it. The ring where it meets the strap ends must keep the kit's
TopMetal2 spacing (TM2.bR), which the block keeps inside.

7 Port budgets
==============

Each port's external delay is set by the SDC against the mean arrival of its
clock at the block's registers, so the block's clock insertion delay is not
charged to the neighbour. The budgets are listed below, with the time left
inside the block after the external delay and the setup uncertainty.

.. table:: Port budgets, functional mode

   ====================  ============  ==============  =================
   Interface             Clock         External, ns    Block, ns
   ====================  ============  ==============  =================
   FFT and IFFT buses    ``core_clk``  3.4 / 0.0       4.86
   framer buses          ``core_clk``  4.3 / 0.0       3.96
   control port          ``apb_clk``   9.0 / 0.0       10.4
   scan, chains 0 to 3   ``core_clk``  4.255 / 0.0     4.005
   scan, chains 4 to 7   ``apb_clk``   10.0 / 0.0      9.4
   ====================  ============  ==============  =================

In shift mode each port has 10 ns of the 40 ns period outside the block.
The resets are bounded to 8.51 ns from the pin to their synchronizer. The
minimum delays are zero, and hold is checked with no help from the
neighbour.

Each output is driven by a flop, and data and ``last`` inputs go into a flop
without logic. The valid, ready and APB inputs pass a few gates before their
flops. These port registers are meant to sit beside their pins, so that the
wire to a neighbour is the only delay outside them, and sign-off checks each
port against its budget and the clock skew at its register. In the placement
at the time of writing several port registers are still far from their pins,
so this is open until the routed run.

8 Tone-erasure revision
=======================

A second revision adds tone erasure as a change to the routed database after
the base revision is signed off. When the spare bit of a tone is set in
``u_rxmap`` (bit 15 for tone ``2p``, bit 31 for tone ``2p+1`` of word ``p``),
the tone's 2D subset distances enter the 4D branch metrics as zero. Both
revisions are delivered.

The change adds about 100 gates and six flops beside ``u_rxmap`` and
``u_delay``, and at most 300 cells are added or moved. Macros, pins, clock
tree and power grid stay as they are. The outline, pins and supply
connections of both revisions are therefore the same, while the GDS, netlist, SPEF and
timing views differ. The revision has its own sign-off configuration with the
same limits (Crediton-TCM Specification, section 12).

Both revisions store the spare bits and return them on a control-port read.
The base revision ignores them, and the spare bits of ``u_txmap`` are unused
in both. Software that does not use erasure writes the spare bits as 0, so
that a map means the same in both revisions. The change does not touch the
control port, so the ``ID`` register reads the same in both revisions and the
revision of a chip has to be recorded by the integrator.
