# Lohr-DOF flow settings for clock tree and routing

# libraries at the fast corner
FAST_LIB_GROUPS = AO_%_FF_nldm_211120.lib.gz INVBUF_%_FF_nldm_220122.lib.gz OA_%_FF_nldm_211120.lib.gz \
                  SEQ_%_FF_nldm_220123.lib SIMPLE_%_FF_nldm_211120.lib.gz
FAST_LIBS = $(foreach vt,$(VT_LIST),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(FAST_LIB_GROUPS))))

# clock tree
CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
CTS_BUFFERS = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_CLUSTER_SIZE = 20
CTS_CLUSTER_DIAMETER = 40
# Clock wires as estimated before routing: M5 resistance, and the capacitance per um that brings the estimated
# arrivals of the full-2 tree (core and ctrl, at SS) within 2 ps of those on its extracted parasitics.
CLOCK_WIRE_RESISTANCE = 0.0193
CLOCK_WIRE_CAPACITANCE = 0.120
CTS_BALANCE_BUFFER = BUFx4_ASAP7_75t_L
CTS_BALANCE_MAX_BUFFERS = 24
CTS_BALANCE_TOLERANCE = 25
# The own clock-tree check allows 44.4 ps from the mean once extracted, and extraction read the latest
# registers of full-4 a quarter later than this estimate, so the tree stage aims at 25 ps.
CTS_REGISTER_TOLERANCE = 25
CTS_SUBTREE_MAX_MOVES = 12
SETUP_MARGIN = 0
HOLD_MARGIN = 6
# On the worst 1,000 hold endpoints of full-2, extracted slack came out 2.0 ps below the global-route figure
# with a standard deviation of 5.5 ps, so repair on global routes keeps two deviations more than the tree stage.
ROUTED_HOLD_MARGIN = 12
REPAIR_SETUP_ITERATIONS = 300

export FAST_LIBS CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CLOCK_WIRE_RESISTANCE CLOCK_WIRE_CAPACITANCE
export CTS_BALANCE_BUFFER CTS_BALANCE_MAX_BUFFERS CTS_BALANCE_TOLERANCE CTS_REGISTER_TOLERANCE CTS_SUBTREE_MAX_MOVES SETUP_MARGIN HOLD_MARGIN ROUTED_HOLD_MARGIN
export REPAIR_SETUP_ITERATIONS

# routing
CLOCK_MIN_ROUTING_LAYER = M4
ROUTING_ADJUSTMENTS = M2 0.5 M3 0.4 M4 0.25 M5 0.25 M6 0.2 M7 0.2
DETAILED_ROUTE_ITERATIONS = 64
# Every Vt needs its own fill, because a gap takes the implant of the cells beside it.
DECAP_CELLS = $(foreach vt,$(subst VT,,$(VT_LIST)),$(addsuffix _ASAP7_75t_$(vt),DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1))
FILL_CELLS = $(foreach vt,$(subst VT,,$(VT_LIST)),$(addsuffix _ASAP7_75t_$(vt),FILLER FILLERxp5))

export CLOCK_MIN_ROUTING_LAYER ROUTING_ADJUSTMENTS DETAILED_ROUTE_ITERATIONS DECAP_CELLS FILL_CELLS

# timing ECO: fill is taken out only this far (um) to each side of a changed cell, in its row and the two beside it
ECO_FILL_REACH = 6
ECO_ROUTE = 1
# Margins of the ECO's repair on extracted parasitics (ps, and percent of the slew limit), for the new route
# of every wire that follows it
ECO_SETUP_MARGIN = 10
ECO_HOLD_MARGIN = 10
ECO_SLEW_MARGIN = 10
# Vt swaps after the ECO's route keep every wire, so the extracted timing stays exact and a small margin serves.
ECO_VT_SETUP_MARGIN = 2
export ECO_FILL_REACH ECO_ROUTE ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_VT_SETUP_MARGIN
