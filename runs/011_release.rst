.. ============================================================================
.. 011_release.rst  Both revisions from one make signoff, and release 1.0
.. ============================================================================

=================================================================
Run 011: Both revisions from one make signoff, and release 1.0
=================================================================

1 Run
=====

Run 009 signed off the base revision with one project check failing
(``check-clock-tree``), and run 010 signed off the tone-erasure revision
with the ``eco-*`` targets run by hand. This run closes the clock-tree check
at its cause and builds both revisions, their hand-off views and every
check with one ``make signoff`` from a fresh clone of one commit into an
empty build folder, with no stamp set by hand and no pull during the run::

    make signoff NUM_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record

The changes against run 009 (commit ``def2520``):

* ``flow/cts.tcl``: the SRAM tap search measures the wire from a tap to its
  macro's clock pin as a route round the macros (a breadth-first search over
  a 5 um grid of the squares that no macro covers), limits its reach by
  that length, and adds 0.3 ps/um to the tap's arrival.
* ``flow/eco.tcl``: the clock pins of clock gates join the register clock
  pins that get a buffer beside them when their slew at the slow corner is
  over 0.17 ns, and an SRAM clock pin over the same limit gets a
  ``sg13g2_buf_16`` in front of it.
* ``flow/eco_erasure.tcl`` reads the base revision's parasitics before the
  constraints, so that its port budgets count from the extracted mean
  clock arrival, as the sign-off's do.
* ``make views`` reads each corner's own SPEF file (section 2.3 of the
  Crediton-TCM Integration Notes) in place of one file at every corner.
* ``eco/eco.mk``: the tone-erasure revision's layout is a stamped stage
  after the base revision's final stage, and ``make signoff`` builds its
  synthesis, layout and views, runs the sign-off command on its
  configuration, counts its changed cells, and runs the clock-tree, SRAM
  hold, TopMetal2, scan and four-state checks on it.

2 Cause of the clock-tree miss
==============================

The project's clock-tree check of run 009 found 7 clock pins over 150 ps of
slew at the fast corner. Read again on run 009's final database with its
corner SPEF files, they were four pins, each at the end of a long wire that
runs round a macro: three SRAM clock pins, which the check counted twice
because the timer lists them among the register clock pins too, and a clock
gate's clock pin. The
survivor macros are 784 um wide and 64 um high; ``u_surv1`` and ``u_surv2``
abut, with their clock pins on their outer edges.

.. table:: Long clock wires of run 009 (final database, corner SPEF files)

   ===================================  ==============  ===============  ==========  ===============
   Clock pin                            Pin at, um      Driver at, um    Wire, pF    Slew slow/fast
   ===================================  ==============  ===============  ==========  ===============
   ``u_surv1.u_macro/A_CLK``            1156.8, 189.0   1218.7, 517.9    0.225       0.380 / 0.230
   ``u_surv2.u_macro/A_CLK``            1156.8, 321.1   1262.9, 514.1                0.309 / 0.179
   ``u_surv3.u_macro/A_CLK``            1156.8, 434.7   1212.5, 514.1                0.304 / 0.164
   ``u_rx_bmu.u_metric_gate`` ``CLK``   525, 622        478, 1019        0.273       0.353 / 0.205
   ===================================  ==============  ===============  ==========  ===============

The three survivor taps lay north of ``u_surv3``, within the search's reach
of 200 um as a straight distance, but their pins face the other way: the
wire to ``u_surv1``'s pin runs east round ``u_surv3`` and the
``u_surv1``/``u_surv2`` pair, about 1,060 um. The clock gate's leaf lies north
of ``u_feq`` and the gate south of it, a pairing that the tree builder makes
without seeing the macro.

A first trial on run 009's routed database put a ``sg13g2_buf_16`` in front
of each slow SRAM clock pin in the ECO alone. The SRAM pins then passed, but
the buffers delayed the macros' clocks by up to 0.27 ns: ``u_surv3`` was
clocked 0.037 ns after its first neighbour and ``u_surv1`` led by only
0.014 ns, and the gate's pin, which that trial did not buffer, still failed.
The taps are therefore chosen by route length in the clock tree stage, where
the search still sees the arrivals, and the ECO buffers slow gate clock
pins. On run 009's placement the new search moves the survivor taps to wires
of 290 to 335 um, estimated round the macros.

