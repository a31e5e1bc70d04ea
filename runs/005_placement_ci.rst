.. ============================================================================
.. 005_placement_ci.rst  Placement of the current flow from a clean clone
.. ============================================================================

===================================================
Run 005: Placement of the current flow, clean clone
===================================================

1 Run
=====

``bash .ci/run`` was run in a fresh clone of commit ``bf150d5`` with an empty
home folder and no build folder, with 8 threads. It took 6 minutes
and ended ``5 passed, 0 failed``: the model self-test and vectors, the
function checks (bench, coverage 100%, mutants 29 of 30 and 18 of 20), the
flow through placement with the floorplan, flow and SRAM-input checks and
``signoff run --early``, the scan-shift simulation and the reset check.

2 Figures
=========

The figures below are from the clone's ``build/flow/*/reports``.

.. code-block:: text

   logic cells 32,761   flip-flops 3,779   clock gates 66   logic area 455,523 um2
   core 1582.56 x 1262.52 um   die 1606.56 x 1285.20 um (1.2500:1)   51.95 % at floorplan
   after placement 38,130 cells, 56.82 %   WNS -0.142 ns   TNS -0.941 ns
   global route (10 iterations): Metal2 3  Metal3 1  Metal4 0  Metal5 0  total overflow 4
   stage times: synthesis 34 s, floorplan 2 s, grid 1 s, placement 89 s

Against run 002E the north strip is 270 um, the macro tie cells are shared
and less capacity is held back in global routing, so the overflow falls from
3,138 to 4. The per-memory grants and holds of ``mem_arb`` removed the
cross-die paths from the re-slicer into the SRAM wrappers.

.. table:: Worst paths after placement, run 005 (slow corner, func)

   ======  ==========================================  =========================================
   Slack   Start                                       End
   ======  ==========================================  =========================================
   -0.142  ``u_rx_bmu.bm_metric[66]``                   ``u_rx_acs.dec_decisions[28]``
   -0.082  ``u_rx_reslice.queue_read[0]``               ``u_rx_reslice.sliced_y1[2]``
   -0.077  ``u_rx_survivor.tag_bank[0]``                ``u_rx_survivor.reversal[173]``
   -0.077  ``u_rx_survivor.tag_bank[0]``                ``u_rx_survivor.reversal[125]``
   -0.072  ``u_rx_survivor.tag_bank[0]``                ``u_rx_survivor.reversal[119]``
   -0.071  ``u_rx_survivor.tag_bank[0]``                ``u_rx_survivor.reversal[161]``
   -0.068  ``u_rx_reslice.queue_read[0]``               ``u_rx_reslice.sliced_y1[3]``
   -0.055  ``u_rx_survivor.tag_bank[0]``                ``u_rx_survivor.reversal[113]``
   -0.055  ``u_rx_reslice.queue_read[0]``               ``u_rx_reslice.sliced_y1[4]``
   -0.049  ``u_rx_survivor.tag_bank[0]``                ``u_rx_survivor.reversal[131]``
   ======  ==========================================  =========================================

The worst path is the ACS step (branch metric to decision), 1.7% of the
period. The trial netlist's bound of -0.43 ns is met.

.. image:: images/005_place.png
   :width: 600
