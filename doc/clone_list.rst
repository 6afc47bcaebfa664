.. ===========================================================================
.. clone_list.rst : registers copied for fanout
.. ===========================================================================

=======================
vp9_ipr register copies
=======================

1. Design
=========

A control register that steers many gates is held in several copies, each
driving a share of the loads, wherever placed timing showed the single
register's buffer tree to be too slow. Every copy carries a keep attribute.
Without it, synthesis merges equal registers again, as it did with the
retimed engine's lane mode copies until run r08, where one bit of the
stage-4 rounding control reached 509 loads. The copies are registers of the
RTL, so the sign-off rtl check pairs each of them with its own RTL register
(section 5).

A register that loads the same value as a group of copies carries keep as
well. Otherwise synthesis merges it into one of the copies, and the rtl
check, which starts from any state, finds the RTL register free. Such
registers are net8's s1_mode and s4_mode, the control of net16's stages 1
to 11 and its stage 2 selects, the planner's slots and slot 0 registers,
qc_tag and the coefficient buffer's s_valid.

The run records give the loads of one register bit after generic synthesis
(r08) or in the mapped netlist. The figures of run r21 count, for each copy
bit of its final netlist, the cell inputs reached through buffers and
inverters, including the scan-in pin of the next flip-flop of the chain. A
range gives the smallest and the largest copy bit of a group.

2. Transform engine
===================

The engine's control copies came with commit 1773257 and were first placed
in run r08, against run r07 on the previous RTL, both timed at SS with ideal
clocks after placement. The worst setup slack went from -1,368 ps to
-631 ps, the total from -2,298 ns to -824 ns and the stage spread from
1,682 ps to 838 ps, and registers with more than 128 loads went from 33 to
6. The copies are given in the following table under the rows of the r08
record, with the register counts of the final netlist of run r21. Loads
(r08) gives the most loads of one bit before and after the change.

========================= ============================================ ============ ============ ===========
Loads of (r08)            Copies                                       Registers    Loads (r08)  Loads (r21)
========================= ============================================ ============ ============ ===========
s0 8- and 16-point plan   ``pl_n8_source_copy``,                       156 (168     1,024 and 8  3 to 79
                          ``pl_n16_source_copy``,                      synthesized)
                          ``pl_n8_column_copy`` and
                          ``pl_n16_column_copy``, one per group of
                          four rows. ``pl_n8_gather_copy`` and
                          ``pl_n16_type_copy``, one per lane.
s0 slot, column valid     ``s0_pick8_copy`` and ``s0_pick16_copy``,    40           484 and 13   33 to 67
                          one per lane. ``qc_column_copy``, one per
                          tile row.
s1 8-point set select     ``s0_set`` of net8, 8 for each of the 4      128          1,118 and 61 2 to 55
                          rotation units.
s1 16-point set select    ``s0_set`` of net16, 12 for each of the 2    120          934 and 64   3 to 77
                          rotation units.
s2, s5 rounding controls  Lane mode and type copies, one per lane, in  111 (114     429 and 509, 2 to 309
                          place of the controls. ``s1_mode_copy``,     synthesized) none after
                          ``s4_mode_copy`` and ``s7_mode_copy`` in
                          net8, ``s1_type_copy``, ``s4_type_copy`` and
                          ``s11_type_copy`` in net16.
s8 first-half flag        ``s7_fold_copy`` and ``s7_load_copy`` of     26 (29       162 and 12   65 to 171
                          net16, one per held product pair and one for synthesized)
                          the pass values. ``s7_type_copy``, one per
                          lane.
s8 8-point wide flag      ``s8_wide_copy``, ``s8_keep16_copy`` and     40           256 and 16   17 to 35
                          ``s8_keep8_copy`` of net8, one per output
                          lane.
s3 to s9 rotation selects ``s3_sel0_copy`` and ``s3_sel1_copy`` in     188          300 to 548,  2 to 65
                          both networks, ``s6_sel_copy``,                           and 64
                          ``s9_sel0_copy`` and ``s9_sel1_copy``, 8 a
                          stage in net8 and 12 in net16.
========================= ============================================ ============ ============ ===========

Every group changed at once, so the slack that one group recovered cannot
be told apart from the others'. The worst setup slack of each engine stage
in ps, placed before and after the change, is given in the following table.

==== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
Run  s0     s1     s2     s3     s4     s5     s6     s7     s8     s9     s10    s11
==== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
r07  -289   -1,368 -522   +26    +146   -324   +150   +182   -481   +137   +314   +82
r08  -175   -631   -242   +55    +184   -105   +147   +207   -120   +91    +192   +84
==== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

The first routed pass with these copies, run r09, ended its sign-off run at
-201 ps of setup slack, against -1,454 ps in run r07.

3. Stream buffers and transpose
===============================

The other copies are given in the following table. Slacks marked placed are
at SS with ideal clocks before repair, read by the same script in runs r13,
r22 and r23. The copies of commits ab473e2 and dc61292 have been placed
(r23), taken through global route (r24), and routed in run r30, where the
electrical check passes.

