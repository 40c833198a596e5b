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

.PHONY: synth floorplan place cts route finish
synth floorplan place cts route finish:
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

# One corner a session, for run records: make timing LEVEL=rfd_lane STAGE=4_cts
STAGE  ?= 3_place
CORNER ?= slow

.PHONY: timing
timing:
	$(ORFS) \
	    CORNERS=$(CORNER) \
	    REPORT_STAGE=$(STAGE) \
	    RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl \
	    RUN_LOG_NAME_STEM=timing_$(STAGE)_$(CORNER) \
	    run

# ----------------------------------------------------------------------------
# Build of record
# ----------------------------------------------------------------------------

# Each stage runs through flow/stage.sh, which keeps a stamp of its inputs'
# content beside the results and skips the stage while the stamp holds. The
# ECO stage starts from the routed and filled database each time, since the
# ECO scripts rewrite 5_route.odb.
STAGE          = flow/stage.sh
STAMPS         = $(BUILD)/stamps
export STAGE_SETTINGS = NUM_CORES=$(NUM_CORES) DONT_USE=$(DONT_USE)

COMMON_INPUTS = flow/common/settings.mk flow/$(LEVEL)/config.mk flow/common/setup.tcl

LANE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rfd_lane.json"))["files"]))')
TOP_RTL  = $(sort $(wildcard rtl/*.sv))

SYNTH_INPUTS     = $(COMMON_INPUTS) $(if $(filter rfd_lane,$(LEVEL)),$(LANE_RTL),$(TOP_RTL)) \
                   constraints/$(LEVEL).sdc constraints/grade.tcl
FLOORPLAN_INPUTS = $(COMMON_INPUTS) $(addprefix flow/common/, \
                   floorplan.tcl scan_swap.tcl place.tcl pdn.tcl)
PLACE_INPUTS     = $(COMMON_INPUTS) $(addprefix flow/common/, \
                   floorplan.tcl io.tcl scan_stitch.tcl connect.tcl $(PLACE_HOOKS_$(LEVEL)))
CTS_INPUTS       = $(COMMON_INPUTS) $(wildcard flow/$(LEVEL)/clock_tree.tcl) $(addprefix flow/common/, \
                   cts.tcl clock_input.tcl sram_clock.tcl)
ROUTE_INPUTS     = $(COMMON_INPUTS) $(wildcard flow/$(LEVEL)/global_route.tcl) \
                   $(addprefix flow/common/,post_global_route.tcl clock_guides.tcl)
FINAL_INPUTS     = $(COMMON_INPUTS) $(wildcard flow/$(LEVEL)/eco*) $(addprefix flow/common/, \
                   eco.tcl eco_timing.tcl repeaters.tcl clock_guides.tcl clock_slew.tcl)
VIEW_INPUTS      = $(COMMON_INPUTS) flow/common/views.tcl

# Placement hooks that one level alone sources
PLACE_HOOKS_rfd_lane = place_repair.tcl
PLACE_HOOKS_rfd_top  = io_spread.tcl port_repeaters.tcl repeaters.tcl

# The top's synthesis reads the lane's views, so its chain starts from them
LANE_STAMPS = $(CURDIR)/build/flow/rfd_lane/stamps
FIRST       = $(if $(filter rfd_top,$(LEVEL)),$(LANE_STAMPS)/views.sha256)

ORFS_STAGE = $(ORFS) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: stages lane top
stages:
	$(STAGE) $(STAMPS) synth "$(FIRST)" $(RESULTS)/1_synth.odb "$(SYNTH_INPUTS)" -- \
	    $(ORFS_STAGE) do-yosys-canonicalize do-yosys do-1_synth
	$(STAGE) $(STAMPS) floorplan $(STAMPS)/synth.sha256 $(RESULTS)/2_floorplan.odb "$(FLOORPLAN_INPUTS)" -- \
	    $(ORFS_STAGE) do-floorplan
	$(STAGE) $(STAMPS) place $(STAMPS)/floorplan.sha256 $(RESULTS)/3_place.odb "$(PLACE_INPUTS)" -- \
	    $(ORFS_STAGE) do-place
	$(STAGE) $(STAMPS) cts $(STAMPS)/place.sha256 $(RESULTS)/4_cts.odb "$(CTS_INPUTS)" -- \
	    $(ORFS_STAGE) do-cts
	$(STAGE) $(STAMPS) route $(STAMPS)/cts.sha256 $(RESULTS)/5_3_fillcell.odb "$(ROUTE_INPUTS)" -- \
	    $(ORFS_STAGE) do-route
	$(STAGE) $(STAMPS) final $(STAMPS)/route.sha256 $(RESULTS)/6_final.gds "$(FINAL_INPUTS)" -- \
	    $(MAKE) eco

lane:
	$(MAKE) stages LEVEL=rfd_lane
	$(STAGE) $(LANE_STAMPS) views $(LANE_STAMPS)/final.sha256 \
	    build/flow/rfd_lane/results/asap7/rfd_lane/base/rfd_lane_fast.lib \
	    "flow/common/settings.mk flow/rfd_lane/config.mk flow/common/setup.tcl flow/common/views.tcl" -- \
	    $(MAKE) views

top:
	$(MAKE) stages LEVEL=rfd_top

# ----------------------------------------------------------------------------
# Lane views for the top
# ----------------------------------------------------------------------------

# One session a corner, so that each view keeps its own clock-to-output.
# CI writes them from the placed lane (flow/ci.mk).
LANE_BUILD ?= $(CURDIR)/build/flow/rfd_lane

LANE_VIEW = $(MAKE) -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/flow/rfd_lane/config.mk \
    WORK_HOME=$(LANE_BUILD) \
    NUM_CORES=$(NUM_CORES) \
    DONT_USE_CELLS='$(DONT_USE)' \
    ABSTRACT_SOURCE=6_final \
    RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl

.PHONY: views
views:
	$(LANE_VIEW) CORNERS=slow    RUN_LOG_NAME_STEM=views_slow    run
	$(LANE_VIEW) CORNERS=typical RUN_LOG_NAME_STEM=views_typical run
	$(LANE_VIEW) CORNERS=fast    RUN_LOG_NAME_STEM=views_fast    run

# ----------------------------------------------------------------------------
# ECO on the routed level
# ----------------------------------------------------------------------------

# Slew and clock-layer repair on 5_route.odb, which it rewrites, the final
# report, a second slew repair on its extraction, clock nets included, the
# final report, then setup, slew and clock slew repair by cell swap on the
# new extraction, and the final report and GDS. The top wraps the common ECO
# scripts with its pin-access moves, trunk runs moved off straps, a second
# round that sizes cells, and the swap round's margin in ps.
ECO_SCRIPT        = $(CURDIR)/$(or $(wildcard flow/$(LEVEL)/eco.tcl),flow/common/eco.tcl)
ECO_TIMING_SCRIPT = $(CURDIR)/$(or $(wildcard flow/$(LEVEL)/eco_timing.tcl),flow/common/eco_timing.tcl)

.PHONY: eco
eco:
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-5_route do-5_route.sdc
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' \
	    RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco run
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-finish
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' ECO_SPEF=$(RESULTS)/6_final.spef \
	    RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_5_eco_slew run
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-finish
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' \
	    RUN_SCRIPT=$(ECO_TIMING_SCRIPT) RUN_LOG_NAME_STEM=5_6_eco_timing run
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-finish do-gds

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# Builds every stage whose inputs changed, at a fixed thread count since the
# router's result follows it, then runs and records the sign-off command on
# each level and the project's own checks. Every check runs even after a
# failure, and the target fails if any of them failed.
#
# The lane's sign-off and own checks run while the top is built, on the side
# cores. They read the lane's finished results only. Their OOM score is raised
# so that the top's detailed route keeps its memory if the host runs short.
# The top's sign-off follows the lane's, since its levels check reads the
# lane's report, and the top's own checks run beside it.
SIGNOFF_CORES ?= 8
SIDE_CORES    ?= 4

LANE_FINAL = build/flow/rfd_lane/results/asap7/rfd_lane/base/6_final.odb
TOP_FINAL  = build/flow/rfd_top/results/asap7/rfd_top/base/6_final.odb
CHECK_LOGS = build/logs

.PHONY: signoff signoff-lane signoff-top own-lane own-top clock-slew-top flat-timing
signoff:
	$(MAKE) lane NUM_CORES=$(SIGNOFF_CORES)
	mkdir -p $(CHECK_LOGS)
	status=0; \
	choom -n 1000 -- $(MAKE) -k signoff-lane own-lane > $(CHECK_LOGS)/signoff_rfd_lane.log 2>&1 & side=$$!; \
	$(MAKE) top NUM_CORES=$(SIGNOFF_CORES) || status=1; \
	wait $$side || status=1; \
	cat $(CHECK_LOGS)/signoff_rfd_lane.log; \
	$(MAKE) own-top > $(CHECK_LOGS)/own_rfd_top.log 2>&1 & side=$$!; \
	$(MAKE) signoff-top || status=1; \
	wait $$side || status=1; \
	cat $(CHECK_LOGS)/own_rfd_top.log; \
	$(MAKE) clock-slew-top || status=1; \
	exit $$status

signoff-lane:
	signoff run signoff/rfd_lane.toml -j $(SIDE_CORES) --record --out build/signoff/rfd_lane

signoff-top:
	signoff run signoff/rfd_top.toml -j $(SIGNOFF_CORES) --record --out build/signoff/rfd_top

own-lane:
	status=0; \
	scripts/check_reset.sh || status=1; \
	SCAN_NETLIST=$(LANE_FINAL) scripts/check_scan_shift.sh || status=1; \
	ROUTED_DATABASE=$(LANE_FINAL) openroad -no_init -exit scripts/check_clock_layers.tcl || status=1; \
	SCAN_CHAINS_EXPECTED=1 LEVEL=rfd_lane SLVT_DATABASE=$(LANE_FINAL) \
	    openroad -no_init -exit scripts/check_floorplan.tcl || status=1; \
	LEVEL=rfd_lane sta -no_init -exit scripts/check_clock_slew.tcl || status=1; \
	exit $$status

# Reads the top's sign-off extractions, so it follows the top's sign-off
clock-slew-top:
	LEVEL=rfd_top sta -no_init -exit scripts/check_clock_slew.tcl

own-top:
	status=0; \
	LEVEL=rfd_top SCAN_NETLIST=$(TOP_FINAL) SCAN_LANE_NETLIST=$(LANE_FINAL) scripts/check_scan_shift.sh || status=1; \
	ROUTED_DATABASE=$(TOP_FINAL) openroad -no_init -exit scripts/check_clock_layers.tcl || status=1; \
	ROUTED_DATABASE=$(TOP_FINAL) openroad -no_init -exit scripts/check_scan_paths.tcl || status=1; \
	SCAN_CHAINS_EXPECTED=1 LEVEL=rfd_top SLVT_DATABASE=$(TOP_FINAL) SLVT_LANE_DATABASE=$(LANE_FINAL) \
	    openroad -no_init -exit scripts/check_floorplan.tcl || status=1; \
	sta -no_init -exit scripts/flat_timing.tcl || status=1; \
	exit $$status

flat-timing:
	sta -no_init -exit scripts/flat_timing.tcl

# ----------------------------------------------------------------------------
# Sign-off before routing
# ----------------------------------------------------------------------------

.PHONY: early
early:
	signoff run signoff/$(LEVEL).toml --early $(RESULTS)/3_place.odb --out build/signoff_early_$(LEVEL)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

include flow/ci.mk
include flow/handoff.mk
