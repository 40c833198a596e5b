# ============================================================================
# handoff.mk
# Hand-off views of rfd_top from the routed levels
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow

# ----------------------------------------------------------------------------
# Sources and folder
# ----------------------------------------------------------------------------

# The final results of each level. Either can point at a trial build.
HANDOFF_TOP   ?= $(CURDIR)/build/flow/rfd_top/results/asap7/rfd_top/base
HANDOFF_LANE  ?= $(CURDIR)/build/flow/rfd_lane/results/asap7/rfd_lane/base
HANDOFF_DIR   ?= $(CURDIR)/build/handoff
HANDOFF_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

HANDOFF_WORK   = $(HANDOFF_DIR)/work
HANDOFF_SCRIPT = $(CURDIR)/flow/common/handoff_views.tcl
HANDOFF_SDC    = $(CURDIR)/constraints/rfd_top.sdc $(CURDIR)/constraints/grade.tcl

HANDOFF_FILES = \
    rfd_top.gds \
    rfd_top.lef \
    rfd_top_ss_aged.lib \
    rfd_top_ff.lib \
    rfd_top.v \
    rfd_lane.v \
    rfd_top_ss.spef rfd_top_tt.spef rfd_top_ff.spef \
    rfd_lane_ss.spef rfd_lane_tt.spef rfd_lane_ff.spef \
    rfd_top_func.sdc \
    rfd_top_shift.sdc \
    grade.tcl \
    clock_layers_rfd_top.txt \
    clock_layers_rfd_lane.txt \
    liberty_check_ss_aged.txt \
    liberty_check_ff.txt \
    sources.txt

# Each openroad or sta session at the top takes about 4 GB, so at most two
# run together: make handoff -j2
.PHONY: handoff
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	@echo "Hand-off views in $(HANDOFF_DIR)"

# The views are made again when a level points elsewhere or its final
# database changes, since make compares dates alone
$(HANDOFF_WORK)/sources: handoff-force
	@mkdir -p $(HANDOFF_WORK)
	@{ echo "top  $(HANDOFF_TOP)"; \
	   echo "lane $(HANDOFF_LANE)"; \
	   ls -l --time-style=+%s $(HANDOFF_TOP)/6_final.* $(HANDOFF_LANE)/6_final.* | awk '{ print $$5, $$6, $$7 }'; \
	} > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

.PHONY: handoff-force
handoff-force:

$(HANDOFF_DIR)/sources.txt: $(HANDOFF_WORK)/sources
	{ echo "Commit $$(git -C $(CURDIR) rev-parse --short HEAD)$$(git -C $(CURDIR) diff --quiet HEAD -- flow constraints scripts || echo ', with local changes')"; \
	  cat $<; } > $@

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The top's final GDS merges the lane's own. The lane's structure in it must
# match the lane's GDS, and the top must place it four times.
define HANDOFF_GDS_CHECK
import sys
import klayout.db as db
top_path, lane_path = sys.argv[1:3]
top = db.Layout()
top.read(top_path)
lane = db.Layout()
lane.read(lane_path)

def shapes(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())

placed = top.cell("rfd_lane")
alone = lane.cell("rfd_lane")
if placed is None:
    sys.exit("FAIL  gds: no rfd_lane structure in " + top_path)
copies = sum(1 for instance in top.top_cell().each_inst() if instance.cell.name == "rfd_lane")
missing = [lane.cell(index).name for index in alone.each_child_cell() if top.cell(lane.cell(index).name) is None]
print("rfd_lane in the top: %d shapes, %d instances, %d placements" % (shapes(top, placed), placed.child_instances(), copies))
print("rfd_lane alone:      %d shapes, %d instances" % (shapes(lane, alone), alone.child_instances()))
if shapes(top, placed) != shapes(lane, alone) or placed.child_instances() != alone.child_instances() or copies != 4 or missing:
    sys.exit("FAIL  gds: the top's GDS does not hold the lane's layout (%d cells missing)" % len(missing))
print("PASS  gds: the top's GDS holds the lane's layout, placed 4 times")
endef
export HANDOFF_GDS_CHECK

