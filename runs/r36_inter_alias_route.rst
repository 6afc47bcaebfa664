.. ===========================================================================
.. r36_inter_alias_route.rst : layout of the inter buffer's alias mend
.. ===========================================================================

=====================================================
Run r36: layout of the inter buffer's alias mend
=====================================================

1. Purpose and set-up
=====================

Commit b6f98a9 changes the frame alignment of the inter buffer and the
sequencer (specification, section 8.3). Two frames whose inter beats are
never decoded could close one frame number before the first one's
inter_first beat had left, and the second frame's beats were then classed
by their distance from the adder's frame: a later inter frame was
predicted from 128, or took the second frame's beats where it shared the
number. The sequencer now closes every frame with an inter block command
and no inter block in the walk, a waiting close applies once the pipeline
has drained, and a frame-start command that would close a number still
owed waits until the number is released. The adder-side close of a frame
that took no first beat is removed with its signals (tk_left_inter,
ib_left_inter, ib_frame_valid).

Run r36 lays out that RTL with the flow of main, which carries the two
flow changes of run r35 (the delay buffers ahead of early port-register
gates, CTS_GATE_DELAY_MAX = 4, and the Vt swaps after route,
flow/timing_vt.tcl) and, from commit 1710bfe on, the useful skew after
the setup repair at global route (flow/useful_skew.tcl). It ran from an
empty build folder: ``make place NUM_CORES=5`` and ``make cts
NUM_CORES=5`` at commit b6f98a9, and ``make global-route NUM_CORES=8`` at
1710bfe, whose changes lie in that stage only, on the machine of r35
(15 cores, 47 GiB, 18 GiB of swap). The detailed route of r35 and the
function runs shared the machine.

2. Function on the RTL
======================

The function run of commit bee7152 (``signoff run --only
design,bench,coverage``, then ``--only mutants -j 4``) passed: bench 16 of
16 items, coverage 99.925% of lines and 99.729% of branches, mutants 27 of
30 and 17 of 20 caught with the six survivors of specification section
18.5. ``tests/xcheck/run.sh`` gave XCHECK PASS, ``python3 -m
model.selftest`` 20 of 20, and ``gen_cases.py --check`` 24 cases with no
stale file. The bench figures were unchanged: 32x32 inter 256 cycles,
intra 270 and 275, dependent 4x4 interval 8, reconstruction loop 4, 4x4
latency 14.

The new case inter_alias fails on the RTL of b8f9f37 (pixel beat 24: got
80808080, expected b7b4adac) and passes on b6f98a9.

3. Synthesis, placement and tree
================================

Synthesis gave 177,873 cells and 28,819 um2 (r35: 177,093 cells). The
stage times are given in the following table.

============================== ==================== ==========
Stage                          Threads              Time
============================== ==================== ==========
Synthesis                      1                    6 min 42 s
Floorplan and placement        5                    about 14 min
Clock tree and its repair      5                    25 min 45 s
============================== ==================== ==========

The tree's hook put one BUFx2 ahead of each of the two input gates
(u_coef_buf/u_icg_pin from -22.0 to +0.4 ps off the mean, u_inter_buf/u_icg_pin
from -18.2 to +4.8 ps), and the port registers then lay from -17.3 to
+31.9 ps off the mean arrival on the placement estimate, none over
47.15 ps. After the tree's repair setup at SS was -60.6 ps (TNS
-11.77 ns, 754 endpoints, the worst u_xform/u_net16/g_half[0].s2_ops[408])
with 4,562 hold buffers (r35: -63.9 ps, -13.29 ns, 5,080).

4. Global route
===============

The first global route at commit 1710bfe ran the useful-skew step with
cells made straight in the database, and its hold repair after the whole
route then stopped with ``[ERROR EST-0104] inconsistent parasitics
state``, since those cells bypass the estimator's record of changed
nets. The step was changed to insert_buffer inside an incremental route
(commit e19fd94, tried first in a probe on r35's global-route database),
and the stage was run again from the tree's database. The figures after
each step are given in the following table, at SS on global-route
parasitics, with hold at FF.

============================================ ============ ============
Figure                                       r35          r36
============================================ ============ ============
First route                                  -100.7 ps    -133.8 ps
After slew and setup repair                  -21.1 ps     -49.5 ps
After useful skew (incremental route)        --           -2.7 ps
Final WNS, after the whole route             -45.3 ps     -5.8 ps
Final TNS                                    -0.38 ns     -0.05 ns
Worst hold after hold repair                 +15.0 ps     +12.0 ps
Overflow                                     0            0
============================================ ============ ============

The slew repair resized 487 cells and added 1,052 buffers on 529 nets. The
setup repair added 404 buffers, resized 2,008 cells (1,548 by Vt), swapped
pins on 155 and cloned 19, and stopped with RSZ-0062 at -49.5 ps. Its last
misses were not net8's this time but u_recon/u_intra/snoop_left
(-49.5 ps) and 21 registers of the adder's queues (pred_spare, pred_word,
job_head, at -9.1 ps or better). The useful-skew step gave 19 of the 22 a
later clock with 11 BUFx2, three of them ahead of snoop_left, whose
launched paths had 272.8 ps and whose hold had 62.8 ps to spare. Three
registers with too little hold for one buffer (19.1 to 26.8 ps) kept
their clock. The whole route with 30 rip-up rounds left no overflow,
28.6% of the tracks used and M2 and M3 the fullest at 54.5% and 56.7%,
and read -5.8 ps. The hold repair then took the worst hold from -10.9 to
+12.0 ps. The stage took 43 min 12 s. The placement density of the
global-route database is shown in runs/img/place_r36.png, written by
scripts/layout_image.tcl.

5. Detailed route
=================

``make route NUM_CORES=13`` on the global-route database converged in
eight iterations, with no marker after iteration 7, in 2 h 3 min and a
peak of 48.9 GB (swap included). The router's violations by iteration are
given in the following table.

========= ======= ======= ======= ======= ======= ======= ======= =======
Iteration 0       1       2       3       4       5       6       7
========= ======= ======= ======= ======= ======= ======= ======= =======
r36       47,007  6,674   4,563   239     66      16      16      0
r35       46,891  6,615   4,234   181     19      6       1       1
========= ======= ======= ======= ======= ======= ======= ======= =======

On the extraction after route, no net was within 10% of the slew limit,
so the slew swaps changed nothing. The Vt swaps after route read a worst
setup of -0.9 ps at SS (u_recon/u_recon/read_data[51]) and a worst hold of
-3.0 ps at FF (u_xform/pl_beat[115]) on the flow's extraction before any
swap. Three setup swaps left no setup endpoint under the 5 ps margin, and
the hold swaps were running when the working session ended, so the run
was stopped there. These are the flow's figures, not sign-off's. The routed
and filled databases (5_2_route.odb, 5_3_fillcell.odb) and the extraction
are kept in the build folder, so the next ``make route`` starts at the Vt
swaps; finish, GDS, the views, the whole sign-off run and the own checks
are still to run on r36.
