# Functional ECO on the routed block: the changed cones, their places, clock and scan, and global routes

source flow/lib.tcl
source flow/corners.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
open_stage_corners $::env(ECO_START)
set block [ord::get_db_block]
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
set reports $::env(REPORTS)
file mkdir $reports
set summary [open $reports/eco_patch.txt w]

# Synthesis names such as u_x.count[3]_reg are kept in the database with escaped brackets.
proc find_inst {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "no instance $name in the start database"
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nets whose pins change lose their wires before the incremental global route.
set touched {}
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] $net
    }
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on [$inst getName]"
    }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# start state, for the counts in the summary
set start_cells [llength [$block getInsts]]
set start_nets [llength [$block getNets]]
set status_before {}
foreach inst [$block getInsts] {
    dict set status_before [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# cone file
set cone_file [open $::env(ECO_CONES)]
set records {}
foreach line [split [read $cone_file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lappend records $line
}
close $cone_file

# new cells
# The new registers come in as the scan flop, as the scan stage swaps every flop. Gates keep the mapped cell.
set prefix $::env(ECO_NAME)
set new_cells {}
set new_registers {}
set synth_names {}
set gate_count 0
foreach record $records {
    set kind [lindex $record 0]
    if {$kind ni {register gate}} {
        continue
    }
    lassign $record kind name master
    if {$kind eq "register"} {
        set master $::env(SCAN_FLOP)
        set cell_name $name
    } else {
        set cell_name ${prefix}_gate_[incr gate_count]
    }
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        error "no master $master"
    }
    set inst [odb::dbInst_create $block $lib_master $cell_name]
    dict set synth_names $name $inst
    lappend new_cells $inst
    if {$kind eq "register"} {
        lappend new_registers $inst
    }
}

# Nets inside the patch are named after the ECO, one for each net of the mapped netlist.
set patch_nets {}
proc patch_net {name} {
    if {![dict exists $::patch_nets $name]} {
        set net [odb::dbNet_create [ord::get_db_block] "${::prefix}_net_[expr {[dict size $::patch_nets] + 1}]"]
        dict set ::patch_nets $name $net
    }
    return [dict get $::patch_nets $name]
}

# Constants get tie cells of their own, placed with the gates they feed.
set tie_nets {}
proc tie_net {value} {
    if {![dict exists $::tie_nets $value]} {
        set master [lindex [dict get [dict create 0 $::env(TIE_LOW) 1 $::env(TIE_HIGH)] $value] 0]
        set pin [lindex [dict get [dict create 0 $::env(TIE_LOW) 1 $::env(TIE_HIGH)] $value] 1]
        set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] ${::prefix}_tie_$value]
        lappend ::new_cells $inst
        set net [odb::dbNet_create [ord::get_db_block] ${::prefix}_tie_net_$value]
        [$inst findITerm $pin] connect $net
        dict set ::tie_nets $value $net
    }
    return [dict get $::tie_nets $value]
}

# The net of an existing register pin or input port, as the placed block has it.
proc source_net {kind name} {
    switch $kind {
        net {
            return [patch_net $name]
        }
        cell {
            set slash [string last / $name]
            set inst [find_inst [string range $name 0 [expr {$slash - 1}]]]
            set pin [string range $name [expr {$slash + 1}] end]
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] eq "NULL"} {
                set net [odb::dbNet_create [ord::get_db_block] "${::prefix}_[$inst getId]_$pin"]
                $iterm connect $net
            }
            return [$iterm getNet]
        }
        port {
            set bterm [[ord::get_db_block] findBTerm $name]
            if {$bterm eq "NULL"} {
                error "no port $name"
            }
            return [port_loads_net $bterm]
        }
        const {
            return [tie_net $name]
        }
    }
    error "unknown source $kind $name"
}

# wiring
set endpoint_nets {}
set port_pins {}
foreach record $records {
    switch [lindex $record 0] {
        pin {
            lassign $record - name pin kind source
            connect [dict get $synth_names $name] $pin [source_net $kind $source]
            if {$kind eq "port"} {
                lappend port_pins [list [dict get $synth_names $name] $pin $source]
            }
        }
        endpoint {
            lassign $record - name pin kind source
            set inst [find_inst $name]
            set old [[$inst findITerm $pin] getNet]
            lappend endpoint_nets $old
            connect $inst $pin [source_net $kind $source]
        }
    }
}

