# vp9_ipr

vp9_ipr is the VP9 intra prediction and reconstruction block of a video
decoder core: profile 0 (8-bit 4:2:0), sized for 3840x2160 at 120 frames/s.
It takes dequantized coefficients and block commands from the entropy
decoder, predicts intra blocks itself, takes inter predictions from motion
compensation, adds the residual and streams pixels to the loop filter. It is
built as one flat ASAP7 level, an L-shaped block with four SRAM macros, for
943 ps (1.06 GHz) at the SS corner.

![routed vp9_ipr, signal wiring over the L](runs/img/route_r33.png)

The picture (run r33, written by scripts/layout_image.tcl with WIRES=1)
shows the routed block: the transpose SRAMs on the north edge of the west
arm with their channel between them, the line SRAMs on the south edge, and
the notch empty. The placement density of the same run at global route is
in runs/img/place_r33.png.

The block is **not signed off**, and the RTL of main (commit b6f98a9) is
not yet the RTL of a finished layout. Run r36
(runs/r36_inter_alias_route.rst) lays it out from an empty build folder
with the flow of main. It reached global route with no overflow, -5.8 ps
of setup at SS and +12.0 ps of hold on global-route parasitics
(runs/img/place_r36.png), and its detailed route converged with no
marker. The Vt swaps after route, finish, GDS and the sign-off run have
not run on it yet, so no sign-off run has judged it. The last finished layout whose whole
`signoff run` is recorded here is run r33 (runs/r33_revision_route.rst,
commit b7306aa), which ended SIGNOFF FAIL with 21 checks passed:
electrical (slew at SS, 10 pins over 0.32 ns by up to 4.7 ps), routing
(one Corner_Spacing marker on M3), rebuilt (the views then committed were
r30's) and record (runs/signoff.csv holds r20's figures). Its slack,
clocks and rtl passed every item. The views in views/ are r33's. r36 is a
whole run, so no ECO or metal change is kept for it.

Commit b6f98a9 mends the frame alignment of the inter buffer. Two frames
whose inter beats are never decoded and which share a frame number could
be closed before the first one's inter_first beat had left, and the second
frame's beats were then predicted from 128 or taken by a later frame of
the same number. The sequencer now closes every frame with an inter block
command and no inter block in the walk, the buffer holds one closed frame
for each number, and a frame-start command that would close a number
still owed waits until the owed frame's inter_first beat has been dropped
(specification, section 8.3; interface, section 4.2). Motion compensation
must therefore send a frame F's inter beats without waiting for the core
to accept a command after the frame-start command of frame F + 17. The
bench's case inter_alias covers it.

`make signoff` of commit cf3f25d (the RTL of b70818c, before that mend)
ran from a clean checkout through GDS and a whole `signoff run`, and
failed three items that signoff/pending did not list: setup at SS in func
(-27.5 ps, u_xform/u_net8/s1_prow[218] into s2_ops[341], 18 endpoints,
TNS -0.146 ns), hold at FF in func and shift (-1.8 ps,
u_coef_buf/p_data[74] into u_xform/ib_value[458], 4 endpoints) and the
port-register skew at SS (56.5 ps against 47.15 ps, 84 of 249 port
registers over, the earliest u_inter_buf/p_data[8]). Only those three
items of that run are known here. They are listed in signoff/pending,
with the rest of what is open. The flow has three changes for them since
that commit, which r36 carries:

- Up to four BUFx2 cells go in ahead of the clock pin of a clock gate whose
  port registers lie more than 10 ps before the mean arrival
  (CTS_GATE_DELAY_MAX = 4 in flow/cts.mk).
- After detailed route and the slew swaps, cells on the paths of the last
  setup misses at SS take a faster Vt of the same cell and those of the
  last hold misses at FF a slower one (flow/timing_vt.tcl), each swap kept
  only if it gains and the other check keeps its margin. A Vt swap keeps
  outline and pins, so no wire changes.
- After the setup repair at global route, a register that still ends a
  setup miss takes up to three BUFx2 ahead of its clock pin where the paths
  that it launches keep 20 ps of setup and its input 15 ps of hold
  (flow/useful_skew.tcl, specification section 13.5). In a probe on r35's
  global-route database this took the worst setup from -45.3 to -22.0 ps,
  the rest being the pixel buffer's port registers behind pix_ready.

