.. ============================================================================
.. 013_release.rst  Three revisions from one clone, and release 1.1
.. ============================================================================

=============================================================
Run 013: Three revisions from one clone, and release 1.1
=============================================================

1 Run
=====

The run built the three revisions, their hand-off views and every check
from a fresh clone into an empty build folder, with no stamp set by hand::

    make signoff NUM_THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record

It started from commit ``edfa200``. The base revision's flow ran to its final
stage, and its first hand-off view session then stopped on the spare cells'
open outputs, which the view script counted as drivers without parasitics
(``views: parasitics missing on 432 drivers``). The run was stopped in the
tone-erasure revision's layout, the fix (commit ``7efd97a``, the view script
only) was pulled into the same clone, and ``make signoff`` was started again
there with the same settings. The flow stages' stamps are named after the
content of their inputs, which the fix did not touch, so the second run took
the base revision's stages as built and built everything after them:
views, both later revisions, the sign-off runs and the checks. It ended
after 2,814 s::

    SIGNOFF PASS crediton_tcm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS crediton_tcm_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS crediton_tcm_metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    == metal-build failed
    == metal-check-clock-tree failed
    == metal-check-sram-hold failed
    29 passed, 3 failed

The three failures had one cause: the metal edit leaves the tie cell that
the tone-erasure revision's ID edit added with a net and no load, and the
view script and the layout checks' parasitic test took its output for a
driver without parasitics (``parasitics missing on 1 drivers ... first
u_apb_regs.id_revision_tie/L_HI``). Both scripts now pass outputs with no
load (commits ``447d2a8`` and ``a5416af``). With those pulled into the clone,
``make metal-build metal-check-clock-tree metal-check-sram-hold`` passed
there in 471 s, with the changed-mask list and the metal revision's views.
The sign-off runs and the other steps were not run again, and the record
(``runs/signoff.csv``) is the one that the sign-off runs wrote.

The changes against run 012 are listed in its record and in the Crediton-TCM
Design Review, section 4: clock gates cloned for sinks that a macro
separates, late clock pins moved by the ECO, two spare antenna diodes in each
island, and the metal edit's diode repair.

2 Base revision
===============

The base revision carries 48 islands of 14 spare cells, 672 in all (432
gates and flops, 144 tie cells and 96 antenna diodes), none used. The project's check read::

    spare-cells: 672 spare cells in 48 islands, 41960 logic cells
    spare-cells: distance to the nearest spare: median 90.4 um, 90% 145.2 um, 99% 166.8 um
    spare-cells: worst 178.7 um at output13930 (sg13g2_buf_1, 649.92 1271.97), nearest spare_32_13
    spare-cells: 672 spare cells, 672 unused, 0 used
    SPARE CELLS PASS

.. figure:: images/013_congestion_spares.png

   Global-route usage of run 013 with the spare islands (cyan)

.. figure:: images/013_layout.png

   Final layout of the base revision, run 013

The clock-tree stage cloned 39 clock gates for groups of sinks that a macro
separates. The table gives the slow-corner setup through the route stages,
on the flow's parasitics with the corner's capacitance factor, against the
runs before (Crediton-TCM Design Review, section 4, D3).

.. table:: Setup at the slow corner through the route stages

   ===============================================  ==================  ==================  ==================
   Step                                             Run 011             Run 012             Run 013
   ===============================================  ==================  ==================  ==================
   global route, end of stage                       -0.140 ns, 15 ends  +0.146 ns, 0 ends   +0.062 ns, 0 ends
   ECO's first extraction (detailed route)          -0.244 ns, 43 ends  -0.500 ns, 3 ends   -0.004 ns, 1 end
   hold at the fast corner, same extraction         n/a                 -0.025 ns           -0.035 ns, 1 end
   ECO rounds, cells added or resized               167, 28, 8, 0       113, 101, 61, 0     62, 22, 0, 0
   sign-off setup at the slow corner                +0.040 ns           +0.106 ns           +0.210 ns
   ===============================================  ==================  ==================  ==================

