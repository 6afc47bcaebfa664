.. ===========================================================================
.. r35_gate_delay_route.rst : port-register gates delayed, Vt swaps after route
.. ===========================================================================

==================================================================
Run r35: early port-register gates delayed, Vt swaps after route
==================================================================

1. Purpose and set-up
=====================

``make signoff`` of commit cf3f25d from a clean checkout failed three
sign-off items that signoff/pending did not list:

- slack, setup at SS in func: -27.5 ps, u_xform/u_net8/s1_prow[218] into
  u_xform/u_net8/s2_ops[341], 18 of 48,198 endpoints, TNS -0.146 ns;
- slack, hold at FF in func and in shift: -1.8 ps,
  u_coef_buf/p_data[74] into u_xform/ib_value[458], 4 endpoints;
- clocks, port-register skew at SS: 56.5 ps against 47.15 ps, 84 of 249
  port registers over, the earliest u_inter_buf/p_data[8] at 375.0 ps
  against a mean of 431.5 ps.

Run r35 lays out the same RTL (commit b70818c) with two changes to the
flow:

- Up to four BUFx2 cells go in ahead of the clock pin of a clock gate whose
  port registers lie more than 10 ps before the mean arrival on the whole
  (CTS_GATE_DELAY_MAX = 4, flow/cts.mk; the step itself is unchanged in
  flow/cts_post.tcl).
- After detailed route and the slew swaps, the cells on the paths of the
  last setup misses at SS take a faster Vt and those on the paths of the
  last hold misses at FF a slower one (flow/timing_vt.tcl), on the same
  extraction, with no new wiring.

It ran from an empty build folder, ``make place NUM_CORES=12``, ``make cts
NUM_CORES=7``, ``make global-route NUM_CORES=8`` and ``make route
NUM_CORES=12``, on a new machine of the same kind (15 cores, 47 GiB, AMD
EPYC, with 18 GiB of swap added by flow/router_host.sh). Probe sessions
shared the other cores.

2. Causes
=========

2.1 Port-register skew
----------------------

The tree and the post-tree hook up to its repair were run in a probe
session on r35's 3_place.odb, once with no delay buffer and once with
four allowed. The port registers fall in three groups, given in the
following table as offsets from the mean arrival at SS on the placement
estimate.

=============================== ===== ======================= =======================
Port registers                  Count No buffer               Delay buffers allowed
=============================== ===== ======================= =======================
u_inter_buf, gate u_icg_pin     37    -50.5 to -47.9 ps       -7.5 to -5.0 ps (2)
u_coef_buf, gate u_icg_pin      129   -31.2 to +13.2 ps       -9.3 to +29.6 ps (1)
free tree                       79    -3.4 to +22.9 ps        -3.4 to +22.9 ps
=============================== ===== ======================= =======================

The two input gates of the coefficient and inter buffers are clocked near
the clock's entry and their branches come out early; routing took them
further off (84 registers over in the sign-off run of cf3f25d, where the
estimate had 37). Each BUFx2 ahead of a gate moved its registers by about
23 ps. The buffers also move the launch from those registers as late:
before the repair the worst path from u_inter_buf/p_first went from
-561.2 to -607.8 ps and from u_coef_buf/p_cmd from -108.3 to -149.7 ps,
but after the tree's repair none of them is among the 40 worst endpoints.

2.2 Setup
---------

After the tree's repair the worst endpoints are net8's stage 2 operands,
as in r34 (-63.9 ps, u_xform/u_net8/s1_prow[96] into s2_ops[137]). On
that path the launch leaf lies 16.3 ps and the capture leaf 13.1 ps after
the mean arrival: the tree's own skew there is 12 ps below their common
buffer, and the 5% derates on the 150 ps below it cost 13.5 ps more. The
rest is logic: twenty cells of 850 ps at SS, among them RVT XNOR2x2 and
OA21x2 cells and an LVT OA211x2 left by the repair. In a probe session on
4_cts.odb with the placement estimate, flow/timing_vt.tcl took
s2_ops[272] from -53.0 to -26.5 ps and s2_ops[69] from -58.1 to -40.1 ps
in 40 tries (26 s), by RVT to LVT and LVT to SLVT swaps.

