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

# ----------------------------------------------------------------------------
# Scan port buffers
# ----------------------------------------------------------------------------

# The flow buffers ports before global placement, while the scan ports are
# still unconnected, so the chains are stitched and reordered straight onto
# the ports. Each scan port gets a buffer of its own, beside its pin, unless
# its only other connection is already a buffer. Hold repair can then delay
# a port's path without loading the port.
set ::scan_port_cell BUFx2_ASAP7_75t_R

proc ::only_buffer {net} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        return 0
    }
    set master [[[lindex $iterms 0] getInst] getMaster]
    return [string match BUF* [$master getName]]
}

proc ::place_beside_port {inst bterm} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set box   [$bterm getBBox]
    set master [$inst getMaster]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set lib_cell [[ord::get_db] findMaster $::scan_port_cell]
if {$lib_cell eq "NULL"} {
    error "cts_post.tcl: no cell $::scan_port_cell"
}
set buffered 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "cts_post.tcl: $name is unconnected"
    }
    if {[::only_buffer $net]} continue
    # The port keeps its net, and with it the net's name, which the netlist
    # writer takes for the port. Everything else on the net moves to a new
    # net on the chain's side of the buffer.
    set buffer [odb::dbInst_create $block $lib_cell "scan_${direction}_${chain}_port_buf"]
    set inner  [odb::dbNet_create $block "scan_${direction}_${chain}_chain"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {$direction eq "in"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    ::place_beside_port $buffer $bterm
    incr buffered
}
puts "cts_post.tcl: $buffered scan ports buffered"

# A net that carries a port's name must be that port's net, since the
# netlist writer joins the two by name. The chain reorder can move a port
# off the net that the resizing step named after it.
set renamed 0
foreach bterm [$block getBTerms] {
    set name  [$bterm getName]
    set named [$block findNet $name]
    if {$named ne "NULL" && $named ne [$bterm getNet]} {
        $named rename "[string map {\[ _ \] {}} $name]_net"
        incr renamed
    }
}
puts "cts_post.tcl: $renamed nets named after a port renamed"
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

# Setup first, on the worst share of the violating endpoints, then hold
# with the tree's own margin (flow/cts.mk gives both and their reasons).
if {$::env(CTS_SETUP_REPAIR)} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
}
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -verbose
detailed_placement
global_connect
estimate_parasitics -placement

puts "cts_post.tcl: after repair"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