Run r35 (runs/r35_gate_delay_route.rst) laid out the RTL of b70818c with
the first two changes through GDS. `signoff run --only
slack,clocks,electrical` on its final database passed hold at FF
(+0.8 ps), the port-register skew (31.9 ps, none over) and slew, and
missed setup at SS by 24.0 ps (7 endpoints, net8's stage 2 operands). The
other sign-off checks were not run on r35. The pending rows of hold,
port-register skew and slew are removed on that evidence, and the three
items are judged on main's RTL once r36 is routed.

The RTL holds the 4x4 bound after pixel stalls and inter gaps, since the
coefficient buffer's 4x4 admission counts the cycles in which the adder is
held (specification, section 8.2). The level synchronizers of CTRL.ENABLE,
ERROR_CLEAR, the status handshake and CORE_RESET have no reset, so a reset
of one domain leaves a level that the other domain holds (section 6). The
inter buffer drops the beats of frames that it will never use, and those
that their own frame did not consume, however many frames lie between,
frames without a block included, however many of them share a number, and
however far the command stream runs ahead (section 8.3). The bench has a
test for each (test=workload and test=stalls with stalled traffic,
test=control, test=reset_cfg, and test=errors with a rejected frame's
stale beats, a decoded frame's unconsumed ones, also across frames with no
block, frames closed ahead of a waiting adder, and rejected frames that
share a number). What is open is listed below and in signoff/pending.

## Targets and measured results

The targets of the specification against the measured figures are given in
the following table. Routed figures marked r33 come from the whole
`signoff run` of `make signoff` on run r33 (commit b7306aa,
runs/r33_revision_route.rst); those marked r30 from run r30 (commit
f7183a4, runs/r30_revision_pass.rst), whose own checks have not been
repeated on r33. r33 lays out the RTL before commit b70818c. Figures
marked cf3f25d come from the `make signoff` of that commit, whose RTL is
that of b70818c and whose flow had neither change above; of that run only
its three failing items are known here. runs/signoff.csv still holds the
recorded figures of r20. Bench figures come from the function run
(`signoff run --only design,bench,coverage`, then mutants) of commit
bee7152 on the RTL of main. SRAM timing and power rest on typical-only
Liberty and are estimates.

| Target | Goal | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | 943 ps, WNS >= 0 | -24.0 ps at SS in func on r35's final database (RTL of b70818c), u_xform/u_net8/s1_prow[309] into s2_ops[341], 7 endpoints, TNS -0.067 ns; -27.5 ps in the `make signoff` of cf3f25d; r36 (RTL of main, with useful skew) not yet routed | r35 | open |
| Hold at FF and SS, 8 ps uncertainty | >= 0 | +0.8 ps at FF in func and shift on r35's final database (RTL of b70818c), u_coef_buf/p_data[104] into u_xform/u_transpose/stg_value[1582]/SI; -1.8 ps in the `make signoff` of cf3f25d; not yet judged on main's RTL | r35 | met on r35 |
| Config clock | 10 ns | cfg_clk setup slack +4.60 ns at SS after routing, extracted (cfg_addr[15] to u_cfg/cfg_rdata[13]) | r20 | met |
| Port budgets (490, 360, 425 ps, 5 ns) | in the SDC, from the mean clock arrival | sdc and constrained pass in func and shift | r30 | met |
| Skew at port registers, clock slew | <= 47 ps, 60 ps | port-register skew 31.9 ps at SS on r35's final database (RTL of b70818c), 0 of 245 over; clock slew 58.7 ps at TT; 56.5 ps with 84 over in the `make signoff` of cf3f25d; not yet judged on main's RTL | r35 | met on r35 |
| Slew, capacitance, fanout | Liberty limits | slew and capacitance pass in func and shift on r35's final database (worst 0.263 ns against 0.32 ns at SS); r33 had 10 pins over by up to 4.7 ps; not yet judged on main's RTL | r35 | met on r35 |
| 4x4 latency | <= 16 cycles | 14, the worst over every qualifying 4x4 block of the workload with pix_ready high and of stall_chain with pixel stalls and inter gaps (24 on the RTL of 3df49c3) | bee7152 | met |
| Reconstruction loop | <= 4 cycles | 4 | bee7152 | met |
| 32x32 block, inter | 256 cycles | 256 | bee7152 | met |
| 32x32 block, intra | 256 cycles, 260 after a block it depends on | 270 (DC; 265 in H), and 275 after a block it depends on (DC; 265 in H) | bee7152 | open |
| Dependent 4x4 interval | 8 cycles | 8 | bee7152 | met |
| Bench time | twelve runs under 40 s | 39.1 s of simulation in the function run of commit bee7152 as sign-off counts it, but 53 s and 49 s in two other bench runs of the same session while other runs shared the machine; 73 s at commit 8c4ae66 on the machine before last | bee7152 | open |
| Stage balance of the engine | spread <= 141 ps | 574.9 ps routed in r30 with the flow's extraction, over every datapath register of the engine grouped by the stage that it ends (the transpose's column registers highest at +541.8 ps, the output into rs_data lowest at -33.1 ps; 203.9 ps over s0 to s12 alone) | r30 | open |
| Cells | planned 150,000 logic cells at LANES = 8, ceiling 300,000 | 175,976 cells at synthesis as the flow counts them, 173,456 in the final database; size passes | r30 | met |
| SLVT share | <= 35% of cells | 25.0% of 173,456 cells, final database | r30 | met |
| Outline | L, notch 40% x 50% in the north-east, nothing in it, box at most 66,400 um2 | L of 51,997 um2, notch 40.0% by 50.0%, notch empty (floorplan check, 20 items, on the routed database) | r30 | met |
| Utilization | 54% at start | 54% at synthesis, 60.5% routed, over the L (floorplan check) | r30 | met |
| Edges | coef, cfg, clocks west; inter on the notch; pix south | floorplan check passes | r30 | met |
| Layers | signals to M7, M8 and M9 for power | floorplan check passes | r30 | met |
| Macro area | >= 5,900 um2 | 5,921 um2 | r21 | met |
| Global route | no overflow | none after the final whole route with 30 rip-up rounds, 28.3% of the tracks used | r33 | met |
| Detailed route, DRC, LVS | clean | router converged with no marker after iteration 7 (2 h 8 min, 12 threads); drc and lvs pass | r33 | met |
| Final netlist | equal to synthesis and RTL | equiv and rtl pass on the final netlist; gatesim passes 24 of 24 runs on the synthesized and final netlists | r33 | met |
| Power | measured on the workload | power passes in r33; in r30 sign-off's table of instances sums to 75.2 mW at TT, the four SRAMs at their Liberty figures of about 3.0 mW each (an estimate) | r33, r30 | met |
| Static IR drop | <= 3% a rail | ir passes in r33; in r30 2.32% on VDD and 2.35% on VSS at the workload's power, static, fed at the M9 pins | r33, r30 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL on r33, 21 checks passed: electrical (slew), routing (one marker), rebuilt (old views) and record (r20's figures) fail; slack, clocks and rtl pass every item but their stale pending rows (now removed); goals open | r33 | open |


