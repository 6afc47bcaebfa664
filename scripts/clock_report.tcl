# ============================================================================
# clock_report.tcl : clock skew and insertion delay by corner
# ============================================================================

# Run on a database with its clock tree (CLOCK_TREE_BUILT set), with the
# extracted parasitics when SPEF_SLOW and SPEF_FAST are given.

source $::env(PROJECT_DIR)/flow/open_db.tcl
puts "parasitics: [::load_parasitics]"

foreach scene {slow fast} {
    puts "clock latency, $scene corner"
    report_clock_latency -clocks {clk cfg_clk} -scenes $scene -digits 1
    puts "clock skew, $scene corner"
    report_clock_skew -setup -scenes $scene -digits 1
    report_clock_skew -hold -scenes $scene -digits 1
}
