.. ===========================================================================
.. r29_channel_screens.rst : run r29, channel screens and the wider M5 pitch
.. ===========================================================================

==================================================================
Run r29: density screens over the channel and M5 straps at 10.8 um
==================================================================

1. Run
======

``make global-route NUM_CORES=10`` and then ``make route NUM_CORES=12``
from an empty build folder on a new machine, pinned to cores 0 to 9 and 0
to 11. The RTL is the rebalanced engine of commit a9e5a3e, as in runs r27
and r28. The run carries two changes against run r26, each made for the
detailed router's markers that r26 left:

* Partial placement blockages over the transpose channel in global
  placement (commit aeee14e, flow/channel_screen.tcl): 50% over the
  channel between the pin-edge keep-outs and 70% over a band 30 um deep
  below the transpose SRAMs. They are taken off before legalization, since
  the detailed placer treats every blockage that is not soft as a hard
  one.
* The core grid's M5 straps at 10.8 um instead of 5.4 um (commit 3f25b1d),
  which halves the via stacks from the M2 rails. After iteration 1 of r26,
  950 of its 1,761 metal-spacing markers touched VDD or VSS.

A first try with the screens alone was stopped in the clock tree stage and
started again from the floorplan with the grid change. Its placed database
gave the grid probe's figures below.

2. Placement and grid probe
===========================

The placement's density map (runs/img/place_r29.png) shows the channel at
20% to 45% and the band below the SRAMs at 40% to 55%, against 80% to 100%
in the channel's middle in r26 (runs/img/place_r26.png). The rest of the
west arm stands at 60% to 75%.

The grid probe (``make ir-probe``, a fixed power map of 93 mW, an estimate)
on the placed database of the first try gave the following drops.

=========== ============= ==============
Rail        M5 at 5.4 um  M5 at 10.8 um
=========== ============= ==============
VDD         1.36%         2.18%
VSS         1.36%         1.40%
=========== ============= ==============

3. Tree and global route
========================

The figures after each stage are given in the following table, against run
r28 (same RTL, no screens, M5 at 5.4 um) and run r26 (the RTL before the
rebalance), at SS for setup and FF for hold.

============================== ============ ============ ============
Figure                         r26          r28          r29
============================== ============ ============ ============
Tree, before repair: WNS       --           --           -664.1 ps
Tree, after repair: WNS        -30.2 ps     -57.6 ps     -51.3 ps
Tree, after repair: TNS        -3.70 ns     -13.42 ns    -11.35 ns
Tree, after repair: hold       +11.6 ps     +13.5 ps     +14.6 ps
Hold buffers at the tree       4,306        4,299        4,304
Global route overflow          0            --           0
Global route, after repair     -30.4 ps     --           -49.2 ps
Global route TNS               -0.52 ns     --           -2.19 ns
Global route hold              +14.7 ps     --           +14.4 ps
Global route stage             47 min 51 s  --           40 min 13 s
============================== ============ ============ ============

The worst endpoints after the tree's repair are net8's and net16's stage-2
operands (u_xform/u_net8/s2_ops), as in r28.

The stage slack table with every datapath register of the engine grouped
by the stage that it ends (scripts/xform_stage_slack.tcl at commit
5bd5ff0) reads a spread of 881.5 ps placed before repair and 530.4 ps after
the tree's repair. After the tree, the lowest rows are s2 (-52.4 ps), s1
(-51.4 ps) and s3 (-49.3 ps), and the highest are the transpose's column
registers (+478.0 ps) and its write registers (+388.5 ps).

4. Detailed route
=================

The router's markers and elapsed time per iteration are given in the
following table, against run r26, at 12 threads.

========= =========== ========== =========== ==========
Iteration r29 markers Elapsed    r26 markers Elapsed
========= =========== ========== =========== ==========
0         47,239      29:12      48,276      27:35
1         6,763       46:03      7,873       41:41
2         4,376       31:45      5,603       34:06
3         257         20:41      555         24:33
4         68          8:36       238         13:20
5         21          11:46      71          9:51
6         21          7:32       58          14:56
7         0           21:18      14          17:27
========= =========== ========== =========== ==========

