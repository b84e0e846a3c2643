# Repair after a functional ECO's route, on extracted parasitics, with every start cell outside the patch kept

source flow/lib.tcl
source flow/corners.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
set reports $::env(REPORTS)

suppress_message STA 1212
suppress_message STA 1111
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
}
read_db $::env(RESULTS)/5_route.odb
set block [ord::get_db_block]

# The SPEF goes in ahead of the constraints, as in the timing ECO, so that the port budgets pick their
# reference register on extracted arrivals.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS)/5_route.spef
}
read_flow_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells -quiet $pattern]
}
set_max_fanout $::env(MAX_REGISTER_FANOUT) [current_design]

proc timing_summary {title} {
    set line $title
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        append line [format ", %s setup %.1f ps hold %.1f ps" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    append line ", slew violators [sta::max_slew_violation_count]"
    return $line
}

set summary [open $reports/eco_repair.txt w]
puts $summary [timing_summary "routed patch"]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/eco_repair_before.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $reports/eco_repair_before.txt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 1 >> $reports/eco_repair_before.txt
report_check_types -max_slew -max_capacitance -violators >> $reports/eco_repair_before.txt

# Only the patch's cells may change. Every other cell is dont_touch, and repair keeps each footprint and
# removes no buffer, so that no start cell moves.
set patch {}
set stream [open $::env(RESULTS)/eco_cells.txt]
foreach name [split [string trim [read $stream]] \n] {
    dict set patch $name 1
}
close $stream
# Start cells on the patch's nets stay free, because the resizer cannot buffer in front of a dont_touch pin.
# Footprint matching leaves them only Vt swaps.
set free {}
foreach name [dict keys $patch] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            dict set free [[$other getInst] getName] 1
        }
    }
}
set kept 0
foreach inst [$block getInsts] {
    if {![dict exists $patch [$inst getName]] && ![dict exists $free [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
set kept_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set own 0
    foreach iterm [$net getITerms] {
        if {[dict exists $patch [[$iterm getInst] getName]]} {
            set own 1
            break
        }
    }
    if {!$own} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}
puts $summary "cells of the patch [dict size $patch], start cells kept $kept, start nets kept [llength $kept_nets]"

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -match_cell_footprint
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_iterations $::env(REPAIR_SETUP_ITERATIONS) \
    -match_cell_footprint -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint -skip_buffer_removal

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net $kept_nets {
    $net setDoNotTouch 0
}

# room for the changed cells
set reach [dbu $::env(ECO_FILL_REACH)]
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set windows {}
foreach inst $changed {
    lassign [$inst getLocation] x y
    set row [expr {$y / $row_height}]
    for {set near [expr {$row - 1}]} {$near <= $row + 1} {incr near} {
        dict lappend windows $near [list [expr {$x - $reach}] [expr {$x + $reach}]]
    }
}
set freed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::env(FILL_CELLS) && $master ni $::env(DECAP_CELLS)} {
        continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $row_height}]
    if {![dict exists $windows $row]} {
        continue
    }
    foreach span [dict get $windows $row] {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
            odb::dbInst_destroy $inst
            incr freed
            break
        }
    }
}

set changed_names {}
foreach inst $changed {
    dict set changed_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
legalize
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# global routes of the changed nets
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement

set stream [open $::env(RESULTS)/eco_repaired_cells.txt w]
foreach inst $changed {
    puts $stream "[$inst getName] [[$inst getMaster] getName]"
}
close $stream

puts $summary [timing_summary "repaired, on global routes for the changed nets"]
puts $summary "fill and decap cells taken out $freed, nets with new global routes [dict size $nets]"
puts $summary "changed cells [llength $changed]"
close $summary
write_db $::env(RESULTS)/5_3_eco_repair.odb
