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
