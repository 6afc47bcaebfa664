.. ===========================================================================
.. r13_repeat_pass.rst : run r12 repeated on a new build machine
.. ===========================================================================

=======================================
Run r13: repeat of the fourth pass
=======================================

1. Run
======

Commit c637711, ``make signoff NUM_CORES=11`` from an empty build folder on
a new build machine (15 cores, 47 GB, 40 GB of swap, jemalloc). The flow
scripts and RTL are those of run r12 (commit 83603e2); the later commits
change only records. The run was made to rebuild the routed database after
the machine was replaced, to see whether a pass repeats to the figure, and
to read the paths that limit setup after the tree's repair.

Every figure that both runs report is the same: 4,792 hold buffers and
setup -82.5 ps (TNS -13.4 ns) after the tree's repair, -86.8 ps before and
-87.4 ps after the repair at global route, and 48,634 markers after the
detailed router's first iteration::

    [INFO RSZ-0032] Inserted 4792 hold buffers.
    [INFO DRT-0199]   Number of violations = 48634.

The stages and their times are given in the following table.

============================ ============ ============
Stage                        Time         Peak memory
============================ ============ ============
Synthesis                    7 min 30 s   1.1 GB
Floorplan and grid           1 min 30 s   1.6 GB
Placement and resizing       15 min 30 s  2.3 GB
Clock tree and repair        36 min 59 s  4.0 GB
Global route and repair      32 min 29 s  5.6 GB
Detailed route, iteration 0  41 min 54 s  45.4 GB
============================ ============ ============

The clock tree, global route and detailed route overlapped the trials of
runs r14 and r15 and other work on the same machine, so their times are
longer than they would be alone.

2. Setup after the tree's repair
================================

After the tree's repair, 644 endpoints fail setup at SS on placement
parasitics. The main groups are given in the following table by their
launch and capture registers, with the count of failing endpoints and the
worst slack of each (they hold 497 of the 644).

=================================================== ============================== ====== ==========
Launch                                              Capture                        Count  Worst (ps)
=================================================== ============================== ====== ==========
u_recon/u_intra/block                               u_intra/left                   166    -58.0
u_xform/u_transpose/quad_tile                       net8 and net16 stage 1         85     -98.1
u_coef_buf/p_data                                   u_seq frame and tile words     80     -66.3
pix_ready (port)                                    u_pix_buf registers            46     -31.3
u_xform/u_net8/s2_ops                               u_xform/rs_data, fifo_value    42     -83.1
u_recon/u_recon/ao_valid                            u_xform/rs_pick, rs_data       31     -31.7
u_recon/u_intra/block_d                             u_corner/store, dc_pair        18     -51.1
u_xform/u_net8/g_s1_lane[*].s1_mode_copy            u_net8/s2_ops                  13     -58.3
u_xform/g_gather8[*].pl_n8_gather_copy              u_xform/s0_lanes8              11     -71.8
coef_cmd (port)                                     u_coef_buf xf_take_copy        5      -64.7
=================================================== ============================== ====== ==========

The worst path (-98.1 ps) starts at a quad_tile register of the transpose,
whose clock passes a delay buffer of the tree with 117.6 ps of wire and cell
delay and then the quad row's clock gate, so that it is clocked 100 ps after
the net8 register that captures it::

    461.2 ^ u_xform/u_transpose/g_quad_row[2].u_icg/delaybuf_34_clk/Y (BUFx12f_ASAP7_75t_L)
    564.7 ^ u_xform/u_transpose/quad_tile[148]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -98.1   slack (VIOLATED)

Over the 9,292 registers behind clock gates, the mean arrival of a gate's
registers lies between 60 ps before and 88 ps after the mean arrival of all
registers, the 32 rows of the transform FIFO being the latest (+58 to
+88 ps). The tree builder balances each gated branch only coarsely.

The path from net8's mode copies into stage 2 (the worst after routing in
r12, -91.5 ps) spends about 400 ps between the copy's clock pin and the
first adder cell, in decoding the three mode bits and fanning them out
through four buffers to 30-bit selects::

    634.3 v u_xform/u_net8/g_s1_lane[3].s1_mode_copy[2]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
    826.1 v u_xform/u_net8/_24702_/Y (AND2x4_ASAP7_75t_SL)      fanout 24, slew 93.5 ps
   1043.2 v u_xform/u_net8/wire2934/Y (BUFx12f_ASAP7_75t_R)
    -58.3   slack (VIOLATED)

The path into rs_data takes a lane sum of net8's stage 3, the 4x4
residual's saturation and the select between the FIFO and the bypass in
one cycle, with about 90 ps of wire between net8 and the residual register.
The setup repair stops on it at -79.8 ps, on the same endpoint
(u_xform/rs_data[7]) in this run and in the trials r14 and r15.

3. Sign-off
===========

The sign-off run of ``make signoff`` ended::

    SIGNOFF OPEN vp9_ipr (not signed off): 23 passed; open: size, routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every open check gives r12's figure: setup -91.5 ps at SS in func (867 of
48,962 endpoints, TNS -18.45 ns, from s1_mode_copy to s2_ops), 9 pins over
the slew limit at SS and TT and 24 at FF, 151,480 logic cells against the
check's bound of 150,000, 23 of 26 DRC rule items and 40 of 44 routing
items failing, and 2,088 LVS shorts. The record check passes against
runs/signoff.csv as written by r12. The static drop is 1.14% on VDD and 1.09% on VSS.

The slew misses at SS all lie on one net of the transpose's write path (the
inverted drain start, traced in the r18 record), which a
BUFx24 slew buffer of the repair drives to 55 loads spread over about 50 um
across the transpose channel::

    fail slew/func/SS: 9 pins over; worst u_xform/u_transpose/_19307_/A1 0.3249 ns (at most 0.32)
    fail slew/func/FF: 24 pins over; worst u_xform/u_transpose/_19307_/A1 0.3541 ns (at most 0.32)

Neither Liberty nor the SDC limits fanout, so the repair keeps the net
whole. A fanout limit for the repair would split it.

4. Own checks
=============

The own checks of ``make signoff`` gave the following results on the final
database.

=========================== ==========================================================
Check                       Result
=========================== ==========================================================
Floorplan check             20 of 20 items; utilization over the L 59.5%
SLVT share                  25.2% of 167,178 cells (limit 35%)
Stage slack, routed         spread 438.9 ps against 141 ps (listed miss)
Clock report, SS            clk insertion 356.6 to 537.2 ps, skew 180.7 ps
Clock report, FF            clk insertion 207.7 to 321.0 ps, skew 113.4 ps
Scan shift simulation       SCAN PASS: eight chains (112 and 7 x 3,443 or 3,444
                            flip-flops), no wrong or unknown bit
Four-state run              XCHECK PASS
=========================== ==========================================================
