# vp9_ipr

vp9_ipr is the VP9 intra prediction and reconstruction block of a video
decoder core: profile 0 (8-bit 4:2:0), sized for 3840x2160 at 120 frames/s.
It takes dequantized coefficients and block commands from the entropy
decoder, predicts intra blocks itself, takes inter predictions from motion
compensation, adds the residual and streams pixels to the loop filter. It is
built as one flat ASAP7 level, an L-shaped block with four SRAM macros, for
943 ps (1.06 GHz) at the SS corner.

![routed vp9_ipr, signal wiring over the L](runs/img/route.png)

The picture (run r07, written by scripts/layout_image.tcl with WIRES=1)
shows the routed block: the transpose SRAMs on the north edge of the west
arm with their channel between them, the line SRAMs on the south edge, and
the notch empty. The placement density of run r04 is in runs/img/place.png.

The block is **not signed off**. The full design has been taken to GDS once
(run r07: `make signoff` on a clean checkout of commit 8b5b0b7, the RTL of
the freeze, restarted twice from the stage that had stopped), and a whole
`signoff run` was made on it in both modes. Fifteen checks passed and
twelve are open, most of them from two causes: the chain reorder took the
functional loads of five flip-flops, so the final netlist differs from
synthesis, and detailed routing ran one iteration, which leaves shorts and
spacing faults. The routing, goals, faults, levels and record checks of
that run had not reported when this was written. After that pass, the
transform engine's control registers were copied per lane group for the
worst setup paths (commit 1773257, run r08), which has been taken through
placement only. What is open is listed below and in signoff/pending.

## Targets and measured results

The targets of the specification against the measured figures are given in
the following table. Bench figures come from `signoff run --only
lock,design,bench` on commit 1773257. Runs are recorded in runs/ (r07: the
first pass to GDS with the whole sign-off run; r08: placement of the
current RTL). SRAM timing rests on typical-only Liberty and is an estimate.

| Target | Goal | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | 943 ps, WNS >= 0 | -631 ps placed with the engine's control copies (TNS -824 ns); -1,454 ps routed on the RTL of the freeze, extracted, without setup repair | r08, r07 | open |
| Hold at FF and SS, 8 ps uncertainty | >= 0 | -23 ps at 4 to 9 endpoints (scan_in ports and two SI pins), every other endpoint met | r07 | open |
| Config clock | 10 ns | cfg_clk setup slack +4.58 ns at SS after routing, extracted | r07 | met |
| Port budgets (490, 360, 425 ps, 5 ns) | in the SDC, from the mean clock arrival | sdc and constrained pass in func and shift | r07 | met |
| 4x4 latency | <= 16 cycles | 16 | bench, 1773257 | met |
| Reconstruction loop | <= 4 cycles | 4 | bench, 1773257 | met |
| 32x32 block | 256 cycles | 256 | bench, 1773257 | met |
| Dependent 4x4 interval | 8 cycles | 8 | bench, 1773257 | met |
| Stage balance of the engine | spread <= 141 ps | 838 ps at placement before repair | r08 | open |
| Cells | about 50,000, ceiling 100,000 | 165,299 at LANES = 8 | r08 | open |
| SLVT share | <= 35% of cells | 24.2% of 165,288 cells, final database | r07 | met |
| Outline | L, notch 40% x 50% in the north-east, nothing in it | 236.4 x 280.8 um box, L of 51,997 um2, notch empty | r07 | met |
| Utilization | 54% at start | 53.8% at synthesis, 57.3% placed, over the L | r07 | met |
| Edges | coef, cfg, clocks west; inter on the notch; pix south | floorplan check passes | r07 | met |
| Layers | signals to M7, M8 and M9 for power | floorplan check passes | r07 | met |
| Macro area | >= 5,900 um2 | 5,921 um2 | r07 | met |
| Global route | no overflow | none, 25.5% of tracks | r07 | met |
| Detailed route, DRC, LVS | clean | 58,300 router markers after one iteration, 20 DRC rules broken, 2,997 LVS shorts | r07 | open |
| Final netlist | equal to synthesis and RTL | 98 registers differ (chain reorder fault, fixed in the flow, not rerun) | r07 | open |
| Static IR drop | <= 3% a rail | not measured on the workload; the flow's vectorless estimate gave 14.0% on VDD | r07 | open |
| Sign-off | SIGNOFF PASS | whole run of r07: lock, design, bench, coverage, mutants, crossings, placement, macros, grid, antenna, corners, parasitics, sdc, constrained and exceptions pass; size, structure, gatesim, equiv, rtl, power, ir, drc, lvs, electrical, slack and clocks open | r07 | open |

## What is closed and what is open

