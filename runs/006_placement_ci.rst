.. ============================================================================
.. 006_placement_ci.rst  Placement after the registered bank select
.. ============================================================================

===================================================
Run 006: Placement after the registered bank select
===================================================

1 Run
=====

``bash .ci/run`` was run again in a fresh clone of commit ``68f918d``, which
registers the survivor bank select before the trace step (run 004, section
6), with an empty home folder and 8 threads. It took 7 minutes 20 seconds
and ended ``5 passed, 0 failed``. The bench's ``FIGURE rx_latency_cycles``
is 201, one cycle more than before, and ``symbol_cycles`` stays 512.

2 Figures
=========

The figures below are from the clone's ``build/flow/*/reports``.

.. code-block:: text

   logic cells 32,838   cell area at floorplan 458,100 um2
   core 1582.56 x 1262.52 um   die 1606.56 x 1285.20 um (1.2500:1)   52.07 % at floorplan
   after placement 38,240 cells, 57.00 %   WNS -0.069 ns   TNS -0.506 ns
   global route (10 iterations): Metal2 72  Metal3 6  Metal4 29  total overflow 107
   stage times: synthesis 42 s, floorplan 2 s, grid 1 s, placement 102 s

.. table:: Worst paths after placement, run 006 (slow corner, func)

   ======  ====================================  =====================================
   Slack   Start                                 End
   ======  ====================================  =====================================
   -0.069  ``u_rx_pack.bits_ready``              ``u_delay.wdata_q[40]``
   -0.050  ``u_rx_survivor.engine_state[0]``     ``u_rx_survivor.reversal[100]``
   -0.050  ``u_rx_survivor.engine_state[0]``     ``u_rx_survivor.reversal[40]``
   -0.048  ``u_rx_pack.bits_ready``              ``u_delay.wdata_q[39]``
   -0.044  ``u_rx_feq.tones_c[25]``              ``u_rx_feq.part_sum[80]``
   -0.035  ``u_rx_pack.bits_ready``              ``u_delay.wdata_q[37]``
   -0.029  ``u_rx_survivor.engine_state[0]``     ``u_rx_survivor.reversal[106]``
   -0.028  ``u_rx_survivor.engine_state[0]``     ``u_rx_survivor.reversal[28]``
   -0.027  ``u_rx_survivor.engine_state[0]``     ``u_rx_survivor.reversal[10]``
   -0.026  ``u_rx_pack.bits_ready``              ``u_delay.wdata_q[36]``
   ======  ====================================  =====================================

The trace paths no longer lead. The worst path is the packer's ready into the
delay-buffer write data through the re-slicer's read request, which shares
the wrapper's input multiplexer with the BMU's writes. The global-route
overflow at placement rose from 4 to 107, on Metal2 and Metal4, with the
same floorplan; it was not analysed further.

3 Clock tree
============

``make cts NUM_THREADS=8`` in the main build folder on the same commit gave
the same placement (TNS -0.506 ns) and, after the tree and repair, met every
func-mode check on placement parasitics:

.. code-block:: text

   corner check    WNS (ns)   TNS (ns)
   slow   setup       0.004      0.000
   slow   hold        0.067      0.000
   fast   setup       2.739      0.000
   fast   hold        0.060      0.000

The SRAM clock pins were tapped 0.14 to 0.62 ns ahead of their earliest
neighbouring flop at the slow corner (``build/flow/cts/reports/sram_taps.txt``).
4 Global route
==============

``make route NUM_THREADS=8`` on this database left a global-route overflow
of 30 (Metal2 9, Metal3 4, Metal4 11, Metal5 6). On global-route
parasitics, before and after the repair of slew, setup and hold:

.. code-block:: text

   corner check    WNS (ns)   TNS (ns)        after repair   WNS (ns)   TNS (ns)
   slow   setup      -5.781   -972.464                        -0.005     -0.007
   slow   hold       -0.432    -37.390                         0.102      0.000
   fast   setup       2.462      0.000                         2.794      0.000
   fast   hold       -0.360    -37.390                         0.021      0.000

The two endpoints left at the slow corner are in the FEQ adder tree
(``u_rx_feq.tones_c[7]`` to ``part_sum[80]``, -0.005 ns) and on the survivor
write data (``u_rx_survivor.stream_step[0]`` to ``u_surv3.wdata_q[41]``,
-0.002 ns). The registered bank select removed the trace paths that had
failed by 0.963 ns.

Detailed routing of this database was stopped by hand after iteration 3, at
the end of the working session, with the count falling faster than in run
004 (1,773 after the same iteration there):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24739.
   [INFO DRT-0199]   Number of violations = 13165.
   [INFO DRT-0199]   Number of violations = 12495.
   [INFO DRT-0199]   Number of violations = 1096.

Whether it converges is still open.

.. image:: images/006_place.png
   :width: 600
