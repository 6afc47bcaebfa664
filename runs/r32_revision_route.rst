.. ===========================================================================
.. r32_revision_route.rst : combined revision from an empty build folder
.. ===========================================================================

===================================================================
Run r32: the inter-drop and register-form revision, to global route
===================================================================

1. Purpose and set-up
=====================

Run r32 lays out the revision that followed run r30 in one layout: the
inter buffer's closure of a frame that took no first inter beat, the RTL
register forms that sign-off's rtl check pairs (commit 6ef8732), the post-tree
hook's sibling leaf splits and port-register moves, and setup repair at
global route over every failing endpoint with a 20 ps margin. It is
``make global-route NUM_CORES=12`` of commit ace3e85 from an empty build
folder, pinned to cores 0 to 11. The layout inputs are the same at the
later commits of this record. The session stopped the run at global route,
since the detailed route (2 h 50 min in r30) would not have ended before
the session had to land. The stage stamps are keyed to content, so ``make
signoff`` in the same build folder goes on from the detailed route.

2. Stage times
==============

The stage times at 12 threads are given in the following table.

============================== ==========
Stage                          Time
============================== ==========
Synthesis                      6 min 31 s
Floorplan and placement        15 min 24 s
Clock tree and its repair      15 min 9 s
Global route and its repair    49 min 37 s
============================== ==========

The global route took 8 minutes more than r30's, for the repair over
every failing endpoint. From synthesis to the routed guides the run took
1 h 27 min.

3. Results
==========

Synthesis gave 176,641 cells (28,654 um2; 175,976 and 28,566 um2 in
r30), with 60 more flip-flops from the keep attributes. The timing after
each step is given in the following table. It is on the placement estimate
after the tree and on global-route parasitics at SS, as the flow reports
it, with hold at the fast corner.

============================================ ============ ============
Figure                                       r30          r32
============================================ ============ ============
Tree, WNS before repair                      -639.9 ps    -548.8 ps
Tree, WNS after repair                       -55.0 ps     -55.0 ps
Tree, TNS after repair                       -9.38 ns     -4.85 ns
Tree, worst hold after repair                +14.5 ps     +14.5 ps
Tree, hold buffers                           4,191        4,418
Global route, first route                    --           -95.7 ps
Global route, after setup repair             -41.7 ps     -6.9 ps
Global route, final WNS                      -41.2 ps     -10.3 ps
Global route, final TNS                      -5.82 ns     -0.06 ns
Global route, worst hold                     +14.9 ps     +13.3 ps
Global route, hold buffers                   597          936
Global route, overflow                       0            0
============================================ ============ ============

The repair at global route resized 1,538 cells (1,116 of them by Vt) and
added 381 buffers. It ended with RSZ-0062 (unable to repair all setup
violations) short of its 20 ps margin. The last whole route with 30
rip-up rounds then left no overflow, with 28.2% of the tracks used and M2
and M3 the fullest at 54.4% and 55.9%.

The hook split five clock leaves. Each split buffer now sits beside its
leaf buffer and is fed from that buffer's input. The port registers of clk
lay from -28.4 to +22.2 ps off the mean arrival at SS before the move
step, on the placement estimate. The step moved 40 of them and left
-30.2 to +22.2 ps, none over 47.15 ps. The registers behind the inter
buffer's input gate stood at +12.8 ps (latest +14.6 ps). In r30 the six
late registers were found only after routing, so the routed figure is the
one that counts.

The density of the global-route database is shown in runs/img/place_r32.png.

The stage table (``make stage-slack``) stopped at first on 23 registers
under u_xform that no rule of scripts/xform_stage_slack.tcl matched. The
RTL forms of 6ef8732 leave the stage 0 slots and net16's stage 4 half
named after the wires that mask them (now8, now16 and half_s4), and
commit f8a0c8c places them in s0 and s4. On the placed database, with the
placement estimate and before the tree's repair, the table then gives a
spread of 944.2 ps, from -333.6 ps at the output into rs_data to +610.6 ps
at the transpose's column registers. Only the routed figure is comparable
with r30's 574.9 ps.

``signoff run --only rtl`` on the placed database (3_place.odb read as the
final database, with its scan chains, compared with scan_en at 0) passes
each of its items, where r30 and r31 failed:

::

    registers pass 24606 of 24654 registers' next states proved equal to the RTL
    macros pass 808 of 808 macro inputs proved equal to the RTL
    random pass 0 differences from the RTL in 64 random runs of 20000 cycles

The 48 points that rest on random cycles are counters and coordinates
(u_recon.u_intra.dc_total and others). The run still ends FAIL, on the
pending row for rtl, which stays until the final netlist passes.

The floorplan check on the placed database passes all its items (58.3%
utilization over the L), and so do the early sign-off run (placement, sdc,
constrained, exceptions) and the scan items (23,349 scan flip-flops in
eight chains).

4. Not run
==========

The detailed route was started from the global-route database with 12
threads and stopped 24 minutes in, during its first iteration (60% of the
die, 17,728 violations, 32 GB), to give the machine to run r33. That run
lays out the same flow with the RTL change for frames that put no block at
the adder (commit 3a469de). The GDS, the hand-off views, the whole sign-off
run and the own checks on a final database were not run for r32.
