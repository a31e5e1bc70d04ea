.. ============================================================================
.. 009_closure.rst  Closure of the base revision
.. ============================================================================

==========================================
Run 009: Closure of the base revision
==========================================

1 Run
=====

Run 008 reached a routed database and a complete sign-off run that failed on
routing, LVS, setup, recovery, hold, clock slew, electrical limits and
antennas. The implementation review of run 008 gave findings C1 to C6
(Crediton-TCM Design Review, section 3). This run takes the frozen design
(RTL of ``68f918d``) through a flow changed for each finding, in three
passes at 8 threads, and ends with ``make signoff`` from a fresh clone of
commit ``fc5b623`` into an empty build folder. The flow's stages are now
synthesis, floorplan, grid, placement, clock tree, global route
(``groute``), detailed route (``droute``), ECO and final.

2 Trials at global route
========================

Three 4-thread trials ran synthesis to the end of the global route stage
with the new stage, which gives the global router no capacity over the
macros on Metal1 to Metal4 and fails on any overflow in its last global
route. They differed only in the layer adjustments and the density target.

.. table:: Global-route trials, 96 um survivor channels

   =====  ===================================  =======  =================  ================
   Trial  Adjustment Metal2/3/4/5              Density  First GR overflow  Last GR overflow
   =====  ===================================  =======  =================  ================
   e1     0.20 / 0.10 / 0.05 / 0.05            0.50     0                  22
   e2     0.45 / 0.30 / 0.15 / 0.15            0.50     892                not reached
   e3     0.65 / 0.50 / 0.15 / 0.15            0.45     2,892              not reached
   =====  ===================================  =======  =================  ================

The higher adjustments, which would leave the detailed router more room,
overflow at once, because the macros and their keep-outs already take a
third of the core. In e1
the repair's 715 new buffers and delay cells brought the last global route
to an overflow of 22, all of it in one column of gcells at x 785 to 792 um,
y 309 to 403 um: the west mouth of the upper survivor channel, where every
net into the channel turns onto Metal3 and Metal5. The congestion map showed
that channel at 80 to 100% of its horizontal capacity along its whole
length. The survivor channels were therefore widened from 96 to 112 um
(Crediton-TCM Specification, section 10.2), which the die absorbs without
growing.

3 First and second passes
=========================

The first pass (commit ``76f93b0``) ended its global route stage with no
overflow in either global route, and detailed routing reached 0 markers
after 21 passes. On the flow's extraction it left 46 setup endpoints at
-0.386 ns and 42 hold endpoints, the worst at -0.484 ns. The hold misses
were the flops of ``u_feq``'s write port: their clock gate sat south of
``u_feq`` and the 140 flops north of it, so the gated clock ran round the
macro's east end.

.. code-block:: text

     1    0.249    1.566    1.362    3.162 ^ u_feq.u_load_gate.u_cell/GCLK (sg13g2_slgcp_1)
     6    0.034    0.046    0.122    4.027 ^ clkbuf_3_2_0_u_feq.load_clk/X (sg13g2_buf_8)
                   0.046    0.003    4.030 ^ u_feq.wdata_q[43]$_SDFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                    -0.484   slack (VIOLATED)

The first ECO stage closed routing but turned the recovery slack to
-3.258 ns: its electrical repair counted antenna diodes as loads, split
reset tree nets that drove eight buffers and a diode behind single-strength
buffers, and the reroute left them at up to 2.75 ns of slew. The ECO stage
now repairs setup by sizing and pin swaps and hold by delay cells only, in
rounds of their own sessions. Run on the first pass's routed database, its
first round added or resized 59 cells, rerouted 118 nets and met setup
(+0.218 ns) and hold (+0.066 ns slow, +0.028 ns fast) on the flow's
extraction, with one antenna net left for the second round.

The second pass (commit ``bd32797``) moved each clock gate to the median of
its sinks. Its clock tree stage met setup by +0.217 ns, its global route
ended without overflow at -0.038 ns setup and -0.107 ns hold on global-route
parasitics, and detailed routing again reached 0 markers. Yet the same
flops missed hold by -0.393 ns: the tree builder had moved ``u_feq``'s load
gate back to the row south of the macro, in line with the root buffer of
its gated tree. The gates are now held fixed while the trees are built
(commit ``fc5b623``), and the gate stays north of ``u_feq``.

.. figure:: images/009_e1_congestion.png

   Global-route demand over capacity round the survivor column in trial e1,
   with 96 um channels, after the repair (``make congestion-map``). Left:
   Metal3 and Metal5; right: Metal2 and Metal4.

