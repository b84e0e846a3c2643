# Lohr-DOF final database, DEF, netlist and constraints

source flow/lib.tcl
set_thread_count $::env(THREADS)

# The routed block has its clock tree, so the port budgets count from the mean arrival at its registers.
set ::clock_tree_built 1
# The hand-off SDC is the func mode as signed off, with scan_en held at 0, so the flow's free scan_en is not
# used here.
read_libraries
read_db $::env(RESULTS)/5_5_eco_vt.odb
read_sdc $::env(SDC_FUNC)

write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def

# Taps, fillers and decaps have no function, so the hand-off netlist leaves them out.
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(RESULTS)/6_final.v
write_sdc -no_timestamp $::env(RESULTS)/6_final.sdc
