# Lohr-DOF detailed route after the timing ECO

source flow/lib.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/5_3_eco_repair.odb
set block [ord::get_db_block]
set reports $::env(REPORTS)

set summary [open $reports/5_3_eco.txt r]
set changed [lindex [regexp -inline -line {^changed cells (\d+)$} [read $summary]] 1]
close $summary
if {$changed eq ""} {
    error "no count of changed cells in $reports/5_3_eco.txt"
}
if {$changed == 0} {
    file copy -force $::env(RESULTS)/5_3_eco_repair.odb $::env(RESULTS)/5_3_eco.odb
    exit 0
}

# An incremental route on full-2 stopped after three passes with DRT-1231 (a pin of an untouched register
# without an access point). Every signal wire is taken out instead and the router lays them all again from the
# guides, which the database keeps for every net.
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "signal wires taken out $cleared"

detailed_route \
    -output_drc $reports/5_3_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -verbose 1

# checks
check_antennas -report_file $reports/5_3_eco_antennas.txt
set markers [drt::detailed_route_num_drvs]
set summary [open $reports/5_3_eco_route.txt w]
puts $summary "signal wires taken out $cleared, router violations $markers"
close $summary
puts "router violations $markers"

write_db $::env(RESULTS)/5_3_eco.odb
