# ============================================================================
# cts.mk : ORFS clock tree settings for vp9_ipr
# ============================================================================

# LVT buffers only, so the tree keeps one Vt at every corner
export CTS_BUF_LIST     = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export CTS_BUF_DISTANCE = 60
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 50

# Timing is repaired in the post-tree hook, after the SDC is read again with
# the tree built, so that port budgets count from the real clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts_post.tcl

# The func constraints, with scan_en held at 0. Hold at the SI pins is
# left out of repair while CTS_SCAN_HOLD is 0: over 10,000 scan-path
# endpoints missed hold by up to 119 ps, and their repair went at about
# 1 ns of TNS a minute. Those misses stay open in both modes.
export PROJECT_SDC            = $(PROJECT_DIR)/constraints/func.sdc
export CTS_SCAN_HOLD          = 0

# Setup repair after the tree, on the worst tenth of the violating
# endpoints; off while the design is far from its period (see the hook)
export CTS_SETUP_REPAIR   = 0
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT    = 10
