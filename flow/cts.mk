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

# The func constraints, with scan_en held at 0, so that hold repair leaves
# the SE pins alone. The SI pins' hold checks do not depend on SE and are
# repaired with the rest, after the chains are reordered by clock arrival.
export PROJECT_SDC            = $(PROJECT_DIR)/constraints/func.sdc

# Setup repair after the tree, on the worst tenth of the violating
# endpoints. It was off while placed slack was -1.2 ns (runs r05 to r07;
# in run r05 it took 23 minutes for -390 ps); with the engine's control
# copied per lane group the placed slack is -631 ps (run r08), and the
# repair is on.
export CTS_SETUP_REPAIR   = 1
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT    = 10

# Hold margin of the repair after the tree. With 10 ps (run r07) the routed
# design missed hold at 4 to 9 endpoints, by up to 10 ps at FF inside the
# chains and 23 ps at SS from unbuffered scan ports. A margin of 25 ps put
# 24,384 endpoints under repair, nearly all SI links with 0 to 25 ps of
# slack, at about 1.4 buffers each. The few endpoints that routing takes
# further are left to the repair on the routed database.
export CTS_HOLD_MARGIN = 15

# Buffers allowed ahead of a clock gate whose port registers are early.
# The tree builder balances a gated branch only coarsely, and the input
# gates of the coefficient and inter buffers sit near the clock's entry:
# with no buffer their port registers end 50 ps or more before the mean
# arrival after routing, against the 47.15 ps window. Each buffer moves the
# launch from those registers as late, which the setup repairs after the
# tree and at global route then meet.
export CTS_GATE_DELAY_MAX ?= 4