On r35's global-route database, with global-route parasitics, the
worst path is u_xform/u_net8/s1_prow[65] into s2_ops[342] (-45.3 ps). Its
launch and capture branches part below clkbuf_2_0_0_clk_regs: the launch
branch passes clkbuf_6_4__f_clk_regs, which drives 13 loads and 47.0 fF
(50.7 ps), and leaf 422 with 30 sinks (43.8 ps); the capture branch passes
clkbuf_6_9__f_clk_regs, 8 loads and 24.7 fF (32.9 ps), and leaf 447
(30.9 ps). The launch clock arrives at 538.8 ps and the capture clock at
451.8 ps (1,394.8 - 943.0), both with their derates, and the reconvergence
credit gives back 45.3 ps, so the tree costs this path about 42 ps. Every
cell of the data path is SLVT but two (an OA211x2 of LVT and an AO21x1 of
RVT). The worst endpoints are net8's stage 2 operands behind two
launching registers, s1_prow[65] (+17.7 ps off the mean arrival) and
s1_prow[339] (+26.9 ps), into s2_ops[342] (-1.9 ps), s2_ops[478],
s2_ops[137] and s2_ops[341] (+14 to +18 ps).

Every one of these endpoints is a bit of a lane's correction field:
s2_ops holds eight lanes of 68 bits (four 16-bit rows and a 4-bit
correction in the low bits, ipr_xform_pkg's lane_t), and s2_ops[342],
[341] and [340] are corr[2:0] of lane 5, s2_ops[137] of lane 2, [69] of
lane 1, [478] to [476] of lane 7 and [1] of lane 0. The correction sums
the rounding carries of stage 2, a 16-bit add over the 14 low bits of
each carry-save pair (low_carry, pair_low), which comes after the stage's
carry-save trees. That carry is the logic on these paths.

flow/timing_vt.tcl was tried on the same database with global-route
parasitics (probe session, 3 threads). It made 8 swaps in 8 tries, took
the worst slack from -45.3 to -40.6 ps (the OA211x2 to SLVT) and the
pixel buffer's input paths from pix_ready from -22.0 to +12.8 ps, and
then found no cell left to swap on 29 endpoints under its 5 ps margin,
all but one net8 stage 2 operands. The Vt swaps therefore cannot close
these paths; the imbalance of the tree's two branches above, or the late
launch registers, is what is to be mended, in the tree stage.

A second setup repair after the last whole route, with the same 20 ps
margin (a probe session on r35's global-route database, 8 min at 3
threads, without the reroute of the changed nets), resized 320 cells and
added 40 buffers and stopped with RSZ-0062 at -38.3 ps, against -45.3 ps,
with the worst hold down from +15.0 to +9.3 ps before any hold repair.

Three mends in the tree stage were read and not taken. Splitting each
buffer above the leaves that drives 11 or more leaf buffers in two, with
a sibling fed from its input (a probe of the tree and hook on r35's
3_place.odb, 11 buffers split), put a fifth to eighth load on the
buffers above them and raised the spread of arrival at the split level
from a standard deviation of 5.5 to 7.9 ps (latest 475.7 to 485.6 ps),
so it was dropped. Taking the 14 buffers with 11 or more loads from
BUFx12f to BUFx24 instead (the same probe database, placement estimate)
left the spread at 6.1 ps and moved s1_prow[65] by 0.8 ps: the late
arrival comes from above that level. Moving the late launch registers to an earlier leaf,
as flow/port_skew.tcl moves port registers, finds little within 30 um on
the global-route database: the earliest leaf near s1_prow[65] (+17.7 ps)
lies at +14.2 ps and near s1_prow[339] (+26.9 ps) at +15.8 ps, since the
whole region hangs under the slow branch. Their own inputs have 153.5 and
97.5 ps of setup slack.

2.3 Hold
--------

The hold miss runs from the coefficient buffer's port register p_data[74]
into the transform's input register ib_value[458]. The delay buffer ahead
of the coefficient buffer's input gate moves that launch about 23 ps
later, and flow/timing_vt.tcl mends what is left on the routed database.

3. Stage times
==============

The stage times are given in the following table, with those of r33 and
r34 on the machines before.

============================== ============== ============== ==============
Stage                          r33            r34            r35
============================== ============== ============== ==============
Synthesis                      8 min 36 s     13 min 13 s    9 min 39 s
Floorplan and placement        18 min 35 s    30 min 10 s    18 min 59 s
Clock tree and its repair      26 min 9 s     1 h 6 min 8 s  41 min 25 s
Global route and its repair    54 min 35 s    2 h 6 min 27 s 1 h 46 min 15 s
============================== ============== ============== ==============

The tree ran at 7 threads and global route at 8, beside the probe
sessions. Global route spent 1 h 35 min in its own hook, most of it in a
setup repair of 5,700 iterations.

4. Results to global route
==========================

Synthesis gave the same netlist as r34 (28,726 um2). The timing after each
step is given in the following table, on the placement estimate after the
tree and on global-route parasitics at SS, as the flow reports it, with
hold at the fast corner.

============================================ ============ ============
Figure                                       r34          r35
============================================ ============ ============
Tree, WNS before repair                      -784.2 ps    -784.2 ps
Tree, WNS after repair                       -42.9 ps     -63.9 ps
Tree, TNS after repair                       -7.80 ns     -13.29 ns
Tree, hold buffers                           5,021        5,080
Global route, first route                    -142.9 ps    -100.7 ps
Global route, after setup repair             -20.3 ps     -21.1 ps
Global route, final WNS                      -43.4 ps     -45.3 ps
Global route, final TNS                      -0.53 ns     -0.38 ns
Global route, worst hold                     +14.7 ps     +15.0 ps
Global route, hold buffers                   865          923
Global route, overflow                       0            0
============================================ ============ ============

The tree's repair ended with RSZ-0062 on net8's stage 2 operands
(u_xform/u_net8/s2_ops[137]), whose cause is read in section 2.2. At
global route the slew repair resized 560 cells and added 974 buffers on
464 nets; the setup repair, on every failing endpoint with a 20 ps margin,
resized 3,774 cells (2,787 of them by Vt), added 621 buffers and cloned
27 cells, and stopped with RSZ-0062 at -20.8 ps. The last whole route, with
30 rip-up rounds, left no overflow, with 28.2% of the tracks used and M2
and M3 the fullest at 54.5% and 55.4%, and took the worst path to
-45.3 ps. The placement density of the global-route database is shown in
runs/img/place_r35.png, written by scripts/layout_image.tcl.

The hook split six clock leaves, put two BUFx2 ahead of
u_inter_buf/u_icg_pin and one ahead of u_coef_buf/u_icg_pin, and moved
three port registers. The port registers then lay from -9.3 ps
(u_coef_buf/p_data[83]) to +30.6 ps (u_xform/u_transpose/ram_we[0]) off
the mean arrival at SS on the placement estimate, none over 47.15 ps,
where r34's lay from -50.5 to +30.8 ps with 37 over.

5. Detailed route, finish and sign-off items
============================================

The detailed route was run again from the global-route database in a
later session (``make route NUM_CORES=10``, worktree at commit b8f9f37,
whose flow is that of 3f8ed75), while r36's placement, tree and global
route and the function runs shared the machine. It converged in nine
iterations with no marker after iteration 8, in 2 h 22 min, with a peak
of 46.8 GB. The router's violations by iteration are given in the
following table.

========= ======= ======= ======= ======= ======= ======= ======= ======= =======
Iteration 0       1       2       3       4       5       6       7       8
========= ======= ======= ======= ======= ======= ======= ======= ======= =======
r35       46,891  6,615   4,234   181     19      6       1       1       0
========= ======= ======= ======= ======= ======= ======= ======= ======= =======

On the extraction after route, the slew swaps took 2 scan-enable leaf
buffers to LVT, with no pin left over the limit. The Vt swaps after route
ran inside the flow for the first time: 15 cells in 15 tries, 8 of them
on setup, which took s2_ops[341] from -43.8 to -24.0 ps, and 7 on hold at
FF, where the worst endpoint stayed at +0.8 ps and 11 endpoints stayed
under the 5 ps margin. The tree's Vt check found 2,194 buffers and
inverters, none of them off LVT. ``make gds`` then wrote the final
database and GDS.

``signoff run signoff/vp9_ipr.toml --only slack,clocks,electrical`` on
that database (the pending rows of b8f9f37) gave the figures of the
following table against those of the sign-off run of cf3f25d, the same
RTL without the two flow changes.

=============================== ============================ ============================
Item                            cf3f25d                      r35
=============================== ============================ ============================
Setup at SS, func               -27.5 ps, 18 endpoints,      -24.0 ps, 7 endpoints,
                                TNS -0.146 ns                TNS -0.067 ns
Hold at FF, func and shift      -1.8 ps, 4 endpoints         +0.8 ps
Port-register skew at SS, clk   56.5 ps, 84 of 249 over      31.9 ps, 0 of 245 over
Slew at SS                      not known                    pass, worst 0.263 ns
Clock slew at TT                not known                    58.7 ps (at most 60)
=============================== ============================ ============================

The setup miss runs from u_xform/u_net8/s1_prow[309] into s2_ops[341], the
same correction bit. The hold item's worst path is now a scan path,
u_coef_buf/p_data[104] into u_xform/u_transpose/stg_value[1582]/SI. slack,
clocks and electrical failed on their pending rows for hold, port-register
skew and slew, under which nothing fails on r35, and slack on setup. The
other checks (function, equivalence, crossings, routing, DRC, LVS, power,
IR and the rest) were not run on r35, nor were the hand-off views and the
own checks. r35 is not the RTL of main, which run r36 lays out.
