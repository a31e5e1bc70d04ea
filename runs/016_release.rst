.. ============================================================================
.. 016_release.rst  Release 1.3: release 1.2's layout scripts, restored checks
.. ============================================================================

========================================================================
Run 016: Release 1.3, release 1.2's layout scripts under restored checks
========================================================================

1 Run
=====

Commit ``257fbb3`` restored three checks that could not fail on a wrong
input (section 2) and changed no layout script; ``flow/settings.tcl`` lost
two tolerance settings that only the floorplan check had read. The run built the three
revisions, their hand-off views, the three sign-off runs and every project
check with one ``make signoff`` in a fresh clone of ``257fbb3`` into an
empty build folder, at 8 threads with four jobs to each sign-off run, and
with no stamp set by hand and no step run again. It ran without
``--record``, so each sign-off run compared its figures with the record of
release 1.2 (``runs/signoff.csv``, run 015)::

    make signoff NUM_THREADS=8 SIGNOFF_JOBS=4

It ran through unbroken in 169 minutes (``real 168m48.761s``) and ended::

    SIGNOFF PASS crediton_tcm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS crediton_tcm_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS crediton_tcm_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
    35 passed, 0 failed

The two new project checks passed on the real revisions::

    eco_count: PASS, 86 cells added, moved or resized, limit 300: 86 added, 0 moved, 0 resized, 0 removed (fill not counted)
    grid-frozen: 39795 supply shapes and 8 macros in the base, 39795 and 8 in the revision
    GRID FROZEN PASS
    eco_count: PASS, 0 cells or fill changed, limit 0: 0 added, 0 moved, 0 resized, 0 removed (fill counted)
    grid-frozen: 39795 supply shapes and 8 macros in the base, 39795 and 8 in the revision
    GRID FROZEN PASS

