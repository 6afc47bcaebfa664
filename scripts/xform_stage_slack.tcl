# ============================================================================
# xform_stage_slack.tcl : worst setup slack of each transform engine stage
# ============================================================================

# Endpoints are the D pins of the registers under u_xform, grouped by the
# stage prefix of their names (s1_, s2_, ...), inside generate scopes too.
# The stage-balance target is 15% of the period.

source $::env(PROJECT_DIR)/flow/open_db.tcl
puts "parasitics: [::load_parasitics]"

set target 141.0

# True when a tie cell drives the pin's net
proc tied {pin} {
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $other direction] eq "output"
            && [string match TIE* [get_property [get_lib_cells -of_objects [get_cells -of_objects $other]] name]]} {
            return 1
        }
    }
    return 0
}

set tied_count 0
set worst {}
set where {}
set count {}
foreach inst [get_cells -hierarchical *] {
    set name [get_full_name $inst]
    if {![regexp {^u_xform/(?:.*[/.])?s(\d+)_[^/.]*(?:\[\d+\])*[^/]*$} $name -> stage]} continue
    set pin [get_pins -quiet $name/D]
    if {![llength $pin]} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
        # A D pin tied to a constant has no path. Any other has a fault.
        if {[tied $pin]} {
            incr tied_count
            continue
        }
        error "xform_stage_slack.tcl: $name/D has no setup check"
    }
    dict incr count $stage
    if {![dict exists $worst $stage] || $slack < [dict get $worst $stage]} {
        dict set worst $stage $slack
        dict set where $stage $name
    }
}
if {[dict size $worst] < 2} {
    error "xform_stage_slack.tcl: found [dict size $worst] stages under u_xform, expected registers named s1_, s2_, ..."
}

puts [format "%-6s %10s %12s  %s" stage endpoints "slack (ps)" "worst endpoint"]
foreach stage [lsort -integer [dict keys $worst]] {
    puts [format "s%-5s %10d %12.1f  %s" $stage [dict get $count $stage] [dict get $worst $stage] [dict get $where $stage]]
}

set slacks [dict values $worst]
set spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
puts "$tied_count stage registers with a tied D pin, left out"
puts [format "spread %.1f ps, target %.1f ps" $spread $target]
if {$spread > $target} {
    error "xform_stage_slack.tcl: stage slack spread [format %.1f $spread] ps exceeds $target ps"
}
