# ============================================================================
# macros.tcl : SRAM placement along the data flow
# ============================================================================

# Every macro has its pins on its west edge (M4), so a macro is only
# mirrored (MY puts the pins east) and never rotated.

# Macros sit flush with the core edges, which lie inside the die edges by
# the core margin.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set margin [expr {([[$block getDieArea] xMax] - [$core xMax]) / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
lassign $::env(NOTCH_AREA) notch_x notch_y
set notch_x [expr {$notch_x - $margin}]

# The one macro whose instance path holds a name
proc ::find_macro {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|/|\\.)$name\(/|\\.|\$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros.tcl: [llength $found] macros match $name"
    }
    return [lindex $found 0]
}

proc ::macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Macro pins sit on the M4 tracks when the origin is on the 0.048 um grid.
# A macro against a top edge rounds down, against a bottom edge up.
proc ::on_track {y direction} {
    set pitch 0.048
    return [format %.3f [expr {$pitch * ($direction eq "down" ? floor($y / $pitch) : ceil($y / $pitch))}]]
}

proc ::put_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Transpose SRAMs, north edge of the west arm
# ----------------------------------------------------------------------------

# ram0 against the west edge with its pins east, ram1 against the notch with
# its pins west, so that both pin edges face the channel between them.
set ram0 [find_macro u_transpose_ram0]
lassign [macro_size $ram0] width height
put_macro $ram0 $core_x0 [on_track [expr {$core_y1 - $height}] down] MY

set ram1 [find_macro u_transpose_ram1]
lassign [macro_size $ram1] width height
put_macro $ram1 [expr {$notch_x - $width}] [on_track [expr {$core_y1 - $height}] down] R0

# Each transpose SRAM brings 256 write and 256 read nets out of its pin
# edge, a pin on every other M4 track. In runs r21 and r25 the detailed
# router's last markers all lay within 30 um of ram1's pin edge, and from
# iteration 4 on r25 spent 2 h 49 min there on one or two cores. A hard
# placement blockage as tall as the macro, reaching TRANSPOSE_PIN_KEEPOUT
# um from the pin edge, leaves the pin escapes free of cell pins. It starts
# 0.5 um past the row halo, clear of the endcaps that tapcell puts at the
# row ends: an endcap under a hard blockage fails the placer's row check
# (DPL-0004, 348 endcaps in the first try of run r26).
proc ::pin_edge_keepout {inst depth} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set near [expr {round(($::env(MACRO_ROWS_HALO_X) + 0.5) * $dbu)}]
    set far  [expr {round($depth * $dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {[$box xMax] + $near}]
        set x1 [expr {[$box xMax] + $far}]
    } else {
        set x0 [expr {[$box xMin] - $far}]
        set x1 [expr {[$box xMin] - $near}]
    }
    odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]
}
if {$::env(TRANSPOSE_PIN_KEEPOUT) > 0} {
    pin_edge_keepout $ram0 $::env(TRANSPOSE_PIN_KEEPOUT)
    pin_edge_keepout $ram1 $::env(TRANSPOSE_PIN_KEEPOUT)
}

# ----------------------------------------------------------------------------
# Line SRAMs, south edge of the bottom arm
# ----------------------------------------------------------------------------

# Luma in the south-east corner with its pins west, chroma facing it across
# the predictor with its pins east.
set luma [find_macro u_line_ram_luma]
lassign [macro_size $luma] width height
set luma_x [expr {$core_x1 - $width}]
put_macro $luma $luma_x [on_track $core_y0 up] R0

set chroma [find_macro u_line_ram_chroma]
lassign [macro_size $chroma] width height
put_macro $chroma [expr {$luma_x - $::env(PREDICTOR_CHANNEL) - $width}] [on_track $core_y0 up] MY

# ----------------------------------------------------------------------------
# Every macro placed
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
        error "macros.tcl: macro [$inst getName] has no place"
    }
}
