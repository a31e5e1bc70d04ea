.. ============================================================================
.. 015_release.rst  Release 1.2: three revisions from one unbroken run
.. ============================================================================

=====================================================================
Run 015: Release 1.2, three revisions from one unbroken run
=====================================================================

1 Run
=====

The run built the three revisions, their hand-off views, the three sign-off
runs and every project check with one ``make signoff`` in a fresh clone of
commit ``338ab7a`` into an empty build folder, at 8 threads with four jobs
to each sign-off run, and with no stamp set by hand and no step run again::

    make signoff NUM_THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record

It ran through unbroken in 121 minutes (``real 120m50.564s``) and ended::

    SIGNOFF PASS crediton_tcm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS crediton_tcm_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS crediton_tcm_metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    33 passed, 0 failed

The record (``runs/signoff.csv``) is the one that these three runs wrote.
Every step of ``make signoff`` had run once on the layouts of run 014's
second trial, which differ from this run's only in the ECO stage's third
and fourth rounds (Crediton-TCM Design Review, section 5, E1).

The one change against run 014's second trial (``a7d3d8e``) is a rule of
the ECO stage for registers on port paths (commit ``338ab7a``; Crediton-TCM
Specification, section 11.2): in each functional round, a register on a
timed port path that is clocked more than 0.45 ns after its clock's mean at
the slow corner moves, behind a clock gate, to a clone of the gate beside
it, clocked from the net of the gate's tree within 200 um whose predicted
arrival lands it nearest the mean. The rule was first run on run 014's
second trial's database after its first two ECO rounds, in a round of its
own: it found ``u_surv0.wdata_q[0]`` 0.589 ns after the mean (0.561 ns by the
sign-off), added the clone and two hold cells, and left the register
0.122 ns after the mean once routed and extracted.

2 Port registers in the ECO stage
=================================

Up to detailed routing the stages took the same content keys as run 014's
second trial and gave the same global-route report. In the first ECO round
the rule found the register but no net for its clone: every net of the top
tree within 200 um predicted over 0.35 ns after the mean, the most that
the rule takes. The first round then made the same repairs as the second
trial (the split net, 14 clock-pin buffers, three SRAM retaps). The third
round (``func``) found the register again and took one of the first
round's clock-pin buffer nets::

    eco: port register u_surv0.wdata_q[0]$_DFF_P_ clocked 0.589 ns after the mean
    eco: 301 port registers, 1 over 0.45 ns after the mean, 1 behind a clock gate
    eco: 1 late port registers of clknet_4_1__leaf_u_surv0.load_clk on u_surv0.u_load_gate.u_cell_clone0 from clock_sink_net16556, predicted 0.221 ns, timed 0.098 ns from the mean
    eco: 4 cells added or resized, 11 nets routed again

The fourth round found no port register over the bound and nothing else to
repair. The sign-off's port register window then read, in the functional
mode, 0.420, 0.338 and 0.284 ns at the slow, typical and fast corners, all
at ``u_rx_feq.in_tones[7]`` (limit 0.5 ns; 0.561 ns at ``u_surv0.wdata_q[0]``
in the second trial). ``u_rx_feq.in_tones`` hangs on a leaf of the register
tree whose wire runs 540 um from its parent; 0.08 ns of room remains.

.. table:: ECO rounds

   =====  ======  =====================  ===============  =====
   Round  Mode    Cells added or         Nets routed      Time
                  resized                again            s
   =====  ======  =====================  ===============  =====
   1      func    133                    255              503
   2      shift   39                     76               342
   3      func    4                      11               341
   4      func    0, database unchanged  0                23
   =====  ======  =====================  ===============  =====

The ECO stage took 1,222 s with the first extraction (1,026 s in the second
trial, 1,018 s in run 013). It added these clock cells, each for a reason
that the tree builder leaves: 14 ``sg13g2_buf_8`` beside register clock
pins over 0.17 ns of slew at the slow corner (flops that the builder hung
straight on branch buffers); the tap buffers of ``u_surv1``, ``u_surv2`` and
``u_surv3`` moved to earlier nets (routed 0.10 to 0.00 ns after their first
neighbours); and the clone of ``u_surv0``'s load gate above.

3 Sign-off figures
==================

The figures are the sign-off command's, on its own extraction with 5% OCV,
against run 013 (release 1.1).

