# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ODB)
source $::env(PROJECT_DIR)/flow/scan_trace.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set failures 0
set checked  0

proc ::judge {pass message} {
    incr ::checked
    if {$pass} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr ::failures
    }
}

proc ::um {value} {
    return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc ::overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Whether a routed wire runs into a box, segment by segment, from its path
# encoding. dbWire's own getBBox returns an optional value, which this
# OpenROAD's Tcl interface cannot read, and a bounding box would take a net
# that runs round the notch for one inside it. Each point and each segment
# between consecutive points is judged; a wire without points fails.
proc ::wire_overlaps {wire x0 y0 x1 y1} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points 0
    set previous {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode == $odb::dbWireDecoder_PATH} {
            set previous {}
        } elseif {$opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT
                  || $opcode == $odb::dbWireDecoder_VWIRE} {
            set previous [$decoder getPoint]
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            incr points
            if {[llength $previous]} {
                lassign $previous px py
            } else {
                set px $x
                set py $y
            }
            set lx [expr {min($x, $px)}]
            set hx [expr {max($x, $px)}]
            set ly [expr {min($y, $py)}]
            set hy [expr {max($y, $py)}]
            if {$lx < $x1 && $hx > $x0 && $ly < $y1 && $hy > $y0} {
                $decoder -delete
                return 1
            }
            set previous [list $x $y]
        }
    }
    $decoder -delete
    if {!$points} {
        error "check_floorplan.tcl: wire of [[$wire getNet] getName] has no points"
    }
    return 0
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_w [expr {[$die xMax] - [$die xMin]}]
set die_h [expr {[$die yMax] - [$die yMin]}]
lassign [lmap value $::env(NOTCH_AREA) { expr {round($value * $dbu)} }] notch_x0 notch_y0 notch_x1 notch_y1
set margin [expr {[$die xMax] - [$core xMax]}]

set width_share  [expr {($notch_x1 - $notch_x0) / double($die_w)}]
set height_share [expr {($notch_y1 - $notch_y0) / double($die_h)}]
judge [expr {abs($width_share - 0.40) <= 0.01 && abs($height_share - 0.50) <= 0.01}] \
    "notch is [format %.1f [expr {100 * $width_share}]]% of the width and [format %.1f [expr {100 * $height_share}]]% of the height (target 40% by 50%)"
judge [expr {$notch_x1 == [$die xMax] && $notch_y1 == [$die yMax]}] "notch lies in the north-east corner"

# Area of the L-shaped core, from its polygon
set points [[$block getCoreAreaPolygon] getPoints]
set twice 0
for {set i 0} {$i < [$points size]} {incr i} {
    set p [$points get $i]
    set q [$points get [expr {($i + 1) % [$points size]}]]
    set twice [expr {$twice + double([$p getX]) * [$q getY] - double([$q getX]) * [$p getY]}]
}
set core_area [expr {abs($twice) / 2.0 / $dbu / $dbu}]
set box_area  [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
judge [expr {$core_area < 0.9 * $box_area}] \
    "core is an L of [format %.0f $core_area] um2 in a box of [format %.0f $box_area] um2"

# ----------------------------------------------------------------------------
# Utilization over the L
# ----------------------------------------------------------------------------

# Standard cells (no tap, fill or decap) and macros over the L-shaped core
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts "     cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, L [format %.0f $core_area] um2"
judge [expr {$utilization >= 50.0 && $utilization <= 65.0}] \
    "utilization over the L is [format %.1f $utilization]% (54% at synthesis, at most 65% placed)"

# ----------------------------------------------------------------------------
# Nothing in the notch
# ----------------------------------------------------------------------------

# The notch of the die, which the core avoids by its margin too
set in_notch {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $notch_x0 $notch_y0 $notch_x1 $notch_y1]} {
        lappend in_notch "cell [$inst getName]"
    }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $notch_x0 $notch_y0 $notch_x1 $notch_y1]} {
        lappend in_notch "row [$row getName]"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlaps $box $notch_x0 $notch_y0 $notch_x1 $notch_y1]} {
                lappend in_notch "pin [$bterm getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box $notch_x0 $notch_y0 $notch_x1 $notch_y1]} {
                lappend in_notch "[expr {[$box isVia] ? {via} : {strap}}] of [$net getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_overlaps $wire $notch_x0 $notch_y0 $notch_x1 $notch_y1]} {
        lappend in_notch "wire of [$net getName]"
    }
}
judge [expr {![llength $in_notch]}] \
    "no cell, row, pin, wire, strap or via in the notch ([llength $in_notch] found: [join [lrange $in_notch 0 4] {, }])"

