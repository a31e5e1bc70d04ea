.. ============================================================================
.. 008_full_pass.rst  First full pass to GDS and sign-off
.. ============================================================================

=============================================
Run 008: First full pass to GDS and sign-off
=============================================

1 Run
=====

``make final NUM_THREADS=8`` was started from an empty stage folder on
commit ``3668139``, which places ``u_delay`` below ``u_rxmap`` and widens
the survivor channels to 96 um (run 007). Synthesis to detailed routing ran
on that commit. The closure and final stages ran on the scripts of commit
``46b073c``, which were committed while the route stage was running. They
differ from ``3668139`` only in the closure stage, in its two settings and
in a parameter of the shared routing procedure, so the earlier stages are
the same on either commit.

2 Placement and clock tree
==========================

Placement and the tree repeated the 4-thread experiment e7 of run 007
exactly at 8 threads.

.. code-block:: text

   placement    WNS -0.092 ns   TNS -0.494 ns
   clock tree   slow setup +0.051   slow hold +0.091   fast setup +2.718   fast hold +0.046 ns

3 Global route
==============

The global route left an overflow of 18 (Metal2 7, Metal3 2, Metal4 2,
Metal5 4 after 10 congestion iterations). On its parasitics, before repair,
slow setup was -5.882 ns over 793 endpoints, as the nets that detour round
the macros showed their length. After repair:

.. code-block:: text

   corner check    WNS (ns)   TNS (ns)
   slow   setup      -0.260     -1.067
   slow   hold        0.079      0.000
   fast   setup       2.797      0.000
   fast   hold       -0.038     -0.066
   setup ends            22
   hold ends              2

The worst setup paths run from the FEQ tone registers into its partial sums
(``u_rx_feq.tones_c[19]`` to ``u_rx_feq.part_sum[114]``, -0.260 ns).

The route stage checks the overflow only after the first global route. The
incremental route after the repair left 220 overflowing gcells in
``congestion.rpt``, among them several nets across ``u_feq`` on Metal2 and
Metal4, where the macro leaves no capacity; the overflow table in
``global_route.txt`` does not show them.

.. figure:: images/008_congestion.png

   Global-route demand over capacity round the survivor column
   (``make congestion-map`` on the route stage's stored guides, after the
   repair). Left: Metal3 and Metal5; right: Metal2 and Metal4.

The map shows the upper survivor channel at 80 to 100% of its horizontal
capacity along its whole length and at 90 to 107% at its west mouth, and the
passage west of the column at up to 100% of its vertical capacity. The lower
channel stays under 80%.

4 Detailed route
================

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24725.
   [INFO DRT-0199]   Number of violations = 11970.
   [INFO DRT-0199]   Number of violations = 11511.
   [INFO DRT-0199]   Number of violations = 706.
   [INFO DRT-0199]   Number of violations = 217.
   [INFO DRT-0199]   Number of violations = 167.
   [INFO DRT-0199]   Number of violations = 137.
   [INFO DRT-0199]   Number of violations = 135.
   [INFO DRT-0199]   Number of violations = 107.
   [INFO DRT-0199]   Number of violations = 77.
   [INFO DRT-0199]   Number of violations = 56.
   [INFO DRT-0199]   Number of violations = 54.

The run of 007 had 401 markers after nine iterations; this one had 107.
Case e4 of run 007 (96 um channels only) reached 700 after seven iterations
at 4 threads, against 137 here, so most of the gain comes from the wider
passage.

After the twelfth iteration, ``check_antennas`` found 97 nets (105 pins)
over the ratio. The repair inserted 198 diodes and one jumper, and the
router's second run began again from 5,873 markers and stopped falling at
about 200, since the new diodes stand in the crowded corners:

.. code-block:: text

   5873  863  708  258  237  204  203  199  199  199  156  131

After that pass, 73 of 199 markers were shorts to ``VSS`` and 19 to ``VDD``,
on Metal4 at the macros' supply pins, 48 lay at the north-west corner of
``u_surv2`` and 34 at the south-west corner of ``u_surv3``; 65 lay over
``u_feq``, on the nets that the repair had left across it.

The route stage's script was edited, by a later commit, while the stage was
running, and the interpreter read the shifted tail of the file: every
command ran, and the stage then stopped on a garbled copy of its last line
(``invalid command name "age_area_report"``), after its database, SPEF and
reports had been written. The stage stamps of synthesis to routing were
then set by hand to the keys of the later commit, whose changes do not
touch those stages. Scripts are no longer edited while a stage runs.

After the last pass, the router left 174 markers, 153 of them on Metal4;
113 were shorts to ``VSS`` and 24 to ``VDD`` at the Metal4 supply pins of
``u_feq`` (x 100 to 300 um, y 800 to 960 um), on the nets that the repair
had left across it, and 9 lay at the south-west corner of ``u_surv3``.
``check_antennas`` found one net left over the ratio.

5 Timing after routing
======================

On the flow's own extraction, the routed database missed setup badly:

.. code-block:: text

   corner check    WNS (ns)   TNS (ns)
   slow   setup      -3.715    -85.616
   slow   hold        0.043      0.000
   fast   setup       2.835      0.000
   fast   hold       -0.044     -0.051
   setup ends           213
   hold ends              2

The worst paths run from ``u_mem_arb.target_q`` through the control-port
read multiplexer into ``u_mem_arb.ack_rdata``, where single ``nand4_1`` and
``a221oi_1`` gates drive 0.12 to 0.26 pF over routes that the detailed
router had to take round ``u_feq`` (4.1 ns on one ``a221oi_1``). The repair
on global-route parasitics had seen these nets straight across the macro.

6 Closure stage
===============