## What is closed and what is open

Closed: the specification and interface (doc/), the design review table
with 25 findings, the bit-exact reference model and its 24 generated test
cases, the full RTL at LANES = 8, the top-level testbench (twelve runs),
line and branch coverage (99.925% and 99.729% at commit bee7152, with
rtl/ipr_intra.sv lines 516 and 517 and two else branches of
rtl/ipr_xform.sv, lines 634 and 640, not reached), the mutant check (27 of
30 and 17 of 20 caught at commit bee7152; the survivors are described in
section 18.5 of the specification), the four-state run in Icarus Verilog
(XCHECK PASS on the RTL of commit b6f98a9), constraints for func and shift, the scan
shift simulation, and the flow from synthesis to GDS with the L-shaped
outline, macro and pin plan, power grid, scan swap, eight stitched chains
reordered by clock arrival, a scan enable tree by location, setup, slew
and hold repair after the tree and again at global route with the clock
trees held dont-touch, and detailed routing to convergence. On r30's final database the sign-off
checks placement, size, structure, grid, equiv, crossings, lvs, macros,
electrical, parasitics, corners, power, ir, drc, sdc and constrained pass,
and slack passes every item but setup at SS in func.

Open, each listed in signoff/pending:

- Intra 32x32 blocks miss 256 cycles (270 between blocks that read nothing
  of the block before, in DC) and 260 after a block they depend on (275 in
  DC). A block starts only when the previous intra block has issued its
  last beat, and then loads its left column one quad a cycle.
- Setup at SS: r35's final database (RTL of b70818c) misses by 24.0 ps at
  7 endpoints. The five in sign-off's report are correction bits of net8's
  stage 2 lanes, which sum the
  rounding carries of a 16-bit add over the 14 low bits of each carry-save
  pair after the stage's trees. The launch branch of the tree is the
  slower one there (a buffer with 13 loads and 47 fF against 8 loads and
  25 fF, about 42 ps with the derates), and the data path is SLVT but for
  two cells. The Vt swaps after route took r35 from -43.8 to -24.0 ps; a
  second setup repair after the last whole route (-38.3 ps) and a split or
  upsizing of the tree buffers were tried in probes and dropped. The
  useful-skew step at global route is aimed at it, and r36 carries it:
  r36's global route ended at -5.8 ps (TNS -0.05 ns) with +12.0 ps of
  hold and no overflow, against r35's -45.3 ps there. Its setup repair
  had left u_recon/u_intra/snoop_left at -49.5 ps and net8's misses
  repaired, and the step gave 19 of its 22 misses a later clock. The item
  stays open until r36's sign-off run.
- Hold, port-register skew and slew: passed on r35's final database
  (above); not yet judged on main's RTL.
