# Lohr-DOF block build

include flow/settings.mk
include flow/backend_settings.mk
include flow/views_settings.mk

OUT ?= build/$(DESIGN_NAME)
RESULTS = $(OUT)
REPORTS = $(OUT)/reports
LOGS = $(OUT)/logs
STAMPS = $(OUT)/stamps
export RESULTS REPORTS LOGS

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit -threads $(THREADS)

.PHONY: all synth floorplan place check check-floorplan image model-test cases-check signoff power-sources image-final clean FORCE
all: place check image

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
place: $(OUT)/3_place.odb

include flow/stages.mk

LIBRARY_SETTINGS = $(VT_LIST) $(DONT_USE) $(CLOCK_PERIOD_PS)
FLOORPLAN_SETTINGS = $(FROZEN_CORE) $(CORE_MARGIN) $(MACRO_ORDER) $(MACRO_CHANNEL) $(MACRO_HALO) $(TAP_DISTANCE) $(SCAN_FLOP)
GLOBAL_PLACE_SETTINGS = $(PORT_BUFFER) $(EDGE_REGISTER_REACH) $(PLACE_DENSITY) $(THREADS)
PLACE_SETTINGS = $(MAX_REGISTER_FANOUT) $(DONT_USE) $(THREADS)

$(STAMPS)/synth.md5: FORCE $(RTL_FILES) flow/synth.tcl flow/synth_generic.tcl
	$(call hash_inputs,$(LIBRARY_SETTINGS))

$(STAMPS)/floorplan.md5: FORCE $(OUT)/1_synth.v flow/floorplan.tcl flow/pdn.tcl flow/lib.tcl $(SDC_FUNC)
	$(call hash_inputs,$(FLOORPLAN_SETTINGS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(STAMPS)/global_place.md5: FORCE $(OUT)/2_floorplan.odb flow/global_place.tcl flow/lib.tcl $(SDC_FUNC)
	$(call hash_inputs,$(GLOBAL_PLACE_SETTINGS))

$(STAMPS)/place.md5: FORCE $(OUT)/3_1_global_place.odb flow/place.tcl flow/lib.tcl $(SDC_FUNC)
	$(call hash_inputs,$(PLACE_SETTINGS))

$(OUT)/1_synth.v: $(STAMPS)/synth.md5
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)

$(OUT)/2_floorplan.odb: $(STAMPS)/floorplan.md5
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(OUT)/3_1_global_place.odb: $(STAMPS)/global_place.md5
	$(call run_stage,3_1_global_place,$(OPENROAD) flow/global_place.tcl)

$(OUT)/3_place.odb: $(STAMPS)/place.md5
	$(call run_stage,3_place,$(OPENROAD) flow/place.tcl)

# cells and area by unit, from a synthesis that keeps the hierarchy
.PHONY: unit-area
unit-area: $(REPORTS)/unit_area.txt
$(STAMPS)/unit_area.md5: FORCE $(RTL_FILES) flow/unit_area.tcl
	$(call hash_inputs,$(LIBRARY_SETTINGS))

$(REPORTS)/unit_area.txt: $(STAMPS)/unit_area.md5
	$(call run_stage,1_unit_area,$(YOSYS) -c flow/unit_area.tcl)

# Flops that constant, merge and unused-logic passes would remove: the target fails if there is any.
.PHONY: register-list
register-list:
	@mkdir -p $(REPORTS)
	$(YOSYS) -c flow/register_list.tcl > $(REPORTS)/register_list.log 2>&1; status=$$?; \
	tail -n 3 $(REPORTS)/register_list.log; exit $$status

# floorplan and scan targets on the placed block
check: $(OUT)/3_place.odb
	$(OPENROAD) flow/check_floorplan.tcl

image: $(REPORTS)/3_place.png
$(REPORTS)/3_place.png: $(OUT)/3_place.odb flow/image.tcl flow/image.py
	$(call run_stage,3_image,IMAGE_STAGE=3_place $(OPENROAD) flow/image.tcl)

image-final: $(REPORTS)/6_final.png
$(REPORTS)/6_final.png: $(OUT)/6_final.odb flow/image.tcl flow/image.py
	$(call run_stage,6_image,IMAGE_STAGE=6_final $(OPENROAD) flow/image.tcl)

check-floorplan: check

# reference model self-tests, and the committed cases against a fresh generation
model-test:
	python3 model/test_model.py

cases-check:
	rm -rf $(OUT)/cases
	python3 tests/gen_cases.py --out $(OUT)/cases
	diff -r -x own_checks tests/cases $(OUT)/cases

# Whole sign-off: every stage to GDS and the views, the signoff command, then the project's own checks, and the
# same for the ECO of release 1.3. Each part runs even when an earlier one fails, and the target fails if any
# did. The run's figures go to runs/signoff.csv, and the ECO's to the patched copy's runs/signoff.csv, from
# where they are committed.
SIGNOFF_OUT = build/signoff/$(DESIGN_NAME)
signoff: final views
	@status=0; \
	signoff run signoff/$(DESIGN_NAME).toml --out $(SIGNOFF_OUT) -j $(THREADS) --record || status=1; \
	$(MAKE) --no-print-directory check || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(OUT)/6_final.v || status=1; \
	echo "signoff reports: $(SIGNOFF_OUT)/report.json; own checks: $(REPORTS)/checks; scan: $(OUT)/scan_shift"; \
	$(MAKE) --no-print-directory frame-count-signoff || status=1; \
	exit $$status

# Release 1.3 is a functional ECO of this database (eco/frame_count): its own stages, views, sign-off and
# checks, on a patched copy of the project in build/lohr_dof_frame_count/project.
ECO_OUT = $(OUT)_frame_count
ECO_MAKE = $(MAKE) --no-print-directory -f flow/eco.mk ECO_NAME=frame_count BASE_OUT=$(OUT) OUT=$(ECO_OUT)
ECO_SIGNOFF_OUT = build/signoff/$(DESIGN_NAME)_frame_count
.PHONY: frame-count frame-count-source frame-count-signoff update-frame-count-views

frame-count-source:
	$(ECO_MAKE) source

frame-count: final views
	$(ECO_MAKE) source
	$(ECO_MAKE) final views

frame-count-signoff: frame-count
	@status=0; \
	(cd $(ECO_OUT)/project && signoff run signoff/$(DESIGN_NAME)_frame_count.toml --out $(abspath $(ECO_SIGNOFF_OUT)) \
		-j $(THREADS) -D eco=$(abspath $(ECO_OUT)) -D base=$(abspath $(OUT)) --record) || status=1; \
	$(ECO_MAKE) eco-checks || status=1; \
	echo "signoff reports: $(ECO_SIGNOFF_OUT)/report.json; own checks: $(ECO_OUT)/reports/checks; scan: $(ECO_OUT)/scan_shift"; \
	exit $$status

update-frame-count-views:
	$(ECO_MAKE) update-views

# IR feed points for signoff, from the floorplan's M8 straps
power-sources: $(OUT)/2_floorplan.odb
	$(OPENROAD) flow/power_sources.tcl

clean:
	rm -rf $(OUT)

FORCE:

# clock tree and routing
include flow/backend.mk

# final layout and hand-off views
include flow/views.mk

# own checks of the targets that signoff does not measure
include checks/checks.mk

# scan shift simulation through every chain
include scan/scan.mk