$(HANDOFF_DIR)/rfd_top.gds: $(HANDOFF_TOP)/6_final.gds $(HANDOFF_LANE)/6_final.gds $(HANDOFF_WORK)/sources
	python3 -c "$$HANDOFF_GDS_CHECK" $(HANDOFF_TOP)/6_final.gds $(HANDOFF_LANE)/6_final.gds > $(HANDOFF_WORK)/gds.log 2>&1 || { cat $(HANDOFF_WORK)/gds.log; exit 1; }
	tail -1 $(HANDOFF_WORK)/gds.log
	cp $(HANDOFF_TOP)/6_final.gds $@

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/rfd_top.v: $(HANDOFF_TOP)/6_final.v $(HANDOFF_WORK)/sources
	cp $< $@

$(HANDOFF_DIR)/rfd_lane.v: $(HANDOFF_LANE)/6_final.v $(HANDOFF_WORK)/sources
	cp $< $@

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so each level is extracted once and
# the same parasitics serve the slow, typical and fast corners
$(HANDOFF_WORK)/%.spef: $(HANDOFF_WORK)/sources
	HANDOFF_STEP=parasitics HANDOFF_LEVEL=$* \
	HANDOFF_DATABASE=$(if $(filter rfd_top,$*),$(HANDOFF_TOP),$(HANDOFF_LANE))/6_final.odb \
	HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_OUT=$@ \
	    openroad -no_init -exit $(HANDOFF_SCRIPT) > $(HANDOFF_WORK)/$*_spef.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$*_spef.log; exit 1; }

$(HANDOFF_DIR)/rfd_top_%.spef: $(HANDOFF_WORK)/rfd_top.spef
	cp $< $@

$(HANDOFF_DIR)/rfd_lane_%.spef: $(HANDOFF_WORK)/rfd_lane.spef
	cp $< $@

# ----------------------------------------------------------------------------
# Timing views and abstract
# ----------------------------------------------------------------------------

# One sta session a corner on the flat netlists, from the project's SDC in
# the functional mode, without a driving cell on the clock ports
HANDOFF_VIEW = HANDOFF_STEP=view HANDOFF_LEVEL=rfd_top \
    HANDOFF_TOP_NETLIST=$(HANDOFF_TOP)/6_final.v \
    HANDOFF_LANE_NETLIST=$(HANDOFF_LANE)/6_final.v \
    HANDOFF_SPEF=$(HANDOFF_WORK)/rfd_top.spef \
    HANDOFF_LANE_SPEF=$(HANDOFF_WORK)/rfd_lane.spef \
    HANDOFF_LANE_VIEWS=$(HANDOFF_LANE) \
    HANDOFF_WORK=$(HANDOFF_WORK) \
    HANDOFF_MODE=func

HANDOFF_VIEW_INPUTS = $(HANDOFF_WORK)/rfd_top.spef $(HANDOFF_WORK)/rfd_lane.spef $(HANDOFF_SCRIPT) \
    $(HANDOFF_SDC) $(CURDIR)/scripts/check_liberty.tcl $(HANDOFF_WORK)/sources

$(HANDOFF_DIR)/rfd_top_ss_aged.lib: $(HANDOFF_VIEW_INPUTS)
	$(HANDOFF_VIEW) HANDOFF_CORNER=slow HANDOFF_OUT=$@ \
	    sta -no_init -exit $(HANDOFF_SCRIPT) > $(HANDOFF_WORK)/view_slow.log 2>&1 || { tail -20 $(HANDOFF_WORK)/view_slow.log; exit 1; }
	grep -A5 "^Arcs timed again" $(HANDOFF_WORK)/view_slow.log

$(HANDOFF_DIR)/rfd_top_ff.lib: $(HANDOFF_VIEW_INPUTS)
	$(HANDOFF_VIEW) HANDOFF_CORNER=fast HANDOFF_OUT=$@ \
	    sta -no_init -exit $(HANDOFF_SCRIPT) > $(HANDOFF_WORK)/view_fast.log 2>&1 || { tail -20 $(HANDOFF_WORK)/view_fast.log; exit 1; }
	grep -A5 "^Arcs timed again" $(HANDOFF_WORK)/view_fast.log

