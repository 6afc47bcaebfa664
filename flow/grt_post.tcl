# ============================================================================
# grt_post.tcl : repair with global-route parasitics before detailed routing
# ============================================================================

# Repair after the tree on placement parasitics left setup at -124 ps in
# run r10, and extraction after routing read -195.9 ps, 612 slew misses
# and 14 hold misses. Global-route parasitics follow the routed layers, so
# slew, setup and hold are repaired again on them before detailed routing.
foreach name {GRT_SLEW_MARGIN GRT_CAP_MARGIN GRT_MAX_FANOUT GRT_SETUP_REPAIR GRT_SETUP_MARGIN GRT_TNS_PERCENT GRT_HOLD_MARGIN
              GRT_FINAL_ITERATIONS} {
    if {![info exists ::env($name)]} {
        error "grt_post.tcl: $name is not set (flow/route.mk)"
    }
}

proc ::grt_report {label} {
    puts "grt_post.tcl: $label"
    report_wns -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc ::reroute_changed {label} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_$label.rpt
    estimate_parasitics -global_routing
}

# The flow's last incremental route, after its power recovery, runs without
# -allow_congestion and so clears the router's setting. The repairs below
# route incrementally too (inside repair_design, and in reroute_changed),
# and stopped on the first overflow with GRT-0232 (runs r14, r15, r17).
# Overflow is judged from the reports instead.
grt::set_allow_congestion 1

source $::env(PROJECT_DIR)/flow/clock_tree.tcl
::hold_clock_tree "global route"

estimate_parasitics -global_routing
::grt_report "before repair"

if {$::env(GRT_MAX_FANOUT) > 0} {
    set_max_fanout $::env(GRT_MAX_FANOUT) [current_design]
}
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN) -verbose
::reroute_changed repair_design

if {$::env(GRT_SETUP_REPAIR)} {
    repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns $::env(GRT_TNS_PERCENT) -verbose
    ::reroute_changed repair_setup
}
::grt_report "after slew and setup repair"

global_route -start_incremental
source $::env(PROJECT_DIR)/flow/useful_skew.tcl
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_useful_skew.rpt
estimate_parasitics -global_routing
::grt_report "after useful skew"

# The incremental routes keep every other route as it was, and after the
# repairs above they left a few tiles of the transpose region over
# capacity (trial r18a; 13 tracks in four tiles in run r19, after three
# rip-up rounds). The whole design is routed again with more rip-up rounds
# (30 cleared r19's overflow in 151 s in a probe), and hold is repaired
# after that route, on its parasitics, since the route changes them.
global_route -congestion_iterations $::env(GRT_FINAL_ITERATIONS) -congestion_report_iter_step 5 \
    -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing
::grt_report "after the final route"

repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose
::reroute_changed repair_hold

global_connect
::grt_report "after hold repair"
