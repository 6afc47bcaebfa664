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
Detailed route                 2 h 7 min 47 s
Fill, finish report and GDS    8 min 5 s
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

4. Detailed route and finish
============================

The detailed route converged in eight iterations with 12 threads, against
r30's nine (0 at iteration 8) and 2 h 56 min. Its peak memory was 46.9 GB, in the first
iteration. The router's violations by iteration are given in the following
table.

========= ======= ======= ======= ======= ======= ======= ======= =======
Iteration 0       1       2       3       4       5       6       7
========= ======= ======= ======= ======= ======= ======= ======= =======
r33       47,595  6,505   4,482   162     17      3       3       0
r30       47,430  6,658   4,829   227     48      30      23      20
========= ======= ======= ======= ======= ======= ======= ======= =======

The final database holds 174,802 cells besides 198,755 fill and 5,732 tap
cells, and every clock tree cell is LVT. The flow's report on it with its
own extraction (flow/report_timing.tcl, the same parasitics at both
corners) gives these figures:

::

    setup, SS, clk   +3.34 ps  u_xform/rs_data[31] (worst of 5: rs_data, q_out, q_count)
    hold, FF         +5.1 ps
    wns max 0.0, tns max 0.0

The routed picture with signal wiring is runs/img/route_r33.png. The
hand-off views (views/) were written from this database by ``make
handoff`` and are committed.

5. Whole sign-off run
=====================

``make signoff`` went on to ``make handoff`` and ``signoff run
signoff/vp9_ipr.toml --out build/signoff/full``. The run ended
SIGNOFF FAIL, with 21 checks passed. Its checks are given in the following
table.

=========== ========= ===================================================
Check       Result    Note
=========== ========= ===================================================
size        pass      2 of 2 items
placement   pass      4 of 4 items
structure   pass      7 of 7 items
design      pass      14 of 14 items
bench       pass      16 of 16 items
crossings   pass      9 of 9 items
coverage    pass      3 of 3 items
equiv       pass      6 of 6 items
grid        pass      7 of 7 items
parasitics  pass      3 of 3 items
electrical  fail      11 of 13 items: slew at SS in func and shift, 10
                      pins over 0.32 ns by up to 4.7 ps (worst
                      u_seq/_1313_/B at 0.3247 ns), the loads of
                      cmd_data[17] and cmd_data[18]
macros      pass      11 of 11 items
slack       fail      36 of 37 items: every timing item passes; the
                      pending row for slack is stale
corners     pass      11 of 11 items
lvs         pass      7 of 7 items
gatesim     pass      24 of 24 items
mutants     pass      2 of 2 items
power       pass      4 of 4 items
ir          pass      2 of 2 items
drc         pass      3 of 3 items
constrained pass      19 of 19 items
clocks      fail      16 of 17 items: every clock item passes,
                      port-register skew included; the pending row for
                      clocks is stale
sdc         pass      23 of 23 items
rtl         fail      7 of 8 items: every comparison passes on the final
                      netlist; the pending row for rtl is stale
rebuilt     fail      1 of 3 items: views/ held r30's timing views
exceptions  pass      3 of 3 items
routing     fail      5 of 6 items: one Corner_Spacing marker on M3
                      between net12224 and scan_enable_leaf_505 at
                      (74.151, 244.017) um
goals       open      6 of 8 items: the two intra 32x32 figures, listed
record      fail      11 of 21 items: runs/signoff.csv holds r20's
                      figures (setup -60.2 ps recorded against +3.3 ps
                      now, 176,442 synthesis cells against 165,800)
levels      n/a       no macro is a hardened block
faults      n/a       no fault is listed for this run
frozen      n/a       the configuration freezes nothing
antenna     n/a       the kit has no antenna rules
=========== ========= ===================================================

The stale rows for slack, clocks and rtl are removed from signoff/pending,
and a row for the slew miss is added. The signoff timing reports give
+3.3 ps of setup at SS in func (u_xform/rs_pick[19] to
u_xform/rs_data[31]) and a worst hold of +5.1 ps at FF. r33's views are
committed, which rebuilt needs for its next run.

The two nets that break the slew limit are driven by RVT OA21x2 cells in
u_coef_buf (u_coef_buf/_1436_ with 6 loads, u_coef_buf/_1432_ with 4).
The flow repairs slew last at global route, on its own estimates, and
sign-off's extraction puts these nets 1 to 1.5% over. Their drivers can be
swapped to LVT on the routed database with no new wiring.

6. Not run
==========

The own checks on the final database (``make -k final-checks xcheck``)
were started after the sign-off run and stopped for the session to land,
after the floorplan check had passed its items (60.8% utilization over the
L), so the stage table, the SLVT share and the clock report of r33 are
still to come. Neither the slew nor the routing marker has been mended
yet, and ``signoff run --record`` has not written r33's figures.