set hard 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $notch_x0 && [$box yMin] <= $notch_y0
        && [$box xMax] >= $notch_x1 && [$box yMax] >= $notch_y1} {
        set hard 1
    }
}
judge $hard "a hard placement blockage covers the notch"

set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $notch_x0 && [$box yMin] <= $notch_y0 && [$box xMax] >= $notch_x1 && [$box yMax] >= $notch_y1} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
set open_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
        lappend open_layers [$layer getName]
    }
}
judge [expr {![llength $open_layers]}] "routing blockages cover the notch on every routing layer (open: [join $open_layers { }])"

# ----------------------------------------------------------------------------
# Pin sides by interface
# ----------------------------------------------------------------------------

# Edge of a pin: west, south, or one of the two notch edges
proc ::pin_edge {box} {
    global die notch_x0 notch_y0
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMax] == $notch_x0 && [$box yMin] >= $notch_y0} { return notch }
    if {[$box yMax] == $notch_y0 && [$box xMin] >= $notch_x0} { return notch }
    return elsewhere
}

set expected {
    clk west  rst_n west  cfg_clk west  cfg_rst_n west
    coef_* west  cfg_* west  scan_* west  inter_* notch  pix_* south
}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set want ""
    foreach {pattern edge} $expected {
        if {[string match $pattern $name]} {
            set want $edge
            break
        }
    }
    set boxes [lmap bpin [$bterm getBPins] { lindex [$bpin getBoxes] 0 }]
    if {![llength $boxes]} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [lindex $boxes 0]
    set edge [pin_edge $box]
    if {$want eq "" || $edge ne $want || [[$box getTechLayer] getName] ni {M4 M5}} {
        lappend misplaced "$name on $edge, [[$box getTechLayer] getName]"
    }
    if {$name eq "clk" && abs(([$box yMin] + [$box yMax]) / 2 - $notch_y0) > 5 * $dbu} {
        lappend misplaced "clk [um [expr {abs(([$box yMin] + [$box yMax]) / 2 - $notch_y0)}]] um from the junction of the arms"
    }
    if {[string match inter_* $name] && max([$box xMin] - $notch_x0, [$box yMin] - $notch_y0) > 25 * $dbu} {
        lappend misplaced "$name more than 25 um from the inner corner"
    }
}
judge [expr {![llength $misplaced]}] \
    "$signal_pins signal pins on their edges: clocks, resets, coef, cfg, scan west, inter on the notch, pix south ([join [lrange $misplaced 0 4] {; }])"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Role, orientation, and the core edges it sits flush with
set roles {
    u_transpose_ram0  MY {west north}
    u_transpose_ram1  R0 {notch north}
    u_line_ram_luma   R0 {east south}
    u_line_ram_chroma MY {south}
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set problems {}
set place {}
foreach {role orient edges} $roles {
    set found [lmap inst $macros { expr {[regexp "(^|/)${role}(/|\$)" [$inst getName]] ? $inst : [continue]} }]
    if {[llength $found] != 1} {
        lappend problems "[llength $found] macros named $role"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    dict set place $role $box
    if {[$inst getOrient] ne $orient} {
        lappend problems "$role is [$inst getOrient], not $orient"
    }
    # Within half a track pitch of the edge, since macros sit on the track grid
    set slack [expr {round(0.05 * $dbu)}]
    foreach edge $edges {
        switch $edge {
            west  { set gap [expr {[$box xMin] - [$core xMin]}] }
            east  { set gap [expr {[$core xMax] - [$box xMax]}] }
            south { set gap [expr {[$box yMin] - [$core yMin]}] }
            north { set gap [expr {[$core yMax] - [$box yMax]}] }
            notch { set gap [expr {$notch_x0 - $margin - [$box xMax]}] }
        }
        if {$gap < 0 || $gap > $slack} {
            lappend problems "$role is [um $gap] um from the $edge edge"
        }
    }
}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
        lappend problems "[$inst getName] is rotated ([$inst getOrient])"
    }
}
judge [expr {![llength $problems]}] \
    "macros in place: transpose SRAMs on the north edge of the west arm, line SRAMs on the south edge, mirrored only ([join $problems {; }])"

