.. ===========================================================================
.. r14_grt_repair_trial.rst : runs r14, r15 and r17, repair at global route
.. ===========================================================================

==================================================
Runs r14, r15 and r17: repair at global route
==================================================

1. Runs
=======

Both trials started from the clock tree database of run r13 (commit c637711)
and ran only the global route and its repair hook, with one change each to
the hook's settings, aimed at two sign-off misses of run r12:

- r14: slew held 30% under the limit in place of 20%, since 9 pins at SS
  still missed the limit after routing in r12, by up to 1.5%; and setup
  repaired on global-route parasitics (10% of the failing endpoints), since
  the global route read -86.8 ps and TNS -45.2 ns in r13 against -82.5 ps
  and -13.4 ns on placement parasitics after the tree's repair;
- r15: the slew margin of 30% alone;
- r17: the committed margins, with a fanout limit of 40 set ahead of the
  slew repair, so that the BUFx24 slew buffer that drives 55 transpose read
  loads across the channel in r12 and r13 would be split.

None of the changes was committed. All three runs stopped in the hook's incremental
global route after the repair, on congestion among the transpose's staging
clock nets, whose non-default rules the router had already dropped (r17
stopped inside the slew repair, after 163 buffers on 88 nets, when the
repair's own incremental route overflowed)::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_xform\/u_transpose\/g_stg_row\[2\].g_stg_col\[8\].stg_clk
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

2. Results
==========

The repair figures of the three runs are given in the following table. Run
r13 took the same database through the same hook with the committed
settings (20% slew margin, no setup repair).

============================ ============== ============== ==============
Figure                       r13            r14            r15
============================ ============== ============== ==============
Slew margin                  20%            30%            30%
Setup repair                 off            on             off
Slew violations found        486            820            820
Buffers for slew             610            850            850
Setup after repair (WNS)     -87.4 ps       -79.9 ps       --
Setup after repair (TNS)     -37.7 ns       -6.1 ns        --
Hold endpoints repaired      715            882            725
Incremental route            no overflow    GRT-0232       GRT-0232
Time of the stage            32 min 29 s    53 min 20 s    36 min 49 s
============================ ============== ============== ==============

The setup repair of r14 took TNS from -45.2 ns to -6.1 ns, with 1,258
resized cells, 93 buffers and 11 clones, but stopped on the same endpoint as
the tree's repair (u_xform/rs_data[7], -79.9 ps), whose path is set by the
RTL (section 2 of the r13 record).

3. Conclusion
=============

The transpose region has no room for the 240 more slew buffers of a 30%
margin, nor for the buffers that split its high-fanout nets, so the margin
stays at 20%, no fanout limit is set, and the 9 slew pins stay open. The
region's routing room has to come from the floorplan or from fewer cells
in the transpose and the engine. A setup
repair at global route gains TNS but not WNS, and stays off until the
paths of the r13 record are shortened in the RTL. The trials did not reach
detailed routing, and no sign-off check ran on them.

4. Later finding
================

Run r18 found the cause of the three stops: the hook's incremental routes
ran with the router's allow-congestion setting off, since the flow's own
incremental route just before the hook clears it, so the first tile over
capacity stopped the run. With the setting on, the repairs of r14, r15 and
r17 ended with six to eight tiles one to four tracks over capacity, which a
whole route afterwards cleared (the r18 record). The conclusion of section
3 on the transpose region's room is withdrawn.
