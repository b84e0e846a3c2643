# Own checks of the targets that signoff does not measure

CHECK_REPORTS = $(REPORTS)/checks
CHECK_BUILD = $(OUT)/checks
LATEST_ODB = $(lastword $(sort $(wildcard $(OUT)/[0-9]_*.odb)))

# inputs, each of which can be pointed elsewhere
STAGE_ODB ?= $(OUT)/3_place.odb
STAGE_TABLE ?= checks/stages.tcl
DEPTH_RTL_DIR ?= rtl
SLVT_DESIGN ?= $(LATEST_ODB)
FANOUT_ODB ?= $(LATEST_ODB)
UTILIZATION_ODB ?= $(OUT)/2_floorplan.odb
CLOCK_ODB ?= $(lastword $(sort $(wildcard $(OUT)/[4-6]_*.odb)))
FOUR_STATE_RTL_DIR ?= rtl

DEPTH_RTL = $(addprefix $(DEPTH_RTL_DIR)/,$(notdir $(RTL_FILES)))
FOUR_STATE_RTL = $(addprefix $(FOUR_STATE_RTL_DIR)/,$(notdir $(RTL_FILES)))
FOUR_STATE_DIR = $(CHECK_BUILD)/four_state

export CHECK_REPORTS CHECK_BUILD STAGE_ODB STAGE_TABLE DEPTH_RTL SLVT_DESIGN FANOUT_ODB UTILIZATION_ODB CLOCK_ODB
export FOUR_STATE_RTL

OWN_CHECKS = stage_usage compositing_depth slvt_share register_fanout utilization clock_trees four_state

.PHONY: own-checks bad-inputs $(OWN_CHECKS)

# The tool's output goes to a log beside the report, and only the verdict line is shown. A check that
# stops without a verdict fails.
define run_check
	@mkdir -p $(CHECK_REPORTS)
	@( $(2) ) > $(CHECK_REPORTS)/$(1).log 2>&1; status=$$?; \
	verdict=$$(grep -E '^(PASS|FAIL) $(1):' $(CHECK_REPORTS)/$(1).log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$${verdict%% *}" = PASS ]; then echo "$$verdict"; exit 0; fi; \
	if [ "$${verdict%% *}" = FAIL ]; then echo "$$verdict"; else echo "FAIL $(1): stopped with status $$status, see $(CHECK_REPORTS)/$(1).log"; fi; \
	exit 1
endef

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

stage_usage:
	$(call run_check,stage_usage,$(OPENROAD) checks/stage_usage.tcl)

compositing_depth:
	$(call run_check,compositing_depth,$(YOSYS) -c checks/compositing_depth.tcl)

slvt_share:
	$(call run_check,slvt_share,$(OPENROAD) checks/slvt_share.tcl)

register_fanout:
	$(call run_check,register_fanout,$(OPENROAD) checks/register_fanout.tcl)

utilization:
	$(call run_check,utilization,$(OPENROAD) checks/utilization.tcl)

clock_trees:
	$(call run_check,clock_trees,$(OPENROAD) checks/clock_trees.tcl)

four_state:
	$(call run_check,four_state,$(YOSYS) -c checks/four_state.tcl \
		&& iverilog -g2012 -o $(FOUR_STATE_DIR)/simulation checks/four_state_tb.sv checks/four_state_models.v $(FOUR_STATE_DIR)/$(DESIGN_NAME).v \
		&& vvp -n $(FOUR_STATE_DIR)/simulation +report=$(CHECK_REPORTS)/four_state.txt)

# bad inputs
# Every check has been seen to fail on one of these (OUT at its default):
#   make bad-inputs
#   make stage_usage STAGE_TABLE=build/lohr_dof/checks/bad/stages.tcl
#   make compositing_depth DEPTH_RTL_DIR=build/lohr_dof/checks/bad/lengthened
#   make slvt_share SLVT_DESIGN=build/lohr_dof/checks/bad/slvt.v
#   make register_fanout FANOUT_ODB=build/lohr_dof/2_floorplan.odb
#   make utilization UTILIZATION_ODB=build/lohr_dof/3_place.odb
#   make clock_trees CLOCK_ODB=build/lohr_dof/3_place.odb
#   make four_state FOUR_STATE_RTL_DIR=build/lohr_dof/checks/bad/unreset
#   make check FLOORPLAN_ODB=build/lohr_dof/checks/bad/open_supply.odb
# The stage table lists the delay stage composite.s1 as arithmetic, the netlist has every cell in SLVT,
# the two RTL copies have five more output stages (22 cycles) and an unreset composite valid pipeline, and
# the placed database has one port buffer's VDD pin without a net.
BAD_INPUTS = $(CHECK_BUILD)/bad

bad-inputs:
	rm -rf $(BAD_INPUTS)
	mkdir -p $(BAD_INPUTS)/lengthened $(BAD_INPUTS)/unreset
	sed 's/^exempt composite.s1 \(.*\) ".*"$$/arithmetic composite.s1 \1/' $(STAGE_TABLE) > $(BAD_INPUTS)/stages.tcl
	grep -q '^arithmetic composite.s1 ' $(BAD_INPUTS)/stages.tcl
	sed 's/_ASAP7_75t_[LR] /_ASAP7_75t_SL /' $(OUT)/1_synth.v > $(BAD_INPUTS)/slvt.v
	cp $(RTL_FILES) $(BAD_INPUTS)/lengthened/
	patch -s -d $(BAD_INPUTS)/lengthened -p1 < tests/cases/own_checks/lengthened_output.patch
	cp $(RTL_FILES) $(BAD_INPUTS)/unreset/
	patch -s -d $(BAD_INPUTS)/unreset -p1 < tests/cases/own_checks/valid_reset_dropped.patch
	BAD_SUPPLY_ODB=$(BAD_INPUTS)/open_supply.odb $(OPENROAD) tests/cases/own_checks/open_supply.tcl
