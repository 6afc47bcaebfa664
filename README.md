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
(run r07, `make signoff` on a clean checkout of commit 8b5b0b7, the RTL of
the freeze), and a whole `signoff run` was made on it in both modes:
@@VERDICT@@. After that pass, the transform engine's control registers were
copied per lane group for the worst setup paths (commit 1773257, run r08),
which has been taken through placement only. What is open is listed below
and in signoff/pending.

## Targets and measured results

The targets of the specification against the measured figures are given in
the following table. Bench figures come from `signoff run --only
lock,design,bench` on commit 1773257. Runs are recorded in runs/ (r07: the
first pass to GDS with the whole sign-off run; r08: placement of the
current RTL). SRAM timing rests on typical-only Liberty and is an estimate.

| Target | Goal | Measured | Run | Status |
|---|---|---|---|---|
@@TABLE@@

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

@@OPEN@@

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
peaked at 46.3 GB in run r07.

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
