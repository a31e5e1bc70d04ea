.. ============================================================================
.. 003_verification.rst  Testbench, coverage, mutants and netlist checks
.. ============================================================================

======================================================
Run 003: Testbench, coverage, mutants and netlist checks
======================================================

1 Runs
======

``signoff run signoff/crediton_tcm.toml --only lock,design,bench`` and
``--only mutants,coverage`` were run on the RTL of commit ``199281c``
(``METRIC_WIDTH`` = 9) with the first bench, and again on commit ``7c1091b``
after three survivors had been given better tests.

.. table:: Function checks

   =====================  ==================  ==================
   Figure                 Commit ``199281c``  Commit ``7c1091b``
   =====================  ==================  ==================
   bench runs passing     12 of 12            12 of 12
   ``symbol_cycles``      512                 512
   ``rx_latency_cycles``  200                 200
   lines covered          99.8%               100% (1124)
   branches covered       99.6%               100% (501)
   mutants caught         29 of 30            29 of 30
   control mutants        15 of 20            18 of 20
   =====================  ==================  ==================

2 Survivors
===========

Three survivors were caught by new checks:

* 98, the packer's pair count. The ``invalid`` and ``maxdist`` cases now end a
  symbol's data exactly on a word at pair 509 or 510 with no bits in pairs 510
  and 511; the mutant sent the final word without ``frm_rx_last`` and then an
  extra word.
* 100, the re-slicer held on a bounded wait for another memory. ``maxdist``
  now starts with eight symbols at full rate while only ``u_txmap``, the
  survivor banks and the registers are read, where nothing may lower
  ``fft_ready``; the RTL blocked 0 cycles over 142 reads and the mutant 60.
* 95, an extra side-data read of bank 1. ``stall`` now holds the framer for
  300 cycles every three words with the FFT at full rate and reads all four
  banks inside each stall; the mutant's ``u_surv1`` read finished only after
  the stall.

Three survive, each with port traces identical to the RTL's in all twelve
runs:

* 6, the delay-buffer enable not forced low in the quiet cycle before a core
  reset. One more datapath write of a pair accepted before the reset lands.
  The specification does not fix the delay-buffer write cycle, so neither
  outcome is wrong at the ports.
* 99, bank 0 enabled in idle cycles. Only reads that nothing captures are
  added, which changes power and nothing else.
* 105, the block-lead term of ``rx_room``. The side-word term bounds the same
  case whenever the stream trails the decoder by at most two blocks, so the
  term appears redundant. This rests on simulation, not on a proof.

3 Gate-level simulation
=======================

``signoff run --only gatesim`` passed every run on the synthesized netlist
and failed every run on the placed one, from two of the four starts, with a
framer word and an IFFT pair seen 13 ns and 30 ns into the power-up reset.
The core enters reset only on the fifth ``core_clk`` edge after
``core_rst_n`` falls, so a netlist that starts from a random state may show
outputs before that. The bench now judges no output until the power-up reset
has acted, and ``gatesim`` then passed all 24 items (every run on both
netlists from three random starts and from all ones) in 89 s.

4 Netlist checks
================

``make check-scan`` traced eight chains in the placed netlist (four of 922
flops on ``core_clk`` and 24, 22, 22 and 23 on ``apb_clk``, all 3,779 flops)
and flushed every bit of every chain in 48 s with no wrong bit. It failed on a
netlist with two scan connections swapped, on one with a scan enable tied low,
and with a wrong chain length. ``make check-xprop`` found no unknown control
output after both resets on the RTL and on the placed netlist, and failed on a
copy of ``rx_feq.sv`` without the ``fft_ready`` reset and on a netlist with a
pair-counter reset tied off.

5 Equivalence
=============

``signoff run --only equiv,rtl`` on the placed database of run 002E (RTL of
commit ``7c1091b``) passed both checks: the placed netlist equals the
synthesized one (6 of 6 items, 9 s) and matches the RTL (6 of 6 items,
42 s), each compared with ``scan_en`` and ``test_mode`` held at 0 and the
scan outputs left out.

