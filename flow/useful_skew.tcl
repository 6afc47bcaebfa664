# ============================================================================
# useful_skew.tcl : late clock for setup misses with slack after them
# ============================================================================

# After the setup repair at global route, the last misses at SS end in
# stage-2 operand registers of the transform networks (run r35: -45.3 ps,
# net8's s2_ops, where the launch branch of the tree is the slower one and
# the data path is SLVT already). Those registers launch paths with 38 ps
# or more to spare and take their data with 29 ps or more of hold. Such a
# register gets its clock through up to three more buffers, which move slack
# from the paths that it launches to the paths that it ends. Port
# registers keep their clock for the port-register skew, and a register
# whose launched paths or hold would keep less than the margins stays as
# it is.

set ::skew_cell        BUFx2_ASAP7_75t_L
set ::skew_step        15.0
set ::skew_max_steps   3
set ::skew_setup_keep  20.0
set ::skew_hold_keep   15.0
set ::skew_max_ends    200

source $::env(PROJECT_DIR)/flow/port_registers.tcl

proc ::skew_slack {delay corner args} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner {*}$args -group_path_count 1]
    if {![llength $paths]} {
        return 1e6
    }
    return [get_property [lindex $paths 0] slack]
}

set block [ord::get_db_block]
set skew_ports [::port_registers]

# Misses and their registers, read before any edit, since a path end goes
# stale once the timing changes
set misses {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count $::skew_max_ends \
                  -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    lappend misses [list [get_property $path endpoint] [get_property $path slack]]
}

set groups [dict create]
set chosen 0
foreach miss $misses {
    lassign $miss endpoint slack
    if {[catch {get_cells -of_objects $endpoint} cell] || [llength $cell] != 1} continue
    set inst [sta::sta_to_db_inst $cell]
    if {![::is_flop $inst] || [dict exists $skew_ports [$inst getName]]} continue
    if {[get_property $endpoint lib_pin_name] ne "D"} continue
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
    if {[llength $clock_pin] != 1} continue

    set steps [expr {min($::skew_max_steps, int(ceil(-$slack / $::skew_step)))}]
    set launch [::skew_slack max slow -from $clock_pin]
    set hold   [::skew_slack min fast -to $endpoint]
    set room [expr {min(($launch - $::skew_setup_keep), ($hold - $::skew_hold_keep)) / $::skew_step}]
    set steps [expr {min($steps, int(floor($room)))}]
    puts [format "useful_skew.tcl: %s %.1f ps, launched %.1f ps, hold %.1f ps, %d buffers" \
        [get_full_name $cell] $slack $launch $hold [expr {max($steps, 0)}]]
    if {$steps < 1} continue

    set net [get_full_name [get_nets -of_objects $clock_pin]]
    dict lappend groups [list $net $steps] $clock_pin
    incr chosen
}

# One chain of buffers for each clock net and depth, at the centre of its
# registers. insert_buffer keeps the estimator's record of changed nets,
# which cells made straight in the database skip: the hold repair after
# the whole route then stopped with EST-0104 (run r36, and a probe on run
# r35's global-route database). It needs the detailed placer set up by an
# earlier detailed_placement in the session, or it stops on SIGFPE.
set dbu [$block getDbUnitsPerMicron]
set added 0
dict for {key pins} $groups {
    lassign $key net_name steps
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
    for {set step 0} {$step < $steps} {incr step} {
        set tag "useful_skew_$added"
        insert_buffer -buffer_cell $::skew_cell -load_pins $pins -location $location \
            -buffer_name $tag -net_name ${tag}_net
        incr added
    }
    puts [format "useful_skew.tcl: %d registers on %s behind %d buffers" [llength $pins] $net_name $steps]
}
puts "useful_skew.tcl: $chosen of [llength $misses] setup misses take a later clock, $added buffers"

global_connect
detailed_placement
::hold_clock_tree "useful skew"
