# ============================================================================
# cts_post.tcl : SRAM clock pins, constraints and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Each SRAM clock pin joins the net of the nearest buffer that drives
# flip-flops from the ungated clk tree, so the macros are clocked with their
# own registers. A buffer behind a clock gate is never taken.
proc ::drives_flops {net} {
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [[[$pin getInst] getMaster] isSequential]} {
            return 1
        }
    }
    return 0
}

# True when the buffer's input traces back to the clk port through tree
# buffers only
proc ::on_root_tree {inst} {
    set block [ord::get_db_block]
    set root [[$block findBTerm clk] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        if {$net eq $root} {
            return 1
        }
        set driver {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set inst $driver
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match "clkbuf*" [$inst getName]]} continue
    if {![::on_root_tree $inst]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [::drives_flops $net]} {
        lappend leaves [list $inst $net]
    }
}
if {![llength $leaves]} {
    error "cts_post.tcl: no buffer of the clk tree drives flip-flops"
}

foreach name $::sram_clock_pins {
    set macro [$block findInst $name]
    set pin [$macro findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    if {!$found} {
        error "cts_post.tcl: no location for the clk pin of $name"
    }
    set best {}
    set best_distance {}
    foreach leaf $leaves {
        lassign [[lindex $leaf 0] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    $pin connect [lindex $best 1]
    puts [format "cts_post.tcl: %s clk on %s, %.1f um from its buffer" $name \
        [[lindex $best 1] getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------------
# Constraints with the tree built
# ----------------------------------------------------------------------------

# Port budgets now count from the propagated clock arrival.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan chains in clock arrival order
# ----------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/scan_reorder.tcl
estimate_parasitics -placement

# The reordered chains join flip-flops by clock arrival, not by distance,
# and some SI wires grew past the slew limit, so the nets are repaired
# again before hold.
repair_design
estimate_parasitics -placement

puts "cts_post.tcl: before repair"
report_clock_skew -setup -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

# Hold is repaired with its margin. Setup repair is left to the flow's
# switch: with the design 400 ps from its period it took 23 minutes and
# ended at -390 ps, and is not worth its time until the RTL closes the gap.
if {$::env(CTS_SETUP_REPAIR)} {
    repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -verbose
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_connect
estimate_parasitics -placement

puts "cts_post.tcl: after repair"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
