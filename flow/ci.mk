# ============================================================================
# ci.mk
# Continuous-integration targets
# ============================================================================

CI          = build/ci
LANE_PLACED = build/flow/rfd_lane/results/asap7/rfd_lane/base/3_place.odb
TOP_SYNTH   = build/flow/rfd_top/results/asap7/rfd_top/base/1_2_yosys.v

.PHONY: ci ci-function ci-flow ci-own

# ORFS's own makefile is not safe under make -j, so the flow runs serially
# while the sign-off function checks run beside it in a second make.
ci:
	mkdir -p $(CI)
	rm -f $(CI)/function.rc
	( $(MAKE) ci-function > $(CI)/function.log 2>&1; echo $$? > $(CI)/function.rc ) &
	$(MAKE) ci-own
	while [ ! -s $(CI)/function.rc ]; do sleep 10; done
	cat $(CI)/function.log
	test "$$(cat $(CI)/function.rc)" = 0
	@echo "CI PASS"

# ----------------------------------------------------------------------------
# Bench, coverage, mutants and planted faults
# ----------------------------------------------------------------------------

ci-function:
	signoff run signoff/rfd_lane.toml --only lock,design,bench,mutants,faults,coverage --out $(CI)/function_rfd_lane
	signoff run signoff/rfd_top.toml --only lock,design,bench,mutants,faults,coverage --out $(CI)/function_rfd_top

# ----------------------------------------------------------------------------
# Lane through placement, lane views, top synthesis, early sign-off
# ----------------------------------------------------------------------------

# The top's early check needs the lane's timing views. CI writes them from
# the placed lane, one corner a session, since the clock tree's timing
# repair takes longer than the rest of CI.
CI_LANE_VIEW = $(MAKE) -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/flow/rfd_lane/config.mk \
    WORK_HOME=$(CURDIR)/build/flow/rfd_lane \
    NUM_CORES=$(NUM_CORES) \
    DONT_USE_CELLS='$(DONT_USE)' \
    ABSTRACT_SOURCE=3_place

ci-flow:
	$(MAKE) LEVEL=rfd_lane place
	$(CI_LANE_VIEW) CORNERS=slow    do-generate_abstract
	$(CI_LANE_VIEW) CORNERS=typical do-generate_abstract
	$(CI_LANE_VIEW) CORNERS=fast    do-generate_abstract
	PLACED_DATABASE=$(LANE_PLACED) openroad -no_init -exit scripts/check_placed.tcl
	signoff run signoff/rfd_lane.toml --early $(LANE_PLACED) --out $(CI)/early_rfd_lane
	$(MAKE) LEVEL=rfd_top synth
	signoff run signoff/rfd_top.toml --early $(TOP_SYNTH) --out $(CI)/early_rfd_top

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# The placed-level check must fail on a lane with a loose supply pin, and
# the clock slew check on one BUFx2 that clocks 48 flops
ci-own: ci-flow
	mkdir -p $(CI)/own
	PLACED_GOOD=$(LANE_PLACED) PLACED_BAD=$(CI)/own/supply_loose.odb \
	    openroad -no_init -exit tests/cases/own_checks/placed_supply_loose.tcl
	! PLACED_DATABASE=$(CI)/own/supply_loose.odb openroad -no_init -exit scripts/check_placed.tcl
	SCAN_CHAINS_EXPECTED=1 LEVEL=rfd_lane openroad -no_init -exit scripts/check_floorplan.tcl
	LEVEL=rfd_lane CLOCK_SLEW_WORK=$(CI)/own/clock_slew_weak \
	    CLOCK_SLEW_NETLIST=tests/cases/own_checks/clock_slew_weak.v CLOCK_SLEW_SPEF=none \
	    CLOCK_SLEW_SDC=tests/cases/own_checks/clock_slew_weak.sdc CLOCK_SLEW_DESIGN=clock_slew_weak \
	    sta -no_init -exit scripts/check_clock_slew.tcl > $(CI)/own/clock_slew_weak.log 2>&1; \
	    test $$? -ne 0
	test $$(grep -cE '^FAIL +clock-slew/rfd_lane/[a-z]+/[a-z]+ +49 of 50 clock pins over [0-9.]+ ps, worst flop_[0-9]+/CLK' \
	    $(CI)/own/clock_slew_weak.log) -eq 6