.. table:: SRAM taps of the clock tree stage, run 011 (``cts/reports/sram_taps.txt``)

   ===================  ========  ==========  ==================  ===============
   Macro                Flops     Wire, um    Tap estimate, ns    First flop, ns
   ===================  ========  ==========  ==================  ===============
   ``u_delay``          188       165.1       2.020               2.458
   ``u_feq``            141       65.1        2.047               2.520
   ``u_rxmap``          84        195.1       2.029               2.452
   ``u_surv0``          170       95.1        2.015               2.482
   ``u_surv1``          170       335.1       2.140               2.584
   ``u_surv2``          170       320.1       2.068               2.522
   ``u_surv3``          170       290.1       2.196               2.600
   ``u_txmap``          106       295.1       2.033               2.463
   ===================  ========  ==========  ==================  ===============

3 First attempt
===============

The first ``make signoff`` ran in a fresh clone of ``def2520``. Synthesis
to detailed routing took 38, 2, 1, 187, 46, 449 and 1,780 s. It ended
``SIGNOFF FAIL crediton_tcm (not signed off): 27 passed; failed:
electrical``, with 8 of the 18 steps passed:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 108 s
           fail slew/func/slow_1p08V_125C: 5 pins over; worst fanout13983/A 2.69 ns (at most 2.507), fanout13950/A 2.635 ns (at most 2.507)
   FAIL u_surv2.u_macro: advance 0.796 ns over the limit of 0.650 ns
   Error: eco_erasure.tcl, 234 eco_erasure: fanout13453 drives both scan and data loads

The SRAM and gate clock pins had passed: the worst clock-pin slew was
0.102 ns at the fast corner. Each miss was read on that run's database:

* ``fanout13984``, a ``sg13g2_buf_1`` of a fanout tree built at placement,
  sat at (16, 688) um south of ``u_feq`` and drove four buffers, one of them
  north of the macro at (156, 1040) um. Detailed routing took the net round
  the macro's east end, 0.41 pF of wire. The ECO stage did no electrical
  repair, so nothing resized the driver.
* ``u_surv2``'s tap had been estimated at 0.454 ns ahead of its first
  neighbour; the ECO's buffers on 61 slow register clock pins delayed the
  flops, not the tap, and the advance grew to 0.796 ns.
* The tone-erasure edit hands a coset-distance register's scan load back to
  Q where one repeater serves both scan and data loads. In this base a
  repeater serving both stood behind another repeater, which the edit did
  not follow.

Commit ``4ae4077`` fixed each, and was tried on the first attempt's routed
database before the second run (7 threads, sign-off checks parasitics,
slack, electrical and clocks only; not the run of record):

