# Hand-off views

source [file join [file dirname [info script]] setup.tcl]
read_db $build/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handoff $build/handoff
file mkdir $handoff

# Write the abstract and the netlist
write_abstract_lef -bloat_occupied_layers $handoff/$top.lef
write_verilog -remove_cells [list TAPCELL* FILLER*] $handoff/$top.v

# Write the pin order for the top level
# Signal pins are listed by edge with their center along it, measured from the die's south-west
# corner. The supply pins are the M9 straps of the abstract.
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
        if {[$box xMin] <= [$die xMin]} {
            set edge west
            set position $y
        } elseif {[$box xMax] >= [$die xMax]} {
            set edge east
            set position $y
        } elseif {[$box yMax] >= [$die yMax]} {
            set edge north
            set position $x
        } elseif {[$box yMin] <= [$die yMin]} {
            set edge south
            set position $x
        } else {
            error "handoff: [$bterm getName] lies inside the die"
        }
        lappend rows [list [$bterm getName] $edge [$layer getName] $position]
    }
}
set handle [open $handoff/$top.pins w]
puts $handle [format "%-20s %-6s %-6s %12s" pin edge layer position_um]
foreach edge {north east south west} {
    foreach row [lsort -real -index 3 [lsearch -all -inline -index 1 $rows $edge]] {
        lassign $row name edge layer position
        puts $handle [format "%-20s %-6s %-6s %12.3f" $name $edge $layer $position]
    }
}
close $handle
puts "handoff: [llength $rows] pins written to $handoff/$top.pins"