4 Third pass and the sign-off's corners
=======================================

The third pass ran in a fresh clone of ``fc5b623`` with an empty build
folder. Global routing again ended without overflow, and detailed routing
reached 0 markers, with 10 antenna nets left for the round after it. A
sign-off run of the second pass (routing, antennas, LVS, timing and
electrical checks only) had shown two things that the flow did not model:

* The sign-off reads one extraction at three corners, with the capacitance
  unit of its SPEF at 1.12 pF at the slow corner and 0.88 pF at the fast
  corner. The flow had read its nominal extraction at both corners, which
  put its slow-corner setup 0.46 ns on the optimistic side. The flow now
  writes its slow and fast SPEF in the same way (``flow/extraction.tcl``).
* The macros' own pin limits: 13 SRAM inputs over 0.595 ns of slew (delay
  cells beside the pins) and 15 SRAM outputs over 64 fF (read buses along
  the channels). The ECO now buffers every SRAM input over 0.50 ns and
  every output over 50 fF.

On the corner parasitics, the third pass's routed database missed setup by
-0.651 ns at 59 endpoints and hold by -0.105 ns. The first ECO round placed
36 input and 53 output buffers at the SRAM pins, resized 16 cells, added
47 delay cells and rerouted 300 nets; the second round found nothing to do.

.. table:: Third pass on the flow's corner parasitics

   =========================  ==========  ==========  ==========
   Stage                      Slow setup  Slow hold   Fast hold
   =========================  ==========  ==========  ==========
   detailed route (nominal)   -0.231      -0.075      -0.118
   ECO input (corners)        -0.651      -0.105      -0.099
   after ECO                  +0.031      +0.075      +0.032
   =========================  ==========  ==========  ==========

A sign-off run of the third pass's final database (placement, antenna,
parasitics, routing, LVS, slack, clocks and electrical) passed routing, LVS,
antennas and electrical for the first time, and failed two checks:

.. code-block:: text

   FAIL  clocks       13 of 16 items passed
           fail slew/func/typ_1p20V_25C: 411.9 ps (at most 150), u_surv0.men_q$_DFF_P_/CLK; 33 of 3851 pins over
           fail port_skew/shift/slow_1p08V_125C/core_clk: 1.2638 ns (at most 1.2), u_surv3.wdata_q[36]$_DFF_P_/CLK
   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.073668 ns (at least 0), fft_valid to u_rx_feq.fft_ready$_DFF_PN0_/D
   PASS  routing      6 of 6 items passed
   PASS  lvs          13 of 13 items passed

The clock misses came from the SRAM clock taps: each macro's clock pin
hung directly on a tree net, and the wire to the pin loaded that net (a
``buf_8`` drove 0.41 pF), so the flops on it were clocked up to 1.3 ns
late with slow edges. Each SRAM clock pin now has a ``sg13g2_buf_8`` of its
own at the tap point, and the tap search allows for its delay. The setup
miss is a port path: the port budgets count from the mean clock arrival,
which the ECO and the final timing computed before reading the parasitics,
while the sign-off reads them first. Both now read the parasitics first
(commit ``9d3b3e7``).

.. figure:: images/009_pass3_layout_small.png

   Final layout of the third pass, signal routing shown, power hidden.

5 Closing run
=============

The closing run is ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in a clone of the repository with an empty build
folder, started on ``fc5b623``. The clone was brought forward twice, each
time between stages and with ``git pull``, and make reran from the first
stage whose inputs had changed: from the clock tree stage on ``9d3b3e7``
(SRAM tap buffers, port budgets on parasitics), and from the ECO stage on
``b3e38f9`` and ``878e3e2``. Synthesis, floorplan, grid and placement
therefore come from ``fc5b623``, clock tree to detailed route from
``9d3b3e7``, and the ECO, final and views from ``878e3e2``, whose stage
inputs are the same for every stage; no stamp was set by hand. A sign-off run of ``9d3b3e7``
passed 27 checks and failed only clocks (34 register clock pins over
150 ps at the typical corner, the worst 432 ps at ``u_surv0.men_q``, whose
branch net ran round the survivor column). The ECO now gives such pins a
buffer beside them. The next sign-off run, of ``3b00ae9``, passed clock
slew and failed only the shift-mode port skew (1.288 ns against 1.2):
``u_surv3``'s load gate drove its tree root 0.20 pF away at 1.24 ns of slew.
The ECO also buffers every clock gate whose output slew is over 0.40 ns, and
the closing run is that of ``878e3e2``.

