# Lohr-DOF extraction of the block after the first ECO pass, in a session of its own

source flow/lib.tcl
set_thread_count $::env(THREADS)

# Extraction takes the router's patch wires out of the database in memory, so only the SPEF leaves here.
read_db $::env(RESULTS)/5_3_eco.odb
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

set spef $::env(RESULTS)/5_3_eco.spef
file delete $spef
write_spef $spef
if {![file exists $spef]} {
    error "no parasitics extracted from 5_3_eco.odb"
}
