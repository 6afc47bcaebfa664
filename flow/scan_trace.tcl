# ============================================================================
# scan_trace.tcl : netlist tracing for scan stitching and checks
# ============================================================================


proc ::signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc ::is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# Clock port of a flip-flop, back through clock gates and buffers. After the
# tree, a gated register's clock passes up to 17 cells (run r09: two tree
# levels under the gate, then the tree builder's delay buffers that balance
# the gates against the register tree), so the trace allows 64.
proc ::clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "scan_trace.tcl: [$inst getName] has an open clock pin"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set drivers [lmap it [$net getITerms] { expr {[$it isOutputSignal] ? $it : [continue]} }]
        if {[llength $drivers] != 1} {
            error "scan_trace.tcl: clock of [$inst getName] has [llength $drivers] drivers"
        }
        set driver [[lindex $drivers 0] getInst]
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set iterm [$driver findITerm CLK]
        } else {
            set inputs [signal_iterms $driver input]
            if {[llength $inputs] != 1} {
                error "scan_trace.tcl: clock of [$inst getName] passes [[$driver getMaster] getName]"
            }
            set iterm [lindex $inputs 0]
        }
    }
    error "scan_trace.tcl: clock of [$inst getName] traced too far"
}

# Flip-flops of the same wrapper whose D this one's QN reaches through the
# wrapper's own gates (reset and inversion) or through buffers
proc ::next_stages {flop} {
    set prefix [file dirname [$flop getName]]
    set found {}
    set nets [list [[$flop findITerm QN] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                set inside [expr {[file dirname [$inst getName]] eq $prefix}]
                if {[is_scan_flop $inst]} {
                    if {$inside && [[$load getMTerm] getName] eq "D"} {
                        lappend found $inst
                    }
                } elseif {![[$inst getMaster] isBlock] && ($inside || [llength [signal_iterms $inst input]] == 1)} {
                    foreach output [signal_iterms $inst output] {
                        lappend further [$output getNet]
                    }
                }
            }
        }
        set nets $further
    }
    return [lsort -unique $found]
}

proc ::is_first_stage {inst} {
    return [regexp {(^|/)sync_meta[^/]*$} [$inst getName]]
}

# The scan stage that a net feeds: an SI pin or a scan_out port, reached
# directly or through buffers and inverters that repair may have added
proc ::scan_loads {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend found $bterm
                }
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                if {[is_scan_flop $inst]} {
                    if {[[$load getMTerm] getName] eq "SI"} {
                        lappend found $load
                    }
                } elseif {![[$inst getMaster] isBlock]
                          && [llength [signal_iterms $inst input]] == 1
                          && [llength [signal_iterms $inst output]] == 1} {
                    lappend further [[lindex [signal_iterms $inst output] 0] getNet]
                }
            }
        }
        set nets [lmap net $further { expr {$net eq "NULL" ? [continue] : $net} }]
    }
    return $found
}