$(HANDOFF_DIR)/rfd_top.lef: $(HANDOFF_SCRIPT) $(HANDOFF_WORK)/sources
	HANDOFF_STEP=abstract HANDOFF_LEVEL=rfd_top HANDOFF_DATABASE=$(HANDOFF_TOP)/6_final.odb HANDOFF_OUT=$@ \
	    openroad -no_init -exit $(HANDOFF_SCRIPT) > $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }

# ----------------------------------------------------------------------------
# Constraints and grade
# ----------------------------------------------------------------------------

# Written at the slow corner, where the port budgets find their reference
# registers; the grade script gives each corner its derates
$(HANDOFF_DIR)/rfd_top_%.sdc: $(HANDOFF_WORK)/rfd_top.spef $(HANDOFF_SCRIPT) $(HANDOFF_SDC) $(HANDOFF_WORK)/sources
	HANDOFF_STEP=sdc HANDOFF_LEVEL=rfd_top HANDOFF_MODE=$* HANDOFF_CORNER=slow \
	HANDOFF_DATABASE=$(HANDOFF_TOP)/6_final.odb HANDOFF_SPEF=$(HANDOFF_WORK)/rfd_top.spef \
	HANDOFF_LANE_VIEWS=$(HANDOFF_LANE) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_OUT=$@ \
	    openroad -no_init -exit $(HANDOFF_SCRIPT) > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }

$(HANDOFF_DIR)/grade.tcl: $(CURDIR)/constraints/grade.tcl $(HANDOFF_WORK)/sources
	cp $< $@

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The clock-layer report is handed off with its verdict, pass or fail. Only
# a report without a verdict stops the hand-off.
$(HANDOFF_DIR)/clock_layers_%.txt: $(HANDOFF_WORK)/sources $(CURDIR)/scripts/check_clock_layers.tcl
	-ROUTED_DATABASE=$(if $(filter rfd_top,$*),$(HANDOFF_TOP),$(HANDOFF_LANE))/6_final.odb \
	    openroad -no_init -exit $(CURDIR)/scripts/check_clock_layers.tcl > $@.new 2>&1
	grep -E "^(PASS|FAIL) +clock-layers " $@.new
	mv $@.new $@

# Each view against flat timing of the hand-off netlists and parasitics. A
# failed check leaves its report in the work folder and stops the hand-off.
HANDOFF_CHECK = LIBERTY_HANDOFF=$(HANDOFF_DIR) LIBERTY_WORK=$(HANDOFF_WORK)/liberty \
    sta -no_init -exit $(CURDIR)/scripts/check_liberty.tcl

HANDOFF_CHECK_INPUTS = $(addprefix $(HANDOFF_DIR)/,rfd_top.v rfd_lane.v) $(CURDIR)/scripts/check_liberty.tcl

$(HANDOFF_DIR)/liberty_check_ss_aged.txt: $(HANDOFF_DIR)/rfd_top_ss_aged.lib $(HANDOFF_CHECK_INPUTS) \
        $(addprefix $(HANDOFF_DIR)/,rfd_top_ss.spef rfd_lane_ss.spef)
	LIBERTY_CORNER=slow $(HANDOFF_CHECK) > $@.new 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL) +liberty/" $@.new || status=1; \
	    if [ $$status -eq 0 ]; then mv $@.new $@; else mv $@.new $(HANDOFF_WORK)/$(@F); exit 1; fi

$(HANDOFF_DIR)/liberty_check_ff.txt: $(HANDOFF_DIR)/rfd_top_ff.lib $(HANDOFF_CHECK_INPUTS) \
        $(addprefix $(HANDOFF_DIR)/,rfd_top_ff.spef rfd_lane_ff.spef)
	LIBERTY_CORNER=fast $(HANDOFF_CHECK) > $@.new 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL) +liberty/" $@.new || status=1; \
	    if [ $$status -eq 0 ]; then mv $@.new $@; else mv $@.new $(HANDOFF_WORK)/$(@F); exit 1; fi
