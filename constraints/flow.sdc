# ============================================================================
# flow.sdc : functional constraints with scan_en free, for the flow
# ============================================================================

# Read from the clock tree on. The flow builds one netlist for both modes.
# With scan_en free, repair buffers its tree and repairs hold on the scan
# paths, which sign-off then times in shift mode with scan_en held at 1.
set ::scan_enable_free 1
source constraints/func.sdc
