# Final layout and hand-off views

.PHONY: final views gds lef lib_ss lib_ff spef netlist sdc sdc_func sdc_shift clock_to_output clock_to_output_ss \
        clock_to_output_ff update-views
final: $(OUT)/6_final.odb $(OUT)/6_final.gds
views: gds lef lib_ss lib_ff spef netlist sdc clock_to_output

gds: $(VIEW_DIR)/$(DESIGN_NAME).gds
lef: $(VIEW_DIR)/$(DESIGN_NAME).lef
lib_ss: $(VIEW_DIR)/$(DESIGN_NAME)_ss.lib
lib_ff: $(VIEW_DIR)/$(DESIGN_NAME)_ff.lib
spef: $(SPEF_VIEW)
netlist: $(VIEW_DIR)/$(DESIGN_NAME).v
sdc: sdc_func sdc_shift
sdc_func: $(VIEW_DIR)/$(DESIGN_NAME)_func.sdc
sdc_shift: $(VIEW_DIR)/$(DESIGN_NAME)_shift.sdc
clock_to_output: clock_to_output_ss clock_to_output_ff
clock_to_output_ss: $(VIEW_DIR)/$(DESIGN_NAME)_clock_to_output_ss.txt
clock_to_output_ff: $(VIEW_DIR)/$(DESIGN_NAME)_clock_to_output_ff.txt

# final database and GDS
$(STAMPS)/final.md5: FORCE $(OUT)/5_5_eco_vt.odb flow/finish.tcl flow/lib.tcl $(SDC_FUNC) constraints/common.tcl
	$(call hash_inputs,$(PHYSICAL_CELLS))

$(STAMPS)/gds.md5: FORCE $(OUT)/6_final.def flow/def2stream.py
	$(call hash_inputs,$(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS) $(MACRO_GDS) $(GDS_EMPTY_CELLS))

$(OUT)/6_final.odb $(OUT)/6_final.def $(OUT)/6_final.v $(OUT)/6_final.sdc &: $(STAMPS)/final.md5
	$(call run_stage,6_final,$(OPENROAD) flow/finish.tcl)

$(OUT)/6_final.gds: $(STAMPS)/gds.md5
	$(call run_stage,6_gds,$(PYTHON_EXE) flow/def2stream.py)

# views
$(STAMPS)/lef.md5: FORCE $(OUT)/6_final.odb flow/views.tcl flow/lib.tcl
	$(call hash_inputs,)

$(STAMPS)/spef.md5: FORCE $(OUT)/6_final.odb flow/views.tcl flow/lib.tcl
	$(call hash_inputs,$(RCX_RULES))

$(STAMPS)/lib_ss.md5: FORCE $(OUT)/6_final.odb $(SPEF_VIEW) flow/views.tcl flow/lib.tcl $(SDC_VIEWS)
	$(call hash_inputs,$(SLOW_LIBS) $(MACRO_LIBS))

$(STAMPS)/lib_ff.md5: FORCE $(OUT)/6_final.odb $(SPEF_VIEW) flow/views.tcl flow/lib.tcl $(SDC_VIEWS)
	$(call hash_inputs,$(FAST_LIBS) $(MACRO_LIBS))

$(STAMPS)/sdc_func.md5: FORCE $(OUT)/6_final.odb $(SPEF_VIEW) flow/views.tcl flow/lib.tcl $(SDC_FUNC) constraints/common.tcl
	$(call hash_inputs,$(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS))

$(STAMPS)/sdc_shift.md5: FORCE $(OUT)/6_final.odb $(SPEF_VIEW) flow/views.tcl flow/lib.tcl $(SDC_SHIFT) constraints/common.tcl
	$(call hash_inputs,$(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS))

$(STAMPS)/clock_to_output_ss.md5: FORCE $(OUT)/6_final.odb $(SPEF_VIEW) flow/views.tcl flow/lib.tcl $(SDC_VIEWS)
	$(call hash_inputs,$(SLOW_LIBS) $(MACRO_LIBS))

$(STAMPS)/clock_to_output_ff.md5: FORCE $(OUT)/6_final.odb $(SPEF_VIEW) flow/views.tcl flow/lib.tcl $(SDC_VIEWS)
	$(call hash_inputs,$(FAST_LIBS) $(MACRO_LIBS))

$(VIEW_DIR)/$(DESIGN_NAME).lef: $(STAMPS)/lef.md5
	$(call run_stage,7_lef,VIEW=lef $(OPENROAD) flow/views.tcl)

$(SPEF_VIEW): $(STAMPS)/spef.md5
	$(call run_stage,7_spef,VIEW=spef $(OPENROAD) flow/views.tcl)

$(VIEW_DIR)/$(DESIGN_NAME)_ss.lib: $(STAMPS)/lib_ss.md5
	$(call run_stage,7_lib_ss,VIEW=lib CORNER=ss $(OPENROAD) flow/views.tcl)

$(VIEW_DIR)/$(DESIGN_NAME)_ff.lib: $(STAMPS)/lib_ff.md5
	$(call run_stage,7_lib_ff,VIEW=lib CORNER=ff $(OPENROAD) flow/views.tcl)

$(VIEW_DIR)/$(DESIGN_NAME)_func.sdc: $(STAMPS)/sdc_func.md5
	$(call run_stage,7_sdc_func,VIEW=sdc MODE=func $(OPENROAD) flow/views.tcl)

$(VIEW_DIR)/$(DESIGN_NAME)_shift.sdc: $(STAMPS)/sdc_shift.md5
	$(call run_stage,7_sdc_shift,VIEW=sdc MODE=shift $(OPENROAD) flow/views.tcl)

$(VIEW_DIR)/$(DESIGN_NAME)_clock_to_output_ss.txt: $(STAMPS)/clock_to_output_ss.md5
	$(call run_stage,7_clock_to_output_ss,VIEW=clock_to_output CORNER=ss $(OPENROAD) flow/views.tcl)

$(VIEW_DIR)/$(DESIGN_NAME)_clock_to_output_ff.txt: $(STAMPS)/clock_to_output_ff.md5
	$(call run_stage,7_clock_to_output_ff,VIEW=clock_to_output CORNER=ff $(OPENROAD) flow/views.tcl)

$(VIEW_DIR)/$(DESIGN_NAME).gds: $(OUT)/6_final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/$(DESIGN_NAME).v: $(OUT)/6_final.v
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# The LEF and both timing models are committed in views/, and sign-off holds them equal to the ones just built.
update-views: lef lib_ss lib_ff
	@mkdir -p $(COMMITTED_VIEW_DIR)
	cp $(addprefix $(VIEW_DIR)/,$(COMMITTED_VIEWS)) $(COMMITTED_VIEW_DIR)/
