.. ============================================================================
.. 014_clock_power.rst  Clock tree plan and power recovery, trial of release 1.2
.. ============================================================================

=====================================================================
Run 014: Clock tree plan and power recovery, trial of release 1.2
=====================================================================

1 Tree settings on release 1.1's placement
==========================================

Release 1.1's clock network drew 8.38 of its 19.52 mW (run 013), and
``make power-groups`` on run 013's sign-off folder split it as the
Crediton-TCM Specification, section 12.2, gives: 4.83 mW of buffer internal
power in 1,344 buffers (768 of them ``sg13g2_buf_16``), 1.94 mW in 156 mm of
clock wire, 0.92 mW in the buffers' input pins, 0.41 mW in the register
clock pins and 0.21 mW in the 106 gates.

The tree stage was run alone on run 013's placement with the builder's
settings changed one at a time, and read with placement parasitics and run
013's workload activity (``flow/power_groups.tcl``). Arrivals are those of
the clock-tree stage's report, ``core_clk`` registers at the slow corner
with the corner's capacitance factor. The figures are estimates before
routing; run 013's final layout read 0.61 mW more clock power than the
same estimate of its own tree.

.. table:: Tree settings on run 013's placement, placement estimates

   ====  ============================================  =======  =====  ========  ========  ======================  ======  ========
   Try   Settings                                      Buffers  Gates  Clock mW  Total mW  Arrival min/mean/max    Spread  Setup ns
   ====  ============================================  =======  =====  ========  ========  ======================  ======  ========
   a     release 1.1: buf_16 root and branches,        1,335    106    7.77      18.46     2.298 / 2.604 / 2.867   0.569   +0.002
         buf_8 leaves, repeater every 100 um
   b     buf_8 root and branches, buf_4 leaves,        1,333    106    5.52      16.21     2.226 / 2.618 / 2.966   0.740   +0.093
         100 um
   c     buf_8 root, buf_4 branches and leaves,        1,209    106    4.89      15.57     2.491 / 2.869 / 3.348   0.857   -0.013
         200 um
   d     buf_8 root and branches, buf_4 leaves,        1,193    106    5.12      15.80     2.169 / 2.476 / 2.701   0.532   +0.043
         200 um
   e     b with the builder's level balancing          1,333    106    5.52      16.21     2.226 / 2.618 / 2.966   0.740   +0.093
   f     buf_8 everywhere, 150 um                      1,251    106    6.03      16.73     2.234 / 2.552 / 2.900   0.666   +0.075
   g     d, gates clustered by 4 within 150 um         1,214    106    5.22      15.89     2.238 / 2.504 / 2.754   0.516   +0.018
   h     d, gates clustered by 8 within 300 um         1,189    106    5.04      15.72     2.252 / 2.572 / 2.893   0.641   -0.067
   i     d, 300 um                                     1,120    106    4.77      15.46     2.025 / 2.390 / 2.740   0.715   +0.061
   n     d, gate groups split at macros, power         1,223    113    5.32      15.99     2.232 / 2.453 / 2.716   0.484   +0.117
         recovery with 0.30 ns, hold in both modes
   ====  ============================================  =======  =====  ========  ========  ======================  ======  ========

Smaller branch and leaf buffers give most of the saving: the builder put the
root buffer in every branch, and ``sg13g2_buf_16`` draws about twice the
internal power of ``sg13g2_buf_8`` for the same clock. A repeater every
200 um in place of 100 um saves 140 buffers with a smaller spread. Weaker
branches (c) or longer repeater spans (i) save more but spread the arrivals
over 0.7 ns, and the builder's level balancing (e) changed nothing. Try n
is the plan of section 11.2 and the flow of this run: 7 more gates than d,
where a group ran round a macro, cost 0.2 mW of clock power and gave the
smallest spread.

