.. ===========================================================================
.. README.rst : vp9_ipr run table
.. ===========================================================================

==============
vp9_ipr runs
==============

1. Run table
============

Each run that decided something is listed in the following table, with its
record. Timing is at the SS corner with 5% OCV, 28 ps of setup uncertainty
and ideal clocks before the clock tree; hold is at the FF corner. Overflow
is the placer's routing estimate. Cells include buffers, taps and scan
flip-flops. Figures that rest on the SRAM macros' typical-only Liberty are
estimates.

==== ======================== ========== ========== ============ ======== ============ ========== ========== =======
Run  Stage reached            WNS (ps)   TNS (ns)   Hold (ps)    Overflow Area (um2)   Cells      DRC        Record
==== ======================== ========== ========== ============ ======== ============ ========== ========== =======
r01  synthesis                --         --         --           --       21,214       175,243    --         r01
r02  detailed placement       -955       -1,473     -14.4        19.3%    23,869       see r02    --         r02
r03  detailed placement       -867       -1,296     -14.1        16.4%    22,341       157,891    --         r03
r04  detailed placement       -1,179     -2,011     -5.8         17.7%    23,821       168,581    --         r04
r05  global route (2)         -1,210     -2,465     +10.0 (1)    0        24,723       164,241    --         r05
r06  detailed route (3)       --         --         --           --       --           --         --         r06
r07  GDS, sign-off (4)        -1,454     -3,333     -9.9         0        24,813       165,288    58,300     r07
r08  detailed placement       -631       -824       -3.6         --       see r08      165,299    --         r08
r09  GDS, sign-off (5)        -201       -128       -5.7         0        24,799       164,940    48,238     r09
r10  GDS, sign-off (6)        -196       -135       -6.6         0        24,799       164,940    48,488     r10
r11  global route (7)         -294       -412       -19.3        0        see r11      see r11    --         r11
r12  GDS, sign-off (8)        -92        -18        +0.8         0        25,068       167,178    48,634     r12
r13  GDS, sign-off (9)        -92        -18        +0.8         0        25,068       167,178    48,634     r13
r14  global route (10)        -80        -6         --           --       --           --         --         r14
r15  global route (10)        --         --         --           --       --           --         --         r14
r16  detailed placement (11)  -537       --         --           --       27,572 (12)  162,242    --         r16
r17  global route (10)        --         --         --           --       --           --         --         r14
r18a global route (13)        -86        -32        +11.1        6 tiles  --           --         --         r18
r18b global route (13)        -81        -6         +11.1        8 tiles  --           --         --         r18
r18c global route (13)        -471       -372       +11.1        6 tiles  --           --         --         r18
r19  GDS, sign-off (14)       -60        -1.1       -2.5         13       25,132       167,889    47,860     r19
r20  GDS, sign-off (15)       -60        -1.0       -6.7         13       25,132       167,889    47,860     r20
r21  GDS, sign-off (16)       -59        -1.1       -8.7         13       25,132       167,889    0          r21
r22  detailed placement (17)  -552       -593       -8.7         --       27,986 (12)  166,904    --         r22
r23  detailed placement (18)  -432       -372       -5.9         --       --           --         --         r23
r24  global route (19)        -37        -0.4       +14.6        0        --           --         --         r24
r25  detailed route (20)      --         --         --           0        --           --         16 (20)    r25
r26  detailed route (21)      -30        -0.5       +14.7        0        --           --         11 (21)    r26
r27  detailed placement (22)  -374       -305       -1.0         --       28,315 (22)  171,021    --         r27
r28  clock tree (23)          -58        -13.4      +13.5        --       --           --         --         r27
r29  detailed route (24)      -49        -2.2       +14.4        0        --           --         0 (24)     r29
r30  GDS, sign-off (25)       -33        -0.96      +7.9         0        --           173,456    0 (25)     r30
r31  global route (26)        -29        -3.1       --           --       28,565 (26)  175,923    --         r31
r32  global route (27)        -10        -0.06      +13.3        0        28,654 (27)  176,641    --         r32
r33  GDS, sign-off (28)       +3         0          +5.1         0        28,638 (28)  176,442    0          r33
r34  global route (29)        -43        -0.53      +14.7        0        28,726 (29)  177,093    --         r34
r35  GDS, part sign-off (30)  -24        -0.07      +0.8         0        28,726 (30)  177,093    0          r35
r36  detailed route (31)      -6         -0.05      +12.0        0        28,819 (31)  177,873    0          r36
==== ======================== ========== ========== ============ ======== ============ ========== ========== =======

