# Lohr-DOF timing ECO on the routed block: repair on extracted parasitics, legalized and globally routed

source flow/lib.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
set reports $::env(REPORTS)

# corners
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

# extracted parasitics
# ASAP7 has one set of extraction rules, so both corners read the same SPEF. It goes in ahead of the
# constraints, because the port budgets take the register nearest the mean clock arrival when they are read,
# and sign-off makes that choice on extracted arrivals. Read first, they left the port hold paths of full-3
# 11 ps better here than at sign-off.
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
    set slew [sta::max_slew_violation_count]
    append line ", slew violators $slew"
    return $line
}

# Port budgets count from one register's clock pin, chosen here over both corners and at sign-off for each
# corner alone, so the offset of the chosen pin from each corner's mean goes in the summary.
proc reference_offsets {} {
    set line "reference pins"
    foreach clock {core_clk ctrl_clk} {
        lassign [::clock_arrival::measure $clock] name pins means
        foreach key [array names ::clock_arrival::chosen $clock,*] {
            set pin $::clock_arrival::chosen($key)
            set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            dict for {corner time} [dict get $rising $clock] {
                append line [format ", %s %s %+.1f ps" $clock $corner \
                    [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]]
            }
        }
    }
    return $line
}

set summary [open $reports/5_3_eco.txt w]
puts $summary [timing_summary "routed"]
puts $summary [reference_offsets]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/5_3_eco_before.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $reports/5_3_eco_before.txt
report_check_types -max_slew -max_capacitance -violators >> $reports/5_3_eco_before.txt

set setup_worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_worst [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]], \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]])}]
set slew_violators [sta::max_slew_violation_count]
set clean [expr {$setup_worst >= 0 && $hold_worst >= 0 && $slew_violators == 0}]
if {$clean || !$::env(ECO_ROUTE)} {
    puts $summary [expr {$clean ? "no repair needed" : "repair left out (ECO_ROUTE 0), routed database passed on"}]
    puts $summary "changed cells 0"
    close $summary
    file copy -force $::env(RESULTS)/5_route.odb $::env(RESULTS)/5_3_eco_repair.odb
    exit 0
}

# repair
# Every cell as routed is remembered with its master, so that only new and resized cells move afterwards.
# The margins cover the new route of every net (the route step lays all wires again from their guides).
# The slew margin is in percent of the limit, because the global route estimate for a new net reads low
# against extraction, as it did for the 178 pins that full-3 left over the limit.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_iterations $::env(REPAIR_SETUP_ITERATIONS) \
    -skip_gate_cloning
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

set changed {}
set changed_names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        dict set changed_names $name 1
    }
}

# room for the changed cells
# Fill and decaps come out only in the rows around a changed cell, so that every other cell stays where it was.
set reach [dbu $::env(ECO_FILL_REACH)]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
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

# Every wire is routed again, so the gaps take decaps as well as fillers.
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement

puts $summary [timing_summary "repaired, on global routes for the changed nets"]
puts $summary "fill and decap cells taken out $freed, nets with new global routes [dict size $nets]"
puts $summary "changed cells [llength $changed]"
close $summary
write_db $::env(RESULTS)/5_3_eco_repair.odb
