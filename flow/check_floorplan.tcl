# Floorplan, scan and supply targets on the placed block

source flow/lib.tcl
# The placed block by default; an ECO checks its final database.
if {[info exists ::env(FLOORPLAN_ODB)]} {
    read_db $::env(FLOORPLAN_ODB)
} else {
    read_db $::env(RESULTS)/3_place.odb
}
set block [ord::get_db_block]
set misses {}

proc miss {text} {
    global misses
    lappend misses $text
    puts "MISS $text"
}

# utilization
# Counted as at the floorplan: standard cells and macros over the core, without taps and resizer buffers.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set counted 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        continue
    }
    # fill and decaps of a routed database
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    if {[$inst getSourceType] eq "TIMING"} {
        continue
    }
    set counted [expr {$counted + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $counted / $core_area}]
puts [format "utilization %.1f%% of %.0f um2" $utilization $core_area]
if {abs($utilization - $::env(CORE_UTILIZATION)) > 3.0} {
    miss [format "utilization %.1f%%, planned %s%%" $utilization $::env(CORE_UTILIZATION)]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $::env(CORE_ASPECT)) > 0.02} {
    miss [format "core aspect %.3f, planned %s" $aspect $::env(CORE_ASPECT)]
}

lassign $::env(FROZEN_CORE) frozen_width frozen_height
if {abs([microns [$core dx]] - $frozen_width) > 0.01 || abs([microns [$core dy]] - $frozen_height) > 0.01} {
    miss [format "core %.3f x %.3f um, frozen at %.3f x %.3f um" [microns [$core dx]] [microns [$core dy]] \
        $frozen_width $frozen_height]
}
set die [$block getDieArea]
set frozen_die_width [expr {$frozen_width + 2 * $::env(CORE_MARGIN)}]
set frozen_die_height [expr {$frozen_height + 2 * $::env(CORE_MARGIN)}]
if {abs([microns [$die dx]] - $frozen_die_width) > 0.01 || abs([microns [$die dy]] - $frozen_die_height) > 0.01} {
    miss [format "die %.3f x %.3f um, frozen at %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]] \
        $frozen_die_width $frozen_die_height]
}

# macro row
set placed {}
foreach inst [macros] {
    lappend placed [list [[$inst getBBox] xMin] $inst]
}
set order {}
foreach entry [lsort -integer -index 0 $placed] {
    lappend order [lindex $entry 1]
}
set names {}
foreach inst $order {
    lappend names [regsub {[./]u_macro$} [$inst getName] ""]
}
if {$names ne $::env(MACRO_ORDER)} {
    miss "macro order west to east is {$names}, planned {$::env(MACRO_ORDER)}"
}

# place_macro moves each macro by less than one track pitch so that its pins sit on the tracks of their
# layer; the macros therefore end up to that far off the north core edge, and that much is allowed.
foreach mterm [[[lindex $order 0] getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        set pin_layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        break
    }
}
set snap [lindex [[$block findTrackGrid $pin_layer] getGridPatternY 0] 2]
puts [format "macro pins on %s, track pitch %d nm" [$pin_layer getName] $snap]
foreach inst $order orientation {MY R0 MY R0 MY R0 MY R0} {
    if {[$inst getOrient] ne $orientation} {
        miss "[$inst getName] is [$inst getOrient], planned $orientation"
    }
    set offset [expr {[[$inst getBBox] yMax] - [$core yMax]}]
    if {abs($offset) >= $snap} {
        miss "[$inst getName] is not flush with the north core edge: top $offset nm off"
    }
}
set west_end [microns [expr {[[[lindex $order 0] getBBox] xMin] - [$core xMin]}]]
set east_end [microns [expr {[$core xMax] - [[[lindex $order end] getBBox] xMax]}]]
puts [format "macro row ends %.2f and %.2f um from the core edges" $west_end $east_end]
if {min($west_end, $east_end) < $::env(MACRO_END_MIN)} {
    miss [format "core too narrow for the macro row: %.2f and %.2f um at the ends, at least %s needed" $west_end $east_end $::env(MACRO_END_MIN)]
}

# channels and their soft blockages
foreach {first second} $order {
    set left [[$first getBBox] xMax]
    set right [[$second getBBox] xMin]
    set width [microns [expr {$right - $left}]]
    if {$width < 12.0 || $width > 14.0} {
        miss [format "channel between [$first getName] and [$second getName] is %.2f um, planned 12 to 14" $width]
    }
    set bottom [[$first getBBox] yMin]
    set top [[$first getBBox] yMax]
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] || [$box xMin] > $left || [$box xMax] < $right} {
            continue
        }
        if {[$box yMin] <= $bottom + $snap && [$box yMax] > $top - $snap} {
            set covered 1
        }
    }
    if {!$covered} {
        miss "no soft blockage over the channel after [$first getName]"
    }
}
foreach {first second} [lrange $order 1 end-1] {
    if {[[$second getBBox] xMin] < [[$first getBBox] xMax]} {
        miss "[$first getName] overlaps [$second getName]"
    }
}

