# ============================================================================
# grt_pre.tcl : supplies and clock wires before global routing
# ============================================================================

# Cells added by the tree and its repair join the supply nets.
global_connect

# The tree is timed with M5 wires, as it was built.
set_wire_rc -clock -layer M5

# Layer capacity held back from the global route. The platform holds back
# 25% on every layer. With that, the first pass (run r07) used 43% of M2
# and 48% of M3 but 22% of M4 and under 16% above, and the detailed
# router's first iteration left 58,300 markers, 40,000 of them on M2 and
# M3 (18,102 end-of-line keep-out markers on M2 alone). More is held back
# on M2 and M3, so that the global route lifts wires to M4 to M7.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
