.. ===========================================================================
.. r27_stage_balance.rst : run r27, stage balance of the transform engine
.. ===========================================================================

==============================================
Run r27: stage balance of the transform engine
==============================================

1. Run
======

Each placement of run r27 was made with ``make place NUM_CORES=3`` on three
cores beside the sign-off run r26, in one worktree and build folder, and
timed at SS before any repair with the stage slack script through the
Makefile's run macro, the measure of run r23. The floorplan has changed
since r23 (the seven-row supply grid and the blockage in front of each
transpose SRAM's pin edge), so r23's table is given for reference only and
the RTL of commit 04cc460 (that of dc61292) was placed again. The following
table gives the placements.

===== ======================================== ==================================
Run   RTL                                      Floorplan
===== ======================================== ==================================
r27a  04cc460                                  04cc460
r27b  first revision, not committed (sec. 3)   911eaca
r27c  5fe419b                                  911eaca
r27d  a9e5a3e                                  911eaca
r27e  04cc460                                  911eaca
===== ======================================== ==================================

The detailed placement of r27a stopped in its own check::

    [WARNING DPL-0004] Placed in rows check failed (348).
    [ERROR DPL-0033] detailed placement checks failed.

The 348 cells are row-end end-caps under the pin-edge blockage, which
commit 911eaca (the change of dca1362, taken onto this branch) moves clear
of them. r27a was timed on the complete
placement that the step wrote beside its result (3_5_place_dp-failed.odb),
and its paths were the ones read before anything was moved. The other
placements carry 911eaca and passed the check. r27e gives the RTL of
04cc460 on that floorplan, so that the before and after figures of section 5
come from the same floorplan.

2. Paths
========

The following table gives the stage slacks of r23 and r27a and the start of
the worst path of each stage of r27a.

====== =========== =========== ==================================================
Stage  r23         r27a        Worst path of r27a
====== =========== =========== ==================================================
s0     -69.3 ps    -113.7 ps   q_cols through the column decision into the 32
                               copies of net8's set select (s0_set)
s1     -432.1 ps   -341.8 ps   tile-row column copies through the tile and lane
                               selects and the add x0 - x2 + x3 into s1_vrow
s2     -165.8 ps   -210.6 ps   net8 lane mode copy, its decode and fanout, into
                               the pair sums and s2_ops
s3     +68.8 ps    +64.0 ps    s2_ops through the lane add into s3_lane
s4     +153.5 ps   +150.6 ps   s3_lane through the second rotations
s5     -28.6 ps    -18.7 ps    net16 lane type copy into the pair sums and s5_ops
s6     +226.6 ps   +210.9 ps   s5_ops through the lane add into s6_lane
s7     +219.6 ps   +237.4 ps   s6_lane through the third rotations
s8     -20.8 ps    -32.1 ps    net16 first-half copy through the held-half
                               select into s8_cross
s9     +147.8 ps   +122.3 ps   net8 s8_round through the last butterflies
s10    +343.8 ps   +342.6 ps   s9_lane through the last rotations
s11    +116.6 ps   +97.5 ps    s10 rows through the rest of their trees
Spread 775.9 ps    684.4 ps
====== =========== =========== ==================================================

In s1 the add of the 4-point ADST's sum took 533 ps of the path after the
lane selects (696 to 1229 ps), and its result went into the register with
no compressor level, since 13377 has five signed digits. In s2, s5 and s8
the data paths had more slack than the stage: from s1_prow and s1_qrow into
s2_ops -28.6 and -71.9 ps in net8, while the mode copies' paths ended at
-210.6 ps. A lane's mode copy drove its decode, and the decoded controls
reached over a hundred loads through up to five buffers before they negated
the inputs of the pair sums' adds::

    17  158.7  158.7 v u_xform/u_net8/g_s1_lane[7].s1_mode_copy[0]$_DFF_P_/QN
    28   79.8  238.5 v u_xform/u_net8/load_slew5387/Y (BUFx16f_ASAP7_75t_R)
    35  107.8  346.3 v u_xform/u_net8/_25484_/Y (AND2x2_ASAP7_75t_SL)
    ...
    28   64.9  565.0 v u_xform/u_net8/wire2430/Y (BUFx16f_ASAP7_75t_R)

The later rotations' first halves (s4, s7, s10) had 150 to 343 ps to spare,
and their second halves (s5, s8, s11) -33 to +98 ps.

3. Trial
========

r27b took the moves of section 4 with three differences: the first
rotations kept nine rows, stages 2, 5 and 8 formed the operands of every
lane class under one-hot class copies, as the trial of run r16 did, and the
set select of a 4x4 pair took its row type from one select in the engine.
Its stage table read s0 -62.0, s1 -319.3, s2 -212.2, s3 +36.1, s4 +17.4, s5
-12.3, s6 +206.6, s7 +88.6, s8 -126.0, s9 +53.7, s10 +147.4 and s11 +112.3
ps, a spread of 525.8 ps. The one row-type select drove every copy of both
networks, and its net was buffered as a chain of 20 buffers over 570 ps into
net8's s1_qrow (-319.3 ps). The data path into s2_ops lost about as much as
r16 found (-212.2 ps from s1_prow). Both were changed for commit 5fe419b,
and commit a9e5a3e went back to six rows (section 5).

4. Changes
==========

Commits 5fe419b and a9e5a3e move the following, with no change of any
latency or interval.

- Stage 1 to 2, 4-point ADST: the rows of the products of x0, x2 and x3
  join one tree in stage 1, and a carry-save copy of x0 - x2 + x3 is
  registered beside them. Stage 2 adds it and puts the wrap of the sum back
  as 12028 or 53508 in the free row 2 of output lane 4.
- Stage 1: a 4x4 pair's tile half loads into one-bit copies, one for each
  tile row and network, and selects between two columns instead of four.
- Stages 2, 5 and 8 to 1, 4 and 7: the pair sum controls are decoded a
  stage ahead, two copies for each product (bits 0 to 6 and 7 to 13), and
  each lane has two mode or type copies (rows 0 and 1, rows 2 and 3). Net16
  holds ten copies of its first-half bit for the held-half select, not five.
- Stages 5, 8 and 11 to 4, 7 and 10: the later rotations compress to a
  carry-save pair ahead of their registers, so two compressor levels move
  into the earlier stage.
- Stage 0: the set select copies follow the planner's slot alone, with a
  4x4 code for a port or tile pair. Each rotation unit has one copy of the
  tile flag and column type, which picks the set with the port's row type.
  The pick and set copies follow registers that reset and have no reset of
  their own. The gather pattern has a copy for each byte of each lane.

Commit 5fe419b also moved one compressor level of the first rotations from
stage 1 into stage 2 (nine rows kept). In r27c stage 2 fell to -264.3 ps,
and commit a9e5a3e keeps six rows again.

5. Placement
============

The following table gives the stage slacks before (r27e) and after (r27d),
with r27c and r23 for reference.

================================= =========== =========== =========== ===========
Figure                            r23         r27e        r27c        r27d
================================= =========== =========== =========== ===========
s0                                -69.3 ps    -152.1 ps   +72.7 ps    -40.2 ps
s1                                -432.1 ps   -422.8 ps   -60.5 ps    -108.5 ps
s2                                -165.8 ps   -257.5 ps   -264.3 ps   -212.6 ps
s3                                +68.8 ps    +67.0 ps    +100.4 ps   +33.1 ps
s4                                +153.5 ps   +155.2 ps   +3.4 ps     -41.0 ps
s5                                -28.6 ps    -53.6 ps    -31.8 ps    +64.1 ps
s6                                +226.6 ps   +202.7 ps   +195.2 ps   +180.8 ps
s7                                +219.6 ps   +204.7 ps   +38.1 ps    +111.5 ps
s8                                -20.8 ps    -24.0 ps    -161.1 ps   -79.8 ps
s9                                +147.8 ps   +92.0 ps    +20.9 ps    +91.2 ps
s10                               +343.8 ps   +338.9 ps   +182.2 ps   +147.0 ps
s11                               +116.6 ps   +98.5 ps    +153.2 ps   +177.3 ps
Stage spread                      775.9 ps    761.7 ps    459.5 ps    393.4 ps
Worst slack of the design         -432.1 ps   -422.8 ps   -393.3 ps   -374.2 ps
TNS                               -372.0 ns   -450.4 ns   -373.1 ns   -305.4 ns
Hold at FF                        -5.9 ps     -5.6 ps     -2.8 ps     -1.0 ps
net8 s2_ops to rs_data            -42.4 ps    -29.4 ps    -81.0 ps    -61.5 ps
Cells (floorplan count)           --          164,919     171,872     171,021
Cell area (floorplan count)       --          28,003 um2  28,526 um2  28,315 um2
================================= =========== =========== =========== ===========

The spread falls from 761.7 to 393.4 ps on the same floorplan, and the
worst slack of the design from -422.8 to -374.2 ps, with TNS from -450.4 to
-305.4 ns. s1 gains 314 ps and s10 gives up 192 ps, as meant. The worst
paths of the design are now in the reconstruction unit (the intra
predictor's left edge from its block register, -374.2 ps), outside the
engine.

The spread still misses 141 ps, and stage 2 is now the lowest. Its control
paths are off the worst list (the pair sum copies at -16.6 ps in net8), but
its data paths lost more than was moved: from s1_prow into s2_ops -212.6 ps
in net8 against -26.2 ps in r27e, while net16's stage 2, built the same way,
ends at -70.1 ps. Stage 8 is held by the first-half copies of the held-half
select (-79.8 ps), each still driving 47 loads through one inverter. Two
placements of the same stage 4 logic, r27c and r27d, differ by 44 ps, which
is the size of the placement's own scatter in this table.

The 4x4 residual path from net8's s2_ops into rs_data, which is no stage
register but was the worst path after routing in r20 and r21, lost 32 ps
(-29.4 to -61.5 ps). The revision adds 6,102 cells and 311 um2, mostly
register copies.

6. Function checks
==================

The checks were run in the worktree on the RTL of each commit, with the
results of the following table for a9e5a3e. Those of 5fe419b were the same.
The committed RTL differs from the placed RTL in comments only.

============================= ==================================================
Check                         Result
============================= ==================================================
model self-test               18 passed
cases                         17 checked, 0 stale files
lock                          not applicable: the worktree lay outside the
                              project's usual folder
design                        pass, 14 of 14
bench                         16 of 16 items, twelve runs; block32 256, intra4
                              interval 8, latency4 16, loop 4, intra32 chain 265
coverage                      pass, 99.92% of lines and 99.72% of branches;
                              2 lines and 3 branches uncovered, none in the
                              changed code
mutants                       pass, 27 of 30 over all modules and 18 of 20 in
                              control logic, the survivors of specification
                              section 18.5
four-state run                XCHECK PASS
engine unit bench             XFORM_TB PASS at LANES = 8 and 16
============================= ==================================================

The unit bench failed with the wrap term of the 4-point ADST held at zero
(34 errors), so its limit blocks reach the new term.

7. Through the tree (run r28)
=============================

``make cts NUM_CORES=10`` took the revision (commit dad7607, the RTL of
a9e5a3e) from synthesis through the clock tree and its repair, beside the
detailed route of run r26. The stage slack script then read its database
with the tree built and placement parasitics, as it read r26's database at
the same stage. The figures are given in the following table.

============================== ================ ================
Figure after the tree's repair r26 (04cc460)    r28 (a9e5a3e)
============================== ================ ================
Stage spread                   380.2 ps         245.2 ps
Lowest stage                   s1 -72.1 ps      s2 -56.1 ps
Highest stage                  s10 +308.2 ps    s9 +189.2 ps
Design WNS                     -30.2 ps         -57.6 ps
Design TNS                     -3.70 ns         -13.42 ns
Hold                           +11.6 ps         +13.5 ps
Hold buffers                   4,306            4,299
============================== ================ ================

The stages of r28 read s0 -44.5, s1 -46.7, s2 -56.1, s3 +65.2, s4 -2.5,
s5 +8.5, s6 +125.9, s7 -0.8, s8 -36.5, s9 +189.2, s10 +136.0 and s11
+86.0 ps. The spread is 135 ps smaller after the repair, but the design's
worst slack is 27 ps worse and its TNS 9.7 ns worse, and the worst path
was not read in the time left. The revision is therefore a gain for the
stage balance and not yet for setup.

8. Not run
==========

No route or sign-off timing was run on the revision. The stage spread
misses its target of 141 ps, and the listed miss stands.