* The ECO resizes every ``sg13g2_buf_1``, ``_2`` or ``_4`` whose net has a pin
  over 1.5 ns of slew (60% of the kit's limit) to ``sg13g2_buf_8``: 19 in the
  first round, none after. Electrical passed.
* In functional rounds, an SRAM clocked more than 0.60 ns ahead of its first
  neighbour gets a ``sg13g2_buf_16`` or delay cell in front of its clock pin,
  the one whose timed advance lands nearest 0.45 ns. A trial that also ran
  this in the shift round moved four macros that the functional rounds had
  met, so shift rounds skip it.
* The ECO setup margin rose from 0.05 to 0.10 ns, after a trial at 0.05 ended
  at -0.010 ns in the sign-off's slow corner, and a fourth, functional round
  follows, after the third round of a trial ended at -0.000 ns on the flow's
  extraction.
* The edit classifies each load as leading to scan, data or both through
  any depth of repeaters, and hands every scan-only load under a mixed
  repeater to Q. On the first attempt's final database it added 85 cells
  and the scan check passed.

4 Run of record
===============

The second ``make signoff`` ran in a fresh clone of ``4ae4077`` into an
empty build folder, started at 01:32 UTC and ended at 03:36 UTC (6,975 s), exit 0. Its
stages to detailed routing gave the same results as the first attempt's.

.. table:: Stage run times, 8 threads

   ========================  ==========
   Step                      Time
   ========================  ==========
   synthesis                 36 s
   floorplan, grid           2 s, 1 s
   placement                 210 s
   clock tree                55 s
   global route              475 s
   detailed route            1,781 s
   ECO, four rounds          995 s
   final                     5 s plus streaming and timing
   hand-off views, base      209 s
   sign-off, base            1,168 s (DRC)
   tone-erasure layout       214 s, views 235 s
   sign-off, tone erasure    1,217 s (DRC)
   ========================  ==========

Global route ended without overflow in both its global routes. On the
flow's corner parasitics, detailed routing left -0.244 ns of setup (43
endpoints) and -0.110 ns of hold at the fast corner (12 endpoints). The
ECO's first round resized 19 weak buffers, put 30 buffers beside 61 slow
clock pins, delay cells in front of ``u_surv2`` (``sg13g2_dlygate4sd2_1``,
0.801 to 0.502 ns) and ``u_txmap`` (``sg13g2_dlygate4sd1_1``, 0.614 to 0.401
ns), and in all added or resized 167 cells and rerouted 303 nets; the
second to fourth rounds changed 28, 8 and 0 cells. The flow's extraction
then gave +0.040 ns of setup and +0.154 ns of hold at the slow corner and
+0.035 ns of hold at the fast corner.

.. figure:: images/011_layout.png

   Final layout of the base revision, run 011 (``final/reports/layout.png``,
   scaled to 1,000 pixels).

5 Results
=========

The run ended with both verdicts and every step passing:

.. code-block:: text

   SIGNOFF PASS crediton_tcm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS crediton_tcm_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   eco_count: PASS, 85 cells added, moved or resized, limit 300: 85 added, 0 moved, 0 resized, 0 removed (fill not counted)
   18 passed, 0 failed
   exit 0 after 6975 s

The sign-off's figures of both revisions, on its own extraction with 5%
OCV, are in the README's table; ``--record`` wrote them to
``runs/signoff.csv``. Against run 009:

.. table:: Base revision, run 009 against run 011 (sign-off figures)

   ========================================  =====================  =====================
   Figure                                    Run 009                Run 011
   ========================================  =====================  =====================
   setup, func, slow / typ / fast, ns        +0.066 / +1.904 /      +0.040 / +2.021 /
                                             +2.794                 +2.796
   setup, shift, slow / typ / fast, ns       +4.172 / +5.995 /      +4.205 / +5.970 /
                                             +6.962                 +6.971
   hold, func, slow / typ / fast, ns         +0.171 / +0.086 /      +0.154 / +0.087 /
                                             +0.030                 +0.035
   hold, shift, slow / typ / fast, ns        +0.174 / +0.095 /      +0.167 / +0.102 /
                                             +0.031                 +0.035
   clock slew, typical, ps                   123.8                  127.6
   core_clk latency and skew, slow, ns       2.745 and 1.242        2.596 and 1.092
   port register skew, ns                    0.883                  0.751
   IR drop VDD / VSS                         0.054% / 0.061%        0.047% / 0.051%
   power, mW                                 18.62                  18.60
   placed cells, area                        42,289, 640,744 um2    42,413, 641,929 um2
   ========================================  =====================  =====================

The project's checks, on the base revision then on the tone-erasure
revision:

.. table:: Project checks (run 011)

   ======================  ==========================================  ==========================================
   Check                   Base                                        Tone erasure
   ======================  ==========================================  ==========================================
   floorplan               pass                                        (same floorplan)
   free sinks              pass                                        (same tree)
   SRAM inputs             pass                                        (same placement)
   clock tree              pass: worst clock-pin slew 0.102 ns fast,   pass
                           0.167 ns slow; SRAM advance 0.309 to
                           0.535 ns
   SRAM hold               pass                                        pass
   TopMetal2, its cases    pass, pass                                  pass
   scan shift              pass, chains 0 to 3 of 940 flops            pass, chains 0 to 3 of 942, 941, 943, 940
   four-state reset        pass                                        pass, patched RTL and its netlist
   hand-off SDCs           6 of 6 comparisons within 1 ps              6 of 6 comparisons within 1 ps
   ======================  ==========================================  ==========================================