- The pixel buffer's port registers behind pix_ready were -22.0 ps on
  r35's global-route database, where the input's path runs through four
  hold buffers and a chain of seven BUFx6f slew buffers, one behind the
  other, each driving nine loads (about 220 ps). On r35's final database
  it is not among the misses in sign-off's report at SS and leads setup
  at TT and FF (+147 ps and +221 ps). Useful skew leaves port registers
  alone, so this path is the one to watch on r36.
- The slew swaps on the routed database (flow/slew_vt.tcl) took two
  drivers to LVT on r35, which then passed slew. The repair stage on the routed
  database (`ROUTED_REPAIR=1`) stays off: on a copy of r30's final
  database its detailed route stopped once on signal 6 in
  GuideProcessor::coverPins and once on a 24 GiB memory cap
  (runs/r30_timing_causes.rst). The Makefile's comment says that the stage
  runs without jemalloc, while its route step preloads it.
- The stage-balance target: 574.9 ps routed in r30 against 141 ps, set by
  the transpose's column registers (+541.8 ps) against the output into
  rs_data (-33.1 ps); 203.9 ps over s0 to s12 alone.
- Routing: sign-off's routing check finds one Corner_Spacing marker on
  M3 in r33 (net12224 against scan_enable_leaf_505), where the detailed
  router ended with none. rebuilt failed because views/ still held r30's
  views; r33's are committed now, so a second run is needed for it. The
  record check compares with runs/signoff.csv, which still holds r20's
  figures, and `--record` is to write r33's once the run's misses are
  mended. The own checks on r33's final database (`make -k final-checks
  xcheck`: floorplan, SLVT share, clock report, stage table, scan shift)
  were not run, so the stage-balance, cell, SLVT and utilization figures
  are still r30's.
- The unit testbench tb/unit/recon_tb.sv is wired to the new ports of the
  inter buffer and the adder and passes Verilator's lint, but was not run.
  No make target or check runs the unit benches.
- Run time: on the machine of r35, r36's `make place`, `make cts` and
  `make global-route` from an empty build folder took about 1 h 30 min
  (synthesis 6 min 42 s, floorplan and placement about 15 min at 5
  threads, the tree 25 min 45 s at 5, global route 43 min at 8), where
  r35's took 3 h 0 min with probe sessions beside them. r35's detailed
  route took 2 h 22 min at 10 threads, and its stage after route, finish
  and GDS about 20 min, so a `make signoff` from an empty folder takes
  about 4.5 h to GDS, and its hand-off views, whole `signoff run` and own
  checks about an hour more, most of one working session.
- The lock comment calls `cells` (300,000) a ceiling, twice the planned
  150,000, while the size check reads it as the planned size and bounds
  the count at 1.5 times it (450,000). The check passes either way.

## Layout of the repository

| Folder         | Contents                                                         |
|----------------|------------------------------------------------------------------|
| doc/           | specification, interface, design review, integration notes (reStructuredText) |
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
| `make handoff`      | hand-off views of the final database into build/handoff, and their check |
| `make check-views`  | the views' own check and its self-test                        |
| `make views`        | copy the built LEF and Liberty into views/ for committing     |

`make signoff` builds the hand-off views before its `signoff run`, since
sign-off's rebuilt check holds the committed views in views/ equal to the
ones just built. The views are listed in the integration notes, section 11.
Views of a new database differ from the committed ones, so a release
follows `make signoff` with `make views`, a commit of views/, and a second
`signoff run signoff/vp9_ipr.toml --out build/signoff/full` on the same
build, whose other inputs the commit leaves unchanged.

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the model self-test, `signoff run --only
lock,design,bench,coverage`, the mutant check, the four-state run, and the
flow through global placement with its own check (unconstrained endpoints,
unmatched constraints, macros and supplies), then legalizes a copy of that
database without repair and runs the floorplan check and the early sign-off
run on it. Placed timing and the stage slack table (`make checks`) are no
longer part of it. The steps took the times of the following table in the
clean checkouts of runs r22 and r23, on three cores beside other work
(legalizing and the early run on eight).

| Step | Time |
|---|---|
| model self-test and case check | 1 min |
| lock, design, bench, coverage | 2.3 min |
| mutants (`-j 8`) | 12 to 18 min |
| four-state run | 1 min |
| synthesis | 6.3 min |
| floorplan | 1.3 min |
| global placement and its check | 3 min |
| legalized copy, floorplan check | 2.8 min |
| early sign-off run | 2 min |
| total | about 32 to 38 min |

A whole `.ci/run` of commit 652b87e (the rebalanced engine) on a clean
clone, with an empty HOME and pinned to three cores, passed in 39 min. On
the slower machine of run r34, that of commit a6e774a, pinned to twelve
cores, passed in 48 min (mutants 9.5 min at eight jobs), and on the machine
of run r35 that of commit 6b1d7c4, pinned to twelve cores, in 35 min.
