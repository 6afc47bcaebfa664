# ============================================================================
# eco.tcl : repair and reroute on the routed database
# ============================================================================

# The stage runs in three sessions, chosen by ECO_STEP (see the Makefile):
# extract, repair and route. The extraction rewrites the wires in memory
# and drops the router's patches, so it never shares a session with a
# database that is written afterwards.
set step $::env(ECO_STEP)
if {$step ni {extract repair route}} {
    error "eco.tcl: ECO_STEP must be extract, repair or route, not $step"
}

set before_spef [file join $::env(RESULTS_DIR) 5_4_eco_before.spef]
set after_spef  [file join $::env(RESULTS_DIR) 5_4_eco.spef]
set placed_odb  [file join $::env(RESULTS_DIR) 5_4_eco_placed.odb]
set routed_odb  [file join $::env(RESULTS_DIR) 5_4_routed.odb]

# Margins on extracted parasitics. The hold margin covers only the
# difference between this extraction and sign-off's, and the slew margin
# the typical corner, which the flow does not load. The setup margin covers
# the nets that the repair changes, which are timed on their placement
# estimate until they are routed again.
set hold_margin  10
set slew_margin  10
set setup_margin 20
set mend_cell    BUFx2_ASAP7_75t_R
set split_cell   BUFx12f_ASAP7_75t_R

# Sign-off's extraction gives the cuts these resistances (ohm); the
# technology LEF gives them none.
proc ::extract {spef} {
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}

# ----------------------------------------------------------------------------
# Extraction of the routed database
# ----------------------------------------------------------------------------

if {$step eq "extract"} {
    read_db $::env(ODB)
    ::extract $before_spef
    exit
}

# ----------------------------------------------------------------------------
# Timing with extracted parasitics
# ----------------------------------------------------------------------------

source $::env(PROJECT_DIR)/flow/open_db.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

proc ::worst_hold {corner} {
    set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return "none"
    }
    return [format %.1f [get_property [lindex $ends 0] slack]]
}

proc ::report_state {label} {
    puts "eco.tcl: $label"
    report_wns -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    puts "eco.tcl: worst hold slack [::worst_hold slow] ps at slow, [::worst_hold fast] ps at fast"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Port budgets count from the clock arrival, which the SDC measures as it
# is read, so the SDC is read again on the extracted wires. The SPEF then
# follows it once more, since a port load set by the SDC is timed wrongly
# until it does.
proc ::load_extracted {spef} {
    set ::env(SPEF_SLOW) $spef
    set ::env(SPEF_FAST) $spef
    ::load_parasitics
    array unset ::clock_arrival::chosen
    read_sdc $::sdc_file
    ::load_parasitics
}

# Offset (ps) from the clock's mean arrival at a corner of the register
# that the SDC took as the ports' reference
proc ::reference_offset {clock corner} {
    lassign [::clock_arrival::measure $clock] name pins means
    set keys [array names ::clock_arrival::chosen $clock,*]
    if {![llength $keys] || ![dict exists $means $corner]} {
        return 0.0
    }
    set pin $::clock_arrival::chosen([lindex $keys end])
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock $corner]
    set offset [expr {($arrival - [dict get $means $corner]) * 1e12}]
    puts [format "eco.tcl: %s ports referenced to %s, %.1f ps from the mean at %s" \
        $clock [get_full_name $pin] $offset $corner]
    return $offset
}

# Pins whose slew is within the margin (%) of their limit, at any corner
proc ::slew_pins {margin} {
    utl::redirectStringBegin
    report_check_types -max_slew -max_count 500
    set text [utl::redirectStringEnd]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> pin limit slew]
            && $slew > $limit * (1.0 - $margin / 100.0)} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

