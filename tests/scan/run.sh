#!/bin/sh
# =============================================================================
# run.sh : scan shift simulation of a vp9_ipr netlist
# =============================================================================
#
# Usage: tests/scan/run.sh [NETLIST]
# Exits non-zero unless the last line is SCAN PASS.

exec python3 "$(dirname "$0")/scan_sim.py" "$@"
