# vp9_ipr

vp9_ipr is the VP9 intra prediction and reconstruction block of a video
decoder core: profile 0 (8-bit 4:2:0), sized for 3840x2160 at 120 frames/s.
It takes dequantized coefficients and block commands from the entropy
decoder, predicts intra blocks itself, takes inter predictions from motion
compensation, adds the residual and streams pixels to the loop filter. It is
built as one flat ASAP7 level, an L-shaped block with four SRAM macros, for
943 ps (1.06 GHz) at the SS corner.

![routed vp9_ipr, signal wiring over the L](runs/img/route.png)

The picture (run r20, written by scripts/layout_image.tcl with WIRES=1)
shows the routed block: the transpose SRAMs on the north edge of the west
arm with their channel between them, the line SRAMs on the south edge, and
the notch empty. The placement density of run r04 is in runs/img/place.png.

The block is **not signed off**. The full design has been taken to GDS
with `make signoff` five times, and a whole `signoff run` was made on each
pass in both modes. The latest pass (runs r19 and r20) took the
synthesis, placement and clock tree of run r13 (RTL and flow up to the
tree unchanged since commit 83603e2) through the repair at global route
with a 30% slew margin and setup repair (commit ed975b0), detailed routing
and GDS, and then set back to LVT four clock buffers that the repair had
swapped to SLVT (commit b9b5fad, flow/clock_vt.tcl). Its whole
`signoff run --record` (run r20, runs/signoff.csv) ended SIGNOFF OPEN with 22 checks passing, clocks among them;
open are setup (-60.2 ps at SS, 62 endpoints, TNS -0.99 ns), hold at two
scan-in endpoints (-6.7 ps at FF), 13 pins over the slew limit at SS, the
size (151,475 cells against the check's bound of 150,000) and routing, drc
and lvs, since detailed routing runs only its first iteration. What is
open is listed below and in signoff/pending.

## Targets and measured results

The targets of the specification against the measured figures are given in
the following table. Routed figures come from run r20 (commit b9b5fad,
the routed database of run r19 at commit ed975b0 with its clock trees set
back to LVT) and its whole `signoff run --record`, whose figures
runs/signoff.csv holds. Bench figures come from the same sign-off run.
Runs are recorded in runs/. SRAM timing and power rest on typical-only
Liberty and are estimates.

| Target | Goal | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | 943 ps, WNS >= 0 | -60.2 ps routed and extracted at SS (62 of 48,962 endpoints, TNS -0.99 ns); -631 ps placed before repair | r20, r08 | open |
| Hold at FF and SS, 8 ps uncertainty | >= 0 | met at SS; -6.7 ps at FF and -1.5 ps at TT at scan-in endpoints (2 at FF) | r20 | open |
| Config clock | 10 ns | cfg_clk setup slack +4.60 ns at SS after routing, extracted (cfg_addr[15] to u_cfg/cfg_rdata[13]) | r20 | met |
| Port budgets (490, 360, 425 ps, 5 ns) | in the SDC, from the mean clock arrival | sdc and constrained pass in func and shift | r20 | met |
| Skew at port registers, clock slew | <= 47 ps, 60 ps | clocks passes, port-register skew 43.3 ps at SS (68.8 ps in r19, before the clock buffers were set back to LVT) | r20 | met |
| Slew, capacitance, fanout | Liberty limits | 13 pins over the slew limit at SS and TT, 17 at FF, worst 328.5 ps against 320 ps | r20 | open |
| 4x4 latency | <= 16 cycles | 16 | r20 | met |
| Reconstruction loop | <= 4 cycles | 4 | r20 | met |
| 32x32 block | 256 cycles | 256 | r20 | met |
| Dependent 4x4 interval | 8 cycles | 8 | r20 | met |
| Bench time | twelve runs under 40 s | 24.2 s | bench, 24a1d48 | met |
| Stage balance of the engine | spread <= 141 ps | 838 ps at placement before repair (r08), 368.1 ps routed after repair | r20 | open |
| Cells | about 50,000, ceiling 100,000 | 151,475 logic cells at synthesis at LANES = 8, 167,889 standard cells routed | r20 | open |
| SLVT share | <= 35% of cells | 25.7% of 167,889 cells, final database | r20 | met |
| Outline | L, notch 40% x 50% in the north-east, nothing in it | 236.4 x 280.8 um box, L of 51,997 um2, notch empty (floorplan check, 20 items, on the routed database) | r20 | met |
| Utilization | 54% at start | 54% at synthesis, 59.7% routed, over the L | r20 | met |
| Edges | coef, cfg, clocks west; inter on the notch; pix south | floorplan check passes | r20 | met |
| Layers | signals to M7, M8 and M9 for power | floorplan check passes | r20 | met |
| Macro area | >= 5,900 um2 | 5,921 um2 | r20 | met |
| Global route | no overflow | 13 tracks over capacity in four tiles of the transpose channel after the final whole route (three rip-up rounds; a probe with 30 cleared them) | r19 | open |
| Detailed route, DRC, LVS | clean | 47,860 router markers after one iteration; routing fails 39 of 43 items; drc fails 21 of 24 rule items; lvs 2,014 shorts | r20 | open |
| Final netlist | equal to synthesis and RTL | equiv and rtl pass | r20 | met |
| Power | measured on the workload | 93.6 mW at TT on the final netlist; power passes | r20 | met |
| Static IR drop | <= 3% a rail | ir passes (1.14%) | r20 | met |
| Sign-off | SIGNOFF PASS | whole run of r20 with --record: SIGNOFF OPEN, 22 checks pass; size, routing, drc, lvs, slack and electrical open | r20 | open |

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
after the tree and again at global route, and the clock trees held to
LVT on the routed database. On the final netlist of r20 the sign-off checks
structure, equiv, rtl, gatesim (24 bench runs), power, clocks and ir pass,
with the rest listed in section Targets; runs/signoff.csv holds that run's
figures.

Open, each listed in signoff/pending:

- The transform engine is about 130,000 cells, about five times its
  estimate, and puts the block at 3.0 times the planned size and over the
  100,000-cell ceiling (151,475 logic cells in r20). The sign-off
  size check reads the specification's 100,000 cells as the planned size
  and allows 1.5 times it, so its bound is 150,000. Its rotations select
  among constant sets and both networks are built in full. Its size also
  sets the detailed router's time and memory (below).
- Setup misses 943 ps at SS by 60.2 ps after routing (r20; 91.5 ps in
  r12), with setup repair after the tree and at global route; the worst
  path runs from net8's stage-2 operands into the 4x4 residual register
  rs_data, where every repair since r13 stops. After the tree's repair in r13, 644 endpoints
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
  data path into stage 2 by about 87 ps, and was not taken. The stage-balance target (368.1 ps routed in r20,
  against 141 ps) is open for the same paths.
- Detailed routing runs one iteration (28 minutes and 48.8 GB in r19,
  alone on the machine) and leaves about 47,900 markers, which show as 21
  broken DRC rule items, 39 failing routing items and 2,014 LVS shorts
  (r20). The next iterations rip up every net again and went at a third
  of the first one's pace in r07. The global route before it kept 13
  tracks of overflow in four tiles of the transpose channel after its
  three rip-up rounds (r19); 30 rounds cleared them in a probe.
- Hold misses by 6.7 ps at FF and 1.5 ps at TT at scan-in endpoints
  (scan_in[6] to an SI pin in the transpose, r20), after the clock trees
  were set back to LVT on the routed database; no repair ran after that.
- 13 pins exceed the slew limit at SS and TT after routing, by up to
  2.7%, and 17 at FF (r20), all on the buffer tree of the engine's
  drain-start register, which selects the first tile of the transpose
  SRAM's write word for all 256 bits, 110 um away. A 30% slew margin at
  global route (r19) moved the miss from one branch of the tree to
  another (9 pins in r12 and r13); the fix is a local select register in
  the RTL, not yet made. The earlier stops of that repair on congestion
  (r14, r15, r17) came from the router's allow-congestion setting, which
  the flow clears just before the repair (r18).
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
Python 3 with NumPy, GNU make. The detailed router needs Debian's
libjemalloc2, under which it hands back the memory of each batch of
workers, and at least 64 GiB of memory and swap together: it peaked at
46.5 GiB in its first iteration in run r19. Before detailed routing,
flow/router_host.sh installs libjemalloc2 and adds a swap file
(/var/swapfile) when run as root, and otherwise stops with a message that
names what is missing.

## Use

Make `build/` a link to a folder outside the checkout first, for example
`mkdir -p /var/cache/vp9_ipr/build && ln -s /var/cache/vp9_ipr/build build`.

| Command             | What it does                                                  |
|---------------------|---------------------------------------------------------------|
| `make ci`           | the test command (below)                                      |
| `make ci-place-checks` | floorplan check and early sign-off on the legalized global placement |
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
flow through global placement with its own check (unconstrained endpoints,
unmatched constraints, macros and supplies), then legalizes a copy of that
database without repair and runs the floorplan check and the early sign-off
run on it. Placed timing and the stage slack table (`make checks`) are no
longer part of it.
