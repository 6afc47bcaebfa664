# ============================================================================
# port_arrival.tcl : clock arrival at the port registers of clk, by port
# ============================================================================

# A diagnostic for the port-register skew, not a check: sign-off's clocks
# check judges the skew. Port registers are found by tracing the netlist
# from each input port forward, and from each output port back, through
# combinational cells up to the first flip-flops (the scan enable, the
# resets and SE pins left out). For each port group it prints the number of
# registers and their arrival against the mean of all clk port registers,
# at the slow corner with the database's parasitics (SPEF_SLOW and
# SPEF_FAST for extracted ones, else the placement estimate). Judges nothing.

source $::env(PROJECT_DIR)/flow/open_db.tcl
source $::env(PROJECT_DIR)/flow/scan_trace.tcl
puts "port_arrival.tcl: parasitics [::load_parasitics]"

set block [ord::get_db_block]

proc ::is_flop {inst} {
    return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

# Registers that a port reaches: {name {port ...}}
set reached [dict create]
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port in {clk cfg_clk scan_en rst_n cfg_rst_n}} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 40 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                if {$forward && [[$iterm getMTerm] getName] eq "SE"} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [string match ICG* [$master getName]]} continue
                if {[is_flop $inst]} {
                    dict lappend reached [$inst getName] $port
                    continue
                }
                foreach other [$inst getITerms] {
                    set next [$other getNet]
                    if {$next eq "NULL"} continue
                    if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
                        lappend further $next
                    }
                }
            }
        }
        set nets [lsort -unique $further]
    }
}

# Arrival at each register's clock pin, clk registers only
set arrival [dict create]
set group   [dict create]
dict for {name ports} $reached {
    set inst [$block findInst $name]
    if {[::clock_port $inst] ne "clk"} continue
    set pin [get_pins -of_objects [get_cells [string map {\\ {}} $name]] -filter "lib_pin_name==CLK"]
    dict set arrival $name [get_property $pin arrival_max_rise]
    dict set group $name [regsub {\[.*} [lindex $ports 0] {}]
}
if {![dict size $arrival]} {
    error "port_arrival.tcl: no port register found"
}
set sum 0.0
dict for {name value} $arrival {
    set sum [expr {$sum + $value}]
}
set mean [expr {$sum / [dict size $arrival]}]
set limit [expr {0.05 * 943.0}]
puts [format "port_arrival.tcl: %d clk port registers, mean arrival %.1f ps, limit +/- %.1f ps" \
    [dict size $arrival] $mean $limit]

set stats [dict create]
dict for {name value} $arrival {
    set port [dict get $group $name]
    set offset [expr {$value - $mean}]
    if {![dict exists $stats $port]} {
        dict set stats $port [list 0 1e9 -1e9 0]
    }
    lassign [dict get $stats $port] count low high over
    incr count
    set low [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
    if {abs($offset) > $limit} {
        incr over
    }
    dict set stats $port [list $count $low $high $over]
}
puts [format "%-14s %6s %9s %9s %6s" port count "min (ps)" "max (ps)" over]
foreach port [lsort [dict keys $stats]] {
    lassign [dict get $stats $port] count low high over
    puts [format "%-14s %6d %9.1f %9.1f %6d" $port $count $low $high $over]
}