# dead logic
# Gates and buffers that drove only the old endpoint cones go, cone by cone back to registers and ports.
set removed {}
set pending {}
foreach net $endpoint_nets {
    lappend pending [$net getName]
}
while {[llength $pending]} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [$net isSpecial]} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[is_flop $inst] || [$master isBlock] || [string match port_buffer_* [$inst getName]]
            || [string match ICG* [$master getName]] || [string match DLL* [$master getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [[$iterm getNet] getName]
                touch [$iterm getNet]
            }
        }
        lappend removed "[$inst getName] [$master getName]"
        odb::dbInst_destroy $inst
    }
    dict unset touched $name
    odb::dbNet_destroy $net
}
set removed_file [open $::env(RESULTS)/eco_removed.txt w]
puts $removed_file [join [lsort $removed] \n]
close $removed_file

# places
# Each new cell goes to the mean place of the existing cells that it connects to, spread over the new
# cells between them, and then to the nearest free sites with every start cell locked.
set anchors {}
foreach inst $new_cells {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set others [$net getFirstOutput]
        } else {
            set others [$net getITerms]
        }
        foreach other $others {
            if {$other eq "NULL"} {
                continue
            }
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [dict exists $status_before [$neighbour getName]]} {
                lappend points [location $neighbour]
            }
        }
    }
    dict set anchors [$inst getName] $points
}
set positions {}
set all_points [concat {*}[dict values $anchors]]
foreach inst $new_cells {
    set points [dict get $anchors [$inst getName]]
    if {![llength $points]} {
        set points $all_points
    }
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    dict set positions [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        set points [dict get $anchors [$inst getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [dict exists $positions [$neighbour getName]]} {
                    lappend points [dict get $positions [$neighbour getName]]
                }
            }
        }
        if {![llength $points]} {
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set positions [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}

# room for new cells
# Fill and decaps come out only in the rows around a new cell, and only new cells move in legalization.
proc place_new_cells {cells positions} {
    set block [ord::get_db_block]
    set reach [dbu $::env(ECO_FILL_REACH)]
    set row_box [[lindex [$block getRows] 0] getBBox]
    set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
    set windows {}
    dict for {name point} $positions {
        lassign $point x y
        set row [expr {$y / $row_height}]
        for {set near [expr {$row - 1}]} {$near <= $row + 1} {incr near} {
            dict lappend windows $near [list [expr {$x - $reach}] [expr {$x + $reach}]]
        }
    }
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
                incr ::freed
                break
            }
        }
    }
    foreach inst $cells {
        lassign [dict get $positions [$inst getName]] x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    set moving {}
    foreach inst $cells {
        dict set moving [$inst getName] 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    legalize
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
set freed 0
place_new_cells $new_cells $positions

# An input port's net may be buffered across the block, so each new pin on it moves to the nearest net of
# that buffer tree.
proc port_tree {net} {
    set nets [list $net]
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                    lappend pending $output
                }
            }
        }
    }
    return $nets
}
foreach entry $port_pins {
    lassign $entry inst pin port
    set best ""
    foreach net [port_tree [port_loads_net [$block findBTerm $port]]] {
        set length [distance [location [[$net getFirstOutput] getInst]] [location $inst]]
        if {$best eq "" || $length < $best_length} {
            set best $net
            set best_length $length
        }
    }
    connect $inst $pin $best
}

set moved_new 0
foreach inst $new_cells {
    set moved_new [expr {max($moved_new, [distance [location $inst] [dict get $positions [$inst getName]]])}]
}

