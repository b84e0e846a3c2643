# Clock tree and routing stages, included by the main Makefile after flow/settings.mk

.PHONY: cts route eco
cts: $(OUT)/4_cts.odb
route: $(OUT)/5_route.odb
eco: $(OUT)/5_5_eco_vt.odb

CTS_SETTINGS = $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CLOCK_WIRE_RESISTANCE) $(CLOCK_WIRE_CAPACITANCE) \
               $(CTS_BALANCE_BUFFER) $(CTS_BALANCE_MAX_BUFFERS) $(CTS_BALANCE_TOLERANCE) $(CTS_REGISTER_TOLERANCE) $(CTS_SUBTREE_MAX_MOVES) $(SETUP_MARGIN) \
               $(HOLD_MARGIN) $(REPAIR_SETUP_ITERATIONS) \
               $(MAX_REGISTER_FANOUT) $(DONT_USE) $(THREADS)
GLOBAL_ROUTE_SETTINGS = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_MIN_ROUTING_LAYER) $(ROUTING_ADJUSTMENTS) \
                        $(SETUP_MARGIN) $(ROUTED_HOLD_MARGIN) $(REPAIR_SETUP_ITERATIONS) $(MAX_REGISTER_FANOUT) $(DONT_USE) $(THREADS)
ROUTE_SETTINGS = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(DECAP_CELLS) $(FILL_CELLS) $(DETAILED_ROUTE_ITERATIONS) $(THREADS)
ECO_SETTINGS = $(DECAP_CELLS) $(FILL_CELLS) $(ECO_FILL_REACH) $(ECO_ROUTE) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) \
               $(REPAIR_SETUP_ITERATIONS) $(MAX_REGISTER_FANOUT) $(DONT_USE) $(THREADS)

$(STAMPS)/cts.md5: FORCE $(OUT)/3_place.odb flow/cts.tcl flow/scan_reorder.tcl flow/corners.tcl flow/lib.tcl $(SDC_FUNC) constraints/common.tcl
	$(call hash_inputs,$(CTS_SETTINGS) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS))

$(STAMPS)/global_route.md5: FORCE $(OUT)/4_cts.odb flow/global_route.tcl flow/corners.tcl flow/lib.tcl $(SDC_FUNC) constraints/common.tcl
	$(call hash_inputs,$(GLOBAL_ROUTE_SETTINGS))

$(STAMPS)/route.md5: FORCE $(OUT)/5_1_grt.odb flow/route.tcl flow/corners.tcl flow/lib.tcl
	$(call hash_inputs,$(ROUTE_SETTINGS))

$(STAMPS)/extract.md5: FORCE $(OUT)/5_route.odb flow/extract.tcl flow/lib.tcl
	$(call hash_inputs,$(RCX_RULES))

$(STAMPS)/eco.md5: FORCE $(OUT)/5_route.odb $(OUT)/5_route.spef flow/eco.tcl flow/lib.tcl $(SDC_FUNC) constraints/common.tcl
	$(call hash_inputs,$(ECO_SETTINGS))

$(STAMPS)/eco_route.md5: FORCE $(OUT)/5_3_eco_repair.odb flow/eco_route.tcl flow/lib.tcl
	$(call hash_inputs,$(ROUTE_SETTINGS))

$(STAMPS)/eco2_extract.md5: FORCE $(OUT)/5_3_eco.odb flow/eco2_extract.tcl flow/lib.tcl
	$(call hash_inputs,$(RCX_RULES))

$(STAMPS)/eco_vt.md5: FORCE $(OUT)/5_3_eco.odb $(OUT)/5_3_eco.spef flow/eco_vt.tcl flow/lib.tcl $(SDC_FUNC) constraints/common.tcl
	$(call hash_inputs,$(ECO_VT_SETUP_MARGIN) $(DONT_USE) $(THREADS))

$(OUT)/4_cts.odb: $(STAMPS)/cts.md5
	$(call run_stage,4_cts,$(OPENROAD) flow/cts.tcl)

$(OUT)/5_1_grt.odb: $(STAMPS)/global_route.md5
	$(call run_stage,5_1_grt,$(OPENROAD) flow/global_route.tcl)

# Detailed routing restarts from the global route database alone when only its own inputs change.
$(OUT)/5_route.odb: $(STAMPS)/route.md5
	$(call run_stage,5_2_route,$(OPENROAD) flow/route.tcl)

$(OUT)/5_route.spef: $(STAMPS)/extract.md5
	$(call run_stage,5_3_extract,$(OPENROAD) flow/extract.tcl)

# The timing ECO repairs what the routed block still misses on its extracted parasitics, then routes the block
# again; with nothing to repair both steps pass the routed database on.
$(OUT)/5_3_eco_repair.odb: $(STAMPS)/eco.md5
	$(call run_stage,5_3_eco,$(OPENROAD) flow/eco.tcl)

$(OUT)/5_3_eco.odb: $(STAMPS)/eco_route.md5
	$(call run_stage,5_4_eco_route,$(OPENROAD) flow/eco_route.tcl)

# What the new route leaves is mended by Vt swaps alone, timed on the extraction of the routed ECO.
$(OUT)/5_3_eco.spef: $(STAMPS)/eco2_extract.md5
	$(call run_stage,5_5_eco2_extract,$(OPENROAD) flow/eco2_extract.tcl)

$(OUT)/5_5_eco_vt.odb: $(STAMPS)/eco_vt.md5
	$(call run_stage,5_5_eco_vt,$(OPENROAD) flow/eco_vt.tcl)
