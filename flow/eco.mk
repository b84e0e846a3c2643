# Functional ECO on the block's final database, run by the main Makefile as
#   make -f flow/eco.mk ECO_NAME=name BASE_OUT=build/lohr_dof TARGETS
# The change is eco/NAME/NAME.patch, applied to a copy of the project in OUT/project.

include flow/settings.mk
include flow/backend_settings.mk
include flow/views_settings.mk
include flow/eco_settings.mk

ECO_NAME ?= frame_count
BASE_OUT ?= build/$(DESIGN_NAME)
OUT ?= build/$(DESIGN_NAME)_$(ECO_NAME)
RESULTS = $(OUT)
REPORTS = $(OUT)/reports
LOGS = $(OUT)/logs
STAMPS = $(OUT)/stamps
export RESULTS REPORTS LOGS

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit -threads $(THREADS)

ECO_PATCH = eco/$(ECO_NAME)/$(ECO_NAME).patch
ECO_SOURCE = $(OUT)/project
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
# what the copy holds: the project as committed, without its build
ECO_COPIED = Makefile README.md design.json checks constraints doc eco flow model rtl runs scan signoff tb tests views
COMMITTED_VIEW_DIR = views/$(ECO_NAME)
export ECO_NAME

include flow/stages.mk

.PHONY: source eco-checks eco-check-floorplan eco-own-checks eco-scan-check FORCE
source: $(STAMPS)/source.md5

# patched copy
# It is laid out afresh each time and replaces the old one only when some file differs, so that every later
# stage sees a change of content and not of date.
$(STAMPS)/source.md5: FORCE $(ECO_PATCH)
	@mkdir -p $(STAMPS)
	@rm -rf $(ECO_SOURCE).new
	@mkdir -p $(ECO_SOURCE).new
	@cp -r $(ECO_COPIED) $(ECO_SOURCE).new/
	@patch -s -p1 -d $(ECO_SOURCE).new < $(ECO_PATCH)
	@cd $(ECO_SOURCE).new && find . -type f | LC_ALL=C sort | xargs md5sum > ../source.md5.new
	@if [ -d $(ECO_SOURCE) ] && cmp -s $(OUT)/source.md5.new $@; then \
		rm -rf $(ECO_SOURCE).new $(OUT)/source.md5.new; \
	else \
		rm -rf $(ECO_SOURCE); mv $(ECO_SOURCE).new $(ECO_SOURCE); mv $(OUT)/source.md5.new $@; \
		echo "patched copy of the project in $(ECO_SOURCE)"; \
	fi

# synthesis of the patched RTL, and the generic netlists of both RTL versions
$(STAMPS)/synth.md5: FORCE $(STAMPS)/source.md5 flow/synth.tcl flow/synth_generic.tcl
	$(call hash_inputs,$(VT_LIST) $(DONT_USE) $(CLOCK_PERIOD_PS))

$(STAMPS)/generic.md5: FORCE $(STAMPS)/source.md5 $(RTL_FILES) flow/eco_generic.tcl flow/synth_generic.tcl
	$(call hash_inputs,$(VT_LIST) $(DONT_USE))

$(OUT)/1_synth.v: $(STAMPS)/synth.md5
	$(call run_stage,1_synth,RTL_FILES="$(ECO_RTL)" $(YOSYS) -c flow/synth.tcl)

$(OUT)/generic.v $(OUT)/generic_base.v &: $(STAMPS)/generic.md5
	$(call run_stage,1_generic,GENERIC_NETLIST=$(OUT)/generic_base.v $(YOSYS) -c flow/eco_generic.tcl \
		&& RTL_FILES="$(ECO_RTL)" GENERIC_NETLIST=$(OUT)/generic.v $(YOSYS) -c flow/eco_generic.tcl)

# cones to copy
$(STAMPS)/cones.md5: FORCE $(OUT)/generic.v $(OUT)/generic_base.v $(OUT)/1_synth.v flow/eco_cones.py
	$(call hash_inputs,$(SLOW_LIBS) $(MACRO_LIBS))

$(OUT)/eco_cones.txt: $(STAMPS)/cones.md5
	$(call run_stage,8_0_cones,python3 flow/eco_cones.py --old-generic $(OUT)/generic_base.v --new-generic $(OUT)/generic.v \
		--new $(OUT)/1_synth.v --liberty $(SLOW_LIBS) $(MACRO_LIBS) --patch $@ --report $(REPORTS)/eco_cones.txt)