proc ::unrouted_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getTermCount] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {$step eq "repair"} {
    ::load_extracted $before_spef
    ::report_state "before repair, func"
    report_checks -path_delay min -scenes fast -from [get_ports {scan_in[6]}] -format full_clock_expanded

    source $::env(PROJECT_DIR)/flow/clock_tree.tcl
    ::hold_clock_tree "routed repair"

    # Cells before the repair, with their masters
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }

    # Nets that a repair changes are estimated from placement, and the
    # rest keep their extracted parasitics. The global route's own source
    # stops the buffering of a routed net (signal 11 in
    # GlobalRouter::getPinGridPositions), since the router holds no route
    # for it. The incremental route collects the changed nets.
    remove_fillers
    global_route -start_incremental
    est::set_parasitics_src placement

    # Slew. On the route of r21, repair_design left the 32 load pins over
    # the limit, buffered three other nets and cost 252 ps of TNS at SS.
    # Instead, a net with a load over the limit less the margin hands its
    # farther half of loads to a new buffer at their centre, as the clock
    # leaves are split after the tree.
    set split 0
    for {set round 0} {$round < 2} {incr round} {
        set nets [dict create]
        foreach name [::slew_pins $slew_margin] {
            dict set nets [get_full_name [get_nets -of_objects [get_pins $name]]] 1
        }
        if {![dict size $nets]} break
        foreach net_name [dict keys $nets] {
            set net [get_nets $net_name]
            set driver [get_pins -of_objects $net -filter "direction==output"]
            if {[llength $driver] != 1} continue
            set driver_inst [[sta::sta_to_db_pin $driver] getInst]
            if {[$driver_inst isDoNotTouch] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue

            lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
            set ranked {}
            foreach pin [get_pins -of_objects $net -filter "direction==input"] {
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
                lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $pin $x $y]
            }
            set ranked [lsort -real -decreasing -index 0 $ranked]
            set far [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]]
            if {![llength $far]} continue

            set sum_x 0.0
            set sum_y 0.0
            foreach entry $far {
                set sum_x [expr {$sum_x + [lindex $entry 2]}]
                set sum_y [expr {$sum_y + [lindex $entry 3]}]
            }
            set dbu [$block getDbUnitsPerMicron]
            set centre [list [expr {$sum_x / [llength $far] / $dbu}] [expr {$sum_y / [llength $far] / $dbu}]]
            set tag "eco_slew_$split"
            insert_buffer -buffer_cell $split_cell -load_pins [lmap entry $far {lindex $entry 1}] \
                -location $centre -buffer_name $tag -net_name ${tag}_net
            puts [format "eco.tcl: %s (%d loads) splits %d far loads to %s" \
                $net_name [llength $ranked] [llength $far] $tag]
            incr split
        }
    }
    puts "eco.tcl: $split nets split for slew"
    report_tns -digits 1

    # Setup on every violating endpoint. The repair at global route takes
    # only the worst tenth of them and ends at about -40 ps (run r30), and
    # routing keeps that figure, so the routed design is repaired again.
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
    ::report_state "after setup repair, func"
    repair_timing -hold -hold_margin $hold_margin -verbose

    # Input ports are timed from the register nearest the mean clock
    # arrival at both corners together, while sign-off reads each corner
    # alone and takes the register nearest that corner's mean. Port paths
    # keep the difference at the fast corner on top of the margin.
    set port_target [expr {$hold_margin + max(0.0, [::reference_offset clk fast])}]

    # Hold repair can leave a few endpoints in every round (RSZ-0064). A
    # buffer goes in front of each endpoint still under zero, and of each
    # port path under its target.
    for {set round 0} {$round < 3} {incr round} {
        set ends [concat \
            [find_timing_paths -path_delay min -scenes fast -group_path_count 50 \
                 -endpoint_path_count 1 -slack_max 0] \
            [find_timing_paths -from [all_inputs] -path_delay min -scenes fast -group_path_count 50 \
                 -endpoint_path_count 1 -slack_max $port_target]]
        set pins [dict create]
        foreach end $ends {
            dict set pins [get_full_name [get_property $end endpoint]] [get_property $end slack]
        }
        if {![dict size $pins]} break
        set index 0
        dict for {name slack} $pins {
            set tag "eco_hold_${round}_$index"
            puts [format "eco.tcl: %s (%.1f ps) behind %s" $name $slack $tag]
            insert_buffer -buffer_cell $mend_cell -load_pins [get_pins $name] -buffer_name $tag -net_name ${tag}_net
            incr index
        }
    }

    # Sign-off times hold in shift mode too, where scan_en is free. A second
    # read_sdc adds to the first, so the func case analysis is taken off.
    unset_case_analysis [get_ports scan_en]
    read_sdc constraints/shift.sdc
    puts "eco.tcl: shift mode, worst hold slack [::worst_hold slow] ps at slow, [::worst_hold fast] ps at fast"
    repair_timing -hold -hold_margin $hold_margin -verbose
    read_sdc $sdc_file

    # New and resized cells are legalized around the locked rest.
    set locked {}
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            lappend changed $inst
        }
    }
    set added 0
    foreach inst $changed {
        if {![dict exists $before [$inst getName]]} {
            incr added
        }
    }
    puts "eco.tcl: [llength $changed] cells new or resized ($added new), [llength $locked] locked"

    detailed_placement
    global_route -end_incremental -allow_congestion \
        -congestion_report_file [file join $::env(REPORTS_DIR) 5_4_eco_congestion.rpt]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # The incremental route takes the wires of every changed net off. A
    # net left without wire must keep a guide, or the router cannot join
    # its pins.
    set unrouted [::unrouted_nets]
    set unguided {}
    foreach net $unrouted {
        if {![llength [$net getGuides]]} {
            lappend unguided [$net getName]
        }
    }
    puts "eco.tcl: [llength $unrouted] nets to route, [llength $unguided] of them without guides"
    if {[llength $unguided]} {
        error "eco.tcl: no route guide on [lrange $unguided 0 9]"
    }

    ::report_state "after repair, before routing, func"
    write_db $placed_odb
    exit
}

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------

