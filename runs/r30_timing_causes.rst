.. ===========================================================================
.. r30_timing_causes.rst : causes of run r30's port skew and setup misses
.. ===========================================================================

==============================================================
Run r30 timing: the late port registers and the setup misses
==============================================================

1. Scope
========

Run r30 failed two sign-off items on its final database: the port skew of
clk (52.6 ps at SS against 47.15 ps, 6 of 250 port registers over) and
setup at SS in func (-33.1 ps, 97 of 47,794 endpoints, TNS -0.96 ns). The
figures below come from OpenROAD sessions on copies of r30's databases,
with the flow's own scripts (flow/open_db.tcl, flow/port_registers.tcl)
and constraints/func.sdc with propagated clocks. The routed figures use
6_final.spef, which gives the same mean arrival (399.1 ps) and worst slack
(-33.1 ps) as sign-off's own extraction.

2. Port-register skew
=====================

2.1 Cause
---------

The six late registers all hang on one buffer, leaf_split_0, which the
post-tree hook put behind clkbuf_leaf_285_clk_regs to split that leaf for
slew (30 sinks, 47.0 ps by the estimate). The split added one buffer level
to its 15 sinks. Their clock path is shared with the register pix_data[27]
(+12.6 ps) down to clkbuf_4_5_0_clk_regs at 318.2 ps::

    clkbuf_6_20__f_clk_regs   BUFx12f  fo  9  arr 365.5
    clkbuf_leaf_285_clk_regs  BUFx12f  fo 17  arr 403.6
    leaf_split_0              BUFx8    fo 15  arr 445.4   (15 sinks 449.4 to 451.8)

The registers stand 2 to 29 um from their pins on the south edge, so
placement plays no part. The hook balanced the port registers at the
clock gates before the split and never measured them after it.

The late registers and their routed offsets from the mean arrival at SS
are listed in the following table.

=================================== ============ ============
Register (u_recon/u_pix_buf)        Port         Offset (ps)
=================================== ============ ============
pix_data[11]                        pix_data     +52.6
pix_data[3]                         pix_data     +52.6
pix_x[3], pix_x[8], pix_x[9]        pix_x        +50.8
pix_y[5]                            pix_y        +50.6
=================================== ============ ============

The early end is the coef_data and inter_data registers behind their
input gates, at -23.6 to -23.8 ps routed, well inside the window.

2.2 Fix and trial
-----------------

The split buffer is now fed from the leaf buffer's input, so that its
sinks keep the leaf's depth, and the split runs before the gate step and
the chain reorder. Any port register still more than half the window
(23.6 ps) off the mean by the estimate then moves to the leaf nearest the
mean within 30 um that clocks only registers of the same gate
(flow/port_skew.tcl).

Both versions of the hook were run on a copy of r30's 3_place.odb: the
tree, then the hook up to its repair, with the placement estimate. The old
hook reproduced r30's figures before repair (WNS -639.9 ps, TNS -579.9 ns).
The port window at the slow corner after each hook is given in the
following table.

======================================= ============ ============
Figure                                  r30 hook     New hook
======================================= ============ ============
pix_data[11] offset                     +52.2 ps     +2.5 ps
Latest port register                    +52.2 ps     +12.0 ps
Earliest port register                  -25.0 ps     -25.0 ps
Port registers over 47.15 ps            6            0
Port registers moved                    --           19
======================================= ============ ============

With the sibling split alone the six registers stood at +24.0 to
+25.6 ps, and the move took them to leaves at -8.0 to +3.7 ps. The move
also took 13 coef_buf registers from -24 ps to -17 ps. The estimate read
the old hook's late registers within 0.4 ps of sign-off's routed figure.
The new tree has not been routed.

3. Setup
========

3.1 Failing groups
------------------

The failing endpoints fall into the groups of the following table. The
placed and global-route columns are the worst slack of the same endpoints
on r30's 4_cts.odb and 5_1_grt.odb, read with the placement estimate and
the platform's clock wire RC, so they are indications, not the flow's own
figures.

================================================= ===== ======== ======== ========
Group (start to end)                              Ends  Tree     GRT      Routed
================================================= ===== ======== ======== ========
u_xform rs_pick to rs_data                        24    +2.8     +2.9     -33.1
u_net8 s1 lane copies to s2_ops                   4     -30.2    -19.3    -32.1
u_net8 s1_prow to s2_ops                          3     -38.3    -38.3    -22.9
u_intra c0_shift to s1_tap                        23    -41.0    +42.2    -20.2
u_intra block to s1_dc_total                      4     +6.0     +6.2     -17.5
u_net8 s8_round to u_transpose stg_value          16    +5.7     +8.8     -14.8
g_tile_row to u_net8 s1_prow and s1_qrow          13    -1.2     -0.1     -14.0
Six smaller groups                                10    --       --       -12.6
================================================= ===== ======== ======== ========

