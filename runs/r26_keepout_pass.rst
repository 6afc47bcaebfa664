.. ===========================================================================
.. r26_keepout_pass.rst : run r26, whole pass with the pin-edge keep-out
.. ===========================================================================

========================================================
Run r26: whole pass with the transpose pin-edge keep-out
========================================================

1. Run
======

``make signoff NUM_CORES=12`` from an empty build folder on a new machine,
pinned to cores 0 to 11, at commit 04cc460 and again from the floorplan at
commit dca1362 (section 1). The RTL is that of dc61292.
The run is the first with a hard placement blockage in front of each
transpose SRAM's pin edge, 10 um deep and as tall as the macro, where the
detailed router's last markers lay in runs r21 and r25. The swap file and
jemalloc came from flow/router_host.sh, which added 18 GiB of swap to the
machine's 47 GiB.

The first try stopped in detailed placement, 21 minutes in::

    [WARNING DPL-0004] Placed in rows check failed (348).
    [ERROR DPL-0033] detailed placement checks failed.

The 348 cells were the end-caps that tapcell puts at the ends of the rows
beside the macros, which lay under the new blockage. Commit dca1362 starts
the blockage 0.5 um past the row halo, clear of them, and the make was
started again at 00:33. It kept the synthesis (6 min 40 s) and redid the
floorplan on.

2. Placement, tree and global route
===================================

The floorplan check passed 20 of 20 items on the placed database, and the
early sign-off run passed placement, exceptions, constrained and sdc. The
figures after each stage are given in the following table, against run
r24 (the same RTL without the blockage), at SS for setup and FF for hold.

============================== ================ ================
Figure                         r24              r26
============================== ================ ================
Placed WNS before repair       -432.1 ps (r23)  -422.8 ps
Placed stage spread            775.9 ps (r23)   761.7 ps
After the tree's repair: WNS   -28.9 ps         -30.2 ps
After the tree's repair: TNS   -2.38 ns         -3.70 ns
After the tree's repair: hold  +13.0 ps         +11.6 ps
Hold buffers at the tree       --               4,306
Global route overflow          0                0
After global route: WNS        -36.8 ps         -30.4 ps
After global route: TNS        -0.43 ns         -0.52 ns
After global route: hold       +14.6 ps         +14.7 ps
============================== ================ ================

The placement's density map (runs/img/place_r26.png) shows the blockages
as low-density strips beside the two pin edges. The cells that would have
stood there went to the middle of the channel, which is at 80% to 100%
density at x 60 to 90 um, y 250 to 275 um.

3. Detailed route
=================

The router's markers and elapsed time per iteration are given in the
following table, against runs r25 and r21.

========= =========== ========== =========== ===========
Iteration r26 markers Elapsed    r25 markers r21 markers
========= =========== ========== =========== ===========
0         48,276      27:35      49,339      47,860
1         7,873       41:41      8,525       7,831
2         5,603       34:06      6,323       6,058
3         555         24:33      638         466
4         238         13:20      189         44
5         71          9:51       74          11
6         58          14:56      59          8
7         14          17:27      19          8
8         11          9:54       16          0
9         11          10:57      stopped     --
10        stopped     --         --          --
========= =========== ========== =========== ===========

The peak was 45,974 MB in the router's count. The first three iterations
took 103 minutes against r25's 112. After iteration 3 the markers lay in
the following tiles, all of them in the transpose channel or just below
it, and none in the strips that the blockages keep free::

    x (um)   y (um)   Markers  Most common
    100-110  200-210  83       Metal M3 24, Metal M4 9
    80-90    230-240  69       Lef58EolKeepOut M4 18, Metal M4 10
    70-80    180-190  56       Metal M4 15, Metal M3 7
    80-90    260-270  48       Lef58EolKeepOut M4 15, Metal M3 8
    80-90    240-250  38       Metal M3 11, Recheck M2 5
    60-70    270-280  35       Metal M3 8, Short M3 7

The run was stopped at 05:28, early in iteration 10, 3 h 31 min after the
detailed route started and 4 h 55 min after the make was started again, so
that the session could land with 11 markers left after iteration 9. The
router writes its database only at its end, so no routed database of the
revised RTL exists, and the finishing steps, the hand-off views, the
sign-off run and the own checks were not run. Iterations 6 to 9 took 53
minutes against r25's 121 for iterations 6 to 8, and held 58, 14, 11 and 11
markers.

4. Time of the pass
===================

The stages took the times of the following table, from the flow's logs.

====================================== ===============================
Stage                                  Time
====================================== ===============================
synthesis                              6 min 40 s
floorplan                              1 min 10 s
placement (global, check, detailed)    13 min
clock tree and its repair              21 min 55 s
global route and its repair            47 min 51 s
detailed route                         over 3 h 31 min, stopped at 11
finish, GDS, views, sign-off, checks   not run (r25's estimate 78 min)
====================================== ===============================

The repair at global route took 40 minutes of its stage, against 34 for
the whole stage in r24.

5. Cause and next
=================

The keep-out did what it was meant to do at the pin edges: from iteration 3
on no marker lay within 10 um of either transpose SRAM's pin edge, and the
tail ran faster than r25's (iterations 6 to 8 took 42 minutes against 111).
It did not remove the tail's cause. The cells that the blockages moved went
to the middle of the channel, which the placement's density map shows at
80% to 100%, against the placer's target of 62%. The transpose's staging
registers and the hold buffers of the SRAM inputs are drawn there by their
nets to both SRAMs. The last markers lie in that middle (x 80 to 90 um, y
230 to 250 um) and 25 to 30 um below ram1 (x 100 to 110 um, y 200 to 210
um), on M2 to M4.

The next pass is to bring the channel's density down to the placer's
target: padding on the transpose's cells in global and detailed placement,
or a density screen over the channel, judged on the channel tiles' markers
after the router's iteration 1 (here 218, 210, 159 and 144 markers in the
four worst channel tiles). The supply's via stacks every 5.4 um on M3 are a
second cause of markers in every iteration (950 of the 1,761 metal-spacing markers
touched VDD or VSS after iteration 1), and a wider M5 strap pitch would
halve them if the static drop allows it (1.14% of 3% in r20).
