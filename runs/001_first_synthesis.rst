.. ============================================================================
.. 001_first_synthesis.rst  Metric width from the first synthesis
.. ============================================================================

=========================================
Run 001: First synthesis and metric width
=========================================

1 Purpose
=========

The path-metric width ``METRIC_WIDTH`` is free from 8 to 12, and the
requirements ask for the width whose cell count comes nearest 32,000 at the
first synthesis. The full RTL of commit ``575d1ac`` was synthesized with the
project's flow (``flow/synth.tcl``, flat, ABC mapping for delay at the slow
corner) at widths 8, 9 and 10, each run being

.. code-block:: text

   STAGE_DIR=build/wsweep/W<w> METRIC_WIDTH=<w> yosys -c flow/synth.tcl

Logic cells exclude buffers and tie cells, as the requirements count them.

2 Results
=========

The counts below are from ``build/wsweep/W*/reports/cells.txt``.

.. table:: Cells against width

   =====  ===========  ==========  =======  ===========  =====================
   W      Logic cells  Flip-flops  Buffers  All cells    Logic area (um2)
   =====  ===========  ==========  =======  ===========  =====================
   8      30,808       3,743       7,700    38,508       436,805
   9      32,745       3,779       8,217    40,962       455,091
   10     34,245       3,815       8,746    42,991       471,070
   =====  ===========  ==========  =======  ===========  =====================

Width 9 is 2.3% above 32,000 and width 8 is 3.7% below it, so
``METRIC_WIDTH`` is set to 9 in ``rtl/crediton_tcm.sv``. Each step of width
moves about 1,700 cells, most of them in the ACS array and the BMU. The
vectors were generated again at width 9 (``tests/cases/``); their contents are
unchanged because the decoded bits do not depend on the width (below).

An earlier sweep on the RTL before the receive edges were final gave 30,908,
32,876 and 34,711 cells at widths 8, 9 and 10 (and 36,554 and 38,137 at 11
and 12), with the same choice.

3 Decoding loss
===============

``python3 model/decoding_loss.py`` compares the fixed-point decoder with an
unquantized one (exact squared distances to the true constellations,
floating-point metrics, the same pass schedule) on 1,600 symbols per point,
loads 2 to 12.

.. code-block:: text

   Decoder            1.0      1.5      2.0      2.5      3.0      3.5   SNR at 1e-04   Loss
   unquantized   3.61e-03 8.73e-04 1.99e-04 5.19e-05 3.56e-06 1.03e-06        2.26 dB   +0.00 dB
   W = 8         3.90e-03 9.54e-04 2.36e-04 6.13e-05 4.77e-06 1.03e-06        2.32 dB   +0.06 dB
   W = 9         3.90e-03 9.54e-04 2.36e-04 6.13e-05 4.77e-06 1.03e-06        2.32 dB   +0.06 dB
   W = 12        3.90e-03 9.54e-04 2.36e-04 6.13e-05 4.77e-06 1.03e-06        2.32 dB   +0.06 dB
   Decoded bits that differ from W = 12 over all points: W = 8: 0, W = 9: 0, W = 10: 0, W = 11: 0

The loss at width 9 is 0.06 dB at a bit error rate of 1e-4. Widths 8 to 12
decode the same bits, because a tone's four coset distances differ by
multiples of 64 before the shift by ``14 - W``, so the shift never reorders
two metrics. The loss comes from the width-independent parts: the error clip
at 63, the saturation at ``M``, the 1/16-grid rounding and slicing in the
bounding square.

4 Not checked
=============

The counts are before scan replacement, clock-tree and repair buffers. The
decoding loss rests on the model; the RTL is tied to the model by the
testbench vectors, not by this sweep.
