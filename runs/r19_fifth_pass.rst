.. ===========================================================================
.. r19_fifth_pass.rst : run r19, fifth pass to GDS with repair at global route
.. ===========================================================================

====================================================
Run r19: fifth pass, repair at global route
====================================================

1. Run
======

``make signoff NUM_CORES=12`` at commit ed975b0, the flow of trial r18b
(slew margin 30%, setup repair at global route, the router's
allow-congestion setting kept on, and a final whole route). The RTL, the
synthesis, the placement and the clock tree are those of runs r12 and r13:
the build folder took the results of r13's stages up to the tree from the
trial folder of r14, whose content stamps matched the committed inputs, so
make restarted at the global route. The stages and their times are given in
the following table; nothing else ran on the machine during the detailed
route.

============================ ============ ============
Stage                        Time         Peak memory
============================ ============ ============
Global route and repair      45 min 21 s  5.7 GB
Detailed route, iteration 0  33 min 13 s  48.8 GB
Fill, finish report, GDS     8 min        6.0 GB
Sign-off run (whole)         about 55 min --
============================ ============ ============

The detailed router's first iteration took 27 min 49 s (42 min in r13,
with other runs beside it) and left 47,860 markers (48,634 in r13)::

    [INFO DRT-0199]   Number of violations = 47860.

2. Global route
===============

After the repairs (820 slew violations, 851 buffers; setup on 132 of 1,323
failing endpoints; 318 hold buffers) setup read -80.6 ps and TNS -5.9 ns.
The final whole route, with the flow's three rip-up rounds, did not clear
all the overflow that the incremental routes left::

    Total          6791685       1840283           27.10%             3 /  3 / 13

13 tracks over capacity in four tiles of one column at x 66.1 um in the
transpose channel (y 253 to 262 um), on M4 to M7; setup then read
-85.9 ps, TNS -7.0 ns and hold +6.9 ps. Detailed routing started from this
route. A probe on the same database routed it whole again with 30 rip-up
rounds in 151 s: no overflow, setup -88.4 ps, hold -11.6 ps on the new
route's parasitics (the hold repair ran before the whole route). The
flow's final route keeps three rounds for now; 30 rounds, and hold repair
after the whole route, are the next change to this stage, not yet run in a
pass.

3. Sign-off
===========

The whole sign-off run ended::

    SIGNOFF FAIL vp9_ipr (not signed off): 21 passed; failed: clocks, record; open: size, routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The open and failed checks against r12 and r13 are given in the following
table.

=========== ============================================== ==========================================
Check       r19                                            r12 and r13
=========== ============================================== ==========================================
slack       setup -60.2 ps at SS in func, 81 of 48,962     -91.5 ps, 867 endpoints, -18.45 ns;
            endpoints, TNS -1.06 ns; hold -2.5 ps at SS,   hold +0.78 ps
            one endpoint
clocks      fail: port-register skew 68.8 ps at SS         pass (46.7 ps)
            against 47.15 ps, 129 of 250 port registers
electrical  13 pins over the slew limit at SS and TT, 17   9, 9 and 24 pins
            at FF, worst 328.5 ps
size        151,475 logic cells                            the same
drc         21 of 24 rule items fail                       23 of 26
lvs         2,014 shorts                                   2,088
routing     39 of 43 items fail                            40 of 44
record      fail: setup moved from the recorded -91.5 ps   pass
=========== ============================================== ==========================================

The worst setup path runs from net8's stage-2 operands
(u_xform/u_net8/s2_ops[140]) into the 4x4 residual register
(u_xform/rs_data[4]), the path on which the repair stops in every run since
r13. The hold miss runs from u_coef_buf/s_data[97] to u_xform/pl_beat[97].
Power is 93.6 mW at TT, the static drop 1.14%, wire length 1.07 m; rtl,
equiv, gatesim, mutants, coverage, ir and the rest pass.

4. Clock skew from the repair at global route
=============================================

The capture clock of the earliest port register, u_coef_buf/p_data[95],
reached it at 1,314.7 ps in r13 and 1,284.8 ps in r19 (slow corner, one
period added). The difference lies in four buffers at the top of the tree::

    r13  1057.9 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_L)
    r19  1051.0 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
    r13  1190.7 ^ clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
    r19  1162.3 ^ clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_SL)

The setup repair at global route (1,091 Vt swaps) had swapped clkbuf_0_clk,
clkbuf_1_1_0_clk, clkbuf_3_6_0_clk and clkbuf_leaf_0_clk from LVT to SLVT;
every other of the tree's 2,196 buffers and inverters kept its Vt. That
branch of the tree came about 30 ps earlier, and the port-register skew and
the hold miss followed. The flow now sets every buffer and inverter of the
clock trees back to LVT on the routed database (flow/clock_vt.tcl, in the
stage that writes 5_route.odb); Vt flavours share footprint and pins, so no
wire changes. Run r20 takes r19's routed database through that stage.

5. Slew
=======

The slew misses moved from one branch of the drain-start tree to another::

    net u_xform/u_transpose/net5966 loads 45 driver u_xform/u_transpose/load_slew5973 BUFx16f_ASAP7_75t_R at 59.346 276.75
    net u_xform/u_transpose/_08678_ loads 24 driver u_xform/u_transpose/_18218_ OR2x6_ASAP7_75t_SL at 58.266 276.75
    ...
    net u_xform/drain_start loads 2 driver u_xform/_16167_ INVx4_ASAP7_75t_SL at 67.23 167.67

u_xform/drain_start is a register of the engine 110 um below the transpose,
and in the transpose it selects the first tile of the SRAM write word
(``hot_now = drain_start ? 1 : drain_hot``) for all 256 bits. A larger
margin re-buffers the tree but leaves one long branch near the limit. The
fix is in the RTL: a one-hot tile register in the transpose loaded from the
engine's group-done signal a cycle ahead, so that drain_start leaves the
write-word select. It is not yet made.

6. Own checks
=============

=========================== ==========================================================
Check                       Result
=========================== ==========================================================
Floorplan check             every item passes; utilization over the L 59.7%
SLVT share                  25.7% of 167,889 cells (limit 35%)
Stage slack spread          361.1 ps against 141 ps (listed miss; 438.9 ps in r12)
Scan shift simulation       SCAN PASS, eight chains, 0 wrong and 0 unknown bits
Four-state run              XCHECK PASS
=========================== ==========================================================
