.. ===========================================================================
.. r21_full_route.rst : run r21, detailed routing with no iteration limit
.. ===========================================================================

==============================================================
Run r21: detailed routing of r19's global route to convergence
==============================================================

1. Run
======

The global-route database of run r19 (commit ed975b0, r13's netlist and
tree, 5_1_grt.odb) was routed by the flow's detailed-route step with no
iteration limit, in a work folder of its own::

    LD_PRELOAD=libjemalloc.so.2 make -f $FLOW_HOME/Makefile ... NUM_CORES=12 \
        DETAILED_ROUTE_END_ITERATION= \
        DETAILED_ROUTE_ARGS="-or_seed 17 -verbose 1 -drc_report_iter_step 1" do-5_2_route

It ran on cores 0 to 11 from the start of a session. Cores 12 to 14 held
bench runs, the mutant check and the placement of run r22 at the same time,
and took no core of the router. The router's first iteration repeated r19's
to the marker (47,860), so the runs are the same up to there.

The router converged at its ninth iteration with no marker left::

    [INFO DRT-0195] Start 8th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 26:35:33, elapsed time = 02:49:53, memory = 8483.54 (MB), peak = 46664.34 (MB)
    Elapsed time: 2:54:51[h:]min:sec. CPU time: user 96692.15 sys 2008.56 (940%). Peak memory: 47784284KB.

The iterations are given in the following table, with the router's own
marker count, elapsed time and CPU time. Memory is the largest of the
router's progress lines within the iteration (sampled at each tenth of its
workers); the peak of the whole step, 46,664 MB in the router's count and
47.8 GB for the process, was reached in iteration 1.

========= ================ ========= ========== ========== ============
Iteration Mode             Markers   Elapsed    CPU        Memory (MB)
========= ================ ========= ========== ========== ============
0         optimization     47,860    28:01      5:03:03    41,669
1         optimization     7,831     45:09      7:54:33    42,835
2         optimization     6,058     34:56      6:23:41    27,500
3         optimization     466       22:12      3:56:49    21,562
4         optimization     44        8:55       1:02:15    7,948
5         guides tiles     11        15:48      0:22:27    5,356
6         guides tiles     8         4:11       0:06:54    3,863
7         guides tiles     8         1:30       0:02:21    3,016
8         stubborn tiles   0         9:04       1:43:22    12,870
========= ================ ========= ========== ========== ============

The first iteration holds the memory of every worker of a batch, which is
why the step needs swap beside 47 GiB: the machine's used memory and swap
together reached 50.1 GB in iteration 1. From iteration 4 on, only the
regions with markers are routed, and iteration 5 ran on one or two cores
for most of its time.

2. Markers by rule, layer and place
===================================

scripts/drc_markers.py sorts a report of the router by rule and layer, by
what the marker touches, and by 10 um tile. The report of an iteration
lists at most 10,000 markers of each rule, so the first iteration's file
holds 34,550 of its 47,860, and its table below is from the router's log.
The markers of the first two iterations are given in the following table.

================= ======= ====== ====== ====== ====== ==== ====== ======
Rule, iteration   M1      M2     M3     M4     M5     M6   M7     Cuts
================= ======= ====== ====== ====== ====== ==== ====== ======
EOL keep-out, 0   --      15,324 1,222  1,509  348    46   12     --
Recheck, 0        49      7,679  5,431  1,391  265    30   4      --
Short, 0          --      2,696  798    680    517    80   32     172
Metal spacing, 0  255     936    2,812  945    498    109  29     --
End of line, 0    --      2,072  383    321    59     19   3      --
Cut spacing, 0    --      --     --     --     --     --   --     1,134
EOL keep-out, 1   --      2,490  316    430    111    7    8      --
Metal spacing, 1  115     163    1,173  233    70     29   6      --
Short, 1          --      290    245    146    25     2    1      8
Cut spacing, 1    --      --     --     --     --     --   --     358
================= ======= ====== ====== ====== ====== ==== ====== ======

After iteration 1, 945 of the 1,789 metal-spacing markers and 222 of the
709 shorts touch VDD or VSS, nearly all on M3 beside the supply's via
stacks. The grid joins the M2 rails to the M5 straps at every crossing, a
stack of V2 to V4 with M3 and M4 landings every 0.54 um along each strap,
and the straps stand 5.4 um apart, the platform's own pitch, so M3 loses
a track pair at each strap. The tiles with the most markers lie in the
transpose channel and at its SRAM pin edges in every iteration: x 60 to 80
um, y 250 to 270 um held 773 markers after iteration 1, 195 after
iteration 3, and 7 of the 8 left after iteration 7, on M4 and V4 beside
the pins, between the staging registers' clock nets and their data nets.