and the tone-erasure sign-off's frozen check read ``pass layer/TopVia1``,
``TopMetal1``, ``TopVia2`` and ``TopMetal2: 0 changes`` (the metal
revision's the same), with 84 cells added and none removed, resized or
moved.

2 Restored checks
=================

- Outline. ``flow/check_floorplan.tcl`` took its ratio and utilization
  targets from ``die_aspect_ratio`` and ``target_utilization`` in
  ``flow/settings.tcl``, from which ``flow/floorplan.tcl`` builds the
  outline, so a wrong setting moved the target with the layout. The check
  now holds the outline to the Crediton-TCM Specification, section 10.1:
  1.25:1 within 0.5% and 52% within 0.25 point at the floorplan, typed into
  the check. ``RATIO`` and ``UTILIZATION`` still override them.
- Power grid. The tone-erasure and metal revisions' ``[frozen]`` tables
  now hold TopVia1, TopMetal1, TopVia2 and TopMetal2 (``layers``), and
  ``checks/grid_frozen.tcl`` (``make eco-check-grid``, ``metal-check-grid``)
  compares every supply wire and via on every layer, the Metal5 straps over
  each SRAM and every macro with the start database. Both targets are
  project checks of ``make signoff``, which now has 35 steps.
- Macros. ``flow/eco_count.tcl`` counted a moved macro as one of the 300
  cells. It now keeps macros apart and fails on any macro added, removed,
  moved or resized, whatever the limit (``make eco-count``,
  ``metal-count``).

3 Failing inputs
================

Each restored check was run once on a deliberately wrong input, each in a
scratch copy outside the build, and failed. The scratch databases are
copies of this run's final databases, edited by short OpenROAD scripts
that are not part of the repository: a macro moved east by one site
(0.48 um), or a supply strap cut by a 2 um gap at its middle. The sign-off
runs were ``signoff run ... --only frozen`` with the scratch database in
place of the revision's (``-D eco_out=`` or ``-D metal_out=``).

.. list-table:: Restored checks on wrong inputs
   :header-rows: 1
   :widths: 30 25 45

   * - Input
     - Check
     - Result
   * - ``die_aspect_ratio`` 1.30 in a scratch copy of the settings
     - ``flow/check_floorplan.tcl`` on the scratch floorplan
     - ``FAIL outline: die 1641.12 x 1262.52 um is 1.2999:1, not 1.2500:1 within 0.5%``
   * - ``target_utilization`` 0.56 in a scratch copy of the settings
     - ``flow/check_floorplan.tcl`` on the scratch floorplan
     - ``FAIL utilization: 56.02% of the core, not 52.00% within 0.25 points``
   * - ``RATIO=1.30`` on the placed database
     - ``make check-floorplan``
     - ``FAIL outline: die 1606.56 x 1285.20 um is 1.2500:1, not 1.3000:1 within 0.5%``
   * - ``UTILIZATION=0.56`` on the placed database
     - ``make check-floorplan``
     - ``FAIL utilization: 52.07% of the core, not 56.00% within 0.25 points``
   * - tone erasure, ``u_rxmap.u_macro`` moved by one site
     - ``flow/eco_count.tcl``
     - ``eco_count: FAIL, frozen macros changed: u_rxmap.u_macro``; the count of ``e91dfd6`` passed it: ``87 cells added, moved or resized, limit 300``
   * - the same
     - ``checks/grid_frozen.tcl``
     - ``FAIL macro u_rxmap.u_macro``, its place {12000 211680} -> {12480 211680}
   * - tone erasure, a TopMetal2 VDD strap cut
     - sign-off ``frozen``
     - ``fail layer/TopMetal2: 1 changes: VDD (wire 10000 new at 0 1256.34)``
   * - the same
     - ``checks/grid_frozen.tcl``
     - the strap gone and two pieces new (3 failures)
   * - tone erasure, a Metal5 VDD strap over ``u_rxmap`` cut
     - ``checks/grid_frozen.tcl``
     - the strap gone, two pieces new, and ``FAIL u_rxmap.u_macro: Metal5 straps over it changed`` (32 in the base, 31 unchanged)
   * - metal, ``u_surv2.u_macro`` moved by one site
     - ``flow/eco_count.tcl`` (``METAL_ONLY=1``)
     - ``eco_count: FAIL, frozen macros changed: u_surv2.u_macro``
   * - the same
     - ``checks/grid_frozen.tcl``
     - ``FAIL macro u_surv2.u_macro``
   * - the same
     - sign-off ``frozen``
     - ``fail base_layers``: the macro gone from 770.4 257.04 and new at 770.88 257.04
   * - metal, a TopMetal1 VDD strap cut
     - sign-off ``frozen``
     - ``fail layer/TopMetal1: 1 changes``
   * - the same
     - ``checks/grid_frozen.tcl``
     - the strap gone and two pieces new (3 failures)

A layout built from either changed setting stops in placement
(``DPL-0033``: the spare cells' fixed places fall outside the rows of the
other outline), so the floorplan check was run on each scratch copy's
floorplan database; its keep-out item failed there as well, since no cell
was placed yet. The floorplan check of ``e91dfd6``, with the settings of
that commit and the ratio set to 1.30, passed the outline and utilization
items on the same scratch floorplan. The unchanged databases passed every
check in the table.
Two inputs pass the sign-off's ``frozen`` check, which is why the project's
checks stand beside it: the tone-erasure revision with a moved macro
(``keep`` holds no placement, since the requirement lets the ECO move up to
300 cells), and the Metal5 cut, since signal wires share Metal5. In a
scratch run, the sign-off's ``placement`` key also passed on this run's
tone-erasure revision (0 changes); it is not in the table, because it would
forbid the cell moves that the requirement allows.

4 Figures
=========

Every figure of the record (``runs/signoff.csv``, 47 figures over the three
revisions) read the same as in run 015 to its six digits, by the sign-off's
``record`` check and by a comparison of each ``report.json`` with the file.
The figures outside the record that the README and the integration notes
give were read again from this run's reports and are also run 015's:

.. table:: Sign-off figures, base / tone erasure / metal

   ==============================================  ==================================================
   Figure                                          Run 016
   ==============================================  ==================================================
   Power at the workload, mW (goal 17.6)           17.239 / 17.247 / 17.255
   Clock network, mW (goal 6.7)                    6.127 / 6.127 / 6.130
   Setup func slow, ns                             +0.092 / +0.092 / +0.092
   Hold, both modes, fast, ns                      +0.033 / +0.033 / +0.034
   Clock latency slow, ns; sign-off skew, ns       2.613; 1.237 / 2.613; 1.238 / 2.613; 1.237
   Port registers, func slow / typ / fast, ns      0.420 / 0.338 / 0.284 (base), at ``u_rx_feq.in_tones[7]``
   Project check: register skew slow, ns           1.299 on all three (plan 0.40, pending)
   IR drop VDD                                     0.077% (0.928 mV) on all three
   Cell area, um2                                  632,115 / 633,434 / 633,434
   DRC, router markers                             0, 0 on all three
   ==============================================  ==================================================

The base revision's final layout picture (``make final``) is pixel for
pixel run 015's, and the metal revision's changed-mask list is the same
file as ``views/crediton_tcm_metal_masks.txt``. No GDS of run 015 was kept,
so the masks were not compared byte by byte.

.. figure:: images/016_layout.png

   Final layout of the base revision, run 016

5 Stage times
=============

This machine ran the stages about a third slower than run 015's. The
results of every stage up to the ECO rounds were those of run 015: the
rounds added or resized 133, 39, 4 and 0 cells, and round 3 cloned
``u_surv0``'s load gate from ``clock_sink_net16556`` again.

.. table:: Stage times at 8 threads, s

   ===========================  ======  ======
   Stage                        015     016
   ===========================  ======  ======
   synthesis                    34      33
   floorplan and grid           3       3
   placement                    221     219
   clock tree                   99      113
   global route                 516     696
   detailed route               1,948   2,596
   ECO                          1,222   1,721
   final                        4       6
   tone-erasure layout          342     493
   metal layout                 287     451
   ===========================  ======  ======

The three sign-off runs ran side by side at 4 jobs each; their DRC took
2,059, 2,137 and 2,019 s.

6 Release runs
==============

``signoff run --release`` was then run on the three configurations in the
same clone, side by side at 4 jobs each, with the record that release 1.2
commits, and passed with every check run and the figures compared with the
record, in 26 minutes::

    SIGNOFF PASS crediton_tcm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS crediton_tcm_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS crediton_tcm_metal: 30 passed; not applicable: lock, rebuilt, levels, faults

The ``lock`` check is not applicable in a clone, and ``signoff lock`` passes
on the repository. The figures of this record were read from a copy of the
sign-off folders of ``make signoff`` taken before the release runs replaced
them.

7 Continuous integration
========================

``make ci`` (the README's test command) ran in a fresh clone of ``257fbb3``
with an empty ``HOME`` at 6 threads and ended ``5 passed, 0 failed`` in
9 minutes.
