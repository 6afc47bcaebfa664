# ============================================================================
# func.sdc : vp9_ipr constraints, functional mode
# ============================================================================

source constraints/query.tcl
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk     -period 943   [found ports clk]
create_clock -name cfg_clk -period 10000 [found ports cfg_clk]

# Functional mode holds scan shift off at every flip-flop and clock gate.
# The flow places with scan_en free instead, so that its tree is repaired.
if {![info exists ::scan_enable_free]} {
    # The chip holds scan_en at 0 whenever the block runs, so it has no
    # functional budget. Its edges are timed in shift mode.
    set_case_analysis 0 [found ports scan_en]
}

source constraints/margins.tcl
source constraints/boundary.tcl
source constraints/core_ports.tcl
source constraints/config_ports.tcl

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# scan_in reaches only the SI pin of the first flip-flop of its chain, whose
# value is not captured while scan_en is 0. The chains are still timed in
# this mode so that no endpoint is left unconstrained: chain 0 on cfg_clk at
# its shift budget, chains 1 to 7 on clk at the budget of the coefficient
# stream on the same edge.
set scan_core_in  {}
set scan_core_out {}
foreach chain {1 2 3 4 5 6 7} {
    lappend scan_core_in  "scan_in\[$chain\]"
    lappend scan_core_out "scan_out\[$chain\]"
}

set_input_delay  {*}$config -max 5000 [inputs {scan_in[0]}]
set_input_delay  {*}$config -min 0    [inputs {scan_in[0]}]
set_output_delay {*}$config -max 5000 [outputs {scan_out[0]}]
set_output_delay {*}$config -min 0    [outputs {scan_out[0]}]

set_input_delay  {*}$core -max 490 [inputs $scan_core_in]
set_input_delay  {*}$core -min 0   [inputs $scan_core_in]
set_output_delay {*}$core -max 490 [outputs $scan_core_out]
set_output_delay {*}$core -min 0   [outputs $scan_core_out]

# The flow repairs the scan enable tree at the functional period, with the
# coefficient stream's 490 ps outside, a tighter target than the shift
# budget that sign-off holds it to.
if {[info exists ::scan_enable_free]} {
    set_input_delay {*}$core -max 490 [inputs scan_en]
    set_input_delay {*}$core -min 0   [inputs scan_en]
}

# Crossing bounds from each whole clock
set core_launch   [found clocks clk]
set config_launch [found clocks cfg_clk]
source constraints/crossings.tcl
