.. ===========================================================================
.. r25_revision_route.rst : run r25, detailed route of the revised RTL
.. ===========================================================================

================================================
Run r25: detailed route of the revised RTL
================================================

1. Run
======

The global route of run r24 (commit dc61292 with the route settings of
commit 60945f2) was routed in detail with no iteration limit, on twelve
threads pinned to cores 0 to 11 and with jemalloc, from the start of the
session. Cores 12 to 14 ran light work beside it: the writing of the
hand-off scripts and documents, their OpenROAD sessions of up to 3 GB on
run r21's database, and the grid probe of section 5. The database carries
the supply grid of dc61292, whose stacks still have 21 rows of cuts.

2. Detailed route
=================

The router's markers, elapsed time and CPU time per iteration are given
in the following table, from its own lines, against run r21 on r13's
netlist.

========= ================ ========= ========== ========== ================
Iteration Mode             Markers   Elapsed    CPU        r21 markers
========= ================ ========= ========== ========== ================
0         optimization     49,339    26:04      4:43:53    47,860
1         optimization     8,525     43:54      7:58:05    7,831
2         optimization     6,323     41:37      7:20:52    6,058
3         optimization     638       32:08      4:56:59    466
4         optimization     189       13:57      1:22:26    44
5         optimization     74        11:54      0:31:52    11
6         guides tiles     59        31:31      0:41:09    8
7         guides tiles     19        69:12      1:17:08    8
8         guides tiles     16        10:27      0:14:46    0
9         guides tiles     stopped   --         --         --
========= ================ ========= ========== ========== ================

The peak was 47,627 MB in the router's count, in iteration 0, and the
router's progress lines read at most 43.7 GB. The first three iterations
took 112 minutes against r21's 108, and the first iteration's markers are
3% more than r21's. The tail is slower: from iteration 4 on, the regions
left have few markers each and are routed on one or two cores, and
iteration 6 took 31.5 minutes for 15 markers. The 59 markers left after
iteration 6 lie in four 10 um tiles at x 80 to 100 um and y 240 to
270 um, at the west pin edge of the second transpose SRAM (its pins face
west at x 107.5 um), where r21's last eight markers were too::

    x (um)  y (um)   Markers  Most common
    90-100  250-260  25       Metal M3 5, Metal M1 4
    80-90   260-270  11       Lef58EolKeepOut M3 3, Lef58EolKeepOut M4 3
    90-100  260-270  8        Metal M3 4, Metal M2 2
    90-100  240-250  8        Recheck M3 4, Metal M3 2

The run was stopped 4 h 49 min after its start, early in iteration 9,
with 16 markers left after iteration 8, so that the session could land.
The router writes its database only at its end, so no routed database of
the revised RTL exists. Of the 16 markers, 9 lay at x 90 to 100 um and 6
at x 60 to 70 um, both at y 250 to 270 um in the transpose channel, and
one at x 60 to 70 um, y 20 to 30 um.

3. Time of a whole pass
=======================

With this route, the stages of a whole ``make signoff`` from an empty build
folder add up as the following table gives, on this machine at twelve
threads. The route's time comes from this run, the others from runs r21,
r23 and r24.

====================================== ===============================
Stage                                  Time
====================================== ===============================
synthesis                              6 to 7 min
floorplan                              1 min
placement (global, check, detailed)    15 min
clock tree and its repair (8 threads)  25 min
global route and its repair            34 min
detailed route                         over 4 h 49 min, not converged
finish and GDS                         15 min
hand-off views                         10 min
sign-off run                           43 min
own checks                             10 min
total                                  over 7 h 25 min
====================================== ===============================

The detailed route bounds the pass, and within it the tail at the second
transpose SRAM's pin edge, which runs on one or two cores. A pass from an
empty folder therefore does not fit in six hours with this route.

4. Finish and sign-off
======================

Not run: no routed database was written. The finishing steps, the
sign-off run and the own checks of the revised RTL wait for a converged
route.

5. Supply grid with seven rows of cuts
======================================

The grid of commit ada1616 gives each via stack from an M5 strap to an M8
strap seven rows of cuts. Its first floorplan (the CI build of commit
755abf9) was streamed to GDS with the flow's own step and checked with
the rules of the platform's KLayout deck for V4 to V9 and M5 to M9 alone,
so that the check ran beside the router in 24 s. The same rules were run
on the GDS of run r21, whose stacks have 21 rows, for comparison. The
marker counts are given in the following table.

============== ================= ======================
Rule           r21, 21 rows      Floorplan, 7 rows
============== ================= ======================
M6.W.2         890               0
M5.S.5         948               no signal wires
V5.M6.AUX.2    36                9
V7.M8.AUX.2    34                14
M9.S.8         11                11
V4.M5.AUX.2    2                 2
============== ================= ======================

M6.W.2, the first of the two rule items that failed sign-off in r21, is
gone. The platform's deck finds no V7.M7.EN.1 on either layout, so the
probe does not decide the second item, which sign-off's deck found 28
times in r21's sampled windows. Read from the database, each new stack's
V7 cuts lie 11 nm inside the M7 landing on both sides across the strap
and its end cuts 11 nm inside along it, since the via from M6 to M7 and
the via from M7 to M8 now have the same seven rows. In r21 the via from
M7 to M8 had 21 rows over the whole strap. The AUX and M9.S.8 markers sit
at the same places in both layouts, in the cell of the via masters and at
the die's bottom edge; sign-off's deck did not report them for r21. The
grid has not been routed, so no sign-off DRC figure exists for it.

6. Hand-off views on run r21
============================

``make handoff`` ran twice on a copy of run r21's final database
(HANDOFF_FROM), on three threads, in 9 min 54 s and 9 min 45 s, and gave
byte-identical LEF, Liberty and SDC files. Its steps took the times of
the following table.

======================================= ========= ===========
Step                                    Time      Peak memory
======================================= ========= ===========
GDS and netlist copies                  4 s       --
abstract and extraction                 1:27      1.2 GB
SS, func: Liberty and func SDC          3:13      2.9 GB
FF, func: Liberty                       3:01      2.9 GB
SS, shift: shift SDC                    2:03      2.8 GB
check and self-test                     3 s       --
======================================= ========= ===========

The check passed: the LEF holds all 335 signal pins on the edges of the L
and VDD and VSS as 13 M8 and 11 M9 straps each, and each Liberty file
holds 200 setup, 197 hold and 103 clock-to-output arcs, with no port arc
over its budget. The worst margins at SS were 123.3 ps for an input's
setup on the coefficient stream, 101.7 ps on the pixel stream and
114.3 ps for a coefficient output. The self-test caught all five planted
faults. The views leave out the derates and the clock uncertainty, so at
the inputs they read 46 to 72 ps better than sign-off's port slacks of r21
(coef_cmd 123 against 58 ps), and the outputs agree within 5 ps. Sign-off's
rebuilt check passed with the views copied into views/ and failed on a
Liberty value changed by 2%. No views are committed from r21.