The resizer's power recovery ignores its margins: with ``-setup_margin`` or
``-slack_margin`` of 0.3 to 0.6 ns on d it resized 1,442 cells and took the
slow-corner setup slack from +0.043 to +0.022 ns every time, for 0.012 mW.
With the clock uncertainty raised by the margin while it runs, it resized
1,340 cells for 0.009 mW and left the slack where it was.

2 Trial of the plan
===================

The plan was built and checked with one ``make signoff`` in a fresh clone of
commit ``52d0c89`` into an empty build folder, at 8 threads with four jobs
to each sign-off run, as the release run will be (Crediton-TCM Design
Review, section 5, E1). It took 109 minutes and ended::

    SIGNOFF FAIL crediton_tcm (not signed off): 26 passed; failed: parasitics, goals, record; ...
    SIGNOFF FAIL crediton_tcm_eco (not signed off): 27 passed; failed: parasitics, goals, record; ...
    SIGNOFF FAIL crediton_tcm_metal (not signed off): 27 passed; failed: parasitics, goals, record; ...
    21 passed, 12 failed

Every step ran. The failures had three causes:

- One net, ``net16179`` (``rebuffer16299`` to ``_50330_/A2`` and seven other
  loads), came out of the extraction in two pieces: ``_50330_/A2`` had no
  resistive path from the driver, though LVS found the wires joined and the
  router reported no violation. The hand-off views of all three revisions
  (``views: parasitics missing on 0 drivers and partly on 1``), the six
  clock-tree and SRAM-hold checks and the sign-off's ``parasitics`` check
  stopped on it. Routing the net again alone, or with the nets on the
  load's other pins, gave the same wires. With the load moved by one site
  and its four nets routed again, the extraction joined it. The ECO stage
  now does that for every partly annotated driver.
- ``u_surv1`` and ``u_surv2`` were clocked 0.087 and 0.032 ns after their
  first neighbours at the slow corner, against the rule that an SRAM is
  never clocked after them. The clock-tree stage had tapped them 0.41 ns
  ahead; their taps' nets lie on the builder's delay chains, which came
  about 0.8 ns later once routed, against about 0.3 ns for the flops. The
  ECO stage now moves the tap buffer's input of a macro with less than
  0.10 ns of advance to another net of the same tree. On the trial's
  routed database it chose nets with a predicted advance of 0.36 to 0.37 ns
  for ``u_surv1``, ``u_surv2`` and ``u_surv3``, which timed at 0.23, 0.33 and
  0.42 ns before they were routed.
- The sign-off's ``goals`` check failed on the two pending rows for the
  power goals, which the run met (a row under which nothing fails must be
  removed), and its ``record`` check on power and cell area, which moved
  from release 1.1's record as intended.

The power goals were met on all three revisions, and every timing, layout
and electrical check of the sign-off passed:

.. table:: Trial sign-off figures against run 013

   ==============================================  ========================  ========================  ========================
   Figure                                          Base                      Tone erasure              Metal
   ==============================================  ========================  ========================  ========================
   Power at the workload, mW (run 013)             17.21 (19.52)             17.22 (19.53)             17.22 (19.54)
   Clock network, mW (run 013)                     6.10 (8.38)               6.10                      6.10
   Macros / sequential / combinational, mW         3.90 / 4.98 / 2.24        3.90 / 4.98 / 2.25        3.90 / 4.98 / 2.25
   Setup func slow / typ / fast, ns                +0.090 / +2.221 / +3.064  +0.090 / +2.220 / +3.064  +0.090 / +2.017 / +3.044
   Setup shift slow / typ / fast, ns               +4.423 / +6.094 / +7.033  +4.409 / +6.086 / +7.028  +4.034 / +5.919 / +6.976
   Hold, slow / typ / fast, ns                     +0.097 / +0.054 / +0.032  +0.095 / +0.052 / +0.032  +0.095 / +0.052 / +0.032
   Recovery, removal (worst), ns                   +1.325, +0.061            +1.321, +0.061            +1.309, +0.061
   Clock latency, sign-off, slow / typ / fast, ns  2.595 / 1.595 / 1.036     2.595 / 1.596 / 1.037     2.595 / 1.596 / 1.037
   Clock skew, sign-off, ns (run 013)              1.121 (0.812)             1.122                     1.121
   Port register skew, func, slow, ns (limit 0.5)  0.488                     0.489                     0.489
   Clock slew, typical, ps                         92.5                      92.5                      92.5
   IR drop VDD / VSS                               0.077% / 0.070%           0.077% / 0.070%           0.078% / 0.070%
   Cell area, um2 (run 013)                        631,796 (653,696)         633,115                   633,115
   DRC, LVS, antennas, router markers              0, clean, clean, 0        0, clean, clean, 0        0, clean, clean, 0
   ==============================================  ========================  ========================  ========================