# clock
# Each new register joins the nearest leaf of the free core_clk tree, the leaves that no clock gate feeds, with
# a few new sinks on each leaf so that no leaf's delay moves much.
set leaves {}
foreach inst [$block getInsts] {
    if {![is_flop $inst] || [lsearch -exact $new_registers $inst] >= 0} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
        continue
    }
    if {[clock_branch $clock_pin] ne "core_clk"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    dict set leaves [$net getName] [list $net [location [$driver getInst]] 0]
}
if {![dict size $leaves]} {
    error "no free core_clk leaf found"
}
foreach inst $new_registers {
    set best ""
    dict for {name leaf} $leaves {
        lassign $leaf net place added
        if {$added >= $::env(ECO_LEAF_SINKS)} {
            continue
        }
        set length [distance $place [location $inst]]
        if {$best eq "" || $length < $best_length} {
            set best $name
            set best_length $length
        }
    }
    lassign [dict get $leaves $best] net place added
    dict set leaves $best [list $net $place [expr {$added + 1}]]
    connect $inst CLK $net
    puts $summary [format "clock %s from leaf %s, %.1f um from its driver" [$inst getName] $best [microns $best_length]]
}

# scan
# Each chain is walked from its scan_in buffer, through repair buffers on the scan nets, to its scan_out buffer.
proc scan_next {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match SDF* $master] && $pin eq "SI") || [string match DLL* $master]
                || [string match scan_out_buffer_* [$inst getName]]} {
                return $iterm
            }
            if {[string match BUF* $master] || [string match HB* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return NULL
}

# A hop is {chain, flop, next flop}; only hops between two core flops, after the lockup latch, take a new flop.
set hops {}
set chain_lengths {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[[$block findInst port_buffer_scan_in_$chain] findITerm Y] getNet]
    set previous ""
    set after_latch 0
    set length 0
    while {1} {
        set iterm [scan_next $net]
        if {$iterm eq "NULL"} {
            error "scan chain $chain breaks after $length flops"
        }
        set inst [$iterm getInst]
        if {[string match scan_out_buffer_* [$inst getName]]} {
            break
        }
        if {[string match DLL* [[$inst getMaster] getName]]} {
            set after_latch 1
            set previous ""
            set net [[$inst findITerm Q] getNet]
            continue
        }
        incr length
        if {$previous ne "" && ($after_latch || [clock_branch [$inst findITerm CLK]] ne "ctrl_clk")
            && [clock_branch [$previous findITerm CLK]] ne "ctrl_clk"} {
            lappend hops [list $chain $previous $inst]
        }
        set previous $inst
        set net [[$inst findITerm QN] getNet]
    }
    dict set chain_lengths $chain $length
}

set hop_limit [dbu $::env(ECO_SCAN_HOP)]
set added_to {}
foreach inst [lsort -command {apply {{a b} {expr {[lindex [location $a] 0] - [lindex [location $b] 0]}}}} $new_registers] {
    set place [location $inst]
    set best ""
    set index 0
    foreach hop $hops {
        lassign $hop chain from to
        set in [distance [location $from] $place]
        set out [distance $place [location $to]]
        if {$in <= $hop_limit && $out <= $hop_limit} {
            set cost [expr {$in + $out - [distance [location $from] [location $to]]}]
            if {$best eq "" || $cost < $best_cost} {
                set best $index
                set best_cost $cost
            }
        }
        incr index
    }
    if {$best eq ""} {
        error "no scan hop within $::env(ECO_SCAN_HOP) um of [$inst getName]"
    }
    lassign [lindex $hops $best] chain from to
    set into [[$to findITerm SI] getNet]
    connect $inst SI $into
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
        connect $inst QN [odb::dbNet_create $block "${prefix}_scan_[$inst getId]"]
    }
    connect $to SI [$output getNet]
    connect $inst SE [[$from findITerm SE] getNet]
    set hops [lreplace $hops $best $best [list $chain $from $inst] [list $chain $inst $to]]
    dict incr added_to $chain
    puts $summary [format "scan %s into chain %d between %s and %s, hops %.1f and %.1f um" [$inst getName] $chain \
        [$from getName] [$to getName] [microns [distance [location $from] $place]] [microns [distance $place [location $to]]]]
}

