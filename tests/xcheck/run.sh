#!/bin/sh
# =============================================================================
# run.sh : four-state simulation of vp9_ipr after reset
# =============================================================================
#
# Usage: tests/xcheck/run.sh [ROOT]
# ROOT is a copy of the project to simulate, the checkout by default.

set -eu

here=$(cd "$(dirname "$0")/../.." && pwd)
root=$(cd "${1:-$here}" && pwd)
out="$here/build/xcheck"
mkdir -p "$out"
cd "$root"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Icarus with the project's SRAM models and its own clock gate model. Its
# notes on sensitivity lists go to the build log only.
status=0
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb \
    tests/xcheck/xcheck_tb.sv tests/xcheck/icg_cell.sv \
    tb/macros/fakeram7_64x256.sv tb/macros/fakeram_256x128.sv \
    $files > "$out/build.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
    grep -v 'sorry: constant selects in always_\* processes' "$out/build.log" >&2
    echo "xcheck: Icarus build failed (exit $status)" >&2
    exit 1
fi

# A run whose last line before $finish is not XCHECK PASS fails, crash
# included
vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || status=$?
cat "$out/xcheck.log"
last=$(grep -v -e '^$' -e '\$finish called' "$out/xcheck.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "XCHECK PASS" ]; then
    echo "xcheck: failed (exit $status)" >&2
    exit 1
fi