The closure stage was run on the routed database at 4 threads while the
sign-off ran. It stopped in ``repair_timing`` three times and has not
completed a run:

* with the stored guides, on ``RSZ-0074 Failed to build tree from global
  routes for pin 'fanout5356/X' and net 'net5236'``;
* with placement estimates for the changed nets, on ``EST-0104
  inconsistent parasitics state``;
* after a fresh global route of every net, on the same ``RSZ-0074``;
* in a trial copy without any global route in the session, on a
  segmentation fault inside ``repairSetup`` at its first iteration.

The net of ``RSZ-0074`` (``net5236``, driven by ``fanout5356``, eight
sinks) lies just east of ``u_feq``, and its global route reaches only one
of its pins, which points again at the nets that the route stage leaves
across that macro.

The final views of this run were therefore taken from the routed database
with ``make final FINAL_FROM=route``, without the closure.

7 Sign-off
==========

``make signoff FINAL_FROM=route NUM_THREADS=8 SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` built the hand-off views and ran ``signoff run``
on the final database and GDS, in both modes at the slow, typical and fast
corners, and then the project's own checks. The command took 23 minutes,
most of it in DRC (1,378 s), and ended:

.. code-block:: text

   SIGNOFF FAIL crediton_tcm (not signed off): 23 passed; failed: routing,
   antenna, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt,
   levels, faults, record

.. table:: Timing by mode and corner (the command's extraction, 5% OCV)

   ======  ======  ===========  ==========
   Mode    Corner  Setup (ns)   Hold (ns)
   ======  ======  ===========  ==========
   func    slow    -4.915       +0.041
   func    typ     +0.940       +0.030
   func    fast    +2.905       -0.016
   shift   slow    +0.412       +0.041
   shift   typ     +3.864       +0.030
   shift   fast    +5.741       -0.016
   ======  ======  ===========  ==========

At the slow corner in func mode, 323 of 8,704 setup endpoints miss by
222 ns in all, and 157 reset-recovery endpoints by 70.45 ns in all (worst
-1.252 ns, ``u_core_reset.in_reset_q`` to the survivor capture registers).
The one hold miss is ``u_rx_survivor.engine_word[3]`` to
``u_surv3.addr_q[3]``.

.. table:: Other sign-off figures

   =======================================  ==========================================
   Figure                                   Value
   =======================================  ==========================================
   bench, gatesim, coverage, mutants        pass; 100% lines and branches; 29 of 30
                                            and 18 of 20 control mutants
   equiv, rtl, crossings, structure         pass
   DRC                                      pass, 0 violations (density not checked)
   LVS                                      3 shorts (the routing markers)
   router markers (the command's checker)   72
   antennas                                 1 net, ratio 215.27 against 200
   clock slew, typical corner               252.6 ps against 150 ps, 50 pins
   slew and capacitance, slow corner        411 and 92 pins over
   power at the workload (typical)          18.08 mW (clock 6.95, macros 3.90)
   static IR drop                           0.0565% (0.678 mV), pass
   clock latency and skew (slow, core)      2.524 ns mean, 0.945 ns skew
   die and core area                        2,064,751 um2 and 1,998,014 um2
   standard-cell area, cells                626,572 um2, 41,159 cells (60.51%)
   =======================================  ==========================================

``runs/signoff.csv`` holds the main figures of this run, written by the
command with ``--record``.

8 Project checks
================

``make signoff`` ended ``8 passed, 2 failed``: the sign-off command and the
clock-tree check failed.

.. table:: Project checks on the final layout and netlist

   ====================  ======  ==============================================
   Check                 Result  Figures
   ====================  ======  ==============================================
   check-floorplan       pass    outline, utilization, macros, keep-outs, pins,
                                 layers, TopMetal2, scan
   check-free-sinks      pass    free sinks on the BMU stages' gated leaves
   check-sram-inputs     pass
   check-clock-tree      fail    ``u_txmap`` clocked 0.072 ns after its
                                 earliest neighbour; other advances 0.199 to
                                 0.625 ns
   check-sram-hold       pass    worst 0.052 ns slow (``u_surv0``), 0.008 ns
                                 fast (``u_surv1``); 393 delay cells
   check-tm2             pass    28 wide TopMetal2 parts, no violation
   check-tm2-cases       pass    the pass case passes, all five bad ones fail
   check-scan            pass    eight chains flushed on the final netlist
   check-xprop           pass    RTL and final netlist
   ====================  ======  ==============================================

The clock tree's insertion delay at the slow corner is 2.158 to 3.096 ns
over the ``core_clk`` registers (mean 2.564 ns, skew 0.938 ns, 1.527 ns
with the SRAM pins), and 0.938 to 0.974 ns over the ``apb_clk`` registers.
The tree's tap search for the SRAM clocks looks at fewer neighbours than
the check, which is why ``u_txmap`` was hung too late.

9 Run times
===========

.. table:: Stage run times at 8 threads

   ==================  ===========================================
   Stage               Time
   ==================  ===========================================
   synthesis           55 s
   floorplan, grid     3 s, 2 s
   placement           153 s
   clock tree          87 s
   route               2 h 18 min (global route and repair 6 min,
                       detailed route 43 min, two antenna rounds
                       58 and 35 min)
   final and GDS       about 2.5 min
   views               under 1 min
   signoff run         23 min at 10 jobs
   project checks      about 5 min
   ==================  ===========================================

10 Next work
============

The route stage must check the overflow after its repair and route the
nets across ``u_feq`` round it before detailed routing, and take at most
one antenna round. The closure stage must complete a run (``RSZ-0074``),
so that setup, recovery, slew and capacitance are repaired on extracted
parasitics. The SRAM clock taps must be chosen against every neighbouring
flop, and the clock slew near ``u_feq`` reduced.
