# Lohr-DOF placement: edge registers, timing-driven global placement, legalization, repair and fanout

source flow/lib.tcl
set_thread_count $::env(THREADS)
open_stage $::env(RESULTS)/2_floorplan.odb
set block [ord::get_db_block]

# edge registers
# The stream budget leaves about 120 ps for the wire, so we put these flops next to their pins and hold them
# (FIRM) through global placement. Each goes into the row at its pin's height, packed inward from the core edge.
set occupied {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set rows {}
foreach row [$block getRows] {
    lappend rows $row
}
set edge_registers [edge_registers]
set core_left [[$block getCoreArea] xMin]
set pinned {}
foreach entry [lsort -index 1 -dictionary $edge_registers] {
    lassign $entry name port
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    set pin_y [[[$block findBTerm $port] getBBox] yCenter]
    set ranked {}
    foreach row $rows {
        set box [$row getBBox]
        if {[$box xMin] > $core_left} {
            continue
        }
        lappend ranked [list [expr {abs([$box yCenter] - $pin_y)}] $row]
    }
    foreach candidate [lsort -integer -index 0 $ranked] {
        set row [lindex $candidate 1]
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set x [$box xMin]
        set used [expr {[dict exists $occupied [$box yMin]] ? [dict get $occupied [$box yMin]] : {}}]
        foreach span [lsort -integer -index 0 $used] {
            lassign $span left right
            if {$x + $width > $left && $x < $right} {
                set x [expr {$right + ($site_width - ($right - [$box xMin]) % $site_width) % $site_width}]
            }
        }
        if {$x - $core_left < [dbu 20]} {
            break
        }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    dict lappend occupied [$box yMin] [list $x [expr {$x + $width}]]
    lappend pinned $inst
}
puts "edge registers placed: [llength $pinned]"

# global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
foreach inst $pinned {
    $inst setPlacementStatus PLACED
}

# legalization
detailed_placement
estimate_parasitics -placement
puts "after global placement"
report_worst_slack -max -digits 1
report_tns -digits 1

# electrical repair and register fanout
# The fanout limit serves only the flow, so it is set here and not in the constraints. Registers that drive more
# than 24 sinks get their load split, which repair_design does by buffering from placed timing.
set_max_fanout $::env(MAX_REGISTER_FANOUT) [current_design]

# The platform's x1p and xp cells, the slow hold buffers among them, stay out of repair as they stay out of synthesis.
foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells -quiet $pattern]
}
repair_design
detailed_placement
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
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $::env(RESULTS)/3_place.odb