(1) Hold after repair at every endpoint but the SI pins of the scan chains,
which miss by up to 107 ps at 10,601 endpoints (r05). From r05 on, timing is
with the clock tree propagated, the overflow is the global router's, and the
area and cells are standard cells without taps after the hold repair.

(2) Detailed routing was started and stopped at half of its first iteration
(23,262 markers, 41.8 GB), before the machine's memory ran out.

(3) Three attempts at detailed routing of the r05 database, to measure its
memory; none finished the first iteration.

(4) Timing from the whole sign-off run, with extracted parasitics and no
setup repair; hold at FF misses at 9 endpoints. DRC is the detailed
router's marker count after its one iteration; the DRC deck found 20 rules
broken. The final netlist differs from synthesis at 98 registers (r07).

(5) Timing from the whole sign-off run, with extracted parasitics, after
setup repair at the clock tree (-124 ps on estimated parasitics there);
setup at TT and FF is met. Hold at SS misses by 30.2 ps at 2 endpoints. The
final netlist differs from synthesis at four functional nets joined to
scan_out ports (r09); r09b measured gatesim, power and IR drop on a copy
with those nets renamed, and r09c the repair stage on the routed database
up to its global route.

(6) The placement and tree of r09 with the scan-port fault fixed; timing
from the whole sign-off run, extracted. Hold at SS misses by 32.4 ps at 3
endpoints. The repair stage on the routed database stopped in its detailed
route (DRT-1231), so the finishing stage took the routed database
unrepaired. The final netlist passes structure, equiv and gatesim.

(7) Commit f36b8ca, RTL of r10: clock tree with SRAM clock buffers, gate
buffers for early port registers, chain ends near the mean and split
leaves; after the tree's repair -199.0 ps and -282.8 ns with 5,300 hold
buffers (r10: -124.0 ps, 255). Timing at global route is before the new
repair there; the run stopped inside that repair when the machine was shut
down.

(8) Commit 83603e2: the rtl fix, the registered head selects and the
clock tree of r11 with the gate buffers off, and repair at global route.
Timing from the whole sign-off run with --record; rtl, ir and clocks pass.

(9) Commit c637711, the flow and RTL of r12, from an empty build folder on
a new build machine: every figure repeats r12's. The record also holds the
setup groups after the tree's repair.

(10) Trials on the tree of r13, global route and its repair only: r14 with
a 30% slew margin and setup repair (WNS and TNS after that repair), r15
with the margin alone, r17 with a fanout limit of 40 for the slew repair.
All three stopped on congestion in an incremental global route of the
repair (GRT-0232).

(11) A trial RTL, not committed, with net8's and net16's stage-2 controls
decoded in stage 1; placement with four threads, timed before repair.

(12) Cell area and cells after synthesis, as the flow counts them.

(13) Trials on the tree of r13, global route and its repair only, with the
router's allow-congestion setting kept on through the repair: r18a with a
30% slew margin, r18b with that margin and setup repair, r18c with a
fanout limit of 40. Figures after the repair, before a whole route again;
overflow is the count of tiles over capacity.

(14) Commit ed975b0: the tree of r13 with the repair at global route of
trial r18b and a final whole route, which left 13 tracks of overflow in
four tiles. Timing from the whole sign-off run, extracted; hold misses at
SS at one endpoint, and the port-register skew fails clocks, both from
four clock buffers that the repair had swapped to SLVT.

(15) Commit b9b5fad: the routed database of r19 with the clock trees'
buffers set back to LVT (flow/clock_vt.tcl), then finish, GDS and the
whole sign-off run with --record. Hold misses at FF at two scan-in
endpoints.

(16) r19's global route routed in detail with no iteration limit: nine
iterations, 2 h 55 min, no marker left; then the clock trees set back to
LVT, finish, GDS and the whole sign-off run (no --record) in a checkout of
commit 8840983. DRC is the router's count; the deck still finds two rule
items in the supply's via stacks. Routing and LVS pass.

