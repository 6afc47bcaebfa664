# ============================================================================
# timing_vt.tcl : last setup and hold misses mended by Vt swaps
# ============================================================================

# The last timing repair runs at global route, on its own parasitics, and
# the detailed route moves slack by a few ps either way. On the routed
# database a cell may still take another Vt of the same cell, which has
# the same outline and pins, so no wire changes. Setup misses at SS take
# faster cells on their paths, largest delay first, and hold misses at FF
# take slower ones. Each swap is kept only if it gains 0.5 ps and the other
# check keeps its margin through that cell. Registers, clock gates and the clock tree (dont-touch)
# keep their cells. The timing is read on an extraction of the routed
# database (ECO_STEP extract of flow/eco.tcl), from SPEF.
foreach name {ODB SPEF OUT_ODB} {
    if {![info exists ::env($name)]} {
        error "timing_vt.tcl: $name is not set"
    }
}
set ::env(SPEF_SLOW) $::env(SPEF)
set ::env(SPEF_FAST) $::env(SPEF)
source $::env(PROJECT_DIR)/flow/open_db.tcl
::load_parasitics
array unset ::clock_arrival::chosen
read_sdc $::sdc_file
::load_parasitics

# Margins in ps over this extraction, for the difference from sign-off's.
set ::setup_margin 5.0
set ::hold_margin  5.0
set ::max_swaps    400
# Tries in all and for each endpoint; each costs an update of the timing
# (0.64 s a try on the tree database of run r35).
set ::max_tries    1500
set ::end_tries    12
# A slower cell may not take its net's slew past 80% of the cells' limit
# of 320 ps at SS.
set ::slew_cap     256.0
set ::faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set ::slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}

proc ::ends {delay corner margin} {
    return [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
}

proc ::end_slack {delay corner endpoint} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -to $endpoint -group_path_count 1]
    if {![llength $paths]} {
        return 1e6
    }
    return [get_property [lindex $paths 0] slack]
}

proc ::through_slack {delay corner pin} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -through $pin -group_path_count 1]
    if {![llength $paths]} {
        return 1e6
    }
    return [get_property [lindex $paths 0] slack]
}

# Worst slew in ps over the pins of the net that a pin drives
proc ::net_slew {pin} {
    set worst 0.0
    foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
        foreach property {slew_max_rise slew_max_fall} {
            set worst [expr {max($worst, [get_property $load $property])}]
        }
    }
    return $worst
}

# The cells of a path that may take another Vt, as {instance output-pin
# delay}, largest delay first
proc ::path_cells {path} {
    set cells {}
    set previous {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        # A port has no cell and is passed over.
        if {$previous ne {} && [get_property $pin direction] eq "output"
            && ![catch {get_cells -of_objects $pin} inst] && [llength $inst] == 1} {
            set master [get_property $inst ref_name]
            if {![regexp {^(DFF|SDF|DHL|DLL|ICG|TAP|FILL|DECAP)} $master]
                && ![[sta::sta_to_db_inst $inst] isDoNotTouch]} {
                lappend cells [list $inst $pin [expr {$arrival - $previous}]]
            }
        }
        set previous $arrival
    }
    return [lsort -real -decreasing -index 2 $cells]
}

# Swaps along the paths of one check until each endpoint has its margin.
# kind is setup or hold.
proc ::mend {kind} {
    if {$kind eq "setup"} {
        lassign {max slow min fast} delay corner other_delay other_corner
        set margin $::setup_margin
        set other_margin $::hold_margin
        set map $::faster
    } else {
        lassign {min fast max slow} delay corner other_delay other_corner
        set margin $::hold_margin
        set other_margin $::setup_margin
        set map $::slower
    }
    set left {}
    # Path ends go stale once the timing is updated, so only their
    # endpoints are kept.
    set endpoints [lmap path [::ends $delay $corner $margin] {get_property $path endpoint}]
    foreach endpoint $endpoints {
        set slack [::end_slack $delay $corner $endpoint]
        if {$slack >= $margin} continue
        # The worst path to the endpoint is read again after each swap, since
        # another path may then bind. A cell is tried once at each Vt, and a
        # swap must gain at least 0.5 ps.
        set tried [dict create]
        for {set attempt 0} {$attempt < $::end_tries && $slack < $margin && [llength $::swapped] < $::max_swaps
                             && $::tries < $::max_tries} {incr attempt} {
            set paths [find_timing_paths -path_delay $delay -scenes $corner -to $endpoint -group_path_count 1]
            set candidate {}
            foreach entry [::path_cells [lindex $paths 0]] {
                lassign $entry inst pin
                set master [get_property $inst ref_name]
                set key "[get_full_name $inst] $master"
                if {[dict exists $tried $key]} continue
                dict set tried $key 1
                set target [string map $map $master]
                if {$target eq $master} continue
                set cell [get_lib_cells -quiet */$target]
                if {![llength $cell]} continue
                set candidate [list $inst $pin $master $target [lindex $cell 0]]
                break
            }
            if {$candidate eq {}} break
            lassign $candidate inst pin master target cell
            set name [get_full_name $inst]
            incr ::tries
            replace_cell $inst $cell
            set other_after [::through_slack $other_delay $other_corner $pin]
            set after [::end_slack $delay $corner $endpoint]
            if {$other_after < $other_margin || $after < $slack + 0.5
                || ($kind eq "hold" && [::net_slew $pin] > $::slew_cap)} {
                replace_cell $inst [lindex [get_lib_cells */$master] 0]
                continue
            }
            puts [format "timing_vt.tcl: %s %s %s to %s, %s %.1f to %.1f ps, %s through it %.1f ps" \
                $kind $name $master $target [get_full_name $endpoint] $slack $after \
                [expr {$kind eq "setup" ? "hold" : "setup"}] $other_after]
            lappend ::swapped "$kind $name $master $target"
            set slack $after
        }
        if {$slack < $margin} {
            lappend left [list [get_full_name $endpoint] $slack]
        }
    }
    puts "timing_vt.tcl: $kind, [llength $left] endpoints still under the margin of $margin ps"
    foreach entry [lrange $left 0 9] {
        puts [format "    %s %.1f ps" {*}$entry]
    }
}

proc ::state {label} {
    puts "timing_vt.tcl: $label"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    foreach corner {slow fast} {
        set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack]
        if {[llength $paths]} {
            puts [format "timing_vt.tcl: worst hold at %s %.1f ps" $corner \
                [get_property [lindex $paths 0] slack]]
        }
    }
}

set ::swapped {}
set ::tries 0
::state "before the swaps"
::mend setup
::mend hold
::state "after the swaps"
puts "timing_vt.tcl: [llength $::swapped] cells swapped in $::tries tries"

set report [open [file join $::env(REPORTS_DIR) 5_5_timing_vt.txt] w]
puts $report "# cells swapped by flow/timing_vt.tcl: check, instance, master before, master after"
foreach line $::swapped {
    puts $report $line
}
close $report

write_db $::env(OUT_ODB)
