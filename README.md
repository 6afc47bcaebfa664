# vp9_ipr

vp9_ipr is the VP9 intra prediction and reconstruction block of a video
decoder core: profile 0 (8-bit 4:2:0), sized for 3840x2160 at 120 frames/s.
It takes dequantized coefficients and block commands from the entropy
decoder, predicts intra blocks itself, takes inter predictions from motion
compensation, adds the residual and streams pixels to the loop filter. It is
built as one flat ASAP7 level, an L-shaped block with four SRAM macros, for
943 ps (1.06 GHz) at the SS corner.

![routed vp9_ipr, signal wiring over the L](runs/img/route.png)

The picture (run r13, written by scripts/layout_image.tcl with WIRES=1)
shows the routed block: the transpose SRAMs on the north edge of the west
arm with their channel between them, the line SRAMs on the south edge, and
the notch empty. The placement density of run r04 is in runs/img/place.png.

The block is **not signed off**. The full design has been taken to GDS
with `make signoff` five times, and a whole `signoff run` was made on each
pass in both modes. The fourth pass (run r12, commit 83603e2, from a clean
build folder, 2 h 43 min) has the sign-off rtl fix, the registered head
selects of the coefficient buffer, an own buffer for each SRAM clock pin,
scan chain ends near the mean clock arrival, split clock leaves and repair
at global route. Its whole `signoff run --record` (runs/signoff.csv) ended
SIGNOFF OPEN with 22 checks passing, rtl, ir and clocks among them; open
are setup (-91.5 ps at SS, 867 endpoints; hold is met), 9 pins over the
slew limit at SS, the size (151,480 cells against the ceiling of 100,000)
and routing, drc and lvs, since detailed routing runs only its first
iteration. Run r13 repeated r12 from an empty build folder at commit
c637711 (the same flow and RTL) on a new build machine, and gave the same
figures at every stage and in every sign-off check. What is open is listed
below and in signoff/pending.

## Targets and measured results

The targets of the specification against the measured figures are given in
the following table. Routed figures come from run r12 (commit 83603e2), the
fourth pass to GDS, and its whole `signoff run --record`, whose figures
runs/signoff.csv holds; run r13 repeats it (section 1 of its record). Bench
figures come from the same sign-off run. Runs are recorded in runs/. SRAM
timing and power rest on typical-only Liberty and are estimates.

| Target | Goal | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | 943 ps, WNS >= 0 | -91.5 ps routed and extracted at SS (867 of 48,962 endpoints, TNS -18.45 ns); -631 ps placed before repair | r12, r08 | open |
| Hold at FF and SS, 8 ps uncertainty | >= 0 | +0.78 ps, worst over every corner and mode | r12 | met |
| Config clock | 10 ns | cfg_clk setup slack +4.58 ns at SS after routing, extracted | r07 | met |
| Port budgets (490, 360, 425 ps, 5 ns) | in the SDC, from the mean clock arrival | sdc and constrained pass in func and shift | r12 | met |
| Skew at port registers, clock slew | <= 47 ps, 60 ps | clocks passes | r12 | met |
| Slew, capacitance, fanout | Liberty limits | 9 pins over the slew limit at SS and TT, 24 at FF, worst 324.9 ps against 320 ps | r12 | open |
| 4x4 latency | <= 16 cycles | 16 | r12 | met |
| Reconstruction loop | <= 4 cycles | 4 | r12 | met |
| 32x32 block | 256 cycles | 256 | r12 | met |
| Dependent 4x4 interval | 8 cycles | 8 | r12 | met |
| Bench time | twelve runs under 40 s | 24.2 s | bench, 24a1d48 | met |
| Stage balance of the engine | spread <= 141 ps | 838 ps at placement before repair (r08), 438.9 ps routed after repair | r12 | open |
| Cells | about 50,000, ceiling 100,000 | 151,480 logic cells at synthesis at LANES = 8, 167,178 standard cells routed | r12 | open |
| SLVT share | <= 35% of cells | 25.2% of 167,178 cells, final database | r12 | met |
| Outline | L, notch 40% x 50% in the north-east, nothing in it | 236.4 x 280.8 um box, L of 51,997 um2, notch empty (floorplan check, 20 items, on the routed database) | r12 | met |
| Utilization | 54% at start | 54% at synthesis, 59.5% routed, over the L | r12 | met |
| Edges | coef, cfg, clocks west; inter on the notch; pix south | floorplan check passes | r12 | met |
| Layers | signals to M7, M8 and M9 for power | floorplan check passes | r12 | met |
| Macro area | >= 5,900 um2 | 5,921 um2 | r12 | met |
| Global route | no overflow | none | r12 | met |
| Detailed route, DRC, LVS | clean | 48,634 router markers after one iteration; routing fails 40 of 44 items; drc fails 23 of 26 rule items; lvs 2,088 shorts | r12 | open |
| Final netlist | equal to synthesis and RTL | equiv and rtl pass (52 of 75,229 rtl compare points rest on 20,000 random cycles) | r12 | met |
| Power | measured on the workload | 93.5 mW at TT on the final netlist; power passes | r12 | met |
| Static IR drop | <= 3% a rail | ir passes | r12 | met |
| Sign-off | SIGNOFF PASS | whole run of r12 with --record: SIGNOFF OPEN, 22 checks pass; size, routing, drc, lvs, slack and electrical open | r12 | open |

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
arrival, a scan enable tree by location, and setup, slew and hold repair
after the tree and again at global route. On the final netlist of r12 the
sign-off checks structure, equiv, rtl, gatesim (24 bench runs), power,
clocks and ir pass, with 15 more; runs/signoff.csv holds that run's
figures.