# A route can stop on a pin without access point (DRT-1231, run r10) that
# the repair did not touch. The router keeps its own copy of the design
# for the session, so each attempt is a session of its own: this one takes
# the wires of the nets round that pin off, writes the database back and
# ends, and the Makefile starts the next attempt. The radius (um) of the
# cells whose nets go grows with each attempt. Clock nets keep their wires,
# so that the tree's timing stays as built.
set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
set radii   {0 2 5}

# Access points. A fresh pin access gives some untouched pins other
# points than their routed wires use, and the router then stopped on
# them (DRT-1231) wherever a marker made it rip such a net up. The
# route keeps the database's points instead, and each new cell takes
# those of a placed twin of the same master and orientation, at the
# same offset to the tracks of every routing layer or, failing that,
# of the three lowest, which its pins reach.
set periods [dict create exact {1 1} near {1 1}]
foreach grid [$block getTrackGrids] {
    set level [[$grid getTechLayer] getRoutingLevel]
    foreach scope {exact near} {
        if {$scope eq "near" && $level > 3} continue
        lassign [dict get $periods $scope] period_x period_y
        foreach axis {X Y} {
            for {set index 0} {$index < [$grid getNumGridPatterns$axis]} {incr index} {
                set step [lindex [$grid getGridPattern$axis $index] 2]
                set period [expr {$axis eq "X" ? $period_x : $period_y}]
                set a $period
                set b $step
                while {$b} {
                    lassign [list $b [expr {$a % $b}]] a b
                }
                set period [expr {$period / $a * $step}]
                if {$axis eq "X"} {
                    set period_x $period
                } else {
                    set period_y $period
                }
            }
        }
        dict set periods $scope [list $period_x $period_y]
    }
}

set twins [dict create]
set bare {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set signal 0
    set covered 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
        incr signal
        if {[llength [$iterm getPrefAccessPoints]]} {
            incr covered
        }
    }
    if {!$signal} continue
    lassign [$inst getLocation] x y
    set keys {}
    dict for {scope period} $periods {
        lappend keys [list $scope [[$inst getMaster] getName] [$inst getOrient] \
            [expr {$x % [lindex $period 0]}] [expr {$y % [lindex $period 1]}]]
    }
    if {$covered == $signal} {
        foreach key $keys {
            if {![dict exists $twins $key]} {
                dict set twins $key $inst
            }
        }
    } else {
        lappend bare [list $inst $keys]
    }
}

