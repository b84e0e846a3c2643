# Instance names of a patched database in the form that the SPEF reader finds

source flow/lib.tcl
read_db $::env(RESULTS)/eco_2_route.odb
set block [ord::get_db_block]

# The database keeps brackets inside an instance name escaped, as the block's own flops have them, and the
# SPEF reader looks names up that way. The patch created its registers with plain brackets, so each is
# renamed, which moves no cell and no wire.
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {(^|[^\\])\[} $name]} {
        $inst rename [string map {[ \\[ ] \\]} $name]
        incr renamed
    }
}
puts "instances renamed $renamed"
write_db $::env(RESULTS)/5_3_eco.odb
