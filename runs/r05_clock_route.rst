.. ===========================================================================
.. r05_clock_route.rst : clock tree, repair and routing of the r04 netlist
.. ===========================================================================

=================================================
r05 Clock tree, repair and routing of r04
=================================================

1. Run
======

The placed database of r04 (commit e5d7f83) through the clock tree, hold
repair and global route, with the flow of commits 4c2ff46 to the one that
records this run, ten to fourteen threads. Detailed routing was started and
stopped at half of its first iteration (section 5), so finish, GDS and a
whole sign-off run were not reached. Four attempts at the clock-tree stage
were stopped before the one that went on; each is given below with what it
showed.

2. Clock tree
=============

The tree builder split clk into a root tree of 376 sinks (the clock gates)
and a register tree of 14,302 flip-flops under 473 leaf buffers, path depth
5 to 6, in LVT buffers with clock wires on M5. cfg_clk has 119 sinks. The
SRAM clock pins were then joined to the nearest leaf of the ungated tree::

    cts_post.tcl: u_recon/u_recon/u_line_ram_chroma/u_ram clk on clknet_leaf_254_clk_regs, 5.0 um from its buffer
    cts_post.tcl: u_recon/u_recon/u_line_ram_luma/u_ram clk on clknet_leaf_275_clk_regs, 12.2 um from its buffer
    cts_post.tcl: u_xform/u_transpose/u_transpose_ram0/u_ram clk on clknet_leaf_152_clk_regs, 25.4 um from its buffer
    cts_post.tcl: u_xform/u_transpose/u_transpose_ram1/u_ram clk on clknet_leaf_39_clk, 22.8 um from its buffer

After the tree, ``scripts/clock_report.tcl`` (placement parasitics, SS)
gave the following latencies.

========== ============== ============== ==========
Clock      Min latency    Max latency    Skew
========== ============== ============== ==========
clk        452.0 ps       663.9 ps       211.9 ps
cfg_clk    99.3 ps        134.4 ps       35.1 ps
========== ============== ============== ==========

The clk figures include the branches behind the 376 clock gates. The SLVT
share after the tree was 24.2% of 164,241 cells (``scripts/vt_share.tcl``,
seen to fail at 48.5% on a copy with 40,001 RVT cells swapped to SLVT).

The first attempt had joined both transpose SRAMs to the nearest leaf of
any tree, which was behind a transpose staging clock gate; the hook now
traces each candidate back to the clk port through buffers only.

Before repair, with the SDC read again and the tree propagated, the clk
tree's latency reached 557 ps at the flip-flops and 285 ps at the clock
gates, so the setup skew to a gate's enable was 301 ps::

    Clock clk
      557.4 source latency u_coef_buf/t_count[0]$_SDFF_PP0_/CLK ^
     -284.7 target latency u_coef_buf/u_icg_skid/u_icg/CLK ^
    wns max -1210.4
    tns max -2464870.0

3. Repair
=========

The figures of the repair attempts are given in the following table.

=========================================== ============= ============= ===============
Attempt                                     Setup WNS     Setup TNS     Hold
=========================================== ============= ============= ===============
Before repair (flow SDC, scan_en free)      -1,210 ps     -2,465 ns     -107 ps
Setup, worst tenth of endpoints, 23 min     -390.6 ps     -1,035 ns     --
Hold on the flow SDC, stopped after 8 min   --            --            -93.6 ps, 10,494 endpoints at first
=========================================== ============= ============= ===============

Setup repair resized 2,291 cells (1,986 of them Vt swaps), inserted 128
buffers and cloned 38 gates, and gained nothing after the first 300
iterations (WNS -392 ps), while the worst paths moved between stage 1 of
both networks and the net16 cross stage. With scan_en free, the scan
paths between chain stages missed hold at 10,494 endpoints, because the
clock skew between neighbouring flip-flops exceeds a bare QN to SI wire, and
their repair went at about 1 ns of TNS a minute. Both were stopped to keep
the pass within the session.

On the func constraints, with scan_en held at 0, the count was the same
(10,601 endpoints, -107 ps): the SI pins' hold checks in the scan
flip-flop's Liberty do not depend on SE, so case analysis does not remove
them, and sign-off will see them in both modes. The attempt that went on
leaves the SI pins out of hold repair (a flow-only exception, not in the
sign-off constraints), repairs hold on every other endpoint, and has setup
repair switched off. The scan-path hold misses stay open; a batch insertion
of delay cells on the SI nets after the tree is the planned fix.

The attempt that went on found 1,943 hold violations outside the SI pins
(-93.7 ps, -21.9 ns), mostly on inter-sample and left-column registers, and
inserted 2,918 hold buffers; hold ended at +10.0 ps, the margin. Setup was
left at the placed figure, -1,210 ps with the tree propagated. The stage
took 12 minutes.

The design-rule report after the tree lists 24,138 slew, capacitance and
fanout violators, nearly all SE pins: the scan enable tree built before
placement has leaves of 128 SE pins spread over the engine, and the 376
clock-gate SE pins hang on the port's buffer (5.4 ns of slew), because the
func constraints hold scan_en constant and the resizing step then leaves its
nets alone. Now that global placement runs without its timing-driven mode,
which had removed those buffers, the resizing step can take the flow SDC
with scan_en free and repair them; that is the planned fix, with the clock
gates' SE pins added to the tree.

4. Global route
===============

Global routing of 164,571 nets ended without overflow after three rip-up
rounds, in 3 minutes 44 seconds (pin access before it took about ten). The
tool's congestion report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1143672        482286           42.17%             0 /  0 /  0
    M3             1631357        805213           49.36%             0 /  0 /  0
    M4             1250236        269398           21.55%             0 /  0 /  0
    M5             1269983        207127           16.31%             0 /  0 /  0
    M6              851281         56752            6.67%             0 /  0 /  0
    M7              977858         13566            1.39%             0 /  0 /  0
    Total          7124387       1834342           25.75%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1358005 um

The placer's estimate of 17.7% overflowed tiles (r04) did not show in the
router. M6 and M7 are lightly used.

5. Detailed route
=================

Detailed routing ran with fourteen threads. Its own pin access took 12
minutes, and the first iteration then went as follows::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:04:21, memory = 22990.34 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:07:17, memory = 34490.35 (MB).
        Completing 30% with 11968 violations.
        elapsed time = 00:11:34, memory = 37832.39 (MB).
        Completing 40% with 11968 violations.
        elapsed time = 00:21:54, memory = 39367.16 (MB).
        Completing 50% with 23262 violations.
        elapsed time = 00:25:48, memory = 41754.18 (MB).

The run was stopped at half of the first iteration, with 44 of the
machine's 47 GB in use, before the memory ran out. At that rate the first
iteration alone would have needed more memory than the machine has and
about an hour. The next pass runs detailed routing with fewer threads and
measures whether the memory follows the thread count or the design.

6. Not checked
==============

Detailed routing, finish, GDS, extraction, the routed own checks (floorplan
check on the final database, stage slack on extracted parasitics, scan shift
simulation of the final netlist) and a whole ``signoff run`` were not
reached. The clock figures above rest on placement parasitics. The SRAM
timing rests on typical-only Liberty and is an estimate.

