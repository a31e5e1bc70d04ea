.. ============================================================================
.. 004_clock_tree_route.rst  Congestion, clock tree and first routing
.. ============================================================================

==================================================
Run 004: Congestion, clock tree and first routing
==================================================

1 Congestion at placement
=========================

Run 002E left 3,138 overflow at global route, 3,003 of it vertical and 2,902
on gcell edges of zero capacity over ``u_delay`` and the survivor column. The
nets most often in overflowing edges were ``u_rx_survivor.captured``, the
delay-buffer write data, survivor write data and the map addresses, and 605
nets had pins on both sides of the band of ``u_delay`` and the survivor
column, whose only vertical passages are 162 um beside ``u_delay`` and the
40 um east gap.

.. table:: Congestion experiments (global route, 10 iterations)

   ======  ==================================================  ==========  ========
   Case    Change                                              Place WNS   Overflow
   ======  ==================================================  ==========  ========
   base    run 002E                                            -0.202      3,138
   e1      placement region for the back end in the south      -0.757      7,969
   e2      tone channel 80 to 252 um                           -0.139      5,331
   e5      regions for the wrappers and captures only          -0.515      5,221
   d2      detour buffers at macro ends before repair          -4.383      4,108
   adj2    capacity held back 0.05 on Metal2 to Metal5         n/a         144
   adj5    held back 0.20, 0.10, 0.05, 0.05                    n/a         20
   ======  ==================================================  ==========  ========

Regions and detour buffers made it worse: the overflow over the macros was
where the router spilled once the passages beside them were full, not nets
that could not find the way round. The cause was the capacity held back for
the congestion estimate (0.65, 0.50, 0.15 and 0.15 on Metal2 to Metal5),
which left the passages too few tracks. Metal4 and Metal5 carry no cell pins
and Metal3 only the west block pins, so 0.20, 0.10, 0.05 and 0.05 were
adopted, keeping a reserve on Metal2 for pin access.

The next overflow came from 901 tie cells on the macros' BIST and mask pins,
one per pin, many of them placed on the wrong side of ``u_surv3``. The
floorplan now shares one tie cell among four neighbouring pins (719 removed).

With the new holds, global route at placement left 2, but static timing on
global-route parasitics showed -8.4 ns: the FEQ datapath did not fit the
north strip of 190 um, the placer spilled it south of ``u_feq``, and its
adder nets of 0.18 to 0.28 pF ran round the macro's east end. The strip is
now 270 um.

2 Clock tree
============

``flow/cts.tcl`` builds both trees with leaves of at most seven sinks, so
every leaf keeps one sink free under the kit's fanout limit of 8. The SRAM
clock pins are taken off before the tree is built and hung afterwards on a
tree net within 200 um that leads the macro's earliest neighbouring flop.
The SDC is read again with the tree built before repair. Rebuffering during
setup repair strung chains of up to 38 ``sg13g2_buf_1`` cells on single
nets; a chain is now cut to its last buffer, which keeps the load shielding,
followed by a sizing-only pass.

.. table:: Clock-tree figures (slow corner unless noted)

   ========================================  ===================================
   Figure                                    Value
   ========================================  ===================================
   largest clock-net fanout                  8
   SRAM clock lead on earliest neighbour     0.14 to 0.63 ns, never after
   port registers against the mean arrival   -0.195 ns slow, -0.115 ns fast
   free sinks on BMU gated leaves            2 to 5 on every leaf
   hold delay cells                          796, most within 60 um of a macro
   worst SRAM input hold slack               +0.06 ns at both corners
   ========================================  ===================================

``make check-free-sinks`` lists the free sinks of the BMU stages' gated
leaves from the tree database and failed, as it must, when run with a
fanout limit of 3.

3 Timing
========

The table gives func-mode figures with the RTL of commit ``84f0e0e``. Hold
is not analysed before the tree.