# repair of the patch on estimated wires
# Only the patch's cells may change, with their footprints kept and no buffer removed, so that the route
# that follows has little left for the repair on extracted wires.
# The start cells on a rewired net stay free, because the resizer cannot buffer in front of a dont_touch
# pin. Footprint matching leaves them only Vt swaps, so none of them moves.
set rewired_loads {}
dict for {name net} $touched {
    if {[catch {$net getName}]} {
        continue
    }
    foreach iterm [$net getITerms] {
        dict set rewired_loads [[$iterm getInst] getName] 1
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status_before $name] && ![dict exists $rewired_loads $name]} {
        $inst setDoNotTouch 1
    }
}
set kept_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}
set masters {}
foreach inst $new_cells {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
# Unchanged nets keep their extracted parasitics from the start, and the rewired and new nets are timed on
# placement estimates.
set names_file [open $::env(RESULTS)/eco_rewired_nets.txt w]
puts $names_file [join [dict keys $touched] \n]
close $names_file
puts [exec python3 flow/eco_spef_keep.py $::env(ECO_START_SPEF) $::env(RESULTS)/eco_rewired_nets.txt \
    $::env(RESULTS)/eco_start_kept.spef]
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS)/eco_start_kept.spef
}
file delete $::env(RESULTS)/eco_start_kept.spef
puts $summary [timing_summary "patched, unchanged nets extracted, the rest on placement estimates"]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -match_cell_footprint
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_iterations $::env(REPAIR_SETUP_ITERATIONS) \
    -match_cell_footprint -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint -skip_buffer_removal
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net $kept_nets {
    $net setDoNotTouch 0
}
set repair_cells {}
set resized_cells {}
set repair_positions {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status_before $name]} {
        continue
    }
    if {[lsearch -exact $new_cells $inst] < 0} {
        lappend new_cells $inst
        lappend repair_cells $inst
        dict set repair_positions $name [location $inst]
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend resized_cells $inst
        dict set repair_positions $name [location $inst]
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
}
if {[llength $repair_cells] || [llength $resized_cells]} {
    place_new_cells [concat $repair_cells $resized_cells] $repair_positions
}
puts $summary [timing_summary "repaired, unchanged nets extracted, the rest on placement estimates"]
puts $summary "repair buffers [llength $repair_cells], new cells resized [llength $resized_cells]"

# chain file for the shift simulation: length and inversions grow by one for each new flop
set chains_in [open $::env(ECO_BASE_CHAINS)]
set chains_out [open $::env(RESULTS)/scan_chains.txt w]
foreach line [split [string trim [read $chains_in]] \n] {
    lassign $line chain length inversions latches
    set extra [expr {[dict exists $added_to $chain] ? [dict get $added_to $chain] : 0}]
    if {$length != [dict get $chain_lengths $chain]} {
        error "chain $chain has [dict get $chain_lengths $chain] flops in the database and $length in $::env(ECO_BASE_CHAINS)"
    }
    puts $chains_out "$chain [expr {$length + $extra}] [expr {$inversions + $extra}] $latches"
    puts $summary "chain $chain length [expr {$length + $extra}]"
}
close $chains_in
close $chains_out

# global routes of the changed nets
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
if {[catch {check_placement -verbose} message]} {
    write_db $::env(RESULTS)/eco_1_patch_failed.odb
    error $message
}

# summary
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status_before $name] && [$inst getPlacementStatus] ne [dict get $status_before $name]} {
        incr moved
    }
}
puts $summary "start cells [set start_cells], nets $start_nets"
puts $summary "new cells [llength $new_cells] (registers [llength $new_registers]), nets of the patch [dict size $patch_nets]"
puts $summary "cells of the old cones removed [llength $removed]"
puts $summary "fill and decap cells taken out $freed"
puts $summary [format "farthest legalization of a new cell %.1f um" [microns $moved_new]]
puts $summary "nets with new global routes [dict size $touched]"
close $summary

# cells that the repair may change: the new ones and the registers whose cones were replaced
set cell_file [open $::env(RESULTS)/eco_cells.txt w]
foreach inst $new_cells {
    puts $cell_file [$inst getName]
}
foreach record $records {
    if {[lindex $record 0] eq "endpoint"} {
        puts $cell_file [[find_inst [lindex $record 1]] getName]
    }
}
close $cell_file

set net_file [open $::env(RESULTS)/eco_nets.txt w]
puts $net_file [join [lsort [dict keys $touched]] \n]
close $net_file
write_db $::env(RESULTS)/eco_1_patch.odb