No fix was judged on a fresh first iteration in this run, since the route
converged as it stood. The classes that slow it are therefore known and
still open as a cost of time: the supply via stacks every 5.4 um, which a
wider strap pitch than the platform's or a connection on every other rail
would halve (the drop was 1.14% of the 3% allowed in r20), and the crowding
at the transpose pin edges.

3. Time of a whole pass
=======================

The stages of a pass on this machine, from the logs of runs r13, r19 and
this run at 11 or 12 threads, are given in the following table.

============================= ==========
Stage                         Time
============================= ==========
Synthesis                     6 to 7 min
Floorplan                     1 min
Placement and its repair      15 min
Clock tree and its repair     37 min
Global route and its repair   45 min
Detailed route                175 min
Fill, finish, GDS             10 min
Sign-off run                  55 min
Own checks                    10 min
Total                         about 355 min
============================= ==========

A ``make signoff`` from an empty build folder so takes about 5.9 hours,
inside the six that a session allows for a release run only if nothing
else runs and no stage is repeated. Detailed routing is half of it.

4. Sign-off of the converged route
==================================

The routed database was filled, its clock trees were set back to LVT by
the stage of commit b9b5fad (the four root buffers that r19's repair had
swapped), and finish and GDS followed, all as in r20. The whole
``signoff run`` (no --record) then ran in a checkout of commit 8840983,
the RTL and bench of that netlist, with the corrected limits copied in.
It ended::

    SIGNOFF FAIL vp9_ipr (not signed off): 22 passed; failed: equiv, routing, lvs; open: drc, slack, electrical

Routing and lvs fail only because their pending rows name misses that are
gone: both pass on the converged route. Equiv failed on a probe fault. The
build folder's synthesis netlist had been rewritten earlier in the session
from RTL that was being edited, and 233 registers differed from it, with
u_seq.u_status.error[3] unpartnered. Equiv is given in section 5 after the
netlist of 8840983 was synthesized again. The checks against r20 are
given in the following table.

=========== =============================================== ======================================
Check       r21 (converged route)                           r20 (first iteration only)
=========== =============================================== ======================================
routing     pass (6 of 7, the 7th the stale pending row)    39 of 43 items fail
lvs         pass (7 of 8, the 8th the stale pending row)    2,014 shorts
drc         2 rule items fail: M6.W.2 (249 in the sampled    21 of 24 rule items fail
            windows) and V7.M7.EN.1 (28)
slack       setup -58.8 ps at SS, 71 endpoints, TNS         -60.2 ps, 62 endpoints, -0.99 ns;
            -1.10 ns; hold -8.7 ps at FF (8 endpoints)       hold -6.7 ps at FF
            and -2.0 ps at TT, scan_in[6] to an SI pin
electrical  18 slew pins at SS and TT, 32 at FF, worst      13, 13 and 17, worst 328.5 ps
            355.1 ps at SS against 320 ps
clocks      pass                                            pass (port skew 43.3 ps)
power, ir   pass (93.6 mW at TT)                            pass (93.6 mW, 1.14%)
=========== =============================================== ======================================

Both DRC items lie in the supply's M5 to M8 via stacks. Where an M5 strap
crosses an M8 strap, the stack's arrays fill the whole 1.6 um of the M8
strap, so each M6 landing is 1.536 um tall against the 640 nm that M6.W.2
allows (at 60.78, 263.03 um: a VSS M6 box of 60.753 to 60.807 by 262.261
to 263.797 um), and the end cuts of V7 lack M7 enclosure on two opposite
sides (at 93.37, 251.45 um, the lower edge of a VDD M8 strap). The
platform's stock grid ends at M6 and has neither. A connection with fewer
rows, so that the landing stays under 640 nm, is the next grid change; it
needs a new pass from the floorplan.

5. Equivalence
==============

The netlist of commit 8840983 was synthesized again into the build folder.
It came out byte-identical to the one of runs r13 to r20 (SHA-256
5fc302f3...), and ``signoff run --only equiv,size`` then passed both
checks on r21's final netlist, so the equivalence failure of section 4 was
the probe's alone.

6. Own checks
=============

The own checks on this database: floorplan 20 of 20, SLVT 25.7% of
167,889 cells, SCAN PASS, XCHECK PASS, clock skew 194.0 ps at SS
(insertion 350.9 to 545.0 ps), and the stage spread 370.3 ps against 141
ps (a listed miss). The routed picture in runs/img/route.png is this run's.
