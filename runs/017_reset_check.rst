.. ============================================================================
.. 017_reset_check.rst  Release 1.3's layouts under the stronger reset check
.. ============================================================================

==================================================================
Run 017: Release 1.3's layouts under the stronger reset check
==================================================================

1 Run
=====

Commit ``7ca91bc`` made the project's reset check (``checks/xprop_tb.sv``,
``checks/README.rst``, section 4) hold the eight stream outputs to their
reset values while the core is in reset, and changed nothing else that the
flow, the ECOs or the sign-off read. The run rebuilt release 1.3's three
revisions in a fresh clone into an empty build folder and ran
``make signoff`` on them with the new check, in two ``make`` calls in the
same clone and build folder, at 8 threads:

1. At ``a5e7dae`` (release 1.3's build inputs with its record and
   documents), ``make build/metal/stamp-6d670c7f8d4881e8``: synthesis to the
   ECO stage and the tone-erasure and metal layouts, in 205 minutes.
2. At ``7ca91bc``, after ``git checkout`` in the clone,
   ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=4``. The stage keys of the
   layouts are digests of their inputs' content, which the checkout did not
   change, so ``make -q`` found all three layout stamps current and no
   layout stage ran again. The call built the hand-off views, the later
   revisions' synthesis, views and changed-mask list, and ran the three
   sign-off runs and every project check, without ``--record``, so each
   sign-off run compared its figures with the record of release 1.2
   (``runs/signoff.csv``, run 015).

It is therefore not one unbroken ``make signoff`` from an empty folder, as
runs 015 and 016 were; the split was made to start the layouts while the
check was being written. The second call took 84 minutes (5,040 s) and ended::

    SIGNOFF PASS crediton_tcm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS crediton_tcm_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS crediton_tcm_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
    35 passed, 0 failed

Each sign-off run's ``record`` check passed (17, 18 and 18 items).

2 Reset check
=============

The check passed on the RTL and final netlist of each revision, each
with 19 samples in reset and none off its value::

    build/checks/xprop/netlist.log:in reset          19 samples in reset, 0 outputs off their reset value
    build/eco/checks/xprop/netlist.log:in reset          19 samples in reset, 0 outputs off their reset value
    build/metal/checks/xprop/netlist.log:in reset          19 samples in reset, 0 outputs off their reset value

The RTL runs (``rtl.log`` in the same folders) read the same. The failing
inputs of ``checks/README.rst``, section 6, were run before the commit:
the RTL with ``ifft_data`` reset to all ones in ``rtl/tx_gain.sv`` line
166, with ``ifft_last`` reset to 1 and with ``frm_rx_data`` reset to 1 in
``rtl/rx_pack.sv`` (each 19 of 19 samples off), and this run's final
netlist with ``RESET_B`` of ``u_tx_gain.ifft_data[0]`` tied high
(``ifft_data`` unknown in all 19 samples). The check of ``a5e7dae`` passes
each of these.

3 Layouts
=========

The ECO rounds made the same changes as in runs 015 and 016: 133, 39, 4
and 0 cells added or resized, and round 3 cloned ``u_surv0``'s load gate
from ``clock_sink_net16556``. The base revision's final layout picture,
reduced as the committed one was (``convert -resize 1000x -colors 64``),
differs from ``images/016_layout.png`` in 0 pixels, and the small picture
is byte for byte ``images/016_layout_small.png``. The tone-erasure layout
added 84 cells and routed 162 nets again, and the metal revision's
eco-count read 0 cells or fill changed.

Every figure of the record (``runs/signoff.csv``, 47 figures over the three
revisions) read the same as in runs 015 and 016 to its six digits, by the
sign-off's ``record`` check and by a comparison of each ``report.json``
with the file: power at the workload 17.239 / 17.247 / 17.255 mW, setup
func slow +0.092 ns on all three, hold +0.033 / +0.033 / +0.034 ns, cell
area 632,115 / 633,434 / 633,434 um2. The project's clock tree check read
the same register skew and mean arrival as run 016, 1.299 and 2.743 ns at
the slow corner (plan 0.40 and 2.2 ns, pending).

.. figure:: images/016_layout.png

   Final layout of the base revision, run 016; run 017's picture differs
   from it in 0 pixels

4 Stage times
=============

``make ci`` ran beside the first call from placement to global route
(6 threads), and this machine ran the stages slower than run 016's.

.. table:: Stage times at 8 threads, s

   ===========================  ======  ======
   Stage                        016     017
   ===========================  ======  ======
   synthesis                    33      89
   floorplan and grid           3       9
   placement                    219     582
   clock tree                   113     314
   global route                 696     1,741
   detailed route               2,596   4,866
   ECO                          1,721   3,016
   final                        6       6
   tone-erasure layout          493     805
   metal layout                 451     718
   ===========================  ======  ======

The three sign-off runs ran side by side at 4 jobs each; their DRC took
3,102, 3,103 and 2,791 s.

5 Not compared
==============

No GDS of run 016 was kept, so this run's masks were not compared with
run 016's byte for byte.

6 Release runs
==============

``signoff run --release`` was then run on the three configurations in the
same clone at ``7ca91bc``, side by side at 4 jobs each, with the record
that release 1.2 commits, after the sign-off folders' ``report.json`` files
of ``make signoff`` had been copied aside for the comparison of section 3.
It passed on all three in 37 minutes (2,190 s)::

    SIGNOFF PASS crediton_tcm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS crediton_tcm_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS crediton_tcm_metal: 30 passed; not applicable: lock, rebuilt, levels, faults

The ``lock`` check is not applicable in a clone; ``signoff lock`` passes on
the repository.

7 Continuous integration
========================

``make ci`` (the README's test command) ran in a fresh clone of
``7ca91bc`` with an empty ``HOME`` at 6 threads and ended ``5 passed,
0 failed`` in 20 minutes; its reset check passed on the RTL and the placed
netlist.
