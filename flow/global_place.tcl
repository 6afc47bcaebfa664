# ============================================================================
# global_place.tcl : after global placement, scan chains and supplies
# ============================================================================

source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/scan_enable_tree.tcl

# Port and repair buffers from this stage join the supply nets.
global_connect

# Density screens off before legalization (flow/channel_screen.tcl)
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}
