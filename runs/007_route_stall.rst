.. ============================================================================
.. 007_route_stall.rst  Detailed-route stall and the lower delay buffer
.. ============================================================================

===================================================
Run 007: Detailed-route stall and the lower delay buffer
===================================================

1 Run
=====

``make route NUM_THREADS=8`` was run on commit ``694a4cc`` from the cached
clock-tree database of run 006 (RTL of ``68f918d``). Global routing and the
repair on its parasitics repeated run 006 exactly: overflow 30, slow setup
-0.005 ns on two endpoints, slow hold +0.102 ns and fast hold +0.021 ns.
Detailed routing was stopped by hand during iteration 9, 63 minutes after
the stage started, because it was no longer converging:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13165.
   [INFO DRT-0199]   Number of violations = 12495.
   [INFO DRT-0199]   Number of violations = 1096.
   [INFO DRT-0199]   Number of violations = 500.
   [INFO DRT-0199]   Number of violations = 462.
   [INFO DRT-0199]   Number of violations = 430.
   [INFO DRT-0199]   Number of violations = 408.
   [INFO DRT-0199]   Number of violations = 401.
       Completing 90% with 392 violations.

Iterations 4 to 8 took four to five minutes each; the ninth took over ten
minutes on two busy threads, since the router's later passes work only
round its markers.

2 Diagnosis
===========

The router's report after iteration 5 held 462 markers, 351 of them inside
x 700 to 800 um, y 250 to 350 um, and 270 inside the 60 x 30 um corner at
the north-west end of ``u_surv2`` (x 740 to 790 um, y 290 to 310 um). They
were shorts and spacing errors on Metal2 to Metal5 between the survivor
write data (``u_rx_survivor.captured``, ``u_surv2.wdata_q``), read data and
the macro's own Metal4 obstruction and supply pin at its pin edge. The
global route had marked the same place: the gcells at the mouth of the
upper survivor channel were full (32 tracks used of 31), and single nets
crossed gcells of zero horizontal capacity over the pin edge of ``u_surv2``.

Both banks of the upper channel face it, so about 280 of their nets leave
through its west mouth. That mouth opened into the passage between the east
end of ``u_delay`` (x 608 um) and the survivor column (x 770 um), 162 um
wide, which also carried every net between the south-west quarter and the
rest of the core. Standard-cell area in 25 um bins there was 60 to 100% of
the bin, against 57% over the core.

3 Experiments
=============

Each case below was placed, given its clock tree and globally routed with
the route stage's settings at 4 threads, in a separate work tree of commit
``694a4cc``. Case e3 reused the run 007 clock-tree database.

.. table:: Congestion experiments (slow corner, func)

   ====  ===================================================  ==========  ==========  ========
   Case  Change                                               Place WNS   Tree WNS    Overflow
   ====  ===================================================  ==========  ==========  ========
   007   none (80 um channels, ``u_delay`` above ``u_rxmap``)  -0.069      +0.004      30
   e1    placement blockage of 50% over the junction          -0.830      -0.171      760
   e2    ``u_surv3`` mirrored to face north                   -0.117      -0.303      151
   e3    capacity held back 0.65, 0.50, 0.15, 0.15            n/a         n/a         3,432
   e4    channels of 96 um                                    -0.094      +0.041      24
   e5    e4 with a 20 um keep-out at the column's west end    -0.107      -0.184      116
   e6    ``u_delay`` below ``u_rxmap``, channels of 80 um     -0.124      +0.048      527
   e7    ``u_delay`` below ``u_rxmap``, channels of 96 um     -0.092      +0.051      18
   ====  ===================================================  ==========  ==========  ========

The blockage (e1) pushed the mouth's logic outwards and lengthened every
net to it. Facing ``u_surv3`` north (e2) and case e6 moved logic for the
upper channel's banks to the north side of the column, whose nets then
crossed ``u_surv3`` where it leaves no vertical capacity. Holding back more
capacity (e3) moved the vertical demand onto Metal4, which overflowed by
3,038 in the passages beside the macros. Case e7 widens the passage at the
upper mouth to 342 um, since the narrower ``u_rxmap`` (416 um) now stands
there, and puts the 162 um passage at the south edge, where no net passes
through.

4 Fix
=====

Commit ``3668139`` adopts e7: ``u_delay`` lies at the south-west corner
facing north across the tone channel, ``u_rxmap`` above it faces south, and
both survivor channels are 96 um. The router now stops after twelve
iterations, and a new closure stage repairs timing on extracted parasitics
and reroutes the nets of the markers that remain.

5 Not checked
=============

Detailed routing was not run to the end on any experiment, so the choice of
e7 rests on the global route alone. Case e4 was routed in detail for seven
iterations at 4 threads and stopped at 700 markers; run 008 compares it
with e7. The overflow varies strongly between
close floorplans (e6 and e7 differ only in the channel height), and the
main build at 8 threads need not place exactly as the 4-thread experiment.
