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

Three revisions are delivered: the base revision, the tone-erasure revision
and the metal revision (section 11). Everything below holds for all three
unless section 11 says otherwise. Figures measured on a layout are collected
in section 12 and name the run that produced them.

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
revision into ``build/eco/views/``, and ``make metal-views`` those of the
metal revision into ``build/metal/views/``. The file names are the same in
every folder, because the cell is named ``crediton_tcm`` in every revision,
so a chip reads the views of one revision only. ``make metal-masks`` adds
the changed-mask list of section 2.5 to the metal revision's views.
``make signoff`` builds all three sets.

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
can still differ from the reports here (section 12).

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

2.5 Changed-mask list
---------------------

The metal revision's views hold one more file,
``crediton_tcm_metal_masks.txt``, which lists the GDS layers that differ
from the tone-erasure revision's GDS. It is a text table generated by
``checks/changed_masks.py`` and says so in its header, which also names both
files and the layers allowed to change. Each layer and datatype found in
either file has one line, with its name in the kit's layer properties, the
area of the XOR of its two versions, the texts found in one file only,
whether it changed and whether it may change. The list of run 015 is
committed as ``views/crediton_tcm_metal_masks.txt``.

Only Metal1 to Metal5 and Via1 to Via4 may change, with every datatype of
those layer numbers. ``make metal-masks`` fails when any other layer
differs, and its log is written beside the table. The layers marked as
changed name the masks to be made again for the metal revision. Every other
mask is that of the tone-erasure revision.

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

The two clocks are asynchronous: ``apb_clk`` runs at 20 ns, with no phase
relation to ``core_clk``. The rules of the Crediton-TCM Interface are given
for the two functional periods above.
Every crossing passes a two-flop synchronizer, and the address and data of a
control-port access are held in registers until the handshake returns to
idle. The SDC bounds each crossing to one core period, counted without clock
latency, and checks no hold between the clocks. The control port has been
simulated at the periods above only.

The insertion delay from the clock pin to the registers, the skew over them
and the clock pins' capacitance are given for each corner in section 12. The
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
delay. The slack at the ports in the final layout is given in section 12.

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

Each reset must be held low for at least 200 ns, and at least 10 cycles of
each clock, with both clocks running. This lets the other domain's synchronizer see it and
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

Every flop of the design is a scan flop on a chain, except the metal
revision's stall flag (section 11.2). The spare flops of section 10 are scan
flops too but stay off the chains. Eight chains run from ``scan_in[n]`` to
``scan_out[n]``, chains 0 to 3 on ``core_clk`` and chains 4 to 7 on
``apb_clk``. No chain crosses a domain, so no lockup latch is needed. The
chains are stitched by placed location, balanced in length within each
domain and never end on the first stage of a synchronizer. Their lengths are
given in section 12. In shift the clock gates are held open by ``scan_en``,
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
drop and power are given in section 12. The margin they show is not signed
off for later revisions, and the chip should plan with the full share.

9 Fill and density
==================

The GDS holds no fill shapes: no layer of the filler or no-fill datatypes is
drawn, on the active, poly or metal layers. The standard-cell rows are closed
with filler cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``). The block's DRC
runs the kit's deck without the density rules. Fill and the density checks
of every layer over the block's area are therefore left to the chip, and the
chip's fill must keep the kit's spacing to the block's shapes.

10 Spare cells
==============

10.1 Islands
------------

The base layout holds 48 islands of spare cells, from which a later
revision can build new logic by changing metal alone. They are placed and
fixed before global placement (``flow/spare_cells.tcl``, with its settings
under "Spare cells" in ``flow/settings.tcl``), so the design's cells are
placed round them. Each island fills a stretch of two neighbouring rows with
the 14 cells listed below, which are named ``spare_N_M`` after the island N,
from 0 to 47, and the index M of the cell within it.

