# ============================================================================
# config.mk
# ORFS settings of the lane partition
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk

export DESIGN_NAME = rfd_lane
export SDC_FILE    = $(PROJECT)/constraints/rfd_lane.sdc

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Sized from the first synthesis, with 4,227 um2 of cells and 1,063 um2 of
# SRAM at 52% utilization. The width is a multiple of 0.432 um and the height
# of 2.16 um, the common pitches of sites, rows and the M4 and M5 tracks, so
# that the SRAMs and the mirrored copies at the top keep their pins on track.
export DIE_AREA  = 0 0 113.616 88.560
export CORE_AREA = 0 0 113.616 88.560
