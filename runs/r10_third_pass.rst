.. ===========================================================================
.. r10_third_pass.rst : third pass to GDS, with the repair stage on the
.. routed database, and the whole sign-off run
.. ===========================================================================

=====================================================
r10 Third pass to GDS, with sign-off
=====================================================

1. Run
======

The run reused the build folder of r09 and started at the clock tree, the
first stage whose inputs changed: the clock-tree hook keeps a scan port's
net when it buffers the port and renames any net that carries a port's name
off that port (commits 0b46906 and 24a1d48), and the repair stage on the
routed database (commit 8026160) ran for the first time through its
detailed route. Synthesis, floorplan and placement are those of r09, whose
inputs are unchanged. Thirteen threads (NUM_CORES=13), 40 GB of swap beside
the machine's 47 GB.

``make signoff`` started on commit 844c031 and ran the clock tree, global
route and first detailed route. It was stopped as its repair stage began,
since that stage at commit 844c031 would have run under jemalloc, which a
trial of the stage on the routed database of r09 had shown to stop the
detailed router (section 6). The run went on from the routed and filled
database at commit a42d693 with ``make gds``. Its repair stage then stopped
in the detailed router on a pin with no access point (section 6), so the
finishing stage took the routed and filled database without repair, as in
r09: 5_route.odb was copied from 5_3_fillcell.odb by hand and ``make gds``
ran the finishing stage and the GDS. The rest are the steps of ``make
signoff``: ``signoff run signoff/vp9_ipr.toml --record`` and ``make -k
final-checks xcheck``. The stages and their times are given in the
following table.

================================ ============ =============
Stage                            Time         Peak memory
================================ ============ =============
Clock tree, reorder, repair      45 min 38 s  3.8 GB
Global route                     15 min 46 s  3.9 GB
Detailed route, iteration 0      1 h 17 min   47.0 GB
Repair stage (stopped)           about 30 min 36 GB
Finish report, GDS               13 min 44 s  5.9 GB
Sign-off run, whole              98 min 34 s  --
================================ ============ =============

2. Clock tree and repair
========================

The clock tree and its repair repeat r09 to the figure: the SRAM clock
pins on the same leaves, 19,563 SI pins moved by the reorder, twelve scan
ports buffered, setup WNS -685.6 ps before repair and -124.0 ps after it
(estimated parasitics), 3,365 hold endpoints repaired with 255 buffers to a
worst hold slack of +8.1 ps. The new step renamed the four nets that the
resizing step had named after scan_out ports and that the reorder had moved
off them::

    cts_post.tcl: 12 scan ports buffered
    cts_post.tcl: 4 nets named after a port renamed

3. Routing
==========

The global route ended without overflow, with the usage of r09 (M2 48.9%,
M3 53.1%, M4 28.1%, M5 23.1%). The detailed router's first iteration left
48,488 markers (48,238 in r09), again half of them the end-of-line keep-out
rule on M2 (15,768)::

    [INFO DRT-0199]   Number of violations = 48488.
    eolKeepOut           0  15768      0   1294      0   1252      0    285      0     92      0     46

The detailed router is not repeatable to the marker between r09 and r10,
which ran it from the same global route with the same seed and threads.

4. Sign-off
===========

``signoff run signoff/vp9_ipr.toml --out build/signoff/full --record``
ended::

    SIGNOFF FAIL vp9_ipr (not signed off): 15 passed; failed: gatesim, equiv, structure, power, record; open: size, rtl, routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The five failures are pending rows with nothing left under them: gatesim
(24 of 25 items, all bench runs on the final netlist), equiv (6 of 7),
structure (7 of 8) and power (4 of 5) pass every item but the one that
says ``nothing fails under the pending row ...: remove the row``, and
record failed on its own row after writing 19 figures to runs/signoff.csv.
Those five rows are removed. The checks and their figures against r09 are
given in the following table.

=========== ====== ============================================ =====================================
Check       Result r10                                          r09
=========== ====== ============================================ =====================================
structure   pass   all items (stale row)                        four nets on scan_out ports
equiv       pass   all items (stale row)                        5 registers, 2 SRAM inputs
gatesim     pass   24 bench runs (stale row)                    every run fails
power       pass   93.2 mW at TT, 30.0 mW in the SRAMs          not run (r09b: 93.2 mW)
rtl         open   18 registers, 72 undecided                   23 registers, 2 SRAM inputs, 71
slack       open   setup -195.9 ps SS (2,557 endpoints),        -200.7 ps, 2,469; hold -30.2 ps
                   hold -32.4 ps SS, -11.6 TT, -6.6 FF