# patch, places, clock, scan and global routes
$(STAMPS)/patch.md5: FORCE $(BASE_OUT)/6_final.odb $(BASE_OUT)/5_3_eco.spef $(BASE_OUT)/scan_chains.txt $(OUT)/eco_cones.txt \
		flow/eco_patch.tcl flow/eco_spef_keep.py flow/lib.tcl \
		flow/corners.tcl $(SDC_FUNC) constraints/common.tcl
	$(call hash_inputs,$(ECO_FILL_REACH) $(ECO_LEAF_SINKS) $(ECO_SCAN_HOP) $(SCAN_FLOP) $(TIE_HIGH) $(TIE_LOW) \
		$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(REPAIR_SETUP_ITERATIONS) $(MAX_REGISTER_FANOUT) \
		$(DONT_USE) $(DECAP_CELLS) $(FILL_CELLS) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS) $(THREADS))

$(OUT)/eco_1_patch.odb: $(STAMPS)/patch.md5
	$(call run_stage,8_1_patch,ECO_START=$(BASE_OUT)/6_final.odb ECO_START_SPEF=$(BASE_OUT)/5_3_eco.spef ECO_CONES=$(OUT)/eco_cones.txt \
		ECO_BASE_CHAINS=$(BASE_OUT)/scan_chains.txt $(OPENROAD) flow/eco_patch.tcl)

# detailed route
# With ECO_ROUTE_METHOD = held, the patched database goes out as DEF, a scratch session holds every routed net
# as a special net and routes only the nets that the patch took the wires of, and their wires are spliced back
# into the database.
# With incremental, a run that stops on DRT-1231 names a pin, which goes on the retry list, and the stage runs
# again, up to ECO_ROUTE_TRIES times. With all, every signal wire is routed again from its guides.
ECO_ROUTE_DIR = $(OUT)/eco_route
ECO_ROUTE_SCRIPTS = flow/eco_route_export.tcl flow/eco_route_held.tcl flow/eco_route_splice.tcl flow/eco_route_patch.tcl
$(STAMPS)/route.md5: FORCE $(BASE_OUT)/6_final.odb $(OUT)/eco_1_patch.odb $(ECO_ROUTE_SCRIPTS) flow/lib.tcl
	$(call hash_inputs,$(DETAILED_ROUTE_ITERATIONS) $(ECO_ROUTE_METHOD) $(ECO_ROUTE_TRIES) $(ECO_ROUTE_HELD_ITERATIONS) $(ECO_ROUTE_RELEASE_MARGIN) $(THREADS))

ECO_ROUTE_ENV = ECO_START=$(BASE_OUT)/6_final.odb ECO_ROUTE_INPUT=$(OUT)/eco_1_patch.odb ECO_ROUTE_OUTPUT=$@ \
	ECO_ROUTE_DIR=$(ECO_ROUTE_DIR) ECO_ROUTE_STEP=8_2_route
ifeq ($(ECO_ROUTE_METHOD),held)
# A round that ends with violations releases every net in them, and the next round starts from its wires and
# routes those nets again, for up to ECO_ROUTE_TRIES rounds.
$(OUT)/eco_2_route.odb: $(STAMPS)/route.md5
	@rm -rf $(ECO_ROUTE_DIR) $(REPORTS)/8_2_route.txt
	@mkdir -p $(ECO_ROUTE_DIR) $(LOGS) $(REPORTS)
	@start=$$(date +%s); \
	input=$(OUT)/eco_1_patch.odb; \
	for round in $$(seq 1 $(ECO_ROUTE_TRIES)); do \
		round_env="ECO_ROUTE_INPUT=$$input ECO_ROUTE_OUTPUT=$(ECO_ROUTE_DIR)/round_$$round.odb ECO_ROUTE_ROUND=$$round \
			ECO_ROUTE_RELEASE=$(ECO_ROUTE_DIR)/release_$$round.txt"; \
		for step in export held splice; do \
			log=$(LOGS)/8_2_$${step}_$$round.log; \
			env $(ECO_ROUTE_ENV) $$round_env $(OPENROAD) flow/eco_route_$$step.tcl > $$log 2>&1 || \
				{ tail -n 20 $$log; exit 1; }; \
		done; \
		tail -n 1 $(REPORTS)/8_2_route.txt; \
		input=$(ECO_ROUTE_DIR)/round_$$round.odb; \
		[ -s $(ECO_ROUTE_DIR)/release_next.txt ] || break; \
		mv $(ECO_ROUTE_DIR)/release_next.txt $(ECO_ROUTE_DIR)/release_$$(( round + 1 )).txt; \
	done; \
	cp $$input $@; \
	echo "8_2_route $$(( $$(date +%s) - start )) s" >> $(REPORTS)/runtime.txt