3.2 Path structure
------------------

The worst path runs from rs_pick[24] (SDFHx4, QN fanout 20) through 21
cells to rs_data[25]. The net of its OR4x2 decode (about 65 loads) was
buffered by the slew repair as a chain of six BUFx6f and BUFx4f cells in
series, which takes 208 ps of the path's 922 ps::

    u_xform/_24204_/Y      OR4x2     fo  5   arr  696.9
    u_xform/load_slew1655  BUFx6f    fo 13   arr  733.9
    ... four more buffers in series ...
    u_xform/load_slew1650  BUFx6f    fo 11   arr  905.6

The other groups are bound by weak cells on routed wire. The s1_tap paths
pass clone10751, a NAND2x1 clone left by a setup repair behind an INVx8
of fanout 73: it drives 14.3 fF with a 194 ps slew and takes 190 ps. The
s2_ops paths start on an RVT SDFHx3 with QN fanout 19 (170 ps clock to
output) and pass an OA21x2 of fanout 24 (124 ps). The stg_value paths end
in a NOR2x1 and an AO21x1 of RVT driving 11 to 13 fF (124 and 115 ps),
and the resulting 206 ps slew costs 46 ps of setup time.

The repair at global route took the worst tenth of 1,577 failing
endpoints and stopped (RSZ-0062) at -41.7 ps with the global-route
parasitics, and routing left -33.1 ps.

3.3 Repair at global route
--------------------------

The global-route repair now takes every failing endpoint with a 20 ps
margin (GRT_TNS_PERCENT 100, GRT_SETUP_MARGIN 20). The repair alone was
run on a copy of r30's 5_1_grt.odb, with the global route rebuilt in the
session, its parasitics, and the tree dont-touch (3 threads). The
figures are given in the following table.

======================================= ============ ==================
Figure                                  Before       After the repair
======================================= ============ ==================
Setup WNS at SS                         -41.2 ps     +0.7 ps
Setup TNS at SS                         -6.11 ns     0
Endpoints under the 20 ps margin        1,196        5
Cells resized (VT swaps)                --           1,159 (818)
Buffers added, cells cloned             --           225, 9
Run time                                --           20.6 min
======================================= ============ ==================

The flow's reroute of the changed nets, its final route and its hold
repair were not run after it.

3.4 Repair on the routed database
---------------------------------

The repair step of flow/eco.tcl now repairs setup on every failing
endpoint with a 20 ps margin before its hold repair. It was run on a copy
of 6_final.odb with 6_final.spef in place of the step's own extraction (1
thread, 17 minutes). The figures are given in the following table.

======================================= ============ ==================
Figure                                  Routed r30   After the repair
======================================= ============ ==================
Setup WNS at SS, end of setup repair    -33.1 ps     +20.1 ps
Setup WNS at SS, end of the step        -33.1 ps     0 or better
Endpoints under the 20 ps margin        419          0
Worst hold, slow and fast               24.6, 7.9    24.6, 10.2 ps
Cells new or resized                    --           237 (30 new)
Nets to route again                     --           784
======================================= ============ ==================

The step reports WNS clamped at zero, so its figure after hold repair and
legalization is known only to be no worse than 0 ps. The changed nets are
timed on their placement estimate until they are routed again.

The step's detailed route (ECO_STEP=route, 3 threads, memory held to
24 GiB so as to leave the machine's other runs their share) did not
finish. With the database's access points it stopped in its guide
processing after 1 minute (signal 6, an index out of range in
GuideProcessor::coverPins). With fresh pin access, in a copy of the
script, pin access took 23 minutes and the router then took up every
region of the die, as in a full route: its first iteration reached 10%
with no marker after 6 minutes at 24.3 GB and stopped on the memory
limit.

4. Not checked
==============

The new tree has not been taken through global and detailed routing, so
its routed port window and setup are not known. The repair at global
route has not been followed by the rest of that stage or by detailed
routing. The routed repair has not been routed, so its setup figure holds
only on the placement estimate of the 784 changed nets. Sign-off was not
run on any of these databases.
