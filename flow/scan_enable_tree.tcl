# ============================================================================
# scan_enable_tree.tcl : scan enable tree rebuilt by location
# ============================================================================

# The tree built before placement groups the SE pins by instance name, so
# each of its leaf nets spans the die. Once the cells are placed, the tree
# is rebuilt from the cells' locations: a leaf buffer for each small tile of
# SE pins and a trunk buffer for each larger tile of leaves. The clock gates'
# SE pins, which the RTL ties to scan_en, join the same leaves. The resizing
# step then sizes the buffers and buffers the port's net to the trunks.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_enable_tree.tcl: port scan_en drives no net"
}

# The port's own buffer stays, and the new tree hangs on its output.
while {1} {
    set loads [lmap iterm [$scan_enable getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match scan_enable_* [$inst getName]]} break
    set scan_enable [[$inst findITerm Y] getNet]
}

# ----------------------------------------------------------------------------
# Sinks of the old tree
# ----------------------------------------------------------------------------

set sinks   {}
set buffers {}
set nets    [list $scan_enable]
while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match scan_enable_*_buffer_* [$inst getName]]} {
            lappend buffers $inst
            lappend nets [[$inst findITerm Y] getNet]
        } else {
            lappend sinks $iterm
        }
    }
}
if {![llength $buffers]} {
    error "scan_enable_tree.tcl: no buffer of the pre-placement tree found"
}

set scan_pins 0
set gate_pins 0
foreach iterm $sinks {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE"} {
        incr scan_pins
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "SE"} {
        incr gate_pins
    } else {
        error "scan_enable_tree.tcl: scan_en reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($master)"
    }
}

foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
foreach iterm $sinks {
    $iterm disconnect
}

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------

# Tiles of 12 um hold about 50 SE pins where flip-flops are dense. A tile
# with more is split in x order.
set leaf_pitch [expr {12.0 * $dbu}]
set leaf_size  48
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_R]

proc ::center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Places a new buffer at the centroid of the instances it drives
proc ::tree_buffer {name master net loads} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        lassign [::center $load] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $loads]
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    return $buffer
}

set tiles {}
foreach iterm $sinks {
    lassign [::center [$iterm getInst]] x y
    set key [list [expr {int($x / $leaf_pitch)}] [expr {int($y / $leaf_pitch)}]]
    dict lappend tiles $key [list $x $iterm]
}

set leaves {}
foreach key [lsort [dict keys $tiles]] {
    set pins [lsort -integer -index 0 [dict get $tiles $key]]
    for {set first 0} {$first < [llength $pins]} {incr first $leaf_size} {
        set index [llength $leaves]
        set group {}
        foreach pin [lrange $pins $first [expr {$first + $leaf_size - 1}]] {
            lappend group [lindex $pin 1]
        }
        set net [odb::dbNet_create $block scan_enable_leaf_$index]
        set loads {}
        foreach iterm $group {
            $iterm connect $net
            lappend loads [$iterm getInst]
        }
        lappend leaves [::tree_buffer scan_enable_leaf_buffer_$index $leaf_master $net $loads]
    }
}

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------

set trunk_pitch [expr {48.0 * $dbu}]
set trunk_master [$db findMaster BUFx8_ASAP7_75t_R]

set regions {}
foreach leaf $leaves {
    lassign [::center $leaf] x y
    set key [list [expr {int($x / $trunk_pitch)}] [expr {int($y / $trunk_pitch)}]]
    dict lappend regions $key $leaf
}

set trunks 0
foreach key [lsort [dict keys $regions]] {
    set group [dict get $regions $key]
    set net [odb::dbNet_create $block scan_enable_trunk_$trunks]
    foreach leaf $group {
        [$leaf findITerm A] connect $net
    }
    set trunk [::tree_buffer scan_enable_trunk_buffer_$trunks $trunk_master $net $group]
    [$trunk findITerm A] connect $scan_enable
    incr trunks
}

puts "scan_enable_tree.tcl: $scan_pins scan SE pins and $gate_pins clock-gate SE pins on [llength $leaves] leaf buffers under $trunks trunk buffers"
