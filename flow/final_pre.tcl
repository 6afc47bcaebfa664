# ============================================================================
# final_pre.tcl : top-layer resistance and obstructions for the report
# ============================================================================

# Values from the kit's extraction rules; the platform leaves both at zero.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Obstructions of the L-shaped die
# ----------------------------------------------------------------------------

# The flow deletes every obstruction before it writes the final DEF, and
# stops at the 30 that the database reserves for the notch of the polygon
# die on the implant and well layers, which ODB refuses to delete. Those
# are left in place.
rename odb::dbObstruction_destroy ::odb_obstruction_destroy
proc odb::dbObstruction_destroy {obstruction} {
    if {![$obstruction isSystemReserved]} {
        ::odb_obstruction_destroy $obstruction
    }
}