electrical  open   slew 612 pins SS (364.5 ps), 19 TT, 29 FF    699, 15, 35
clocks      open   port skew 68.0 ps SS (132 over), 47.6 TT;    69 ps (131), 49.4 ps; 68 ps, 10
                   clock slew 85.3 ps TT at 17 pins
ir          open   5.39% VSS, 5.14% VDD                         not run (r09b: same)
drc         open   21 of 24 rule items, 1,050 violations        23 rules
lvs         open   2,104 shorts                                 2,063
routing     open   31,127 violations, 3,969 shorts, no open     30,732, 3,863
size        open   150,973 logic cells                          150,970
=========== ====== ============================================ =====================================

The setup slack is met at TT (+53.9 ps) and FF, and in shift at every
corner. Of the 2,557 failing endpoints at SS, most start at control
registers with wide fanout: net16's stage-11 type copies (818), the
coefficient buffer's s_valid (413), net8's s8_round and s8_neg (501) and
the predictor's block register (263). In rtl, t_size[1][0] and [1][1]
differ because synthesis widens the four-entry t_size array to two words of
four bits and names its flip-flops by them; the 16 registers without a
partner are taken to be merged by synthesis and are not yet traced.

5. Own checks on the routed database
====================================

``make -k final-checks xcheck`` at commit a42d693 gave the following
results.

========================= ============================================================
Check                     Result
========================= ============================================================
Floorplan check           stopped after 17 items: its clock trace allowed 16 cells, and
                          a gated register's clock passes 17 after the tree; at commit
                          aefe9d7 (trace of 64 cells) all 20 items pass on the same
                          database, the notch item reading every wire segment
SLVT share                25.6% of 164,940 cells (limit 35%)
Clock report              clk insertion 350.9 to 556.0 ps at SS, skew 205.1 ps
Stage slack, routed       spread 379.6 ps against 141 ps (listed miss)
Scan shift simulation     SCAN PASS: eight chains (112 and 7 x 3,442 flip-flops), no wrong
                          or unknown bit; it failed on the r09 netlist
Four-state run            XCHECK PASS
========================= ============================================================

The notch item of the floorplan check took each net's wire bounding box
until commit a42d693, which this OpenROAD's Tcl interface cannot read. It
now decodes each wire's path and judges each segment: on the routed r09
copy it found no wire in the notch, where a bounding box would have taken
72 nets that run round the notch; with one M4 wire added inside the notch
by script, it failed with ``1 found: wire of notch_probe``.


6. Repair stage on the routed database
======================================

A trial of the stage on the routed and filled database of r09 (eight
threads, jemalloc as in the Makefile of commit 844c031) repaired 53 nets for
slew and 111 hold endpoints with 216 new or resized cells, took the wires of
159 nets off, and then stopped in the detailed router as it read the
design::

    [INFO DRT-0150] Reading design.
    Signal 11 received
     2# odb::dbTechVia::getTopLayer() in /usr/local/bin/openroad.bin
     3# odb::dbWireDecoder::next() in /usr/local/bin/openroad.bin
     4# drt::io::Parser::updateNetRouting(drt::frNet*, odb::dbNet*) in /usr/local/bin/openroad.bin

The same steps without jemalloc, with every wire of the design decoded in
Tcl after each step (extraction, slew repair, hold repair, the removal of
wires, the incremental global route), decoded all 165,043 wires; and the
stage itself without jemalloc read the design and went on to pin access. A
detailed route of the unchanged routed database, with and without an
extraction before it, read the design too. So the stage runs with the
system's allocator (commit a42d693); the cause inside the tool is not
traced.

In r10 the stage, at commit a42d693, found setup WNS -195.9 ps and hold
-31.7 ps on its own extraction, repaired 46 nets for slew with 82 buffers
and 74 hold endpoints with 97 buffers (181 new or resized cells, the other
164,938 locked), and took the wires of 133 nets off. Its detailed router
read the design, ran pin access (11 min 23 s) and track assignment, and
stopped in its first iteration::

    [INFO DRT-0195] Start 0th optimization iteration.
    [ERROR DRT-1231] Pin u_xform/u_transpose/rd_word\[234\]$_DFFE_PP_/SI does not have access point

