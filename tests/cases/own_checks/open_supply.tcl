# Placed database with the VDD pin of one port buffer taken off its net

read_db $::env(RESULTS)/3_place.odb
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
    if {[string match port_buffer_* [$inst getName]]} {
        lappend names [$inst getName]
    }
}
set inst [$block findInst [lindex [lsort $names] 0]]
[$inst findITerm VDD] disconnect
puts "VDD of [$inst getName] disconnected"
write_db $::env(BAD_SUPPLY_ODB)
