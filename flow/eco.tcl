# ============================================================================
# eco.tcl : repair on the routed database, with extracted parasitics
# ============================================================================

# The repair sees the routed wires' own parasitics, so it catches what
# routing took from the placed estimate. Only new and resized cells move,
# and only the nets on their pins lose their wires and are routed again.

source $::env(PROJECT_DIR)/flow/open_db.tcl

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Hold margin on extracted parasitics. The tree's repair keeps 15 ps for
# what routing takes; here the wires are known, and the margin covers only
# the difference between this extraction and sign-off's.
set hold_margin 10

define_process_corner -ext_model_index 0 X

proc ::extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $::env(RESULTS_DIR) 5_4_eco.spef]
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc ::report_state {label} {
    puts "eco.tcl: $label"
    report_wns -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

::extract
::report_state "before repair, extracted parasitics"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells before the repair, with their masters
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

repair_design -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# New and resized cells are legalized around the locked rest.
set locked {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend moved $inst
    }
}
puts "eco.tcl: [llength $moved] cells new or resized, [llength $locked] locked"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Wires of every net that touches a new, resized or moved cell go, so that
# the router joins their pins afresh.
set torn 0
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr torn
        }
    }
}
puts "eco.tcl: wires of $torn nets removed"

global_route -end_incremental -congestion_report_file \
    [file join $::env(REPORTS_DIR) 5_4_eco_congestion.rpt]

# ----------------------------------------------------------------------------
# Detailed route of the changed nets, fill and supplies
# ----------------------------------------------------------------------------

detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt] \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -or_seed $::env(OR_SEED) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

::extract
::report_state "after repair and routing, extracted parasitics"

write_db [file join $::env(RESULTS_DIR) 5_route.odb]
