# Lohr-DOF threshold-voltage ECO on the routed block after the timing ECO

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
read_db $::env(RESULTS)/5_3_eco.odb
set block [ord::get_db_block]

# The Vt flavours of a cell share its footprint and pins (the LEFs differ only in the implant layers), so a
# swap needs no new wire, and the extraction of the routed block stays exact for timing after it.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS)/5_3_eco.spef
}
read_flow_constraints

proc worst {corner side} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

# hold slack of one endpoint at one corner
proc worst_hold {endpoint corner} {
    set path_end [lindex [find_timing_paths -path_delay min -scenes $corner -to [get_pins $endpoint]] 0]
    return [sta::time_sta_ui [$path_end slack]]
}

proc slew_pins {} {
    set file $::env(REPORTS)/5_5_eco_vt_slew.txt
    report_check_types -max_slew -violators -digits 1 > $file
    set stream [open $file]
    set lines [split [read $stream] \n]
    close $stream
    set pins {}
    foreach line $lines {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return [lsort -unique $pins]
}

proc summary {title} {
    return [format "%s, slow setup %.1f ps hold %.1f ps, fast hold %.1f ps, slew violators %d" $title \
        [worst slow max] [worst slow min] [worst fast min] [sta::max_slew_violation_count]]
}

# The next faster flavour of a cell, or nothing.
proc faster_cell {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem vt]} {
        return ""
    }
    set next [expr {$vt eq "R" ? "L" : "SL"}]
    # Scan flops are barred from synthesis and repair, not from a change of flavour in the layout.
    if {[string match SDFH* $stem]} {
        return $stem$next
    }
    foreach pattern $::env(DONT_USE) {
        if {[string match $pattern $stem$next]} {
            return ""
        }
    }
    return $stem$next
}

# The next slower flavour of a cell, or nothing.
proc slower_cell {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem vt]} {
        return ""
    }
    set next [expr {$vt eq "SL" ? "L" : "R"}]
    # The scan flop of the floorplan is barred from synthesis, not from the layout.
    if {"$stem$next" eq $::env(SCAN_FLOP)} {
        return $stem$next
    }
    foreach pattern $::env(DONT_USE) {
        if {[string match $pattern $stem$next]} {
            return ""
        }
    }
    return $stem$next
}

# A swap stays when it helps its own miss and leaves every hold check at least where it started (or 2 ps).
set hold_floor_slow [expr {min([worst slow min], 2.0)}]
set hold_floor_fast [expr {min([worst fast min], 2.0)}]
proc try_swap {inst better {flavour faster_cell}} {
    set old [[$inst getMaster] getName]
    set new [$flavour $inst]
    if {$new eq ""} {
        return 0
    }
    replace_cell [$inst getName] $new
    if {[uplevel #0 $better] && [worst slow min] >= $::hold_floor_slow && [worst fast min] >= $::hold_floor_fast} {
        puts "[$inst getName] $old -> $new"
        return 1
    }
    puts [format "%s %s -> %s kept out, slow setup %.1f ps hold %.1f ps, fast hold %.1f ps" [$inst getName] $old $new \
        [worst slow max] [worst slow min] [worst fast min]]
    replace_cell [$inst getName] $old
    return 0
}

set summary_file [open $reports/5_5_eco_vt.txt w]
puts $summary_file [summary "after the timing ECO"]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/5_5_eco_vt_before.txt
report_check_types -max_slew -violators -digits 1 >> $reports/5_5_eco_vt_before.txt
set swapped 0
set ::setup_start [worst slow max]
set ::slew_before [sta::max_slew_violation_count]

# slew: the driver of each pin over the limit, while the pin's slew falls
proc pin_slew {name} {
    set pin [get_pins $name]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
foreach name [slew_pins] {
    set net [get_nets -of_objects [get_pins $name]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    # A net that a port drives has no driving cell to swap.
    if {![llength $driver]} {
        continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set ::slew_pin $name
    set ::slew_now [pin_slew $name]
    while {[try_swap $inst {expr {[pin_slew $::slew_pin] < $::slew_now && [worst slow max] >= min(0, $::setup_start)}}]} {
        incr swapped
        set ::slew_now [pin_slew $name]
    }
}

# setup: the cells on each path within the margin at SS, from its start
set ::slew_before [sta::max_slew_violation_count]
set margin $::env(ECO_VT_SETUP_MARGIN)
# Paths are read out before any swap, because a swap invalidates them. Cells go by their database names, which
# keep the escapes of a register's brackets. The clock trees are left alone.
set failing {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -slack_max $margin] {
    set cells {}
    foreach pin [lreverse [[$path_end path] pins]] {
        if {[get_property $pin direction] eq "output" && ![sta::is_clock $pin]} {
            lappend cells [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
        }
    }
    lappend failing [list [get_full_name [$path_end pin]] $cells]
}
foreach entry $failing {
    lassign $entry endpoint cells
    set ::endpoint_slack [get_property [get_pins $endpoint] slack_max]
    foreach name $cells {
        if {$::endpoint_slack >= $margin} {
            break
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [is_flop $inst]} {
            continue
        }
        set check [list apply {{endpoint} {
            set slack [get_property [get_pins $endpoint] slack_max]
            expr {$slack > $::endpoint_slack && [sta::max_slew_violation_count] <= $::slew_before}
        }} $endpoint]
        while {[try_swap $inst $check]} {
            incr swapped
            set ::endpoint_slack [get_property [get_pins $endpoint] slack_max]
        }
    }
}

# hold: the cells on each path that misses hold, from its end back to its launching flop, to the next slower
# flavour while the path's hold rises and setup at SS stays where it started or above 0. A new hold buffer
# would need new routing, which a slower flavour does not.
set ::setup_start [worst slow max]
set missing {}
foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 50 -slack_max 0] {
        # database names, which keep the escapes of a register's brackets
        set cells {}
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] eq "output" && ![sta::is_clock $pin]} {
                lappend cells [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
            }
        }
        lappend missing [list [get_full_name [$path_end pin]] $corner $cells]
    }
}
foreach entry $missing {
    lassign $entry endpoint corner cells
    set ::hold_endpoint $endpoint
    set ::hold_corner $corner
    set ::endpoint_hold [worst_hold $endpoint $corner]
    foreach name $cells {
        if {$::endpoint_hold >= 0} {
            break
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set check {expr {[worst_hold $::hold_endpoint $::hold_corner] > $::endpoint_hold \
            && [worst slow max] >= min(0, $::setup_start) && [sta::max_slew_violation_count] <= $::slew_before}}
        while {[try_swap $inst $check slower_cell]} {
            incr swapped
            set ::endpoint_hold [worst_hold $endpoint $corner]
        }
    }
}

puts $summary_file [summary "after $swapped Vt swaps"]
close $summary_file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/5_5_eco_vt_after.txt
report_check_types -max_slew -violators -digits 1 >> $reports/5_5_eco_vt_after.txt
write_db $::env(RESULTS)/5_5_eco_vt.odb
