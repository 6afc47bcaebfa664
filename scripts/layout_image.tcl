# =============================================================================
# layout_image.tcl : PNG picture of a placed or routed database
# =============================================================================

# Usage: DB=... PNG=... [WIRES=1] openroad -no_init scripts/layout_image.tcl
# (QT_QPA_PLATFORM=offscreen for a session without a display). PNG must be
# an absolute path. WIRES=1 draws the signal routing in place of the
# density map.

read_db $::env(DB)

# Macros, pins, blockages and the cell density map, without wires, about
# 1,000 pixels high. Single cells are too small to draw at this scale.
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / 1000.0}]

set view {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
}
if {[info exists ::env(WIRES)] && $::env(WIRES)} {
    append view "gui::set_display_controls \"Shape Types/Routing/*\" visible true\n"
} else {
    append view "gui::set_display_controls \"Heat Maps/Placement Density\" visible true\n"
    append view "gui::set_heatmap Placement ShowLegend 1\n"
}
append view "save_image -resolution $resolution $::env(PNG)\n"
append view "exit\n"
gui::show $view false
