# ============================================================================
# handoff_layout.tcl : abstract and extracted parasitics of the block
# ============================================================================

set out [file normalize $::env(HANDOFF_DIR)]
read_db $::env(ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $out/vp9_ipr_abstract.lef

# The abstract has the box only. The die polygon and the layer list let
# the post-processing draw the L and block the notch on every layer.
set polygon [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$polygon size]} {incr index} {
    set point [$polygon get $index]
    lappend outline [expr {double([$point getX]) / $dbu}] [expr {double([$point getY]) / $dbu}]
}
set layers [lmap layer [$tech getLayers] { $layer getName }]

exec python3 $::env(PROJECT_DIR)/scripts/handoff_lef.py \
    $out/vp9_ipr_abstract.lef $out/vp9_ipr.lef \
    --outline {*}$outline --layers {*}$layers >@ stdout 2>@ stderr
file delete $out/vp9_ipr_abstract.lef

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The technology LEF gives the cuts no resistance. The platform's values
# (kohm, in the units of the cell libraries, which this session does not
# read) are set on the cut layers, as sign-off sets them.
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kohm]} {
        [$tech findLayer $cut] setResistance [expr {$kohm * 1000}]
    }
}
close $rc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
