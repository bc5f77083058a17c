# Supply feed points under the assumed bump array

set file $env(CHECK_ODB)
set bump_pitch 40.0
set pad_size 16.0
set offsets {VDD {20.0 20.0} VSS {0.0 0.0}}
set spread {-6.0 0.0 6.0}
read_db $file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Collect the M9 straps of each rail
foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
        }
    }
    if {![llength $straps]} {
        error "bump_sources: $net_name has no M9 strap"
    }

    # Spread points along each strap that runs under a pad of the rail's bumps
    set points {}
    lassign [dict get $offsets $net_name] x0 y0
    for {set x $x0} {$x <= $width} {set x [expr {$x + $bump_pitch}]} {
        for {set y $y0} {$y <= $height} {set y [expr {$y + $bump_pitch}]} {
            set half [expr {$pad_size / 2}]
            foreach strap $straps {
                lassign $strap sx0 sy0 sx1 sy1
                if {$sx1 < $x - $half || $sx0 > $x + $half || $sy1 < $y - $half || $sy0 > $y + $half} continue
                set vertical [expr {($sy1 - $sy0) > ($sx1 - $sx0)}]
                foreach step $spread {
                    set px [expr {$vertical ? ($sx0 + $sx1) / 2 : min(max($x + $step, $sx0), $sx1)}]
                    set py [expr {$vertical ? min(max($y + $step, $sy0), $sy1) : ($sy0 + $sy1) / 2}]
                    lappend points [format {["M9", %.3f, %.3f]} $px $py]
                }
            }
        }
    }
    puts "sources.$net_name = \[[join [lsort -unique $points] {, }]\]"
}
