# ============================================================================
# grt_pre.tcl : supplies and clock wires before global routing
# ============================================================================

# Cells added by the tree and its repair join the supply nets.
global_connect

# The tree is timed with M5 wires, as it was built.
set_wire_rc -clock -layer M5
