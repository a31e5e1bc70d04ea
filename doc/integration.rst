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
runs on two asynchronous clocks and is fed from the chip's supply at the
TopMetal2 strap ends on its east and west edges. The FFT and IFFT neighbour
abuts its north edge on the west half, and the framer buses use the east half.
The ports, transfer rules, registers and access ordering are given in the
Crediton-TCM Interface.

Two revisions are delivered: the base revision and the tone-erasure revision
(section 10). Everything below holds for both unless section 10 says
otherwise. Figures measured on a layout are collected in section 11 and name
the run that produced them. A third, the metal revision, adds the
``RX_STALLED`` flag of ``STATUS`` to the tone-erasure revision (Crediton-TCM
Specification, section 14). These notes do not cover its layout.

Software tells the revisions apart by the ``ID`` register, whose values are
listed below.

.. table:: Revision IDs

   ======================  ============
   Revision                ``ID``
   ======================  ============
   base                    0x5443_4D01
   tone erasure            0x5443_4D02
   metal                   0x5443_4D03
   ======================  ============

2 Hand-off views
================

2.1 Files
---------

``make views`` writes the views below into ``build/flow/views/`` from the
final database, its SPEF files, GDS and netlist. Every timing view is written
in an OpenROAD session of its own, with the Liberty and the SPEF of one
corner loaded. ``make eco-views`` writes the same files for the tone-erasure
revision into ``build/eco/views/``; ``make signoff`` builds both.