set lent 0
set orphans {}
foreach entry $bare {
    lassign $entry inst keys
    set twin {}
    foreach key $keys {
        if {[dict exists $twins $key]} {
            set twin [dict get $twins $key]
            break
        }
    }
    if {$twin eq {}} {
        lappend orphans [$inst getName]
        continue
    }
    $inst setPinAccessIdx [$twin getPinAccessIdx]
    foreach iterm [$inst getITerms] {
        set source [$twin findITerm [[$iterm getMTerm] getName]]
        foreach point [$source getPrefAccessPoints] {
            $iterm setAccessPoint [$point getMPin] $point
        }
    }
    incr lent
}
puts "eco.tcl: tracks repeat every [dict get $periods exact] (all layers) and [dict get $periods near] (M1 to M3) dbu"
puts "eco.tcl: access points of a twin lent to $lent cells, [llength $orphans] without twin"
# Without a twin for every new cell, the router finds the access afresh.
set access [expr {[llength $orphans] ? {} : {-no_pin_access}}]

set unrouted [llength [::unrouted_nets]]
puts "eco.tcl: attempt $attempt, $unrouted nets to route"

set start [clock seconds]
utl::teeStringBegin
set failed [catch {
    detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt] {*}$access {*}$::env(DETAILED_ROUTE_ARGS)
} message]
set output [utl::teeStringEnd]
set minutes [expr {([clock seconds] - $start) / 60.0}]
set iterations [regexp -all {Start \d+\S* optimization iteration} $output]

if {$failed} {
    if {![regexp {DRT-1231\]\s+Pin\s+(\S+)\s+does not have access point} $output -> pin_name]} {
        error "eco.tcl: detailed route failed: $message"
    }
    if {$attempt > [llength $radii]} {
        error "eco.tcl: $pin_name still has no access point after $attempt attempts"
    }
    # The router prints the database's own name, escapes included.
    set inst_name [file dirname $pin_name]
    set origin [$block findInst $inst_name]
    if {$origin eq "NULL"} {
        error "eco.tcl: no instance $inst_name for $pin_name"
    }

    set radius [expr {[lindex $radii [expr {$attempt - 1}]] * [$block getDbUnitsPerMicron]}]
    set box [$origin getBBox]
    set torn 0
    set cells 0
    foreach inst [$block getInsts] {
        set other [$inst getBBox]
        if {[$other xMax] < [$box xMin] - $radius || [$other xMin] > [$box xMax] + $radius
            || [$other yMax] < [$box yMin] - $radius || [$other yMin] > [$box yMax] + $radius} continue
        incr cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr torn
            }
        }
    }
    puts [format "eco.tcl: attempt %d stopped after %.1f min on %s; wires of %d nets on %d cells within %d um taken off" \
        $attempt $minutes $pin_name $torn $cells [lindex $radii [expr {$attempt - 1}]]]
    write_db $::env(ODB)
    exit
}

set markers [drt::detailed_route_num_drvs]
puts [format "eco.tcl: detailed route of %d nets, %d iterations, %.1f min, %d markers (attempt %d)" \
    $unrouted $iterations $minutes $markers $attempt]
if {$markers > 0} {
    write_db [file join $::env(RESULTS_DIR) 5_4_eco_markers.odb]
    error "eco.tcl: $markers markers left after the detailed route"
}

# ----------------------------------------------------------------------------
# Fill, supplies and the routed figures
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $routed_odb

::extract $after_spef
::load_extracted $after_spef
::report_state "after repair and routing, func"
unset_case_analysis [get_ports scan_en]
read_sdc constraints/shift.sdc
::load_parasitics
::report_state "after repair and routing, shift"