(17) Commit ab473e2, the RTL revision (lossless frames, INTER_FRAME,
transpose tile-select registers, the 4x4 residual path), placed from a
clean checkout on three cores, timed before repair with ideal clocks.

(18) Commit dc61292, the frame compare and the coefficient acceptance of
r22 reworked, placed and timed as r22.

(19) The placement of r23 through the clock tree and its repair with the
trees dont-touch, and the global route with its repair after the first
route's 30 rip-up rounds (a first try with three stopped on 6 tracks of
overflow, GRT-0116). Timing on global-route parasitics.

(20) r24's global route routed in detail with no iteration limit, stopped
after 4 h 49 min in iteration 9 with the router's 16 markers of iteration
8 left, so that the session could land; no routed database was written.
The same record gives the platform deck's check of the seven-row supply
grid on a floorplan, and the hand-off views built on r21's database.

(21) Commit dca1362, the RTL of r24 with a 10 um cell keep-out in front
of each transpose SRAM's pin edge, from an empty build folder. Timing is
after the repair at global route; DRC is the router's markers after its
last iteration, 11 after iteration 9, when the run was stopped 3 h 31 min into the
detailed route so that the session could land; no routed database was
written.

(22) Commit a9e5a3e, the transform engine's stages rebalanced, placed on
three cores on the floorplan of 911eaca and timed before repair with ideal
clocks. Area and cells are the floorplan step's count of the synthesized
netlist (28,003 um2 and 164,919 cells for 04cc460). The engine's stage
spread is 393.4 ps.
(23) The rebalanced engine (commit dad7607, RTL of a9e5a3e) through the
clock tree and its repair on ten threads; timing after that repair on
placement parasitics. The engine's stage spread there is 245.2 ps, against
380.2 ps for r26 at the same stage (record r27, section 7).

(24) The rebalanced engine with density screens over the transpose channel
in global placement and the core grid's M5 straps at 10.8 um (commits
aeee14e and 3f25b1d). Timing after the repair at global route. The
detailed router converged with no marker after iteration 7 (2 h 57 min at
12 threads); DRC is the router's count, not sign-off's deck, which did not
run.

(25) Commit f7183a4 from an empty build folder with ``make signoff``: the
RTL revised at the ports (commit 1bd2aab), the channel screens, the M5
pitch of r29, shift-mode timing of scan_en, and the clock tree joined to
the supply. Timing from ``signoff run --only layout,decks,timing,logic`` on
the final database, extracted; hold is the worst over func and shift at
SS, TT and FF (+7.9 ps at FF in both modes). DRC is the router's count after
iteration 8; sign-off's drc is in the record.

(26) Commit 8828a7d from an empty build folder, stopped in the global
route's hold repair. Timing is the global route's after its slew and
setup repair (hold not yet repaired); the area is the synthesis figure.

(27) Commit ace3e85 from an empty build folder with ``make global-route``,
stopped there to land. Timing is the global route's after its hold repair,
on global-route parasitics; area and cells are the synthesis figures.

(28) Commit b7306aa, the revision with the inter buffer's change for
frames that put no block at the adder, from an empty build folder with
``make global-route`` and then ``make signoff``. Timing from the whole
sign-off run's reports, extracted; electrical fails slew at 10 pins by up
to 4.7 ps. DRC is the detailed router's marker count. Area and cells are
the synthesis figures.

(29) Commit b70818c, the inter buffer's queue of closes, from an empty
build folder with ``make global-route`` on a slower machine, not routed
further. Timing is the global route's after its hold repair, on
global-route parasitics; area and cells are the synthesis figures.

(30) The RTL of commit b70818c with delay buffers ahead of early
port-register clock gates and Vt swaps after detailed route (commits
fe6e7fe to 3f8ed75), from an empty build folder through GDS. Timing from
``signoff run --only slack,clocks,electrical`` on the final database;
the other sign-off checks were not run. DRC is the detailed router's
marker count. Area and cells are the synthesis figures.

