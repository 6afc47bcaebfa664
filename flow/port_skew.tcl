# ============================================================================
# port_skew.tcl : port registers moved to leaves near the mean
# ============================================================================

# Sign-off holds every port register of clk within 5% of the period of the
# mean arrival at each corner. A register whose estimate at the slow corner
# lies more than half of that window off the mean is moved, which leaves
# the other half for routing and the other corners. It goes to the leaf
# nearest the mean within reach, among the leaves that clock only
# registers behind the same clock gate, or on the free tree.
set ::port_skew_limit   [expr {0.05 * 943.0}]
set ::port_skew_target  [expr {$::port_skew_limit / 2}]
set ::port_skew_reach   30.0
set ::port_skew_sinks   32

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc ::pin_clock_arrival {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk slow]} {
        return {}
    }
    return [sta::time_sta_ui [dict get $times clk slow]]
}

# The clock gate or port that a register's clock passes last, through any
# single-input cell, so that a move never takes a register off its gate
proc ::clock_domain {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver {}
        foreach it [$net getITerms] {
            if {[$it isOutputSignal]} {
                set driver [$it getInst]
            }
        }
        if {$driver eq {}} {
            return {}
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set inputs [lmap it [$driver getITerms] { expr {[$it isInputSignal] ? $it : [continue]} }]
        if {[llength $inputs] != 1} {
            return {}
        }
        set iterm [lindex $inputs 0]
    }
    return {}
}

proc ::port_skew_window {label mean} {
    set block [ord::get_db_block]
    set low  {}
    set high {}
    set over 0
    set count 0
    dict for {name ports} [::port_registers] {
        set inst [$block findInst $name]
        if {[::clock_port $inst] ne "clk"} continue
        set offset [expr {[::register_arrival $inst clk slow] - $mean}]
        if {$low eq {} || $offset < [lindex $low 0]} {
            set low [list $offset $name]
        }
        if {$high eq {} || $offset > [lindex $high 0]} {
            set high [list $offset $name]
        }
        if {abs($offset) > $::port_skew_limit} {
            incr over
        }
        incr count
    }
    puts [format "port_skew.tcl: %s, %d port registers from %.1f ps (%s) to %.1f ps (%s) off the mean, %d over %.2f ps" \
        $label $count {*}$low {*}$high $over $::port_skew_limit]
}

# Leaves of clk

sta::worst_slack_cmd max
set mean [mean_clock_arrival clk slow]
::port_skew_window "before the move" $mean

set leaf_sinks [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {![::is_flop $inst]} continue
    set arrival [::pin_clock_arrival $pin]
    if {$arrival eq {}} continue
    dict lappend leaf_sinks [[$iterm getNet] getName] [list [::clock_domain $inst] $arrival]
}

set leaves [dict create]
dict for {net_name sinks} $leaf_sinks {
    set net [$block findNet $net_name]
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]]} continue
    set gates [lsort -unique [lmap sink $sinks {lindex $sink 0}]]
    if {[llength $gates] != 1 || [lindex $gates 0] eq {}} continue
    set sum 0.0
    foreach sink $sinks {
        set sum [expr {$sum + [lindex $sink 1]}]
    }
    lassign [$driver getLocation] x y
    dict set leaves $net_name [list [lindex $gates 0] [expr {$sum / [llength $sinks]}] [llength $sinks] $x $y]
}

# Registers off the window

set moved 0
dict for {name ports} [::port_registers] {
    set inst [$block findInst $name]
    if {[::clock_port $inst] ne "clk"} continue
    set offset [expr {[::register_arrival $inst clk slow] - $mean}]
    if {abs($offset) <= $::port_skew_target} continue
    set domain [::clock_domain $inst]
    set clock_pin [$inst findITerm CLK]
    lassign [$inst getLocation] x y

    set best {}
    dict for {net_name leaf} $leaves {
        lassign $leaf gate arrival count leaf_x leaf_y
        if {$domain eq {} || $gate ne $domain || $net_name eq [[$clock_pin getNet] getName] || $count >= $::port_skew_sinks} continue
        set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
        if {$distance > $::port_skew_reach} continue
        set leaf_offset [expr {$arrival - $mean}]
        if {abs($leaf_offset) >= abs($offset) - 5.0} continue
        if {$best eq {} || abs($leaf_offset) < abs([lindex $best 1])} {
            set best [list $net_name $leaf_offset $distance]
        }
    }
    if {$best eq {}} {
        puts [format "port_skew.tcl: %s at %.1f ps, no leaf nearer the mean within %.0f um" \
            $name $offset $::port_skew_reach]
        continue
    }
    lassign $best net_name leaf_offset distance
    set from [[$clock_pin getNet] getName]
    $clock_pin disconnect
    $clock_pin connect [$block findNet $net_name]
    dict set leaves $net_name [lreplace [dict get $leaves $net_name] 2 2 \
        [expr {[lindex [dict get $leaves $net_name] 2] + 1}]]
    puts [format "port_skew.tcl: %s at %.1f ps moved from %s to %s (%.1f ps, %.1f um)" \
        $name $offset $from $net_name $leaf_offset $distance]
    incr moved
}
puts "port_skew.tcl: $moved port registers moved"
estimate_parasitics -placement

sta::worst_slack_cmd max
::port_skew_window "after the move" [mean_clock_arrival clk slow]