That flip-flop was none of the repaired cells; its net kept its wire. Two
trials on a copy of the routed and filled database of r10, six threads
each, took the stage further:

- commit ce0776c also took off the wires of the nets on every cell within
  1 um of a new or resized one: 4,404 cells, 8,415 nets;
- on top of that, the new and resized cells were legalized with a free
  site on each side (set_placement_padding on those cells), which moved
  them at most 7.2 um, as before.

Both read the design, ran pin access (about 25 minutes on six threads) and
stopped on the same pin with the same message. The pin's own wire and its
neighbours are thus not the cause; the routed database still holds the
first iteration's 48,488 markers, shorts among them, and the pin's access
points are taken to be blocked by other nets' wires there, which the pin
access of a fresh route does not see. Both changes are taken back, and the
stage is off by default (ROUTED_REPAIR=1 runs it): the finishing stage
takes the routed and filled database as it is, as in r09. Repair at global
route, before the only detailed route, is the next step.

7. Grid probe
=============

The static drop of r09 was worst at transpose SRAM 0 (5.39% on VSS) while
no standard cell dropped more than 2.2%, so the drop lies between the
macro's supply bars and the grid. On the placed database of r09, over each
transpose SRAM, six M5 straps of each supply cross the macro's M4 bars (366
V4 vias) and nine M6 straps of the core grid (54 V5 vias), but no via from
M6 or M7 up to M8 lies inside the macro's outline: the core grid's M5-to-M8 stacks stop at the macro's halo, and the
macro's current runs sideways on M6 (0.288 um wide) to its edges.

``make ir-probe`` (scripts/ir_probe.tcl) rebuilds the grid on a placed
database and solves it with a fixed power map: the SRAMs at their r09
workload power (7.0 and 8.0 mW), 63 mW over the standard cells by area,
sheet resistance from the platform's per-micron values. It is an estimate
for choosing the grid, not a sign-off figure. On the placed database of r09
it gave the following figures.

=============================================== ========== ==========
Grid                                            VSS        VDD
=============================================== ========== ==========
As built (flow/pdn.tcl of r09)                  5.29%      4.96%
Stacks from the SRAM grid's M5 straps to M8     0.84%      0.88%
=============================================== ========== ==========

The first row matches sign-off's 5.39% and 5.14% on r10 to 0.2 points. The
stacks (``add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078``)
are in commit 7890612. ``make place checks`` with that grid, from the
synthesized netlist of r09 in the working build folder, placed the design
at setup WNS -651.2 ps and TNS -848.5 ns (-631.2 ps and -823.5 ns with the
old grid), hold -7.3 ps, 57.0% over the L, stage spread 868.5 ps, and the
floorplan check and the early sign-off run passed. No run has yet taken the
new grid to sign-off.

8. Port arrival
===============

``make port-arrival`` (scripts/port_arrival.tcl) finds the port registers
by tracing the netlist from each port to the first flip-flops and prints
their clock arrival against the mean, by port, at the slow corner. On the
final database of r09 with its extracted parasitics it found the 246 port
registers of clk that sign-off counts, with a mean arrival of 461.0 ps:

============== ====== ========== ==========
Port           Count  Min (ps)   Max (ps)
============== ====== ========== ==========
coef_data      128    -42.4      -24.8
coef_cmd       2      -11.0      +32.5
inter_data     32     +39.9      +41.1
pix_data       32     +39.4      +47.6
pix_ready      27     +38.6      +45.6
scan_in        7      +38.9      +99.1
scan_out       7      -29.5      +12.6
============== ====== ========== ==========

On the final database of r10 the groups stand where they stood (mean
455.8 ps; coef_data -43.1 to -25.1 ps, pix_data +42.6 to +49.7 ps, scan_in
+40.8 to +98.7 ps). The coefficient registers, behind the coefficient buffer's clock gate on
the west edge, are clocked about 80 ps before the pixel and inter
registers, and each chain's head is its latest-clocked flip-flop, since the
reorder orders a chain from late to early clock arrival for hold. The
probe's own count of registers over 47 ps (9 in r09, 28 in r10) is below
sign-off's (131 and 132), whose arrivals differ; the groups and their order are the
finding. Delay on the coefficient registers' gated clock and chain heads
taken near the mean arrival are the next steps.
