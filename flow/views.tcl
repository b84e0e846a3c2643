# Lohr-DOF hand-off views of the final block, the one named by VIEW

source flow/lib.tcl
set_thread_count $::env(THREADS)
set views $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)
file mkdir $views

# The LEF and the timing models are committed, so they open with a line that names their writer, and they carry
# no date or path. A rebuild of the same layout then gives the same bytes.
set writer "flow/views.tcl with OpenROAD [ord::openroad_version]"
proc label_view {file label} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    set channel [open $file w]
    puts -nonewline $channel "$label\n$text"
    close $channel
}

# The platform's extraction rules hold one corner, so both library corners read the same SPEF.
set spef $views/${design}_$::env(RCX_CORNER).spef

# One corner's libraries only, with the routed block, its SPEF and the timing views' constraints
proc open_corner {corner} {
    set corner_libs [dict create ss $::env(SLOW_LIBS) ff $::env(FAST_LIBS)]
    suppress_message STA 1212
    foreach lib [concat [dict get $corner_libs $corner] $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
    read_db $::env(RESULTS)/6_final.odb
    read_spef $::spef
    read_sdc $::env(SDC_VIEWS)
}

switch $::env(VIEW) {
    lef {
        read_db $::env(RESULTS)/6_final.odb

        # Every layer that the block uses is blocked whole, which leaves M9 to the chip's grid.
        set lef $views/$design.lef
        write_abstract_lef -bloat_occupied_layers $lef
        label_view $lef "# $design abstract, written by $writer write_abstract_lef"
    }

    spef {
        if {![file exists $::env(RCX_RULES)]} {
            error "no extraction rules at $::env(RCX_RULES)"
        }
        read_db $::env(RESULTS)/6_final.odb
        set_cut_resistances
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)

        # With nothing extracted, as on a block without routing, write_spef only prints a note and writes nothing.
        file delete $spef
        write_spef $spef
        if {![file exists $spef]} {
            error "no parasitics extracted from 6_final.odb"
        }
    }

    lib {
        # Each session loads one corner's libraries only. With both corners loaded, write_timing_model gives the
        # fast model the slow clock-to-output, which hides hold misses at the top.
        set corner $::env(CORNER)
        open_corner $corner

        set lib $views/${design}_$corner.lib
        write_timing_model -library_name ${design}_$corner $lib
        label_view $lib "/* ${design}_$corner timing model, written by $writer write_timing_model */"
    }

    sdc {
        # The mode's constraints as sign-off reads them, resolved on the routed block into ports and leaf pins. Both
        # corners are loaded, so each port budget counts from the register nearest the mean clock arrival at SS
        # and at FF alike.
        set mode $::env(MODE)
        suppress_message STA 1212
        suppress_message STA 1111
        define_corners slow fast
        foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
            read_liberty -corner slow $lib
        }
        foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
            read_liberty -corner fast $lib
        }
        read_db $::env(RESULTS)/6_final.odb
        read_spef -corner slow $spef
        read_spef -corner fast $spef
        set ::clock_tree_built 1
        read_sdc [dict get [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
        write_sdc -no_timestamp $views/${design}_$mode.sdc
    }

    clock_to_output {
        # The timing models keep only the latest clock-to-output, so the earliest is reported beside it for the
        # chip's hold checks on the block's outputs.
        set corner $::env(CORNER)
        set report $views/${design}_clock_to_output_$corner.txt
        file delete $report
        open_corner $corner

        # Sign-off loads every output with 4 fF, and the integration notes quote the models' arcs at that load.
        set_load 4 [all_outputs]

        # {clock picoseconds} of the earliest (min) or latest (max) path from a rising clock edge at its port
        proc clock_to_output {port side} {
            set paths [find_timing_paths -rise_from [all_clocks] -to $port -path_delay $side -unconstrained \
                -group_path_count 1 -endpoint_path_count 1]
            if {[llength $paths] != 1} {
                error "no path from a clock edge to [get_full_name $port] ($side)"
            }
            set path [lindex $paths 0]
            set clock [get_property $path startpoint_clock]
            set arrival [$path data_arrival_time]
            if {$clock eq "NULL" || ![string is double -strict $arrival]} {
                error "no arrival at [get_full_name $port] ($side)"
            }
            return [list [get_name $clock] [expr {($arrival - [$clock time rise]) * 1e12}]]
        }

        # s_axil_bresp, s_axil_rresp and m_axis_tdata bits 31:30 are constant, so they have no clock-to-output.
        set data_bits {}
        for {set bit 0} {$bit < 30} {incr bit} {
            lappend data_bits "m_axis_tdata\[$bit\]"
        }
        set groups [dict create {m_axis_tdata 29:0} $data_bits]
        dict set groups {m_axis_tvalid, tlast, tuser} {m_axis_tvalid m_axis_tlast m_axis_tuser}
        dict set groups s_axis_tready {s_axis_tready}
        dict set groups {s_axil_* outputs} {s_axil_awready s_axil_wready s_axil_arready s_axil_bvalid s_axil_rvalid s_axil_rdata[*]}
        dict set groups scan_out {scan_out[*]}
        set lines [list "# $design clock to output at [string toupper $corner], written by $writer" \
            "# ps from the clock's rising edge at its port, 4 fF on every output, func mode" \
            [format "%-28s %-9s %5s %9s %9s  %-20s %s" group clock ports earliest latest "earliest at" "latest at"]]
        dict for {group patterns} $groups {
            set names {}
            foreach pattern $patterns {
                set found [get_ports -quiet $pattern]
                if {![llength $found]} {
                    error "no port matches $pattern in group $group"
                }
                foreach port $found {
                    lappend names [get_full_name $port]
                }
            }
            set clocks {}
            set earliest ""
            set latest ""
            foreach name [lsort -dictionary -unique $names] {
                lassign [clock_to_output [get_ports $name] min] clock time
                lappend clocks $clock
                if {$earliest eq "" || $time < $earliest} {
                    set earliest $time
                    set earliest_port $name
                }
                lassign [clock_to_output [get_ports $name] max] clock time
                lappend clocks $clock
                if {$latest eq "" || $time > $latest} {
                    set latest $time
                    set latest_port $name
                }
            }
            lappend lines [format "%-28s %-9s %5d %9.1f %9.1f  %-20s %s" $group [join [lsort -unique $clocks] ,] \
                [llength [lsort -unique $names]] $earliest $latest $earliest_port $latest_port]
        }

        set channel [open $report w]
        puts $channel [join $lines \n]
        close $channel
    }

    default {
        error "unknown view $::env(VIEW)"
    }
}
