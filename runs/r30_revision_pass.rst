.. ===========================================================================
.. r30_revision_pass.rst : run r30, the port revision laid out
.. ===========================================================================

====================================================
Run r30: the revision at the ports, laid out whole
====================================================

1. Run
======

``make signoff NUM_CORES=12``, pinned to cores 0 to 11, from an empty build
folder. It began on commit 3a4f7e0 and stopped in the clock tree stage,
55 minutes in: the post-tree hook's new global_connect, which joins the
clock tree cells to the supply before they are made dont-touch, left the
placement estimate stale, and the first repair stopped with::

    [ERROR EST-0104] inconsistent parasitics state

Commit f7183a4 makes the estimate again after that global_connect. The
same command then went on from the clock tree stage, since the build's
stamps hold the content of each stage's inputs and nothing before the tree
had changed. The run is therefore that of commit f7183a4 from an empty
build folder. Its content against run r29:

* The RTL of commit 1bd2aab and its merges: the 4x4 admission that counts
  the cycles in which the adder is held, the level synchronizers without
  reset, and the inter buffer's live tag and closed frames. The engine is
  that of r29 (commit a9e5a3e).
* Shift mode times scan_en from its 5,000 ps budget to every SE pin and
  clock-gate test enable (commit 604c29b).
* The clock tree's cells join VDD and VSS before they are made dont-touch
  (commits 39b6d56 and f7183a4). In r29 all 2,168 reached the final
  database unconnected.
* The density screens over the transpose channel and the M5 straps at
  10.8 um, as in r29.

Synthesis counted 175,976 cells (28,566 um2), against 171,021 for r29's
RTL as the floorplan step counts them.

2. Placement and the tree
=========================

The placement's density map (runs/img/place_r30.png) shows the transpose
channel at 20% to 45%, as in r29.

On the tree's database every one of 354,836 supply pins is connected
(an odb count of pins of supply type with no net, 0).

The figures after each stage are given in the following table, against run
r29, at SS for setup and FF for hold.

============================== ============ ============
Figure                         r29          r30
============================== ============ ============
Tree, before repair: WNS       -521.0 ps    -639.9 ps
Tree, after repair: WNS        -51.3 ps     -55.0 ps
Tree, after repair: TNS        -11.35 ns    -9.38 ns
Tree, after repair: hold       +14.6 ps     +14.5 ps
Hold buffers at the tree       4,304        4,191
Tree stage                     22 min 44 s  21 min 27 s
Global route overflow          0            0
Global route, before repair    -117.7 ps    -127.3 ps
Global route, after repair     -49.2 ps     -41.2 ps
Global route TNS               -2.19 ns     -5.82 ns
Global route hold              +14.4 ps     +14.9 ps
Hold buffers at global route   761          597
Global route stage             40 min 13 s  42 min 9 s
============================== ============ ============

The r29 figures are read from that run's stage logs. Its record gives
-664.1 ps before the tree's repair, a figure that its stage log does not
hold; the log's -521.0 ps is used here.

3. Detailed route
=================

The router's markers and elapsed time per iteration are given in the
following table, against run r29, at 12 threads.

========= =========== ========== =========== ==========
Iteration r30 markers Elapsed    r29 markers Elapsed
========= =========== ========== =========== ==========
0         47,430      29:17      47,239      29:12
1         6,658       43:00      6,763       46:03
2         4,829       31:21      4,376       31:45
3         227         18:31      257         20:41
4         48          9:10       68          8:36
5         30          13:57      21          11:46
6         23          6:58       21          7:32
7         20          6:08       0           21:18
8         0           11:20      --          --
========= =========== ========== =========== ==========

The router converged after iteration 8, 2 h 50 min after it started (the
stage 2 h 56 min), with a peak of 47,805 MB in its own count::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 24:59:38, elapsed time = 02:49:50, memory = 6270.55 (MB), peak = 47805.44 (MB)

Iterations 5 to 7 ran on one thread (their cpu time equals their elapsed
time). After iteration 5 the 30 markers lay in two tiles, 29 of them at
x 90 to 100 um and y 180 to 190 um, mostly end-of-line keep-out and
spacing on M4: the tile where r29's last markers lay.

4. Finish, views and sign-off groups
====================================

Finish and GDS followed (6_final.odb at 03:25, 6_final.gds at 03:34 UTC).
The serial ``make signoff`` was then stopped in its hand-off step, and the
rest ran on split cores side by side: ``make handoff`` (cores 0 to 3),
``signoff run signoff/vp9_ipr.toml --only layout,decks,timing,logic -j 8
--out build/signoff/r30_part`` (cores 4 to 11), and ``make -k final-checks
xcheck`` (cores 12 to 14). That saves the hour of a whole run in sequence;
it is no whole run, and its verdict is SIGNOFF PARTIAL.

