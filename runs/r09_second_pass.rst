.. ===========================================================================
.. r09_second_pass.rst : second pass to GDS and the whole sign-off run
.. ===========================================================================

=============================================
r09 Second pass to GDS, with sign-off
=============================================

1. Run
======

``make signoff`` on a clean checkout of commit fcd3202, thirteen threads
(NUM_CORES=13), jemalloc for the detailed route and 40 GB of swap beside the
machine's 47 GB. Against r07 it has the engine's control copies (commit
1773257, placed in r08), the chain reorder that moves the scan_out path at
the port (commit 1496156), net repair after the reorder, a buffer on every
scan port, setup repair after the tree, more track capacity held back on M2
and M3 in the global route, one detailed-route iteration, and the finish
hook that leaves the notch's reserved obstructions in place.

The clock-tree stage ran twice. The first attempt, with a hold margin of
25 ps, put 24,384 endpoints under hold repair, nearly all SI links with 0 to
25 ps of slack, and had inserted 4,664 buffers after 3,370 of them::

    [INFO RSZ-0046] Found 24384 endpoints with hold violations.
         3370 |       0 |    4664 |            0 |    +1.1% | -32.150 | -1468.738 | u_inter_buf/p_data[19]$_DFF_P_/D

It was stopped, and the run started again from the clock tree with a margin
of 15 ps (commit fcd3202). The stages and their times are given in the
following table.

================================ ============ =============
Stage                            Time         Peak memory
================================ ============ =============
Synthesis                        12 min 21 s  0.8 GB
Floorplan                        2 min 09 s   1.6 GB
Global placement, chains, tree   8 min 10 s   2.4 GB
Resizing                         13 min 08 s  1.9 GB
Detailed placement               3 min 37 s   1.8 GB
Clock tree, reorder, repair      44 min 35 s  3.8 GB
Global route                     15 min 24 s  4.5 GB
Detailed route, iteration 0      1 h 13 min   48.6 GB
Fill, finish report, GDS         14 min 42 s  5.9 GB
================================ ============ =============

2. Placement
============

Synthesis gave 165,422 cells, the netlist of r08. Placement gave the
figures of r08 exactly (setup WNS -631.2 ps, TNS -823.5 ns, hold -3.6 ps,
stage slack spread 837.8 ps, utilization over the L 57.0%), so the flow
repeats from the same inputs. The floorplan check passed its 20 items.

3. Clock tree and repair
========================

The SRAM clock pins joined leaves of the ungated tree 4.8 to 29.6 um from
their buffers. The reorder moved 19,563 SI pins, and the new hook put a
buffer on all sixteen scan ports::

    scan_reorder.tcl: 19563 SI pins moved in 8 chains
    cts_post.tcl: 12 scan ports buffered

The other four already drove a single wire buffer. Net repair after the
reorder cleared 29 slew violations with 57 buffers. Timing before and after
the repair at both corners is given in the following table (estimated
parasitics, propagated clocks).

======================== ================ ================
Figure                   Before repair    After repair
======================== ================ ================
Setup WNS (SS)           -685.6 ps        -124.0 ps
Setup TNS (SS)           -1,143 ns        -124 ns
Endpoints missing setup  6,996            2,862
Hold worst (FF)          -81.2 ps         +8.1 ps
======================== ================ ================

Setup repair took the worst tenth of the violating endpoints (699) and
resized 3,228 cells (2,787 of them to a faster Vt), inserted 325 buffers
and cloned 26 cells, for 0.1% of area. Hold repair then took 3,365
endpoints with 255 buffers. It could not reach its 15 ps margin on a few
SI links and ended at +7.5 ps before legalization::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 255 hold buffers.

Three SI pins were left over the slew limit (up to 423 ps against 320 ps),
on links that the hold repair had lengthened.

4. Global and detailed route
============================

With M2 held back by 50% and M3 by 40% (25% before), the global route ended
without overflow after its extra iterations, and took 15 minutes. Demand
moved from M2 and M3 to M4 and M5, as the following table gives.

====== ================ ================
Layer  r07 usage        r09 usage
====== ================ ================
M2     42.7%            48.9%
M3     47.8%            53.1%
M4     21.7%            28.1%
M5     15.5%            23.0%
M6     7.0%             7.9%
M7     1.8%             3.6%
====== ================ ================

Usage is over each layer's capacity after the adjustment, so M2 and M3
read higher with less demand (M2 369,677 against 487,891, M3 664,063
against 778,932). The router disabled the non-default rule on a few gated
clock nets to relieve congestion::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_xform/u_transpose/g_stg_row\[3\].g_stg_col\[21\].stg_clk

The first detailed-route iteration took 63 minutes (peak 47.5 GB) and left
48,238 markers, against 58,300 in r07::

    [INFO DRT-0199]   Number of violations = 48238.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      190    987      0   2846      0    851      0    597      0    158      0     57
    Recheck             43   8236      0   5178      0   1141      0    225      0     21      0      2
    Short                0   2779     85    868     40    625     49    468      6     99     11     44
    eolKeepOut           0  15456      0   1423      0   1396      0    242      0     69      0     20

The end-of-line keep-out rule on M2 still gives a third of them.

5. Finish and sign-off
======================

The flow's final report gave a vectorless drop of 13.6% on VDD at an
estimated 0.487 W (slow corner). The whole ``signoff run`` then judged every
check in func and shift at the slow, typical and fast corners, in 84
minutes, and ended with SIGNOFF FAIL, since structure and routing had no
pending row. Its results are given in the following table.

