.. ===========================================================================
.. r34_revision_route.rst : queue of closes from an empty build folder
.. ===========================================================================

=============================================================
Run r34: the inter buffer's queue of closes, to global route
=============================================================

1. Purpose and set-up
=====================

Run r34 lays out the RTL of commit b70818c, in which the inter buffer holds
the sequencer's closes of frames without a block until the adder steps
onto a later frame (specification, section 8.3). It is ``make global-route
NUM_CORES=12`` of that commit from an empty build folder, on a new
machine of the same kind (15 cores, 47 GiB, Intel Xeon at 2.0 GHz, with
18 GiB of swap added by flow/router_host.sh). The later commits of this
record change the testbench, the documents and the stage after detailed
route (flow/slew_vt.tcl), but no input of the stages up to global route.
Bench, mutant and check runs shared the other three cores.

The detailed route was not started. The global route ended at -43.4 ps,
which is not near enough to met for a detailed route, and at the stage
times below the route would have run past the end of the session. The
global-route database is kept in the build folder.

2. Stage times
==============

The stage times at 12 threads are given in the following table, with run
r33's on the machine before.

============================== ============== ==============
Stage                          r33            r34
============================== ============== ==============
Synthesis                      8 min 36 s     13 min 13 s
Floorplan and placement        18 min 35 s    30 min 10 s
Clock tree and its repair      26 min 9 s     1 h 6 min 8 s
Global route and its repair    54 min 35 s    2 h 6 min 27 s
============================== ============== ==============

Synthesis runs on one thread and took 1.5 times as long, so this machine
is slower. The tree's repair also had more to do: it ended after 3,430
setup iterations and 5,021 hold buffers, against 4,734 in r33.

3. Results
==========

Synthesis gave 177,093 cells (28,726 um2), 651 cells more than r33's
176,442, for the queue of 8 entries of 17 bits, the gathering register and
their count. The timing after each step is given in the following table.
It is on the placement estimate after the tree and on global-route
parasitics at SS, as the flow reports it, with hold at the fast corner.

============================================ ============ ============
Figure                                       r33          r34
============================================ ============ ============
Tree, WNS before repair                      -821.7 ps    -784.2 ps
Tree, WNS after repair                       -65.7 ps     -42.9 ps
Tree, TNS after repair                       -12.78 ns    -7.80 ns
Tree, hold buffers                           4,734        5,021
Global route, first route                    -134.2 ps    -142.9 ps
Global route, after setup repair             0.0 ps       -20.3 ps
Global route, final WNS                      -2.8 ps      -43.4 ps
Global route, final TNS                      -0.003 ns    -0.53 ns
Global route, worst hold                     +12.5 ps     +14.7 ps
Global route, hold buffers                   705          865
Global route, overflow                       0            0
============================================ ============ ============

The slew repair at global route resized 559 cells and added 958 buffers
on 453 nets. The setup repair then resized 3,169 cells (2,344 of them by
Vt), added 551 buffers and cloned 30 cells, and stopped with RSZ-0062 at
-28.8 ps, where r33's reached its target. The last whole route, with 30
rip-up rounds, left no overflow, with 28.2% of the tracks used and M2 and
M3 the fullest at 54.5% and 55.4%, and took the worst path to -43.4 ps.
The worst endpoints on global-route parasitics at SS are these:

::

    u_xform/u_net8/s2_ops[342]     -43.45 ps  net8 stage 1 into the stage 2 operands
    u_xform/u_net8/s2_ops[137]     -33.96 ps
    u_recon/u_intra/s1_tap[0][9]   -20.43 ps
    u_recon/u_pix_buf/pix_data[30] -19.34 ps
    u_xform/u_transpose/stg_value[1212] -18.59 ps

None lies in the inter buffer or the sequencer. The worst path, from
u_xform/u_net8/s1_prow[65] through 26 cells into s2_ops[342], is timed
with its launch clock at 541.1 ps and its capture clock at 452.5 ps, so
the capture leaf is 88.6 ps early, or 43.3 ps after the reconvergence
credit of 45.3 ps, which is about the whole miss. The skew between net8's
stage 1 and stage 2 leaves in this tree, rather than the logic, is what
is to be read first. The density of the tree database is shown in
runs/img/place_r34.png.

The hook split six clock leaves and moved 46 port registers. Before and
after the move they lay from -50.5 ps (u_inter_buf/p_data[8]) to +30.8 ps
(u_xform/u_transpose/ram_we[0]) off the mean arrival at SS on the
placement estimate, and 37 of them lay more than 47.15 ps off it. These
are the 37 input registers of the inter buffer behind its input clock
gate u_inter_buf/u_icg_pin, from -47.9 to -50.5 ps, with no leaf of that
gate nearer the mean within 30 um. In r33 the same registers lay within
-38.6 ps. A delay buffer ahead of that gate (CTS_GATE_DELAY_MAX) would
centre them, but the registers inter_first and inter_frame of the same
gate launch the adder's firing path: on the tree's database the worst
setup path from them, p_frame[1] into u_recon/u_intra/snoop_left, had
-49.1 ps before the global-route repair. So the step is left off, and
sign-off's port-register skew is to be judged on the routed database.

The test command's placement checks (``make ci-place-checks``) on the
legalized global placement pass: the floorplan check (56.3% utilization
over the L, 23,527 scan flip-flops in eight chains, 20 of 20 checks) and
the early sign-off run (placement 2 of 2, sdc 23 of 23, constrained 19 of
19, exceptions 3 of 3).

``signoff run --only rtl`` on the placed database (3_place.odb read as the
final database, with its scan chains, compared with scan_en at 0) passes
each of its 7 items in 2,140 s at three jobs, the queue of closes
included:

::

    outputs   pass 95 of 95 outputs proved equal to the RTL
    registers pass 24786 of 24832 registers' next states proved equal to the RTL
    clocks    pass 23651 of 23651 registers' clocks and edges proved equal to the RTL
    macros    pass 808 of 808 macro inputs proved equal to the RTL
    random    pass 0 differences from the RTL in 64 random runs of 20000 cycles

``signoff run --only gatesim`` on the same copy passes 24 of 24 bench runs
on the synthesized and placed netlists (2,485 s at two jobs).

4. Not run
==========

Detailed route, fill, finish, GDS, the hand-off views and the whole
sign-off run were not run, nor the own checks on a final database and the
new slew stage on a routed one. The setup miss at global route and the
early port registers of the inter buffer are to be read and mended before
a detailed route. The last finished layout stays r33, on the RTL before
commit b70818c.