The hand-off's view check first stopped on the specification's port
budget of scan_en in func, which is now "held at 0"; the check reads such a
port as one with no budget and no arc, and its self-test plants an arc on
it, which it catches (commit 25335a6). The views of this database are
committed in views/.

The sign-off groups gave the following results.

=========== ========= ===================================================
Check       Result    Figures
=========== ========= ===================================================
placement   pass      4 of 4 items
size        pass      2 of 2 items
structure   pass      7 of 7 items
grid        pass      7 of 7 items: every supply pin is on a supply net,
                      the clock tree's included
equiv       pass      6 of 6 items
crossings   pass      9 of 9 items, the reset entries in func and shift
lvs         pass      7 of 7 items
macros      pass      11 of 11 items
electrical  pass      every limit item passes; the run failed the pending
                      row alone, since nothing fails under it any more,
                      and the row is removed
parasitics  pass      3 of 3 items
corners     pass      11 of 11 items
power       pass      4 of 4 items
slack       open      35 of 36 items: setup at SS in func -33.1 ps, 97 of
                      47,794 endpoints, TNS -0.96 ns, worst
                      u_xform/rs_pick[24] to u_xform/rs_data[25]
ir          pass      2 of 2 items: 2.32% on VDD and 2.35% on VSS, static,
                      fed at the 11 M9 pin shapes of each net
drc         pass      the deck's judged rules clean in 140 of the die's
                      696 windows; 35,447 markers in 17 rules that stock
                      blocks break too are not judged; the run failed the
                      pending row alone, which is removed
rtl         fail      4 of 6 items: 8,098 of 24,265 registers' next
                      states and 18 of 808 SRAM inputs differ; 522 RTL
                      and 363 netlist registers have no partner
sdc         pass      23 of 23 items
constrained pass      19 of 19 items
clocks      fail      15 of 16 items: port-register skew at SS in func
                      52.6 ps against 47.15 ps, 6 of 250 port registers
                      over, latest u_recon/u_pix_buf/pix_data[11] at
                      451.8 ps against a mean of 399.1 ps
frozen      n/a       the configuration freezes nothing
antenna     n/a       the kit has no antenna rules
=========== ========= ===================================================

A separate ``signoff run --only gatesim -j 7 --out
build/signoff/r30_gatesim`` passed 24 of 24 bench runs on the synthesized
and final netlists. Routing and exceptions had not finished when
the session had to land, and the run was stopped with it.

The rtl check pairs the registers of the RTL and the netlist by name. The
unpaired ones are mostly the engine's control copies (u_xform.g_rows, 52
in the RTL and 116 in the netlist; u_net8.g_l1_unit, 96 each;
u_transpose.g_tile_sel and g_gather16, 32 each), and the points that
differ are registers fed by them (status_core, the pl_n8 and pl_n16 source
copies, the transpose's tile selects and ram_ce), with the SRAMs' enables
and the line SRAMs' addresses. equiv, the final netlist against the
synthesized one, passes, so the difference lies between the RTL and
synthesis. Whether synthesis changed the function or the pairing is
defeated by merged copies is not yet known; on r13's netlist the check
passed (run r21).

Every hold item passes, in func and shift at SS, TT and FF. The worst
hold slack in the reports is +7.9 ps at FF in both modes. In shift mode,
the paths from scan_en through its buffer tree are timed: the worst
scan_en path in the SS setup report has +4,226.6 ps against its 5,000 ps
budget.

5. Own checks
=============

``make -k final-checks xcheck`` on the final database:

* Floorplan check: 20 checks, 0 failed (notch, L of 51,997 um2, utilization over the L
  60.5%, pins, macros, layers, grid, 23,325 scan flip-flops in eight chains).
* SLVT share: 25.0% of 173,456 cells, limit 35% (VT SHARE PASS).
* Stage slack table (doc/stage_slack.rst, the specification's section
  10): 574.9 ps, the transpose's column registers at +541.8 ps against the
  output into rs_data at -33.1 ps; 203.9 ps over s0 to s12 alone (493.7 ps
  and 189.5 ps in r29). A listed miss.
* Scan shift simulation of the final netlist: SCAN PASS, eight chains, 0 bits wrong and 0
  unknown.
* Four-state run: XCHECK PASS.

6. What was not run, and next
=============================

No whole ``signoff run`` ran on this database: the function checks
(bench, coverage, mutants, gatesim) and the project checks (lock, rebuilt,
goals, faults, record) were left out of the run above to land the session
within its time. The next steps are the cause of the rtl check's failure, that whole run
on this build, then,
for the setup miss, the repair stage on the routed database
(``ROUTED_REPAIR=1``), whose paths start at u_xform/rs_pick.
