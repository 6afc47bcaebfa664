# ============================================================================
# route.mk : ORFS routing and finishing settings for vp9_ipr
# ============================================================================

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_pre.tcl
# Repair at global route is an own hook in place of the flow's, with its
# own margins. Slew is held 30% under the limit: routed nets of run r13
# still missed it by up to 1.5% at SS with 20%, on one transpose net that a
# BUFx24 drove to 55 loads. Setup is repaired there on every failing
# endpoint with a 20 ps margin. On the worst tenth with no margin, as until
# run r30, it stopped at -41.7 ps and the route kept -33.1 ps at SS. On a
# copy of r30's global route the full repair reached +0.7 ps in 21 minutes
# at 3 threads, 1,159 cells resized and 225 buffers added.
# GRT_MAX_FANOUT sets a fanout limit for the slew repair (0: none); a limit
# of 40 cost 385 ps of setup in trial r18c.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(PROJECT_DIR)/flow/grt_post.tcl
export GRT_SLEW_MARGIN  = 30
export GRT_CAP_MARGIN   = 10
export GRT_SETUP_REPAIR = 1
export GRT_SETUP_MARGIN = 20
export GRT_MAX_FANOUT   = 0
export GRT_TNS_PERCENT  = 100
export GRT_HOLD_MARGIN  = $(CTS_HOLD_MARGIN)
# Rip-up rounds of the whole route that ends the repair
export GRT_FINAL_ITERATIONS = 30

# A global route left with overflow still goes on to detailed routing, so
# that a pass to GDS is made and the overflow is judged from its report.
# The first route needs none left, since the flow's own incremental route
# after its power recovery runs without -allow_congestion: with three
# rip-up rounds the netlist of dc61292 kept 6 tracks over capacity and that
# route stopped with GRT-0116 (run r24). 30 rounds cleared r19's overflow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 \
	-allow_congestion -verbose

# Detailed route with no iteration limit. In run r21 it converged at its
# ninth iteration with no marker, in 2 h 55 min at 12 threads, and the
# first two iterations took 73 minutes of it. A report of the markers is
# written after every iteration.
export DETAILED_ROUTE_ARGS = -or_seed $(OR_SEED) -verbose 1 -drc_report_iter_step 1

# ASAP7's technology LEF has no antenna rules.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Finish. The platform gives M8 and M9 no resistance, which stops the
# final report's drop analysis.
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_pre.tcl
