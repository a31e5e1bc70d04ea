.. ============================================================================
.. 010_tone_erasure.rst  Tone-erasure ECO on the signed-off base
.. ============================================================================

=================================================
Run 010: Tone-erasure ECO on the signed-off base
=================================================

1 Run
=====

The tone-erasure revision (Crediton-TCM Specification, section 13) was
taken as a scripted netlist edit on the final database of run 009's closing
run, which is signed off. The run used a clone of commit ``878e3e2`` with
its own build folder and these targets, with ``BASE_DB`` naming the closing
run's final database:

.. code-block:: text

   make eco-synth
   make eco-layout NUM_THREADS=4 BASE_DB=... BASE_SPEF=... SCAN_LIST=...
   make eco-count BASE_DB=...
   make eco-signoff SIGNOFF_JOBS=4 BASE_DB=...

``eco-synth`` synthesises the patched RTL (41,197 cells, 3,857 flops, six
more than the base) as the reference for equivalence. ``eco-layout`` took
329 s at 4 threads.

2 Change
========

The edit adds the six flag flops on free sinks of the existing map, error
and distance leaves of the BMU, one gate per coset-distance bit, the
one-bit-load detection, buffers at ``u_rxmap``'s spare-bit outputs and three
delay cells for hold. Only the new cells were legalised, with every other
cell locked, and only the touched nets were routed again.

.. table:: Cells against the base database (``make eco-count``)

   ================================  ======
   Item                              Count
   ================================  ======
   cells added                       85
   cells moved                       0
   cells resized                     0
   cells removed                     0
   nets routed again (ECO script)    163
   ================================  ======

The count fails above 300; with ``ECO_LIMIT=10`` it was seen to fail.

3 Sign-off
==========

The revision's own configuration (``signoff/crediton_tcm_eco.toml``)
includes the same locked limits, the patched RTL and bench, and a
``[frozen]`` table on the base database. Its first run passed every check
but ``record``, which asks for the revision's figures in
``runs/signoff.csv``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF FAIL crediton_tcm_eco (not signed off): 29 passed; failed: record

A second run with ``SIGNOFF_FLAGS=--record`` ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1115 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS crediton_tcm_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Its rows in ``runs/signoff.csv`` are those that the command wrote in the
clone of that run, added beside the base revision's rows of run 009.

The sign-off counted 85 cells added and none moved, resized or removed,
within the goal of 300, and 239 nets rerouted.

.. table:: Timing before and after the ECO (the sign-off's extraction, 5% OCV)

   ======  ======  =============  =============  ============  ============
   Mode    Corner  Setup, base    Setup, ECO     Hold, base    Hold, ECO
   ======  ======  =============  =============  ============  ============
   func    slow    +0.066         +0.066         +0.171        +0.171
   func    typ     +1.904         +1.900         +0.086        +0.086
   func    fast    +2.794         +2.793         +0.030        +0.030
   shift   slow    +4.172         +4.169         +0.174        +0.179
   shift   typ     +5.995         +5.994         +0.095        +0.095
   shift   fast    +6.962         +6.961         +0.031        +0.031
   ======  ======  =============  =============  ============  ============

Power at the workload is 18.62 mW, as in the base, and the IR drop 0.06%.

4 Open
======

The bench of the revision runs the erasure test on the patched RTL; the
gate-level simulation and mutants of the sign-off passed on it. The scan
shift check (``make check-scan``) ran on the ECO netlist of a development
copy only, not on this run's; the flags join core_clk chains 0 to 2. The
hand-off views of the revision, its run from ``make signoff`` and release
1.0 are not done.