.. table:: Sign-off figures of the three revisions

   ==============================================  ==================  ========================  ========================  ========================
   Figure                                          Run 013, base       Base                      Tone erasure              Metal
   ==============================================  ==================  ========================  ========================  ========================
   Power at the workload, mW (goal 17.6)           19.52               17.239                    17.247                    17.255
   Clock network, mW (goal 6.7)                    8.38                6.127                     6.127                     6.130
   Macros / sequential / combinational, mW         3.90 / n/a / n/a    3.897 / 4.978 / 2.238     3.897 / 4.975 / 2.248     3.897 / 4.980 / 2.248
   Setup func slow / typ / fast, ns                +0.210 / +2.260 /   +0.092 / +2.207 / +3.055  +0.092 / +2.207 / +3.055  +0.092 / +2.003 / +3.035
                                                   +3.086
   Setup shift slow / typ / fast, ns               +4.254 / +6.004 /   +4.423 / +6.094 / +7.033  +4.411 / +6.087 / +7.029  +4.034 / +5.919 / +6.977
                                                   +6.974
   Hold, both modes, slow / typ / fast, ns         +0.055 / +0.052 /   +0.081 / +0.058 / +0.033  +0.081 / +0.058 / +0.033  +0.081 / +0.058 / +0.034
                                                   +0.034
   Setup and hold TNS                              0                   0                         0                         0
   Recovery, worst (func, slow), ns                +2.653              +1.296                    +1.291                    +1.283
   Removal, worst (shift, fast), ns                +0.047              +0.061                    +0.061                    +0.061
   Clock latency, slow / typ / fast, ns            2.541 / 1.582 /     2.613 / 1.608 / 1.046     2.613 / 1.608 / 1.046     2.613 / 1.609 / 1.046
                                                   1.051
   Clock skew, ns                                  0.812               1.237                     1.238                     1.237
   Port registers, func slow / typ / fast, ns      0.410 (slow)        0.420 / 0.338 / 0.284     0.420 / 0.339 / 0.284     0.421 / 0.339 / 0.284
   Port registers, shift, slow, ns (limit 1.2)     n/a                 0.752                     0.753                     0.753
   Clock slew, typical, ps (limit 150)             99.7                92.5                      92.5                      92.5
   IR drop VDD / VSS                               0.057% / 0.069%     0.077% (0.928 mV) /       0.077% (0.928 mV) /       0.077% (0.928 mV) /
                                                                       0.070% (0.837 mV)         0.070% (0.837 mV)         0.070% (0.837 mV)
   Logic cells / placed cells (672 spare)          32,830 / 42,927     32,830 / 43,066           32,921 / 43,152           32,971 / 43,152
   Cell area, um2                                  653,696             632,115                   633,434                   633,434
   DRC, LVS, antennas, router markers              0, clean, clean, 0  0, clean, clean, 0        0, clean, clean, 0        0, clean, clean, 0
   ==============================================  ==================  ========================  ========================  ========================

Placed cells count the 672 spare cells, which leave 42,394 / 42,480 /
42,480; the logic cells are the sign-off's count without buffers and ties.
Bench, coverage (100% of lines and branches), mutants (29 of 30 and 18 of
20), gate-level simulation, equivalence with the synthesised netlist and
with the RTL (3,851, 3,857 and 3,858 registers) passed on all three.

4 Power by group
================

``make power-groups`` on each sign-off folder of the run (final layout,
typical parasitics and workload activity). The groups sum to 17.099 /
17.107 / 17.115 mW against the sign-off's 17.239 / 17.247 / 17.255 mW, as in
section 12.2 of the specification.

.. table:: Power by group, mW

   ======================================  ======  ======  ============  ======  ==============
   Group                                   013     Base    Tone erasure  Metal   Base vs 013
   ======================================  ======  ======  ============  ======  ==============
   clock buffers, internal                 4.828   2.793   2.793         2.793   -2.035
   clock wires, switching                  1.944   2.064   2.064         2.067   +0.120
   clock cell input pins, switching        0.918   0.568   0.568         0.568   -0.350
   register clock pins, switching          0.407   0.407   0.407         0.407   0.000
   clock gates, internal                   0.206   0.221   0.221         0.221   +0.015
   SRAM clock taps and pins                0.074   0.074   0.074         0.074   0.000
   clock network                           8.376   6.127   6.127         6.130   -2.249
   registers                               4.938   4.918   4.916         4.916   -0.020
   macros                                  3.876   3.876   3.876         3.876   0.000
   other data logic                        2.106   2.099   2.109         2.109   -0.007
   hold buffers and delay cells            0.077   0.080   0.080         0.080   +0.003
   spare cells (leakage)                   0.000   0.000   0.000         0.005   0.000
   all groups                              19.373  17.099  17.107        17.115  -2.274
   ======================================  ======  ======  ============  ======  ==============

The saving is in the clock buffers and their input pins: the plan's
``sg13g2_buf_8`` branches and ``sg13g2_buf_4`` leaves in place of release
1.1's ``sg13g2_buf_16`` (run 014, section 1). The clock wire grew by 1.5 mm
to 157.5 mm. The logic power moved by less than 0.03 mW; the hold cells
rose from 923 to 1,003.

5 Clock tree
============

The base revision's tree on the final layout (``make power-groups``):
1,237 buffers (1,108 ``sg13g2_buf_8``, 129 ``sg13g2_buf_4``), 114 gates
(113 from the tree stage, one clone from the ECO stage), 8 SRAM taps, in 15
levels from the port, 1,361 clock nets, 157,469 um of clock wire. Run 013
had 1,344 buffers in 17 levels.

The project's clock-tree check on the final layout of each revision read,
at the slow corner unless named:

