.. ============================================================================
.. runs.rst  Table of implementation runs
.. ============================================================================

==================
Crediton-TCM Runs
==================

Each run that decided something has a record in this folder. The figures are
at the slow corner in func mode with 5% OCV and the uncertainties in.

.. table:: Runs

   ====  =======  =======================  ========  ========  ======  ========  ===  =============
   Run   Commit   Stage reached            WNS (ns)  TNS (ns)  Hold    Overflow  DRC  Area (um2)
   ====  =======  =======================  ========  ========  ======  ========  ===  =============
   001   575d1ac  synthesis (W sweep)      n/a       n/a       n/a     n/a       n/a  455,091 cells
   002A  n/a      placement, no repair     -6.285    -3006     n/a     n/a       n/a  n/a
   002B  n/a      placement                -0.316    -1.10     n/a     3,845     n/a  n/a
   002E  5817d42  placement                -0.202    -1.27     n/a     3,138     n/a  558,327 cells
   003   7c1091b  bench, mutants, checks   n/a       n/a       n/a     n/a       n/a  n/a
   004   84f0e0e  detailed route, stopped  -0.220    -0.739    +0.013  63 (GR)   466  610,052 cells
   005   bf150d5  placement (clean clone)  -0.142    -0.941    n/a     4         n/a  552,837 cells
   004b  4b2b3d4  global route, repaired   -0.963    -18.99    +0.030  6 (GR)    n/a  n/a
   006   68f918d  placement (clean clone)  -0.069    -0.506    n/a     107       n/a  n/a
   006b  68f918d  global route, repaired   -0.005    -0.007    +0.021  30 (GR)   n/a  n/a
   007   694a4cc  detailed route, stopped  -0.005    -0.007    +0.021  30 (GR)   392  n/a
   008   3668139  GDS and sign-off         -4.915    -222      -0.016  18 (GR)   174  626,572
   009a  76f93b0  ECO, first version       -0.386    -10.19    -0.484  0 (GR)    0    631,535
   009b  bd32797  ECO                      +0.240    0         +0.030  0 (GR)    0    n/a
   009c  eeeb251  final, sign-off subset   -0.074    -0.074    +0.032  0 (GR)    0    640,737
   009   878e3e2  GDS, SIGNOFF PASS        +0.066    0         +0.030  0 (GR)    0    640,744
   010   878e3e2  tone-erasure ECO         +0.066    0         +0.030  n/a       0    85 cells added
   011a  def2520  GDS, SIGNOFF FAIL        +0.026    0         +0.032  0 (GR)    0    641,590
   011   4ae4077  both revisions, PASS     +0.040    0         +0.035  0 (GR)    0    641,929
   012   71bc86d  sign-off trials, FAIL    +0.106    0         +0.026  0 (GR)    0    657,630
   013   a5416af  three revisions, PASS    +0.210    0         +0.034  0 (GR)    0    653,696
   014   52d0c89  trial of 1.2, FAIL       +0.090    0         +0.032  0 (GR)    0    631,796
   015   338ab7a  three revisions, PASS    +0.092    0         +0.033  0 (GR)    0    632,115
   016   257fbb3  restored checks, PASS    +0.092    0         +0.033  0 (GR)    0    632,115
   017   7ca91bc  reset check, PASS        +0.092    0         +0.033  0 (GR)    0    632,115
   ====  =======  =======================  ========  ========  ======  ========  ===  =============

The area column gives the standard-cell area; the macros add 582,349 um2 and
the die is 1606.56 x 1285.20 um in every run so far. Run 004's timing is on
global-route parasitics after repair, its hold figure is the fast corner's,
and its DRC count is the detailed router's after iteration 8. Run 007's
timing is run 006b's, since it routed the same database; its DRC count is
the router's during iteration 9. Run 008's timing and hold are the sign-off
command's (setup at the slow corner, hold at the fast corner, on its own
extraction), its DRC count is the router's last, and its area is the
standard-cell area after routing, diodes included.

Run 009's passes (record ``009_closure.rst``) all end their global route
without overflow and detailed routing with 0 markers. The timing of 009a is
the flow's nominal extraction of the routed database before the ECO, that
of 009b the flow's after its ECO, and that of 009c the sign-off command's
(a run of its placement, antenna, parasitics, routing, LVS, slack, clocks
and electrical checks); its area is the standard-cell area after the ECO.

Run 011a is the first attempt of run 011 (record ``011_release.rst``): its
sign-off failed on electrical limits only, and its tone-erasure edit did
not complete. Run 011 built both revisions with one ``make signoff``; its
timing is the sign-off command's for the base revision (the tone-erasure
revision: +0.045 ns setup, +0.036 ns hold, 85 cells added).

Run 012 (record ``012_spare_cells.rst``) is the first base revision with
spare cells, built in the work folder from commit ``71bc86d`` with the
changes that its record lists. Its timing and area are the sign-off
command's, whose clock and record checks failed.

Run 013 (record ``013_release.rst``) built the three revisions of release
1.1 in one clone, started from ``edfa200`` and finished with the script
fixes of ``a5416af``, as its record describes; its timing is the sign-off
command's for the base revision (tone erasure and metal: +0.210 ns setup,
+0.034 and +0.035 ns hold).

Run 014 (record ``014_clock_power.rst``) is the trial of release 1.2's
clock tree and power recovery, one ``make signoff`` in a fresh clone of
``52d0c89``. Its sign-off failed on one split net's parasitics and on the
pending rows of the power goals that it met; its timing and area are the
sign-off command's for the base revision (17.21 mW, 6.10 mW in the clock).

Run 015 (record ``015_release.rst``) is release 1.2: one unbroken ``make
signoff`` in a fresh clone of ``338ab7a`` that signed off all three
revisions, followed by ``signoff run --release`` on each; its timing and
area are the sign-off command's for the base revision (17.24 mW, 6.13 mW
in the clock).

Run 016 (record ``016_release.rst``) is release 1.3: release 1.2's layout
scripts under the restored outline, grid and macro checks, built by one
unbroken ``make signoff`` in a fresh clone of ``257fbb3`` whose sign-off
runs compared every recorded figure with run 015's and found them equal.

Run 017 (record ``017_reset_check.rst``) rebuilt release 1.3's layouts in a
fresh clone, first to the metal layout at ``a5e7dae`` and then with
``make signoff`` at ``7ca91bc``, whose reset check holds the stream outputs
to their reset values; all 35 steps passed and every recorded figure
equalled run 015's.

``runs/signoff.csv`` holds the main figures of the three revisions from run 015,
written by the sign-off command (``make signoff SIGNOFF_FLAGS=--record``);
it is not edited by hand. Runs 016 and 017 read the same figures.