.. table:: Cells of a spare island

   ======  ====================  =====  ===========================================
   M       Cell                  Row    Use
   ======  ====================  =====  ===========================================
   0       ``sg13g2_sdfrbpq_1``  lower  scan flop with reset, for a new register
   1       ``sg13g2_tiehi``      lower  holds inputs high
   2, 3    ``sg13g2_nand2_1``    upper  new logic
   4       ``sg13g2_nand2b_1``   upper  new logic
   5       ``sg13g2_nor2_1``     upper  new logic
   6       ``sg13g2_inv_1``      upper  new logic
   7       ``sg13g2_o21ai_1``    upper  new logic
   8       ``sg13g2_a21oi_1``    upper  new logic
   9       ``sg13g2_buf_8``      upper  drives a long new net
   10, 11  ``sg13g2_antennanp``  upper  antenna diodes for new routes
   12, 13  ``sg13g2_tielo``      upper  hold inputs low
   ======  ====================  =====  ===========================================

The gates are those that the design uses most, and one island holds enough
for a sticky status bit with its set, clear and read logic. Every input of a
spare cell is tied and every output is left open. The flop's clock, data,
scan data and scan enable are tied low and its ``RESET_B`` is held inactive
by the tie-high. It is on no clock tree and no scan chain. The tie-high also
holds seven gate inputs, and the two tie-lows hold the other inputs of the
gates and diodes, so that no tie cell drives more than eight.

Every spare cell is fixed. The gates, diodes, tie cells and tie nets are
also marked ``dont_touch``, so that repair, resizing and buffering leave
them alone. The flops are fixed but not marked, because the clock-tree
builder stops on a flop marked ``dont_touch``. The tone-erasure ECO leaves
the islands in place and uses none of their cells.

Every logic cell lies within 200 um of a spare cell, measured Manhattan
between the cell centres. An island is put in a narrow channel between
macros or in front of a macro's pin edge only where no other place reaches
the cells there.
``make check-spare-cells`` measures the distance from every logic cell to
its nearest spare cell on the final database and lists every island with its
position and every spare cell with its use
(``build/flow/checks/spare_cells.txt``). It fails on a distance over 200 um,
on a spare cell that is not fixed or has an open input, and in the base and
tone-erasure revisions on any spare cell in use. The distances measured are
given in section 12.

10.2 Use in a metal change
--------------------------

A metal change takes its cells from the islands and changes wires and vias
of Metal1 to Metal5 only, so that every other mask of the revision before it
is used again. ``flow/eco_metal.tcl`` makes such a change on a final
database in the steps below.

1. A spare cell is free while its outputs are open and every input is on a
   tie net. For each cell that the change needs, the free spare of that type
   nearest its target is taken and its ``dont_touch`` mark is cleared.
2. Each pin that the change uses is untied and connected to its logic net.
   The pins left alone stay on their tie nets. A new register takes its
   clock and reset from leaf nets of the core clock and reset trees that
   have fewer than eight loads, so no cell of either tree is added.
3. A new net that runs more than 400 um from its driver to its farthest load
   is driven on by a spare ``sg13g2_buf_8`` beside the driver, so that no
   driver is resized.
4. The new nets and the tie nets that lost a load are routed again,
   incrementally from the stored global routes and then in detail. The
   other routes and the filler cells stay as they are.
5. A route over the antenna ratio takes the free spare diode nearest the pin
   at fault and is routed again. The script stops with an error when a net
   is still over the ratio after three rounds.

``make metal-count`` then checks that no cell or filler cell was added,
removed, moved or resized, ``make metal-masks`` that only Metal1 to Metal5
and Via1 to Via4 changed (section 2.5), and ``make metal-check-spare-cells``
lists the spare cells in use.

11 Later revisions
==================

