# ============================================================================
# flow.sdc : functional constraints with scan_en free, for the flow
# ============================================================================

# Read by placement. The flow builds one netlist for both modes. With
# scan_en free, the resizing step repairs the scan enable tree, which
# sign-off then times in shift mode.
set ::scan_enable_free 1
source constraints/func.sdc