.. table:: Hand-off views

   ===================================  =====================================================
   File                                 Contents
   ===================================  =====================================================
   ``crediton_tcm.gds``                 layout, standard cells and SRAMs included
   ``crediton_tcm.lef``                 abstract: outline, pins, supply pins, obstructions
   ``crediton_tcm.v``                   final netlist without fill cells and supplies
   ``crediton_tcm_slow.lib``            timing model, 1.08 V, 125 C
   ``crediton_tcm_typ.lib``             timing model, 1.20 V, 25 C
   ``crediton_tcm_fast.lib``            timing model, 1.32 V, -40 C (SRAMs -55 C)
   ``crediton_tcm_slow.spef``           parasitics of the final layout, capacitance x 1.12
   ``crediton_tcm_typ.spef``            parasitics of the final layout, as extracted
   ``crediton_tcm_fast.spef``           parasitics of the final layout, capacitance x 0.88
   ``crediton_tcm_func.sdc``            functional-mode constraints, standalone
   ``crediton_tcm_shift.sdc``           scan-shift constraints, standalone
   ``crediton_tcm_pin_order.cfg``       pin order, a copy of ``constraints/pin_order.cfg``
   ``timing/*_setup.rpt``               worst setup slack by path group and port group,
                                        then the worst paths, for each mode and corner
   ``timing/*_hold.rpt``                the same for hold
   ``timing/*_clocks_*.txt``            clock insertion delay and skew at each corner
   ===================================  =====================================================

The fast corner pairs the cells' -40 C view with the SRAMs' -55 C view, the
two that the PDK provides at 1.32 V.

2.2 Timing models
-----------------

The Liberty models are extracted by ``write_timing_model`` in functional mode
(``scan_en`` and ``test_mode`` low), so those two pins carry no arcs and shift
mode has no model. Setup and hold constraints are scalars, and clock-to-output
delays are tables over the output load.

Two settings of the SDC are changed before the model is written. The driving
cell is removed from ``core_clk`` and ``apb_clk``, because the model would
otherwise count that driver into every arc. The clock-tree arcs
(``min_clock_tree_path``, ``max_clock_tree_path``) therefore start at a sharp
edge on the pin, and the chip's own clock driver is timed into the pin
capacitance of the model. The 5% derates are set to 1, because
``write_timing_model`` applies them to the clock-to-output arcs alone. Every
arc of the model is therefore nominal, and the chip applies its own derates.
Note that the setup and hold arcs then hold no margin for variation inside
the block, which the block's own timing with the SDC's derates covers.

2.3 Parasitics
--------------

The kit's extraction rules for OpenRCX hold a single model, with no minimum or
maximum RC. The flow extracts the final layout once and writes the slow and
fast files from it with the capacitance unit scaled by 1.12 and 0.88, the
scaling that the sign-off tool's own SPEF files of run 009 carry in their
headers; resistance is not scaled. Each model and report of section 2.1 uses
its own corner's file. The sign-off extracts each corner itself, so its slack
can still differ from the reports here (section 11).

2.4 Constraints
---------------

``constraints/func.sdc`` and ``constraints/shift.sdc`` count every port delay
from the mean arrival of the port's clock at the block's registers. They take
that reference from a procedure of the installed sign-off tool
(``at_mean_arrival``), which chooses the register nearest the mean arrival at
every corner. The standalone SDCs hold the same constraints with that
reference written out as numbers, generated by ``flow/standalone_sdc.tcl``
from the arrivals that the views sessions measure on the final database with
propagated clocks. Each holds the early and late arrival of the chosen
register at the three corners. An input delay adds the arrival and an output
delay subtracts it, the late arrival on ``-max`` and the early one on
``-min``, which is how OpenSTA applies a reference pin.

A standalone SDC is read with the Tcl variable ``sdc_corner`` set to
``slow``, ``typ`` or ``fast``, in a session that loads that corner alone. It
stops with an error when ``sdc_corner`` is missing. The clocks are always
propagated, so the SDC suits only the final database.

``make views`` checks the standalone SDCs (``make check-views-sdc``). Each
mode and corner is timed once with the original SDC and once with the
standalone one, and the worst setup and hold slack of every path group and
every port must agree within 1 ps. The check fails on a missing session, file
or line it cannot read. It was seen to fail when the slow-corner late arrival
of ``core_clk`` in the functional SDC was raised by 5 ps, with 189 ports
outside the tolerance.

3 Outline and pins
==================

The die is 1,606.56 x 1,285.20 um, a 1.25:1 rectangle with a core of
1,582.56 x 1,262.52 um, and the LEF gives the same outline. The LEF obstructs
every layer from Metal1 to TopMetal2 over the whole block except a strip of
10.71 um along the south edge, which holds no shapes of the block.
No channel over the block is kept for chip signals.

Signal pins are 0.26 um wide and 0.80 um deep. Their groups are listed
below, and the order within each group is given in the Crediton-TCM
Interface, section 4, and in ``crediton_tcm_pin_order.cfg``. Pin centres are
on the routing tracks, so the pitch varies by up to one track around its
mean. The east and south edges carry no signal pins.

.. table:: Signal pin groups

   =====  ==========  ====  ======  ====================  ====================  ==========
   Edge   Span        Pins  Layer   First pin, centre um  Last pin, centre um   Pitch, um
   =====  ==========  ====  ======  ====================  ====================  ==========
   north  0.03--0.47  110   Metal4  ``fft_data[0]``,      ``ifft_ready``,       6.4
                                    x 51.36               x 751.68
   north  0.53--0.97  70    Metal4  ``frm_tx_data[0]``,   ``frm_rx_ready``,     10.1
                                    x 856.32              x 1,553.28
   west   0.33--0.67  107   Metal3  ``apb_paddr[0]``,     ``scan_out[7]``,      4.1
                                    y 858.90              y 426.30
   =====  ==========  ====  ======  ====================  ====================  ==========

Signals are routed on Metal1 to Metal5 inside the block. TopMetal1 and
TopMetal2 carry its power grid.

4 Clocks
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

The insertion delay from the clock pin to the registers, the skew over them
and the clock pins' capacitance are given for each corner in section 11. The
SRAM clock pins are clocked ahead of their neighbouring flops on purpose, to
meet the SRAM input hold, and are listed apart there. Clock gating inside the
block uses ``sg13g2_slgcp_1`` cells, whose test enable is ``scan_en``.

5 Port timing
=============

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
minimum delays are zero, so hold is checked with no help from the neighbour.
The inputs are driven by ``sg13g2_buf_4``, and the outputs are loaded with
10 fF on the FFT and IFFT buses and 20 fF elsewhere (20 fF on every output in
shift mode).

Each output is driven by a flop, and data and ``last`` inputs go into a flop
without logic. The valid, ready and APB inputs pass a few gates before their
flops. A chip timed with the Liberty models needs no port delays of the block:
the models' setup, hold and clock-to-output arcs hold the block's own insertion
delay. The slack at the ports in the final layout is given in section 11.

6 Resets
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

7 Test mode and scan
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
to ``scan_out[n]``, chains 0 to 3 on ``core_clk`` and chains 4 to 7 on
``apb_clk``. No chain crosses a domain, so no lockup latch is needed. The
chains are stitched by placed location, balanced in length within each
domain and never end on the first stage of a synchronizer. Their lengths are
given in section 11. In shift the clock gates are held open by ``scan_en``,
and the SRAM enables are held low to keep the macros idle. The macros' BIST
ports are tied inactive inside the block, and the arrays can be tested
through the control port, which writes and reads each word.

8 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``. The SRAM supplies
``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` and ``VSS!`` to ``VSS``
inside the block. The supply pins are on TopMetal2 only, at both ends of the
east-to-west TopMetal2 straps, where the chip's supply connects. The grid
layers are listed below.

.. table:: Power grid

   ===========  ==============  ==========  ==========  =====================================
   Layer        Direction       Width, um   Pitch, um   Use
   ===========  ==============  ==========  ==========  =====================================
   Metal1       east to west    0.44        row         standard-cell rails
   Metal5       east to west    2.5         12.0        over the SRAMs, to their Metal4 pins
   TopMetal1    north to south  6.0         75.6        core straps
   TopMetal2    east to west    10.0        90.0        core straps, pins at both ends
   ===========  ==============  ==========  ==========  =====================================

There are 14 ``VDD`` and 14 ``VSS`` straps on TopMetal2. Each ends in a pin
10 um wide and 2 um deep on the east edge and on the west edge. The pins
are listed below by the lower edge of the strap.

.. table:: Supply pins on TopMetal2

   ========  =============================  ==========================
   Net       Lower edge, um                 Pins
   ========  =============================  ==========================
   ``VSS``   36.34 + 90 k, k = 0 to 13      x 0 to 2 and 1,604.56 to
                                            1,606.56, 28 in all
   ``VDD``   81.34 + 90 k, k = 0 to 13      as for ``VSS``, 28 in all
   ========  =============================  ==========================

Neighbouring straps of the two nets stand 35 um apart. Both edges must be
connected. The chip's connection at the strap ends must keep the kit's
TopMetal2 spacing (TM2.bR) to the block's straps, as the block keeps it
inside.

The block is signed off at the specification's limit of 3% of the supply for
the static drop on each rail, measured from its supply pins at the
workload's power with the supply fed from both edges. That 3% is the block's
share of the chip's allowance: the drop in the chip's grid and ring up to the
block pins adds to it, so the chip must hold its own drop to the block pins
within what is left of its total limit after the block's 3%. The measured
drop and power are given in section 11. The margin they show is not signed
off for later revisions, and the chip should plan with the full share.

9 Fill and density
==================

The GDS holds no fill shapes: no layer of the filler or no-fill datatypes is
drawn, on the active, poly or metal layers. The standard-cell rows are closed
with filler cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``). The block's DRC
runs the kit's deck without the density rules. Fill and the density checks
of every layer over the block's area are therefore left to the chip, and the
chip's fill must keep the kit's spacing to the block's shapes.

10 Tone-erasure revision
========================

The tone-erasure revision adds the erasure rule of the Crediton-TCM
Specification, section 13, as a change to the routed database of
the base revision. When a tone's spare bit in ``u_rxmap`` is set, that tone's
2D subset distances enter the 4D branch metrics as zero. The base revision
stores the spare bits, returns them on a control-port read and ignores them
otherwise. The spare bits of ``u_txmap`` are unused in both. Software that does
not use erasure writes the spare bits as 0, so that a map means the same in
both revisions.

Macros, pins, clock tree and power grid are frozen for the change, and at
most 300 cells are added or moved. What stays the same and what differs is
listed below.

.. table:: Revisions compared

   ==================================  ================================================
   Item                                Tone-erasure revision against the base
   ==================================  ================================================
   outline, pins, pin order, LEF       same
   supply pins, power grid             same
   clocks, SDC constraints, modes      same constraints; the standalone SDCs carry
                                       the arrivals measured on its own database
   control port, registers             same, except ``ID``, which reads 0x5443_4D02
   receive decoding                    erased tones take no part in the branch metrics
   BMU pipeline                        six flops and about 100 gates beside ``u_rxmap``
                                       and ``u_delay``, on existing clock leaves
   scan chains                         the six flops join existing chains
   GDS, netlist, SPEF, Liberty,        differ, from the revision's own database
   timing reports
   sign-off                            its own configuration with the same limits
   ==================================  ================================================

Both revisions are built by ``make signoff`` from one clean checkout: the
base revision to GDS, then the change as a scripted ECO on the base
revision's final database (``flow/eco_erasure.tcl``), with the hand-off views
of each. In run 011 the ECO added 85 cells and moved none: the six flag
flops on free sinks of the BMU's map, error and distance leaves, joined to
``core_clk`` chains, one gate per coset-distance bit, the one-bit-load
detection, buffers at ``u_rxmap``'s spare-bit outputs and delay cells for
hold. Its figures are listed below with the base revision's.

.. table:: Figures of the two revisions (run 011)

   ===========================================  ==========  ===============  ===============
   Figure                                       Limit       Base             Tone erasure
   ===========================================  ==========  ===============  ===============
   cells added or moved against the base        300         n/a              85 added, 0 moved
   flops                                                    3,851            3,857
   scan chain lengths, chains 0 to 3                        940 each         942, 941, 943, 940
   setup slack, worst, sign-off                 0 ns        +0.040 ns        +0.045 ns
   hold slack, worst, sign-off                  0 ns        +0.035 ns        +0.036 ns
   power at the workload, typical corner                    18.60 mW         18.61 mW
   static IR drop, worst rail                   3%          0.051%           0.051%
   equivalence to its own RTL                   proved      pass             pass
   ===========================================  ==========  ===============  ===============

11 Figures of run 011
=====================

The figures in this section come from run 011 (Run 011: Both revisions from
one make signoff, and release 1.0), the run of release 1.0. The clock,
timing and port figures were taken from ``make views`` and ``make eco-views``
in that run, with each corner's SPEF file (section 2.3). The sign-off's own
figures, on its own extraction, are in the README's table and
``runs/signoff.csv``.

The clock insertion delays of the base revision are listed below, nominal
and from a sharp edge at the clock pin, as in the timing models. The
tone-erasure revision's differ by at most 6 ps, with 3,766 registers on
``core_clk``.

.. table:: Clock insertion delay and skew, base revision, ns (run 011)

   ============  ===============  ======  ======  ======  ======  ======  =================
   Clock         Sinks            Corner  Min     Mean    Max     Skew    Pin capacitance
   ============  ===============  ======  ======  ======  ======  ======  =================
   ``core_clk``  3,760 registers  slow    1.999   2.349   3.102   1.103   0.1395 pF
   ``core_clk``  3,760 registers  typ     1.261   1.490   2.002   0.741   0.1302 pF
   ``core_clk``  3,760 registers  fast    0.848   1.009   1.377   0.529   0.1213 pF
   ``core_clk``  8 SRAMs          slow    1.571   1.774   2.033   0.462
   ``core_clk``  8 SRAMs          typ     0.991   1.123   1.289   0.297
   ``core_clk``  8 SRAMs          fast    0.668   0.763   0.878   0.211
   ``apb_clk``   91 registers     slow    0.740   0.745   0.749   0.009   0.0658 pF
   ``apb_clk``   91 registers     typ     0.473   0.478   0.482   0.010   0.0644 pF
   ``apb_clk``   91 registers     fast    0.321   0.329   0.334   0.012   0.0634 pF
   ============  ===============  ======  ======  ======  ======  ======  =================

The early and late arrivals at the registers that the standalone SDCs take
as reference are listed below. They include the SDC's ``sg13g2_buf_4`` on the
clock pin and its derates, so they exceed the means of the table above.

.. table:: Reference arrivals of the standalone SDCs, early / late, ns (run 011)

   ============  ==========  ===============  ===============  ===============
   Clock         Revision    slow             typ              fast
   ============  ==========  ===============  ===============  ===============
   ``core_clk``  base        2.4663 / 2.7260  1.5456 / 1.7082  1.0295 / 1.1379
   ``core_clk``  erasure     2.4683 / 2.7281  1.5460 / 1.7087  1.0296 / 1.1380
   ``apb_clk``   both        0.8473 / 0.9365  0.5364 / 0.5928  0.3587 / 0.3965
   ============  ==========  ===============  ===============  ===============

The worst slack of the ``core_clk`` path group is listed below for each mode
and corner. No endpoint fails in either revision.

.. table:: Worst slack of core_clk on the flow's extraction, ns (run 011)

   ======  ======  =============  =============  ============  ============
   Mode    Corner  Setup, base    Setup, ECO     Hold, base    Hold, ECO
   ======  ======  =============  =============  ============  ============
   func    slow    +0.040         +0.045         +0.154        +0.154
   func    typ     +2.021         +2.019         +0.087        +0.087
   func    fast    +2.796         +2.796         +0.035        +0.036
   shift   slow    +22.964        +22.983        +0.167        +0.170
   shift   typ     +25.730        +25.740        +0.108        +0.108
   shift   fast    +27.226        +27.232        +0.035        +0.036
   ======  ======  =============  =============  ============  ============

Reset recovery and removal are met at every corner (worst +2.155 ns and
+0.043 ns, base). The worst slack at the ports in functional mode is listed
below, setup at the slow corner and hold at the fast corner.

.. table:: Port slack, functional mode, ns (run 011)

   ====================  =============  =============  ============  ============
   Interface             Setup, base    Setup, ECO     Hold, base    Hold, ECO
   ====================  =============  =============  ============  ============
   FFT and IFFT buses    +0.268         +0.264         +0.092        +0.092
   framer buses          +1.032         +1.030         +0.073        +0.073
   control port          +7.073         +7.073         +0.059        +0.059
   resets                +4.669         +4.667         no check      no check
   scan ports            +2.366         +2.367         +0.066        +0.066
   ====================  =============  =============  ============  ============

The remaining figures of the base revision are listed below.

.. table:: Other figures, base revision (run 011)

   ==========================================  ==============================================
   Figure                                      Value
   ==========================================  ==============================================
   scan chain lengths (``make check-scan``)    chains 0 to 3: 940 flops each; chains 4 to 7:
                                               23, 23, 22 and 23
   power at the workload, typical corner       18.60 mW, about 15.5 mA at 1.20 V
   static IR drop                              0.051% (0.617 mV) on ``VSS``, 0.047%
                                               (0.566 mV) on ``VDD``
   standard cells after routing                42,413 cells, 641,929 um2
   ==========================================  ==============================================