The table below splits the base revision's power by group (``make
power-groups`` on the sign-off's final layout, parasitics and activity of
each run). The groups sum to 17.07 mW against the sign-off's 17.21 mW, as
in section 12.2 of the specification.

.. table:: Base revision power by group, mW

   ======================================  ======  ======  =======
   Group                                   013     014     Change
   ======================================  ======  ======  =======
   clock buffers, internal                 4.828   2.793   -2.035
   clock wires, switching                  1.944   2.036   +0.092
   clock cell input pins, switching        0.918   0.568   -0.350
   register clock pins, switching          0.407   0.407   0.000
   clock gates, internal                   0.206   0.219   +0.013
   SRAM clock taps and pins                0.074   0.074   0.000
   clock network                           8.376   6.096   -2.280
   registers                               4.938   4.919   -0.019
   macros                                  3.876   3.876   0.000
   other data logic                        2.106   2.099   -0.007
   hold buffers and delay cells            0.077   0.078   +0.001
   all groups                              19.373  17.068  -2.305
   ======================================  ======  ======  =======

The saving is the buffers: the 768 ``sg13g2_buf_16`` of release 1.1's tree
became ``sg13g2_buf_8``, and 129 buffers became ``sg13g2_buf_4``, 101 of them
leaves of the ungated tree. The gated trees' leaves stayed ``sg13g2_buf_8``,
since the builder takes its leaf buffer for the ungated clusters only. The
clock wire is 156 mm in both runs. The logic power fell by 0.026 mW, with
1,402 cells made smaller by the power recovery at the clock-tree stage; the
hold cells rose from 923 to 988.

The tree on the final layout has 1,237 buffers (1,108 ``sg13g2_buf_8`` and
129 ``sg13g2_buf_4``), 8 SRAM taps and 113 gates in 15 levels, against
1,344 buffers in 17 levels in run 013. The ECO stage added 14
``sg13g2_buf_8`` beside 14 register clock pins over 0.17 ns of slew at the
slow corner, all of them flops hung by the builder straight on branch
buffers. The project's clock-tree check read:

.. code-block:: text

   core_clk  slow   registers    3760    2.302    2.724    3.478
   core_clk  fast   registers    3760    0.907    1.088    1.482
   core_clk  slow        1.177        1.638
   core_clk register skew                          1.177    0.400 ns  missed
   core_clk latency, mean register arrival         2.724    2.200 ns  missed
   clock pin slew, slow (typical within it)        0.169    0.150 ns  missed
   clock cells over a macro                        0.000    0.000     met
   clock nets round a macro to a load             31.000    0.000     missed

The arrivals spread from 2.23 to 2.72 ns at the clock-tree stage and from
2.30 to 3.48 ns once routed. The latest registers are the 72 flops of
``u_surv2``'s load gate, in the upper survivor channel: the gate hangs on a
``sg13g2_buf_4`` leaf of the top tree in the lower channel, whose wire runs
round ``u_surv1`` and ``u_surv2`` (0.456 ns of slew, 0.43 ns), then on the
buffer that the ECO stage added for that slew, and its own tree has four
levels of ``sg13g2_buf_8`` for 72 flops. The 31 nets round a macro are
trunk and delay-chain nets of the top tree.

