# vp9_ipr

vp9_ipr is the VP9 intra prediction and reconstruction block of a video
decoder core: profile 0 (8-bit 4:2:0), sized for 3840x2160 at 120 frames/s.
It takes dequantized coefficients and block commands from the entropy
decoder, predicts intra blocks itself, takes inter predictions from motion
compensation, adds the residual and streams pixels to the loop filter. It is
built as one flat ASAP7 level, an L-shaped block with four SRAM macros, for
943 ps (1.06 GHz) at the SS corner.

![routed vp9_ipr, signal wiring over the L](runs/img/route.png)

The picture (run r21, written by scripts/layout_image.tcl with WIRES=1)
shows the routed block: the transpose SRAMs on the north edge of the west
arm with their channel between them, the line SRAMs on the south edge, and
the notch empty. The placement density of run r04 is in runs/img/place.png.

The block is **not signed off**. The full design has been taken to GDS
with `make signoff` five times, and a whole `signoff run` was made on each
pass in both modes. The latest routed database (run r21) is the global
route of run r19 (commit ed975b0, the netlist and tree of r13), routed in
detail with no iteration limit until no marker was left (nine iterations,
2 h 55 min at 12 threads, 46.7 GB peak), with its clock trees set back to
LVT. Its whole `signoff run` ended with 22 checks passing. Routing and LVS
pass for the first time. DRC fails two rule items in the supply's M5 to M8
via stacks, setup misses by 58.8 ps at SS (TNS -1.10 ns), hold by 8.7 ps
at FF at scan-in endpoints, and 18 pins exceed the slew limit at SS.

The RTL was revised since (commits ab473e2 and dc61292): lossless frames,
the INTER_FRAME outcome of the reverse reset skew, the transpose's own
tile-select registers for the slew misses, and a shorter 4x4 residual path
for the worst setup path. The revision passed the bench of its commit,
coverage, the mutant check and the four-state run, and its placement from a clean
checkout (run r23) reads -432.1 ps before repair, against -470.8 ps for
r13's RTL, and after the clock tree and its repair -28.9 ps (TNS -2.38
ns, run r24; -82.5 ps for r13's), and -36.8 ps after the repair at global
route with no overflow. Its detailed route (run r25, no iteration limit,
12 threads) had not converged after 4 h 49 min, with 16 markers left in the
transpose channel, and was stopped. A second pass of the same RTL (run
r26, commit dca1362), with a 10 um cell keep-out in front of each
transpose SRAM's pin edge, reached the global route with no overflow and
-30.4 ps, and its detailed route was stopped after 3 h 31 min with 11 markers left
after nine iterations, so that the session could land. The routed figures below are
therefore still those of r13's netlist.

The engine's stages were then rebalanced (commit a9e5a3e, run r27). On the
same floorplan, its placement before repair reads a stage spread of 393.4
ps against 761.7 ps and a worst slack of -374.2 ps against -422.8 ps. The
rebalanced RTL passed the bench of its commit, coverage, the mutant check
and the four-state run. Its pass r29 (commits aeee14e and 3f25b1d) adds
density screens over the transpose channel in global placement and M5
straps at 10.8 um. It reached the global route with no overflow and -49.2
ps, and its detailed route converged with no marker after iteration 7, in
2 h 57 min at 12 threads (runs/r29_channel_screens.rst). Its finish,
sign-off run and own checks did not run this session.

