# ============================================================================
# open_db.tcl : read a flow database with both corners and an SDC
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)

# From the clock tree on, port budgets count from the propagated arrival.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}

set sdc_file constraints/func.sdc
if {[info exists ::env(SDC)]} {
    set sdc_file $::env(SDC)
}
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted parasitics of a routed database, one file a corner
# (SPEF_SLOW, SPEF_FAST), or else the placement estimate
proc ::load_parasitics {} {
    if {[info exists ::env(SPEF_SLOW)] && [info exists ::env(SPEF_FAST)]} {
        read_spef -corner slow $::env(SPEF_SLOW)
        read_spef -corner fast $::env(SPEF_FAST)
        return extracted
    }
    estimate_parasitics -placement
    return placement
}