The router converged after iteration 7, 2 h 57 min after it started, with
a peak of 47,685 MB in its own count. Run r26 still held 11 markers after
iteration 9 and 3 h 31 min, when it was stopped. The last 21 markers lay
at x 90 to 100 um and y 160 to 200 um, just south of the band, and were
cleared in iteration 7::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 27:28:52, elapsed time = 02:57:00, memory = 5518.77 (MB), peak = 47684.75 (MB)

The filled and routed database (5_route.odb) was written at 21:23, with
the clock trees set back to LVT by the flow's own stage.
The routed layout, with its signal wiring, is in runs/img/route_r29.png
(scripts/layout_image.tcl with WIRES=1).

After iteration 1, 496 of the 1,237 metal-spacing markers touched VDD or
VSS, against 950 of 1,761 in r26. The markers lay in the following tiles::

    x (um)   y (um)   Markers  Most common
    90-100   180-190  259      Metal M3 40, Lef58EolKeepOut M2 33
    70-80    220-230  158      Metal M3 30, Lef58EolKeepOut M4 27
    70-80    190-200  140      Metal M3 36, Lef58EolKeepOut M4 15
    90-100   160-170  119      Metal M3 28, Metal M2 10
    70-80    230-240  111      Metal M4 17, Lef58EolKeepOut M4 15
    70-80    160-170  98       Metal M3 34, Lef58EolKeepOut M2 21

The channel itself holds fewer markers than in r26, whose four worst
channel tiles held 218, 210, 159 and 144. The crowd has moved south, below
the band, to x 70 to 100 um and y 160 to 240 um, where the cells that the
screens moved out of the channel now stand.

5. Finish and the routed stage table
====================================

The finishing stage (``make finish``) wrote 6_final.odb and the flow's
extraction (6_final.spef) by 21:35. The stage slack table on it, with that
extraction at both corners (scripts/xform_stage_slack.tcl of commit
5bd5ff0), is the one in the specification, section 10: a spread of 493.7
ps, set by the transpose's column registers at +488.0 ps against the
output into rs_data at -5.7 ps. Over s0 to s12 alone the rows lie between
-3.2 ps (s9) and +186.3 ps (s6), 189.5 ps.

The flow's final report gives a static drop of 44.90% on VDD at the slow
corner, with its own vector-less activity (0.587 W) and its own source
points. The grid probe with the workload's 93 mW gave 2.18% on the placed
database. Sign-off's ir check, with the workload's activity and the block's
own sources, decides the grid; it had not finished when the session had to
land.

The ``signoff run --only ir`` on the final database stopped with an
error after 605 s::

    ERROR ir           0 of 1 items passed, 605 s
            error run: the current of clkbuf_leaf_8_u_xform/u_transpose/g_rdx[3].rdx_clk,
            ... and 2165 more cannot be counted, since their supply pins are on no supply net

All 2,168 clock tree cells had no supply connection. The post-tree hook
made them dont-touch before its global_connect, which skips dont-touch
cells (ODB-0383), and every later global_connect skipped them too. On the
tree's database, global_connect connected every one of them once their
dont-touch was lifted. flow/cts_post.tcl now connects the supplies before
the tree is made dont-touch. The flow's 44.90% above is read with the
same cells unconnected.

6. What was not run, and next
=============================

Neither the hand-off views nor a whole `signoff run` nor the own checks of
the routed database ran before the session had to land, so the run's DRC,
LVS, extracted timing and drop at sign-off are not known. The RTL of this run
is that of a9e5a3e, without the revision of commit 1bd2aab at the ports.

Both changes are on the main line for the next whole pass, which lays out
the revised RTL: the channel screens (flow/channel_screen.tcl, with
CHANNEL_SCREEN in flow/place.mk) and the M5 pitch. With the stages of this
run (synthesis to global route about 90 minutes, detailed route 2 h 57 min) and
r25's estimate of 78 minutes for the finish, views, sign-off run and own
checks, a whole `make signoff` takes about 5.8 hours.
