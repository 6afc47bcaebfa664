# vp9_ipr

vp9_ipr is the VP9 intra prediction and reconstruction block of a video
decoder core: profile 0 (8-bit 4:2:0), sized for 3840x2160 at 120 frames/s.
It takes dequantized coefficients and block commands from the entropy
decoder, predicts intra blocks itself, takes inter predictions from motion
compensation, adds the residual and streams pixels to the loop filter. It is
built as one flat ASAP7 level, an L-shaped block with four SRAM macros, for
943 ps (1.06 GHz) at the SS corner.

![routed vp9_ipr, signal wiring over the L](runs/img/route.png)

The picture (run r09, written by scripts/layout_image.tcl with WIRES=1)
shows the routed block: the transpose SRAMs on the north edge of the west
arm with their channel between them, the line SRAMs on the south edge, and
the notch empty. The placement density of run r04 is in runs/img/place.png.

The block is **not signed off**. The full design has been taken to GDS twice
with `make signoff` on a clean checkout, and a whole `signoff run` was made
on each in both modes. The second pass (run r09, commit fcd3202) has the
engine's control copies, setup repair after the clock tree, buffered scan
ports and more track capacity held back on M2 and M3. Its setup slack
after routing is -201 ps at SS and met at TT and FF, and fifteen checks
pass. Four functional nets were joined to scan_out ports in its final
netlist, a fault of the chain reorder and the new port buffers, so the
bench fails on that netlist and power and IR drop were measured on a copy
with the four nets renamed (r09b). The flow is fixed for it (commits
0b46906 and 24a1d48) but not yet rerun. Detailed routing still runs one
iteration, which leaves shorts and spacing faults. What is open is listed
below and in signoff/pending.

## Targets and measured results

The targets of the specification against the measured figures are given in
the following table. Bench figures come from `signoff run --only
lock,design,bench` on commit 24a1d48 (runs of 24.2 s together). Runs are
recorded in runs/ (r08: placement of the current RTL; r09: the second pass
to GDS with the whole sign-off run, and its probes r09b and r09c). SRAM
timing and power rest on typical-only Liberty and are estimates.

| Target | Goal | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | 943 ps, WNS >= 0 | -200.7 ps routed and extracted at SS (2,469 endpoints, TNS -127.8 ns), met at TT and FF; -631 ps placed before repair | r09, r08 | open |
| Hold at FF and SS, 8 ps uncertainty | >= 0 | -30.2 ps at SS at 2 endpoints and -5.7 ps at FF at 14, from scan_in[6] to one SI pin whose wire breaks the slew limit | r09 | open |
| Config clock | 10 ns | cfg_clk setup slack +4.58 ns at SS after routing, extracted | r07 | met |
| Port budgets (490, 360, 425 ps, 5 ns) | in the SDC, from the mean clock arrival | sdc and constrained pass in func and shift | r09 | met |
| Skew at port registers | <= 47 ps | 69 ps at SS, 131 of 246 port registers over | r09 | open |
| 4x4 latency | <= 16 cycles | 16 | bench, 24a1d48 | met |
| Reconstruction loop | <= 4 cycles | 4 | bench, 24a1d48 | met |
| 32x32 block | 256 cycles | 256 | bench, 24a1d48 | met |
| Dependent 4x4 interval | 8 cycles | 8 | bench, 24a1d48 | met |
| Bench time | twelve runs under 40 s | 24.2 s | bench, 24a1d48 | met |
| Stage balance of the engine | spread <= 141 ps | 838 ps at placement before repair, 372.5 ps routed after repair | r09 | open |
| Cells | about 50,000, ceiling 100,000 | 164,940 standard cells routed at LANES = 8 (150,970 logic cells at synthesis) | r09 | open |
| SLVT share | <= 35% of cells | 25.6% of 164,940 cells, final database | r09 | met |
| Outline | L, notch 40% x 50% in the north-east, nothing in it | 236.4 x 280.8 um box, L of 51,997 um2, notch empty | r09 | met |
| Utilization | 54% at start | 54% at synthesis, 57.0% placed and 59.0% routed, over the L | r09 | met |
| Edges | coef, cfg, clocks west; inter on the notch; pix south | floorplan check passes | r09 | met |
| Layers | signals to M7, M8 and M9 for power | floorplan check passes | r09 | met |
| Macro area | >= 5,900 um2 | 5,921 um2 | r09 | met |
| Global route | no overflow | none | r09 | met |
| Detailed route, DRC, LVS | clean | 48,238 router markers after one iteration, 23 DRC rules broken, 2,063 LVS shorts | r09 | open |
| Final netlist | equal to synthesis and RTL | 5 registers and 2 SRAM inputs differ, behind four nets joined to scan_out ports (flow fixed, not rerun) | r09 | open |
| Power | measured on the workload | 93.2 mW at TT (30.0 mW in the SRAMs), on a copy with the four nets renamed; not measured on the final netlist | r09b | open |
| Static IR drop | <= 3% a rail | 5.39% on VSS and 5.14% on VDD at transpose SRAM 0, on the same copy | r09b | open |
| Sign-off | SIGNOFF PASS | whole run of r09: lock, design, bench, coverage, mutants, crossings, grid, placement, macros, parasitics, corners, sdc, constrained, exceptions and goals pass; structure and routing fail; size, gatesim, power, ir, equiv, rtl, lvs, drc, electrical, slack and clocks open | r09 | open |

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
arrival, a scan enable tree by location, setup and hold repair after the tree.

