# Flops that the ordinary optimization passes would remove from the synthesized RTL, with the reason for each
yosys -import

source flow/synth_generic.tcl

set reports $::env(REPORTS)
set scratch $reports/register_list
file mkdir $scratch

# A pass that rebuilds a flop (opt_dff adding a reset, say) gives it a new cell name, so the names are taken from
# the output wires again before every count.
proc flop_names {} {
    yosys rename -wire -suffix _reg {t:$_*DFF*}
    set file $::scratch/flops.txt
    tee -q -o $file select -list {t:$_*DFF*}
    set names {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp "^$::env(DESIGN_NAME)/(.+)$" [string trim $line] -> name]} {
            lappend names $name
        }
    }
    close $handle
    return [lsort $names]
}

proc removed {before after} {
    set left [dict create]
    foreach name $after {
        dict set left $name 1
    }
    set gone {}
    foreach name $before {
        if {![dict exists $left $name]} {
            lappend gone $name
        }
    }
    return $gone
}

# The passes run one at a time until nothing changes, so each removed flop has one reason: a constant flop
# (opt_dff), a flop equal to another (opt_merge, whose debug log names the one that stays), or a flop that
# nothing reads (opt_clean).
set kept [flop_names]
set now $kept
set rows {}
for {set round 1} {$round <= 40} {incr round} {
    set start $now

    debug opt_dff
    opt_expr
    set after [flop_names]
    foreach name [removed $now $after] {
        lappend rows [list $round $name constant ""]
    }
    set now $after

    tee -q -o $scratch/opt_merge_$round.log debug opt_merge
    set after [flop_names]
    set partner [dict create]
    set handle [open $scratch/opt_merge_$round.log]
    foreach line [split [read $handle] \n] {
        if {[regexp {Cell `\\?([^']*)' is identical to cell `\\?([^']*)'} $line -> first second]} {
            dict set partner $first $second
            dict set partner $second $first
        }
    }
    close $handle
    foreach name [removed $now $after] {
        set other ""
        if {[dict exists $partner $name]} {
            set other [dict get $partner $name]
        }
        lappend rows [list $round $name copy $other]
    }
    set now $after

    opt_clean
    set after [flop_names]
    foreach name [removed $now $after] {
        lappend rows [list $round $name unread ""]
    }
    set now $after

    if {$now eq $start} {
        break
    }
}
if {$now ne $start} {
    error "register list: the passes still removed flops after $round rounds"
}

if {[llength $rows] != [llength $kept] - [llength $now]} {
    error "register list: [llength $rows] flops listed, but the count fell by [expr {[llength $kept] - [llength $now]}]"
}

set handle [open $reports/register_list.tsv w]
puts $handle "round\tflop\treason\tremaining"
foreach row $rows {
    puts $handle [join $row \t]
}
close $handle

# by RTL register: reason, the flop that stays for a copy, and the bits
set groups [dict create]
foreach row $rows {
    lassign $row round name reason other
    regexp {^(.*?)(\[([0-9]+)\])?_reg$} $name -> register - bit
    regexp {^(.*?)(\[[0-9]+\])?_reg$} $other -> other_register
    if {$other eq ""} {
        set other_register ""
    }
    dict lappend groups [list $register $reason $other_register] $bit
}
set summary "flops after synthesis [llength $kept], after the ordinary passes [llength $now], removed [llength $rows]"
set handle [open $reports/register_list.txt w]
puts $handle "# written by flow/register_list.tcl\n$summary\n"
puts $handle [format "%-50s %-9s %5s  %s" register reason flops "bits (remaining register)"]
foreach key [lsort [dict keys $groups]] {
    lassign $key register reason other_register
    set bits [lsort -integer [lmap bit [dict get $groups $key] {expr {$bit eq "" ? -1 : $bit}}]]
    set text [join [lmap bit $bits {expr {$bit < 0 ? "-" : $bit}}] " "]
    if {$other_register ne ""} {
        append text " ($other_register)"
    }
    puts $handle [format "%-50s %-9s %5d  %s" $register $reason [llength $bits] $text]
}
close $handle
puts $summary
if {[llength $rows] > 0} {
    error "register list: the ordinary passes remove [llength $rows] flops that the RTL holds"
}