The two later revisions are changes to a routed database, each made on the
final database of the revision before it. All three are built by ``make
signoff`` from one clean checkout: the base revision to GDS, the
tone-erasure revision as a scripted ECO on the base revision's final
database (``flow/eco_erasure.tcl``), and the metal revision as a metal-only
ECO on the tone-erasure revision's (``flow/eco_metal.tcl``), each with its
hand-off views. Each revision is signed off in its own configuration with
the same limits.

11.1 Tone-erasure revision
--------------------------

The tone-erasure revision adds the erasure rule of the Crediton-TCM
Specification, section 13. When a tone's spare bit in ``u_rxmap`` is set,
that tone's 2D subset distances enter the 4D branch metrics as zero. The
base revision stores the spare bits, returns them on a control-port read and
ignores them otherwise. The spare bits of ``u_txmap`` are unused in every
revision. Software that does not use erasure writes the spare bits as 0, so
that a map means the same in every revision.

Macros, pins, clock tree and power grid are frozen for the change, and at
most 300 cells are added or moved. The ECO adds six flag flops on free sinks
of the BMU's map, error and distance leaves, joined to ``core_clk`` chains,
one gate per coset-distance bit, the one-bit-load detection, buffers at
``u_rxmap``'s spare-bit outputs and, where a new link would miss hold, a
delay cell (none in runs 013 and 015), and then places the filler cells again. The ID select leaves the gate of read data bit 0,
whose input is tied by a new tie cell, and a new gate adds it to bit 1, so
``ID`` reads 0x5443_4D02.

11.2 Metal revision
-------------------

The metal revision is the tone-erasure revision with the sticky flag
``RX_STALLED`` in bit 4 of ``STATUS`` (Crediton-TCM Specification, section
14), and its ``ID`` reads 0x5443_4D03. It is built by a metal-only ECO
(``flow/eco_metal.tcl``, with its make targets in ``eco/metal.mk``) on the
tone-erasure revision's final database, in the steps of section 10.2. The
change uses spare cells only. It adds, removes, moves or resizes no cell and
changes no filler cell, and the layers that differ from the tone-erasure
revision are listed in its changed-mask list (section 2.5). Outline, pins,
power grid and the cells of the clock tree are those of the tone-erasure
revision.

Bit 0 of ``ID`` is changed by a wire. Its read data gate takes the ID select
again, and the tie cell that the tone-erasure revision put in its place
keeps its net, which has no load.

The flag's flop is the spare flop nearest the flop of ``STATUS`` bit 0
(index 0 of its island). Its clock comes from a free net of the core clock
tree, a leaf below the same source as the ``STATUS`` flops, and its reset
from a free leaf of the core reset tree. The set term is formed from
``fft_valid`` and ``fft_ready`` in the spare gate nearest the FFT ports. The
inverter and ``o21ai`` that hold or clear the flag on a ``STATUS`` write, and
the gate that merges the two terms into the flop's data input, are the
spares nearest the flop. Two spare gates beside the acknowledge data
register add the flag to bit 4 of a ``STATUS`` read. Long new nets are
driven on by spare ``sg13g2_buf_8`` cells, and every antenna diode that the
new routes need is a spare diode of the islands.

The flag's flop is on no scan chain. Its scan enable and scan data stay on
their tie-low, and the chains are those of the tone-erasure revision (``make
metal-check-scan``). This loses test coverage. Scan can neither load nor
unload the flop, and in shift mode it keeps capturing its functional input,
so its state is unknown to the tester. The flop and the gates of its set and
hold logic, buffers included, are therefore neither controllable nor
observable by scan, and scan test covers no fault in them. The two read
gates are observed through the acknowledge data register, but their input
from the flag is not controlled, so scan covers them only in part. These
faults can be tested only in functional mode, by stalling the FFT port and
reading ``STATUS`` through the control port.

The metal revision's wires differ from the tone-erasure revision's, so the
chip's fill over the block and its density checks (section 9) must be done
again for it.

11.3 Revisions compared
-----------------------

What stays the same and what differs in the three revisions is listed below.