# Pin edge of each macro and the free channel in front of it, to the next
# macro or to the core edge
if {[dict size $place] == 4} {
    set ram0   [dict get $place u_transpose_ram0]
    set ram1   [dict get $place u_transpose_ram1]
    set luma   [dict get $place u_line_ram_luma]
    set chroma [dict get $place u_line_ram_chroma]
    set transpose_channel [expr {[$ram1 xMin] - [$ram0 xMax]}]
    set line_channel      [expr {[$luma xMin] - [$chroma xMax]}]
    set luma_channel      [expr {[$luma xMin] - [$core xMin]}]
    judge [expr {$transpose_channel >= 32 * $dbu}] "transpose SRAM pins face each other across [um $transpose_channel] um (at least 32)"
    judge [expr {$line_channel >= 10 * $dbu}] "line SRAM pins face each other across the predictor, [um $line_channel] um (at least 10)"
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

judge [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && $::env(MIN_ROUTING_LAYER) eq "M2"}] \
    "signal routing layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (M2 to M7)"

set supply_layers {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
judge [expr {[llength $supply_layers] && ![llength [lmap layer $supply_layers { expr {$layer in {M8 M9} ? [continue] : $layer} }]]}] \
    "supply pins on [join $supply_layers { }] (M8 and M9 only)"

set strap_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict incr strap_layers [[$box getTechLayer] getName]
            }
        }
    }
}
puts "     supply wires by layer: $strap_layers"
set m7_straps 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && max([$box dx], [$box dy]) > 2 * $dbu} {
                incr m7_straps
            }
        }
    }
}
judge [expr {!$m7_straps}] "no supply strap on M7, only via landings ($m7_straps found)"

# The grid reaches every placed cell and macro from the block pins.
foreach net {VDD VSS} {
    set reached [expr {![catch {check_power_grid -net $net} message]}]
    judge $reached "$net grid connects every supply pin to the block pins[expr {$reached ? {} : " ($message)"}]"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst]} {
        incr scan_flops
    } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        lappend plain_flops [$inst getName]
    }
}
judge [expr {$scan_flops > 0 && ![llength $plain_flops]}] \
    "$scan_flops scan flip-flops and [llength $plain_flops] other storage cells"

# Walk each chain from scan_in to scan_out.
set visited {}
set lengths {}
set chain_problems {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net  [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set want [expr {$chain == 0 ? "cfg_clk" : "clk"}]
    set length 0
    set last ""
    while {1} {
        if {$net eq "NULL"} {
            lappend chain_problems "chain $chain is open after $length flip-flops"
            break
        }
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_problems "chain $chain forks or stops after $length flip-flops ([llength $loads] scan loads)"
            break
        }
        set load [lindex $loads 0]
        if {[string match *BTerm* $load]} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                lappend chain_problems "chain $chain ends on [$load getName]"
            }
            break
        }
        set flop [$load getInst]
        if {[dict exists $visited $flop]} {
            lappend chain_problems "chain $chain meets [$flop getName] twice"
            break
        }
        dict set visited $flop $chain
        if {[clock_port $flop] ne $want} {
            lappend chain_problems "chain $chain holds [$flop getName] of [clock_port $flop]"
        }
        set last $flop
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    lappend lengths $length
    if {$last ne "" && [is_first_stage $last]} {
        lappend chain_problems "chain $chain ends on synchronizer stage [$last getName]"
    }
}
set core_lengths [lrange $lengths 1 end]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
puts "     chain lengths: $lengths"
judge [expr {![llength $chain_problems]}] "eight chains from scan_in to scan_out, on their clocks ([join [lrange $chain_problems 0 3] {; }])"
judge [expr {[dict size $visited] == $scan_flops}] "chains hold [dict size $visited] of $scan_flops scan flip-flops"
judge [expr {$spread <= 1}] "chains 1 to 7 balanced within $spread flip-flop (at most 1)"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "check_floorplan.tcl: $checked checks, $failures failed"
if {$failures} {
    error "check_floorplan.tcl: $failures of $checked checks failed"
}
