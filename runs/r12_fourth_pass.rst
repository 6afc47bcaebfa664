.. ===========================================================================
.. r12_fourth_pass.rst : fourth pass to GDS and the whole sign-off run
.. ===========================================================================

==========================================
Run r12: fourth pass to GDS, with sign-off
==========================================

1. Run
======

Commit 83603e2, ``make signoff NUM_CORES=11`` from a clean build folder,
with 40 GB of swap beside the machine's 47 GB and jemalloc. The whole run,
from synthesis to the end of the sign-off run and the own checks, took
2 h 43 min. It is the first pass with all of the following:

- the RTL fix that lets the sign-off rtl check pair every register
  (commit 51d2107);
- the coefficient buffer's head selects registered a cycle ahead, in
  copies of 32 or 20 loads (commit 1fc1a3c), since in run r10 413 of the
  2,557 failing setup endpoints at SS started at its output valid;
- the clock tree of run r11 (each SRAM clock pin on a buffer of its own,
  chain ends near the mean arrival, split leaves), with the buffers ahead
  of early port-register gates off (commit 83603e2), since they cost
  75 ps of setup and 5,300 hold buffers in r11;
- slew, capacitance and hold repaired again on global-route parasitics,
  before the only detailed route.

The log of the run was kept on the build machine only; the figures below
were read from it and from the sign-off run's reports while it stood.

2. Clock tree and repair
========================

The clock-tree hook's own lines gave:

- each SRAM clock pin on its own buffer, 5.8 to 24.1 um from the leaf that
  feeds it;
- the coefficient buffer's port registers 41.6 ps before the mean arrival
  at SS and the inter registers 15.0 ps after it, with no gate buffer
  (CTS_GATE_DELAY_MAX = 0);
- 13 scan ports buffered and 6 nets that carried a port's name renamed;
- four leaves split, whose sink slew estimates were 60.3 ps (the
  coefficient buffer's gated clock), 47.3, 48.0 and 47.5 ps.

Before repair, setup WNS was -538.5 ps and TNS -559.9 ns at SS, hold
-77.3 ps, on estimated parasitics. After repair: setup WNS -82.5 ps and
TNS -13.4 ns, hold +11.9 ps, with 4,792 hold buffers and 308 buffers for
setup. The hook took 1,733 s.

3. Routing
==========

The global route ended without overflow; its repair hook took 748 s. The
detailed router's first iteration, which is all that a pass runs, left
48,634 markers (48,488 in r10).

4. Sign-off
===========

The sign-off run of ``make signoff`` ended SIGNOFF FAIL only on the pending
rows of rtl, ir and clocks, which had nothing left under them, and on
record. With those rows removed, ``signoff run signoff/vp9_ipr.toml
--record`` was made again on the same database and ended::

    SIGNOFF OPEN vp9_ipr: 22 passed; open: size, routing, drc, lvs, slack, electrical

runs/signoff.csv holds its figures. The open checks and their figures
against r10 are given in the following table.

=========== ================================================ ==========================================
Check       r12                                              r10
=========== ================================================ ==========================================
slack       setup -91.5 ps at SS in func, 867 of 48,962      -195.9 ps, 2,557 endpoints; hold -32.4 ps
            endpoints, TNS -18.45 ns; hold +0.78 ps (met)
electrical  9 pins over the slew limit at SS and TT, 24 at   612, 19 and 29 pins
            FF; worst 324.9 ps against 320 ps at
            u_xform/u_transpose/_19307_/A1
size        151,480 logic cells after synthesis              150,973
drc         23 of 26 rule items fail                         21 of 24
lvs         2,088 shorts                                     2,104
routing     40 of 44 items fail                              38
=========== ================================================ ==========================================

The worst setup path runs from net8's stage-1 mode copy
u_xform/u_net8/g_s1_lane[3].s1_mode_copy[2] to its stage-2 operand
register s2_ops[1]. The rtl check passes: 52 of its 75,229 compare points
rest on 20,000 random cycles and are not proved. The ir and clocks checks
pass. Power is 93.5 mW at TT; cell area 25,068 um2, wire length 1.06 m.
The DRC items lie mostly in the transpose channel (x 55 to 95 um, y 250 to
272 um) and in corner spacing on M2 and M3.

5. Own checks
=============

=========================== ==========================================================
Check                       Result
=========================== ==========================================================
Floorplan check             20 of 20 items; utilization over the L 59.5%
SLVT share                  25.2% of 167,178 cells (limit 35%)
Stage slack, routed         spread 438.9 ps against 141 ps (listed miss)
Clock report                skew about 180 to 190 ps at SS over all registers
=========================== ==========================================================

The scan shift simulation and the four-state run ran in ``make signoff``;
their results were not read before the build machine was replaced, and are
taken from run r13, which repeats this run.