.. table:: Revisions compared

   ===============================  ========================  ===========================  ===========================
   Item                             Base                      Tone erasure                 Metal
   ===============================  ========================  ===========================  ===========================
   outline, pins, pin order, LEF    sections 2 and 3          same                         same
   supply pins, power grid          section 8                 same                         same
   clocks, SDC constraints, modes   sections 4, 5 and 7       same                         same
   standalone SDCs                  arrivals of its own       arrivals of its own          arrivals of its own
                                    database                  database                     database
   control port, registers          ``ID`` 0x5443_4D01        ``ID`` 0x5443_4D02           ``ID`` 0x5443_4D03,
                                                                                           ``STATUS`` bit 4
                                                                                           ``RX_STALLED``
   receive decoding                 ``u_rxmap`` spare bits    erased tones take no part    as tone erasure
                                    stored and ignored        in the branch metrics
   logic added                      n/a                       six flops and about 100      a spare flop, spare gates,
                                                              gates beside ``u_rxmap``     buffers and diodes
                                                              and ``u_delay``
   cells added or moved             n/a                       at most 300                  none
   spare cells                      48 islands, none used     none used                    those of the stall flag
                                                                                           in use
   clock tree                       built by the flow         frozen, flag flops on free   frozen, flag flop on a
                                                              sinks of existing leaves     free leaf
   scan chains                      eight (section 7)         the six flops join           as tone erasure, the flag
                                                              existing chains              flop on no chain
   filler cells                     placed by the flow        placed again                 unchanged
   layers that change               n/a                       front-end and metal layers   Metal1 to Metal5, Via1 to
                                                                                           Via4
   GDS, netlist, SPEF, Liberty,     from its own database     from its own database        from its own database,
   timing reports                                                                          changed-mask list added
   sign-off configuration           ``crediton_tcm.toml``     ``crediton_tcm_eco.toml``    ``crediton_tcm_metal.toml``
   ===============================  ========================  ===========================  ===========================

11.4 Releases
-------------

Release 1.3 replaces release 1.2 for all three revisions. It is built from
the same layout scripts, and its sign-off adds checks that the outline is
the specification's and that the macros and the power grid of the later
revisions are those of the revision before. Every recorded figure of its
run of record (run 016) equals release 1.2's (run 015), and the figures of
section 12 hold for both.

Release 1.2 replaced release 1.1 for all three revisions. Its layouts have
the same function, ports, pin order, outline, power grid, constraints and
revision IDs, and the same hand-off files. Its clock tree, placement, cell
sizes and wiring differ, so every mask of a release 1.2 revision differs
from the same revision of release 1.1: the masks of the two releases are
not interchangeable, and a chip takes all of one release's masks for the
block. The metal revision's changed-mask list compares it with the
tone-erasure revision of the same release. The clock insertion delays,
reference arrivals and pin capacitance of section 12 are release 1.2's:
a chip's clock tree and the standalone SDCs must be those of the release
whose layout it takes. Release 1.2 draws 17.24 mW at the workload (base
revision, typical corner) against release 1.1's 19.52 mW.

12 Figures of run 015
=====================

The figures in this section come from run 015, the run of record of
release 1.2; run 016, the run of record of release 1.3, read the same
sign-off figures. In the first table the slack, power, IR drop and equivalence
are those of the sign-off runs of ``make signoff``, which extract each
corner themselves and time with the SDC's 5% derates. The cell counts, scan
chains, spare cells, rerouted nets and changed layers of that table come
from the project's checks and layout reports in the same run. The clock,
timing and port figures of the later tables were taken from the hand-off
views that ``make signoff`` wrote in that run (``make views``, ``make
eco-views`` and ``make metal-views``), with each corner's SPEF file
(section 2.3) and the same derates; the worst FFT port named below was
traced from each revision's database and slow SPEF file in a session of
its own. The
sign-off's figures are also listed in the README's table and
``runs/signoff.csv``.