.. figure:: images/014_layout.png

   Final layout of the base revision, run 014's trial

.. figure:: images/014_clock_tree.png

   Clock nets over the final layout, run 014's trial

.. figure:: images/013_clock_tree.png

   Clock nets over the final layout, run 013

3 Skew and latency
==================

The skew and latency targets were tried three more ways, each built with
the clock-tree and global-route stages on the trial's placement and read
on global routes with the corner's capacitance factor. None came near the
targets, and release 1.1's tree strength (D1) spread as widely there, so
the global-route estimate overstates the final spread by about 0.4 ns
(run 013's final layout read 0.85 ns):

.. table:: Register arrivals at global route, slow corner, ns

   ====  ==================================================  ======================  ======  ========  ==========
   Try   Tree                                                Arrival min/mean/max    Spread  Setup     Clock mW*
   ====  ==================================================  ======================  ======  ========  ==========
   C1    trial's, gates grouped by 4 within 150 um           2.353 / 2.832 / 3.692   1.339   -1.057    5.56
   C2    C1 with buf_8 leaves                                2.365 / 2.786 / 3.627   1.262   -0.080    6.24
   C3    C1 with a repeater every 150 um                     2.415 / 2.893 / 3.756   1.341   +0.025    5.77
   D1    buf_16 root and branches, buf_8 leaves, 100 um      2.417 / 2.752 / 3.675   1.258   +0.044    9.52
   D2    D1 with buf_4 leaves                                2.411 / 2.838 / 3.591   1.180   +0.011    8.95
   ====  ==================================================  ======================  ======  ========  ==========

\* placement estimate at the clock-tree stage, against 5.32 mW for the
trial's tree.

The spread comes from the gated trees' balancing: the builder times each
gate's tree on its own and then pads the top tree's paths to the gates with
delay buffers, and those chains grow most once routed through the survivor
channels. The latency has a floor in the path from the root on the west
edge. Both targets stay in ``signoff/pending`` with the trial's figures,
since the plan's tree, three further settings and release 1.1's strength
all miss them; meeting them needs a tree that the builder does not make,
with the gates on balanced leaves of one tree.

4 Stages, ECO rounds and the metal revision
===========================================

Stage times at 8 threads, against run 013 (whose ECO stage ran four
rounds):

.. table:: Stage times, s

   ===================================  ======  ======
   Stage                                013     014
   ===================================  ======  ======
   synthesis                            45      35
   floorplan and grid                   5       2
   placement                            265     240
   clock tree                           59      99
   global route                         596     513
   detailed route                       2,599   1,965
   ECO                                  1,018   853
   final                                6       6
   tone-erasure layout                  216     407
   metal layout                         364     340
   ===================================  ======  ======

The clock-tree stage now repairs hold in both modes and runs the power
recovery. The ECO stage changed 137 cells in its first round (``func``,
568 s, with the 14 clock-pin buffers), 20 in its second (``shift``, 239 s),
found nothing in its third (``func``, 33 s) and skipped its fourth, since
the ``func`` mode had found nothing on the same database (E3)::

    eco: round 3 took 33 s
    eco: round 4, func mode, skipped: the func mode found nothing to repair on this database

The tone-erasure revision added 84 cells, as in run 013. The metal edit
used ``spare_23_0`` as its flop, as the frozen table names it, and
``make metal-check-frozen`` passed (E4)::

    frozen_except: listed ['spare_23_0'], flops used by the edit ['spare_23_0']
    frozen_except: PASS

The pictures are the final stage's ``layout.png`` and ``make clock-picture``
on the final database, each scaled to 1,000 pixels with ImageMagick's
``convert -resize 1000x -colors 64``.

5 Second trial
==============

The second trial ran ``make signoff`` in a fresh clone of commit
``a7d3d8e`` at the same settings. Up to detailed routing its stages took the
same content keys as the first trial's and gave the same database. The ECO
stage then found the split net and the three SRAM clocks under 0.10 ns of
advance in its first round::

    eco: 1 nets with a split extracted network
    eco: u_surv1.u_macro clocked -0.100 ns ahead of its first neighbour, under 0.10
    eco: u_surv2.u_macro clocked -0.060 ns ahead of its first neighbour, under 0.10
    eco: u_surv3.u_macro clocked 0.000 ns ahead of its first neighbour, under 0.10
    eco: u_surv1.u_macro tapped from clknet_leaf_19_core_clk, predicted advance 0.371 ns
    eco: u_surv2.u_macro tapped from delaynet_52_core_clk, predicted advance 0.373 ns
    eco: u_surv3.u_macro tapped from clknet_3_4_0_core_clk_regs, predicted advance 0.361 ns

It changed 133, 39 and 2 cells in three rounds (482, 329 and 181 s) and
found nothing in the fourth (23 s), 1,026 s in all; the fourth round ran,
since the third had changed cells. No later round found a split net or a
late SRAM clock, and the hand-off views of the base revision passed.

Every step of the project passed this time on all three revisions: the
hand-off views, the clock-tree checks (SRAM advance 0.175 to 0.481 ns), the
SRAM hold checks, the scan, four-state, TopMetal2, spare-cell, frozen
exception and view-constraint checks. The sign-off's ``parasitics``,
``slack`` and ``power`` checks passed on all three, and the base revision
read 6.12 mW in the clock network and 17.09 mW in all by ``make
power-groups``. The sign-off's ``clocks`` check failed on all three on one
port register::

    fail port_skew/func/slow_1p08V_125C/core_clk: 0.56087 ns (at most 0.5), u_surv0.wdata_q[0]$_DFF_P_/CLK at 3.173, mean 2.613; 1 of 209 port registers over

The first trial's worst port register had stood 12 ps inside the limit; the
second trial's ECO rounds, with their three retaps and 174 cells, moved the
survivor banks' input registers later, and the register skew of the
project's check grew from 1.177 to 1.278 ns (mean 2.743 ns). The new tree
leaves the port registers too near the sign-off's window, so release 1.2
cannot be made from this commit: the port registers need a bound of their
own in the tree or in the ECO stage's late-pin rule, and a third trial.
The run ended after 117 minutes::

    SIGNOFF FAIL crediton_tcm (not signed off): 27 passed; failed: clocks, record; ...
    SIGNOFF FAIL crediton_tcm_eco (not signed off): 28 passed; failed: clocks, record; ...
    SIGNOFF FAIL crediton_tcm_metal (not signed off): 28 passed; failed: clocks, record; ...
    30 passed, 3 failed

.. table:: Second trial sign-off figures

   ==============================================  ========================  ========================  ========================
   Figure                                          Base                      Tone erasure              Metal
   ==============================================  ========================  ========================  ========================
   Power at the workload, mW                       17.23                     17.24                     17.25
   Clock network, mW                               6.12                      6.12                      6.13
   Setup func slow / typ / fast, ns                +0.092 / +2.207 / +3.055  +0.092 / +2.206 / +3.055  +0.092 / +2.003 / +3.035
   Hold, slow / typ / fast, ns                     +0.097 / +0.070 / +0.033  +0.099 / +0.070 / +0.033  +0.099 / +0.070 / +0.033
   Clock latency, sign-off, slow / typ / fast, ns  2.613 / 1.608 / 1.046     2.615 / 1.609 / 1.047     2.615 / 1.610 / 1.047
   Clock skew, sign-off, ns                        1.217                     1.217                     1.217
   Port register, func, slow, ns (limit 0.5)       0.561                     0.560                     0.560
   IR drop VDD / VSS                               0.077% / 0.070%           0.077% / 0.070%           0.077% / 0.070%
   Cell area, um2                                  632,063                   633,376                   633,376
   DRC                                             0                         0                         0
   ==============================================  ========================  ========================  ========================
