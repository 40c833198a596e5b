# ============================================================================
# config.mk
# ORFS settings of the lane partition
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk

export DESIGN_NAME = rfd_lane
export SDC_FILE    = $(PROJECT)/constraints/rfd_lane.sdc

# The lane's own sources only, so that a change at the top leaves the lane's
# synthesis standing
export VERILOG_FILES = $(addprefix $(PROJECT)/, \
    $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT)/designs/rfd_lane.json"))["files"]))'))

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(SLVT_LEF) \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Sized from the first synthesis, with 4,227 um2 of cells and 1,063 um2 of
# SRAM at 52% utilization. The core is the die, in whole sites and rows, and
# each side is an odd number of half M4 and M5 pitches (0.024 um), so that
# the pins of the mirrored copies at the top fall on the top's tracks too.
export DIE_AREA  = 0 0 113.400 89.640
export CORE_AREA = 0 0 113.400 89.640

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Setup repair on the legalized placement, which then gives the placed figure
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/place_repair.tcl