Open, each listed in signoff/pending:

- The transform engine is 130,214 cells, about five times its estimate, and
  puts the block at 3.3 times the planned size and over the 100,000-cell
  ceiling (r08, r09). Its rotations select among constant sets and both
  networks are built in full.
- Setup misses 943 ps at SS by 200.7 ps after routing (r09), with setup
  repair after the clock tree; TT and FF are met. The placed target (WNS no
  worse than -47 ps before repair) has been missed by three RTL attempts:
  the reworked engine of r03 (-867 ps), the retimed engine of r04 (-1,179 ps
  with the 4x4 admission fix) and the engine's control copies of r08
  (-631 ps, the best, repeated exactly in r09). It stays open with that
  figure. What limits it at placement is the coefficient buffer's output
  valid register, which selects the 128 data bits of a beat behind four
  buffers on the way into stage 1, and control copies of about 64 loads in
  the RTL that still map to 130 to 150 gate pins. The stage-balance target
  (838 ps placed and 372.5 ps routed, against 141 ps) is open for the same
  paths.
- The final netlist of r09 joins four functional nets to scan_out ports:
  the resizing step had named them after the ports, and the chain reorder
  and the new port buffers moved the ports off them. gatesim, equiv, rtl
  and structure fail on it. The flow is fixed (commits 0b46906 and 24a1d48)
  but not yet rerun; on a copy with the four nets renamed every bench run
  passes (r09b).
- Static IR drop is 5.39% against 3%, at transpose SRAM 0 in the north-west
  corner of the west arm (r09b).
- Detailed routing runs one iteration (63 minutes, 47.5 GB) and leaves
  48,238 markers, which show as 23 broken DRC rules and 2,063 LVS shorts
  (r09). The next iterations rip up every net again and went at a third of
  the first one's pace in r07.
- 699 pins exceed the slew limit after routing, and hold misses by up to
  30 ps at 2 endpoints (r09). The repair stage on the routed database
  (commit 8026160) repaired both at global route on the r09 database (r09c);
  its detailed route has not yet been run.
- Skew at port registers is 69 ps at SS against 47 ps, and 10 clock pins
  exceed 60 ps of slew at TT (r09); the causes are not yet traced.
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
peaked at 47.5 GB in run r09 (48.6 GB for the whole step).

## Use

Make `build/` a link to a folder outside the checkout first, for example
`mkdir -p /var/cache/vp9_ipr/build && ln -s /var/cache/vp9_ipr/build build`.

| Command             | What it does                                                  |
|---------------------|---------------------------------------------------------------|
| `make ci`           | the test command (below)                                      |
| `make model-test`   | reference model self-test and the test-case staleness check   |
| `make function`     | `signoff run --only lock,design,bench,coverage`, then mutants |
| `make xcheck`       | four-state simulation in Icarus Verilog                       |
| `make place`        | synthesis, floorplan, global and detailed placement           |
| `make checks`       | floorplan check, early sign-off, placed timing, stage slacks  |
| `make gds`          | clock tree, route, repair on the routed database, GDS         |
| `make scan-sim`     | scan shift simulation of the final netlist (or `NETLIST=...`) |
| `make signoff`      | everything to GDS, `signoff run` whole, then the own checks   |

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the model self-test, `signoff run --only
lock,design,bench,coverage`, the mutant check, the four-state run, and the
flow through detailed placement
with the floorplan check, the early sign-off run, placed timing and the
stage slack table. On this design it takes well over the 20 minutes aimed
at, about an hour and a quarter on eight cores, most of it in synthesis and
placement of some 170,000 cells; it shrinks with the transform engine.
