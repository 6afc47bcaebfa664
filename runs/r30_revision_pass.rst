.. ===========================================================================
.. r30_revision_pass.rst : run r30, the port revision laid out
.. ===========================================================================

====================================================
Run r30: the revision at the ports, laid out whole
====================================================

1. Run
======

``make signoff NUM_CORES=12``, pinned to cores 0 to 11, from an empty build
folder. It began on commit 3a4f7e0 and stopped in the clock tree stage,
55 minutes in: the post-tree hook's new global_connect, which joins the
clock tree cells to the supply before they are made dont-touch, left the
placement estimate stale, and the first repair stopped with::

    [ERROR EST-0104] inconsistent parasitics state

Commit f7183a4 makes the estimate again after that global_connect. The
same command then went on from the clock tree stage, since the build's
stamps hold the content of each stage's inputs and nothing before the tree
had changed. The run is therefore that of commit f7183a4 from an empty
build folder. Its content against run r29:

* The RTL of commit 1bd2aab and its merges: the 4x4 admission that counts
  the cycles in which the adder is held, the level synchronizers without
  reset, and the inter buffer's live tag and closed frames. The engine is
  that of r29 (commit a9e5a3e).
* Shift mode times scan_en from its 5,000 ps budget to every SE pin and
  clock-gate test enable (commit 604c29b).
* The clock tree's cells join VDD and VSS before they are made dont-touch
  (commits 39b6d56 and f7183a4). In r29 all 2,168 reached the final
  database unconnected.
* The density screens over the transpose channel and the M5 straps at
  10.8 um, as in r29.

Synthesis counted 175,976 cells (28,566 um2), against 171,021 for r29's
RTL as the floorplan step counts them.

2. Placement and the tree
=========================

The placement's density map (runs/img/place_r30.png) shows the transpose
channel at 20% to 45%, as in r29.

On the tree's database every one of 354,836 supply pins is connected
(an odb count of pins of supply type with no net, 0).

The figures after each stage are given in the following table, against run
r29, at SS for setup and FF for hold.

============================== ============ ============
Figure                         r29          r30
============================== ============ ============
Tree, before repair: WNS       -521.0 ps    -639.9 ps
Tree, after repair: WNS        -51.3 ps     -55.0 ps
Tree, after repair: TNS        -11.35 ns    -9.38 ns
Tree, after repair: hold       +14.6 ps     +14.5 ps
Hold buffers at the tree       4,304        4,191
Tree stage                     22 min 44 s  21 min 27 s
Global route overflow          0            0
Global route, before repair    -117.7 ps    -127.3 ps
Global route, after repair     -49.2 ps     -41.2 ps
Global route TNS               -2.19 ns     -5.82 ns
Global route hold              +14.4 ps     +14.9 ps
Hold buffers at global route   761          597
Global route stage             40 min 13 s  42 min 9 s
============================== ============ ============

The r29 figures are read from that run's stage logs. Its record gives
-664.1 ps before the tree's repair, a figure that its stage log does not
hold; the log's -521.0 ps is used here.

3. Detailed route
=================

The router's markers and elapsed time per iteration are given in the
following table, against run r29, at 12 threads.

========= =========== ========== =========== ==========
Iteration r30 markers Elapsed    r29 markers Elapsed
========= =========== ========== =========== ==========
0         47,430      29:17      47,239      29:12
1         6,658       43:00      6,763       46:03
2         4,829       31:21      4,376       31:45
3         227         18:31      257         20:41
4         48          9:10       68          8:36
5         30          13:57      21          11:46
6         23          6:58       21          7:32
7         20          6:08       0           21:18
8         0           11:20      --          --
========= =========== ========== =========== ==========

The router converged after iteration 8, 2 h 50 min after it started (the
stage 2 h 56 min), with a peak of 47,805 MB in its own count::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 24:59:38, elapsed time = 02:49:50, memory = 6270.55 (MB), peak = 47805.44 (MB)

Iterations 5 to 7 ran on one thread (their cpu time equals their elapsed
time). After iteration 5 the 30 markers lay in two tiles, 29 of them at
x 90 to 100 um and y 180 to 190 um, mostly end-of-line keep-out and
spacing on M4: the tile where r29's last markers lay.
