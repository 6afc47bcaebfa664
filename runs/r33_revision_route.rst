.. ===========================================================================
.. r33_revision_route.rst : whole revision from an empty build folder
.. ===========================================================================

==============================================================
Run r33: the revision with frames that put no block, to route
==============================================================

1. Purpose and set-up
=====================

Run r33 lays out the whole revision since run r30 in one layout: the RTL
and flow of run r32, and the inter buffer's change for frames that put no
block at the adder (commit 3a469de). The first token after a frame-start
command now carries a new-frame mark and the left frame's inter flag
through the predictor to the adder's job queue, and the sequencer closes
the numbers of frames without a block. It is ``make global-route
NUM_CORES=12`` of commit b7306aa from an empty build folder, pinned to
cores 0 to 11, followed by ``make signoff NUM_CORES=12`` in the same
folder. The layout inputs are the same at the later commits of this
record. Run r32's detailed route was stopped to give the machine to this
run.

2. Stage times
==============

The stage times at 12 threads are given in the following table. Bench,
mutant and check runs shared the other three cores during the tree and the
global route.

============================== ==========
Stage                          Time
============================== ==========
Synthesis                      8 min 36 s
Floorplan and placement        18 min 35 s
Clock tree and its repair      26 min 9 s
Global route and its repair    54 min 35 s
============================== ==========

3. Results
==========

Synthesis gave 176,442 cells (28,638 um2; 176,641 and 28,654 um2 in
r32). The timing after each step is given in the following table. It is
on the placement estimate after the tree and on global-route parasitics at
SS, as the flow reports it, with hold at the fast corner.

============================================ ============ ============
Figure                                       r32          r33
============================================ ============ ============
Tree, WNS before repair                      -548.8 ps    -821.7 ps
Tree, WNS after repair                       -55.0 ps     -65.7 ps
Tree, TNS after repair                       -4.85 ns     -12.78 ns
Tree, hold buffers                           4,418        4,734
Global route, first route                    -95.7 ps     -134.2 ps
Global route, after setup repair             -6.9 ps      0.0 ps
Global route, final WNS                      -10.3 ps     -2.8 ps
Global route, final TNS                      -0.06 ns     -0.003 ns
Global route, worst hold                     +13.3 ps     +12.5 ps
Global route, hold buffers                   936          705
Global route, overflow                       0            0
============================================ ============ ============

The repair at global route resized 2,269 cells (1,735 of them by Vt),
added 367 buffers and cloned 35 cells, and met its setup target before the
last whole route. That route, with 30 rip-up rounds, left no overflow, with
28.3% of the tracks used and M2 and M3 the fullest at 54.2% and 55.7%, and
-2.8 ps at one endpoint. The density of the global-route database is shown
in runs/img/place_r33.png.

After the tree's repair the worst paths lie in the transform engine's
stages, as in r32: net16's stage 1 product rows into the stage 2 operands
(-69.9 ps, u_xform/u_net16/g_half[0].s2_ops[137]) and its stage 7 sums
into the stage 8 cross registers (-60.6 ps). None runs through the inter
buffer or the new token fields, so the larger figures are the spread of a
new placement rather than the change.

The hook split three clock leaves and moved 40 port registers. Before the
move they lay from -39.2 to +29.7 ps off the mean arrival at SS on the
placement estimate, and after it from -38.6 to +29.7 ps, none over
47.15 ps. The coefficient port registers near -32 ps and
u_xform/u_transpose/ram_we[0] at +29.7 ps had no leaf nearer the mean
within 30 um.

The test command's placement checks (``make ci-place-checks``) on the
legalized global placement pass: the floorplan check (56.1% utilization
over the L, 23,370 scan flip-flops in eight chains) and the early sign-off
run (placement, sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3).

``signoff run --only rtl`` on the placed database (3_place.odb read as the
final database, with its scan chains, compared with scan_en at 0) passes
each of its items:

::

    registers pass 24630 of 24675 registers' next states proved equal to the RTL
    macros pass 808 of 808 macro inputs proved equal to the RTL
    random pass 0 differences from the RTL in 64 random runs of 20000 cycles

The run ends FAIL only on the pending row for rtl, which stays until the
final netlist passes.

``signoff run --only gatesim`` on the same copy passes 24 of 24 bench runs
on the synthesized and placed netlists (1,622 s at two jobs).

4. Not run
==========

``make signoff NUM_CORES=12`` started the detailed route from the
global-route database with 12 threads. The detailed route, the GDS, the
hand-off views, the whole sign-off run and the own checks on the final
database had not finished when this record was written. ``make signoff``
in the same build folder goes on from the last stage that finished, since
the stage stamps are keyed to content.
