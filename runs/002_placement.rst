.. ============================================================================
.. 002_placement.rst  Trial netlist through placement
.. ============================================================================

=============================================
Run 002: Trial netlist through placement
=============================================

1 Runs
======

The flow (``make place NUM_THREADS=8``) was taken from synthesis to detailed
placement several times while the RTL was completed. The table gives the runs
that decided something. Runs A to D used intermediate RTL or floorplan
settings; run E is the flow and RTL of commit ``5817d42`` at
``METRIC_WIDTH`` = 9 and is the one the README quotes.

.. table:: Placement runs (slow corner, func mode, 5% OCV, uncertainties in)

   ===  ==========================================  ========  =========  ==========  ==============
   Run  Change                                      WNS (ns)  TNS (ns)   Util. (%)   GR overflow
   ===  ==========================================  ========  =========  ==========  ==============
   A    first real RTL, W = 10, no timing repair    -6.285    -3006      56.82       not run
   B    ``repair_timing -setup`` after placement    -0.316    -1.10      57.34       3,845 (10 it.)
   C    survivor channels 65 to 80 um               -0.173    -0.93      n/a         2,620 (30 it.)
   D    partial blockage east of ``u_delay``        -3.056    -1060      n/a         5,129 (30 it.)
   E    W = 9, channels 80 um, east gap 40 um       -0.202    -1.27      57.09       3,138 (10 it.)
   ===  ==========================================  ========  =========  ==========  ==============

2 Causes and fixes
==================

Run A failed by 6.3 ns on 585 endpoints. The worst path started at
``u_rx_pack.bits_ready`` and crossed about 20 gates into the input registers
of every SRAM wrapper. The report showed single-strength gates driving long
wires (a ``nand2_1`` into 0.26 pF with 2.4 ns slew), not deep logic, so
``repair_timing -setup`` was added to the placement stage. It closed the path
in 23 s with 259 resizes and 100 buffers.

``scan_en`` (3,889 scan-enable loads) was left unbuffered with a 26.9 ns slew,
because port buffering and ``repair_design`` skip nets held by case analysis.
The case analysis is now lifted around those two commands.

Global routing at placement (run B) overflowed by 3,845, 3,366 of it on
Metal4. The overflow is vertical wiring that crosses ``u_delay`` and the
survivor column, where the macros leave no Metal4 capacity. Widening both
survivor channels from 65 to 80 um (run C) gave the nets from the lower
channel room to leave through the channel mouths and nearly halved the
overflow. A partial blockage on the junction between ``u_delay`` and the
survivor column (run D) pushed the ACS array away from the survivor banks and
cost 3 ns, so it was dropped. Moving ``u_rxmap`` and ``u_delay`` 40 um off the
west edge gave no gain. The survivor column is therefore about 417 um tall
against the plan's 390 um.

3 Final figures
===============

Run E, from ``build/flow/*/reports``:

.. code-block:: text

   logic cells 32,745   flip-flops 3,779   clock gates 66   logic area 455,091 um2
   core 1582.56 x 1262.52 um   die 1606.56 x 1285.20 um (1.2500:1)   51.93 % at floorplan
   after placement 38,855 cells, 57.09 %   WNS -0.202 ns   TNS -1.270 ns
   Metal2 218  Metal3 69  Metal4 2780  Metal5 71  total overflow 3138 (10 iterations)

The worst ten setup paths of ``core_clk`` at the slow corner:

.. table:: Worst paths after placement, run E

   ======  ==========================================  =======================================
   Slack   Start                                       End
   ======  ==========================================  =======================================
   -0.202  ``u_feq.u_macro`` (SRAM read)                ``u_mem_arb.g_capture[2].held[1]``
   -0.180  ``u_rx_reslice.word_count[1]``               ``u_surv2.wdata_q[40]``
   -0.120  ``u_rx_survivor.stream_step[2]``             ``u_surv0.wdata_q[51]``
   -0.098  ``u_rx_feq.tones_c[35]``                     ``u_rx_feq.part_sum[22]``
   -0.076  ``u_rx_survivor.stream_step[2]``             ``u_surv0.wdata_q[53]``
   -0.070  ``u_rx_survivor.stream_step[2]``             ``u_surv2.wdata_q[54]``
   -0.064  ``u_rx_survivor.stream_step[2]``             ``u_surv0.addr_q[4]``
   -0.057  ``u_tx_unpack.queue_count[0]``               ``u_tx_unpack.word0[8]``
   -0.055  ``u_rx_survivor.stream_step[2]``             ``u_surv3.wdata_q[35]``
   -0.053  ``u_rx_feq.tones_c[43]``                     ``u_rx_feq.part_carry[20]``
   ======  ==========================================  =======================================

The worst slack is 2.4% of the period, inside the 5% that the trial netlist
may miss by. The FEQ read path is the SRAM's 6.4 ns clock-to-output into the
control-port capture register of ``mem_arb``, and the survivor paths are the
shared write-data bus of the four banks.

4 Checks
========

``make ci-flow`` passed on run E in 3 min 47 s from an empty build folder:
the floorplan check (outline, utilization, macro orientation and facing,
keep-outs, pins against ``constraints/pin_order.cfg``, routing layers,
TopMetal2 spacing over 28 lines, scan chains of 931 flops in the core domain
and 22 to 24 in the APB domain), the flow check in both modes, the SRAM-input
check (947 macro input pins, each driven by a flop with its reset tied off)
and ``signoff run --early`` (PARTIAL, with lock, sdc, constrained and
exceptions passing).

Each own check was seen to fail on a bad input: the floorplan check with
``RATIO=1.4 UTILIZATION=0.60`` and with its database missing, the flow check
on a misspelt port and on a database with overlapping and rotated macros and
a cut supply pin, and the SRAM-input check on a copy of the database in which
the reset pin of ``u_txmap.addr_q[0]`` was rewired to the APB reset.

A signoff run of placement, size, structure, crossings, macros and grid on
the placed database passed every check but structure, whose one finding,
the unread ``apb_paddr[1:0]``, is now listed with its reason.

5 Open
======

* Global-route overflow of 3,138, mostly vertical Metal4 over ``u_delay``
  and the survivor column. Detailed routing was not started.
* Hold, the clock tree, shift-mode timing of the chains and IR drop at the
  workload were not analysed. A scratch static estimate at 0.1 input activity
  with ideal clocks gave 95 mW and a worst drop of 1.09% on VDD.
* Several port registers are placed far from their pins (about 870 um for
  ``fft_ready``).

.. image:: images/002_place.png
   :width: 600
