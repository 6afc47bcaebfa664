# ============================================================================
# floorplan.mk : ORFS floorplan, macro and grid settings
# ============================================================================

# L-shaped die, in um on the site grid (0.054 x 0.27), sized by outline.py
# for 54% over the L from the synthesized area. The notch belongs to motion
# compensation.
# The core is the die less 1.08 um on every edge, so that the rails at its
# edges keep their vias.
export DIE_AREA   = 0 0 236.412 0 236.412 140.40 141.858 140.40 141.858 280.80 0 280.80
export CORE_AREA  = 1.08 1.08 235.332 1.08 235.332 139.32 140.778 139.32 140.778 279.72 1.08 279.72
export NOTCH_AREA = 141.858 140.40 236.412 280.80

# Width between the pin edges of the line SRAMs, which holds the predictor
export PREDICTOR_CHANNEL = 61.6

export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl

# Depth of the placement blockage in front of each transpose SRAM's pin
# edge (flow/macros.tcl), in um from the pin edge; 0 leaves only the row halo
export TRANSPOSE_PIN_KEEPOUT = 10

export MACRO_PLACE_HALO   = 10 10
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The floorplan's own setup repair runs without wires and made no progress
# in minutes on a netlist far from its period. The synthesis buffers are
# removed instead, and timing is repaired from placement on.
export REMOVE_ABC_BUFFERS = 1