else
$(OUT)/eco_2_route.odb: $(STAMPS)/route.md5
	@mkdir -p $(LOGS) $(REPORTS)
	@rm -f $(OUT)/eco_route_retry.txt
	@start=$$(date +%s); \
	for try in $$(seq 1 $(ECO_ROUTE_TRIES)); do \
		log=$(LOGS)/8_2_route_$$try.log; \
		$(ECO_ROUTE_ENV) ECO_ROUTE_RETRY=$(OUT)/eco_route_retry.txt $(OPENROAD) flow/eco_route_patch.tcl > $$log 2>&1; status=$$?; \
		pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log | head -n 1); \
		[ $$status -ne 0 ] && [ -n "$$pin" ] || break; \
		echo "$$pin" >> $(OUT)/eco_route_retry.txt; \
	done; \
	echo "8_2_route $$(( $$(date +%s) - start )) s" >> $(REPORTS)/runtime.txt; \
	tail -n 20 $$log; exit $$status
endif

$(STAMPS)/names.md5: FORCE $(OUT)/eco_2_route.odb flow/eco_names.tcl flow/lib.tcl
	$(call hash_inputs,)

$(OUT)/5_3_eco.odb: $(STAMPS)/names.md5
	$(call run_stage,8_3_names,$(OPENROAD) flow/eco_names.tcl)

$(STAMPS)/extract.md5: FORCE $(OUT)/5_3_eco.odb flow/eco2_extract.tcl flow/lib.tcl
	$(call hash_inputs,$(RCX_RULES))

$(OUT)/5_3_eco.spef: $(STAMPS)/extract.md5
	$(call run_stage,8_4_extract,$(OPENROAD) flow/eco2_extract.tcl)

# Vt swaps mend setup, slew and hold without moving a wire, the same step as the block's own
$(STAMPS)/eco_vt.md5: FORCE $(OUT)/5_3_eco.odb $(OUT)/5_3_eco.spef flow/eco_vt.tcl flow/lib.tcl $(SDC_FUNC) constraints/common.tcl
	$(call hash_inputs,$(ECO_VT_SETUP_MARGIN) $(DONT_USE) $(THREADS))

$(OUT)/5_5_eco_vt.odb: $(STAMPS)/eco_vt.md5
	$(call run_stage,8_5_vt,$(OPENROAD) flow/eco_vt.tcl)

# final database, GDS and hand-off views, as for the block
include flow/views.mk

# checks on the ECO's database and netlist, with the patched copy's own checks and scan bench
# Each part runs even when an earlier one fails.
eco-checks:
	@status=0; \
	$(MAKE) --no-print-directory -f flow/eco.mk eco-check-floorplan || status=1; \
	$(MAKE) --no-print-directory -f flow/eco.mk eco-own-checks || status=1; \
	$(MAKE) --no-print-directory -f flow/eco.mk eco-scan-check || status=1; \
	exit $$status

eco-check-floorplan:
	FLOORPLAN_ODB=$(OUT)/6_final.odb $(OPENROAD) flow/check_floorplan.tcl

# Every input is named, because the main Makefile exports its own defaults (relative to the checkout) when
# make signoff runs this.
eco-own-checks:
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) own-checks OUT=$(abspath $(OUT)) \
		STAGE_ODB=$(abspath $(OUT))/6_final.odb UTILIZATION_ODB=$(abspath $(BASE_OUT))/2_floorplan.odb \
		SLVT_DESIGN=$(abspath $(OUT))/6_final.odb FANOUT_ODB=$(abspath $(OUT))/6_final.odb \
		CLOCK_ODB=$(abspath $(OUT))/6_final.odb

eco-scan-check:
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) scan-check OUT=$(abspath $(OUT)) SCAN_NETLIST=$(abspath $(OUT))/6_final.v

FORCE:

# [frozen] table of the ECO's sign-off configuration, from the start database and the cells that the patch
# removed. The file is committed, so run this after a change of the patch and commit the result.
FROZEN_CONFIG = signoff/$(DESIGN_NAME)_$(ECO_NAME).frozen.toml
.PHONY: frozen-config
frozen-config: $(OUT)/eco_1_patch.odb
	@{ echo "# Generated by 'make -f flow/eco.mk frozen-config' from $(OUT)/eco_removed.txt; do not edit."; \
	   echo "# The ECO keeps release 1.2's ports, pins, outline, placement and clock tree. The exceptions are the"; \
	   echo "# cells of the old cones that the patch removed, and the new registers as new sinks of the tree."; \
	   echo "[frozen]"; \
	   echo 'start = "$$base/6_final.odb"'; \
	   echo 'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]'; \
	   echo "except = ["; \
	   awk '{ name = $$1; gsub(/\\/, "\\\\", name); printf "    \"%s\",\n", name }' $(OUT)/eco_removed.txt; \
	   echo '    "$(ECO_REGISTERS)",'; \
	   echo "]"; \
	   echo 'reason = "$(FROZEN_REASON)"'; \
	} > $(FROZEN_CONFIG)
	@echo "wrote $(FROZEN_CONFIG)"
