# Scan flop swap

source [file join [file dirname [info script]] setup.tcl]
read_db $build/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no scan_en net"
}

# Swap every rising-edge flop for its scan twin
# SDFH has the pins of DFFHQN plus SE and SI, so a new instance takes over the old one's nets and
# name. SI reads the flop's own output until the chains are stitched, which keeps it driven and
# makes a shift hold the flop's value.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} {
        if {[string match DFF* $master]} {
            lappend kept "[$inst getName] ($master)"
        }
        continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] ${name}_scan]
    foreach pin {CLK D QN} {
        [$twin findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$twin findITerm SE] connect $scan_enable
    [$twin findITerm SI] connect [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
global_connect

# List the flops left out of the chains
puts "scan: swapped $swapped flops, kept [llength $kept] flops without a scan twin"
foreach entry [lsort $kept] {
    puts "scan: kept $entry"
}

write_db $build/scan.odb
