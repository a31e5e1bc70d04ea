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
