# Detailed placement

source [file join [file dirname [info script]] setup.tcl]
read_db $build/repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supply of every cell that repair added, and stop on any left open
global_connect
set open_supply 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supply
        }
    }
}
if {$open_supply} {
    error "detail_place: $open_supply supply pins are unconnected"
}

write_db $build/detail_place.odb
