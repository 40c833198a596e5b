# ============================================================================
# Makefile
# Flow targets of the decompressor, by level
# ============================================================================

LEVEL     ?= rfd_lane
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

BUILD   = $(CURDIR)/build/flow/$(LEVEL)
RESULTS = $(BUILD)/results/asap7/$(LEVEL)/base

# ----------------------------------------------------------------------------
# ORFS
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, so synthesis must not map flops to it. The
# platform sets DONT_USE_CELLS itself, so the list goes on make's command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk \
    WORK_HOME=$(BUILD) \
    NUM_CORES=$(NUM_CORES)

# Synthesis maps to LVT and RVT only. SLVT, which may take at most a quarter
# of the cells, comes in later where timing repair swaps a cell to it.
.PHONY: synth
synth:
	$(ORFS) DONT_USE_CELLS='$(DONT_USE) *_ASAP7_75t_SL' synth

# Synthesis runs first under its own list, so that an RTL change never
# reaches a netlist that was mapped with the later stages' list.
.PHONY: floorplan place cts
floorplan place cts: synth
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' $@

# Any other ORFS target, such as orfs-clean_floorplan
orfs-%:
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' $*

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

.PHONY: cells
cells:
	COUNT_DATABASE=$(RESULTS)/1_synth.odb openroad -no_init -exit $(CURDIR)/flow/common/count.tcl

.PHONY: placed-cells
placed-cells:
	COUNT_DATABASE=$(RESULTS)/3_place.odb openroad -no_init -exit $(CURDIR)/flow/common/count.tcl

# ----------------------------------------------------------------------------
# Lane views for the top
# ----------------------------------------------------------------------------

# One session a corner, so that each view keeps its own clock-to-output.
# The views come from the placed lane until it is routed.
.PHONY: abstract
abstract:
	$(MAKE) LEVEL=rfd_lane place
	$(MAKE) -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(CURDIR)/flow/rfd_lane/config.mk \
	    WORK_HOME=$(CURDIR)/build/flow/rfd_lane \
	    NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
	    ABSTRACT_SOURCE=3_place CORNERS=slow do-generate_abstract
	$(MAKE) -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(CURDIR)/flow/rfd_lane/config.mk \
	    WORK_HOME=$(CURDIR)/build/flow/rfd_lane \
	    NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
	    ABSTRACT_SOURCE=3_place CORNERS=fast do-generate_abstract

# ----------------------------------------------------------------------------
# Sign-off before routing
# ----------------------------------------------------------------------------

.PHONY: early
early:
	signoff run signoff/$(LEVEL).toml --early $(RESULTS)/3_place.odb --out build/signoff_early_$(LEVEL)
