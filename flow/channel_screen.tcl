# ============================================================================
# channel_screen.tcl : density screens over the transpose channel
# ============================================================================

# The transpose's staging registers and the hold buffers of both SRAMs'
# inputs crowd into the channel between the transpose SRAMs. In run r26 its
# middle stood at 80% to 100% density after placement against the placer's
# 62%, and the detailed router's last markers lay there. Partial blockages
# cap the global placer's density in the channel and in the band below it,
# so that the later repair and hold buffers find room. They are taken off
# again after global placement (flow/global_place.tcl), since the detailed
# placer treats every blockage that is not soft as a hard one.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_transpose_ram([01])} [$inst getName] -> index]} {
        set ram$index [$inst getBBox]
    }
}
if {![info exists ram0] || ![info exists ram1]} {
    error "channel_screen.tcl: transpose SRAMs not found"
}

lassign $::env(CHANNEL_SCREEN) channel_density band_depth band_density
set keepout [expr {round($::env(TRANSPOSE_PIN_KEEPOUT) * $dbu)}]
set bottom  [expr {min([$ram0 yMin], [$ram1 yMin])}]

set channel [odb::dbBlockage_create $block [expr {[$ram0 xMax] + $keepout}] $bottom \
    [expr {[$ram1 xMin] - $keepout}] [$core yMax]]
$channel setMaxDensity $channel_density

set band [odb::dbBlockage_create $block [$ram0 xMin] [expr {$bottom - round($band_depth * $dbu)}] \
    [$ram1 xMax] $bottom]
$band setMaxDensity $band_density

foreach screen [list $channel $band] {
    set box [$screen getBBox]
    puts [format "channel_screen.tcl: %.1f %.1f %.1f %.1f um at %.0f%%" \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$screen getMaxDensity]]
}