.. table:: Clock tree check, core_clk

   ========================================  ============  ==============  ==============  ==============
   Figure                                    Plan target   Base            Tone erasure    Metal
   ========================================  ============  ==============  ==============  ==============
   register skew, slow, ns                   0.40          1.299           1.299           1.299
   register skew, fast, ns                                 0.599           0.599           0.599
   mean register arrival, slow, ns           2.2           2.743           2.744           2.744
   mean register arrival, fast, ns                         1.098           1.099           1.099
   clock pin slew, slow, ns                  0.150         0.169           0.169           0.169
   clock cells over a macro                  0             0               0               0
   clock nets round a macro to a load        0             32              32              32
   SRAM advance over the first flop, ns      at most 0.65  0.116 to 0.481  0.116 to 0.481  0.116 to 0.481
   ========================================  ============  ==============  ==============  ==============

The check passed on all three (the skew and latency targets are pending
rows of the project's own keys). SRAM input hold (``make check-sram-hold``)
was met at every macro, the least 0.040 ns at ``u_feq`` at the fast corner.
The hand-off views read the base revision's ``core_clk`` insertion at
1.834 / 2.274 / 3.094 ns (min / mean / max, slow), 1.141 / 1.429 / 1.957 ns
(typical) and 0.766 / 0.952 / 1.341 ns (fast), nominal from a sharp edge
at the pin.

.. figure:: images/015_layout.png

   Final layout of the base revision, run 015

.. figure:: images/015_clock_tree.png

   Clock nets over the final layout of the base revision, run 015

The skew and latency targets stay in ``signoff/pending``: the plan's tree and
five other trees missed them (run 014, section 3), and this run's tree is
the plan's.

6 Tone-erasure and metal revisions
==================================

The tone-erasure edit added 84 logic cells and two antenna diodes and moved,
resized or removed none (``eco_count: PASS, 86 cells added, moved or
resized, limit 300``; the sign-off's ``eco_cells_changed`` is 84); it rerouted
221 nets by the sign-off's count, and left every spare cell unused.

The metal edit used 10 spare cells (9 logic, one diode) and changed no cell
or fill (``eco_count: PASS, 0 cells or fill changed, limit 0``); it routed 27
nets again (33 by the sign-off's count). It used ``spare_23_0`` as its flop,
as the frozen table names it::

    frozen_except: listed ['spare_23_0'], flops used by the edit ['spare_23_0']
    frozen_except: PASS

The changed-mask list (``views/crediton_tcm_metal_masks.txt``, written by
``checks/changed_masks.py`` in this run) names Metal1 to Metal5 and Via1 to
Via4 as changed, and no other layer.

7 Stage times
=============

.. table:: Stage times at 8 threads, s

   ===========================  ======  ======
   Stage                        013     015
   ===========================  ======  ======
   synthesis                    45      34
   floorplan and grid           5       3
   placement                    265     221
   clock tree                   59      99
   global route                 596     516
   detailed route               2,599   1,948
   ECO                          1,018   1,222
   final                        6       4
   base revision's views        227     217
   tone-erasure layout          216     342
   tone-erasure views           224     231
   metal layout                 364     287
   metal views                  255     214
   ===========================  ======  ======

The three sign-off runs ran side by side at 4 jobs each; their DRC took
1,364, 1,384 and 1,418 s.

8 Release runs
==============

``signoff run --release`` was then run on the three configurations in the
same clone, side by side at 4 jobs each, with the record that the sign-off
runs had written, and passed with every check run and the figures compared
with the record, in 18 minutes::

    SIGNOFF PASS crediton_tcm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS crediton_tcm_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS crediton_tcm_metal: 30 passed; not applicable: lock, rebuilt, levels, faults

The ``lock`` check is not applicable in a clone, and ``signoff lock`` passes
on the repository. The release run's sign-off folders replaced those of
``make signoff``; the figures of this record were read from a copy of the
latter taken before.

9 The review of release 1.1
===========================

- E1: two trials ran every step of ``make signoff`` before this run and
  found the split net, the late SRAM clocks and the port register, each
  repaired in the ECO stage; release 1.2's record is that of this one
  unbroken run from its build-input commit.
- E2: the clock network fell from 8.38 to 6.13 mW and the total from 19.52
  to 17.24 mW (base revision), both goals met on the three revisions; the
  plan's skew and latency targets are missed (1.299 and 2.743 ns) and stand
  in ``signoff/pending``.
- E3: a round is skipped where its mode found nothing on the same database;
  here the fourth round ran, since the third had changed cells, and found
  nothing in 23 s.
- E4: the frozen table excepts ``spare_23_0`` only, and ``make
  metal-check-frozen`` passed.

10 Rebuild from the record
==========================

A second unbroken ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=4``, without
``--record``, ran in a fresh clone of ``ab31667`` (the record commit with
its hash named in the README; the build inputs are ``338ab7a``'s) into an
empty build folder. It took 150 minutes, its ECO rounds made the same
changes (the gate clone again in round 3, from ``clock_sink_net16556``),
and its sign-off runs compared their figures with the record and passed::

    SIGNOFF PASS crediton_tcm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS crediton_tcm_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS crediton_tcm_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
    33 passed, 0 failed

Power (17.239 / 17.247 / 17.255 mW), clock power, setup, hold and the port
register window read the same as in the run of record.