.. table:: Closing run, flow figures

   ==================================  ==========================================
   Item                                Value
   ==================================  ==========================================
   placement, slack after repair       +0.213 ns (placement parasitics)
   reset tree                          2,978 sinks, 585 buffers in 4 levels
   clock tree, slack after repair      +0.131 ns setup, +0.058 ns hold
   first global route                  overflow 0; -3.025 ns before repair
   last global route                   overflow 0
   detailed route                      0 markers after 8 passes; 110 antenna
                                       nets, 8 after one round
   routed, nominal extraction          -0.772 ns setup, -0.070 ns fast hold
   ECO input, corner extraction        -1.425 ns setup, -0.041 ns fast hold
   ECO, round 1 (func)                 40 SRAM input and 46 output buffers,
                                       27 clock pin and 2 clock gate buffers,
                                       216 cells, 413 nets
   ECO, round 2 (shift)                25 cells, 50 nets
   ECO, round 3 (func)                 4 cells, 8 nets
   final, func                         +0.066 ns setup, +0.171 / +0.030 ns hold
   final, shift                        +4.172 ns setup, +0.174 / +0.031 ns hold
   ==================================  ==========================================

.. table:: Stage run times at 8 threads

   ==========  ========
   Stage       Time
   ==========  ========
   synthesis   40 s
   floorplan   2 s
   grid        1 s
   placement   248 s
   clock tree  48 s
   groute      447 s
   droute      2,250 s
   ECO         787 s
   final       4 s
   ==========  ========

.. figure:: images/009_layout.png

   Final layout of the closing run, signal routing shown, power hidden.

6 Sign-off
==========

The closing run's ``signoff run`` ended:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed, 1126 s
   SIGNOFF PASS crediton_tcm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable in a clone outside the project's own
folder; ``signoff lock`` in the project passes.

.. table:: Timing of the closing run (the sign-off's extraction, 5% OCV)

   ======  ======  ==========  =========
   Mode    Corner  Setup (ns)  Hold (ns)
   ======  ======  ==========  =========
   func    slow    +0.066      +0.171
   func    typ     +1.904      +0.086
   func    fast    +2.794      +0.030
   shift   slow    +4.172      +0.174
   shift   typ     +5.995      +0.095
   shift   fast    +6.962      +0.031
   ======  ======  ==========  =========

.. table:: Other figures of the closing run

   ========================================  ==========================================
   Figure                                    Value
   ========================================  ==========================================
   recovery and removal                      met at every corner (slack check)
   clock slew, typical corner                123.8 ps
   clock latency and skew, slow corner       2.745 ns and 1.242 ns
   port register skew                        0.883 ns, within the bounds
   DRC, router markers, LVS, antennas        0, 0, clean, clean
   static IR drop, VDD and VSS               0.654 mV (0.05%) and 0.733 mV (0.06%)
   power at the workload, typical corner     18.62 mW (clock 7.46, macros 3.90)
   die and core area                         2,064,751 um2 and 1,998,014 um2
   utilization at the floorplan              52.07%
   cells                                     32,830 logic cells; 42,289 placed,
                                             640,744 um2 (61.2%)
   bench, gatesim, coverage, mutants         16 of 16, 24 of 24, 100%, 96.7% and 90%
   ========================================  ==========================================

``runs/signoff.csv`` holds the main figures of this run, written by the
command with ``--record``.

7 Project checks and what is left
=================================

``make signoff`` ended ``9 passed, 1 failed``. The floorplan, free-sink,
SRAM-input, SRAM-hold, TopMetal2, TopMetal2-case, scan and four-state checks
and the standalone-SDC comparison passed. ``check-clock-tree`` failed:

.. code-block:: text

   corner   pins      max over limit   worst pin
   slow     3934    0.380 20           u_surv1.u_macro/A_CLK
   fast     3934    0.230 7            u_surv1.u_macro/A_CLK
   FAIL 7 clock pins over 0.150 ns slew at the fast corner, worst 0.230 at u_surv1.u_macro/A_CLK

The seven pins are SRAM clock pins at the ends of their tap wires. The
sign-off's clock-slew item covers the register clock pins and passes, and
the SRAM pins' own Liberty limit passes in the electrical check, so the miss
is against the project's own, stricter bound; it stands in
``signoff/pending``. The SRAM clock advance lies between 0.181 and 0.539 ns
on every macro.

Not done in this run: the global route stage does not model the sign-off's
slow-corner capacitance, so the ECO had 1.4 ns of setup to recover; the
clock tree builder does not see the macros, and the ECO mends the branches
that it runs round them with buffers instead; the hand-off views use one
extraction at every corner.
