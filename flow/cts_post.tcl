# ============================================================================
# cts_post.tcl : SRAM clock pins, constraints and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Each SRAM clock pin gets its own buffer beside the nearest leaf buffer of
# the ungated tree, fed from that buffer's input, so the macros are clocked
# with their own registers. Hung on the leaf net itself, as until run r10,
# a macro pin 30 um away broke the clock slew limit on that leaf.
set ::sram_clock_cell BUFx12f_ASAP7_75t_L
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

set sram_clock_master [[ord::get_db] findMaster $::sram_clock_cell]
if {$sram_clock_master eq "NULL"} {
    error "cts_post.tcl: no cell $::sram_clock_cell"
}
set index 0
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
    set leaf_buffer [lindex $best 0]
    set source [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block $sram_clock_master "sram_clkbuf_$index"]
    set net [odb::dbNet_create $block "sram_clknet_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lassign [$leaf_buffer getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts_post.tcl: %s clk on %s beside %s, %.1f um from it" $name \
        [$buffer getName] [$leaf_buffer getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    incr index
}

# ----------------------------------------------------------------------------
# Constraints with the tree built
# ----------------------------------------------------------------------------

# Port budgets now count from the propagated clock arrival.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock leaves over the slew limit split
# ----------------------------------------------------------------------------

# A leaf whose sinks spread far (nine sinks over 83 um behind the coefficient
# buffer's gate in run r09) breaks the 60 ps clock slew limit at TT after
# routing while its estimate stays under it. Such a leaf hands its farther
# half to a new buffer at their centre. The threshold is the estimate at
# the slow corner that the worst leaves of run r10 showed.
#
# The new buffer is a sibling of the leaf buffer, fed from that buffer's
# input, so its sinks keep the leaf's depth. Hung behind the leaf, as until
# run r30, it added 42 ps to its sinks, and the six pix_buf port registers
# among them ended 51 to 53 ps late at SS. A leaf driven by a clock gate
# has no such input and still gets its buffer behind it.
set ::leaf_slew_limit 45.0
set ::leaf_split_cell BUFx8_ASAP7_75t_L
set leaf_split_master [[ord::get_db] findMaster $::leaf_split_cell]
set leaf_loads [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set net [get_nets -of_objects $pin]
    if {[llength $net] == 1} {
        dict lappend leaf_loads [get_full_name $net] $pin
    }
}
set split 0
dict for {net_name pins} $leaf_loads {
    if {[llength $pins] < 4} continue
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
    if {$worst <= $::leaf_slew_limit} continue
    set driver [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set origin [[sta::sta_to_db_pin $driver] getAvgXY]
    lassign $origin found driver_x driver_y
    set ranked {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $pin $x $y]
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    set far [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $far {
        set sum_x [expr {$sum_x + [lindex $entry 2]}]
        set sum_y [expr {$sum_y + [lindex $entry 3]}]
    }
    set centre_x [expr {round($sum_x / [llength $far])}]
    set centre_y [expr {round($sum_y / [llength $far])}]
    set tag "leaf_split_$split"

    set leaf_buffer [[sta::sta_to_db_pin $driver] getInst]
    set leaf_input [$leaf_buffer findITerm A]
    if {[string match BUF* [[$leaf_buffer getMaster] getName]] && $leaf_input ne "NULL"
        && [$leaf_input getNet] ne "NULL"} {
        set buffer [odb::dbInst_create $block $leaf_split_master $tag]
        set net [odb::dbNet_create $block ${tag}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$leaf_input getNet]
        [$buffer findITerm Y] connect $net
        foreach entry $far {
            set sink [sta::sta_to_db_pin [lindex $entry 1]]
            $sink disconnect
            $sink connect $net
        }
        $buffer setLocation $centre_x $centre_y
        $buffer setPlacementStatus PLACED
        set place "beside [$leaf_buffer getName]"
    } else {
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $::leaf_split_cell -load_pins [lmap entry $far {lindex $entry 1}] \
            -location [list [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]] \
            -buffer_name $tag -net_name ${tag}_net
        set place "behind [$leaf_buffer getName]"
    }
    puts [format "cts_post.tcl: %s (%d sinks, %.1f ps) splits %d far sinks to %s, %s" \
        $net_name [llength $pins] $worst [llength $far] $tag $place]
    incr split
}
puts "cts_post.tcl: $split clock leaves split"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock gates of port registers held to the mean arrival
# ----------------------------------------------------------------------------

# Port registers must lie within 5% of the period of the mean clock
# arrival. A gate near the clock's entry is balanced only coarsely (in run
# r10 the coef_data registers behind the coefficient buffer's input gate
# were 50 to 66 ps early at SS), so buffers go in ahead of such a gate's
# clock pin, one at a time, until its port registers are centred. The scan
# chains' ends are left to the reorder below.
source $::env(PROJECT_DIR)/flow/scan_trace.tcl
source $::env(PROJECT_DIR)/flow/port_registers.tcl
set ::gate_delay_cell   BUFx2_ASAP7_75t_L
set ::gate_delay_step   10.0
set ::gate_delay_limit  [expr {0.05 * 943.0 / 2}]
set ::gate_delay_max    $::env(CTS_GATE_DELAY_MAX)

set port_gates [dict create]
dict for {name ports} [::port_registers] {
    set inst [$block findInst $name]
    if {[::clock_port $inst] ne "clk"} continue
    if {![llength [lsearch -all -inline -not -glob $ports scan_*]]} continue
    set gate [::register_gate $inst]
    if {$gate ne {}} {
        dict lappend port_gates [$gate getName] $inst
    }
}
dict for {gate_name registers} $port_gates {
    for {set added 0} {$added <= $::gate_delay_max} {incr added} {
        set mean [mean_clock_arrival clk slow]
        set sum 0.0
        set late {}
        foreach inst $registers {
            set offset [expr {[::register_arrival $inst clk slow] - $mean}]
            set sum [expr {$sum + $offset}]
            if {$late eq {} || $offset > $late} {
                set late $offset
            }
        }
        set offset [expr {$sum / [llength $registers]}]
        puts [format "cts_post.tcl: %d port registers behind %s, %.1f ps from the mean (latest %.1f), %d buffers added" \
            [llength $registers] $gate_name $offset $late $added]
        if {$offset >= -$::gate_delay_step || $late >= $::gate_delay_limit || $added == $::gate_delay_max} break
        set clock_pin [get_pins -of_objects [get_cells [string map {\\ {}} $gate_name]] -filter "lib_pin_name==CLK"]
        set tag "[string map {/ _ \\ {} [ _ ] _} $gate_name]_dly$added"
        insert_buffer -buffer_cell $::gate_delay_cell -load_pins $clock_pin \
            -buffer_name ${tag} -net_name ${tag}_net
        estimate_parasitics -placement
    }
}

# Registers left off the window after the gates go to other leaves.
source $::env(PROJECT_DIR)/flow/port_skew.tcl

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
source $::env(PROJECT_DIR)/flow/clock_tree.tcl

# The tree's cells join the supply nets before they are made dont-touch,
# since global_connect skips dont-touch cells (ODB-0383). In run r29 all
# 2,168 of them reached the final database with no supply connection.
# The estimate is made again after it, or repair stops (EST-0104).
global_connect
estimate_parasitics -placement
::hold_clock_tree "after the tree"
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
