# Lohr-DOF clock trees, SRAM clock hookup, ctrl balance and timing repair at both corners

source flow/lib.tcl
source flow/corners.tcl
set_thread_count $::env(THREADS)
open_stage_corners $::env(RESULTS)/3_place.odb
set block [ord::get_db_block]
set reports $::env(REPORTS)

foreach pattern $::env(DONT_USE) {
    set_dont_use [get_lib_cells -quiet $pattern]
}

# The platform estimates clock wires at 51 ohm/um, where the trunks on M5 have 19. The capacitance is fitted to
# the extracted tree of the routed block (see the flow settings), since the M5 figure put the core tree 46 ps
# late at SS and the ctrl tree, which is mostly cells, only 8 ps.
set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RESISTANCE) -capacitance $::env(CLOCK_WIRE_CAPACITANCE)

# clock gates by their sinks
# A gate placed by its enable logic can stand far from the registers that it clocks, and its branch then starts
# late and is balanced coarsely against the free one. Each gate goes to the centre of its sinks.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
            incr sinks
        }
    }
    if {$sinks} {
        $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
        $inst setPlacementStatus PLACED
    }
}
detailed_placement

# SRAM clock pins
# The tree builder would put the eight SRAMs on a macro tree of their own and clock them well apart from the
# registers around them. Their clock pins come off here and join the register tree once it is built.
set sram_clock_pins {}
foreach name $::env(MACRO_ORDER) {
    set pin [[wrapper_macro $name] findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
}

# Repair of long clock wires picks from every buffer, so the other Vts are barred until the tree is done.
set other_vt_buffers [get_lib_cells -quiet {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}]
set_dont_use $other_vt_buffers

# trees
# Trunk rules are assigned after repair, because repair_timing stops with ODB-0445 on a tree built with them.
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -repair_clock_nets \
    -apply_ndr none

# SRAM clocks
# Each SRAM is clocked one tree level ahead of the registers around it. Its input registers then launch after
# the SRAM's edge, which covers its 50 ps hold with few buffers, and the read gains that much before the
# capture registers. The SRAM clock pin sits at the top of its channel, 40 um or more above the logic, and loads
# 25 fF, so it gets a buffer of its own beside the nearest ungated leaf buffer, fed from the net above that
# leaf buffer's driver.
set leaf_buffers {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        # The tree builder's dummy loads have no output net.
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        lappend pending $output
        foreach sink [$output getITerms] {
            if {[is_flop [$sink getInst]]} {
                lappend leaf_buffers $inst
                break
            }
        }
    }
}
if {![llength $leaf_buffers]} {
    error "core_clk has no ungated leaf buffer to clock the SRAMs from"
}
foreach pin $sram_clock_pins {
    set macro [$pin getInst]
    set pin_x [[$pin getBBox] xCenter]
    set pin_y [[$pin getBBox] yCenter]
    set ranked {}
    foreach buffer $leaf_buffers {
        lassign [$buffer getLocation] x y
        lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $buffer]
    }
    set nearest [lindex [lsort -integer -index 0 $ranked] 0 1]
    set feed [[$nearest findITerm A] getNet]
    set parent [$feed getFirstOutput]
    if {$parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
        set feed [[[$parent getInst] findITerm A] getNet]
    }
    set name [regsub {[./]u_macro$} [$macro getName] ""]
    set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_sram_$name]
    set net [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation {*}[$nearest getLocation]
    $buffer setPlacementStatus PLACED
    puts "$name clocked from [$feed getName], beside [$nearest getName]"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# branch balance
# The tree builder delays a branch with a chain of delay buffers until it meets its own estimate of the other
# branches. On the free branch that chain came out 60 ps long against the timing estimate, which leaves the port
# registers out of their skew limit. Each chain loses or gains a buffer at its end until its registers' mean
# arrival is within half a buffer of the other core registers'.
proc clock_pins_below {net} {
    set pins {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_flop $inst]} {
                lappend pins $iterm
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $pins
}

proc core_clock_arrivals {} {
    set arrivals {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
        dict set arrivals [sta::sta_to_db_pin $pin] [sta::time_sta_ui [dict get $corners slow]]
    }
    return $arrivals
}

set chains {}
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
        continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]} {
        continue
    }
    set chain [list $inst]
    while 1 {
        set loads [[[[lindex $chain end] findITerm Y] getNet] getITerms]
        set next {}
        foreach iterm $loads {
            if {[$iterm isInputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "" || [llength $loads] != 2} {
            break
        }
        lappend chain $next
    }
    lappend chains $chain
}
set branch_report [open $reports/4_cts_branches.txt w]
set added 0
foreach chain $chains {
    set last [lindex $chain end]
    set below [clock_pins_below [[$last findITerm Y] getNet]]
    set step 0.0
    for {set round 0} {$round < $::env(CTS_BALANCE_MAX_BUFFERS)} {incr round} {
        set arrivals [core_clock_arrivals]
        set inside 0.0
        set count 0
        foreach pin $below {
            if {[dict exists $arrivals $pin]} {
                set inside [expr {$inside + [dict get $arrivals $pin]}]
                incr count
            }
        }
        set total [tcl::mathop::+ {*}[dict values $arrivals]]
        set others [expr {([dict size $arrivals] - $count)}]
        if {$count == 0 || $others == 0} {
            puts $branch_report "[[lindex $chain 0] getName]: no core register below"
            break
        }
        set excess [expr {$inside / $count - ($total - $inside) / $others}]
        if {$round == 0} {
            puts $branch_report [format "%s: %d buffers, %d registers, %+.1f ps against the other registers" \
                [[lindex $chain 0] getName] [llength $chain] $count $excess]
            set step [expr {[get_property [get_pins [$last getName]/Y] arrival_max_rise] - \
                [get_property [get_pins [$last getName]/A] arrival_max_rise]}]
        }
        if {abs($excess) <= $step / 2} {
            break
        }
        set last [lindex $chain end]
        set input_net [[$last findITerm A] getNet]
        set output_net [[$last findITerm Y] getNet]
        if {$excess > 0 && [llength $chain] > 0} {
            foreach iterm [$output_net getITerms] {
                if {[$iterm getInst] ne $last} {
                    $iterm disconnect
                    $iterm connect $input_net
                }
            }
            odb::dbInst_destroy $last
            odb::dbNet_destroy $output_net
            set chain [lrange $chain 0 end-1]
            incr added -1
        } elseif {$excess < 0} {
            set buffer [odb::dbInst_create $block [$last getMaster] delaybuf_balance_$added]
            set net [odb::dbNet_create $block clknet_balance_$added]
            $net setSigType CLOCK
            foreach iterm [$output_net getITerms] {
                if {[$iterm getInst] ne $last} {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            [$buffer findITerm A] connect $output_net
            [$buffer findITerm Y] connect $net
            $buffer setLocation {*}[$last getLocation]
            $buffer setPlacementStatus PLACED
            lappend chain $buffer
            incr added
        } else {
            break
        }
        if {![llength $chain]} {
            break
        }
        estimate_parasitics -placement
    }
    puts $branch_report [format "  now %d buffers, %+.1f ps" [llength $chain] $excess]
}
close $branch_report

# late subtrees
# The tree builder underestimates its long wires into the north-east corner, where the delay banks' write
# registers sit beside the last SRAM, and full-4 clocked them 48.5 ps after the core mean on this estimate and
# 60.0 ps after it once extracted. The subtree above the latest register whose registers are all late is fed
# from one tree level higher, which takes one buffer out of its path. A move stays only if the register farthest
# from the mean, early or late, comes closer.
proc tree_buffer_driving {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match delaybuf_* [$inst getName]]} {
        return ""
    }
    return $inst
}

proc register_deviations {} {
    set registers {}
    dict for {pin arrival} [core_clock_arrivals] {
        if {![[[$pin getInst] getMaster] isBlock]} {
            dict set registers $pin $arrival
        }
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
    set deviations {}
    dict for {pin arrival} $registers {
        dict set deviations $pin [expr {$arrival - $mean}]
    }
    return $deviations
}

proc worst_deviation {deviations} {
    set worst 0.0
    foreach value [dict values $deviations] {
        set worst [expr {max($worst, abs($value))}]
    }
    return $worst
}

set subtree_report [open $reports/4_cts_subtrees.txt w]
set deviations [register_deviations]
puts $subtree_report [format "worst register %.1f ps from the core mean" [worst_deviation $deviations]]
set tried {}
set moved 0
while {$moved < $::env(CTS_SUBTREE_MAX_MOVES)} {
    set latest ""
    set latest_value $::env(CTS_REGISTER_TOLERANCE)
    dict for {pin value} $deviations {
        if {$value > $latest_value && [[[$pin getNet] getFirstOutput] getInst] ni $tried} {
            set latest $pin
            set latest_value $value
        }
    }
    if {$latest eq ""} {
        break
    }

    # highest buffer above that register with no early register below it
    set chosen ""
    set buffer [tree_buffer_driving [$latest getNet]]
    while {$buffer ne ""} {
        set parent [tree_buffer_driving [[$buffer findITerm A] getNet]]
        if {$parent eq ""} {
            break
        }
        set earliest ""
        foreach pin [clock_pins_below [[$buffer findITerm Y] getNet]] {
            if {[dict exists $deviations $pin] && ($earliest eq "" || [dict get $deviations $pin] < $earliest)} {
                set earliest [dict get $deviations $pin]
            }
        }
        if {$earliest eq "" || $earliest <= 0} {
            break
        }
        if {$buffer ni $tried} {
            set chosen $buffer
            set chosen_parent $parent
        }
        set buffer $parent
    }
    if {$chosen eq ""} {
        lappend tried [[[$latest getNet] getFirstOutput] getInst]
        continue
    }
    lappend tried $chosen

    set before [worst_deviation $deviations]
    set old_net [[$chosen findITerm A] getNet]
    set new_net [[$chosen_parent findITerm A] getNet]
    [$chosen findITerm A] disconnect
    [$chosen findITerm A] connect $new_net
    estimate_parasitics -placement
    set trial [register_deviations]
    set after [worst_deviation $trial]
    if {$after >= $before} {
        puts $subtree_report [format "%s stays on %s: worst %.1f ps would become %.1f" [$chosen getName] \
            [$old_net getName] $before $after]
        [$chosen findITerm A] disconnect
        [$chosen findITerm A] connect $old_net
        estimate_parasitics -placement
        continue
    }
    puts $subtree_report [format "%s moved to %s: worst %.1f ps, now %.1f" [$chosen getName] [$new_net getName] \
        $before $after]
    set deviations $trial
    incr moved

    # a parent left without loads goes
    set loads 0
    foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {!$loads} {
        puts $subtree_report "[$chosen_parent getName] drives nothing now and is removed"
        odb::dbInst_destroy $chosen_parent
        odb::dbNet_destroy $old_net
        estimate_parasitics -placement
        set deviations [register_deviations]
    }
}
puts $subtree_report [format "%d subtrees moved, worst register %.1f ps from the core mean" $moved \
    [worst_deviation $deviations]]
close $subtree_report

set core_latency [mean_clock_arrival core_clk slow]
set ctrl_latency [mean_clock_arrival ctrl_clk slow]
puts [format "mean arrival before balance: core_clk %.1f ps, ctrl_clk %.1f ps" $core_latency $ctrl_latency]

# ctrl balance
# Every core and ctrl crossing is a single-cycle path, so the ctrl tree, which has far fewer sinks, is
# delayed at its root until its mean arrival meets the core tree's at SS. The chain uses the tree's own Vt so
# that both trees scale alike at FF. Its delay is followed at the old root's input, where the late derate
# applies, and the mean arrival is checked once the chain looks long enough.
set port_net [[$block findBTerm ctrl_clk] getNet]
set root [[lindex [$port_net getITerms] 0] getInst]
set root_input [get_pins [$root getName]/A]
lassign [$root getLocation] root_x root_y
set missing [expr {$core_latency - $ctrl_latency}]
set start_arrival [get_property $root_input arrival_max_rise]
set step 0.0
set chain 0
while {$chain < $::env(CTS_BALANCE_MAX_BUFFERS)} {
    set added [expr {([get_property $root_input arrival_max_rise] - $start_arrival) / 1.05}]
    if {$missing - $added <= $step / 2} {
        set ctrl_latency [mean_clock_arrival ctrl_clk slow]
        set missing [expr {$core_latency - $ctrl_latency}]
        set start_arrival [get_property $root_input arrival_max_rise]
        if {$missing <= $step / 2} {
            break
        }
        continue
    }
    set before [get_property $root_input arrival_max_rise]
    insert_buffer -net [$port_net getName] -buffer_cell $::env(CTS_BALANCE_BUFFER) \
        -location [list [microns $root_x] [microns $root_y]] -buffer_name ctrl_clk_balance_$chain
    incr chain
    set step [expr {([get_property $root_input arrival_max_rise] - $before) / 1.05}]
}
set ctrl_balance_buffers $chain
puts [format "ctrl_clk balance: %d buffers, mean arrival core_clk %.1f ps, ctrl_clk %.1f ps" \
    $ctrl_balance_buffers $core_latency $ctrl_latency]
unset_dont_use $other_vt_buffers

source flow/scan_reorder.tcl
detailed_placement
estimate_parasitics -placement

# tree reports
# The two trees must meet within the tolerance at both corners, or the crossings lose that much of their cycle.
set clock_report [open $reports/4_cts_clock.txt w]
set unbalanced {}
foreach corner {slow fast} {
    set core_mean [mean_clock_arrival core_clk $corner]
    set ctrl_mean [mean_clock_arrival ctrl_clk $corner]
    puts $clock_report [format "%s mean arrival core_clk %.1f ps, ctrl_clk %.1f ps" $corner $core_mean $ctrl_mean]
    if {abs($core_mean - $ctrl_mean) > $::env(CTS_BALANCE_TOLERANCE)} {
        lappend unbalanced [format "%s %.1f ps" $corner [expr {$ctrl_mean - $core_mean}]]
    }
}
puts $clock_report "ctrl_clk balance buffers $ctrl_balance_buffers"
foreach pin $sram_clock_pins {
    puts $clock_report "[[$pin getInst] getName] on [[$pin getNet] getName]"
}
close $clock_report
foreach corner {slow fast} {
    report_clock_latency -clocks {core_clk ctrl_clk} -scenes $corner -digits 1 >> $reports/4_cts_clock.txt
    report_clock_skew -setup -scenes $corner -digits 1 >> $reports/4_cts_clock.txt
    report_clock_skew -hold -scenes $corner -digits 1 >> $reports/4_cts_clock.txt
}
if {[llength $unbalanced]} {
    error "ctrl_clk misses the core_clk mean arrival by more than $::env(CTS_BALANCE_TOLERANCE) ps: [join $unbalanced {, }]"
}

# Port budgets count from the mean clock arrival, which only exists now.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
puts "after the tree"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair
# Setup repair gets an iteration limit, so that a few paths that cannot be met do not hold up the stage. Repair
# after placement must keep the register fanout limit too. Gate cloning would add sinks to a register, so it is
# left out, and a second round mends what buffer removal merged.
set cells_before [llength [$block getInsts]]
set_max_fanout $::env(MAX_REGISTER_FANOUT) [current_design]
foreach round {1 2} {
    repair_design
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_iterations $::env(REPAIR_SETUP_ITERATIONS) \
        -skip_gate_cloning -verbose
}

set cells_after_setup [llength [$block getInsts]]
report_hold_classes $reports/4_cts_hold_classes.txt
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
set hold_buffers [expr {[llength [$block getInsts]] - $cells_after_setup}]
puts "setup repair cells [expr {$cells_after_setup - $cells_before}], hold buffers $hold_buffers"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# trunk rules
# Nets of the tree that drive only buffers and clock gates get double spacing. The width stays at the default,
# because ASAP7 allows only its own widths on M4 to M6. Leaf nets stay on the default rule, since their pin
# access would suffer.
create_ndr -name clock_trunk -spacing {*2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set pending [list [[$block findBTerm core_clk] getNet] [[$block findBTerm ctrl_clk] getNet]]
set trunks 0
while {[llength $pending]} {
    set pending [lassign $pending net]
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_flop $inst] || [[$inst getMaster] isBlock]} {
            set leaf 1
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    if {!$leaf} {
        $net setNonDefaultRule $trunk_rule
        incr trunks
    }
}
puts "trunk nets with clock_trunk: $trunks"

# reports
set timing_report $reports/4_cts_timing.txt
set summary [open $timing_report w]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $summary [format "%s setup worst %.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $summary [format "%s hold worst %.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts $summary "hold buffers $hold_buffers"
close $summary
report_tns -digits 1 >> $timing_report
report_clock_min_period >> $timing_report
foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner -digits 1 >> $timing_report
    report_clock_skew -hold -scenes $corner -digits 1 >> $timing_report
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $timing_report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
tee -quiet -file $reports/4_cts_utilization.txt {report_design_area}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

global_connect
write_db $::env(RESULTS)/4_cts.odb
