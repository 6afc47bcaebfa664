# ============================================================================
# vt_share.tcl : share of SLVT standard cells
# ============================================================================

# Standard cells by threshold flavour, from the master name suffix (_L, _R,
# _SL). Taps, fillers and decaps are left out. The specification allows at
# most 35% SLVT.

read_db $::env(ODB)

set limit_pct 35.0

set block [ord::get_db_block]
set count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        error "vt_share.tcl: no threshold flavour in master $name"
    }
    dict incr count $flavour
}

set total [expr {[dict get $count L] + [dict get $count R] + [dict get $count SL]}]
if {$total == 0} {
    error "vt_share.tcl: no standard cell in the database"
}
foreach flavour {L R SL} {
    puts [format "%-4s %8d %6.1f%%" $flavour [dict get $count $flavour] \
        [expr {100.0 * [dict get $count $flavour] / $total}]]
}
set share [expr {100.0 * [dict get $count SL] / $total}]
puts [format "total %7d" $total]
if {$share > $limit_pct} {
    puts [format "VT SHARE FAIL: SLVT %.1f%% of %d cells, limit %.0f%%" $share $total $limit_pct]
    exit 1
}
puts [format "VT SHARE PASS: SLVT %.1f%% of %d cells, limit %.0f%%" $share $total $limit_pct]
