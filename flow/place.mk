# ============================================================================
# place.mk : ORFS placement settings for vp9_ipr
# ============================================================================

export PLACE_DENSITY         = 0.62
export PRE_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/channel_screen.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/detail_place.tcl
export SKIP_REPORT_METRICS   = 1

# Timing-driven global placement first removes every buffer, the scan
# enable tree too, and its first repair pass then ran over twenty minutes
# on this netlist without finishing. Placement is driven by wire length and
# routability, and timing is repaired after the resizing step and the tree.
export GPL_TIMING_DRIVEN     = 0

# Density screens over the transpose channel in global placement
# (flow/channel_screen.tcl): the channel's own density cap in percent, then
# the depth in um and the cap of the band below the transpose SRAMs
export CHANNEL_SCREEN        = 50 30 70
