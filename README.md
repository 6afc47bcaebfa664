# vp9_ipr

vp9_ipr is the VP9 intra prediction and reconstruction block of a video
decoder core: profile 0 (8-bit 4:2:0), sized for 3840x2160 at 120 frames/s.
It takes dequantized coefficients and block commands from the entropy
decoder, predicts intra blocks itself, takes inter predictions from motion
compensation, adds the residual and streams pixels to the loop filter. It is
built as one flat ASAP7 level, an L-shaped block with four SRAM macros, for
943 ps (1.06 GHz) at the SS corner.

![placed vp9_ipr, cell density over the L](runs/img/place.png)

The picture (run r04, written by scripts/layout_image.tcl) shows the placed
block's cell density: the transpose SRAMs on the north edge of the west arm
with their channel between them, the line SRAMs on the south edge, and the
notch empty.

The block is **not signed off**. The RTL is frozen (section 1 of the
specification), and the full design has been taken through placement, the
clock tree, hold repair and global routing on the flow in this repository.
Detailed routing, GDS and a whole `signoff run` are still to be made; what
is open is listed below and in signoff/pending.

## Targets and measured results

The targets of the specification against the measured figures are given in
the following table. Bench figures come from `signoff run --only
lock,design,bench` on commit e5d7f83 and again on 4147dd6, whose engine is
proven equivalent. Runs are recorded in runs/ (r04: synthesis and placement
of the frozen RTL; r05: clock tree, repair and global routing of the same
netlist). SRAM
timing rests on typical-only Liberty and is an estimate.

| Target | Goal | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | 943 ps, WNS >= 0 | -1,210 ps after the tree without setup repair; a repair attempt reached -390.6 ps (TNS -1,035 ns) | r05 | open |
| Hold at FF, 8 ps uncertainty | >= 0 | +10.0 ps after repair (2,918 buffers), except the SI pins of the scan chains: -107 ps at 10,601 endpoints, not repaired | r05 | open |
| Config clock | 10 ns | cfg_clk paths +4.6 ns at placement | r04 | met at placement |
| Port budgets (490, 360, 425 ps, 5 ns) | in the SDC, from the mean clock arrival | early sign-off sdc and constrained pass in func and shift | CI early run | met |
| 4x4 latency | <= 16 cycles | 16 | bench, e5d7f83 | met |
| Reconstruction loop | <= 4 cycles | 4 | bench, e5d7f83 | met |
| 32x32 block | 256 cycles | 256 | bench, e5d7f83 | met |
| Dependent 4x4 interval | 8 cycles | 8 | bench, e5d7f83 | met |
| Stage balance of the engine | spread <= 141 ps | 1,448 ps at placement before repair | r04 | open |
| Cells | about 50,000, ceiling 100,000 | 168,581 at LANES = 8 | r04 | open |
| SLVT share | <= 35% of cells | 24.2% after the tree | r05 | met after the tree |
| Outline | L, notch 40% x 50% in the north-east, nothing in it | 236.4 x 280.8 um box, L of 51,997 um2, notch empty | r04 | met |
| Utilization | 54% at start | 53.8% at synthesis, 57.2% placed, over the L | r04 | met |
| Edges | coef, cfg, clocks west; inter on the notch; pix south | floorplan check passes | r04 | met |
| Layers | signals to M7, M8 and M9 for power | floorplan check passes | r04 | met |
| Macro area | >= 5,900 um2 | 5,921 um2 | r04 | met |
| Static IR drop | <= 3% a rail | not measured (no finished routed database) | r05 | open |
| Sign-off | SIGNOFF PASS | no whole run yet | | open |

## What is closed and what is open

Closed: the specification and interface (doc/), the design review table
with 24 findings, the bit-exact reference model and its 15 generated test
cases, the full RTL at LANES = 8 (frozen), the top-level testbench (twelve
runs, all passing, with every bench goal met), line and branch coverage
(99.9% and 99.6%), the mutant check (passing its bars), the four-state run in
Icarus Verilog, constraints for func and shift, the scan shift simulation,
and the flow from synthesis through placement, clock tree and global
routing (without overflow) with the L-shaped outline, macro and pin plan,
power grid, scan swap and eight stitched chains. The stages after it
(detailed route, finish, GDS) are written but have not yet run to the end.

Open, each listed in signoff/pending:

- The transform engine is 133,356 cells, about five times its estimate, and
  puts the block at 3.4 times the planned size and over the 100,000-cell
  ceiling (r04). Its rotations select among constant sets and both networks
  are built in full.
- Setup misses 943 ps by 1,210 ps after the tree, and by 390 ps after the
  one repair attempt (r05). The worst paths decode a 4x4 beat's mode from
  the coefficient buffer in the same cycle and broadcast it to every lane;
  the stage-balance target is open too.
- Hold at the SI pins of the scan chains misses by up to 107 ps at 10,601
  endpoints in both modes, and the scan enable tree and the clock gates' SE
  pins break the slew and capacitance limits (r05). Both are left to the
  next pass of the flow.
- The first pass ends after global routing without overflow: detailed
  routing was stopped at half of its first iteration with 41.8 GB in use
  (the machine has 47 GB), so finish, GDS and a whole `signoff run` are
  still to be made (r05).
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
Python 3 with NumPy, GNU make.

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
