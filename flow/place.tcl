# Lohr-DOF placement repair: register cloning, legalization, electrical and setup repair

source flow/lib.tcl
set_thread_count $::env(THREADS)
open_stage $::env(RESULTS)/3_1_global_place.odb
set block [ord::get_db_block]

# The buffers that timing-driven global placement left would hide each register's real fanout from the cloning
# below, so they go, and repair_design buffers again afterwards. The pin buffers stay.
set pin_buffers [get_cells port_buffer_*]
set_dont_touch $pin_buffers
remove_buffers
unset_dont_touch $pin_buffers
set edge_registers [edge_registers]

# tie cells
# Synthesis leaves a single tie cell of each kind, and the kept constant registers all over the block hang on
# its one net. Every load gets a tie cell of its own beside it instead.
foreach tie [list $::env(TIE_LOW) $::env(TIE_HIGH)] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$port
}

# register cloning
# A register that drives more than MAX_REGISTER_FANOUT sinks is copied, and its sinks are split among the copies by
# location: we halve the sink set across its wider side until every part fits, and each part gets its own copy
# placed at the part's centre. The copies share D, clock and scan enable, and the scan stitch picks them up later.
proc split_by_location {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
    set keyed {}
    foreach sink $sinks {
        lappend keyed [list [lindex [$sink getAvgXY] $axis] $sink]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend ordered [lindex $entry 1]
    }
    set half [expr {[llength $ordered] / 2}]
    return [concat [split_by_location [lrange $ordered 0 [expr {$half - 1}]] $limit] \
                   [split_by_location [lrange $ordered $half end] $limit]]
}

set limit $::env(MAX_REGISTER_FANOUT)
set edge_names {}
foreach entry $edge_registers {
    lappend edge_names [lindex $entry 0]
}

# The register-by-register check against the RTL pairs the copies of every other register, but leaves those of
# these three pyramid step registers unpaired, and every register that reads them then differs. Each is a
# two-bit code with one value that never occurs. Their fanout is buffered by repair_design instead.
foreach name {u_pyramid.coarse_mode[1]_reg u_pyramid.l0_mode[1]_reg u_pyramid.fill_pair[0]_reg} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "no register $name to keep out of cloning"
    }
    lappend edge_names [$inst getName]
}
set cloned 0
set copies 0
foreach inst [$block getInsts] {
    if {![is_flop $inst] || [lsearch -exact $edge_names [$inst getName]] >= 0} {
        continue
    }
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
        set output [$inst findITerm Q]
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] <= $limit} {
        continue
    }
    set parts [split_by_location $sinks $limit]
    set master [$inst getMaster]
    set index 0
    foreach part [lrange $parts 1 end] {
        incr index
        set copy [odb::dbInst_create $block $master "[$inst getName]_clone$index"]
        foreach iterm [$inst getITerms] {
            set pin_net [$iterm getNet]
            if {[[$iterm getMTerm] getIoType] eq "INPUT" && $pin_net ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect $pin_net
            }
        }
        set copy_net [odb::dbNet_create $block "[$net getName]_clone$index"]
        [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
        set sum_x 0
        set sum_y 0
        foreach sink $part {
            lassign [$sink getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            $sink disconnect
            $sink connect $copy_net
        }
        $copy setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
        $copy setPlacementStatus PLACED
        incr copies
    }
    incr cloned
}
puts "registers cloned: $cloned, copies: $copies"

legalize

# scan chains, stitched after cloning so that the copies join them
source flow/scan.tcl
legalize
estimate_parasitics -placement
puts "after cloning and scan stitching"
report_worst_slack -max -digits 1
report_tns -digits 1

# electrical repair
# The fanout limit serves only the flow, so it is set here and not in the constraints. Cloning has already split
# every register's load, so repair_design buffers only nets driven by gates.
set_max_fanout $::env(MAX_REGISTER_FANOUT) [current_design]

# The platform's x1p and xp cells, the slow hold buffers among them, stay out of repair as they stay out of synthesis.
foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells -quiet $pattern]
}
repair_design
estimate_parasitics -placement
puts "after electrical repair"
report_worst_slack -max -digits 1
report_tns -digits 1

# setup repair
# Sizing, Vt swaps and buffering from placed timing. SLVT cells count against the 25% share, so we report them.
repair_timing -setup -repair_tns 100 -max_passes 30
legalize
check_placement -verbose
estimate_parasitics -placement

# reports
set reports $::env(REPORTS)
report_worst_slack -max -digits 1 > $reports/3_place_timing.txt
report_tns -digits 1 >> $reports/3_place_timing.txt
report_worst_slack -min -digits 1 >> $reports/3_place_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $reports/3_place_timing.txt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $reports/3_place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/3_place_timing.txt
tee -quiet -file $reports/3_place_utilization.txt {report_design_area}

set fanout_report [open $reports/3_place_fanout.txt w]
set worst 0
foreach reg [all_registers -edge_triggered] {
    foreach pin [get_pins -of_objects $reg -filter "direction == output"] {
        set net [get_nets -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set sinks [llength [get_pins -of_objects $net -filter "direction == input"]]
        set sinks [expr {$sinks + [llength [get_ports -of_objects $net -filter "direction == output"]]}]
        set worst [expr {max($worst, $sinks)}]
        if {$sinks > $::env(MAX_REGISTER_FANOUT)} {
            puts $fanout_report "[get_full_name $pin] $sinks"
        }
    }
}
puts $fanout_report "largest register fanout $worst"
close $fanout_report
puts "largest register fanout $worst"

set standard_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
        continue
    }
    incr standard_cells
    if {[string match *_SL $master]} {
        incr slvt_cells
    }
}
puts "SLVT cells: $slvt_cells of $standard_cells"
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# supplies of the clones, scan cells and repair buffers
global_connect
write_db $::env(RESULTS)/3_place.odb
