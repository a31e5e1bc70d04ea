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
