# Lohr-DOF global placement with the stream edge registers held beside their pins

source flow/lib.tcl
set_thread_count $::env(THREADS)
open_stage $::env(RESULTS)/2_floorplan.odb
set block [ord::get_db_block]

# pin buffers
# Every input that reaches logic gets a buffer at its pin. buffer_ports would skip scan_en under the functional
# case analysis, and insert_buffer renames what it adds, so each buffer is made here.
set core [$block getCoreArea]
set pin_buffers {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK" || $port in {core_clk ctrl_clk}} {
        continue
    }
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        continue
    }
    set name [string map {[ _ ] ""} $port]
    set pin [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax], [$pin xCenter]))}]
    set y [expr {max([$core yMin], min([$core yMax], [$pin yCenter]))}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] port_buffer_$name]
    set buffered [odb::dbNet_create $block ${name}_buffered]
    foreach load [$net getITerms] {
        $load disconnect
        $load connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set pin_buffers $port $buffer
}

# Outputs that a gate drives get a buffer at the pin too. These are the ready outputs, each the AND of its
# register and the domain's reset.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set master [[$driver getInst] getMaster]
    if {[is_flop [$driver getInst]] || [regexp {^(BUF|INV|TIE)} [$master getName]]} {
        continue
    }
    set port [$bterm getName]
    set name [string map {[ _ ] ""} $port]
    set pin [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax], [$pin xCenter]))}]
    set y [expr {max([$core yMin], min([$core yMax], [$pin yCenter]))}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] port_buffer_$name]
    set unbuffered [odb::dbNet_create $block ${name}_unbuffered]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $unbuffered
    }
    [$buffer findITerm A] connect $unbuffered
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set pin_buffers $port $buffer
}
puts "pin buffers: [dict size $pin_buffers]"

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
set core_left [$core xMin]
set stream_cells {}
set buffered {}
foreach entry [lsort -index 1 -dictionary [edge_registers]] {
    lassign $entry name port
    if {[dict exists $pin_buffers $port] && $port ni $buffered} {
        lappend stream_cells [list [[dict get $pin_buffers $port] getName] $port]
        lappend buffered $port
    }
    lappend stream_cells $entry
}
# TREADY cone
# The gates from the late stream pins to the TREADY register have about 130 ps after the input delay. Global
# placement once put two of them 77 um into the block, beside the logic that computes the candidates, and the
# path missed by 64 ps. They are packed beside the register and held with it, and so is the AND gate at the
# TREADY output.
proc cone_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set inst [$driver getInst]
    if {[is_flop $inst] || [[$inst getMaster] isBlock] || [string match port_buffer_* [$inst getName]]} {
        return ""
    }
    return $inst
}
set ready_register ""
foreach entry [edge_registers] {
    if {[lindex $entry 1] eq "s_axis_tready"} {
        set ready_register [$block findInst [lindex $entry 0]]
    }
}
if {$ready_register eq ""} {
    error "no TREADY register found behind s_axis_tready"
}
set fanin {}
set pending [list [[$ready_register findITerm D] getNet]]
for {set depth 0} {$depth < 6 && [llength $pending]} {incr depth} {
    set next {}
    foreach net $pending {
        set inst [cone_driver $net]
        if {$inst eq "" || [dict exists $fanin [$inst getName]]} {
            continue
        }
        dict set fanin [$inst getName] $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend next [$iterm getNet]
            }
        }
    }
    set pending $next
}
set cone {}
set pending {}
foreach port {s_axis_tvalid s_axis_tlast s_axis_tuser} {
    lappend pending [port_loads_net [$block findBTerm $port]]
}
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {![$iterm isInputSignal] || ![dict exists $fanin $name] || [dict exists $cone $name]} {
            continue
        }
        dict set cone $name 1
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
set ready_gate [cone_driver [[[dict get $pin_buffers s_axis_tready] findITerm A] getNet]]
if {$ready_gate ne ""} {
    dict set cone [$ready_gate getName] 1
}
foreach name [dict keys $cone] {
    lappend stream_cells [list $name s_axis_tready]
}
puts "TREADY cone: [dict keys $cone]"

set pinned {}
foreach entry $stream_cells {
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
puts "edge registers and their pin buffers placed: [llength $pinned]"

# The other pin buffers stay at their pins through global placement, and detailed placement legalizes them.
dict for {port buffer} $pin_buffers {
    if {[lsearch -exact $pinned $buffer] < 0} {
        $buffer setPlacementStatus FIRM
        lappend pinned $buffer
    }
}

# global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
foreach inst $pinned {
    $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
puts "after global placement"
report_worst_slack -max -digits 1
report_tns -digits 1

# Cells made after the floorplan's global_connect (the port buffers here) have open supply pins until it runs again.
global_connect
write_db $::env(RESULTS)/3_1_global_place.odb
