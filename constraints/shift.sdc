# ============================================================================
# shift.sdc : vp9_ipr constraints, scan shift mode
# ============================================================================

source constraints/query.tcl
source /opt/signoff/sdc.tcl

# Clocks, both at the tester's shift rate
create_clock -name clk     -period 10000 [found ports clk]
create_clock -name cfg_clk -period 10000 [found ports cfg_clk]

# scan_en is left free. It is 1 while the chains shift and 0 for each
# capture, so its edges into and out of capture are timed at the shift rate
# to every SE pin and clock gate test enable, from its budget below.

source constraints/margins.tcl
source constraints/boundary.tcl
source constraints/core_ports.tcl
source constraints/config_ports.tcl

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chain 0 on cfg_clk
set_input_delay  {*}$config -max 5000 [inputs {scan_in[0]}]
set_input_delay  {*}$config -min 0    [inputs {scan_in[0]}]
set_output_delay {*}$config -max 5000 [outputs {scan_out[0]}]
set_output_delay {*}$config -min 0    [outputs {scan_out[0]}]

# Chains 1 to 7 and the enable on clk
set scan_core_in  {}
set scan_core_out {}
foreach chain {1 2 3 4 5 6 7} {
    lappend scan_core_in  "scan_in\[$chain\]"
    lappend scan_core_out "scan_out\[$chain\]"
}

set_input_delay  {*}$core -max 5000 [inputs [concat scan_en $scan_core_in]]
set_input_delay  {*}$core -min 0    [inputs [concat scan_en $scan_core_in]]
set_output_delay {*}$core -max 5000 [outputs $scan_core_out]
set_output_delay {*}$core -min 0    [outputs $scan_core_out]

# The tester drives both clocks at one period and phase, so scan_en, timed on
# clk, is timed into chain 0's SE pins on cfg_clk as an ordinary path. The
# crossing bounds therefore start at the registers, since from the whole
# clock they would hold scan_en to 943 ps with its budget of 5,000 ps
# outside.
set core_launch   [registers clk]
set config_launch [registers cfg_clk]
source constraints/crossings.tcl