The main figures of each revision are listed below with their limits. The
limit on spare cells in use holds for the base and tone-erasure revisions
only.

.. table:: Figures of the three revisions (run 015)

   ====================================================  ==============  ===============  ===============  ===============
   Figure                                                Limit           Base             Tone erasure     Metal
   ====================================================  ==============  ===============  ===============  ===============
   cells added or moved against the base                 300             n/a              84 added and     n/a
                                                                                          2 diodes,
                                                                                          0 moved
   cells and filler cells changed against tone erasure   0               n/a              n/a              0
   flops                                                                 3,851            3,857            3,858
   scan chain lengths, chains 0 to 3                                     940 each         942, 942, 942    942, 942, 942
                                                                                          and 940          and 940
   scan chain lengths, chains 4 to 7                                     23, 23, 22, 23   23, 23, 22, 23   23, 23, 22, 23
   setup slack, worst, sign-off                          0 ns            +0.092 ns        +0.092 ns        +0.092 ns
   hold slack, worst, sign-off                           0 ns            +0.033 ns        +0.033 ns        +0.034 ns
   power at the workload, typical corner                 17.6 mW         17.24 mW         17.25 mW         17.26 mW
   power of the clock network, same run                  6.7 mW          6.13 mW          6.13 mW          6.13 mW
   static IR drop on ``VSS``                             3%              0.070%           0.070%           0.070%
                                                                         (0.837 mV)       (0.837 mV)       (0.837 mV)
   static IR drop on ``VDD``                             3%              0.077%           0.077%           0.077%
                                                                         (0.928 mV)       (0.928 mV)       (0.928 mV)
   equivalence to its own RTL                            proved          proved           proved           proved
   standard cells after routing, filler cells aside                      43,066           43,152           43,152
   standard-cell area after routing, filler cells aside                  632,115 um2      633,434 um2      633,434 um2
   spare cells in use                                    0               0                0                10
   distance to the nearest spare cell, worst             200 um          178.7 um         178.7 um         178.7 um
   distance to the nearest spare cell, median                            90.7 um          90.7 um          90.7 um
   nets routed again by the metal ECO                                    n/a              n/a              27 by the ECO,
                                                                                                           33 by sign-off
   layers changed against tone erasure                   Metal1 to 5,    n/a              n/a              Metal1 to 5,
                                                         Via1 to 4                                         Via1 to 4
   ====================================================  ==============  ===============  ===============  ===============

The flop counts leave out the unused spare flops. Equivalence was proved
with ``scan_en`` and ``test_mode`` low, and the scan outputs were not
compared. The power is that of the workload test at the typical corner,
from activity simulated without cell delays, so it holds no glitch power.

The clock insertion delays of the base revision are listed below, nominal
and from a sharp edge at the clock pin, as in the timing models. The
tone-erasure and metal revisions' delays and skews differ from these by at
most 1 ps, with 3,766 and 3,767 registers on ``core_clk``, and their
``core_clk`` pin capacitance is up to 0.0008 pF larger.

.. table:: Clock insertion delay and skew, base revision, ns (run 015)

   ============  ================  ======  ======  ======  ======  ======  ===============
   Clock         Sinks             Corner  Min     Mean    Max     Skew    Pin capacitance
   ============  ================  ======  ======  ======  ======  ======  ===============
   ``core_clk``  3,760 registers   slow    1.834   2.274   3.094   1.260   0.2104 pF
   ``core_clk``  3,760 registers   typ     1.141   1.429   1.957   0.816   0.1907 pF
   ``core_clk``  3,760 registers   fast    0.766   0.952   1.341   0.575   0.1712 pF
   ``core_clk``  8 SRAMs           slow    1.418   1.773   2.284   0.866
   ``core_clk``  8 SRAMs           typ     0.896   1.127   1.489   0.593
   ``core_clk``  8 SRAMs           fast    0.598   0.763   1.034   0.436
   ``apb_clk``   91 registers      slow    0.662   0.686   0.714   0.052   0.0502 pF
   ``apb_clk``   91 registers      typ     0.416   0.433   0.451   0.035   0.0477 pF
   ``apb_clk``   91 registers      fast    0.285   0.294   0.303   0.018   0.0454 pF
   ============  ================  ======  ======  ======  ======  ======  ===============