The clock-tree check of the base revision, from the run's log:

.. code-block:: text

   slew at the clock pins, ns, limit 0.150
   corner   pins      max over limit   worst pin
   slow     3926    0.167 7            u_mem_arb.g_capture[2].held[27]$_DFF_P_/CLK
   fast     3926    0.102 0            u_surv2.addr_q[0]$_DFF_P_/CLK

   SRAM clock advance over the neighbouring flops, slow corner, ns
   macro             flops    clock    first     last  advance
   u_delay.u_macro     188    1.907    2.442    2.728    0.535
   u_feq.u_macro       141    2.164    2.474    3.267    0.309
   u_rxmap.u_macro      84    1.913    2.439    2.712    0.525
   u_surv0.u_macro     170    2.391    2.792    3.036    0.400
   u_surv1.u_macro     170    2.279    2.718    3.230    0.439
   u_surv2.u_macro     170    2.236    2.718    3.214    0.482
   u_surv3.u_macro     170    2.059    2.591    3.328    0.531
   u_txmap.u_macro     106    2.005    2.388    2.668    0.382

   CLOCK TREE PASS

6 Tone-erasure revision
=======================

The ECO on the base revision's final database added 85 cells and moved,
resized and removed none (the count script and the sign-off agree); the
sign-off counted 215 nets rerouted. Equivalence to the patched RTL passed
(120 of 120 outputs, 3,857 registers' next states, clocks and resets, 1,926
macro inputs), and the frozen pins, pin order, outline and clock tree show
0 changes. Timing before and after, on the sign-off's extraction:

.. table:: Timing before and after the ECO, ns (run 011)

   ======  ======  =============  =============  ============  ============
   Mode    Corner  Setup, base    Setup, ECO     Hold, base    Hold, ECO
   ======  ======  =============  =============  ============  ============
   func    slow    +0.040         +0.045         +0.154        +0.154
   func    typ     +2.021         +2.020         +0.087        +0.087
   func    fast    +2.796         +2.796         +0.035        +0.036
   shift   slow    +4.205         +4.204         +0.167        +0.170
   shift   typ     +5.970         +5.970         +0.102        +0.102
   shift   fast    +6.971         +6.972         +0.035        +0.036
   ======  ======  =============  =============  ============  ============

7 Release runs
==============

After the run, in the same clone and build folder, with the record that the
run had written (``runs/signoff.csv``, the file that release 1.0 commits)
and ``make eco-tb`` to put the revision's bench back into
``build/eco/design.json``, the sign-off command ran its release bars on both
configurations side by side at 7 jobs each:

.. code-block:: text

   signoff run signoff/crediton_tcm.toml --release -j 7 --out build/signoff/release_base
   signoff run signoff/crediton_tcm_eco.toml --release -j 7 -D base_db=build/flow/final/crediton_tcm.odb \
       -D eco_out=build/eco/layout --out build/signoff/release_eco

Both passed, with every check run and the main figures compared with the
record (DRC 612 s and 655 s):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS crediton_tcm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS crediton_tcm_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The ``lock`` check was not applicable in that clone, in either run;
``signoff lock`` on the repository ends ``LOCK PASS``. Release 1.0 is the commit tagged ``v1.0``: ``4ae4077`` with
this record, ``runs/signoff.csv`` and documents added, and no change to a
file that the build reads.

8 Open
======

The closing setup slack is +0.040 ns at the slow corner. The advance fix
in the ECO picks among four cells by timing each with an unrouted net in
front of the pin; its result in this run lay within 0.06 ns of the
post-route figures (``u_surv2`` 0.502 estimated, 0.482 measured;
``u_txmap`` 0.401 and 0.382). The weaknesses listed in the README stand.
