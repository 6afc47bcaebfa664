# ============================================================================
# clock_vt.tcl : clock tree cells back to the tree's Vt, on the routed database
# ============================================================================

# The tree is built of LVT buffers only (flow/cts.mk), so that it keeps one
# Vt at every corner. The setup repair at global route may still swap a
# tree buffer to a faster Vt: in run r19 it took four buffers of one root
# branch (clkbuf_0_clk down to clkbuf_leaf_0_clk) to SLVT, which moved that
# half of the tree about 30 ps earlier, and sign-off's port-register skew
# at SS rose from 46.7 to 68.8 ps, over its 47.15 ps. Vt flavours of a cell
# share footprint and pins, so the swap back needs no new wires.
#
# Every buffer and inverter that drives a net reached from the clk and
# cfg_clk ports through buffers, inverters and clock gates is set to the
# LVT flavour of its master. The database is read from ODB and written to OUT_ODB.

foreach name {ODB OUT_ODB} {
    if {![info exists ::env($name)]} {
        error "clock_vt.tcl: $name is not set"
    }
}

read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# Clock tree buffers and inverters, found from the clock ports
set queue {}
foreach port {clk cfg_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock_vt.tcl: no net on port $port"
    }
    lappend queue [$bterm getNet]
}

set seen [dict create]
set tree {}
set gates 0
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
        set out {}
        if {[string match "ICG*" $master]} {
            if {[[$pin getMTerm] getName] ne "CLK"} {
                continue
            }
            incr gates
            set out [$inst findITerm GCLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set out [$inst findITerm Y]
            # The tree builder's dummy loads (clkload*) drive nothing and
            # keep the Vt that the builder chose.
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
if {[llength $tree] == 0} {
    error "clock_vt.tcl: no buffer found on the clock trees"
}

set swapped 0
foreach inst $tree {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t)_(R|SL)$} $master -> base vt]} {
        continue
    }
    set lvt [$db findMaster ${base}_L]
    if {$lvt eq "NULL"} {
        error "clock_vt.tcl: no LVT master ${base}_L for [$inst getName]"
    }
    puts "clock_vt.tcl: [$inst getName] $master -> ${base}_L"
    if {![$inst swapMaster $lvt]} {
        error "clock_vt.tcl: swap of [$inst getName] to ${base}_L failed"
    }
    incr swapped
}
puts "clock_vt.tcl: [llength $tree] tree buffers and inverters behind\
    $gates clock gate pins, $swapped set back to LVT"

write_db $::env(OUT_ODB)