The ECO's first round found 9 clock pins over 0.17 ns of slew (51 in run
012), no clock gate over 0.40 ns and no clock pin over 0.9 ns after the
mean. The sign-off read a core-clock skew of 0.812 ns (1.826 ns in run 012)
and a port register skew of 0.410 ns.

3 Tone-erasure revision
=======================

The tone-erasure edit added 84 cells and moved, resized or removed none
(``eco_count: PASS, 84 cells added, moved or resized, limit 300``),
rerouted 162 nets by its own count (226 by the sign-off's), and left every
spare cell unused (``672 spare cells, 672 unused, 0 used``). It includes the
ID edit, a tie-high and a ``nand2b`` in ``u_apb_regs``, and the sign-off's
equivalence with the patched RTL (ID 0x5443_4D02) passed on 3,857
registers.

4 Metal revision
================

The metal edit used 11 spare cells and changed no cell or fill
(``eco_count: PASS, 0 cells or fill changed, limit 0``), with the sign-off's
figures ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` all 0 and ``base_layers``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree`` unchanged. Its log, in part::

    spare_23_0   sg13g2_sdfrbpq_1     131.9 um from its target
    spare_23_0 clock clknet_leaf_49_core_clk_regs, reset rsttree_0_396_net13479
    spare_14_4   sg13g2_nand2b_1      191.3 um from its target
    u_mem_arb.rx_stalled_set_n spans 1096 um, driven on by spare_14_9
    u_mem_arb.rx_stalled spans 1071 um, driven on by spare_23_9
    spare_3_10 guards net10469 at spare_3_4
    spare_23_10 guards u_mem_arb.rx_stalled_set_n_far at spare_23_3

Two nets broke the antenna ratio after the first detailed route and took a
spare diode each; the second route left none. The changed-mask list
(``views/crediton_tcm_metal_masks.txt``, generated by
``checks/changed_masks.py``) names Metal1 to Metal5 and Via1 to Via4 as
changed and every base layer, TopMetal1, TopMetal2 and their vias as
unchanged::

    8/0     Metal1.drawing       yes     yes     0.226    0      yes      yes
    10/0    Metal2.drawing       yes     yes     106.510  0      yes      yes
    30/0    Metal3.drawing       yes     yes     341.044  0      yes      yes
    50/0    Metal4.drawing       yes     yes     367.750  0      yes      yes
    67/0    Metal5.drawing       yes     yes     965.080  0      yes      yes
    126/0   TopMetal1.drawing    yes     yes     0.000    0      no       no
    134/0   TopMetal2.drawing    yes     yes     0.000    0      no       no

The sign-off's equivalence with the patched RTL (ID 0x5443_4D03,
``RX_STALLED``) passed on 3,858 registers. The stall flag's flop is on no
scan chain, so the scan check ran on the tone-erasure revision's chains.

5 Stage times
=============

The table gives the run time of each stage at 8 threads.

.. table:: Stage times of run 013

   ===========================  ==========
   Stage                        Time, s
   ===========================  ==========
   synthesis                    45
   floorplan and grid           5
   placement                    265
   clock tree                   59
   global route                 596
   detailed route               2,599
   ECO, four rounds             1,018
   final                        6
   base revision's views        227
   tone-erasure layout          216
   tone-erasure views           224
   metal layout                 364
   metal views                  255
   sign-off DRC, base           1,404
   sign-off DRC, tone erasure   1,513
   sign-off DRC, metal          1,412
   ===========================  ==========

The three sign-off runs ran side by side at 4 jobs each.

6 Release runs
==============

``signoff run --release`` was then run on the three configurations in the
same clone, side by side at 4 jobs each, with the record that the sign-off
runs had written::

    SIGNOFF PASS crediton_tcm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS crediton_tcm_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS crediton_tcm_metal: 30 passed; not applicable: lock, rebuilt, levels, faults

The ``lock`` check is not applicable in a clone, and ``signoff lock`` passes
on the repository. No second unbroken ``make signoff`` was made from the
record commit.
