# ============================================================================
# config.mk : ORFS settings for vp9_ipr on ASAP7
# ============================================================================

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM    = asap7
export DESIGN_NAME = vp9_ipr
export NUM_CORES  ?= 8
export OR_SEED     = 17

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

export VERILOG_FILES      ?= $(shell python3 $(PROJECT_DIR)/flow/rtl_files.py)
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(PROJECT_DIR)/constraints/flow.sdc

# SRAM macros, typical view only
FAKERAM_NAMES = fakeram7_64x256 fakeram_256x128
FAKERAM_LIBS  = $(foreach name,$(FAKERAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(foreach name,$(FAKERAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(FAKERAM_LIBS)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# The first Vt gives the flip-flops, tie cells and clock buffers.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FAKERAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAKERAM_LIBS)

# DONT_USE_CELLS is given on make's command line (see the Makefile),
# because the platform's config.mk overwrites a value set here.

# Hold repair, wherever the flow repairs it
export HOLD_SLACK_MARGIN = 10

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------

include $(PROJECT_DIR)/flow/synth.mk
include $(PROJECT_DIR)/flow/floorplan.mk
include $(PROJECT_DIR)/flow/place.mk
include $(PROJECT_DIR)/flow/cts.mk
include $(PROJECT_DIR)/flow/route.mk
