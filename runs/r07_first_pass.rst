.. ===========================================================================
.. r07_first_pass.rst : first pass to GDS and the whole sign-off run
.. ===========================================================================

=============================================
r07 First pass to GDS, with sign-off
=============================================

1. Run
======

``make signoff`` on a clean checkout of commit 8b5b0b7 (RTL of the freeze,
flow with the scan enable tree by location and the chain reorder), twelve
threads (NUM_CORES=12) to global route and thirteen after it, jemalloc for
the detailed route and 40 GB of swap beside the machine's 47 GB. The run was
restarted twice from the stage that had stopped: detailed route with one
iteration in place of two (section 5), and finish with flow/final_pre.tcl
of commit cb0862d, without which the final report stopped on the notch's
obstructions::

    write_db /work/rel/build/flow/results/asap7/vp9_ipr/base/6_final.odb
    [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).
    Error: final_report.tcl, 16 ODB-1111

The flow's cleanup deletes every obstruction before the final DEF, and the
database keeps 30 reserved obstructions on the implant and well layers over
the notch of the polygon die. The hook now leaves those in place. The
stages and their times are given in the following table.

================================ ============ =============
Stage                            Time         Peak memory
================================ ============ =============
Synthesis                        13 min 45 s  0.8 GB
Floorplan                        1 min 53 s   1.6 GB
Global placement, chains, tree   7 min 13 s   2.3 GB
Resizing                         10 min 32 s  1.9 GB
Detailed placement               3 min 22 s   1.8 GB
Clock tree, reorder, hold repair 12 min 54 s  3.7 GB
Global route                     19 min 32 s  4.3 GB
Detailed route, iteration 0      1 h 06 min   47.8 GB
Fill, finish report, GDS         12 min       5.9 GB
================================ ============ =============

2. Placement
============

Synthesis gave 168,280 cells (r04: 168,581), 153,050 of them logic cells
without buffers and ties. Global placement stitched the eight chains (112
flip-flops in chain 0, 3,342 or 3,343 in chains 1 to 7), and the scan
enable tree was then rebuilt by location::

    scan_enable_tree.tcl: 23512 scan SE pins and 376 clock-gate SE pins on 660 leaf buffers under 24 trunk buffers

With the flow's SDC, in which scan_en is free, the resizing step repaired
the new tree with the rest (1,470 slew and 160 capacitance violations found,
4,665 buffers in 1,469 nets, 850 cells resized). The floorplan check passed
its 20 items and the early sign-off run passed lock, placement, exceptions,
constrained and sdc. Placed timing at SS with ideal clocks:

========================= ============== ==============
Figure                    r04            r07
========================= ============== ==============
Setup WNS                 -1,179 ps      -1,368 ps
Setup TNS                 -2,011 ns      -2,298 ns
Stage slack spread        1,448 ps       1,682 ps
Utilization over the L    57.2%          57.3%
========================= ============== ==============

The worst path is the one of r04, from the coefficient buffer's beat counter
through the take decision to the stage-1 constant select of the 8-point
network, here behind four wire buffers of the resizing step::

    u_coef_buf/beat[5]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)     102.1
    u_coef_buf/_2384_/Y (AND4x1_ASAP7_75t_SL)                   177.7
    u_xform/load_slew3502/Y (BUFx6f_ASAP7_75t_L)                331.1
    ...
    u_xform/u_net8/s1_qrow[266]$_DFF_P_/D             2254.6   slack -1368.1

The stage slacks were, from s0 to s11, -289, -1,368, -522, +26, +146, -324,
+150, +182, -481, +137, +314 and +82 ps.

3. Clock tree and repair
========================

The SRAM clock pins joined leaves of the ungated tree 4.2 to 22.5 um from
their buffers. The chains were then reordered by fast-corner clock arrival::

    scan_reorder.tcl: 19000 SI pins moved in 8 chains

Before repair, with the tree propagated, setup WNS was -1,403 ps (TNS
-2,943 ns) and hold -77.3 ps at 1,981 endpoints. In r05 the SI pins alone
had missed hold at 10,601 endpoints; after the reorder they are no longer
set apart, and hold repair took every endpoint with 3,637 buffers. Hold
ended at +7.7 ps after the legalizing step (margin 10 ps).

The design-rule report after the tree listed 105 slew violators, against
24,138 in r05. Seventeen are SI pins and the rest are the QN pins and
fan-out of flip-flops whose SI load moved far away in the reorder (up to
668 ps of slew against 320 ps). The reorder does not look at distance, and
no net repair followed it in this run. On this tree, repair_design cleared
all 105 in 3 minutes (21 nets, 42 buffers), and the flow now runs it after
the reorder (commit 1a43653), which this run does not include.

4. Global route
===============

Global routing ended without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1143215        487891           42.68%             0 /  0 /  0
    M3             1631357        778932           47.75%             0 /  0 /  0
    M4             1250236        271505           21.72%             0 /  0 /  0
    M5             1269983        197338           15.54%             0 /  0 /  0
    M6              851281         59789            7.02%             0 /  0 /  0
    M7              977858         17876            1.83%             0 /  0 /  0
    Total          7123930       1813331           25.45%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1345723 um

5. Detailed route
=================