Open, each listed in signoff/pending:

- The transform engine is about 130,000 cells, about five times its
  estimate, and puts the block at 3.0 times the planned size and over the
  100,000-cell ceiling (151,480 logic cells in r12 and r13). The sign-off
  size check reads the specification's 100,000 cells as the planned size
  and allows 1.5 times it, so its bound is 150,000. Its rotations select
  among constant sets and both networks are built in full. Its size also
  sets the detailed router's time and memory (below).
- Setup misses 943 ps at SS by 91.5 ps after routing (r12), with setup
  repair after the tree. After the tree's repair in r13, 644 endpoints
  fail at SS in several groups of -30 to -98 ps: the transpose's gated
  quad_tile registers into the first stage of net8 and net16 (clocked
  about 100 ps late behind their clock gate), net8's stage-2 operands into
  the 4x4 residual register rs_data (a lane sum, saturation and the
  output select in one cycle), net8's mode copies into stage 2 (the mode
  decode fans out behind four buffers), the gather copies into s0_lanes8,
  the coefficient buffer's command word into the sequencer, and the
  predictor's block register into its left column. The placed target
  (WNS no worse than -47 ps before repair) has been missed by four RTL
  attempts (r03 -867 ps, r04 -1,179 ps, r08 -631 ps, the best, and r16
  -537 ps on a placement whose r13 twin read -471 ps) and stays open with
  the figure of r08. The trial of r16 moved the stage-2 decode of net8 and
  net16 into stage 1: it removed the decode groups, but slowed the rows'
  data path into stage 2 by about 87 ps, and was not taken. The stage-balance target (438.9 ps routed in r12,
  against 141 ps) is open for the same paths.
- Detailed routing runs one iteration (42 minutes and 45.4 GB in r13)
  and leaves about 48,600 markers, which show as 23 broken DRC rule items,
  40 failing routing items and 2,088 LVS shorts (r12). The next
  iterations rip up every net again and went at a third of the first
  one's pace in r07.
- 9 pins exceed the slew limit at SS and TT after routing, by up to 1.5%,
  and 24 at FF (r12, r13), at SS all on one net of the transpose's write
  path (the inverted drain start) that a BUFx24 slew buffer drives to 55
  loads over about 50 um. The repair at global route now holds slew 30%
  under the limit (trial r18a); its earlier stops on congestion (r14, r15,
  r17) came from the router's allow-congestion setting, which the flow
  clears just before the repair (r18).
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
| `make gds`          | clock tree, route, GDS (ROUTED_REPAIR=1 adds the repair stage) |
| `make scan-sim`     | scan shift simulation of the final netlist (or `NETLIST=...`) |
| `make ir-probe`     | grid drop estimate on the placed database (`PDN_VARIANT=...`) |
| `make port-arrival` | clock arrival at the port registers of the final database     |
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