Closed: the specification and interface (doc/), the design review table
with 24 findings, the bit-exact reference model and its 15 generated test
cases, the full RTL at LANES = 8, the top-level testbench (twelve runs, all
passing, with every bench goal met), line and branch coverage (99.9% and
99.7%), the mutant check (passing its bars; the four survivors are
described in section 18.5 of the specification), the four-state run in
Icarus Verilog, constraints for func and shift, the scan shift simulation,
and the flow from synthesis to GDS with the L-shaped outline, macro and pin
plan, power grid, scan swap, eight stitched chains reordered by clock
arrival, a scan enable tree by location, and hold repair at every endpoint.

Open, each listed in signoff/pending:

- The transform engine is 130,214 cells, about five times its estimate, and
  puts the block at 3.3 times the planned size and over the 100,000-cell
  ceiling (r08). Its rotations select among constant sets and both networks
  are built in full.
- Setup misses 943 ps. The placed target (WNS no worse than -47 ps) has
  been missed by three RTL attempts: the reworked engine of r03 (-867 ps), the
  retimed engine of r04 (-1,179 ps with the 4x4 admission fix) and the
  engine's control copies of r08 (-631 ps, the best). It stays open with
  that figure. What limits it now is the coefficient buffer's output valid
  register, which selects the 128 data bits of a beat behind four buffers
  on the way into stage 1, and control copies of about 64 loads in the RTL
  that still map to 130 to 150 gate pins. On the RTL of the freeze, routed
  and extracted without setup repair, the WNS is -1,454 ps (r07). The
  stage-balance target (838 ps against 141 ps, r08) is open for the same
  paths.
- The final netlist of r07 differs from synthesis at 98 registers: the
  chain reorder moved a functional inverter at the last flip-flops of five
  chains. The reorder is fixed (commit 1496156) but not yet rerun, so the
  bench on the final netlist, power and IR drop are not yet measured.
- Detailed routing runs one iteration (75 minutes, 47.8 GB) and leaves
  58,300 markers, which show as 20 broken DRC rules and 2,997 LVS shorts
  (r07). The next iterations rip up every net again and went at a third of
  the first one's pace.
- 809 pins exceed the slew limit after routing and seven scan ports have no
  port buffer (r07).
- After a core reset, a frame whose first inter beat was taken before the
  reset while its frame start was not waits for inter beats (R22, reverse
  skew).

## Layout of the repository

| Folder         | Contents                                                         |
|----------------|------------------------------------------------------------------|
| doc/           | specification, interface, design review (reStructuredText)      |
| rtl/           | SystemVerilog RTL, one module per file                           |
| tb/            | top-level testbench, unit benches, SRAM simulation models        |
| model/         | bit-exact reference model (Python)                               |
| tests/cases/   | test cases written by the model, with their generator            |
| tests/xcheck/  | four-state simulation in Icarus Verilog                          |
| tests/scan/    | scan chain trace and shift simulation of a netlist               |
| constraints/   | SDC by mode (func, shift), arranged by clock and interface       |
| flow/          | OpenROAD-flow-scripts configuration and Tcl hooks                |
| scripts/       | own checks: floorplan and scan targets, stage slack table        |
| signoff/       | sign-off configuration, locked limits, pending items             |
| runs/          | run table, run records and layout pictures                       |

## Tools

The project needs these tools on the PATH, as installed on the build
machine: `signoff` (the sign-off command; only its SIGNOFF PASS signs the
block off), OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with
its ASAP7 platform, Yosys with read_slang, Verilator 5, Icarus Verilog 13,
Python 3 with NumPy, GNU make. `make signoff` also needs Debian's
libjemalloc2, under which the detailed router hands back the memory of each
batch of workers, and about 40 GB of swap beside 47 GB of memory: the router
peaked at 47.8 GB in run r07.

## Use

Make `build/` a link to a folder outside the checkout first, for example
`mkdir -p /var/cache/vp9_ipr/build && ln -s /var/cache/vp9_ipr/build build`.

| Command             | What it does                                                  |
|---------------------|---------------------------------------------------------------|
| `make ci`           | the test command (below)                                      |
| `make model-test`   | reference model self-test and the test-case staleness check   |
| `make function`     | `signoff run --only lock,design,bench`, then the mutant check |
| `make xcheck`       | four-state simulation in Icarus Verilog                       |
| `make place`        | synthesis, floorplan, global and detailed placement           |
| `make checks`       | floorplan check, early sign-off, placed timing, stage slacks  |
| `make gds`          | clock tree, global and detailed route, finish and GDS         |
| `make scan-sim`     | scan shift simulation of the final netlist (or `NETLIST=...`) |
| `make signoff`      | everything to GDS, `signoff run` whole, then the own checks   |

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the model self-test, `signoff run --only lock,design,bench`, the
mutant check, the four-state run, and the flow through detailed placement
with the floorplan check, the early sign-off run, placed timing and the
stage slack table. On this design it takes well over the 20 minutes aimed
at, about an hour and a quarter on eight cores, most of it in synthesis and
placement of some 170,000 cells; it shrinks with the transform engine.