The early and late arrivals at the registers that the standalone SDCs take
as reference are listed below. They include the SDC's ``sg13g2_buf_4`` on the
clock pin and its derates, so they exceed the means of the table above.

.. table:: Reference arrivals of the standalone SDCs, early / late, ns (run 015)

   ============  ============  ===============  ===============  ===============
   Clock         Revision      slow             typ              fast
   ============  ============  ===============  ===============  ===============
   ``core_clk``  base          2.483 / 2.744    1.528 / 1.689    0.994 / 1.098
   ``core_clk``  erasure       2.481 / 2.742    1.529 / 1.690    0.994 / 1.099
   ``core_clk``  metal         2.484 / 2.746    1.529 / 1.690    0.994 / 1.099
   ``apb_clk``   base          0.779 / 0.861    0.484 / 0.535    0.317 / 0.350
   ``apb_clk``   erasure       0.779 / 0.861    0.484 / 0.535    0.317 / 0.350
   ``apb_clk``   metal         0.779 / 0.861    0.484 / 0.535    0.317 / 0.351
   ============  ============  ===============  ===============  ===============

The worst slack of the ``core_clk`` path group is listed below for each mode,
corner and revision. No endpoint fails in any revision, mode or corner.

.. table:: Worst slack of core_clk on the flow's extraction, ns (run 015)

   ======  ======  ===========  ===========  ===========  ===========  ===========  ===========
   Mode    Corner  Setup, base  Setup,       Setup,       Hold, base   Hold,        Hold,
                                erasure      metal                     erasure      metal
   ======  ======  ===========  ===========  ===========  ===========  ===========  ===========
   func    slow    +0.092       +0.092       +0.092       +0.081       +0.081       +0.081
   func    typ     +2.207       +2.207       +2.003       +0.058       +0.058       +0.058
   func    fast    +3.055       +3.056       +3.035       +0.033       +0.033       +0.034
   shift   slow    +22.387      +22.389      +22.397      +0.081       +0.081       +0.081
   shift   typ     +25.414      +25.414      +25.420      +0.058       +0.058       +0.058
   shift   fast    +27.046      +27.046      +27.050      +0.033       +0.033       +0.034
   ======  ======  ===========  ===========  ===========  ===========  ===========  ===========

The worst reset recovery and removal slack of the base revision over both
modes and the three corners are +1.296 ns (functional, slow) and +0.061 ns
(shift, fast). The worst slack at the ports in functional mode is listed
below, setup at the slow corner and hold at the fast corner.

.. table:: Port slack, functional mode, ns (run 015)

   ====================  ===========  ===========  ===========  ===========  ===========  ===========
   Interface             Setup, base  Setup,       Setup,       Hold, base   Hold,        Hold,
                                      erasure      metal                     erasure      metal
   ====================  ===========  ===========  ===========  ===========  ===========  ===========
   FFT and IFFT buses    +0.553       +0.556       +0.186       +0.103       +0.103       +0.103
   framer buses          +1.634       +1.637       +1.634       +0.033       +0.033       +0.034
   control port          +7.437       +7.461       +7.369       +0.084       +0.084       +0.084
   resets                +4.683       +4.685       +4.681       no check     no check     no check
   scan ports            +1.980       +1.977       +1.980       +0.082       +0.082       +0.082
   ====================  ===========  ===========  ===========  ===========  ===========  ===========

The worst FFT port in every revision is ``fft_valid``. In the metal
revision it also drives the stall flag's set gate, and its setup slack
falls by 0.367 ns.
