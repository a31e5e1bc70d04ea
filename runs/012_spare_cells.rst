.. ============================================================================
.. 012_spare_cells.rst  Spare cells, route-stage repair and a repeatable ECO
.. ============================================================================

================================================================
Run 012: Spare cells, route-stage repair and a repeatable ECO
================================================================

1 Run
=====

This run rebuilt the base revision with islands of spare cells, then the
tone-erasure revision on it and the metal revision on that, in the work
folder at 8 threads (base) and 4 threads (revisions), one stage at a time.
It answers findings D1, D3 and D4 of the release 1.0 review (Crediton-TCM
Design Review, section 4). The changes against release 1.0:

* ``flow/spare_cells.tcl`` places 48 islands of 12 spare cells before global
  placement and fixes them, ties their inputs and holds the gates, ties and
  tie nets untouchable once their supplies are joined.
* ``corner_wire_rc`` (``flow/extraction.tcl``) gives each corner the
  platform's layer RC with the corner's capacitance factor (1.12 slow,
  0.88 fast) in placement, clock tree and global route.
* ``flow/groute.tcl`` repairs slew, setup and hold a second time on a fresh
  global route of every net.
* ``flow/eco.tcl`` orders the SRAM pins over their limits by name, and
  ``flow/eco_erasure.tcl`` its hold pins.
* The project's checks skip spare flops where they count scan flops and
  clocked registers, and open outputs where they count pins without
  parasitics.

2 Spare islands
===============

Each island holds a scan flop with reset (``sg13g2_sdfrbpq_1``), two
``nand2``, a ``nand2b``, a ``nor2``, an inverter, an ``o21ai``, an
``a21oi``, a ``buf_8``, a tie-high for the flop's reset and seven gate
inputs, and two tie-lows for the other inputs, at most eight loads each. The
gates are the design's most used ones and one island can build a
write-1-to-clear flag with its read path. The 576 spare cells are 1.75% of
the 32,838 logic cells; their number follows from the cover, 48 islands,
not from a set share.

The islands are chosen on sample points 20 um apart over the rows, to
reach every point within 180 um. A diamond lattice at that reach gives the
first sites, each moved to the nearest free site within half the reach;
greedy cover takes the points still open, and islands that only reach
points already reached are dropped. Sites in a channel narrower than 150 um
between two macros, or within 40 um of a macro's pin edge, are taken only
for points that no other site reaches; 13 of the 48 islands lie there,
three in each survivor channel. The congestion map of the global route
below shows the islands in cyan.

.. figure:: images/012_congestion_spares.png

   Global-route usage of run 012 with the spare islands (cyan)

On the placed database ``make check-spare-cells`` read::

    spare-cells: 576 spare cells in 48 islands, 39068 logic cells
    spare-cells: distance to the nearest spare: median 91.4 um, 90% 145.1 um, 99% 167.0 um
    spare-cells: worst 180.5 um at input14001 (sg13g2_buf_1, 1152.48 1271.97), nearest spare_26_11
    SPARE CELLS PASS

