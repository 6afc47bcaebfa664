# ============================================================================
# clock_tree.tcl : buffers and inverters of the clock trees
# ============================================================================

# Every buffer and inverter that drives a net reached from the clk and
# cfg_clk ports through buffers, inverters and clock gates. The tree
# builder's dummy loads (clkload*) drive nothing and are left out.
proc ::clock_tree_cells {} {
    set block [ord::get_db_block]
    set queue {}
    foreach port {clk cfg_clk} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock_tree.tcl: no net on port $port"
        }
        lappend queue [$bterm getNet]
    }

    set seen [dict create]
    set tree {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[string match "ICG*" $master]} {
                if {[[$pin getMTerm] getName] ne "CLK"} {
                    continue
                }
                set out [$inst findITerm GCLK]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set out [$inst findITerm Y]
                if {$out eq "NULL" || [$out getNet] eq "NULL"
                    || [llength [[$out getNet] getITerms]] < 2} {
                    continue
                }
                lappend tree $inst
            } else {
                continue
            }
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend queue [$out getNet]
            }
        }
    }
    if {![llength $tree]} {
        error "clock_tree.tcl: no buffer found on the clock trees"
    }
    return $tree
}

# Repairs resize and swap any cell they may touch, the tree's too: in run
# r19 the setup repair at global route took four root buffers to SLVT and
# broke the port-register skew. The tree is made dont-touch before each
# repair.
proc ::hold_clock_tree {label} {
    set tree [::clock_tree_cells]
    foreach inst $tree {
        $inst setDoNotTouch 1
    }
    puts "clock_tree.tcl: $label: [llength $tree] clock tree cells dont-touch"
}
