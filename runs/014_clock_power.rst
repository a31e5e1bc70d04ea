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