A first trial left the spare flops' clock pins open, because they are clock
pins and the tie loop took signal pins only; the check failed on it ("48
spare cell inputs open, first spare_0_0/CLK"). A second trial held the
cells untouchable before their supplies were joined, which global
connection then skipped (``ODB-0383``). Both were fixed before the run went
on.

3 Route-stage timing
====================

The table gives the slow-corner setup in func mode at each step, on the
flow's parasitics with the slow corner's capacitance factor, in run 011
and in this run.

.. table:: Setup at the slow corner through the route stages

   ===============================================  ======================  ======================
   Step                                             Run 011                 Run 012
   ===============================================  ======================  ======================
   global route, end of stage                       -0.140 ns, 15 ends      +0.146 ns, 0 ends
   detailed route, ECO's first extraction           -0.244 ns, 43 ends,     -0.500 ns, 3 ends,
                                                    TNS -5.597 ns           TNS -0.886 ns
   ECO rounds, cells added or resized               167, 28, 8, 0           113, 101, 61, 0
   ECO stage, end                                   +0.040 ns               +0.106 ns
   global route and detailed route, s               475 and 1,781           596 and 2,782
   ECO stage, s                                     995                     942
   ===============================================  ======================  ======================

The first trial of this run gave global route the corner factor but kept
the single repair: the stage then ended at -0.680 ns, because the last
global route, from scratch, took a net of a single-strength fanout buffer
round the FEQ logic (0.36 pF, 2.3 ns of slew), which the repair had seen
short. The second repair on a fresh route closed that gap.

Setup now reaches detailed routing nearly met: 3 endpoints against 43, and
the worst of them is one FEQ path (``u_rx_feq.tones_c[7]`` to
``part_sum[117]``) whose detailed route is longer than its global route.
The ECO stage is no shorter, because most of its cells are not for setup:
hold delay cells in shift mode (96 in round 2) and again in func mode (57 in
round 3), buffers at 58 SRAM outputs over 0.050 pF, and buffers beside 51
clock pins over 0.17 ns of slew.

4 Repeatability of the ECO stage
================================

Two sessions on run 011's routed database listed the same 78 SRAM pins over
their limits in different orders (``u_feq.u_macro/A_DIN[36]`` fifth in one
and seventh in the other), because the list was sorted as objects, that is
by address. The buffers in front of them then took other names and were
legalised in another order. Ordered by name, two sessions gave the same
list.

The ECO stage of this run was then run a second time, from the same routed
database at 8 threads, while the first was still running at 8 threads on
the same 15 cores. Both ended with the same cells in each round (113, 101,
61, 0), and the DEF files written from the two final databases are
identical byte for byte (49,405,428 bytes).

5 Sign-off trials
=================

The sign-off command was run on the base revision's final database and on
the tone-erasure revision's, each in full. Both failed two checks:
``record``, whose figures the new base moves (cell area 657,630 um2 against
641,929, wire length 2.806 m against 2.742 m), and ``clocks``::

    fail port_skew/shift/slow_1p08V_125C/core_clk: 1.4406 ns (at most 1.2),
    u_rx_survivor.g_capture[2].word[28]$_DFF_PN0_/CLK at 4.278, mean 2.837;
    4 of 3469 port registers over

In shift mode every register is a port register, so this is the skew of
the whole core clock. The capture flops of survivor bank 2 lay north of
``u_surv2``, beside the survivor column and in the channel south of
``u_surv1``, behind one clock gate north of ``u_surv2``. The tree builder
put that tree's root in the southern channel, so the northern flops were
reached round the column's east end, with 0.60 pF of wire ahead of the last
buffer. The load gate of ``u_surv3`` had 65 flops south of the macro and 7
north of it.

An ECO rule that moves clock pins over 0.9 ns after the mean to a buffer fed
from an earlier net of the same tree was tried on this run's routed
database. It found 137 such pins but could move only 7 groups, since the
only earlier nets near them were the gate's own, which filled up. The cause
is removed before routing instead: the clock-tree stage now clones a clock
gate for each group of its sinks that lies apart from the rest (sinks within
150 um of each other, with no macro on the straight line between them, form
a group). On this run's placement it cloned 40 of the 67 gates, and the
placement estimate of the core clock's arrivals at the slow corner read
2.400 to 3.004 ns. The ECO rule stays, for what the routes add.

The other checks of both runs passed, DRC, LVS, equivalence, bench,
gate-level simulation, IR drop and the tone-erasure revision's frozen table
among them. The base revision's spare cells needed no entry in the
configuration.

6 Metal revision trials
=======================

The metal-only edit took 9 spare cells, from islands 23, 3 and 14, and
drove the two new nets over 400 um through spare ``buf_8`` cells: the set
term, 1,096 um from the FFT ports to the flag, and the flag, 1,069 um to the
read path. Its routes broke the antenna ratio on three nets, with
cumulative ratios of 255 to 286 against 200: the buffered ``fft_valid``,
``u_mem_arb.target_q[9]`` and the set term. Jumpers
(``repair_antennas -jumper_only``) after detailed routing left all three
over the ratio in three rounds, and before detailed routing the router then
stopped on a pin without access (``DRT-1231``). Each island therefore now
carries two antenna diodes, tied low like the other spare inputs, and the
edit joins the nearest free one to each net over the ratio.