# pin sides and layers
set die [$block getDieArea]
set max_layer [[[$block getTech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set south_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        miss "$name has no pin"
        continue
    }
    set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
    if {[$layer getRoutingLevel] > $max_layer} {
        miss "$name is on [$layer getName], above $::env(MAX_ROUTING_LAYER)"
    }
    set bbox [$bterm getBBox]
    if {[$bbox xMin] == [$die xMin]} {
        set side west
    } elseif {[$bbox xMax] == [$die xMax]} {
        set side east
    } elseif {[$bbox yMin] == [$die yMin]} {
        set side south
        lappend south_pins [list [$bbox xMin] $name]
    } else {
        set side north
    }
    if {[string match s_axis_* $name]} {
        set planned west
    } elseif {[string match m_axis_* $name]} {
        set planned east
    } else {
        set planned south
    }
    if {$side ne $planned} {
        miss "$name is on the $side edge, planned $planned"
    }
}
if {[lindex [lsort -integer -index 0 $south_pins] 0 1] ne "core_rst_n"} {
    miss "core_rst_n is not the westernmost south pin"
}
set block_max_layer [$block getMaxRoutingLayer]
if {$block_max_layer > $max_layer} {
    miss "routing allowed up to level $block_max_layer, above $::env(MAX_ROUTING_LAYER)"
}

# edge registers
# On a routed database hold buffers can stand between a pin and its register, so the input ports are also
# followed through buffers.
proc buffered_edge_registers {} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {![string match s_axis_t* $port] || $port eq "s_axis_tready" || [$bterm getNet] eq "NULL"} {
            continue
        }
        set pending [list [$bterm getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend found [list [$inst getName] $port]
                } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    lappend pending [[$inst findITerm Y] getNet]
                }
            }
        }
    }
    return $found
}
set reach [dbu $::env(EDGE_REGISTER_REACH)]
set edge_count 0
foreach entry [lsort -unique [concat [edge_registers] [buffered_edge_registers]]] {
    lassign $entry name port
    set box [[$block findInst $name] getBBox]
    set pin [[$block findBTerm $port] getBBox]
    set dx [expr {([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2}]
    set distance [expr {abs($dx) + abs($dy)}]
    if {$distance > $reach} {
        miss [format "edge register $name is %.1f um from $port" [microns $distance]]
    }
    incr edge_count
}
# TDATA bits 63:52 are ignored and have no register: 52 data bits, TVALID, TLAST, TUSER and TREADY.
puts "edge registers checked: $edge_count"
if {$edge_count < 56} {
    miss "only $edge_count stream edge registers found, 56 expected"
}

# scan flops
# The flow buffers scan_en, so each SE pin is traced back through buffers to the port.
proc driving_port {net} {
    for {set depth 0} {$depth < 12} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        incr plain
    } elseif {[string match SDF* $master]} {
        lappend scan_flops $inst
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL" || [driving_port $enable] ne "scan_en"} {
            miss "[$inst getName] has SE off scan_en"
        }
    }
}
puts "scan flops [llength $scan_flops], other flops $plain"
if {$plain > 0} {
    miss "$plain flops without scan"
}

# scan chains
# Each chain is walked from its scan_in port through SI pins to its scan_out port. Buffers, inverters and the
# lockup latch may stand between two flops.
proc next_on_chain {net} {
    set pending [list $net]
    set found {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB|DLL)} $master] && $pin in {A D}} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set chained 0
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        miss "scan_in\[$chain\] is not connected"
        continue
    }
    set net [$port getNet]
    set length 0
    set ended ""
    while {$length <= [llength $scan_flops]} {
        set next [next_on_chain $net]
        if {[llength $next] != 1} {
            miss "chain $chain breaks after $length flops: [llength $next] successors"
            break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            set ended $item
            break
        }
        incr length
        set net [[$item findITerm QN] getNet]
        if {$net eq "NULL"} {
            miss "chain $chain stops at [$item getName] without QN net"
            break
        }
    }
    if {$ended ne "" && $ended ne "scan_out\[$chain\]"} {
        miss "chain $chain ends on $ended"
    }
    lappend lengths $length
    incr chained $length
}
puts "scan chains: lengths [join $lengths { }]"
if {$chained != [llength $scan_flops]} {
    miss "$chained flops on chains of [llength $scan_flops] scan flops"
}
set spread $::env(SCAN_CHAIN_SPREAD)
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > $spread} {
    miss "chain lengths differ by more than $spread flops"
}

# supply pins
# Every power and ground pin, macros and taps included, must sit on a net of its own kind.
set open_supplies {}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ne "POWER" && $kind ne "GROUND"} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
puts "supply pins: $supply_pins, without a supply net [llength $open_supplies]"
if {$supply_pins == 0} {
    miss "no supply pins found"
}
if {[llength $open_supplies]} {
    miss "[llength $open_supplies] supply pins without a supply net, first [join [lrange $open_supplies 0 4] {, }]"
}

if {[llength $misses]} {
    puts "floorplan check FAILED: [llength $misses] misses"
    exit 1
}
puts "floorplan check passed"
exit 0