(31) The RTL of commit b6f98a9 (the inter buffer's alias mend) with the
flow of commit e19fd94, useful skew at global route included, from an
empty build folder through detailed route. Timing is the global route's
after its hold repair, on global-route parasitics; DRC is the detailed
router's marker count; area and cells are the synthesis figures.


2. Records
==========

The records are kept beside this table, one file a run:

- r01_first_synthesis.rst: first synthesis, cells by unit, the LANES decision
- r02_first_placement.rst: first placement at 943 ps, worst path, diagnosis
- r03_landed_placement.rst: clean-checkout run of the landed RTL
- r04_freeze_placement.rst: retimed engine at RTL freeze, through placement
- r05_clock_route.rst: clock tree, hold repair and routing of the r04 netlist
- r06_route_memory.rst: detailed-route memory of the r05 database
- r07_first_pass.rst: first pass to GDS and the whole sign-off run
- r08_engine_copies.rst: engine control copies, synthesis to placement
- r09_second_pass.rst: second pass to GDS and the whole sign-off run, with
  the probes r09b and r09c
- r10_third_pass.rst: third pass to GDS with the scan-port fault fixed, the
  repair stage's first detailed route, the whole sign-off run with
  --record, and the grid and port-arrival probes
- r11_clock_trial.rst: clock tree changes for the clocks and electrical
  misses, through global route; the cost of the clock gate buffers
- r12_fourth_pass.rst: fourth pass to GDS and the whole sign-off run
- r13_repeat_pass.rst: the fourth pass repeated from an empty build folder,
  and the setup groups after the tree's repair
- r14_grt_repair_trial.rst: runs r14, r15 and r17, the slew margin, setup
  repair and a fanout limit at global route
- r16_decode_trial.rst: stage-2 controls of net8 and net16 decoded in
  stage 1, through placement
- r18_grt_trials.rst: the cause of the global-route stops of r14, r15 and
  r17, and trials r18a to r18c of the repair at global route
- r19_fifth_pass.rst: fifth pass to GDS with the repair at global route,
  the whole sign-off run, and the clock buffers that the repair swapped
- r20_clock_vt.rst: the clock trees set back to LVT on r19's routed
  database, and the whole sign-off run with --record
- r21_full_route.rst: detailed routing to convergence, markers by rule,
  layer and tile for each iteration, the time of a whole pass, and the
  sign-off run on the converged route
- r22_revision_place.rst: the RTL revision of ab473e2, its function checks
  and its placement from a clean checkout
- r23_timing_place.rst: the two regressions of r22 reworked and placed
- r24_revision_tree.rst: the revised RTL through the clock tree, and the
  first global route's stop on overflow
- r25_revision_route.rst: the detailed route of the revised RTL, stopped
  unconverged, the grid probe and the hand-off views
- r26_keepout_pass.rst: whole pass with the transpose pin-edge keep-out,
  its detailed route and the channel's density
- r27_stage_balance.rst: the transform engine's stages rebalanced, the
  paths read, a trial and two commits, placed
- r29_channel_screens.rst: density screens over the transpose channel and
  the wider M5 pitch, through the detailed route
- r30_revision_pass.rst: the revision at the ports laid out from an empty
  build folder, the routed database's sign-off groups and own checks
- r30_timing_causes.rst: the causes of r30's port skew and setup misses,
  and the trials of the tree hook and the repairs on copies of its
  databases
- r31_inter_drop_trial.rst: the inter-drop revision through the tree and
  into global route, stopped for the flow fixes and the RTL forms of the
  rtl check
- r32_revision_route.rst: the inter-drop and register-form revision with
  the tree and repair fixes, from an empty build folder to global route
- r33_revision_route.rst: the whole revision with the inter buffer's
  change for frames that put no block at the adder, from an empty build
  folder through GDS and a whole sign-off run
- r34_revision_route.rst: the inter buffer's queue of closes, from an
  empty build folder to global route, with the rtl and gatesim checks on
  its placed database
- r35_gate_delay_route.rst: the causes of the setup, hold and
  port-register skew misses of the sign-off run of commit cf3f25d, and the
  same RTL with delay buffers ahead of early port-register gates and Vt
  swaps after route, from an empty build folder through GDS, with the
  slack, clocks and electrical checks of sign-off
- r36_inter_alias_route.rst: the inter buffer's alias mend with the flow
  of main and useful skew at global route, from an empty build folder