.. table:: Timing by stage

   ===========================  ================  ==========  ==========  ==========  =========
   Stage                        Slow setup (ns)   Slow hold   Fast setup  Fast hold   Overflow
   ===========================  ================  ==========  ==========  ==========  =========
   placement                    -0.466 / -1.49    n/a         n/a         n/a         7
   clock tree                   -0.387 (1 end)    +0.063      +2.711      +0.059      n/a
   global route, before repair  -4.815 / -901     -0.366      +2.539      -0.292      63
   global route, after repair   -0.220 / -0.739   +0.154      +2.740      +0.013      63
   ===========================  ================  ==========  ==========  ==========  =========

The one failing endpoint at placement and after the tree was the re-slicer's
delay-buffer request reaching ``u_mem_arb.tx_issue_hold`` through the shared
wait condition, which commit ``c285f8b`` removes. Placement sees nets at
their straight length, so the route stage repairs slew, setup and hold on
global-route parasitics, where a net's detour round a macro shows.

4 Detailed routing
==================

Detailed routing ran on the globally routed and repaired database and was
stopped by hand in iteration 9 after 47 minutes, because it was not
converging:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14224.
   [INFO DRT-0199]   Number of violations = 13154.
   [INFO DRT-0199]   Number of violations = 1773.
   [INFO DRT-0199]   Number of violations = 697.
   [INFO DRT-0199]   Number of violations = 644.
   [INFO DRT-0199]   Number of violations = 587.
   [INFO DRT-0199]   Number of violations = 528.
   [INFO DRT-0199]   Number of violations = 466.

In iteration 5, 600 of the 644 markers lay at x 600 to 800 um, y 200 to
400 um, where the tone channel's mouth, the west mouths of both survivor
channels and the east end of ``u_delay`` meet. The smaller capacity
reductions moved the shortage from global into detailed routing: that gap
is short of tracks. The next run must give it tracks, by a wider gap
(a smaller east gap or a narrower survivor column offset), by a Metal2
reduction near 0.35 to push wiring onto Metal4 there, or by keeping the
control-port capture registers of the south memories out of the junction.

5 Not run
=========

No final database, netlist or routed GDS exists, so the full sign-off run,
DRC, LVS, extracted timing, power and IR drop were not run. Shift mode was
checked only for its constraints. The final stage was tried once on an
unrouted clock-tree database, where the GDS streamed with every cell
present; vias of a routed GDS are not checked yet.

6 Clock tree on the run 005 placement
=====================================

``make cts NUM_THREADS=6`` on commit ``4b2b3d4`` (the placement of run 005
with the per-memory holds of ``mem_arb``) met every func-mode check before
routing, in 51 s:

.. code-block:: text

   corner check    WNS (ns)   TNS (ns)
   slow   setup       0.051      0.000
   slow   hold        0.069      0.000
   fast   setup       2.718      0.000
   fast   hold        0.059      0.000

The SRAM clock pins were tapped 0.38 to 0.73 ns ahead of their earliest
neighbouring flop at the slow corner (``reports/sram_taps.txt``). The first
try of this stage stopped because no tree net within 200 um of
``u_txmap.u_macro`` led its neighbours; the search now widens its reach
instead.

The routing stage on this database (6 threads) left a global-route overflow
of 6. On global-route parasitics the slow setup was -4.155 ns before repair
and -0.963 ns on 42 endpoints after it, with hold met at both corners
(+0.030 ns slow, +0.031 ns fast). Every failing path ran from
``u_rx_survivor.tag_bank`` through the four-bank read select into
``trace_state`` and the reversal buffer: the capture registers of the two
bank pairs sit in their own channels, on both sides of the back-to-back
middle pair, and the select brought their wires into the two-step trace
loop. Commit ``68f918d`` registers the selected word before the trace step,
at one cycle more per pass (receive latency 201 cycles). Detailed routing of
this database was running when this record was written; it rests on the RTL
before that change.
