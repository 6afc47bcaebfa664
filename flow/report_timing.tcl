# ============================================================================
# report_timing.tcl : placed timing at the slow and fast corners
# ============================================================================

source $::env(PROJECT_DIR)/flow/open_db.tcl
puts "parasitics: [::load_parasitics]"

# ----------------------------------------------------------------------------
# Setup at SS
# ----------------------------------------------------------------------------

puts "setup, slow corner: worst endpoints by group"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -path_group clk -group_path_count 20 \
    -endpoint_path_count 1 -format summary
report_checks -path_delay max -scenes slow -path_group clk -group_path_count 3 \
    -fields {fanout} -digits 1
report_wns -max -digits 1
report_tns -max -digits 1

# ----------------------------------------------------------------------------
# Hold at FF
# ----------------------------------------------------------------------------

puts "hold, fast corner: worst endpoints by group"
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_worst_slack -min -digits 1
