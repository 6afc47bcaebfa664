# ============================================================================
# legalize.tcl : legal copy of the globally placed design for CI checks
# ============================================================================

# Global placement leaves cells off their rows, and port buffers on the
# notch edge, so the floorplan check and the tap rule read a legalized
# copy. No repair runs here.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ODB)

detailed_placement
global_connect
check_placement -verbose

write_db $::env(OUT_ODB)