Three faults at the ports were then mended (commit 1bd2aab): the 4x4
admission now counts the cycles in which the adder is held, so the 4x4
bound holds after pixel stalls and inter gaps; the level synchronizers of
CTRL.ENABLE, ERROR_CLEAR, the status handshake and CORE_RESET have no
reset, so a reset of one domain no longer forces a level that the other
domain holds; and the inter buffer drops the beats of frames that it will
never use, however many frames lie between. The bench checks each fault
(test=workload and test=stalls with stalled traffic, test=control,
test=reset_cfg, and test=errors with a rejected frame's stale beats), and
each of those checks fails on the RTL of 3df49c3. Shift mode now times
scan_en to every SE pin and clock-gate test enable. The revision has not
been laid out. What is open is listed below and in signoff/pending.

## Targets and measured results

The targets of the specification against the measured figures are given in
the following table. Routed figures come from run r21 and its whole
`signoff run` (runs/r21_full_route.rst); runs/signoff.csv still holds the
recorded figures of r20. Bench figures come from the function run of
commit 1bd2aab. Runs are recorded in
runs/. SRAM timing and power rest on typical-only Liberty and are
estimates.

| Target | Goal | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | 943 ps, WNS >= 0 | -58.8 ps routed and extracted at SS (71 of 48,962 endpoints, TNS -1.10 ns); -374.2 ps placed before repair for the rebalanced RTL (-422.8 ps for the RTL before it on the same floorplan, -470.8 ps for r13's) | r21, r27 | open |
| Hold at FF and SS, 8 ps uncertainty | >= 0 | met at SS; -8.7 ps at FF (8 endpoints) and -2.0 ps at TT at scan-in endpoints | r21 | open |
| Config clock | 10 ns | cfg_clk setup slack +4.60 ns at SS after routing, extracted (cfg_addr[15] to u_cfg/cfg_rdata[13]) | r20 | met |
| Port budgets (490, 360, 425 ps, 5 ns) | in the SDC, from the mean clock arrival | sdc and constrained pass in func and shift | r21 | met |
| Skew at port registers, clock slew | <= 47 ps, 60 ps | clocks passes (port-register skew 43.3 ps at SS in r20) | r21 | met |
| Slew, capacitance, fanout | Liberty limits | 18 pins over the slew limit at SS and TT, 32 at FF, worst 355.1 ps against 320 ps, all on the drain-start tree that the revised RTL replaces | r21 | open |
| 4x4 latency | <= 16 cycles | 14, the worst over every qualifying 4x4 block of the workload with pix_ready high and of stall_chain with pixel stalls and inter gaps (24 on the RTL of 3df49c3) | 1bd2aab | met |
| Reconstruction loop | <= 4 cycles | 4 | 1bd2aab | met |
| 32x32 block, inter | 256 cycles | 256 | 1bd2aab | met |
| 32x32 block, intra | 256 cycles, 260 after a block it depends on | 270 (DC; 265 in H), and 275 after a block it depends on (DC; 265 in H) | 1bd2aab | open |
| Dependent 4x4 interval | 8 cycles | 8 | 1bd2aab | met |
| Bench time | twelve runs under 40 s | 439 us of simulated time (436 us for the bench of 1bd2aab), run with the RTL of commit f7588c5; one run after another on one core beside other runs, 43.5 s of simulation against 44.2 s for the bench of 1bd2aab in the same conditions, and 49 s in all as the bench check counts it | 4058213 | open |
| Stage balance of the engine | spread <= 141 ps | 493.7 ps routed in r29 with the flow's extraction, over every datapath register of the engine grouped by the stage that it ends (the transpose's column registers highest at +488.0 ps, the output into rs_data lowest at -5.7 ps; 189.5 ps over s0 to s12 alone), 530.4 ps after the tree's repair, 881.5 ps placed before repair | r29 | open |
| Cells | planned 150,000 logic cells at LANES = 8, ceiling 300,000 | 151,475 logic cells at synthesis (r13 netlist), size passes; 166,904 cells at synthesis of the revised RTL as the flow counts them | r21, r22 | met |
| SLVT share | <= 35% of cells | 25.7% of 167,889 cells, final database | r21 | met |
| Outline | L, notch 40% x 50% in the north-east, nothing in it, box at most 66,400 um2 | 236.4 x 280.8 um box (66,384 um2), L of 51,997 um2, notch empty (floorplan check, 20 items, on the routed database) | r21 | met |
| Utilization | 54% at start | 54% at synthesis, 59.7% routed, over the L | r21 | met |
| Edges | coef, cfg, clocks west; inter on the notch; pix south | floorplan check passes | r21 | met |
| Layers | signals to M7, M8 and M9 for power | floorplan check passes | r21 | met |
| Macro area | >= 5,900 um2 | 5,921 um2 | r21 | met |
| Global route | no overflow | none after the first route and after the final whole route, each with 30 rip-up rounds, for the revised RTL and for the rebalanced RTL with the channel screens (r19 kept 13 tracks with three rounds) | r24, r26, r29 | met |
| Detailed route, DRC, LVS | clean | r13's netlist: router converged with no marker, routing and lvs pass, drc fails M6.W.2 and V7.M7.EN.1 in the supply's M5 to M8 via stacks (r21); revised RTL: 16 markers left after 4 h 49 min, stopped (r25), and 11 markers left after nine iterations, 3 h 31 min, stopped with the pin-edge keep-out (r26); rebalanced RTL with channel screens and M5 at 10.8 um: router converged with no marker after iteration 7, 2 h 57 min, sign-off's drc and lvs not run (r29); seven-row grid: no M6.W.2 from the platform's deck on its floorplan (r25) | r21, r25, r29 | open |
| Final netlist | equal to synthesis and RTL | equiv and rtl pass (equiv after the probe's netlist was synthesized again) | r21 | met |
| Power | measured on the workload | 93.6 mW at TT on the final netlist; power passes | r21 | met |
| Static IR drop | <= 3% a rail | ir passes (1.14% in r20); with M5 at 10.8 um the grid probe, an estimate, reads 2.18% on VDD on the placed database (1.36% with 5.4 um) | r21, r29 | met |
| Sign-off | SIGNOFF PASS | whole run of r21: 22 checks pass; drc, slack and electrical open | r21 | open |

## What is closed and what is open

Closed: the specification and interface (doc/), the design review table
with 25 findings, the bit-exact reference model and its 20 generated test
cases, the full RTL at LANES = 8 with lossless frames and the INTER_FRAME
outcome of a lost inter_first beat, the top-level testbench (twelve runs),
line and branch coverage (99.92% and 99.71% at commit a9e5a3e), the mutant
check (passing its bars; the survivors are
described in section 18.5 of the specification), the four-state run in
Icarus Verilog, constraints for func and shift, the scan shift simulation,
and the flow from synthesis to GDS with the L-shaped outline, macro and pin
plan, power grid, scan swap, eight stitched chains reordered by clock
arrival, a scan enable tree by location, setup, slew and hold repair after
the tree and again at global route with the clock trees held dont-touch,
and detailed routing to convergence. On the routed database of r21 the
sign-off checks structure, equiv, rtl, gatesim (24 bench runs), routing,
lvs, power, clocks and ir pass.

Open, each listed in signoff/pending:

- Intra 32x32 blocks miss 256 cycles (270 between blocks that read nothing
  of the block before, in DC) and 260 after a block they depend on (275 in
  DC). A block starts only when the previous intra block has issued its
  last beat, and then loads its left column one quad a cycle.
- DRC fails two rule items in the supply grid (r21): M6.W.2, since each
  via stack from an M5 strap to an M8 strap fills the whole 1.6 um of the
  M8 strap and leaves an M6 landing 1.536 um tall against 640 nm, and
  V7.M7.EN.1 at the end cuts of the same stacks. The grid now gives each
  stack seven rows of cuts, which leaves 0.522 um landings on the
  floorplan; it has not yet been routed or checked by sign-off.
- Setup misses 943 ps at SS by 58.8 ps after the converged route (r21;
  60.2 ps in r20), on the path from net8's stage-2 operands into the 4x4
  residual register rs_data. The revised RTL cuts that path from about 18
  to 12 logic levels (-315.4 to -42.4 ps at placement, r13 against r23),
  and the worst placed paths are now the tile-row column copies into
  net8's stage 1 (-432.1 ps) and the engine's fill pointer into coef_ready
  (-380.1 ps). The placed target (WNS no worse than -47 ps before repair)
  has been missed by five RTL attempts (r03 -867 ps, r04 -1,179 ps, r08
  -631 ps, r16 -537 ps and r23 -432.1 ps, the best) and stays open with
  r23's figure.
- Hold misses by 8.7 ps at FF at scan-in endpoints (scan_in[6] to an SI
  pin in the transpose, r21), after the clock trees were set back to LVT
  on the routed database with no repair after it. The flow now holds the
  trees dont-touch in every repair and repairs hold after the final whole
  route at global route, not yet run in a pass.
- 18 pins exceed the slew limit at SS and TT after the converged route,
  and 32 at FF (r21), all on the buffer tree of the engine's drain-start
  register, which selected the first tile of the transpose SRAM's write
  word for all 256 bits, 110 um away. The revised RTL gives the transpose
  its own tile-select registers, one per 64-bit tile row; it is not yet
  routed.
- The stage-balance target (at least 416.2 ps routed in r21 over every
  stage, 370.3 ps over s0 to s11, against 141 ps) is open. The first attempt at it (commit a9e5a3e, run r27) moved the
  4-point ADST's sum out of stage 1, decoded the pair-sum controls a stage
  ahead and moved two compressor levels from stages 5, 8 and 11 into 4, 7
  and 10. At placement before repair the spread fell from 761.7 to 393.4
  ps, with stage 2 now the lowest at -212.6 ps. After the clock tree and
  its repair (run r28) the spread is 245.2 ps against r26's 380.2 ps, but
  the design's worst slack is -57.6 ps against -30.2 ps (TNS -13.4 against
  -3.7 ns). It has not been routed.
- A `make signoff` from an empty build folder took about 5.9 hours with
  r13's netlist (runs/r21_full_route.rst), half of it in detailed routing.
  With the revised RTL the detailed route alone ran 4 h 49 min without
  converging (run r25): its first three iterations took 112 minutes, as
  r21's did, but the last regions in the transpose channel are routed on
  one or two cores, 31.5 minutes for iteration 6 and 69 for iteration 7.
  The keep-out in front of the transpose pin edges (run r26) left the
  first iterations as they were and made the tail faster (iterations 6 to 9
  in 53 minutes against 121 for 6 to 8 in r25), but 11 markers were left
  after iteration 9. The placement shows why: the
  cells that the keep-out moved went to the middle of the channel, at 80%
  to 100% density (runs/img/place_r26.png), where the markers gathered.
  With density screens over the channel in global placement (run r29)
  the channel stands at 20% to 45% (runs/img/place_r29.png), and the
  detailed route converged after iteration 7 in 2 h 57 min, so a whole
  pass is estimated at about 5.8 hours.
- In run r29 all 2,168 clock tree cells reached the final database with no
  supply connection, since the post-tree hook made them dont-touch before
  its global_connect, which skips dont-touch cells, and sign-off's ir
  check stopped on them. The hook now connects them first (commit
  39b6d56); no pass has run with it yet.
- The platform's DRC deck finds no M6.W.2 marker on the floorplan of the
  grid with seven rows (run r25), against 890 on r21's layout. Sign-off's
  deck has not run on that grid.
- The global route of r19 kept 13 tracks of overflow in four tiles; the
  detailed router cleared the area, and the flow's final whole route now
  has 30 rip-up rounds.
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
clone, with an empty HOME and pinned to three cores, passed in 39 min.
