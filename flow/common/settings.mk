# ============================================================================
# settings.mk
# ORFS settings shared by the lane and the top
# ============================================================================

FLOW_COMMON := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT     := $(abspath $(FLOW_COMMON)/../..)

export PLATFORM = asap7
export RFD_ROOT = $(PROJECT)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# Synthesis maps to LVT, which also gives the flops and the clock buffers,
# and RVT. SLVT, allowed on at most a quarter of the cells, is added for the
# later stages only, where timing repair swaps critical cells to it.
export ASAP7_USE_VT = LVT RVT

SLVT_LEF       = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SLVT_SLOW_LIBS = $(subst PLACEHOLDER,SL,$(WC_NLDM_LIB_FILES_T))
SLVT_FAST_LIBS = $(subst PLACEHOLDER,SL,$(BC_NLDM_LIB_FILES_T))
SLVT_TYPICAL_LIBS = $(subst PLACEHOLDER,SL,$(TC_NLDM_LIB_FILES_T))
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# SLVT cells stand on a site of their own, which the platform's filler list
# leaves out (DPL-0050). The platform appends the RVT fillers.
export FILL_CELLS = $(addsuffix L,$(FILL_CELLS_T)) $(addsuffix SL,$(FILL_CELLS_T))

# Synthesis maps at the slow corner. Placement and repair see both corners.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLVT_SLOW_LIBS) $(ADDITIONAL_LIBS) $(SLOW_BLOCK_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLVT_FAST_LIBS) $(ADDITIONAL_LIBS) $(FAST_BLOCK_LIBS)

# The typical corner serves only the lane's timing view for power at the top
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SLVT_TYPICAL_LIBS) $(ADDITIONAL_LIBS) $(TYPICAL_BLOCK_LIBS)

export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/setup.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The SRAM models under rtl/sram are for simulation. Synthesis takes the
# macros as black boxes from their Liberty views.
export VERILOG_FILES           = $(sort $(wildcard $(PROJECT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 943

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Scan flops go in before placement so that placement sizes them
export POST_FLOORPLAN_TCL  = $(FLOW_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_COMMON)/place.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_COMMON)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Repair aims 15% inside the 75 ps slew limit. Aimed at the limit itself,
# the routed lane came out up to 81 ps at FF once extracted.
export SLEW_MARGIN = 15

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_COMMON)/io.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
export POST_DETAIL_PLACE_TCL         = $(FLOW_COMMON)/connect.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The SDC is read again after the tree, under a name that outlives SDC_FILE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_COMMON)/cts.tcl
export RFD_SDC_FILE           = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 15

# The routed lane read 6 ps worse at sign-off than the flow's repair at
# global route had left it, so setup is repaired to 10 ps of margin
export SETUP_SLACK_MARGIN     = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Clock trunks are given M6 and M7 in global routing, and signals M2 to M7.
# The router still placed leaf nets on M2 and M3 and some trunk wire on M4
# and M5 (scripts/check_clock_layers.tcl).
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER     = M7

# Clock trunk guides go up to M6 and M7 before the first detailed route
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/post_global_route.tcl
