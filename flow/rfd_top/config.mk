# ============================================================================
# config.mk
# ORFS settings of the top level
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk

export DESIGN_NAME = rfd_top
export SDC_FILE    = $(PROJECT)/constraints/rfd_top.sdc

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The lane is a hardened block, read by its LEF and per-corner Liberty from
# the lane's own run.
LANE_VIEWS = $(PROJECT)/build/flow/rfd_lane/results/asap7/rfd_lane/base

export SYNTH_BLACKBOXES = rfd_lane
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                          $(LANE_VIEWS)/rfd_lane.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export SLOW_BLOCK_LIBS  = $(LANE_VIEWS)/rfd_lane_slow.lib
export FAST_BLOCK_LIBS  = $(LANE_VIEWS)/rfd_lane_fast.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 1.4:1, four lanes of 113.616 by 88.56 um around a 50.976 um column and a
# 21.6 um band. From the first synthesis, all levels hold 28,530 um2 of cells
# and SRAM, which is 51.6% of this core.
export DIE_AREA  = 0 0 278.208 198.720
export CORE_AREA = 0 0 278.208 198.720