======================= ================================== ================== ==================== ========================================
Original                Copies                             Loads before       Loads after          Slack before and after
======================= ================================== ================== ==================== ========================================
u_coef_buf/s_valid      ``xf_take_copy``, 2 bits for each  Not recorded.      32 a bit for         r10 at sign-off: worst -195.9 ps, and
                        32 data bits (8 registers), and    s_valid selected   xf_data, 40 and 52   413 of its 2,557 failing endpoints at SS
                        ``cmd_take_copy`` for 20 and 21    all 168 head bits. for cmd_data         start at s_valid. r12, which also
                        command bits (2 registers). Commit                    (synthesis of r13).  changed the clock tree: -91.5 ps, 867
                        1fc1a3c.                                                                   endpoints, none from the head selects.
                                                                                                   r13 after the tree's repair: coef_cmd
                                                                                                   into the copies, 5 endpoints at -64.7
                                                                                                   ps.
Take copies' next value No new register. The next value is As above.          As above.            xf_size into the take copies, placed:
                        formed for both values of                                                  -468.4 ps (r13), -551.5 ps (r22), -308.8
                        xf_ready, which picks last. Commit                                         ps (r23).
                        dc61292.
u_inter_buf/s_valid     ``s_pick`` for the frame verdict   92 (synthesis of   s_valid 80 and       s_valid into rs_pick, placed: -289.9 ps
                        (1 register). Commit dc61292.      r13).              s_pick 10 (synthesis (r13), -434.5 ps (r22), no path (r23).
                                                                              of r23).
u_xform/drain_start     ``tile_hot_copy`` (8 bits) and     817 (synthesis of  drain_start 3, tile  r21: 18 pins over the slew limit at SS
                        ``tile_go_copy`` for each 64-bit   r13), 284 after    bits 65 or 66, load  on drain_start's tree, worst 355.1 ps
                        tile row (36 registers), loaded    generic synthesis  bits 128 (synthesis  against 320 ps. After: electrical
                        from group-done a cycle ahead.     (r08).             of r23).             passes in run r30.
                        Commit ab473e2.
net8 lossless mode      ``s2_wht_copy``, one per 4x4 lane  Not recorded (a    10 to 17 (synthesis  s2_ops into rs_data, placed: -315.4 ps
                        (4 registers). Commit ab473e2.     new mode).         of r23).             (r13), -140.5 ps (r22), -42.4 ps (r23),
                                                                                                   for the whole folded 4x4 path.
======================= ================================== ================== ==================== ========================================

4. Copies made by the flow
==========================

The flow copies no register. Its repair steps clone gates only. The final
netlist of run r21 holds 16 cloned cells (AND2, NAND2, AO211, INV and
buffers), 6 from the repair after the clock tree of r13 and 10 from the
repair at global route of r19, whose route r21 completed.

The register names of r21's final netlist were compared with those of its
synthesized netlist, the netlist of r13 and commit 8840983. Synthesis gave
24,233 flip-flops and 376 clock gates, and the final netlist holds 24,215
scan flip-flops and the same 376 clock gates. Every register of the final
netlist is in the synthesized one. The 18 that are not in the final netlist
are copy bits that drive nothing, which the flow drops as unused instances.
They are given in the following table.

========================== ================================== ==== ========================================
Register                   Scope                              Bits Why it has no loads
========================== ================================== ==== ========================================
``pl_n8_source_copy[0]``   u_xform, g_rows[2] to g_rows[7]    6    Bit 0 selects the port beat, which fills
                                                                   only the first two groups of four rows.
``pl_n16_source_copy[0]``  u_xform, g_rows[2] to g_rows[7]    6    As above.
``s4_type_copy[0]``        u_xform/u_net16, g_s4_lane[4] to   3    Those lanes do not read the bit.
                           g_s4_lane[6]
``s7_type_copy``           u_xform/u_net16, g_type[4] (bits 0 3    Those lanes do not read the bits.
                           and 1) and g_type[5] (bit 0)
========================== ================================== ==== ========================================

5. Equivalence
==============

The latest whole sign-off run, r21, checked the netlist of commit 8840983,
which holds the engine's copies of section 2 and the coefficient buffer's
head selects. Both checks compare with scan_en at 0. Their results are given
in the following table.

====== ============================ ======================================================================
Check  Result                       Detail
====== ============================ ======================================================================
rtl    pass, whole run              25,807 of 25,858 registers' next states and 95 of 95 outputs proved
                                    equal to the RTL. The other 51, none of them a copy, rest on 64 random
                                    runs of 20,000 cycles with no difference.
equiv  fail, whole run              The build folder's synthesized netlist had been rewritten from RTL
                                    that was being edited, and 233 registers differed from it.
equiv  pass, ``--only equiv,size``  With the netlist of 8840983 synthesized again, byte-identical to that
                                    of r13: 24,215 of 24,215 registers' next states, clocks and resets,
                                    and 95 of 95 outputs proved equal.
rtl    pass, ``--only rtl``         On a synthesis of commit 6ef8732: 24,547 of 24,594 registers' next
                                    states, 95 of 95 outputs and 808 of 808 macro inputs proved equal to
                                    the RTL. The other 47, none of them a copy, rest on 64 random runs of
                                    20,000 cycles with no difference.
====== ============================ ======================================================================

The copies of commits ab473e2 and dc61292 are in no signed-off netlist yet.
A synthesis of commit 6ef8732, which holds them, passes the rtl check, and
the equiv and rtl checks of the release run will cover a final netlist. The unit
benches of dc61292 compare its new flags with the old rules in every cycle
(run r23).