The first attempt ran with the setting of commit 8b5b0b7,
DETAILED_ROUTE_END_ITERATION = 1, which the router takes as the last
iteration to run, not the number of iterations. Its first iteration took
74 min 34 s with a peak of 46.3 GB (1.9 GB of it in swap), and the second
went at a third of that pace::

    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 10% with 58300 violations.
        elapsed time = 00:15:26, memory = 27843.90 (MB).
        Completing 20% with 58300 violations.
        elapsed time = 00:26:25, memory = 42657.90 (MB).

At that pace the second iteration would have ended after more than three
hours, so it was stopped at 20% and the route stage run again from the same
global route with DETAILED_ROUTE_END_ITERATION = 0 on make's command line,
thirteen threads. The flow now stops after iteration 0 (commit d5545c4).
The first iteration of both attempts gave the same markers, by kind and
layer::

    [INFO DRT-0199]   Number of violations = 58300.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    665      0    391      0     25      0     26      0
    EOL                  0      0   3113      0    784      0    340      0     34      0      9      0      7
    Metal Spacing      226      0   1433      0   4080      0    926      0    417      0    106      0     32
    Recheck             57      0   8425      0   5307      0   1153      0    192      0     31      0      5
    Short                0      2   4940    178   1676     41    698     41    226      4     68     10     14
    eolKeepOut           0      0  18102      0   2612      0   1658      0    204      0     21      0     21

Most markers are on M2 and M3, where the global route used 43% and 48% of
the tracks, and the end-of-line keep-out rule on M2 alone gives 18,102 of
them. The design is left with these markers in this pass.

6. Finish and sign-off
======================

The flow's final report gave a vectorless drop of 14.0% on VDD and 9.5% on
VSS at an estimated 0.519 W (slow corner), before the sign-off run. The
whole ``signoff run`` then judged every check in func and shift at the
slow, typical and fast corners. Its results are given in the following
table.

=========== ========== ====================================================
Check       Result     Figure or cause
=========== ========== ====================================================
lock        pass
design      pass
bench       pass       the runs took 43 s together
coverage    pass
mutants     pass
size        open       153,050 logic cells against 150,000
structure   open       30 unread cfg_wdata bits, not yet listed (now are)
gatesim     open       synthesized netlist passes; the final netlist fails
                       every run from its first pixel beat
equiv       open       98 registers and one SRAM write enable differ
rtl         open       131 registers and the same write enable differ
crossings   pass       items pass; the stale row fails
placement   pass       items pass; the stale row fails
macros      pass       items pass; the stale row fails
grid        pass       items pass; the stale row fails
antenna     pass       the kit has no antenna rules
power       open       not run: the workload fails on the final netlist
ir          open       not run, as power
drc         open       20 rules broken on 140 of 696 windows
lvs         open       2,997 shorts
electrical  open       809 pins over the slew limit at SS; seven scan
                       ports without a buffer
slack       open       setup -1,454 ps at SS in func (9,800 endpoints),
                       -806 ps at TT, -457 ps at FF; hold -23 ps at four
                       to nine endpoints in both modes
corners     pass       items pass; the stale row fails
parasitics  pass       items pass; the stale row fails
sdc         pass
constrained pass
exceptions  pass
clocks      open       16 clock pins over 60 ps of slew at TT (89 ps)
routing     --         had not reported when this record was written
goals       --         as routing
faults      --         as routing
levels      --         as routing
record      --         as routing
rebuilt     n/a        no rebuilt view is listed
frozen      n/a        the configuration freezes nothing
=========== ========== ====================================================

The failing final netlist has one cause. The chain reorder moves the path
to scan_out from the old last flip-flop of a chain to the new one, and it
took the first cell on the old flip-flop's QN net that led to scan_out.
On five chains that cell was a functional inverter, which also drove the
logic behind that flip-flop, so the move handed that logic to another
flip-flop. The old last flip-flops of chains 3, 5, 6 and 7 were left with
only their SI loads::

    u_xform/fifo_value\[564\]$_DFF_P_ u_xform/_02203_ si=1
    u_xform/s0_lanes8\[29\]$_DFF_P_ u_xform/_02944_ si=1
    u_xform/u_net16/g_half\[0\].s7_qrow\[39\]$_DFF_P_ u_xform/u_net16/_04990_ si=1
    u_xform/u_transpose/ram_we\[0\]$_SDFF_PP0_ u_xform/u_transpose/_00073_ si=1

and the equivalence check named the registers behind them, with the fifth
chain's last flip-flop (merge_data[0][119]) among them::

    fail registers: 98 of 23512 registers' next states differ from the synthesised netlist:
    u_recon.u_recon.merge_data[0][119], u_xform.rs_data[27], u_xform.rs_data[28], ...
    fail macros: 1 of 808 macro inputs differ from the synthesised netlist:
    u_xform.u_transpose.u_transpose_ram0.u_ram/we_in

The reorder now walks back from the scan_out port and moves the port, or
the input of the first cell on the path that drives nothing else (commit
1496156). Run again on this tree it moved 1,175 SI pins and left the count
of such flip-flops at the four above, and on the stitched placement it
picks the port itself for every chain. The fix has not been through a
full pass, so the bench on the final netlist, power and IR drop remain
unmeasured.

7. Not checked
==============

Setup repair after the tree and after routing is off, so the timing is the
raw netlist's. The seven scan ports without a buffer and the slew misses
are left to the next pass, which has the engine's control copies (r08) and
the reorder fix. The SRAM timing rests on typical-only Liberty and is an
estimate.
