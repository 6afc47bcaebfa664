# ============================================================================
# scan_swap.tcl : replace every DFFHQN with its SDFH scan twin
# ============================================================================

# SDFH has two more pins than DFFHQN, so odb cannot swap the master in
# place. Each flip-flop is rebuilt under its own name with D, CLK and QN
# reconnected and SE on scan_en. SI stays open until the chains are
# stitched after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap.tcl: port scan_en drives no net"
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
        if {[string match DFF* $master]} {
            incr kept
        }
        continue
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

# Any other flip-flop would break a chain.
if {$kept} {
    error "scan_swap.tcl: $kept flip-flops have no SDFH twin"
}
if {!$swapped} {
    error "scan_swap.tcl: no flip-flop found"
}
puts "scan_swap.tcl: $swapped flip-flops replaced by SDFH"

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Global placement routes every net in its routability passes, and a net
# with one pin for each flip-flop made those passes take most of its run.
# The SE pins are therefore split, in instance-name order (which follows
# the units and their stages), over two levels of buffers before placement.
# Timing repair resizes and moves the buffers later like any other.
set leaf_size 128
set trunk_size 16
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_R]

set scan_pins {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_pins [list [$inst getName] [$inst findITerm SE]]
    }
}
set scan_pins [lsort -index 0 $scan_pins]

set leaves {}
for {set first 0} {$first < [llength $scan_pins]} {incr first $leaf_size} {
    set index [llength $leaves]
    set net [odb::dbNet_create $block scan_enable_leaf_$index]
    set buffer [odb::dbInst_create $block $buffer_master scan_enable_leaf_buffer_$index]
    [$buffer findITerm Y] connect $net
    foreach pin [lrange $scan_pins $first [expr {$first + $leaf_size - 1}]] {
        set iterm [lindex $pin 1]
        $iterm disconnect
        $iterm connect $net
    }
    lappend leaves $buffer
}

for {set first 0} {$first < [llength $leaves]} {incr first $trunk_size} {
    set index [expr {$first / $trunk_size}]
    set net [odb::dbNet_create $block scan_enable_trunk_$index]
    set buffer [odb::dbInst_create $block $buffer_master scan_enable_trunk_buffer_$index]
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm Y] connect $net
    foreach leaf [lrange $leaves $first [expr {$first + $trunk_size - 1}]] {
        [$leaf findITerm A] connect $net
    }
}
puts "scan_swap.tcl: SE pins on [llength $leaves] leaf buffers under [expr {([llength $leaves] + $trunk_size - 1) / $trunk_size}] trunk buffers"
