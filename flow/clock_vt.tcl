# ============================================================================
# clock_vt.tcl : clock tree cells still of the tree's Vt
# ============================================================================

# The tree is built of LVT buffers only (flow/cts.mk), so that it keeps one
# Vt at every corner, and every repair after it holds the tree dont-touch
# (flow/clock_tree.tcl). In run r19, before that, the setup repair at global
# route took four root buffers to SLVT and the port-register skew at SS rose
# from 46.7 to 68.8 ps. This check fails the routed database if any tree
# buffer or inverter is not LVT.
if {![info exists ::env(ODB)]} {
    error "clock_vt.tcl: ODB is not set"
}
read_db $::env(ODB)
source $::env(PROJECT_DIR)/flow/clock_tree.tcl

set tree [::clock_tree_cells]
set other {}
foreach inst $tree {
    set master [[$inst getMaster] getName]
    if {![string match "*_ASAP7_75t_L" $master]} {
        lappend other "[$inst getName] $master"
    }
}
puts "clock_vt.tcl: [llength $tree] clock tree buffers and inverters, [llength $other] not LVT"
foreach line [lrange $other 0 9] {
    puts "    $line"
}
if {[llength $other]} {
    error "clock_vt.tcl: [llength $other] clock tree cells are not LVT"
}
