# Clocks, drive, load and derates shared by every mode (times in ps, loads in fF)

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]

# ctrl_clk is the clock controller's divide-by-two of core_clk, edge-aligned, so it starts at 0 like core_clk
# and both are timed together.
create_clock -name ctrl_clk -period $ctrl_period [get_ports ctrl_clk]

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 53 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram macros have only a typical view, so they get twice the standard cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