=========== ========== ====================================================
Check       Result     Figure or cause
=========== ========== ====================================================
lock        pass
design      pass
bench       pass       the bench of commit fcd3202 (before its shortening)
coverage    pass
mutants     pass       the four survivors of section 18.5
crossings   pass
grid        pass
placement   pass
macros      pass
parasitics  pass
corners     pass
sdc         pass
constrained pass
exceptions  pass
size        open       150,970 logic cells against 150,000
structure   fail       scan_out[1], [2], [5] and [7] have two drivers
gatesim     open       synthesized netlist passes; the final netlist fails
                       every run
power       open       not run, since the workload fails on the final netlist
ir          open       as power
equiv       open       5 registers and wd_in[207] of both transpose SRAMs
                       differ
rtl         open       23 registers and the same SRAM inputs differ
lvs         open       2,063 shorts (2,997 in r07)
drc         open       23 rules broken, most in the transpose channel
electrical  open       699 pins over the slew limit at SS (809 in r07); the
                       scan ports now have their buffers
slack       open       setup -200.7 ps at SS in func (2,469 endpoints, TNS
                       -127.8 ns), met at TT and FF; hold -30.2 ps at SS at
                       2 endpoints and -5.7 ps at FF at 14
clocks      open       port-register skew 69 ps at SS (131 of 246 over
                       47 ps); clock slew 68 ps at TT at 10 pins
routing     fail       30,732 rule violations and 3,863 shorts, no open
                       net (no pending row yet)
goals       pass
levels      n/a        no hardened block
faults      n/a        no fault is listed
record      open       runs/signoff.csv not yet written
=========== ========== ====================================================

The structure, gatesim and equiv failures have one cause. On four chains
the stitched last flip-flop also drives functional logic, and before the
tree its QN net had been buffered so that the net on the port's side of a
wire buffer carried the port's name (scan_out[1], for example). The
reorder then moved the port to the new last flip-flop, and the new hook
moved it once more, onto its buffer. The net named scan_out[1] was left
with the wire buffer's output and its functional loads, and the netlist
writer joined it to the port of that name::

    BUFx16f_ASAP7_75t_R wire5360 (.A(\u_recon/u_recon/_00109_ ),
        .Y(scan_out[1]));
    BUFx2_ASAP7_75t_L \u_recon/u_recon/load_slew5359  (.A(scan_out[1]),
    assign scan_out[1] = scan_out_1_port;

The registers that equiv names (u_recon.u_recon.read_data[87],
u_recon.u_intra.above[92], u_xform.s0_lanes16[13] and [61],
u_xform.s0_lanes8[29], and wd_in[207] of the transpose SRAMs) lie behind
those four nets. A port now keeps its net when it gets its buffer, and a
net that carries a port's name but is not on it is renamed (commits
0b46906 and 24a1d48). Neither change has been through a pass.

To measure what the fault hid, the four nets were renamed in a copy of the
final database, with no other change, and gatesim, power and ir were run
on it (r09b, ``--only gatesim,power,ir``). All 24 bench runs passed on both
netlists, and the workload gave the following figures at TT.

====================== ==========================
Figure                 r09b
====================== ==========================
Total power            93.2 mW
Macros                 30.0 mW
Clock                  13.5 mW
Leakage                1.1 mW
Static drop, VSS       5.39% (37.8 mV)
Static drop, VDD       5.14% (36.0 mV)
====================== ==========================

Both drops peak at transpose SRAM 0 in the north-west corner of the west
arm, against a limit of 3%.

The two t_size registers among the rtl check's differences are a naming
fault. Synthesis widens the coefficient buffer's four-entry tag array to
two words of four bits and names the flip-flops by the wider words, so
t_size[0][2] and [0][3] have no partner in the RTL and t_size[1][0] and
[1][1] pair with the wrong bits. The remaining differences of that check
have not been traced.

The project's own checks on the routed database then gave the following
results.

=========================== ========== ===================================
Script                      Result     Figure
=========================== ========== ===================================
SLVT share                  pass       25.6% of 164,940 cells
Clock report, SS            --         clk insertion 354 to 561 ps, skew
                                       208 ps; cfg_clk 77 to 96 ps
Clock report, FF            --         clk insertion 204 to 348 ps, skew
                                       144 ps
Stage slack table           fail       spread 372.5 ps against 141 ps
                                       (s2 -160.6 ps to s7 +211.9 ps)
Floorplan check             fail       stopped after four passing items
                                       at a wire bounding box that this
                                       OpenROAD returns as an optional
                                       value, which Tcl cannot read
Scan shift simulation       fail       chains fork at the four nets
                                       joined to scan_out ports (see
                                       above)
Four-state run              pass
=========================== ========== ===================================

6. Repair on the routed database
================================

The repair stage of commit 8026160 was run on the routed and filled
database up to the incremental global route, with parasitics extracted from
the wires (r09c). Before the repair it read setup -200.7 ps and hold
-35.0 ps, and it then repaired 53 nets for slew (96 buffers, 2 cells
resized) and 111 hold endpoints (118 buffers), the worst the SI pin of
u_xform/fifo_value[692]. The 216 new or resized cells were legalized with
the other 164,938 locked (largest move 7.2 um), and the wires of 159 nets
were removed. Its detailed route, fill and the timing after it have not
been run.

7. Not checked
==============

The flow fixes for the scan_out nets and the repair stage's detailed route
have not been through a pass, so the final netlist of this run still
fails. The cause of the port-register skew and of the clock slew at TT is
not yet traced. The SRAM timing and power rest on typical-only Liberty and
are estimates.
