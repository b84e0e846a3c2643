# Lohr-DOF flow settings, by stage

DESIGN_NAME ?= lohr_dof
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
THREADS ?= 8

# sources
RTL_PACKAGE ?= $(wildcard rtl/dof_pkg.sv)
RTL_FILES ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(wildcard rtl/*.sv))
SDC_FUNC = constraints/func.sdc
SDC_SHIFT = constraints/shift.sdc

# libraries at the slow corner
VT_LIST ?= LVT RVT SLVT
LIB_GROUPS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
             SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
SLOW_LIBS = $(foreach vt,$(VT_LIST),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(LIB_GROUPS))))
MACRO_NAMES = fakeram7_256x256 fakeram_256x128
MACRO_LIBS = $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(MACRO_NAMES)))
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(subst VT,,$(VT_LIST)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(MACRO_NAMES)))

# synthesis
CLOCK_PERIOD_PS = 888.889
# DFFHQx4 has no scan twin, and the x1p/xp cells are the platform's own exclusions.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TIE_HIGH = TIEHIx1_ASAP7_75t_L H
TIE_LOW = TIELOx1_ASAP7_75t_L L

# floorplan
# Outline fixed at RTL freeze (core width and height in um, derived in the plan). The planned utilization
# and aspect are what the floorplan check holds the frozen core to.
FROZEN_CORE = 281.556 176.04
CORE_MARGIN = 2.16
CORE_UTILIZATION = 53
CORE_ASPECT = 1.6
MACRO_ORDER = u_filter_rows u_coarse1 u_coarse2 u_coarse3 u_delay_bank0 u_delay_bank1 u_delay_bank2 u_delay_bank3
MACRO_CHANNEL = 12.96
MACRO_END_MIN = 5.0
MACRO_HALO = 1.08
TAP_CELL = TAPCELL_ASAP7_75t_R
TAP_DISTANCE = 25
PIN_LAYER_HORIZONTAL = M4
PIN_LAYER_VERTICAL = M5
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# placement
SCAN_FLOP = SDFHx1_ASAP7_75t_R
# most flops by which two chains may differ
SCAN_CHAIN_SPREAD = 1
EDGE_REGISTER_REACH = 50
PORT_BUFFER = BUFx2_ASAP7_75t_R
MAX_REGISTER_FANOUT = 24
PLACE_DENSITY = 0.60

export DESIGN_NAME PLATFORM_DIR THREADS RTL_FILES SDC_FUNC SDC_SHIFT SLOW_LIBS MACRO_NAMES MACRO_LIBS
export TECH_LEF CELL_LEFS MACRO_LEFS CLOCK_PERIOD_PS DONT_USE TIE_HIGH TIE_LOW
export FROZEN_CORE CORE_UTILIZATION CORE_ASPECT CORE_MARGIN MACRO_ORDER MACRO_CHANNEL MACRO_END_MIN MACRO_HALO
export TAP_CELL TAP_DISTANCE PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export SCAN_FLOP SCAN_CHAIN_SPREAD PORT_BUFFER EDGE_REGISTER_REACH MAX_REGISTER_FANOUT PLACE_DENSITY
