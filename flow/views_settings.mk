# final layout
PYTHON_EXE ?= python3
PHYSICAL_CELLS = TAPCELL* FILLER* DECAP*
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach vt,$(subst VT,,$(VT_LIST)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The platform has no layout for the fakeram macros, so they stream as empty cells, taken as their LEF pins.
MACRO_GDS =
GDS_EMPTY_CELLS = $(MACRO_NAMES)

# hand-off views
VIEW_DIR = $(OUT)/views
SDC_VIEWS = constraints/views.sdc
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
# The rules hold one interconnect model (density model 0) with no corner of its own, and the platform uses it with
# the libraries of every corner, so the one SPEF is named nominal.
RCX_CORNER = nominal
SPEF_VIEW = $(VIEW_DIR)/$(DESIGN_NAME)_$(RCX_CORNER).spef
COMMITTED_VIEW_DIR = views
COMMITTED_VIEWS = $(DESIGN_NAME).lef $(DESIGN_NAME)_ss.lib $(DESIGN_NAME)_ff.lib

export PYTHON_EXE PHYSICAL_CELLS KLAYOUT_TECH CELL_GDS MACRO_GDS GDS_EMPTY_CELLS
export VIEW_DIR SDC_VIEWS RCX_RULES RCX_CORNER
