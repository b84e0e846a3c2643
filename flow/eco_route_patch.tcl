# Incremental detailed route of the nets that a functional ECO changed

source flow/lib.tcl
set_thread_count $::env(THREADS)
read_db $::env(ECO_ROUTE_INPUT)
set block [ord::get_db_block]
set reports $::env(REPORTS)

# The router stopped before with DRT-1231 (a pin without an access point) on pins of nets that the change
# never touched. The wires of the nets named so far are taken out, so that their pins get new access points
# and the nets are routed again with the changed ones. A run that stops on that error writes the net's name
# to this list and the stage runs again.
set retry_file $::env(ECO_ROUTE_RETRY)
set cleared {}
if {[file exists $retry_file]} {
    set stream [open $retry_file]
    foreach name [split [string trim [read $stream]] \n] {
        if {$name eq ""} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "net $name from $retry_file is not in the database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend cleared $name
    }
    close $stream
}
puts "wires taken out after DRT-1231: [llength $cleared]"

set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "nets to route $unrouted"

if {[catch {
    detailed_route \
        -output_drc $reports/${::env(ECO_ROUTE_STEP)}_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
        -verbose 1
} message]} {
    if {![regexp {DRT-1231} $message] && ![regexp {does not have access point} $message]} {
        error $message
    }
    if {![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
        error "DRT-1231 without a pin name: $message"
    }
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "DRT-1231 on $pin_name, whose instance is not in the database"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    set stream [open $retry_file a]
    puts $stream [$net getName]
    close $stream
    puts "DRT-1231 on $pin_name, net [$net getName] goes on the list"
    exit 3
}

check_antennas -report_file $reports/${::env(ECO_ROUTE_STEP)}_antennas.txt
set markers [drt::detailed_route_num_drvs]
set summary [open $reports/${::env(ECO_ROUTE_STEP)}.txt w]
puts $summary "nets routed $unrouted, of them taken out after DRT-1231 [llength $cleared], router violations $markers"
close $summary
write_db $::env(ECO_ROUTE_OUTPUT)
